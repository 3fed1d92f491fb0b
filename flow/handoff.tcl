# Hand-off views
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef

# Read one corner's libraries
# Each corner's timing view is written in a session of its own. With several corners loaded, the fast view
# takes the slow corner's clock-to-output and hides hold misses at the top.
set corner [setting_from_env HANDOFF_CORNER typical]
set typical_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__tt_025C_1v80.lib]
set corner_libs [dict create slow $slow_lib typical $typical_lib fast $fast_lib]
if {![dict exists $corner_libs $corner]} {
    error "handoff: unknown corner $corner"
}
set cell_lib [dict get $corner_libs $corner]
regexp {__([^_]+_[^_]+_[^_]+)\.lib$} $cell_lib -> corner_name
read_liberty $cell_lib
read_liberty $macro_lib
set design_file [stage_file final odb]
puts "handoff: $design_file at the $corner corner, $corner_name"
read_db $design_file
set handoff_dir [setting_from_env HANDOFF_DIR $build_dir/handoff]
set work_dir [setting_from_env HANDOFF_WORK $build_dir/handoff_work]
file mkdir $handoff_dir $work_dir

# Copy the functional constraints without the input drivers
# The timing model counts the clock port's driving cell into every arc, so the views are written from
# constraints without set_driving_cell. The top times the block with its own drivers.
set input [open $sdc_file r]
set lines [split [read $input] "\n"]
close $input
set kept {}
set removed 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            error "handoff: a set_driving_cell line of $sdc_file goes on to the next line"
        }
        incr removed
    } else {
        lappend kept $line
    }
}
set view_sdc_text [join $kept "\n"]
if {[string first set_driving_cell $view_sdc_text] >= 0} {
    error "handoff: $sdc_file sets a driving cell that was not removed"
}
set view_sdc $work_dir/lfe_func_without_drivers.sdc
set output [open $view_sdc w]
puts -nonewline $output $view_sdc_text
close $output
puts "handoff: $removed set_driving_cell lines left out of $view_sdc"

# Time the routed block with its own extraction
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set parasitics_corner $corner
source flow/parasitics.tcl

# Write the parasitics and the timing view
set spef_file $handoff_dir/lfe_$corner_name.spef
write_spef $spef_file
puts "handoff: wrote $spef_file"
set lib_file $handoff_dir/lfe_$corner_name.lib
write_timing_model -library_name lfe_$corner_name -cell_name lfe $lib_file
puts "handoff: wrote $lib_file"

# Write the pins and the netlists in the typical session
# The pins' LEF is only an input of the abstract, whose obstructions are drawn from the GDS.
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $work_dir/lfe_pins.lef
    write_verilog $handoff_dir/lfe.v
    write_verilog -include_pwr_gnd $handoff_dir/lfe_pwr.v
    puts "handoff: wrote $work_dir/lfe_pins.lef, and lfe.v and lfe_pwr.v in $handoff_dir"
}
