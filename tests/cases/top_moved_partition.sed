s/way\\\[5\\\]\.u_part keymatch_way + FIXED ( \([0-9]*\) 0 ) FS ;/way\\[5\\].u_part keymatch_way + FIXED ( 220000 0 ) N ;/
