# Standalone hand-off constraints
source flow/settings.tcl

# Name the views, the work folder and the sessions
# With STANDALONE_STEP unset this session runs the others: it measures each mode at each corner, writes the
# constraints and then times the block with them. Every session of a step loads one corner only. A prove step
# run alone, after a whole run, times the constraints that STANDALONE_PROVE_SDC names.
set views_dir [setting_from_env STANDALONE_VIEWS $build_dir/handoff]
set out_dir [setting_from_env STANDALONE_OUT $views_dir]
set work_dir [setting_from_env STANDALONE_WORK $build_dir/standalone_sdc]
set corners [setting_from_env STANDALONE_CORNERS {slow typical fast}]
set step [setting_from_env STANDALONE_STEP ""]
set session_program [setting_from_env STANDALONE_PROGRAM openroad]
set mode_sdcs [dict create func $sdc_file scan_shift $scan_sdc_file]
set default_corner ss
# Slack that two timings of the same paths may differ by, in ns
set tolerance 0.001
file mkdir $work_dir

# Name one corner's libraries and views
proc corner_files {corner} {
    global slow_lib fast_lib views_dir
    set libs [dict create slow $slow_lib fast $fast_lib \
        typical [file join [file dirname $slow_lib] sky130_fd_sc_hd__tt_025C_1v80.lib]]
    if {![dict exists $libs $corner]} {
        error "standalone sdc: unknown corner $corner"
    }
    set cell_lib [dict get $libs $corner]
    if {![regexp {__(([^_]+)_[^_]+_[^_]+)\.lib$} $cell_lib -> corner_name key]} {
        error "standalone sdc: no corner name in $cell_lib"
    }
    return [dict create cell_lib $cell_lib key $key netlist $views_dir/lfe.v spef $views_dir/lfe_$corner_name.spef]
}

