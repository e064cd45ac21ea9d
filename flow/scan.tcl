# Scan flops for bayamo_rs
# scan_replace fails on this kit, so each DFFHQN is rebuilt as its SDFH twin
# by database edits: same name, D, CLK and QN, with SE on scan_en. SI stays
# open until the chains are stitched after global placement.
source flow/load.tcl
load_design 1_3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

proc excluded {name} {
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFF([HL])QN(x\d+)_} $master_name {SDF\1\2_} twin_name]} {
        continue
    }
    set name [$inst getName]
    if {[excluded $name]} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Flops with no scan twin
# DFFASRHQN is kept for the reset synchronizers. Any other flop without a
# twin would be missing from the chains, so it stops the flow.
set unscanned {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] && ![string match DFFASRHQN* $master_name]
        && [lsearch -exact $kept [$inst getName]] < 0} {
        lappend unscanned "[$inst getName] ($master_name)"
    }
}
puts "scan: $swapped flops swapped, [llength $kept] kept as synchronizers of a reset"
foreach name $kept {
    puts "  kept $name"
}
if {[llength $unscanned]} {
    error "flops without a scan twin: [join [lrange $unscanned 0 9] {, }]"
}

global_connect
save_stage 1_4_scan
