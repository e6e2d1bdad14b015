set cell_area 9495.72
set macro_area 5793.48
set die_area {0 0 224.0 140.0}
set core_area {1.08 1.08 222.92 138.92}
