# Write the place of every core clock leaf cell, for the clock budget
# The leaf cells are the clock gates and leaf buffers of the core clock. Each line gives the cell's name, its
# master and its place in microns.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_db [setting_from_env CHECK_DESIGN [stage_file final odb]]
set block [ord::get_db_block]
set out [setting_from_env LEAF_FILE leaf_cells.txt]
set apb_net [[$block findBTerm pclk] getNet]
set stream [open $out w]
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {dlclkp} $master] && ![string match clock_leaf_clk_* [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm A]
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    # Leave out the APB clock's gates, whose tree is of its own
    set driver_net [$clock_pin getNet]
    if {$driver_net eq $apb_net} {
        continue
    }
    set apb_leaf 0
    foreach iterm [$driver_net getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_apb_* [[$iterm getInst] getName]]} {
            set apb_leaf 1
        }
    }
    if {$apb_leaf} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $stream "[$inst getName] $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    incr count
}
close $stream
if {$count == 0} {
    error "clock leaf cells: none found"
}
puts "clock leaf cells: $count written to $out"
