set die_area {0 0 10 6}
