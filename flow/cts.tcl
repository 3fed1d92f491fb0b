# Clock tree trial
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_liberty $slow_lib
read_liberty $macro_lib
read_db [stage_file place odb]
read_sdc $sdc_file
source $rules_dir/padding.tcl
source $rules_dir/clock_trunk.tcl
set block [ord::get_db_block]

# Set the wire values and the cells to leave out
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_dont_use $dont_use

# Build the tree
# The trunk rule is given to the nets after the tree is built, so the tree builder lays
# no rule of its own.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_sink_diameter \
    -max_skew $clock_max_skew -apply_ndr none
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
detailed_placement
global_connect
check_placement

# Report the tree on estimated wires
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Give the trunk nets their layers and rule
set trunks [apply_clock_trunk_rule]
puts "cts: [llength $trunks] clock trunk nets"

# Route globally to judge congestion and the trunk share
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build_dir/cts/route.guide -congestion_report_file $build_dir/cts/congestion.rpt -allow_congestion

# Measure the trunk nets' guides by layer
# A guide box one gcell across is a way into a pin, so each box counts by how far it runs
# beyond one gcell.
array set trunk_names {}
foreach net $trunks {
    set trunk_names([$net getName]) 1
}
array set guide_length {}
set input [open $build_dir/cts/route.guide r]
set net_name ""
while {[gets $input line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 1 && $words ne "(" && $words ne ")"} {
        set net_name [lindex $words 0]
    } elseif {[llength $words] == 5 && [info exists trunk_names($net_name)]} {
        lassign $words x0 y0 x1 y1 layer
        set length [expr {abs(($x1 - $x0) - ($y1 - $y0))}]
        set guide_length($layer) [expr {[info exists guide_length($layer)] ? $guide_length($layer) + $length : $length}]
    }
}
close $input
set total 0
set upper 0
foreach layer [lsort [array names guide_length]] {
    puts [format "cts: trunk guides on %s %.0f um" $layer [ord::dbu_to_microns $guide_length($layer)]]
    incr total $guide_length($layer)
    if {$layer in {met4 met5}} {
        incr upper $guide_length($layer)
    }
}
if {$total > 0} {
    puts [format "cts: trunk share on met4 and met5 %.1f%% of guide runs" [expr {100.0 * $upper / $total}]]
}

# Save the trial
write_db [stage_file cts odb]
write_def [stage_file cts def]
