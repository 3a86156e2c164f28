set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_core -period 714 [get_ports clk_core]
create_clock -name clk_sample -period 2034.5 [get_ports clk_sample]
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]

set_clock_uncertainty -setup 21.43 [get_clocks clk_core]
set_clock_uncertainty -setup 61.04 [get_clocks clk_sample]
set_clock_uncertainty -setup 120 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN ENABLE
# Sign-off holds scan_en low. The implementation flow leaves it free, so that the
# shift paths into SI get hold repair, and only bounds its delay to every register.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # scan_en is low in functional operation
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en is static while the functional clocks run and is bounded like a reset
    set_max_delay -ignore_clock_latency 714 -from [get_ports scan_en]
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
# Port delays count from the mean clock arrival at the registers of each domain.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set sample_arrival [at_mean_arrival clk_sample]
set config_arrival [at_mean_arrival clk_cfg]

# West edge, capture stream on clk_sample
set west_inputs [get_ports {cap_valid cap_data*}]
set_input_delay {*}$sample_arrival -max 916 $west_inputs
set_input_delay {*}$sample_arrival -min 0 $west_inputs

# East edge, coefficient port on clk_core
set east_inputs [get_ports coef_ready]
set east_outputs [get_ports {coef_valid coef_index* coef_i[*] coef_q*}]
set_input_delay {*}$core_arrival -max 286 $east_inputs
set_input_delay {*}$core_arrival -min 0 $east_inputs
set_output_delay {*}$core_arrival -max 286 $east_outputs
set_output_delay {*}$core_arrival -min 0 $east_outputs

# South edge, register port on clk_cfg
set south_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set south_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$config_arrival -max 2000 $south_inputs
set_input_delay {*}$config_arrival -min 0 $south_inputs
set_output_delay {*}$config_arrival -max 2000 $south_outputs
set_output_delay {*}$config_arrival -min 0 $south_outputs

# SCAN PORTS
# A chain never leaves its clock domain. Each scan port is timed against the clock of
# the registers that it reaches, with 40% of that period outside. A port that reaches no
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
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$scan_arrival($clock) -max $budget $port
    set_input_delay {*}$scan_arrival($clock) -min 0 $port
}

foreach port [get_ports scan_out*] {
    set clock [register_clock [get_fanin -to $port -startpoints_only -flat]]
    if {$clock eq ""} continue
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_output_delay {*}$scan_arrival($clock) -max $budget $port
    set_output_delay {*}$scan_arrival($clock) -min 0 $port
}

# RESETS
# Each reset port is asynchronous and enters two-flop synchronizers only. It is bounded
# to one period of the fastest clock that it reaches.
# rst_core_n reaches all three domains and rst_sample_n reaches the core
set_max_delay -ignore_clock_latency 714 -from [get_ports {rst_core_n rst_sample_n}]
# an asynchronous reset has no hold relation to any clock
set_false_path -hold -from [get_ports {rst_core_n rst_sample_n}]
# rst_cfg_n reaches only the configuration domain
set_max_delay -ignore_clock_latency 4000 -from [get_ports rst_cfg_n]
# an asynchronous reset has no hold relation to any clock
set_false_path -hold -from [get_ports rst_cfg_n]

# CROSSINGS
# The three clocks are asynchronous. Every path between two domains ends in a two-flop
# synchronizer or carries data held stable behind one. Each is bounded to one period of
# the faster clock, which is clk_core for every pair, and its hold check is removed.
# Gray write pointer, overflow level, held FIFO words into the core
set_max_delay -ignore_clock_latency 714 -from [get_clocks clk_sample] -to [get_clocks clk_core]
# no hold relation from the sample clock to the core clock
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Gray read pointer, arm level into the sample domain
set_max_delay -ignore_clock_latency 714 -from [get_clocks clk_core] -to [get_clocks clk_sample]
# no hold relation from the core clock to the sample clock
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
# request level and held request fields into the core
set_max_delay -ignore_clock_latency 714 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# no hold relation from the configuration clock to the core clock
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# acknowledge level and held read data into the configuration domain
set_max_delay -ignore_clock_latency 714 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# no hold relation from the core clock to the configuration clock
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
