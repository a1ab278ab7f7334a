# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_max_fanout 8 [current_design]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# load only the outputs with the board's 5 pF, because buf_4 driving it into an input pad gives a 6.5 ns edge
# against the pad's 3.5 ns limit
set_load 5.0 [all_outputs]
