# Compares the spare cells of a final DEF with the record of the stage that created them, as every
# layout stage does on its database (flow/common/spare_check.tcl). A DEF keeps no dont_touch flag,
# so that part is left to the stages.
source $::env(FLOW_DIR)/common/spare_check.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)

check_spares $::env(SPARE_RECORD) 0
