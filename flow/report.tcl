# Stage reports

# Write the timing and limit reports of a stage, and print its figures
proc report_stage {stage} {
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew cap fanout} \
        -digits 3 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -digits 3 > $reports/${stage}_hold.rpt
    report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 300 -format end > $reports/${stage}_endpoints.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
    report_clock_skew > $reports/${stage}_skew.rpt

    with_output_to_variable tns {report_tns -digits 3}
    puts [format "flow: %s setup %.3f ns at the slow corner, %s, hold %.3f ns at the fast corner and %.3f ns at the slow one" \
        $stage [sta::worst_slack -max -corner slow] [string trim $tns] \
        [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
    set limits [open $reports/${stage}_limits.rpt r]
    set violations [regexp -all -line {\(VIOLATED\)} [read $limits]]
    close $limits
    puts "flow: $stage has $violations slew, capacitance or fanout violations"
    report_design_area
}
