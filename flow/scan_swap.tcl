# Scan flip-flop swap

# Read no constraints, since the swap replaces the instances that they name
set skip_constraints 1
source flow/open.tcl

# Plain flip-flops and their scan versions
set scan_version {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flip-flop in place
# The old instance goes first so that the scan flip-flop keeps the register's name.
# Until the chains are stitched, each scan input reads its own flip-flop's output, the load that the chain will put there.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_version $master_name]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster [dict get $scan_version $master_name]]
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    set output [expr {[dict exists $connections Q] ? [dict get $connections Q] : [dict get $connections Q_N]}]
    [$scan_inst findITerm SCD] connect $output
    incr swapped
}
global_connect

# Check that no plain register is left
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set master_name [$master getName]
    if {[string match sg13g2_sdf* $master_name] || $master_name eq "sg13g2_slgcp_1"} continue
    lappend plain "[$inst getName] ($master_name)"
}
if {[llength $plain] > 0} {
    error "scan: [llength $plain] registers have no scan version, first [lindex $plain 0]"
}
puts "scan: swapped $swapped flip-flops to scan flip-flops"

save_stage 2_1_scan
