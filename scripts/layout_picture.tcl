# Picture of the placed layout, doc/layout.png, made from the placed DEF
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$::env(RESULTS_DIR)/2_place.def"}]
set picture [expr {[info exists ::env(LAYOUT_PICTURE)] ? $::env(LAYOUT_PICTURE) : "doc/layout.png"}]
read_def $def

# Cells and memories over the supply straps, which would hide them
set options {}
foreach control {Nets/Power Nets/Ground Tracks/Pref {Tracks/Non Pref}} {
    lappend options -display_option [list $control false]
}
save_image -width 2500 {*}$options $picture
