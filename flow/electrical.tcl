# Scan enable under electrical repair
# Case analysis holds scan_en in every mode. The timer then gives its nets no
# slew, so repair and the slew report pass over the scan enable tree, while
# sign-off holds every net to Liberty's limits. The hold is lifted around the
# electrical repair and its report, and put back before timing repair. Each
# pair names a mode (empty in a session of one) and the value it holds.
proc release_scan_enable {holds} {
    foreach {mode value} $holds {
        if {$mode ne ""} {
            set_mode $mode
        }
        unset_case_analysis [get_ports scan_en]
    }
}

proc hold_scan_enable {holds} {
    foreach {mode value} $holds {
        if {$mode ne ""} {
            set_mode $mode
        }
        set_case_analysis $value [get_ports scan_en]
    }
    if {[lindex $holds 0] ne ""} {
        set_mode [lindex $holds 0]
    }
}
