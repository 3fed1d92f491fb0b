#!/usr/bin/env tclsh
# APB handshake clear check

if {[llength $argv] != 1} {
    puts stderr "usage: check_apb_clears.tcl NETLIST"
    exit 2
}
set netlist [lindex $argv 0]

# Name the pclk flops that must take their clears synchronously
# An asynchronous reset on any of them lets a reset of one domain change it between pclk edges, while the flops
# of the other half still sample it.
set synchronous_patterns {
    u_apb.bus_state u_apb.request u_apb.held_address u_apb.held_write u_apb.held_write_data
    u_apb.settle_count u_apb.pready_hold u_apb.apb_prdata u_apb.apb_pslverr
    u_apb.bus_release u_apb.bus_running u_apb.core_release u_apb.core_running
}

# Read the cell and instance of every flop
set file [open $netlist]
set found [dict create]
set asynchronous {}
while {[gets $file line] >= 0} {
    if {![regexp {^\s*(sky130_fd_sc_hd__[a-z0-9]+)_[0-9]+\s+\\?(\S+)} $line -> cell instance]} {
        continue
    }
    foreach pattern $synchronous_patterns {
        if {[string first "$pattern\[" $instance] == 0 || [string first "$pattern\$" $instance] == 0
            || $instance eq $pattern} {
            dict incr found $pattern
            if {[regexp {__s?df[rs]tp|__s?dfbbp|__s?dfrbp|__dlrtp} $cell]} {
                lappend asynchronous "$instance ($cell)"
            }
        }
    }
}
close $file

# Report
set missing {}
foreach pattern $synchronous_patterns {
    if {![dict exists $found $pattern]} {
        lappend missing $pattern
    } else {
        puts "apb clears: $pattern: [dict get $found $pattern] flops"
    }
}
if {[llength $missing]} {
    puts "apb clears: FAIL, no flop found for [join $missing {, }]"
    exit 1
}
if {[llength $asynchronous]} {
    puts "apb clears: FAIL, [llength $asynchronous] flops with an asynchronous reset:"
    foreach item [lrange $asynchronous 0 9] {
        puts "  $item"
    }
    exit 1
}
puts "apb clears: PASS, every pclk flop of the handshake takes its clears synchronously"
