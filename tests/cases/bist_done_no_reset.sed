0,/^      bist_done <= 1'b0;$/{//d}
