# Hole fill on the routed block
# The router does not check the area that a net's own wires, patches and via pads enclose, and the tap nets on the
# layers' own width close a few holes under the kit's least hole area where a wire steps round a via pad of the
# same net. scripts/find_metal_holes.py lists each such hole from the routed DEF, with the net round it, and this
# stage covers each of the hole's rectangles with a patch of that net. The patch lies wholly inside metal of the
# same net, so it changes no connection, spacing or width to another net.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_liberty $slow_lib
read_liberty $macro_lib
set input_def [stage_file port_hold def]
read_db [stage_file port_hold odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set hole_dir $build_dir/hole_fill
file mkdir $hole_dir

# List the holes of the routed DEF
set holes_file $hole_dir/holes.txt
file delete -force $holes_file
exec [setting_from_env PYTHON_EXE python3] scripts/find_metal_holes.py $input_def $tech_lef,$cell_lef,$macro_lef $holes_file \
    2>@ stderr >@ stdout
if {![file exists $holes_file]} {
    error "hole fill: no hole list in $holes_file"
}
if {[$block getDefUnits] != [$tech getDbUnitsPerMicron]} {
    error "hole fill: the DEF's units differ from the database's"
}

# Cover each rectangle of each hole with a patch of the net round it
set patches 0
array set filled {}
set input [open $holes_file r]
while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 6} {
        error "hole fill: unread line '$line' in $holes_file"
    }
    lassign $line layer_name net_name x0 y0 x1 y1
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "hole fill: no net $net_name in the database"
    }
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        error "hole fill: net $net_name has no routed wire to patch"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "hole fill: $layer_name is no routing layer"
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    $encoder end
    incr patches
    set filled($net_name) 1
    puts [format "hole fill: %s patch %.3f %.3f to %.3f %.3f um on %s" $layer_name \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
        $net_name]
}
close $input
puts "hole fill: $patches patches on [array size filled] nets"

# Check the wiring and save the block
set faults [count_wiring_faults]
puts "hole fill: $faults wiring faults"
write_db [stage_file hole_fill odb]
write_def [stage_file hole_fill def]

# List the holes again from the patched DEF
# A hole left after the patches fails the stage.
exec [setting_from_env PYTHON_EXE python3] scripts/find_metal_holes.py [stage_file hole_fill def] $tech_lef,$cell_lef,$macro_lef \
    $hole_dir/holes_after.txt 2>@ stderr >@ stdout
set left 0
set input [open $hole_dir/holes_after.txt r]
while {[gets $input line] >= 0} {
    if {![string match "#*" $line] && [string trim $line] ne ""} {
        incr left
    }
}
close $input
if {$left > 0} {
    error "hole fill: $left hole rectangles are left after the patches"
}
puts "hole fill: no hole under the least hole area is left"
