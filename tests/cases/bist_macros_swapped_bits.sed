s/^macro_13 13 /macro_13 14 /
s/^macro_14 14 /macro_14 13 /
