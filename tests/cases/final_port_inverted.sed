0,/^ BUFx\([234]\)_ASAP7_75t_\([LR]\) \(output[0-9]*\) /s// INVx\1_ASAP7_75t_\2 \3 /
