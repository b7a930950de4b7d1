s/^\(    - spare_way_05_nand2_0 [A-Za-z0-9_]* + FIXED ( \)[0-9]* /\1100008 /
