# Synthesis of bayamo_rs at the slow corner
lassign $argv folder tracker_depth sdc
set sources [lrange $argv 3 end]
set_thread_count $env(SYNTH_THREADS)

# Libraries: SS, RVT and LVT, memories last
# SLVT is left to repair in the layout, which keeps it under 28% of cells.
set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach memory {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $kit/$memory.lib
}

# Cells
# Flops map to DFFHQN, which the layout swaps for SDFH scan flops, and
# DFFHQx4 has no scan twin. Latches, scan flops and clock gates come only from
# the layout and the RTL's wrappers (ICGx1).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Design
read_rtl -top bayamo_rs -parameter TRACKER_DEPTH=$tracker_depth {*}$sources
set_reset_inputs {ring_rst_n clu_rst_n cfg_rst_n}

# Registers
# Every register of the RTL keeps its name and is never stored inverted, so
# the equivalence and RTL checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Modules are optimised as one but written with their instance paths, which
# gives the count by unit and names that the layout's queries can use.
set_keep_hierarchy -all -across
link_design

# Kept cells
# The stepping B hooks and the clock gates stay as instantiated.
set hooks [get_cells -hierarchical -filter "ref_name == eco_or2 || ref_name == eco_and2 || ref_name == eco_tie_low"]
if {![llength $hooks]} {
    error "no instance of eco_or2, eco_and2 or eco_tie_low"
}
set_dont_touch $hooks
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Build
# At the default effort the netlist's area moved by 1.4% between two RTL
# versions that differ in a few gates, enough to push the routed utilization
# past 53%. The high effort also builds at the default and keeps the better.
synthesize -effort high -stages $folder/stages

# Reports
report_results
report_results > $folder/results.txt
report_estimate -path_count 4 > $folder/estimate.txt
report_checks -path_count 40 > $folder/timing.txt
report_cell_usage > $folder/modules.txt

# Count by unit: cells, registers and area of each top-level instance
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit "(top level)"
    if {[regexp {^([^./]+)[./]} $name -> head]} {
        regsub {\[.*} $head {} unit
    }
    if {![info exists cells($unit)]} {
        set cells($unit) 0
        set registers($unit) 0
        set area($unit) 0.0
    }
    set reference [get_property $cell ref_name]
    incr cells($unit)
    if {[string match DFF* $reference]} {
        incr registers($unit)
    }
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    if {![regexp {_75t_([A-Z]+)$} $reference -> flavour]} {
        set flavour macro
    }
    incr flavours($flavour) 0
    incr flavours($flavour)
}
set report [open $folder/counts.txt w]
set line "%-28s %8s %10s %12s"
puts $report [format $line unit cells registers "area (um2)"]
set total(cells) 0
set total(registers) 0
set total(area) 0.0
foreach unit [lsort [array names cells]] {
    puts $report [format $line $unit $cells($unit) $registers($unit) [format %.1f $area($unit)]]
    incr total(cells) $cells($unit)
    incr total(registers) $registers($unit)
    set total(area) [expr {$total(area) + $area($unit)}]
}
puts $report [format $line total $total(cells) $total(registers) [format %.1f $total(area)]]
puts $report ""
puts $report "threshold flavours (R RVT, L LVT, SL SLVT):"
foreach flavour [lsort [array names flavours]] {
    puts $report [format "  %-6s %8d" $flavour $flavours($flavour)]
}
close $report

write_netlist -flat $folder/bayamo_rs.v
