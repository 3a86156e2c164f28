set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# macros' Liberty comes last, since the first file sets the time unit
read_liberty {*}$::env(SLOW_LIB_FILES)
set_dont_use $::env(DONT_USE_CELLS)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# REGISTERS
# The lanes' broadcast copies are equal in every lane and would otherwise be
# joined into one; keep every register of the source, stored uninverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The revision bits are built once each, so that every bit keeps a constant
# cell of its own that the readers take as a signal.
set_keep_hierarchy -ports revision_bit

# DESIGN
# Values that the text leaves open (x) are fixed as the text is read, so that
# the word-level reference written below holds the netlist's choice of them.
read_rtl -top $::env(DESIGN) -define DPD_LANES=$::env(LANES) -undefined fixed {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# The inner stages and the word-level reference serve the equivalence check
# and leave the netlist unchanged.
file delete -force $out/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages -words $out/words.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -group_path_count 20 > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

write_netlist -flat -paths $out/$::env(DESIGN).v
write_register_record -flat $out/registers.tsv
