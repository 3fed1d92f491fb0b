# Timing abstract against the flat block
source flow/settings.tcl

# Name the mode, the corner, the views and the work folder
# With CHECK_SIDE unset this session times the flat block and the model in a session of its own each, one corner
# loaded, and compares them. CHECK_ABSTRACT and CHECK_SDC name other views to check. CHECK_CLOCK_REPORT names the
# figures of the clock report, whose insertion the model's clock latency must then match as well.
set mode [setting_from_env CHECK_MODE func]
set corner [setting_from_env CHECK_CORNER slow]
set views_dir [setting_from_env CHECK_VIEWS $build_dir/handoff]
set work_dir [file join [setting_from_env CHECK_WORK $build_dir/abstract_check] $mode $corner]
set clock_report [setting_from_env CHECK_CLOCK_REPORT ""]
set side [setting_from_env CHECK_SIDE ""]
set session_program [setting_from_env CHECK_PROGRAM sta]
# Largest difference in ns that the model may show against the flat block
set limit 0.025
file mkdir $work_dir

# Name the corner's libraries and views
set corner_libs [dict create slow $slow_lib fast $fast_lib \
    typical [file join [file dirname $slow_lib] sky130_fd_sc_hd__tt_025C_1v80.lib]]
if {![dict exists $corner_libs $corner]} {
    error "abstract check: unknown corner $corner"
}
set cell_lib [dict get $corner_libs $corner]
if {![regexp {__(([^_]+)_[^_]+_[^_]+)\.lib$} $cell_lib -> corner_name corner_key]} {
    error "abstract check: no corner name in $cell_lib"
}
set mode_sdcs [dict create func $sdc_file scan_shift $scan_sdc_file]
if {![dict exists $mode_sdcs $mode]} {
    error "abstract check: unknown mode $mode"
}
set model_name [expr {$mode eq "func" ? "lfe_$corner_name" : "lfe_${mode}_$corner_name"}]
set netlist $views_dir/lfe.v
set spef $views_dir/lfe_$corner_name.spef
set abstract [setting_from_env CHECK_ABSTRACT $views_dir/$model_name.lib]
set sdc [setting_from_env CHECK_SDC $views_dir/lfe_${mode}_standalone.sdc]

# Read a whole file, or fail
proc read_text {path} {
    if {![file readable $path]} {
        error "abstract check: $path is missing"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Give the worst slack at a timing check or a port, or none
# A bound by set_max_delay also ends paths at pins that case analysis cuts off, such as the bypass muxes of the
# reset synchronizers. The model holds no such end, so those ends are passed over.
proc worst_end {args} {
    foreach count {1 200} {
        set worst none
        set passed 0
        foreach path [find_timing_paths {*}$args -group_path_count $count -endpoint_path_count 1] {
            set end [get_full_name [get_property $path endpoint]]
            if {[$path target_clk] eq "NULL" && [string first / $end] >= 0} {
                incr passed
                continue
            }
            set slack [get_property $path slack]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
        }
        if {!$passed} {
            break
        }
    }
    return $worst
}

# Read the standalone constraints at this corner
proc read_constraints {} {
    global sdc corner_key
    if {![file readable $sdc]} {
        error "abstract check: $sdc is missing"
    }
    set ::lfe_corner $corner_key
    read_sdc $sdc
}

# Time every port, setup and hold, clock sources aside
proc port_slacks {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set lines {}
    set count 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $sources} {
            lappend lines [list port $name clock none none]
            continue
        }
        set from [expr {$direction eq "input" ? "-from" : "-to"}]
        set setup [worst_end $from $port -path_delay max]
        set hold [worst_end $from $port -path_delay min]
        lappend lines [list port $name $direction $setup $hold]
        if {[incr count] % 100 == 0} {
            puts "abstract check: timed $count ports"
        }
    }
    puts "abstract check: timed $count ports"
    return $lines
}

