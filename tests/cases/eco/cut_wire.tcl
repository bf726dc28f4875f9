# Routed wiring with half of the first net's paths left out

lassign $argv source target
set input [open $source]
set output [open $target w]
set first 1
while {[gets $input line] >= 0} {
    if {$first} {
        lassign $line name ops
        set line [list $name [lrange $ops 0 [expr {[llength $ops] / 2 - 1}]]]
        puts "cut_wire: kept [llength [lindex $line 1]] of [llength $ops] operations of $name"
        set first 0
    }
    puts $output $line
}
close $input
close $output
