# Hand-off views
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef

# Read one corner's libraries
# Each corner's timing views are written in a session of its own, one mode a session. With several corners
# loaded, the fast view takes the slow corner's clock-to-output and hides hold misses at the top.
set corner [setting_from_env HANDOFF_CORNER typical]
set mode [setting_from_env HANDOFF_MODE func]
set typical_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__tt_025C_1v80.lib]
set corner_libs [dict create slow $slow_lib typical $typical_lib fast $fast_lib]
if {![dict exists $corner_libs $corner]} {
    error "handoff: unknown corner $corner"
}
set mode_sdcs [dict create func $sdc_file scan_shift $scan_sdc_file]
if {![dict exists $mode_sdcs $mode]} {
    error "handoff: unknown mode $mode"
}
set mode_sdc [dict get $mode_sdcs $mode]
set cell_lib [dict get $corner_libs $corner]
regexp {__([^_]+_[^_]+_[^_]+)\.lib$} $cell_lib -> corner_name
read_liberty $cell_lib
read_liberty $macro_lib
set design_file [stage_file final odb]
puts "handoff: $design_file in $mode mode at the $corner corner, $corner_name"
read_db $design_file
set handoff_dir [setting_from_env HANDOFF_DIR $build_dir/handoff]
set work_dir [setting_from_env HANDOFF_WORK $build_dir/handoff_work]
file mkdir $handoff_dir $work_dir

# Copy the mode's constraints without the input drivers
# The timing model counts the clock port's driving cell into every arc, so the views are written from
# constraints without set_driving_cell. The top times the block with its own drivers.
set input [open $mode_sdc r]
set lines [split [read $input] "\n"]
close $input
set kept {}
set removed 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            error "handoff: a set_driving_cell line of $mode_sdc goes on to the next line"
        }
        incr removed
    } else {
        lappend kept $line
    }
}
set view_sdc_text [join $kept "\n"]
if {[string first set_driving_cell $view_sdc_text] >= 0} {
    error "handoff: $mode_sdc sets a driving cell that was not removed"
}
set view_sdc $work_dir/lfe_${mode}_without_drivers.sdc
set output [open $view_sdc w]
puts -nonewline $output $view_sdc_text
close $output
puts "handoff: $removed set_driving_cell lines left out of $view_sdc"

# Time the routed block on the sign-off style extraction
# The SPEF comes from openroad's extraction with the kit's rules, as sign-off extracts, and the clock report reads
# the same file.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set spef_source [setting_from_env HANDOFF_SPEF $build_dir/parasitics/$corner.spef]
if {![file readable $spef_source]} {
    error "handoff: $spef_source is missing"
}
read_spef $spef_source
puts "handoff: read $spef_source"

# Hand off the SPEF from the functional session
if {$mode eq "func"} {
    set spef_file $handoff_dir/lfe_$corner_name.spef
    file copy -force $spef_source $spef_file
    puts "handoff: copied $spef_source to $spef_file"
}

# Write the timing model
# The functional model goes to the work folder first, since its reset arcs are written again from the bounds
# measured below.
if {$mode eq "func"} {
    set library lfe_$corner_name
    set lib_file $work_dir/lfe_${corner_name}_writer.lib
} else {
    set library lfe_${mode}_$corner_name
    set lib_file $handoff_dir/$library.lib
}
write_timing_model -library_name $library -cell_name lfe $lib_file
puts "handoff: wrote $lib_file"

# Measure the bound of each reset input
# The constraints bound rst_n and presetn from the pin with set_max_delay -ignore_clock_latency, and the model
# writer counts the capture clock's latency into their check arcs all the same. The bound is measured here as
# the data arrival plus the check's own margin at each capture clock, over a range of input transitions, so
# that those arcs can be written without the latency.
if {$mode eq "func"} {
    set bounded_ports {}
    foreach line [split $view_sdc_text "\n"] {
        if {[regexp {^\s*set_max_delay\s.*-ignore_clock_latency\M.*-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line \
                -> names]} {
            lappend bounded_ports {*}$names
        }
    }
    set bound_transitions {0.0 0.01 0.03 0.08 0.2 0.4 0.75}
    set bound_lines [list "transitions $bound_transitions"]
    foreach port $bounded_ports {
        foreach edge {rise fall} {
            set bounds {}
            foreach transition $bound_transitions {
                set_input_transition $transition [get_ports $port]
                foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay max \
                        -group_path_count 200 -endpoint_path_count 1] {
                    # Pass over ends that case analysis cuts off, such as the reset bypass muxes; no clock
                    # captures them.
                    if {[$path target_clk] eq "NULL"} {
                        continue
                    }
                    set clock [get_name [$path target_clk]]
                    set bound [expr {([$path data_arrival_time] + [$path margin]) * 1e9}]
                    if {![dict exists $bounds $clock $transition] || $bound > [dict get $bounds $clock $transition]} {
                        dict set bounds $clock $transition $bound
                    }
                }
            }
            dict for {clock values} $bounds {
                if {[dict size $values] != [llength $bound_transitions]} {
                    error "handoff: the $edge bound of $port at $clock was not found at every transition"
                }
                set row [lmap transition $bound_transitions {format %.5f [dict get $values $transition]}]
                lappend bound_lines [list bound $port $edge $clock {*}$row]
                puts "handoff: $port $edge bound at $clock, [join $row {, }] ns"
            }
        }
        set_input_transition 0.0 [get_ports $port]
    }
    if {[llength $bound_lines] < 2} {
        error "handoff: no reset bound found in $view_sdc"
    }
    set bounds_file $work_dir/reset_bounds_$corner_name.txt
    set output [open $bounds_file w]
    puts $output [join $bound_lines "\n"]
    close $output
    puts "handoff: wrote $bounds_file"
}

# Write the pins and the netlists in the typical functional session
# The pins' LEF is only an input of the abstract, whose obstructions are drawn from the GDS.
if {$corner eq "typical" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $work_dir/lfe_pins.lef
    write_verilog $handoff_dir/lfe.v
    write_verilog -include_pwr_gnd $handoff_dir/lfe_pwr.v
    puts "handoff: wrote $work_dir/lfe_pins.lef, and lfe.v and lfe_pwr.v in $handoff_dir"
}
