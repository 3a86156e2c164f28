set_thread_count $::env(THREADS)
set eco $::env(BUILD)/eco

# The spliced layout, read as DEF like the router's scratch design, is
# checked whole by the detailed router's own rule check, which routes
# nothing. scripts/eco_trim.py final-check then reads the report.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $eco/routed.def
detailed_route {*}$::env(ROUTE_CHECK_ARGS) -output_drc $eco/final_check.rpt
puts "eco check: [file tail $eco/routed.def] checked whole"