# Read a whole file, or fail
proc read_text {path} {
    if {![file readable $path]} {
        error "standalone sdc: $path is missing"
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

# Find the variables that the project's constraints set from the mean clock arrival
proc arrival_variables {text} {
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
            dict set found $name $clock
        } elseif {[string first at_mean_arrival $line] >= 0 && ![regexp {^\s*#} $line]} {
            error "standalone sdc: can't read the budget line '$line'"
        }
    }
    return $found
}

# Name the early and late arrays of an arrival variable
proc arrival_arrays {name} {
    regsub {_edge$} $name "" base
    return [list ${base}_early ${base}_late]
}

# Give the worst slack of the paths that report_checks options select, or none
proc worst_slack {args} {
    set worst none
    foreach path [find_timing_paths {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Group the ports by interface and direction, clock sources aside
proc port_groups {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set groups {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $sources} {
            continue
        }
        regsub {\[\d+\]$} $name "" base
        set prefix $base
        regexp {^([^_]+)_} $base -> prefix
        set key "$prefix [get_property $port direction]"
        dict lappend groups $key $port
        dict set bases $key $base 1
    }
    set labelled {}
    dict for {key ports} $groups {
        lassign $key prefix direction
        set names [dict keys [dict get $bases $key]]
        set label [expr {[llength $names] == 1 ? [lindex $names 0] : "${prefix}_*"}]
        dict set labelled "$label ${direction}s" $ports
    }
    return $labelled
}

# Time every port group and the whole block, setup and hold
proc group_slacks {} {
    set rows {}
    dict for {label ports} [port_groups] {
        set side [expr {[string match "* inputs" $label] ? "-from" : "-to"}]
        lappend rows [list $label [worst_slack $side $ports -path_delay max] [worst_slack $side $ports -path_delay min]]
    }
    lappend rows [list "all paths" [worst_slack -path_delay max] [worst_slack -path_delay min]]

    # Add each port's own slack
    # The slack at the port's pin covers every path through it, so one port that moved shows here even where its
    # group's worst path did not.
    foreach port [get_ports *] {
        set slacks {}
        foreach property {slack_max slack_min} {
            set slack [get_property $port $property]
            lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "none"}]
        }
        lappend rows [list "port [get_full_name $port]" {*}$slacks]
    }
    return $rows
}

# Load one corner of the routed block with its parasitics
proc load_block {corner} {
    global tech_lef cell_lef macro_lef macro_lib
    set files [corner_files $corner]
    foreach key {netlist spef} {
        if {![file readable [dict get $files $key]]} {
            error "standalone sdc: [dict get $files $key] is missing"
        }
    }
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $macro_lef
    read_liberty [dict get $files cell_lib]
    read_liberty $macro_lib
    read_verilog [dict get $files netlist]
    link_design lfe
    read_spef [dict get $files spef]

    # Refuse a net with part of its parasitics
    # OpenSTA reads NAME:INDEX as a pin of instance NAME wherever there is one, so a net that shares its name with
    # an instance loses its inner nodes. The final stage renames such nets, and this finds any that remain.
    with_output_to_variable annotation {
        report_parasitic_annotation
    }
    puts "standalone sdc: [join [lmap line [split [string trim $annotation] "\n"] {string trimright $line .}] {, }]"
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
        error "standalone sdc: the parasitics of $corner leave nets partly unannotated: $annotation"
    }
    return $files
}

# Stamp the views that a measurement rests on
proc views_stamp {files} {
    set stamp {}
    foreach key {netlist spef} {
        set path [dict get $files $key]
        lappend stamp [file tail $path] [file size $path] [file mtime $path]
    }
    return $stamp
}

# Measure the reference registers of one mode at one corner
# The project's constraints are read as the hand-off reads them, without set_driving_cell, so the arrival is
# that of an ideal edge at the clock pin, as in the timing model. The register is the one that at_mean_arrival
# names after the parasitics are read, as in sign-off.
proc measure {mode corner} {
    global mode_sdcs work_dir
    set files [load_block $corner]
    set text [read_text [dict get $mode_sdcs $mode]]
    set kept {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            lappend kept $line
        }
    }
    set copy $work_dir/${mode}_without_drivers.sdc
    write_text $copy [join $kept "\n"]
    set ::clock_tree_built 1
    read_sdc $copy

    set lines [list "views [views_stamp $files]"]
    dict for {name clock} [arrival_variables $text] {
        set words [set ::$name]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "standalone sdc: $name gives '$words', with no reference register, at $corner"
        }
        set pin [lindex $words $at+1]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "standalone sdc: no clock arrival at [get_full_name $pin] at $corner"
        }
        puts "standalone sdc: $mode $corner $name $clock [get_full_name $pin] early $early late $late"
        lappend lines [list arrival $name $clock [get_full_name $pin] $early $late]
    }
    write_text $work_dir/${mode}_[dict get $files key]_arrival.txt "[join $lines "\n"]\n"

    set rows [group_slacks]
    write_text $work_dir/${mode}_[dict get $files key]_project.txt "[join $rows "\n"]\n"
    puts "standalone sdc: timed $mode at $corner with the project's constraints"
}

