# Layout picture from a DEF
set kit_root $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit_root/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit_root/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $::env(PICTURE_MACRO_LEF)
read_def $::env(PICTURE_DEF)

# Leave out the power grid and the taps
# The picture is drawn without a window, where display controls do not act, so the
# session drops what would hide the cells. Nothing is written back.
set block [ord::get_db_block]
if {[info exists ::env(PICTURE_CELLS_ONLY)]} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            odb::dbInst_destroy $inst
        }
    }
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
}

# Draw the whole die or an area of it
puts "picture: $::env(PICTURE_DEF) to $::env(PICTURE_PNG)"
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
    set area [list -area $::env(PICTURE_AREA)]
}
set resolution 2.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image {*}$area -resolution $resolution $::env(PICTURE_PNG)
