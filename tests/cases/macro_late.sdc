source constraints/keymatch_way.func.sdc

# A macro that reads 5% later than the constraints allow for.
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeram_*]
