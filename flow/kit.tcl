# Run-time copies of the macro views
source flow/settings.tcl
file mkdir $kit_dir

# Drop the macro's address and mask slew limit
# The Liberty view asks 0.04 ns on these pins, which no cell in the library can drive. The
# constraints set a limit that the flow can meet in its place.
set input [open $macro_kit_lib r]
set text [read $input]
close $input
set limit_count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
if {$limit_count == 0} {
    error "no 0.04 ns pin limit found in $macro_kit_lib"
}
set output [open $macro_lib w]
puts -nonewline $output $text
close $output
puts "kit: $macro_lib without $limit_count pin slew limits"

# Give every macro input a gate area
# The kit's LEF has no antenna values, so the router would see no gate behind the macro's
# inputs and leave long wires into them unprotected.
set input [open $macro_kit_lef r]
set text [read $input]
close $input
set gate_count [regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text]
set output [open $macro_lef w]
puts -nonewline $output $text
close $output
puts "kit: $macro_lef with a gate area on $gate_count input pins"
