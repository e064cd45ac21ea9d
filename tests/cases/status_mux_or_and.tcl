# Copy of the base's final database whose status read product is the OR twin of its cell

read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]

set tie [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_status_reserved_tie.*] 0]
set net [[[$block findInst $tie] findITerm L] getNet]
set product ""
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        set product [$iterm getInst]
    }
}
if {$product eq ""} {
    error "no load on the status tie"
}

set name [[$product getMaster] getName]
if {![regsub {^AO([0-9I]*x[0-9]+_)} $name {OA\1} twin] && ![regsub {^(N?)AND([0-9]+x[0-9]+_)} $name {\1OR\2} twin]} {
    error "the status tie enters $name, which has no OR twin"
}
set master [[ord::get_db] findMaster $twin]
if {$master eq "NULL"} {
    error "no master $twin"
}
$product swapMaster $master
puts "[$product getName]: $name swapped for $twin"
write_db $::env(CASE_DB)
