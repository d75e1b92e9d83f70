set top tiny_top
set blocks {part_a}
set macro_master fakeram_256x128
