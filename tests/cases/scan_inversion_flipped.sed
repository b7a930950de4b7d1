s/^\(2 [0-9]* scan_in\[2\] scan_out\[2\]\) yes$/\1 no/
