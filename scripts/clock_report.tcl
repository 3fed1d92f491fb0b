# Clock insertion delay and skew report
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef

# Read one corner's libraries
# Each corner is judged in a session of its own, so no clock mixes two corners.
set corner [setting_from_env CLOCK_CORNER slow]
if {$corner eq "slow"} {
    read_liberty $slow_lib
} elseif {$corner eq "fast"} {
    read_liberty $fast_lib
} elseif {$corner eq "typical"} {
    read_liberty [file join [file dirname $slow_lib] sky130_fd_sc_hd__tt_025C_1v80.lib]
} else {
    error "clock report: unknown corner $corner"
}
read_liberty $macro_lib
set design_file [setting_from_env CHECK_DESIGN [stage_file cts odb]]
set figures_file [setting_from_env CLOCK_FIGURES ""]
puts "clock report: $design_file at the $corner corner"
read_db $design_file
set ::clock_tree_built 1
read_sdc $sdc_file
set extra_sdc [setting_from_env CLOCK_EXTRA_SDC ""]
if {$extra_sdc ne ""} {
    puts "clock report: extra constraints from $extra_sdc"
    read_sdc $extra_sdc
}
set_propagated_clock [all_clocks]

# Read the parasitics
# A routed block is timed on the SPEF of the sign-off style extraction, which the hand-off gives as well, so that
# the report, the hand-off views and sign-off rest on the same wires. A placed block is timed on wire estimates.
set spef_file [setting_from_env CLOCK_SPEF ""]
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef_file ne ""} {
    if {![file readable $spef_file]} {
        error "clock report: $spef_file is missing"
    }
    puts "clock report: parasitics from $spef_file"
    read_spef $spef_file
} elseif {$routed} {
    error "clock report: $design_file is routed, so name its extracted SPEF in CLOCK_SPEF"
} else {
    set parasitics_corner $corner
    source flow/parasitics.tcl
}

# List every register and macro clock pin of each clock
set clock_pins {}
foreach clock [all_clocks] {
    set pins [all_registers -clock $clock -clock_pins]
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst is_macro]} {
            foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
                if {[sta::is_clock $pin] && [lsearch -exact [get_full_name $pins] [get_full_name $pin]] < 0} {
                    lappend pins $pin
                }
            }
        }
    }
    dict set clock_pins [get_name $clock] $pins
}

# Find the input that each clock pin drives
# The figure from the pin counts from there, so the driving cell of the constraints sets the transition at the pin
# and its own delay is left out. The figure with the driver is the latest arrival itself, and the limit holds it.
set root_pins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        error "clock report: $name has [llength $sources] sources, not one clock pin"
    }
    set loads [get_pins -of_objects [get_nets -of_objects [lindex $sources 0]] -filter "direction == input"]
    if {[llength $loads] != 1} {
        error "clock report: the $name pin drives [llength $loads] inputs, not one"
    }
    dict set root_pins $name [lindex $loads 0]
}

# Take the late arrival at every clock pin
# Skew is the spread of the late arrivals. Early against late would count the derates' spread once more, with no
# credit for the path that the pins share.
proc late_arrivals {name} {
    global clock_pins root_pins
    set latest ""
    set earliest ""
    set missing 0
    foreach pin [dict get $clock_pins $name] {
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late] || abs($late) > 1e6} {
            puts "clock report: no arrival at [get_full_name $pin]"
            incr missing
            continue
        }
        if {$latest eq "" || $late > [lindex $latest 0]} {
            set latest [list $late [get_full_name $pin]]
        }
        if {$earliest eq "" || $late < [lindex $earliest 0]} {
            set earliest [list $late [get_full_name $pin]]
        }
    }
    set root [dict get $root_pins $name]
    set root_arrival [get_property $root arrival_max_rise]
    if {![string is double -strict $root_arrival]} {
        error "clock report: no arrival at [get_full_name $root]"
    }
    return [list $latest $earliest $root_arrival $missing]
}

# Measure each clock with the derates of the constraints
set failures 0
set figures {}
foreach name [dict keys $clock_pins] {
    lassign [late_arrivals $name] latest earliest root_arrival missing
    incr failures $missing
    if {$latest eq ""} {
        puts "clock report: FAIL $name has no clock pins"
        incr failures
        continue
    }
    set source_pin [lindex [get_property [get_clocks $name] sources] 0]
    set insertion [expr {[lindex $latest 0] - $root_arrival}]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    dict set figures $name [dict create pins [llength [dict get $clock_pins $name]] \
        pin_slew [get_property $source_pin slew_max_rise] insertion $insertion with_driver [lindex $latest 0] \
        skew $skew latest [lindex $latest 1] earliest [lindex $earliest 1]]
}

# Measure each clock again without the derates
# The timing model states the clock tree's delay without derates, and the hand-off check compares it with these.
unset_timing_derate
foreach name [dict keys $figures] {
    lassign [late_arrivals $name] latest earliest root_arrival missing
    dict set figures $name nominal_insertion [expr {[lindex $latest 0] - $root_arrival}]
    dict set figures $name nominal_with_driver [lindex $latest 0]
}

# Judge insertion with the driver and skew
# The driving cell's own delay belongs to the chip, and the insertion limit is held with it. The figure from the pin
# is printed beside it.
foreach name [dict keys $figures] {
    set row [dict get $figures $name]
    set insertion [dict get $row with_driver]
    set skew [dict get $row skew]
    set insertion_verdict [expr {$insertion <= $clock_max_insertion ? "PASS" : "FAIL"}]
    set skew_verdict [expr {$skew <= $clock_max_skew ? "PASS" : "FAIL"}]
    foreach verdict [list $insertion_verdict $skew_verdict] {
        if {$verdict eq "FAIL"} {
            incr failures
        }
    }
    puts [format "clock report: %s %s %s, %d pins, insertion %.3f ns with the driver, %.3f ns from the pin at %.3f ns\
        of transition, at %s" $insertion_verdict $name $corner [dict get $row pins] $insertion \
        [dict get $row insertion] [dict get $row pin_slew] [dict get $row latest]]
    puts [format "clock report: %s %s %s, skew %.3f ns down to %s" $skew_verdict $name $corner $skew \
        [dict get $row earliest]]
    puts [format "clock report: %s %s without derates, insertion %.3f ns with the driver, %.3f ns from the pin" \
        $name $corner [dict get $row nominal_with_driver] [dict get $row nominal_insertion]]
}

# Write the figures for the hand-off check
if {$figures_file ne ""} {
    set lines [list "corner $corner" "design $design_file" "parasitics $spef_file"]
    dict for {name row} $figures {
        set words [list clock $name]
        dict for {key value} $row {
            if {![string is integer -strict $value] && [string is double -strict $value]} {
                set value [format %.6f $value]
            }
            lappend words $key $value
        }
        lappend lines $words
    }
    set channel [open $figures_file w]
    puts $channel [join $lines "\n"]
    close $channel
    puts "clock report: wrote $figures_file"
}

# Report the verdict
if {$failures > 0} {
    puts "clock report: FAIL at the $corner corner, limits $clock_max_insertion ns insertion with the driver and\
        $clock_max_skew ns skew"
    exit 1
}
puts "clock report: PASS at the $corner corner"
