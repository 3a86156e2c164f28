set_units -time ps -capacitance fF

create_clock -name clk_core -period 714
set_clock_uncertainty -setup 21.43 [get_clocks clk_core]

# The inputs come from the root unit's flops, about 80 ps to QN at the slow
# corner. The outputs pass the result register's input gate and setup (about
# 80 ps). The change lands on single-drive spares on a ring outside the
# fence, whose wires and loads took about 300 ps more in a trial, so the
# logic is built shallow.
set_input_delay 80 -clock clk_core [all_inputs]
set_output_delay 380 -clock clk_core [all_outputs]
set_load 2 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
