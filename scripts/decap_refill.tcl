# Decap through filler removal
# Usage: REFILL_ODB=<database> [REFILL_UNLOCK=1] openroad -no_splash -exit scripts/decap_refill.tcl
# Takes the fill out and puts it back as the routing stage's antenna rounds and the ECO sessions do, and fails
# if a decap cell is lost. REFILL_UNLOCK=1 first releases the decap cells, where the check must fail.
read_db $::env(REFILL_ODB)
set block [ord::get_db_block]
proc count_cells {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

# Release the decap for the bad case
if {[info exists ::env(REFILL_UNLOCK)] && $::env(REFILL_UNLOCK)} {
    foreach inst [$block getInsts] {
        if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} { $inst setPlacementStatus PLACED }
    }
    puts "decap_refill: decap cells released"
}

# Remove and refill as flow/eco.tcl does
set before [count_cells sg13g2_decap_*]
puts "decap_refill: before: $before decap cells, [count_cells sg13g2_fill_*] filler cells"
remove_fillers
puts "decap_refill: after remove_fillers: [count_cells sg13g2_decap_*] decap cells, [count_cells sg13g2_fill_*] filler cells"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set after [count_cells sg13g2_decap_*]
puts "decap_refill: after filler_placement: $after decap cells, [count_cells sg13g2_fill_*] filler cells"
check_placement -verbose
if {$before == 0 || $after != $before} {
    puts "decap_refill: FAIL, $after of $before decap cells left"
    exit 1
}
puts "decap_refill: passed, all $after decap cells left"