# Time one mode at one corner with the standalone constraints and compare
proc prove {mode corner} {
    global out_dir work_dir tolerance
    set files [load_block $corner]
    set key [dict get $files key]
    set ::lfe_corner $key
    set standalone [setting_from_env STANDALONE_PROVE_SDC $out_dir/lfe_${mode}_standalone.sdc]
    if {![file readable $standalone]} {
        error "standalone sdc: $standalone is missing"
    }
    puts "standalone sdc: timing $mode at $corner with $standalone"
    read_sdc $standalone
    set project {}
    foreach row [split [string trim [read_text $work_dir/${mode}_${key}_project.txt]] "\n"] {
        dict set project [lindex $row 0] [lrange $row 1 2]
    }
    set rows [group_slacks]
    if {[llength $rows] != [dict size $project]} {
        error "standalone sdc: [llength $rows] groups against [dict size $project] with the project's constraints"
    }
    set misses 0
    set worst 0.0
    set ports 0
    set port_misses 0
    puts [format "standalone sdc: %-20s %12s %12s %12s %12s" "$mode $key" "setup" "project" "hold" "project"]
    foreach row $rows {
        lassign $row label setup hold
        if {![dict exists $project $label]} {
            error "standalone sdc: group $label is not in the project's timing"
        }
        lassign [dict get $project $label] project_setup project_hold
        set mark ""
        foreach {ours theirs} [list $setup $project_setup $hold $project_hold] {
            if {$ours eq "none" || $theirs eq "none"} {
                if {$ours ne $theirs} {
                    set mark " MISS"
                }
            } else {
                set difference [expr {abs($ours - $theirs)}]
                set worst [expr {max($worst, $difference)}]
                if {$difference > $tolerance} {
                    set mark " MISS"
                }
            }
        }
        if {[string match "port *" $label]} {
            incr ports
            if {$mark ne "" && [incr port_misses] <= 20} {
                puts [format "standalone sdc: %-20s %12s %12s %12s %12s%s" $label $setup $project_setup $hold \
                    $project_hold $mark]
            }
            continue
        }
        if {$mark ne ""} {
            incr misses
        }
        puts [format "standalone sdc: %-20s %12s %12s %12s %12s%s" $label $setup $project_setup $hold $project_hold $mark]
    }
    puts "standalone sdc: $ports ports, $port_misses differ at their own pins"
    incr misses $port_misses
    set groups [expr {[llength $rows] - $ports}]
    set verdict [expr {$misses ? "fail" : "pass"}]
    write_text $work_dir/${mode}_${key}_proof.txt "$verdict $groups $ports $misses [format %.6f $worst]\n"
    puts "standalone sdc: $mode at $corner, $groups groups and $ports ports, $misses differ,\
        worst difference [format %.6f $worst] ns"
    if {$misses} {
        exit 1
    }
}

