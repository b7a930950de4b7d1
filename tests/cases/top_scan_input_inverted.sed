s/^ BUF\(x[0-9]*\)f\{0,1\}_ASAP7_75t_\([LR]\) \(.* (\.A(scan_in\[0\]),\)$/ INV\1_ASAP7_75t_\2 \3/
