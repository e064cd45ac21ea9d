# Power grid of bayamo_rs
source flow/load.tcl
load_design 1_2_pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Sized for 3% of 0.63 V (19 mV) on each rail. The densest load is a two-clock
# memory, 2 mW over 8.36 x 28 um, or 13.5 uA/um2, and the grid is sized as if
# the whole core drew that. The M7 straps are the block's supply pins and are
# fed along their length. A strap fed at both ends of a span s that draws i
# per um drops i R s^2 / 8, with R from the platform's wire resistance:
#   M1 and M2 rails together 28 ohm/um, M5 straps every 5.4 um      0.4 mV
#   M5 0.12 um wide, 3.9 ohm/um, 5.4 um apart, M6 every 5.4 um       1.0 mV
#   M6 0.288 um wide, 1.3 ohm/um, 5.4 um apart, M7 every 21.6 um     5.6 mV
#   via stacks M2 to M5, M5 to M6 and M6 to M7                        2.2 mV
# This gives 9.2 mV, 1.5%, and leaves half the budget for the memories' own
# M4 bars and for spots that draw more than assumed.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm of space, which the default arrays lack.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Memories
# Their supply pins are M4 bars across the whole macro. The core's M5 straps
# run over them at 5.4 um, so even the 6 um wide 32x46 gets a strap of each
# net, and the macro grid only adds the M4 to M5 vias.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo 0.54
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 1_3_pdn
