s/^\(create_clock -name clk -period \)[0-9.]*/\1600/
