# Takes the 15-period setup exception off the paths from scan_en and test_mode in flat timing's
# controls mode, so that they get one functional period and miss it.
s/set_multicycle_path -setup 15 -from \$controls/set_multicycle_path -setup 1 -from $controls/
s/set_multicycle_path -hold 14 -from \$controls/set_multicycle_path -hold 0 -from $controls/
