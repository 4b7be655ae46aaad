# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# The shared MISO line is held to 9.5 pF, so that with the pad's own 0.25 pF it stays inside the tri-state pad's tables.
set_load 9.5 [get_ports spi_miso]
