# Moves the first clock cell of the ECO's source snapshot by prefixing a
# digit to its x coordinate. eco_check.tcl must then fail.
0,/^clock_cell /s/^\(clock_cell [^ ]* [^ ]*\) \([0-9][0-9]*\)/\1 1\2/
