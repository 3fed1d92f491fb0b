# Parasitics of the routed block
source flow/settings.tcl

# Name the corner and the files
# Sign-off extracts the final DEF in openroad with the kit's rules of each corner and the via resistances of the
# settings. This session does the same, so the clock report, the hand-off SPEF and the timing models rest on the
# parasitics that sign-off times.
set corner [setting_from_env EXTRACT_CORNER slow]
if {![dict exists $extraction_rules_by_corner $corner]} {
    error "extraction: unknown corner $corner"
}
set design_file [setting_from_env EXTRACT_DESIGN [stage_file final def]]
set spef_file [setting_from_env EXTRACT_SPEF $build_dir/parasitics/$corner.spef]
set rules [extraction_rules_for $corner]
foreach path [list $design_file $rules] {
    if {![file readable $path]} {
        error "extraction: $path is missing"
    }
}
file mkdir [file dirname $spef_file]
puts "extraction: $design_file at the $corner corner with $rules"

# Read the routed block
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $design_file

# Extract with the corner's rules
set_extraction_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# Write the SPEF under a temporary name first
# A session that stops while writing then leaves no SPEF that make would take as done.
write_spef $spef_file.part
file rename -force $spef_file.part $spef_file
puts "extraction: wrote $spef_file"
