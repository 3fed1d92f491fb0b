# Manufacturability rules from the kit
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
file mkdir $rules_dir
set tech [ord::get_db_tech]
set library [lindex [[ord::get_db] getLibs] end]

# Find the reserved layer's track grid
set layer [$tech findLayer $reserved_layer]
set track_pitch [ord::dbu_to_microns [$layer getPitchX]]
set track_offset [ord::dbu_to_microns [$layer getOffsetX]]
set track_width [ord::dbu_to_microns [$layer getWidth]]
set reserved_period [expr {$track_pitch * $reserved_every}]
puts "rules: $reserved_layer tracks at $track_offset + k * $track_pitch um, one in $reserved_every reserved"

# Write the reserved track rule
set output [open $rules_dir/reserved_tracks.tcl w]
puts $output "# Reserved tracks, written by flow/rules.tcl"
puts $output "set reserved_layer $reserved_layer"
puts $output "set reserved_pitch $track_pitch"
puts $output "set reserved_offset $track_offset"
puts $output "set reserved_every $reserved_every"
puts $output "set reserved_phase $reserved_phase"
puts $output "set reserved_period $reserved_period"
puts $output "set reserved_width $track_width"
close $output

# Count each master's signal pins
set padded {}
foreach master [$library getMasters] {
    if {[$master getType] ne "CORE"} {
        continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins >= $padding_min_signal_pins} {
        lappend padded [$master getName]
    }
}
set padded [lsort $padded]
puts "rules: [llength $padded] masters with $padding_min_signal_pins or more signal pins get padding"

# Write the padding rule
# The tie cell gets a site on each side as well, because it breaks the kit's npc.2 rule
# when it abuts some cells.
set output [open $rules_dir/padding.tcl w]
puts $output "# Placement padding, written by flow/rules.tcl"
puts $output "set padded_masters \{"
foreach name $padded {
    puts $output "    $name"
}
puts $output "\}"
puts $output "set_placement_padding -masters \$padded_masters -left $padding_sites -right $padding_sites"
puts $output "set_placement_padding -masters $tie_master -left 1 -right 1"
close $output

# Work out the trunk rule's widths and spacings
# Trunk wires on met4 are twice the least width and spacing. On met5 they keep the least
# width, 1.6 um, which is already over twice met4's doubled width; doubled there, they took
# two met5 tracks in every gcell and the global router put the trunks' runs on met3.
scan [split $signal_layers -] "%s %s" signal_bottom signal_top
scan [split $trunk_layers -] "%s %s" trunk_bottom trunk_top
set widths {}
set spacings {}
set on_range 0
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {$name eq $signal_bottom} {
        set on_range 1
    }
    if {$on_range && [$layer getType] eq "ROUTING"} {
        set factor 1
        if {[dict exists $trunk_ndr_factors $name]} {
            set factor [dict get $trunk_ndr_factors $name]
        }
        lappend widths $name [expr {$factor * [ord::dbu_to_microns [$layer getWidth]]}]
        lappend spacings $name [expr {$factor * [ord::dbu_to_microns [$layer getSpacing]]}]
    }
    if {$name eq $trunk_top} {
        break
    }
}

# Write the clock trunk rule
# A trunk net is every clock net that drives a clock buffer or a clock gate; a leaf net
# drives only registers and macros.
set output [open $rules_dir/clock_trunk.tcl w]
puts $output "# Clock trunk rule, written by flow/rules.tcl"
puts $output "set trunk_layers $trunk_layers"
puts $output "set signal_layers $signal_layers"
puts $output "set trunk_ndr $trunk_ndr"
puts $output "set trunk_widths \{$widths\}"
puts $output "set trunk_spacings \{$spacings\}"
puts $output {
# Find the clock nets that drive a clock buffer or a clock gate
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend pending [$bterm getNet]
            }
        }
    }
    set trunks {}
    array set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[info exists seen([$net getName])]} {
            continue
        }
        set seen([$net getName]) 1
        set is_trunk 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {__(clkbuf|clkinv|clkdlybuf|buf|inv|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} {
                continue
            }
            set is_trunk 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {$is_trunk} {
            lappend trunks $net
        }
    }
    return $trunks
}

# Find the trunk nets that feed another trunk net
# A tap net is the last trunk level: it drives only leaf drivers (clock gates and leaf buffers), whose outputs
# are leaf nets. Every other trunk net feeds a clock cell that drives a trunk net.
proc clock_feeding_nets {trunks} {
    array set is_trunk {}
    foreach net $trunks {
        set is_trunk([$net getName]) 1
    }
    set feeding {}
    foreach net $trunks {
        set feeds 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                    && [info exists is_trunk([[$output getNet] getName])]} {
                    set feeds 1
                }
            }
        }
        if {$feeds} {
            lappend feeding $net
        }
    }
    return $feeding
}

# Give the trunk nets their layers, and the double width and spacing rule to those that feed another trunk net
# Every trunk net keeps the met4 to met5 range. The tap nets take the layers' own rule: they run a few hundred
# microns into clusters of leaf drivers, where the wide rule left the global router no met4 room for their last
# hops and sent them to met1 to met3.
proc apply_clock_trunk_rule {} {
    global trunk_layers signal_layers trunk_ndr trunk_widths trunk_spacings
    if {[[ord::get_db_block] findNonDefaultRule $trunk_ndr] eq "NULL"} {
        create_ndr -name $trunk_ndr -width $trunk_widths -spacing $trunk_spacings
    }
    set_routing_layers -signal $signal_layers -clock $trunk_layers
    set trunks [clock_trunk_nets]
    set feeding [clock_feeding_nets $trunks]
    array set is_feeding {}
    foreach net $feeding {
        set is_feeding([$net getName]) 1
        assign_ndr -ndr $trunk_ndr -net [$net getName]
    }
    set taps 0
    foreach net $trunks {
        if {![info exists is_feeding([$net getName])]} {
            if {[$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
            }
            incr taps
        }
    }
    puts "clock trunk rule: [llength $feeding] trunk nets on $trunk_ndr, $taps tap nets on the layers' own rule"
    return $trunks
}}
close $output
puts "rules: written to $rules_dir"
