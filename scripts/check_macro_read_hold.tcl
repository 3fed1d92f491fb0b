# Macro read data hold check
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef

# Read one corner's libraries
# Each corner is judged in a session of its own, so no clock mixes two corners.
set corner [setting_from_env CHECK_CORNER slow]
if {$corner eq "slow"} {
    read_liberty $slow_lib
} elseif {$corner eq "fast"} {
    read_liberty $fast_lib
} else {
    error "read hold check: unknown corner $corner"
}
read_liberty $macro_lib
set design_file [setting_from_env CHECK_DESIGN [stage_file final odb]]
puts "read hold check: $design_file at the $corner corner"
read_db $design_file
set ::clock_tree_built 1
read_sdc $sdc_file
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
    puts "read hold check: extra constraints from $::env(CHECK_EXTRA_SDC)"
    read_sdc $::env(CHECK_EXTRA_SDC)
}
set parasitics_corner $corner
source flow/parasitics.tcl
set block [ord::get_db_block]

# List the clock cells' output pins from a clock pin back to the clock port
proc clock_drivers {pin} {
    set drivers {}
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set driver ""
        foreach candidate [get_pins -of_objects $net] {
            if {[get_property $candidate direction] eq "output"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        lappend drivers $driver
        set input ""
        foreach candidate [get_pins -of_objects [get_cells -of_objects $driver]] {
            if {[get_property $candidate direction] eq "input" && [get_property $candidate lib_pin_name] in {A CLK}} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            break
        }
        set pin $input
    }
    return $drivers
}

# Find the spread of early and late arrival on the clock path that two clock pins share
# The macro clock is taken early and the register clock late, and the derates part them on
# the cells and wires that both share too. That shared part cannot arrive early for one and
# late for the other, so its spread is given back.
proc shared_path_spread {macro_pin register_pin} {
    set macro_drivers [lmap pin [clock_drivers $macro_pin] {get_full_name $pin}]
    set register_clock_pin ""
    foreach candidate [get_pins -of_objects [get_cells -of_objects $register_pin]] {
        if {[get_property $candidate lib_pin_name] eq "CLK"} {
            set register_clock_pin $candidate
        }
    }
    if {$register_clock_pin eq ""} {
        return 0.0
    }
    foreach driver [clock_drivers $register_clock_pin] {
        if {[lsearch -exact $macro_drivers [get_full_name $driver]] >= 0} {
            set spreads {}
            foreach edge {rise fall} {
                set late [get_property $driver arrival_max_$edge]
                set early [get_property $driver arrival_min_$edge]
                if {$late ne "" && $early ne ""} {
                    lappend spreads [expr {$late - $early}]
                }
            }
            if {[llength $spreads] == 0} {
                return 0.0
            }
            return [tcl::mathfunc::min {*}$spreads]
        }
    }
    return 0.0
}

# Find the clock pin of each read port
# Port 0 reads on clk0 and port 1 on clk1. The macro may drive unknown data right after the
# rising edge that follows the read, and its Liberty view has no arc for that, so the data
# must stay at the register until its hold time has passed. The hold uncertainty is kept on
# top as margin.
set checked 0
set unread 0
set failures 0
set worst ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![regexp {^dout([01])\[\d+\]$} $pin_name -> port]} {
            continue
        }
        if {[$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] < 2} {
            incr unread
            continue
        }
        set data_pin [get_pins "$name/$pin_name"]
        set clock_pin [get_pins "$name/clk$port"]
        set macro_clock [get_property $clock_pin arrival_min_rise]
        if {$macro_clock eq ""} {
            puts "read hold check: FAIL no clock arrival at $name/clk$port"
            incr failures
            continue
        }

        # Take the shortest path from the pin to each register
        # Paths give seconds and pin properties nanoseconds. The later of the pin's two
        # early arrivals is taken, so that the data delay behind it is never overstated.
        set arrival_at_pin [get_property $data_pin arrival_min_rise]
        set arrival_at_pin_fall [get_property $data_pin arrival_min_fall]
        if {$arrival_at_pin eq "" || $arrival_at_pin_fall eq ""} {
            puts "read hold check: FAIL no data arrival at $name/$pin_name"
            incr failures
            continue
        }
        set arrival_at_pin [expr {max($arrival_at_pin, $arrival_at_pin_fall)}]
        set ends [find_timing_paths -through $data_pin -path_delay min -group_path_count 100 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            puts "read hold check: FAIL $name/$pin_name reaches no register"
            incr failures
            continue
        }
        foreach end $ends {
            set path [$end path]
            set register_pin [[$end vertex] pin]
            set pins [$path pins]
            set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $data_pin]]
            if {$index < 0} {
                puts "read hold check: FAIL the path to [get_full_name $register_pin] misses $name/$pin_name"
                incr failures
                continue
            }
            set data_delay [expr {[$path arrival] * 1e9 - $arrival_at_pin}]
            set register_clock [expr {[$end target_clk_delay] * 1e9}]
            set hold [expr {[$end margin] * 1e9}]
            set shared [shared_path_spread $clock_pin $register_pin]
            set margin [expr {$macro_clock + $data_delay - $register_clock - $hold - $read_hold_margin + $shared}]
            incr checked
            if {$worst eq "" || $margin < [lindex $worst 0]} {
                set worst [list $margin "$name/$pin_name" [get_full_name $register_pin] $macro_clock $data_delay $register_clock $hold $shared]
            }
            if {$margin < 0} {
                incr failures
                if {$failures <= 20} {
                    puts [format "read hold check: FAIL %s to %s, margin %.3f ns" "$name/$pin_name" [get_full_name $register_pin] $margin]
                }
            }
        }
    }
}

# Report the worst margin and the verdict
if {$checked == 0} {
    puts "read hold check: FAIL no read data path found"
    exit 1
}
lassign $worst margin data_name register_name macro_clock data_delay register_clock hold shared
puts [format "read hold check: worst margin %.3f ns from %s to %s: macro clock %.3f + data %.3f - register clock %.3f - hold %.3f - margin %.3f + shared path %.3f" \
    $margin $data_name $register_name $macro_clock $data_delay $register_clock $hold $read_hold_margin $shared]
puts "read hold check: $unread read data pins drive nothing"
if {$failures > 0} {
    puts "read hold check: FAIL at the $corner corner, $failures of $checked read paths miss"
    exit 1
}
puts "read hold check: PASS at the $corner corner, $checked read paths"
