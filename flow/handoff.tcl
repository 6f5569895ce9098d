# Hand-off views of one corner

set skip_constraints 1
source flow/open.tcl

# Read the functional constraints as sign-off does, after the tree, without the neighbour's driver
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Extract, and write the nominal SPEF once
# The kit's extraction rules are nominal only, so one SPEF serves every corner.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)/$::env(HANDOFF_NAME)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set fill_pair [expr {[info exists ::env(HANDOFF_FILL_PAIR)] && $::env(HANDOFF_FILL_PAIR)}]
if {$corner eq "slow" && !$fill_pair} {
    write_spef ${out}.spef
}

# Write the parasitics as a pair, with the fill and without it
# The layout tool's extraction counts the fill as grounded metal, which bounds the chip's setup timing,
# and the sign-off's leaves it out, which suits hold, so the fast corner's view is timed without the fill.
proc remove_fill {} {
    foreach fill [[ord::get_db_block] getFills] {
        odb::dbFill_destroy $fill
    }
}
if {$fill_pair && $corner eq "slow"} {
    write_spef ${out}_with_fill.spef
}
if {$fill_pair && $corner eq "fast"} {
    remove_fill
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}
extract_for_timing $::env(RCX_RULES)

# Write the timing view of this corner alone
# Each corner gets its own session, because with several corners loaded the fast view takes the slow
# corner's clock-to-output and hides hold misses at the chip.
write_timing_model -library_name $::env(HANDOFF_NAME)_$corner ${out}_$corner.lib

# Write the abstract and netlist once
# The abstract keeps the obstructions to the shapes in use, so the notch stays free for the neighbour.
if {$corner eq "slow"} {
    write_abstract_lef ${out}.lef
    write_verilog ${out}.v
}

# Record a mode's constraints as plain commands
# The constraint files run in an interpreter without the timer, where each timing command is kept with
# its values resolved and object queries stay as text. The sign-off command's SDC procedures are not read
# there, and at_mean_arrival marks the port delay instead, so that this corner's mean arrival can be added.
set signoff_sdc /opt/signoff/sdc.tcl
proc record_constraints {sdc} {
    set reader [interp create]
    $reader eval [list set signoff_sdc $::signoff_sdc]
    $reader eval {
        set recorded {}
        set sections {}
        rename source tcl_source
        proc source {file} {
            global signoff_sdc recorded sections
            if {$file eq $signoff_sdc} {
                return
            }
            if {[file dirname $file] ne "constraints"} {
                error "$file lies outside constraints/"
            }
            set handle [open $file]
            lappend sections [list # [regsub {^#\s*} [gets $handle] ""] $file]
            close $handle
            lappend recorded [lindex $sections end]
            uplevel #0 [list tcl_source $file]
            set sections [lrange $sections 0 end-1]
            if {[llength $sections]} {
                lappend recorded [lindex $sections end]
            }
        }
        proc at_mean_arrival {clock} {
            list -clock $clock -from_mean_arrival
        }
        proc unknown {command args} {
            if {[regexp {^(get|all)_} $command]} {
                return "\[[join [concat [list $command] [lmap word $args {list [join $word]}]]]\]"
            }
            lappend ::recorded [list $command {*}$args]
            return
        }
    }
    $reader eval [list source $sdc]
    set recorded [$reader eval {set recorded}]
    interp delete $reader
    return $recorded
}

# Write one recorded command as an SDC line
# A port delay counted from the mean arrival gets that arrival added if it is an input delay and taken
# away if it is an output delay, which is what the sign-off's reference register stands for.
proc constraint_line {command latency} {
    set words [list [lindex $command 0]]
    set shift 0.0
    foreach word [lrange $command 1 end] {
        if {$word eq "-from_mean_arrival"} {
            set clock [lindex $words end]
            set sign [expr {[lindex $command 0] eq "set_output_delay" ? -1 : 1}]
            set shift [expr {$sign * [dict get $latency $clock]}]
        } elseif {[regexp {^\[(get|all)_.*\]$} $word]} {
            lappend words $word
        } else {
            lappend words [list $word]
        }
    }
    if {$shift != 0.0} {
        set at [lsearch -regexp $words {^-?[\d.]+$}]
        lset words $at [format %.4f [expr {[lindex $words $at] + $shift}]]
    }
    return [join $words]
}

# Write each mode's constraints at this corner
# The view above leaves out the neighbour's driver, but the constraints drive every input, clk included,
# and that driver's delay is part of every register's arrival. The mode's drive and case analysis are
# therefore set before its mean arrival is measured.
foreach mode $::env(HANDOFF_MODES) {
    set recorded [record_constraints constraints/$mode.sdc]
    set latency {}
    foreach command $recorded {
        if {[lindex $command 0] in {set_driving_cell set_case_analysis}} {
            eval [constraint_line $command {}]
        }
        set at [lsearch -exact $command -from_mean_arrival]
        if {$at > 0} {
            dict set latency [lindex $command $at-1] 0.0
        }
    }
    foreach clock [dict keys $latency] {
        dict set latency $clock [mean_clock_arrival $clock]
    }
    set arrivals [join [dict values [dict map {clock time} $latency {format "%s %.4f ns" $clock $time}]] ", "]
    puts "handoff: $::env(HANDOFF_NAME) $corner $mode: mean clock arrival at the registers $arrivals"

    set file [open ${out}_${corner}_$mode.sdc w]
    puts $file "# $::env(HANDOFF_NAME), $mode mode, $corner corner"
    puts $file "# Written by flow/handoff.tcl from constraints/$mode.sdc. Every port delay holds the mean clock arrival"
    puts $file "# at the registers at this corner: $arrivals."
    foreach command $recorded next [lrange $recorded 1 end] {
        if {[lindex $command 0] eq "#"} {
            if {$next ne "" && [lindex $next 0] ne "#"} {
                puts $file "\n# [lindex $command 1] ([lindex $command 2])"
            }
        } else {
            puts $file [constraint_line $command $latency]
        }
    }
    puts $file "\n# Propagated clocks\nset_propagated_clock \[all_clocks\]"
    close $file
}

# Write the parasitics without the fill last, since the constraints above take the arrivals with it
if {$fill_pair && $corner eq "slow"} {
    remove_fill
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef ${out}_without_fill.spef
}

puts "handoff: wrote the $corner views and constraints of $::env(HANDOFF_NAME)"
