# Layout settings by stage

# Read a setting from the environment
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Router hooks
source [setting_from_env PNR_HOOKS tools/pnr_hooks.tcl]

# Design
set design lfe
set build_dir [setting_from_env PNR_DIR build/lfe]
set netlist [setting_from_env PNR_NETLIST $build_dir/synth/lfe.v]
set sdc_file [setting_from_env PNR_SDC constraints/lfe_func.sdc]
set scan_sdc_file constraints/lfe_scan_shift.sdc
set rules_dir $build_dir/rules
set kit_dir $build_dir/kit
set picture_dir $build_dir/pictures

# Name a stage's database or DEF
proc stage_file {stage extension} {
    global build_dir
    file mkdir $build_dir/$stage
    return $build_dir/$stage/lfe.$extension
}

# Kit
set kit_root $::env(PDK_ROOT)/sky130A/libs.ref
# The flow reads the technology and cell LEF that sign-off reads. With the kit's own technology LEF
# the antenna check passed 138 nets that sign-off's check failed on the same wires.
set platform_lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
set tech_lef $platform_lef_dir/sky130_fd_sc_hd.tlef
set cell_lef $platform_lef_dir/sky130_fd_sc_hd_merged.lef
# The flow extracts with the rules and via cut resistances that sign-off extracts with. On one routed block
# the platform's pattern rules read no slew over the limit at ss where these rules read 42 pins over, and
# setup 0.37 ns better, so that repairs passed what sign-off failed. A session with both corners loaded
# takes the slow corner's rules, and a check of one corner the rules of that corner.
set extraction_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules_by_corner [dict create slow max typical nom fast min]
set extraction_rules $extraction_rules_dir/rules.openrcx.sky130A.max.calibre
set extraction_cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
proc extraction_rules_for {corner} {
    global extraction_rules_dir extraction_rules_by_corner
    return $extraction_rules_dir/rules.openrcx.sky130A.[dict get $extraction_rules_by_corner $corner].calibre
}
proc set_extraction_cut_resistance {} {
    global extraction_cut_resistance
    set tech [ord::get_db_tech]
    dict for {layer ohms} $extraction_cut_resistance {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} {
            error "settings: no cut layer $layer in the technology"
        }
        $cut setResistance $ohms
    }
}
set slow_lib $kit_root/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit_root/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_kit_lef $kit_root/sky130_sram_macros/lef/$macro_master.lef
set macro_kit_lib $kit_root/sky130_sram_macros/lib/${macro_master}_TT_1p8V_25C.lib
set macro_lef $kit_dir/$macro_master.lef
set macro_lib $kit_dir/$macro_master.lib
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
# A mirrored and2_0 beside a decap cell breaks the kit's npc.2 rule, so and2_0 is left out.
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__and2_0}

# Supplies
set power_net VPWR
set ground_net VGND
set macro_power_pin vccd1
set macro_ground_pin vssd1

# Manufacturability rules
set reserved_layer met4
set reserved_every 4
set reserved_phase 0
set padding_min_signal_pins 6
set padding_sites 1
set trunk_layers met4-met5
set trunk_ndr clock_trunk
set trunk_ndr_factors {met4 2 met5 1}

# Floorplan
set utilization 0.45
set aspect_width_to_height 1.5
# Core outline frozen with the RTL, from its netlist at the utilization and aspect above
set frozen_core_size {3306.48 2203.20}
set core_margin {11.04 10.88}
set tap_distance 14
set macro_halo 4.0
set lookup_channel 100.0
set pair_gap 120.0
set row_band 400.0
set context_read_space 120.0
set macro_search_window 3.68
set gcell_pitch 6.9
set gcell_edge_overhang 0.8
set mouth_depth_in 20.0
set mouth_depth_out 10.0

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_pitch_side 2.04
set pin_pitch_south 2.76
set clock_corner_offset 20.0

# Power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_groups 15
set strap5_width 3.2
set strap5_pitch 68.0
set strap5_spacing 3.2
set trunk_gap 24.0

