#!/usr/bin/env tclsh
# Output port removal

# Arguments
if {[llength $argv] < 3} {
    puts stderr "usage: drop_ports.tcl NETLIST COPY PORT.."
    exit 2
}
lassign $argv source target
set ports [lrange $argv 2 end]

# Read the netlist
set channel [open $source]
set text [read $channel]
close $channel

# Find the first module header
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> header]} {
    puts stderr "drop_ports: no module header in $source"
    exit 1
}
lassign $header first last
set names [lmap name [split [string range $text $first $last] ,] {string trim $name}]

foreach port $ports {
    # Take the port out of the header
    set at [lsearch -exact $names $port]
    if {$at < 0} {
        puts stderr "drop_ports: $port is no port of the first module in $source"
        exit 1
    }
    set names [lreplace $names $at $at]

    # Turn its output declaration into a wire
    set pattern "\n(\\s*)output(\\s+(?:\\\[\[^\\\]\]*\\\]\\s*)?)[string map {[ \\[ ] \\]} $port]\\s*;"
    if {[regsub $pattern $text "\n\\1wire\\2$port;" text] != 1} {
        puts stderr "drop_ports: no single output declaration of $port in $source"
        exit 1
    }
    puts "drop_ports: $port removed"
}

# Write the copy with the new header
regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> header
lassign $header first last
set text [string replace $text $first $last [join $names ", "]]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "drop_ports: wrote $target"
