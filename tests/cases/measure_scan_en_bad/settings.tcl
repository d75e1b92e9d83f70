set top tiny_top
set blocks {tiny_part}
set macro_master fakeram_256x128
