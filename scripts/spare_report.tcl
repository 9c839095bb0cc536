# Spare cell report
source [file join [file dirname [info script]] .. flow config.tcl]

set label [expr {[info exists ::env(SPARE_LABEL)] && $::env(SPARE_LABEL) ne "" ? $::env(SPARE_LABEL) : "spares"}]
set failures {}
set summary [dict create spares - clusters - complete - max_um - mean_um - off_3um - resized - moved - removed - added - connected -]
set summary_format "%-10s %6s %8s %8s %7s %7s %7s %7s %5s %7s %5s %9s  %-6s %s"
set offset_limit 3.0
set reference_note "reference written"

source $root/flow/spares.tcl

proc fail {reason} {
    lappend ::failures $reason
}

# Add this database's line to the summary table, then give the verdict
proc finish {} {
    global label failures summary summary_format
    if {[info exists ::env(SPARE_SUMMARY)] && $::env(SPARE_SUMMARY) ne ""} {
        set path $::env(SPARE_SUMMARY)
        set header [expr {![file exists $path]}]
        set handle [open $path a]
        if {$header} {
            puts $handle [format $summary_format stage spares clusters complete max_um mean_um off_3um resized moved removed added connected result findings]
        }
        puts $handle [format $summary_format $label {*}[dict values $summary] [expr {[llength $failures] ? "FAIL" : "PASS"}] [join $failures {; }]]
        close $handle
    }
    if {[llength $failures]} {
        puts "FAIL: spare-report $label: [join $failures {; }]"
        exit 1
    }
    puts "PASS: spare-report $label: [dict get $summary spares] spares in [dict get $summary complete] complete clusters, $::reference_note, tied off"
    exit 0
}

proc um {value} { return [expr {double($value) / $::dbu}] }

