/^2 [0-9]* scan_in\[2\] scan_out\[2\] /{s/ no$/ yes/;t;s/ yes$/ no/}
