0,/^ XOR2x1_ASAP7_75t_\([LR]\) /s// XNOR2x1_ASAP7_75t_\1 /
