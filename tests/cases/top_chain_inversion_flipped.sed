/^0 [0-9]* scan_in\[48\] scan_out\[48\] /{s/ no$/ yes/;t;s/ yes$/ no/}
