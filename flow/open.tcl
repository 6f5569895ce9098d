# Design and libraries

if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
    read_db $::env(IN_DB)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

# Read the slow corner, and the fast one where a stage repairs hold
if {[info exists ::env(FAST_LIB)] && $::env(FAST_LIB) ne ""} {
    define_corners slow fast
    read_liberty -corner slow $::env(SLOW_LIB)
    foreach lib $::env(MACRO_SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    read_liberty -corner fast $::env(FAST_LIB)
    foreach lib $::env(MACRO_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(MACRO_SLOW_LIBS) {
        read_liberty $lib
    }
}

if {![info exists ::env(IN_DB)] || $::env(IN_DB) eq ""} {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# Read the constraints, with port budgets from the built tree once there is one
if {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT)} {
    set ::clock_tree_built 1
}
if {![info exists skip_constraints]} {
    read_sdc $::env(SDC)
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
}
source $::env(RC_TCL)

source flow/settings.tcl
if {[info exists ::env(LAYOUT_SETUP)] && $::env(LAYOUT_SETUP) ne ""} {
    source $::env(LAYOUT_SETUP)
}

# Extract for the timer through a SPEF file, unless the tool setup gives a quicker way
if {[info procs extract_for_timing] eq ""} {
    proc extract_for_timing {rules} {
        extract_parasitics -ext_model_file $rules
        set spef $::env(BUILD_DIR)/timing.spef
        write_spef $spef
        read_spef $spef
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Save the database and its DEF
proc save_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
    puts "flow: wrote $::env(BUILD_DIR)/$name.odb and .def"
}
