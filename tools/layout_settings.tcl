# Router options that the flow's OpenROAD commands cannot express. Every layout stage sources this
# file after the design and constraints are loaded.

# Repair spends area on a failing path, and closes the ends that can meet where others cannot.
set_opt_config -area_per_period 20 -close_reachable 1
