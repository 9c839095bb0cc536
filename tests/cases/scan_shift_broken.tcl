# Netlist with one scan chain cut

lassign $argv source target
set handle [open $source]
set lines [split [read $handle] \n]
close $handle

# Find the scan flops' outputs and the scan inputs that they drive
set outputs [dict create]
set candidates {}
set master ""
set index 0
foreach line $lines {
    if {[regexp {^\s*(\w+)\s+\S+\s+\(} $line -> name]} { set master $name }
    if {[string match SDFH* $master]} {
        if {[regexp {\.QN\(([^)]+)\)} $line -> net]} { dict set outputs [string trim $net] 1 }
        if {[regexp {\.SI\(([^)]+)\)} $line -> net]} { lappend candidates [list $index [string trim $net]] }
    }
    incr index
}

# Tie low the scan input of a flop in the middle of a chain
set inner {}
foreach candidate $candidates {
    if {[dict exists $outputs [lindex $candidate 1]]} { lappend inner $candidate }
}
if {![llength $inner]} {
    puts "scan_shift_broken: no scan flop driven by another in $source"
    exit 1
}
lassign [lindex $inner [expr {[llength $inner] / 2}]] index net
set line [lindex $lines $index]
lset lines $index [string map [list ".SI($net)" ".SI(1'b0)"] $line]
puts "scan_shift_broken: line [expr {$index + 1}]: the scan input on $net is tied low"

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "scan_shift_broken: wrote $target"
