# Board drivers, loads and on-chip variation, shared by every mode

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Every cell, pad and macro has a slow-corner view, so none takes the larger
# derate of a typical-only view.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
