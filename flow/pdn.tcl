# Power grid
source flow/settings.tcl
source $rules_dir/reserved_tracks.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_db [stage_file floorplan odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set center_y [expr {($core_y0 + $core_y1) / 2.0}]
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]

# Connect the supply pins
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net $power_net -pin_pattern ^$macro_power_pin\$ -power
add_global_connection -net $ground_net -pin_pattern ^$macro_ground_pin\$ -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# Find the macros' met4 ring segments
# Turned, each macro's met4 ring runs along its short edges as two pairs of horizontal
# segments. Macros of one row share these heights, so one met5 strap serves the row.
set ring_straps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4"} {
                    continue
                }
                set rect [$box getBox]
                $transform apply $rect
                lappend ring_straps [list [[$iterm getNet] getName] \
                    [ord::dbu_to_microns [$rect yMin]] [ord::dbu_to_microns [$rect yMax]]]
            }
        }
    }
}
set ring_straps [lsort -unique -real -index 1 $ring_straps]
puts "pdn: [llength $ring_straps] met5 straps over macro rings"

# Choose the heights of the other met5 straps
# Straps alternate ground and power at half the pitch. None comes within spacing of a
# ring strap, and none crosses the band centre, where the clock trunk runs.
set spacing [ord::dbu_to_microns [[$tech findLayer met5] getSpacing]]
set keep_out [list [list [expr {$center_y - $trunk_gap / 2}] [expr {$center_y + $trunk_gap / 2}]]]
foreach strap $ring_straps {
    lassign $strap net bottom top
    lappend keep_out [list [expr {$bottom - $spacing}] [expr {$top + $spacing}]]
}
set straps $ring_straps
set slot 0
for {set y [expr {$core_y0 + $strap5_pitch / 4}]} {$y < $core_y1} {set y [expr {$y + $strap5_pitch / 2}]} {
    set bottom [expr {$y - $strap5_width / 2}]
    set top [expr {$y + $strap5_width / 2}]
    set net [expr {$slot % 2 == 0 ? $ground_net : $power_net}]
    incr slot
    set clear [expr {$top + $strap5_width < $core_y1}]
    foreach span $keep_out {
        if {$top > [lindex $span 0] && $bottom < [lindex $span 1]} {
            set clear 0
        }
    }
    if {$clear} {
        lappend straps [list $net $bottom $top]
    }
}
puts "pdn: [llength $straps] met5 straps in all"

# Put the met4 straps between the reserved tracks
# A strap's centre lies half a reserved period from a reserved track, so the three tracks
# that it covers are all free ones.
set period $reserved_period
set first_reserved [expr {$reserved_offset + $reserved_phase * $reserved_pitch}]
set strap4_pitch [expr {$strap4_groups * $period}]
set strap4_centre [expr {$first_reserved + $period / 2 + ceil(($core_x0 + $strap4_pitch / 4 - $first_reserved) / $period) * $period}]
set strap4_offset [expr {$strap4_centre - $core_x0}]
set strap4_spacing [expr {floor($strap4_groups / 2) * $period - $strap4_width}]

# Define the core grid
define_pdn_grid -name core -starts_with GROUND
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch \
    -spacing $strap4_spacing -offset $strap4_offset -starts_with GROUND

# Lay the met5 straps
# The two segments at each end of a macro's ring stand closer than a met5 track pitch, so
# each such pair is laid as one set of two straps with its own spacing, which keeps both.
set straps [lsort -real -index 1 $straps]
set index 0
while {$index < [llength $straps]} {
    lassign [lindex $straps $index] net bottom top
    set offset [expr {($bottom + $top) / 2 - $core_y0}]
    set width [expr {$top - $bottom}]
    set next [lindex $straps [expr {$index + 1}]]
    if {$next ne "" && [lindex $next 0] ne $net && [lindex $next 1] - $top < 2 * $spacing} {
        set starts [expr {$net eq $power_net ? "POWER" : "GROUND"}]
        add_pdn_stripe -grid core -layer met5 -width $width -spacing [expr {[lindex $next 1] - $top}] \
            -offset $offset -pitch [expr {2 * ($core_y1 - $core_y0)}] -starts_with $starts -extend_to_boundary
        incr index 2
    } else {
        add_pdn_stripe -grid core -layer met5 -width $width -offset $offset \
            -pitch [expr {2 * ($core_y1 - $core_y0)}] -nets $net -number_of_straps 1 -extend_to_boundary
        incr index
    }
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the macro rings to the met5 straps
define_pdn_grid -name macros -macro -cells $macro_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {met4 met5}

# Build the grid
pdngen -dont_add_pins

# Make the feed pins at the ends of the met5 straps
# The chip grid joins the block only at its west and east edges, so the pins cover the
# straps' ends there and not their whole length.
set die [$block getDieArea]
set met5 [$tech findLayer met5]
set pin_length [ord::microns_to_dbu $strap5_width]
set feed_pins 0
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} {
                continue
            }
            foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $pin_length}] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                if {[$box xMin] > $x0 || [$box xMax] < $x1} {
                    continue
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 $x0 [$box yMin] $x1 [$box yMax]
                $bpin setPlacementStatus FIRM
                incr feed_pins
            }
        }
    }
}
puts "pdn: $feed_pins feed pins on met5 at the west and east edges"
if {$feed_pins != 2 * [llength $straps]} {
    error "pdn: [llength $straps] met5 straps planned, but $feed_pins strap ends reach the edges"
}

# Check the met4 straps against the reserved tracks
set first [ord::microns_to_dbu [expr {$reserved_offset + $reserved_phase * $reserved_pitch}]]
set period_dbu [ord::microns_to_dbu $reserved_period]
set clearance [expr {[ord::microns_to_dbu $reserved_width] / 2 + [[$tech findLayer met4] getSpacing]}]
set met4 [$tech findLayer met4]
set straps4 0
foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met4} {
                continue
            }
            incr straps4
            set k [expr {int(floor(double([$box xMin] - $first) / $period_dbu))}]
            foreach track [list [expr {$first + $k * $period_dbu}] [expr {$first + ($k + 1) * $period_dbu}]] {
                if {[$box xMax] + $clearance > $track && [$box xMin] - $clearance < $track} {
                    error "pdn: met4 strap at [ord::dbu_to_microns [$box xMin]] um lies on a reserved track"
                }
            }
        }
    }
}
puts "pdn: $straps4 met4 strap pieces clear of the reserved tracks"

# Check that every supply pin reaches the grid
foreach net_name [list $power_net $ground_net] {
    check_power_grid -net $net_name
}

# Save the grid
write_db [stage_file pdn odb]
write_def [stage_file pdn def]