# Read the latency of each clock at the registers, early and late, by edge
proc clock_latencies {args} {
    global work_dir side
    set path $work_dir/${side}_latency.rpt
    file delete $path
    report_clock_latency -digits 6 {*}$args > $path
    set text [read_text $path]
    set lines {}
    set clock ""
    set edge ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            set edge ""
        } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} {
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late] && $clock ne "" && $edge ne ""} {
            lappend lines [list clock $clock $edge $early $late]
        }
    }
    if {![llength $lines]} {
        error "abstract check: report_clock_latency gave no latency: $text"
    }
    return $lines
}

# Read the model's clock latency behind the driving cell of the project's constraints
# The clock report measures insertion from the clock pin at the transition that this cell gives there, and with
# the cell's delay, both without derates as well. The model's clock tree path is read at the transition that
# the cell gives at the model's clock pin.
proc driven_clock_latencies {} {
    global mode_sdcs mode work_dir
    set project_sdc [dict get $mode_sdcs $mode]
    set drivers [regexp -all -inline -line {^\s*set_driving_cell\s.*$} [read_text $project_sdc]]
    if {[llength $drivers] != 1 || ![regexp {\s-lib_cell\s+(\S+)} [lindex $drivers 0] -> cell]
            || ![regexp {\s-pin\s+(\S+)} [lindex $drivers 0] -> cell_pin]} {
        error "abstract check: $project_sdc sets no single driving cell"
    }
    unset_timing_derate
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set_driving_cell -lib_cell $cell -pin $cell_pin [get_ports [get_full_name $source]]
        }
    }
    set path $work_dir/driven_latency.rpt
    file delete $path
    report_clock_latency -include_internal_latency -digits 6 > $path
    set lines {}
    set clock ""
    set edge ""
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            set edge ""
            set network ""
            set internal ""
        } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} {
        } elseif {$edge ne "rise" || $clock eq ""} {
        } elseif {[regexp {^\s+(-?[\d.]+)\s+network latency} $line -> network]} {
        } elseif {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+internal clock latency} $line -> internal]} {
        } elseif {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+latency\s*$} $line -> total]} {
            if {$network eq "" || $internal eq ""} {
                error "abstract check: the model's latency of $clock has no network or internal part in $path"
            }
            lappend lines [list driven $clock $network $internal $total]
        }
    }
    if {![llength $lines]} {
        error "abstract check: the model gave no clock latency behind $cell, see $path"
    }
    puts "abstract check: read the clock latency behind $cell/$cell_pin without derates"
    return $lines
}

# Time the routed block flat
# The clock tree path of the model is written without the derates, so the flat latency is read with them
# unset, after the ports are timed.
proc time_flat {} {
    global cell_lib macro_lib spef netlist
    read_liberty $cell_lib
    read_liberty $macro_lib
    read_verilog $netlist
    link_design lfe
    read_spef $spef

    # Refuse a net with part of its parasitics
    # OpenSTA reads NAME:INDEX as a pin of instance NAME wherever there is one, so a net that shares its name with
    # an instance loses its inner nodes. The final stage renames such nets, and this finds any that remain.
    with_output_to_variable annotation {
        report_parasitic_annotation
    }
    puts "abstract check: [join [lmap line [split [string trim $annotation] "\n"] {string trimright $line .}] {, }]"
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
        error "abstract check: the parasitics leave nets partly unannotated: $annotation"
    }
    read_constraints
    set lines [port_slacks]
    unset_timing_derate
    lappend lines {*}[clock_latencies]
    return $lines
}

