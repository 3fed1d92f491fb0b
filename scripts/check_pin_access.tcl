# Macro pin access check
source flow/settings.tcl
source flow/pin_access.tcl
source $rules_dir/reserved_tracks.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef

# Read the design
set design_file [setting_from_env CHECK_DESIGN [stage_file floorplan odb]]
puts "pin access: reading $design_file"
if {[file extension $design_file] eq ".def"} {
    read_def $design_file
} else {
    read_db $design_file
}
set block [ord::get_db_block]
set tracks [reserved_tracks $block $reserved_layer $reserved_every $reserved_phase $reserved_width]

# Check every macro's signal pins
set macros 0
set faults 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    incr macros
    if {![$inst isPlaced]} {
        puts "pin access: [$inst getName] is not placed"
        incr faults
        continue
    }
    set inst_faults [macro_pin_access_faults $inst $tracks]
    foreach fault $inst_faults {
        puts "pin access: [$inst getName] $fault"
    }
    puts "pin access: [$inst getName] [$inst getOrient], [llength $inst_faults] pins without access"
    incr faults [llength $inst_faults]
}

# Report the verdict
if {$macros == 0} {
    puts "pin access: FAIL, no $macro_master macro in the design"
    exit 1
}
if {$faults > 0} {
    puts "pin access: FAIL, $faults pins of $macros macros without access"
    exit 1
}
puts "pin access: PASS, every signal pin of $macros macros has an access point"
