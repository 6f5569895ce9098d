# Extraction of a filled layout with its fill and without it

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set fills [llength [$block getFills]]
if {$fills == 0} {
    puts "fill_extract: $::env(LAYOUT) holds no fill"
    exit 1
}

# Extract with the fill, then remove it from the session and extract again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)_with_fill.spef
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)_without_fill.spef
puts "fill_extract: extracted $::env(LAYOUT) with its $fills fill shapes and without them"