proc run {} {
    global label summary offset_limit dbu

    # Read the database
    foreach name {SPARE_ODB SPARE_REFERENCE} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name names no file"
            finish
        }
    }
    set odb $::env(SPARE_ODB)
    set reference $::env(SPARE_REFERENCE)
    set write_reference [expr {[info exists ::env(SPARE_WRITE_REFERENCE)] && $::env(SPARE_WRITE_REFERENCE) eq "1"}]
    if {![file exists $odb]} {
        fail "no database at $odb"
        finish
    }
    puts "Checking the spares of $odb ($label)"
    read_db $odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Lay out the expected clusters, each with the keep-out that moved it
    set keepouts [spare_keepouts]
    set expected {}
    foreach cluster [spare_clusters] {
        lassign $cluster name grid_x grid_y x y
        dict set expected $name [list $grid_x $grid_y $x $y [spare_blocked $grid_x $grid_y $keepouts]]
    }
    set contents [spare_contents]
    puts "Expected clusters: [dict size $expected] of [expr {[llength $contents] / 2}] cells each"

    # Gather the spares by cluster
    puts "Counting spare cells"
    set clusters {}
    set types {}
    set unparsed {}
    set unplaced {}
    set total 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        incr total
        dict incr types [[$inst getMaster] getName]
        if {![$inst isPlaced]} { lappend unplaced $name }
        if {![regexp {^(spare_[0-9]+_[0-9]+)_([a-z0-9_]+)$} $name - cluster suffix] || ![dict exists $contents $suffix]} {
            lappend unparsed $name
            continue
        }
        dict set clusters $cluster $suffix $inst
    }
    dict set summary spares $total
    dict set summary clusters [dict size $expected]
    puts "Spare cells: $total in [dict size $clusters] clusters"
    foreach type [lsort [dict keys $types]] {
        puts [format "  %-24s %5d" $type [dict get $types $type]]
    }
    if {!$total} {
        fail "no spare cells"
        finish
    }
    if {[llength $unparsed]} { fail "spare cells of no known cluster: [llength $unparsed], first [lindex $unparsed 0]" }
    if {[llength $unplaced]} { fail "spare cells unplaced: [llength $unplaced], first [lindex $unplaced 0]" }

    # Check each cluster's cells and masters
    puts "Checking clusters"
    set incomplete {}
    foreach name [dict keys $expected] {
        set problems {}
        foreach {suffix master} $contents {
            if {![dict exists $clusters $name $suffix]} {
                lappend problems "no $suffix"
            } elseif {![spare_master_ok $suffix $master [set found [[[dict get $clusters $name $suffix] getMaster] getName]]]} {
                lappend problems "$suffix is $found, not $master"
            }
        }
        if {[llength $problems]} {
            lappend incomplete $name
            puts "  $name incomplete: [join $problems {, }]"
        }
    }
    set strays [lmap name [dict keys $clusters] { expr {[dict exists $expected $name] ? [continue] : $name} }]
    foreach name $strays { puts "  $name is no cluster of the grid" }
    set complete [expr {[dict size $expected] - [llength $incomplete]}]
    dict set summary complete $complete
    puts "Clusters: $complete of [dict size $expected] complete, [llength $incomplete] incomplete, [llength $strays] off the grid"
    if {[llength $incomplete]} { fail "clusters incomplete: [llength $incomplete] of [dict size $expected], first [lindex $incomplete 0]" }
    if {[llength $strays]} { fail "clusters off the grid: [llength $strays], first [lindex $strays 0]" }

    # Measure each cluster's centre against its grid point and its place
    puts "Measuring cluster offsets"
    set offsets {}
    set far {}
    set widest {0 -}
    foreach name [dict keys $expected] {
        if {![dict exists $clusters $name]} continue
        lassign [dict get $expected $name] grid_x grid_y x y kind
        set centres {}
        foreach inst [dict values [dict get $clusters $name]] {
            set box [$inst getBBox]
            lappend centres [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
        }
        set centre_x [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]] / [llength $centres]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]] / [llength $centres]}]
        set from_grid [expr {hypot($centre_x - $grid_x, $centre_y - $grid_y)}]
        set from_place [expr {hypot($centre_x - $x, $centre_y - $y)}]
        set spread [tcl::mathfunc::max {*}[lmap centre $centres { expr {hypot([lindex $centre 0] - $centre_x, [lindex $centre 1] - $centre_y)} }]]
        if {$spread > [lindex $widest 0]} { set widest [list $spread $name] }
        lappend offsets $from_grid
        if {$from_grid > $offset_limit} {
            if {$kind ne ""} {
                set reason [format "moved by the grid rule out of the %s, %.2f um from its place" $kind $from_place]
                if {$from_place > $offset_limit} { append reason ", then by legalization" }
            } else {
                set reason "legalization"
            }
            lappend far [format "%-12s %6.2f um off its grid point (%.2f, %.2f): %s" $name $from_grid $grid_x $grid_y $reason]
        }
    }
    if {![llength $offsets]} {
        fail "no cluster of the grid found"
        finish
    }
    set max_offset [tcl::mathfunc::max {*}$offsets]
    set mean_offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    dict set summary max_um [format %.2f $max_offset]
    dict set summary mean_um [format %.2f $mean_offset]
    dict set summary off_3um [llength $far]
    puts [format "Cluster centres from their grid points: max %.2f um, mean %.2f um, %d more than %.0f um off" $max_offset $mean_offset [llength $far] $offset_limit]
    foreach line $far { puts "  $line" }
    puts [format "Widest cluster: %s, a cell %.2f um from its centre" [lindex $widest 1] [lindex $widest 0]]

    # Write the reference, or compare against it
    if {$write_reference} {
        puts "Writing the reference $reference"
        file mkdir [file dirname $reference]
        set handle [open $reference w]
        puts $handle "# Spares of $odb: name master x y orient, x and y in um"
        set count 0
        foreach inst [$block getInsts] {
            if {![string match spare_* [$inst getName]]} continue
            lassign [$inst getLocation] x y
            puts $handle [format "%s %s %.4f %.4f %s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
            incr count
        }
        puts $handle "# $count spares"
        close $handle
        puts "Reference: $count spares written"
    } else {
        puts "Comparing against the reference $reference"
        if {![file exists $reference]} {
            fail "no reference at $reference"
            finish
        }
        set handle [open $reference]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        set listed {}
        set trailer -1
        set number 0
        foreach line $lines {
            incr number
            if {[regexp {^# ([0-9]+) spares$} $line - trailer]} continue
            if {[string index $line 0] eq "#"} continue
            if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]
                || [lindex $line 4] ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
                fail "reference line $number unparsed: $line"
                finish
            }
            dict set listed [lindex $line 0] [lrange $line 1 end]
        }
        if {$trailer != [dict size $listed] || !$trailer} {
            fail "reference $reference lists [dict size $listed] spares, its last line [expr {$trailer < 0 ? "missing" : "counts $trailer"}]"
            finish
        }
        set changes [dict create resized {} moved {} removed {} added {}]
        set present {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match spare_* $name]} continue
            dict set present $name 1
            if {![dict exists $listed $name]} {
                dict lappend changes added $name
                continue
            }
            lassign [dict get $listed $name] master x y orient
            lassign [$inst getLocation] inst_x inst_y
            if {[[$inst getMaster] getName] ne $master} {
                dict lappend changes resized "$name $master to [[$inst getMaster] getName]"
            }
            if {abs([um $inst_x] - $x) > 1e-4 || abs([um $inst_y] - $y) > 1e-4 || [$inst getOrient] ne $orient} {
                dict lappend changes moved [format "%s from (%.3f, %.3f) %s to (%.3f, %.3f) %s" $name $x $y $orient [um $inst_x] [um $inst_y] [$inst getOrient]]
            }
        }
        foreach name [dict keys $listed] {
            if {![dict exists $present $name]} { dict lappend changes removed $name }
        }
        set changed 0
        foreach kind {resized moved removed added} {
            set found [dict get $changes $kind]
            dict set summary $kind [llength $found]
            incr changed [llength $found]
            puts [format "  %-8s %4d" $kind [llength $found]]
            foreach entry [lrange $found 0 9] { puts "    $entry" }
        }
        puts "Reference: [dict size $listed] spares listed, $changed changed"
        set ::reference_note "unchanged against the reference"
        if {$changed} {
            fail [format "changed against the reference: %d resized, %d moved, %d removed, %d added" \
                {*}[lmap kind {resized moved removed added} { llength [dict get $changes $kind] }]]
        }
    }

    # Check that each cluster's tie net holds its inputs and nothing else
    # Read the list of spares that a metal-only change uses, if one is named
    set used {}
    if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
        if {![file exists $::env(SPARE_USED)]} {
            fail "no list of used spares at $::env(SPARE_USED)"
            finish
        }
        set handle [open $::env(SPARE_USED)]
        set number 0
        foreach line [split [string trim [read $handle]] \n] {
            incr number
            if {[string index $line 0] eq "#"} continue
            if {[llength $line] != 2 || ![string match spare_* [lindex $line 0]]} {
                close $handle
                fail "used spare list line $number unparsed: $line"
                finish
            }
            dict set used [lindex $line 0] [lindex $line 1]
        }
        close $handle
        puts "Used spares listed: [dict size $used]"
    }

    puts "Checking connections"
    set wrong {}
    set open {}
    set unused_listed {}
    set used_types {}
    foreach name [dict keys $clusters] {
        set tie_net [$block findNet ${name}_tie_net]
        if {$tie_net eq "NULL"} {
            lappend wrong "$name has no net ${name}_tie_net"
            continue
        }
        dict for {suffix inst} [dict get $clusters $name] {
            # A used spare has every pin on a design net, none on its tie
            if {[dict exists $used [$inst getName]]} {
                set changed 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND}} continue
                    set pin [$inst getName]/[[$iterm getMTerm] getName]
                    set net [$iterm getNet]
                    if {$net eq "NULL"} {
                        lappend open $pin
                    } elseif {$net eq $tie_net} {
                        lappend wrong "$pin of a used spare still on ${name}_tie_net"
                    } elseif {[$iterm isInputSignal] || $suffix ne "flop"} {
                        set changed 1
                    }
                }
                if {!$changed} { lappend unused_listed [$inst getName] }
                dict incr used_types [regsub {_[0-9]$} $suffix ""]
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [$inst getName]/[[$iterm getMTerm] getName]
                set net [$iterm getNet]
                set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                if {$suffix eq "flop" && [[$iterm getMTerm] getName] ne "D"} {
                    if {$net eq "NULL"} { lappend open $pin }
                } elseif {[$iterm isInputSignal] || $suffix eq "tie"} {
                    if {$net ne $tie_net} { lappend wrong "$pin on $net_name, not ${name}_tie_net" }
                } elseif {$net ne "NULL"} {
                    lappend wrong "$pin drives $net_name"
                }
            }
        }
        foreach iterm [$tie_net getITerms] {
            if {![string match ${name}_* [[$iterm getInst] getName]]} {
                lappend wrong "${name}_tie_net reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$tie_net getBTerms] { lappend wrong "${name}_tie_net reaches port [$bterm getName]" }
    }
    foreach name [dict keys $used] {
        if {![regexp {^(spare_[0-9]+_[0-9]+)_([a-z0-9_]+)$} $name - cluster suffix] || ![dict exists $clusters $cluster $suffix]} {
            lappend unused_listed $name
        }
    }
    if {[dict size $used]} {
        set left {}
        dict for {name cells} $clusters {
            dict for {suffix inst} $cells {
                if {![dict exists $used [$inst getName]] && $suffix ne "tie"} { dict incr left [regsub {_[0-9]$} $suffix ""] }
            }
        }
        puts "Used spares by type: [lsort -stride 2 $used_types]"
        puts "Spares left by type: [lsort -stride 2 $left]"
        set ::reference_note "$::reference_note, [dict size $used] used as listed"
    }
    dict set summary connected [llength $wrong]
    puts "Connections: [llength $wrong] spare pins connected beyond their tie nets, [llength $open] flop pins open"
    foreach entry [lrange $wrong 0 9] { puts "  $entry" }
    foreach pin [lrange $open 0 9] { puts "  $pin open" }
    if {[llength $wrong]} { fail "spare pins connected beyond their tie nets: [llength $wrong], first [lindex $wrong 0]" }
    if {[llength $open]} { fail "spare flop pins open: [llength $open], first [lindex $open 0]" }
    if {[llength $unused_listed]} { fail "listed spares not used: [llength $unused_listed], first [lindex $unused_listed 0]" }
    finish
}

if {[catch run message]} {
    puts $::errorInfo
    fail "stopped: $message"
    finish
}