# Placement
set place_density 0.30
set tie_separation 2.0
set read_register_strip 40.0
set repair_slew_margin 10
set repair_cap_margin 10

# Clock tree
set clock_trunk_inverter sky130_fd_sc_hd__clkinv_16
# Hubs of the spines, in microns, in the band between the macro rows: each region hangs on the nearer one
# The east trunk runs along the crowded band, where sign-off extracted 0.719 pF on 2,026 um of it (run R53), so
# the east hub stands no further out than 2,300 um.
set clock_hubs {{1000.0 1200.0} {2300.0 1150.0}}
# Share of each hub's trunk from the pin to its trunk inverter
set clock_trunk_splits {0.50 0.50}
set clock_hub_buffer sky130_fd_sc_hd__clkbuf_16
set clock_hub_fanout 3
set clock_hub_pitch_x 12.0
set clock_hub_pitch_y 2.72
set clock_spine_driver sky130_fd_sc_hd__clkinv_16
set clock_region_inverter sky130_fd_sc_hd__clkinv_16
# Estimated load limits of a spine and of a region, in pF
set clock_spine_load 0.50
set clock_region_load 0.25
# Wire and pin values of the load estimate: pF per micron of routed clock wire, routed over spanning length,
# and the clock pins of a leaf cell and of a clkinv_16 at ss
set clock_wire_cap 0.20e-3
# The spines' wire, routed on met4 and met5 across the macro rows, read 0.245 fF per micron on the extracted
# blocks of runs R45 and R47, and the spine cut takes that figure
set clock_spine_wire_cap 0.245e-3
set clock_wire_detour 1.12
set clock_leaf_pin_cap 0.004
set clock_inverter_pin_cap 0.0384
set clock_apb_region_depth 1
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_gate_loads 10
set clock_gate_span 60.0
# The leaf buffer that stands in for a gate copy over ungated registers matches the copy's delay and reach. On the
# release 1.3 block a clkbuf_8 over at most 16 registers within 80 um read 0.321 ns at ss on sign-off's extraction
# against the copies' 0.375 ns, and the block's earliest register sat behind one; a clkbuf_4 reads about 0.03 ns
# slower than a clkbuf_8 at such loads and spends less power
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_4
set clock_leaf_loads 10
set clock_leaf_span 60.0
set read_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set clock_apb_delay_cell sky130_fd_sc_hd__clkbuf_16
set clock_apb_match 0.15
set clock_apb_headroom 0.5
set clock_balance_buffer sky130_fd_sc_hd__clkbuf_16
# A region whose mean arrival lies a balance step or more under the latest region's gets a balance buffer for each
# step. A clkbuf_16 ahead of a region inverter adds 0.28 to 0.36 ns at ss, so a step of 0.4 ns raises the early
# regions without taking any past the latest; at 0.5 ns the routed regions of release 1.3 kept 0.5 ns of spread
set clock_balance_step 0.4
set clock_balance_overshoot 0.05
set read_hold_margin 0.05
set clock_max_skew 0.7
set clock_max_insertion 3.6
set repair_setup_margin 0.0
set repair_hold_margin 0.1
set routed_setup_margin 0.5
set routed_hold_margin 0.15
set routed_slew_margin 25
# Margin of slew and load in the last repair of limits on the routed block, in percent
set routed_limit_margin 10

# Routing
set signal_layers met1-met4
set clock_layers met4-met5
set route_adjustments {met1 0.45 met2 0.35 met3 0.2 met4 0.1}
set trunk_share_min 90.0
set met5_cover_margin 30.0
set met5_window 20.0
set met5_window_pitch 0.46
set met5_trunk_clearance 1.6
set met5_passes 3
set antenna_diode sky130_fd_sc_hd__diode_2
# Buffer that splits a net whose antenna violation diodes did not cure
set antenna_split_buffer sky130_fd_sc_hd__buf_4
set antenna_ratio_margin 30
set filler_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set detail_route_seconds 1500
set repair_route_rounds 3
