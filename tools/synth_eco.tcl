set out $::env(ECO_DIR)
set_thread_count $::env(THREADS)

read_liberty {*}$::env(SLOW_LIB_FILES)
set_dont_use $::env(DONT_USE_CELLS)
set_design_rules -same_polarity

read_rtl -top root_rounding eco/root_rounding.sv
read_sdc eco/root_rounding.sdc
synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out/root_rounding.rpt
report_cell_usage > $out/root_rounding_cells.rpt
report_checks -group_path_count 4 > $out/root_rounding_paths.rpt
write_netlist $out/root_rounding.v
