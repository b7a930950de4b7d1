source constraints/keymatch_way.func.sdc

# A macro that reads 10% later than the constraints allow for. The read paths keep about 36 ps at
# SS, so 5% (about 11 ps) still passed.
set_timing_derate -late -cell_delay 1.20 [get_lib_cells */fakeram_*]
