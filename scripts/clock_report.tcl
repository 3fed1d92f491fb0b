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
puts "clock report: $design_file at the $corner corner"
read_db $design_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set parasitics_corner $corner
source flow/parasitics.tcl

# Measure every register and macro clock pin of each clock
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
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
    # Take the late arrival at every pin
    # Skew is the spread of the late arrivals. Early against late would count the derates'
    # spread once more, with no credit for the path that the pins share.
    set latest ""
    set earliest ""
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        if {$late eq ""} {
            puts "clock report: no arrival at [get_full_name $pin]"
            incr failures
            continue
        }
        if {$latest eq "" || $late > [lindex $latest 0]} {
            set latest [list $late [get_full_name $pin]]
        }
        if {$earliest eq "" || $late < [lindex $earliest 0]} {
            set earliest [list $late [get_full_name $pin]]
        }
    }
    if {$latest eq ""} {
        puts "clock report: FAIL $name has no clock pins"
        incr failures
        continue
    }
    set insertion [lindex $latest 0]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set verdict [expr {$insertion <= $clock_max_insertion && $skew <= $clock_max_skew ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "clock report: %s %s %s, %d pins, insertion %.3f ns at %s, skew %.3f ns down to %s" \
        $verdict $name $corner [llength $pins] $insertion [lindex $latest 1] $skew [lindex $earliest 1]]
}

# Report the verdict
if {$failures > 0} {
    puts "clock report: FAIL at the $corner corner, limits $clock_max_insertion ns insertion and $clock_max_skew ns skew"
    exit 1
}
puts "clock report: PASS at the $corner corner"
