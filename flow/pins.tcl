# Pin placement

# Collect the bits of a bus port in order
proc port_bits {block name} {
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    if {[llength $bits] == 0} {
        error "pins: no port $name"
    }
    return $bits
}

# Order the ports of each edge
set south_ports {}
foreach name {clk rst_n pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
              apb_prdata apb_pready apb_pslverr scan_en scan_mode} {
    lappend south_ports {*}[port_bits $block $name]
}
set west_ports {}
foreach name {desc_valid desc_ready desc_data} {
    lappend west_ports {*}[port_bits $block $name]
}
set east_ports {}
foreach name {result_valid result_ready result_data} {
    lappend east_ports {*}[port_bits $block $name]
}
set scan_in_ports [port_bits $block scan_in]
set scan_out_ports [port_bits $block scan_out]

# Place the clock, APB and scan control pins from the south-west corner
set x [expr {$core_x0 + $clock_corner_offset}]
foreach name $south_ports {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch_south}]
}
set south_end $x

# Spread the scan chain pins along the south edge
# Chain k is stitched in the k-th eighth of the core, from west to east, so its pins
# stand under it. Pins that would fall among the APB pins move just past them.
set chains [llength $scan_in_ports]
set strip_width [expr {$core_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set x_in [expr {$core_x0 + ($chain + 0.25) * $strip_width}]
    set x_out [expr {$core_x0 + ($chain + 0.75) * $strip_width}]
    if {$x_in < $south_end} {
        set x_in $south_end
        set south_end [expr {$south_end + $pin_pitch_south}]
    }
    if {$x_out < $south_end} {
        set x_out $south_end
        set south_end [expr {$south_end + $pin_pitch_south}]
    }
    place_pin -pin_name [lindex $scan_in_ports $chain] -layer $pin_layer_vertical -location [list $x_in 0] -force_to_die_boundary
    place_pin -pin_name [lindex $scan_out_ports $chain] -layer $pin_layer_vertical -location [list $x_out 0] -force_to_die_boundary
}

# Place the descriptor pins on the west edge
# They are centred on the band between the macro rows, but stay above the ingress context
# macro so that the intake sits beside them.
set span [expr {([llength $west_ports] - 1) * $pin_pitch_side}]
set ingress_top [ord::dbu_to_microns [[$macro_of(ingress) getBBox] yMax]]
set y [expr {max($center_y - $span / 2, $ingress_top + $macro_halo)}]
foreach name $west_ports {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch_side}]
}

# Place the result pins on the east edge
set span [expr {([llength $east_ports] - 1) * $pin_pitch_side}]
set y [expr {$center_y - $span / 2}]
foreach name $east_ports {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_x1 $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch_side}]
}

# Check that every port has a pin
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "pins: port [$bterm getName] has no pin"
    }
}
