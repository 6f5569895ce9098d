# Tree with one leaf clocked late

read_db $::env(IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the leaf buffer of the first clk scan flip-flop
# Only the master changes, so the routed wires stay in place and can be extracted.
set leaf ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set leaf [$iterm getInst]
        }
    }
    if {$leaf ne ""} break
}
if {$leaf eq ""} {
    error "skew_clock_pin: no flip-flop with a leaf buffer in $::env(IN_DB)"
}

# Swap the leaf for the delay cell
set old_master [[$leaf getMaster] getName]
set delay_master [$db findMaster $::env(DELAY_CELL)]
if {$delay_master eq "NULL" || ![$leaf swapMaster $delay_master]} {
    error "skew_clock_pin: cannot swap [$leaf getName] to $::env(DELAY_CELL)"
}
puts "skew_clock_pin: leaf [$leaf getName] ($old_master, driving [$clock_net getName]) swapped to $::env(DELAY_CELL)"
write_db $::env(OUT_DB)
