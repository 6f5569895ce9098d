# Tree with one register clocked late

read_db $::env(IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Pick the first clk register with a scan flip-flop master
set target ""
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
        set target $inst
        break
    }
}
if {$target eq ""} {
    error "skew_clock_pin: no scan flip-flop in $::env(IN_DB)"
}

# Put a chain of buffers before its clock pin
set clock_pin [$target findITerm CLK]
set net [$clock_pin getNet]
set location [$target getLocation]
set master [$db findMaster sg13g2_buf_1]
for {set stage 0} {$stage < $::env(STAGES)} {incr stage} {
    set buffer [odb::dbInst_create $block $master "skew_delay_$stage"]
    set next_net [odb::dbNet_create $block "skew_delay_net_$stage"]
    $next_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next_net
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set net $next_net
}
$clock_pin disconnect
$clock_pin connect $net
global_connect
puts "skew_clock_pin: [$target getName] clocked through $::env(STAGES) more buffers"
write_db $::env(OUT_DB)
