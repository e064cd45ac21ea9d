# Power grid of bayamo_rs
source flow/load.tcl
load_design 1_2_pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Sized for 3% of 0.63 V (19 mV) on each rail. The M7 straps are the block's
# supply pins and are fed along their length. Over the logic we assume
# 13.5 uA/um2, the planned 2 mW of a 64x64 register file over its outline. A
# strap fed at both ends of a span s that draws i per um drops i R s^2 / 8,
# with R from the platform's wire resistance:
#   M1 and M2 rails together 28 ohm/um, M5 straps every 5.4 um      0.4 mV
#   M5 0.12 um wide, 3.9 ohm/um, 5.4 um apart, M6 every 5.4 um       1.0 mV
#   M6 0.288 um wide, 1.3 ohm/um, 5.4 um apart, M7 every 10.8 um     1.4 mV
#   via stacks M2 to M5, M5 to M6 and M6 to M7                        2.2 mV
# This gives 5 mV. The M7 straps take a tenth of that layer, whose signal
# wires use under a tenth of its tracks, where a denser M6 would crowd the
# busiest layer.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm of space, which the default arrays lack.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Tag memories
# Their supply pins are M4 bars across the whole macro. A 256x128 is
# 16.7 x 84 um and gets three core M5 straps of each net, so its grid only
# adds the M4 to M5 vias.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo 0.54
add_pdn_connect -grid memories -layers {M4 M5}

# Register files
# Sign-off loads each register file with its Liberty power plus the planned
# 2 mW, 7.5 mW or 10.7 mA in all. A 32x46 draws that in 6 x 17 um. Over the
# core's M5 alone its current crossed one strap of each net, after 2 um of
# thin M4 bar from the middle of the macro, then 10 um of M6: 42 mV. Own M5
# straps every 1.08 um put a strap of each net within 0.54 um of the middle
# of every bar. For a 32x46 halfway between two M7 straps of its net:
#   M4 bars to the M5 straps, with their vias                         3 mV
#   M5 straps to the M6 straps every 5.4 um, with their vias          2 mV
#   M6 to M7 over 5.4 um, with the vias                               7 mV
# This gives 12 mV, and with the 5 mV of the logic around it 17 mV.
# The straps stay 0.7 um clear of the sides, where the signal pins are, and
# the halo is only 0.1 um above and below, so that the core's M5 straps
# still reach the rails that pass just beside the macro.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 1.08
set pin_clearance 0.7
set pair_width [expr {2 * $strap_width + $strap_spacing}]
foreach master {fakeregfile_32x46 fakeregfile_64x64} {
    set width [microns [[[ord::get_db] findMaster $master] getWidth]]
    set pairs [expr {int(($width - 2 * $pin_clearance - $pair_width) / $strap_pitch) + 1}]
    set offset [expr {($width - ($pairs - 1) * $strap_pitch - $pair_width + $strap_width) / 2}]
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -grid_over_pg_pins -halo {0.54 0.1}
    add_pdn_stripe -grid $master -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
        -offset $offset -number_of_straps $pairs
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
    puts "$master: $pairs pairs of M5 straps from [format %.3f $offset] um"
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 1_3_pdn
