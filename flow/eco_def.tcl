# State unit gate ECO: the spliced layout as a database

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(OUT_DB)
