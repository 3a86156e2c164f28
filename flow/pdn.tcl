source flow/setup.tcl
load_design scan

# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 straps pass over the macros and pick up their M4 supply pins. The M8 and
# M9 sets put VSS half a pitch from VDD, so each bump of either net lands on a
# strap of its own.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) \
  -spacing [expr {$::env(PDN_M8_PITCH) / 2 - $::env(PDN_M8_WIDTH)}] \
  -pitch $::env(PDN_M8_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) \
  -spacing [expr {$::env(PDN_M9_PITCH) / 2 - $::env(PDN_M9_WIDTH)}] \
  -pitch $::env(PDN_M9_PITCH) -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# pdngen's own V6 arrays break the deck's cut spacing. A full column of cuts
# across an M8 strap also leaves M6 pads taller than the deck allows and
# V7 cuts at their ends without enclosure, so the column is cut short.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $::env(PDN_CUT_PITCH_M6_M7) \
  -max_rows $::env(PDN_ROWS_M5_M8)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_M8_M9)

# MACROS
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
