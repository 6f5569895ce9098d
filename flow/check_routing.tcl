# Routing check by OpenROAD's own rules

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

drt::check_drc -output_file $::env(REPORT)
puts "check_routing: wrote $::env(REPORT)"
