# Clocked register check
source flow/settings.tcl

# Read the routed block at the slow corner
# Which registers a clock reaches depends on the mode's case analysis, not on the corner or the wires.
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_liberty $slow_lib
read_liberty $macro_lib
set design_file [setting_from_env CHECK_DESIGN [stage_file final def]]
if {[file extension $design_file] eq ".def"} {
    read_def $design_file
} else {
    read_db $design_file
}

# Read the mode's constraints
set mode [setting_from_env CHECK_MODE func]
set mode_sdcs [dict create func $sdc_file scan_shift $scan_sdc_file]
if {![dict exists $mode_sdcs $mode]} {
    error "clocked registers: unknown mode $mode"
}
set mode_sdc [setting_from_env CHECK_SDC [dict get $mode_sdcs $mode]]
puts "clocked registers: $design_file in $mode mode, constraints $mode_sdc"
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Count the register clock pins that no clock reaches
# The timer takes a clock gate whose enable is held constant as closed, even where its test enable opens it, and
# the registers behind it then drop out of timing in that mode without a message.
set register_pins [all_registers -clock_pins]
if {[llength $register_pins] == 0} {
    puts "clocked registers: FAIL the design has no register clock pins"
    exit 1
}
set unclocked {}
foreach pin $register_pins {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked] > 0} {
    foreach name [lrange [lsort $unclocked] 0 9] {
        puts "clocked registers: no clock reaches $name"
    }
    puts "clocked registers: FAIL no clock reaches [llength $unclocked] of [llength $register_pins] register clock\
        pins in $mode mode"
    exit 1
}
puts "clocked registers: PASS a clock reaches all [llength $register_pins] register clock pins in $mode mode"