# Time the model in a wrapper
# The wrapper takes the model's own pins, so a port that the model lacks is missing on its side.
proc time_model {} {
    global cell_lib macro_lib abstract work_dir
    read_liberty $cell_lib
    read_liberty $macro_lib
    if {![file readable $abstract]} {
        error "abstract check: $abstract is missing"
    }
    read_liberty $abstract
    set cells [get_lib_cells -quiet */lfe]
    if {[llength $cells] != 1} {
        error "abstract check: $abstract holds no single cell lfe"
    }
    set library [get_name [get_property [lindex $cells 0] library]]

    # Write the wrapper
    set ports {}
    set declarations {}
    set connections {}
    set ranges {}
    foreach pin [get_lib_pins $library/lfe/*] {
        set name [get_name $pin]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
            dict lappend ranges $bus $index
        } elseif {![$pin is_bus]} {
            lappend ports $name
            lappend declarations "  [get_property $pin direction] $name;"
            lappend connections ".$name\($name\)"
        }
    }
    dict for {bus indices} $ranges {
        set pin [get_lib_pins $library/lfe/$bus]
        set high [tcl::mathfunc::max {*}$indices]
        set low [tcl::mathfunc::min {*}$indices]
        if {$high - $low + 1 != [llength $indices]} {
            error "abstract check: bus $bus of the model has gaps"
        }
        lappend ports $bus
        lappend declarations "  [get_property $pin direction] \[$high:$low\] $bus;"
        lappend connections ".$bus\($bus\)"
    }
    set wrapper $work_dir/lfe_wrapper.v
    set text "module lfe_wrapper ([join $ports {, }]);\n[join $declarations "\n"]\n"
    append text "  lfe u_lfe ([join $connections {, }]);\nendmodule\n"
    write_text $wrapper $text
    puts "abstract check: wrote $wrapper with [llength $ports] ports of $library"

    read_verilog $wrapper
    link_design lfe_wrapper
    read_constraints
    set lines [port_slacks]
    lappend lines {*}[clock_latencies -include_internal_latency]
    lappend lines {*}[driven_clock_latencies]
    return $lines
}

# Read the lines of one side
proc side_lines {name} {
    global work_dir
    set lines [split [string trim [read_text $work_dir/$name.txt]] "\n"]
    if {[lindex $lines end] ne "done"} {
        error "abstract check: the $name side did not finish"
    }
    return [lrange $lines 0 end-1]
}

# Run one side in a session of its own
proc run_side {name} {
    global work_dir session_program corner
    set log $work_dir/$name.log
    file delete $work_dir/$name.txt
    puts "abstract check: timing the $name side at $corner, log $log"
    set ::env(CHECK_SIDE) $name
    set failed [catch {exec $session_program -exit -threads 4 scripts/check_timing_abstract.tcl > $log 2>@1}]
    unset ::env(CHECK_SIDE)
    foreach line [split [read_text $log] "\n"] {
        if {[string match "abstract check: *" $line]} {
            puts "  $line"
        }
    }
    if {$failed} {
        puts [join [lrange [split [string trimright [read_text $log]] "\n"] end-15 end] "\n"]
        error "abstract check: the $name side failed"
    }
}

# Compare the two sides
# The model holds the bounds of rst_n and presetn without the capture clock's latency, as the constraints set
# them, so every port is compared alike.
proc compare {} {
    global limit corner abstract sdc clock_report mode spef
    set flat {}
    set model {}
    foreach {name store} {flat flat model model} {
        foreach line [side_lines $name] {
            switch -- [lindex $line 0] {
                port {
                    dict set $store port [lindex $line 1] [lrange $line 2 end]
                }
                clock {
                    dict set $store clock "[lindex $line 1] [lindex $line 2]" [lrange $line 3 end]
                }
                driven {
                    dict set $store driven [lindex $line 1] [lrange $line 2 end]
                }
                default {
                    error "abstract check: can't read '$line' of the $name side"
                }
            }
        }
    }

    # Require the same ports on both sides
    set misses {}
    foreach name [dict keys [dict get $flat port]] {
        if {![dict exists $model port $name]} {
            lappend misses "port $name is missing from the model"
        }
    }
    foreach name [dict keys [dict get $model port]] {
        if {![dict exists $flat port $name]} {
            lappend misses "port $name of the model is missing from the block"
        }
    }

    # Compare each port's worst slack
    # A port that neither side times (held by case analysis, or unused) is counted but not compared.
    set groups {}
    set compared 0
    set untimed 0
    dict for {name values} [dict get $flat port] {
        if {![dict exists $model port $name]} {
            continue
        }
        lassign $values direction flat_setup flat_hold
        lassign [dict get $model port $name] model_direction model_setup model_hold
        if {$direction ne $model_direction} {
            lappend misses "port $name is $direction in the block and $model_direction in the model"
            continue
        }
        if {$direction eq "clock"} {
            continue
        }
        regsub {\[\d+\]$} $name "" base
        set group "$base ${direction}s"
        foreach {check flat_slack model_slack} [list setup $flat_setup $model_setup hold $flat_hold $model_hold] {
            set kind [expr {$direction eq "input" ? "$check at the registers" : "clock to output, $check"}]
            set key [list $group $kind]
            if {![dict exists $groups $key]} {
                dict set groups $key [dict create count 0 worst -1.0 port "" misses 0]
            }
            if {$flat_slack eq "none" && $model_slack eq "none"} {
                incr untimed
                continue
            }
            if {$flat_slack eq "none" || $model_slack eq "none"} {
                lappend misses "$name $check: slack $flat_slack flat, $model_slack in the model"
                dict set groups $key misses [expr {[dict get $groups $key misses] + 1}]
                continue
            }
            set difference [expr {$model_slack - $flat_slack}]
            incr compared
            dict set groups $key count [expr {[dict get $groups $key count] + 1}]
            if {abs($difference) > [dict get $groups $key worst]} {
                dict set groups $key worst [expr {abs($difference)}]
                dict set groups $key port "$name [format %+.3f $difference]"
            }
            if {abs($difference) > $limit} {
                lappend misses [format "%s %s: slack %.3f flat, %.3f in the model, %+.3f ns" $name $check \
                    $flat_slack $model_slack $difference]
                dict set groups $key misses [expr {[dict get $groups $key misses] + 1}]
            }
        }
    }

    # Compare the clock latency at the registers
    set clock_rows {}
    dict for {key values} [dict get $flat clock] {
        if {![dict exists $model clock $key]} {
            lappend misses "clock $key has no latency in the model"
            continue
        }
        foreach label {early late} flat_value $values model_value [dict get $model clock $key] {
            set difference [expr {$model_value - $flat_value}]
            incr compared
            set miss [expr {abs($difference) > $limit}]
            if {$miss} {
                lappend misses [format "clock %s %s latency: %.3f flat, %.3f in the model" $key $label $flat_value $model_value]
            }
            lappend clock_rows [list "[lindex $key 0] latency" "[lindex $key 1] edge, $label" $flat_value $model_value $difference $miss]
        }
    }
    dict for {key values} [dict get $model clock] {
        if {![dict exists $flat clock $key]} {
            lappend misses "clock $key of the model has no latency in the block"
        }
    }

    # Compare the clock report's insertion with the model's latency
    # Both are read without derates on the rising edge at the latest clock pin, from the clock pin at the driving
    # cell's transition and with the cell's delay.
    set report_rows {}
    if {$clock_report ne ""} {
        set report_corner ""
        set report_spef ""
        set report {}
        foreach line [split [string trim [read_text $clock_report]] "\n"] {
            switch -- [lindex $line 0] {
                corner {
                    set report_corner [lindex $line 1]
                }
                parasitics {
                    set report_spef [lindex $line 1]
                }
                clock {
                    dict set report [lindex $line 1] [lrange $line 2 end]
                }
                design {
                }
                default {
                    error "abstract check: can't read '$line' of $clock_report"
                }
            }
        }
        if {$report_corner ne $corner} {
            error "abstract check: $clock_report is of the $report_corner corner, not $corner"
        }

        # Require the parasitics of the hand-off
        if {$report_spef eq "" || ![file readable $report_spef] || [catch {exec cmp -s $report_spef $spef}]} {
            lappend misses "the clock report read '$report_spef', not the hand-off SPEF $spef"
        }
        if {![dict size $report]} {
            lappend misses "the clock report $clock_report gives no clock"
        }
        set driven {}
        if {[dict exists $model driven]} {
            set driven [dict get $model driven]
        }
        dict for {name row} $report {
            if {![dict exists $driven $name]} {
                lappend misses "clock $name of the clock report has no latency behind the driving cell in the model"
                continue
            }
            lassign [dict get $driven $name] network internal total
            foreach {label key model_value} [list "from the pin" nominal_insertion $internal \
                    "with the driver" nominal_with_driver $total] {
                if {![dict exists $row $key]} {
                    error "abstract check: $clock_report gives no $key of $name"
                }
                set report_value [dict get $row $key]
                set difference [expr {$model_value - $report_value}]
                incr compared
                set miss [expr {abs($difference) > $limit}]
                if {$miss} {
                    lappend misses [format "clock %s insertion %s: %.3f in the clock report, %.3f in the model" \
                        $name $label $report_value $model_value]
                }
                lappend report_rows [list $name "insertion $label" $report_value $model_value $difference $miss]
            }
        }
        dict for {name values} $driven {
            if {![dict exists $report $name]} {
                lappend misses "clock $name of the model is not in the clock report $clock_report"
            }
        }
    }

    # Print the table
    puts ""
    puts "abstract check: $abstract in $mode mode at $corner against the flat block, limit [format %.3f $limit] ns"
    puts [format "%-24s %-30s %6s %8s %6s  %s" "Ports" "Compared" "Pairs" "Worst" "Misses" "Worst port"]
    set worst 0.0
    foreach key [lsort [dict keys $groups]] {
        set row [dict get $groups $key]
        set value [dict get $row worst]
        set shown -
        if {$value >= 0} {
            set shown [format %.3f $value]
        }
        set worst [expr {max($worst, $value)}]
        puts [format "%-24s %-30s %6d %8s %6d  %s" {*}$key [dict get $row count] $shown [dict get $row misses] \
            [dict get $row port]]
    }
    puts [format "%-24s %-30s %8s %8s %8s" "Clock" "Latency at the registers" "Flat" "Model" "Diff"]
    foreach row $clock_rows {
        lassign $row label kind flat_value model_value difference miss
        set worst [expr {max($worst, abs($difference))}]
        puts [format "%-24s %-30s %8.3f %8.3f %+8.3f%s" $label $kind $flat_value $model_value $difference \
            [expr {$miss ? "  MISS" : ""}]]
    }
    if {[llength $report_rows]} {
        puts [format "%-24s %-30s %8s %8s %8s" "Clock report" "Without derates" "Report" "Model" "Diff"]
        foreach row $report_rows {
            lassign $row name kind report_value model_value difference miss
            set worst [expr {max($worst, abs($difference))}]
            puts [format "%-24s %-30s %8.3f %8.3f %+8.3f%s" $name $kind $report_value $model_value $difference \
                [expr {$miss ? "  MISS" : ""}]]
        }
    }
    puts "abstract check: $compared pairs compared, $untimed untimed on both sides, worst difference [format %.3f $worst] ns"

    # Give the verdict
    if {$compared == 0} {
        lappend misses "nothing was compared"
    }
    if {[llength $misses]} {
        puts "abstract check: [llength $misses] misses:"
        foreach miss [lrange $misses 0 39] {
            puts "  $miss"
        }
        if {[llength $misses] > 40} {
            puts "  and [expr {[llength $misses] - 40}] more"
        }
        puts "abstract check: FAIL"
        exit 1
    }
    puts "abstract check: PASS"
}

# Run the side of this session, or both and the comparison
switch -- $side {
    flat {
        set lines [time_flat]
        write_text $work_dir/flat.txt "[join $lines "\n"]\ndone\n"
    }
    model {
        set lines [time_model]
        write_text $work_dir/model.txt "[join $lines "\n"]\ndone\n"
    }
    "" {
        puts "abstract check: $abstract in $mode mode against $netlist and $spef with $sdc"
        set inputs [list $netlist $spef $abstract $sdc]
        if {$clock_report ne ""} {
            puts "abstract check: clock insertion from $clock_report"
            lappend inputs $clock_report
        }
        foreach path $inputs {
            if {![file readable $path]} {
                error "abstract check: $path is missing"
            }
        }
        run_side flat
        run_side model
        compare
    }
    default {
        error "abstract check: unknown side $side"
    }
}
