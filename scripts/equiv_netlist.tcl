# Layout netlist for the equivalence check

read_db $::env(IN_DB)
set block [ord::get_db_block]

# Drop the scan outputs
# The reference has them removed too, because the chains exist only in the layout.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 8} {
    error "equiv: expected 8 scan_out ports, found $removed"
}

# Drop the antenna diodes
# They have no function, and each layout places its own.
set diodes 0
foreach inst [$block getInsts] {
    if {[string match {sg13g2_antenna*} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr diodes
    }
}
puts "equiv: dropped $diodes antenna diodes"

write_verilog $::env(OUT_NETLIST)
puts "equiv: wrote $::env(OUT_NETLIST) without its $removed scan outputs"