# Write one mode's standalone constraints from the project's and the measured arrivals
proc assemble {mode} {
    global mode_sdcs work_dir out_dir corners default_corner
    set source_file [dict get $mode_sdcs $mode]
    set text [read_text $source_file]
    set variables [arrival_variables $text]

    # Collect the arrivals of every corner
    set arrivals {}
    set registers {}
    set stamp ""
    foreach corner $corners {
        set key [dict get [corner_files $corner] key]
        set lines [split [string trim [read_text $work_dir/${mode}_${key}_arrival.txt]] "\n"]
        set netlist [lrange [lindex $lines 0] 1 3]
        if {$stamp eq ""} {
            set stamp $netlist
        } elseif {$netlist ne $stamp} {
            error "standalone sdc: the $key arrivals of $mode come from another netlist ($netlist, not $stamp)"
        }
        foreach line [lrange $lines 1 end] {
            lassign $line word name clock pin early late
            if {$word ne "arrival" || ![string is double -strict $early] || ![string is double -strict $late]} {
                error "standalone sdc: can't read '$line' of the $key arrivals of $mode"
            }
            dict set arrivals $name $key [list $early $late]
            dict lappend registers $key "$clock at $pin"
        }
        foreach name [dict keys $variables] {
            if {![dict exists $arrivals $name $key]} {
                error "standalone sdc: no $key arrival of $name in $mode"
            }
        }
    }
    if {![dict exists $registers $default_corner]} {
        error "standalone sdc: no arrivals at the $default_corner corner"
    }

    # Split the constraints into paragraphs
    set paragraphs {}
    set current {}
    foreach line [split [string trimright $text] "\n"] {
        if {[string trim $line] eq ""} {
            if {[llength $current]} {
                lappend paragraphs $current
            }
            set current {}
        } else {
            lappend current $line
        }
    }
    if {[llength $current]} {
        lappend paragraphs $current
    }

    # Rewrite each paragraph
    set output {}
    set first 1
    foreach paragraph $paragraphs {
        set body [join $paragraph "\n"]
        if {$first} {
            set first 0
            if {[llength $paragraph] != 1 || ![regexp {^# (.*)$} [lindex $paragraph 0] -> title]} {
                error "standalone sdc: $source_file does not begin with a title line"
            }
            lappend output [list "# $title for the chip"]
            continue
        }

        # Drop the tree state, which only the layout flow sets
        if {[string first "info exists ::clock_tree_built" $body] >= 0} {
            if {![regexp {^(#[^\n]*\n)*if \{!\[info exists ::clock_tree_built\]\} \{\n\s*set ::clock_tree_built 0\n\}$} $body]} {
                error "standalone sdc: can't read the tree state paragraph of $source_file"
            }
            continue
        }

        # Propagate the clocks, because the block's tree is built
        if {[regexp {^((?:#[^\n]*\n)*)if \{\$::clock_tree_built\} \{\n((?:[^\n]*\n)*?)\}$} $body -> comments inner]} {
            set lines [list "# Propagate the clocks through the block's tree"]
            foreach line [split [string trimright $inner] "\n"] {
                lappend lines [string trim $line]
            }
            lappend output $lines
            continue
        }
        if {[string first clock_tree_built $body] >= 0} {
            error "standalone sdc: can't read the paragraph '$body'"
        }

        # Replace the mean arrival procedure with the table of arrivals
        if {[string first at_mean_arrival $body] >= 0} {
            foreach line $paragraph {
                if {[regexp {^\s*#} $line] || [regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]
                    || [regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} {
                    continue
                }
                error "standalone sdc: can't rewrite '$line' of the budget paragraph"
            }
            set lines [lsearch -all -inline -regexp $paragraph {^\s*#}]
            lappend lines \
                "# Each budget counts from its clock's arrival at one register clock pin near the mean arrival of the tree," \
                "# early for -min and late for -max. The arrivals were timed on the routed block with the derates above and" \
                "# an ideal edge at the clock pin. Set lfe_corner to ss, tt or ff before reading this file." \
                "if \{!\[info exists lfe_corner\]\} \{" \
                "    set lfe_corner $default_corner" \
                "\}"
            lappend output $lines
            set lines {"# Clock arrival at the reference registers in ns"}
            foreach corner $corners {
                set key [dict get [corner_files $corner] key]
                lappend lines "# $key: [join [dict get $registers $key] {, }]"
            }
            dict for {name clock} $variables {
                lassign [arrival_arrays $name] early_array late_array
                foreach corner $corners {
                    set key [dict get [corner_files $corner] key]
                    lassign [dict get $arrivals $name $key] early late
                    lappend lines [format "set %s(%s) %.6f" $early_array $key $early]
                    lappend lines [format "set %s(%s) %.6f" $late_array $key $late]
                }
            }
            lappend output $lines
            set check_array [lindex [arrival_arrays [lindex [dict keys $variables] 0]] 1]
            lappend output [list \
                "# Refuse a corner that the table lacks" \
                "if \{!\[info exists ${check_array}(\$lfe_corner)\]\} \{" \
                "    error \"lfe_corner is \$lfe_corner, not one of \[lsort \[array names ${check_array}\]\]\"" \
                "\}"]
            continue
        }

        # Rewrite the budgets, drop the drivers and keep the rest
        set lines {}
        set drivers 0
        foreach line $paragraph {
            if {[regexp {^\s*set_driving_cell\M} $line]} {
                if {[string index [string trimright $line] end] eq "\\"} {
                    error "standalone sdc: a set_driving_cell line of $source_file goes on to the next line"
                }
                incr drivers
                continue
            }
            if {[regexp {\{\*\}\$(\w+)} $line -> name]} {
                if {![dict exists $variables $name]} {
                    error "standalone sdc: '$line' expands $name, which is no clock arrival"
                }
                if {![regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$\w+\s+(-max|-min)\s+(\S+)\s+(.+)$} \
                        $line -> indent command side value rest]} {
                    error "standalone sdc: can't rewrite '$line', which needs -max or -min and a delay"
                }
                if {![string is double -strict $value] || [regexp {(^|\s)-(max|min)(\s|$)} $rest]} {
                    error "standalone sdc: can't rewrite '$line'"
                }
                lassign [arrival_arrays $name] early_array late_array
                set array [expr {$side eq "-max" ? $late_array : $early_array}]
                set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
                set clock [dict get $variables $name]
                set line "$indent$command -clock $clock $side \[expr {$value $sign \$${array}(\$lfe_corner)}\] $rest"
            }
            lappend lines $line
        }
        if {$drivers} {
            set label [lindex $lines 0]
            if {$label eq "# Drivers and loads"} {
                set lines [lreplace $lines 0 0 "# Loads"]
            }
            set lines [linsert $lines 1 "# The chip drives the inputs with its own cells, so no driving cell is set."]
        }
        if {[llength $lines]} {
            lappend output $lines
        }
    }

    # Check what the constraints hold
    set result [join [lmap lines $output {join $lines "\n"}] "\n\n"]
    append result "\n"
    foreach word {source at_mean_arrival mean_clock_arrival set_driving_cell clock_tree_built reference_pin} {
        if {[regexp "\\m$word\\M" $result]} {
            error "standalone sdc: the $mode constraints still hold $word"
        }
    }
    foreach command {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
            set_load set_max_transition set_input_delay set_output_delay} {
        if {![regexp "(^|\n)\\s*$command\\M" $result]} {
            error "standalone sdc: the $mode constraints hold no $command"
        }
    }

    # Require a written reason above every exception
    set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
        set_disable_timing set_clock_groups set_clock_sense}
    foreach lines $output {
        set commented 0
        foreach line $lines {
            if {[regexp {^\s*#} $line]} {
                set commented 1
            } elseif {[regexp {^\s*(\S+)} $line -> command] && $command in $exceptions && !$commented} {
                error "standalone sdc: '$line' in $mode has no reason written above it"
            }
        }
    }

    set path $out_dir/lfe_${mode}_standalone.sdc
    write_text $path $result
    puts "standalone sdc: wrote $path"
}

# Run one step in a session of its own
proc run_session {step mode corner} {
    global work_dir session_program
    set log $work_dir/${step}_${mode}_${corner}.log
    puts "standalone sdc: $step $mode at $corner, log $log"
    set ::env(STANDALONE_STEP) $step
    set ::env(STANDALONE_MODE) $mode
    set ::env(STANDALONE_CORNER) $corner
    set failed [catch {exec $session_program -exit -no_splash -threads 4 scripts/standalone_sdc.tcl > $log 2>@1}]
    foreach line [split [read_text $log] "\n"] {
        if {[string match "standalone sdc: *" $line]} {
            puts "  $line"
        }
    }
    if {$failed} {
        puts "standalone sdc: $step $mode at $corner failed, the end of its log:"
        puts [join [lrange [split [string trimright [read_text $log]] "\n"] end-15 end] "\n"]
    }
    unset ::env(STANDALONE_STEP) ::env(STANDALONE_MODE) ::env(STANDALONE_CORNER)
    return [expr {!$failed}]
}

# Measure, write and prove the constraints, one session a step
proc run_all {} {
    global views_dir corners mode_sdcs work_dir

    # Measure each mode at each corner
    puts "standalone sdc: views in $views_dir, corners $corners"
    foreach corner $corners {
        foreach mode [dict keys $mode_sdcs] {
            file delete $work_dir/${mode}_[dict get [corner_files $corner] key]_arrival.txt
            if {![run_session measure $mode $corner]} {
                exit 1
            }
        }
    }

    # Write the standalone constraints
    foreach mode [dict keys $mode_sdcs] {
        assemble $mode
    }

    # Time the block with them at each corner
    set failures 0
    foreach corner $corners {
        foreach mode [dict keys $mode_sdcs] {
            if {![run_session prove $mode $corner]} {
                incr failures
            }
        }
    }
    if {$failures} {
        puts "standalone sdc: FAIL, $failures sessions differ from the project's constraints or did not run"
        exit 1
    }
    puts "standalone sdc: PASS, every port group times alike with the project's and the standalone constraints"
}

# Run the step of this session
switch -- $step {
    measure {
        measure $::env(STANDALONE_MODE) $::env(STANDALONE_CORNER)
    }
    prove {
        prove $::env(STANDALONE_MODE) $::env(STANDALONE_CORNER)
    }
    "" {
        run_all
    }
    default {
        error "standalone sdc: unknown step $step"
    }
}
