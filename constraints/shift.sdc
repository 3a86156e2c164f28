set_units -time ps -capacitance fF

# CLOCKS
# Scan shift runs every clock port at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_sample -period 10000 [get_ports clk_sample]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN ENABLE
# Sign-off holds scan_en high. The implementation flow leaves it free and only bounds
# its delay to every register.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # scan_en is high while the chains shift
    set_case_analysis 1 [get_ports scan_en]
} else {
    # scan_en stays high while the chains shift and is bounded like a reset
    set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
    # scan_en has no clock and no hold relation to any register
    set_false_path -hold -from [get_ports scan_en]
}

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The RAM macros have only a typical view and take twice the derate of the cells.
set ram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $ram_cells
set_timing_derate -late 1.10 -cell_delay $ram_cells

# PORT BUDGETS
# The scan flops keep their D checks while scan_en is high, so the functional ports
# stay timed here, with the share of the period that they have in functional mode.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set sample_arrival [at_mean_arrival clk_sample]
set config_arrival [at_mean_arrival clk_cfg]

# West edge, capture stream on clk_sample, 45%
set west_inputs [get_ports {cap_valid cap_data*}]
set_input_delay {*}$sample_arrival -max 4500 $west_inputs
set_input_delay {*}$sample_arrival -min 0 $west_inputs

# East edge, coefficient port on clk_core, 40%
set east_inputs [get_ports coef_ready]
set east_outputs [get_ports {coef_valid coef_index* coef_i[*] coef_q*}]
set_input_delay {*}$core_arrival -max 4000 $east_inputs
set_input_delay {*}$core_arrival -min 0 $east_inputs
set_output_delay {*}$core_arrival -max 4000 $east_outputs
set_output_delay {*}$core_arrival -min 0 $east_outputs

# South edge, register port on clk_cfg, 50%
set south_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set south_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$config_arrival -max 5000 $south_inputs
set_input_delay {*}$config_arrival -min 0 $south_inputs
set_output_delay {*}$config_arrival -max 5000 $south_outputs
set_output_delay {*}$config_arrival -min 0 $south_outputs

# SCAN PORTS
# A chain never leaves its clock domain. Each scan port is timed against the clock of
# the registers that it reaches, with 40% of the period outside. A port that reaches no
# register yet (chains not stitched) gets no delay.
proc register_clock {pins} {
    foreach pin $pins {
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] {
            foreach clock [get_property $clock_pin clocks] {
                return [get_name $clock]
            }
        }
    }
    return ""
}

array set scan_arrival [list clk_core $core_arrival clk_sample $sample_arrival clk_cfg $config_arrival]

foreach port [get_ports scan_in*] {
    set clock [register_clock [get_fanout -from $port -endpoints_only -flat]]
    if {$clock eq ""} continue
    set_input_delay {*}$scan_arrival($clock) -max 4000 $port
    set_input_delay {*}$scan_arrival($clock) -min 0 $port
}

foreach port [get_ports scan_out*] {
    set clock [register_clock [get_fanin -to $port -startpoints_only -flat]]
    if {$clock eq ""} continue
    set_output_delay {*}$scan_arrival($clock) -max 4000 $port
    set_output_delay {*}$scan_arrival($clock) -min 0 $port
}

# RESETS
# Each reset port is asynchronous and enters two-flop synchronizers only.
# reset ports bounded to one shift period
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_core_n rst_sample_n rst_cfg_n}]
# an asynchronous reset has no hold relation to any clock
set_false_path -hold -from [get_ports {rst_core_n rst_sample_n rst_cfg_n}]

# CROSSINGS
# The clocks stay asynchronous in shift mode and the chains never cross a domain. The
# functional crossings remain as paths through the D pins, each bounded to one shift
# period without a hold check.
# Gray write pointer, overflow level, held FIFO words into the core
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_sample] -to [get_clocks clk_core]
# no hold relation from the sample clock to the core clock
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Gray read pointer, arm level into the sample domain
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks clk_sample]
# no hold relation from the core clock to the sample clock
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
# request level and held request fields into the core
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# no hold relation from the configuration clock to the core clock
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# acknowledge level and held read data into the configuration domain
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# no hold relation from the core clock to the configuration clock
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
