set_units -time ps -capacitance fF

create_clock -name clk_core -period 714
set_clock_uncertainty -setup 21.43 [get_clocks clk_core]

# The address, valid and write flops are about 80 ps to QN at the slow
# corner. The data bit comes through the base's whole read multiplexer and
# reaches the added logic about 560 ps after the clock edge, and the flop's
# setup and the clock skew take some 80 ps more. That leaves the gate on the
# data bit about 40 ps.
set_input_delay 80 -clock clk_core [get_ports {address_n* valid_n write_n}]
set_input_delay 560 -clock clk_core [get_ports data_n]
set_output_delay 90 -clock clk_core [all_outputs]
set_load 2 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
