rtl/keymatch_pkg.sv
rtl/keymatch_clock_gate.sv
rtl/keymatch_reset_sync.sv
rtl/keymatch_reset_tree.sv
rtl/keymatch_delay_line.sv
rtl/keymatch_sram_256x64.sv
rtl/keymatch_sram_256x128.sv
rtl/keymatch_hash.sv
rtl/keymatch_ingress.sv
rtl/keymatch_broadcast.sv
rtl/keymatch_command.sv
rtl/keymatch_registers.sv
rtl/keymatch_combine.sv
rtl/keymatch_bist_collect.sv
rtl/keymatch_way_clock.sv
rtl/keymatch_way_keypipe.sv
rtl/keymatch_way_fingerprint.sv
rtl/keymatch_way_segment.sv
rtl/keymatch_way_bist.sv
rtl/keymatch_way_reply.sv
rtl/keymatch_way.sv
rtl/keymatch.sv
tb/keymatch_activity_pkg.sv
model/fakeram_256x64.sv
model/fakeram_256x128.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
model/keymatch_ref.sv
tb/keymatch_tb.sv
