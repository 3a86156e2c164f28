set out $::env(ECO_DIR)
set module [expr {[info exists ::env(ECO_MODULE)] ? $::env(ECO_MODULE) : "root_rounding"}]
set_thread_count $::env(THREADS)

read_liberty {*}$::env(SLOW_LIB_FILES)
# A metal-only change has the spare cells' types and nothing else.
set_dont_use {*}
unset_dont_use $::env(ECO_CELLS)
set_design_rules -same_polarity

read_rtl -top $module eco/$module.sv
read_sdc eco/$module.sdc
synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out/$module.rpt
report_cell_usage > $out/${module}_cells.rpt
report_checks -group_path_count 4 > $out/${module}_paths.rpt
write_netlist $out/$module.v
