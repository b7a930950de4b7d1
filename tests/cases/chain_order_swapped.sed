3{h;d}
4G
