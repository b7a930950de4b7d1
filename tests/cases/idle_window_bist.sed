s/^      idle_start = \$realtime;$/&\n      bist_start();/
