# Timing views of hsc against its flat timing

# Run by sta, which times a Liberty cell without a LEF; common.tcl calls
# set_thread_count, which sta keeps in its own namespace.
interp alias {} set_thread_count {} sta::set_thread_count
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set corners {slow fast}
set limit 2.0

proc fail {message} {
    puts "FAIL: view-check $message"
    exit 1
}

# Take a number from a line, or fail on the line
proc number {path line value} {
    if {![string is double -strict $value]} { fail "$path: unparsed line: $line" }
    return $value
}

# Read one corner's flat timing from view_check_flat.tcl. Every line must
# parse and every section must be there.
proc read_flat {corner path} {
    global flat
    if {![file exists $path]} { fail "no flat timing at $path" }
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    foreach line $lines {
        if {[catch { llength $line } count] || $count < 2} { fail "$path: unparsed line: $line" }
        switch -- [lindex $line 0]/$count {
            corner/2 {
                if {[lindex $line 1] ne $corner} { fail "$path holds corner [lindex $line 1], not $corner" }
                dict set flat $corner corner 1
            }
            constraints/2 {
                dict set flat $corner constraints [lindex $line 1]
            }
            plain/2 {
                dict set flat $corner plain [lindex $line 1]
            }
            clock/3 {
                lassign $line - name period
                dict set flat $corner clock [list $name [number $path $line $period]]
            }
            group/5 {
                lassign $line - name direction patterns ports
                if {$direction ni {from to}} { fail "$path: unparsed line: $line" }
                dict set flat $corner group $name [list $direction $patterns [number $path $line $ports]]
            }
            reference/5 {
                lassign $line - derates pin late early
                dict set flat $corner reference $derates \
                    [list $pin [number $path $line $late] [number $path $line $early]]
            }
            insertion/4 {
                lassign $line - derates early late
                dict set flat $corner insertion $derates [list [number $path $line $early] [number $path $line $late]]
            }
            slack/5 {
                lassign $line - port check derates slack
                if {$check ni {setup hold} || $derates ni {derated underated}} { fail "$path: unparsed line: $line" }
                if {$slack ne "none"} { number $path $line $slack }
                dict set flat $corner slack $port $check $derates $slack
            }
            launch/10 {
                lassign $line - port edge route
                if {$edge ni {rise fall} || $route ni {same different}} { fail "$path: unparsed line: $line" }
                set ends {}
                foreach {start clock arrival} [lrange $line 4 end] {
                    if {$clock ne "none"} { number $path $line $clock }
                    lappend ends [list $start $clock [number $path $line $arrival]]
                }
                dict set flat $corner launch $port [list $edge $route {*}$ends]
            }
            default { fail "$path: unparsed line: $line" }
        }
    }
    foreach section {corner constraints clock plain group reference insertion slack launch} {
        if {![dict exists $flat $corner $section]} { fail "$path has no $section section" }
    }
    foreach derates {derated underated} {
        foreach section {reference insertion} {
            if {![dict exists $flat $corner $section $derates]} { fail "$path has no $section section $derates" }
        }
    }
}

# Take a port's worst slack at a corner, or "none" where no path meets it
proc port_slack {port direction side corner} {
    set paths [find_timing_paths -$direction $port -path_delay $side -scenes $corner -group_path_count 1]
    if {![llength $paths]} { return none }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Take the clock tree's insertion from a view's clock pin
proc view_insertion {path clock} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} { fail "$path has no section for the clock pin $clock" }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set section [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set found {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
        if {![regexp $pattern $section -> value]} { fail "$path has no rising ${side}_clock_tree_path on $clock" }
        lappend found [number $path $section $value]
    }
    return $found
}

# Rank a difference, a missing path first and matching ones last
proc rank {difference} {
    if {$difference eq "missing"} { return 1e9 }
    if {$difference eq "-"} { return -1 }
    return [expr {abs($difference)}]
}

# Take the port furthest off from {port view flat} triples
proc worst_port {triples} {
    set found {- none none -}
    foreach triple $triples {
        lassign $triple port view flat_value
        set difference [compare $view $flat_value]
        if {[rank $difference] > [rank [lindex $found 3]]} {
            set found [list $port $view $flat_value $difference]
        }
    }
    return $found
}

proc is_off {difference} {
    global limit
    return [expr {$difference eq "missing" || ($difference ne "-" && abs($difference) > $limit)}]
}

proc slack_text {value} {
    if {$value eq "none"} { return none }
    return [format %.2f $value]
}

# Compare two slacks: the difference, or "-" where both have no path
proc compare {view flat} {
    if {$view eq "none" && $flat eq "none"} { return - }
    if {$view eq "none" || $flat eq "none"} { return missing }
    return [format %+.2f [expr {$view - $flat}]]
}

proc run {} {
    global corners limit design macro_libs flat

    set views $::env(VIEW_DIR)
    set times $::env(VIEW_TIMES)
    set sdc $::env(VIEW_SDC)
    if {![file exists $sdc]} { fail "no constraints at $sdc" }
    puts "view-check: views in $views, flat timing in $times"

    # Read the flat timing of both corners
    foreach corner $corners {
        read_flat $corner $times/flat_$corner.txt
        if {[dict get $flat $corner constraints] ne [file normalize $sdc]} {
            fail "the flat timing at $corner read [dict get $flat $corner constraints], not $sdc"
        }
    }
    set groups [dict get $flat slow group]
    if {[dict get $flat fast group] ne $groups} { fail "the corners' flat timing has different port groups" }
    set clock [lindex [dict get $flat slow clock] 0]

    # Read each corner's late view for setup and early view for hold, as a
    # top does, and the macros' Liberty, which the constraints' derates name
    suppress_msg 1140
    define_corners {*}$corners
    foreach corner $corners {
        set lib $views/${design}_$corner.lib
        set early_lib $views/${design}_${corner}_early.lib
        foreach {path flag library} [list $lib -max ${design}_$corner $early_lib -min ${design}_${corner}_early] {
            if {![file exists $path]} { fail "no view $path" }
            read_liberty -corner $corner $flag $path
            if {[catch { get_lib_cells $library/$design } cell] || ![llength $cell]} {
                fail "$path has no cell $design in library $library"
            }
            dict set view_pins $corner$flag [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
            puts "view-check: read $path as the $flag library at $corner"
        }
        foreach macro_lib $macro_libs { read_liberty -corner $corner $macro_lib }

        # Check that the early view keeps the late view's clock tree, which
        # input hold takes from it
        dict set insertions $corner [view_insertion $lib $clock]
        if {[view_insertion $early_lib $clock] ne [dict get $insertions $corner]} {
            fail "the clock insertion of $early_lib differs from that of $lib"
        }
        if {[dict get $view_pins $corner-min] ne [dict get $view_pins $corner-max]} {
            fail "$early_lib and $lib have different pins"
        }
    }
    if {[dict get $view_pins slow-max] ne [dict get $view_pins fast-max]} { fail "the slow and fast views have different pins" }

    # Wrap the block in a netlist of its own, port for port
    set ports {}
    set buses {}
    set bus_directions {}
    set cell [get_lib_cells ${design}_slow/$design]
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[$pin is_pwr_gnd]} continue
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} { fail "pin $name of the view is $direction" }
        if {[$pin is_bus_bit]} {
            if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} { fail "unparsed bus pin $name in the view" }
            dict set bus_directions $bus $direction
            dict lappend buses $bus $index
        } elseif {![$pin is_bus]} {
            lappend ports $name "$direction $name"
        }
    }
    dict for {bus indices} $buses {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
        lappend ports $bus "[dict get $bus_directions $bus] $range $bus"
    }
    set wrapper $times/view_wrapper.v
    set handle [open $wrapper w]
    puts $handle "module ${design}_view ([join [dict keys $ports] {, }]);"
    dict for {name declaration} $ports { puts $handle "  $declaration;" }
    puts $handle "  $design u_$design ([join [lmap name [dict keys $ports] { string cat .$name ($name) }] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${design}_view

    # Read the constraints as the top applies them to the block, less the
    # outside driver: it belongs to the top, and the views are written
    # without it, so the flat timing leaves it out too. With a driver on
    # both sides the view still differs, since its input constraints are
    # single numbers, blind to the driver's slew (3.4 to 4.0 ps at SS on
    # the placed design). Hold back each port delay to move it below.
    set ::views_without_driver 1
    set ::port_delays {}
    rename set_input_delay sdc_set_input_delay
    rename set_output_delay sdc_set_output_delay
    proc ::set_input_delay {args} { lappend ::port_delays [list input $args] }
    proc ::set_output_delay {args} { lappend ::port_delays [list output $args] }
    set status [catch { read_constraints $sdc } message]
    rename ::set_input_delay {}
    rename ::set_output_delay {}
    rename sdc_set_input_delay set_input_delay
    rename sdc_set_output_delay set_output_delay
    if {$status} { error $message }
    if {![llength $::port_delays]} { fail "$sdc sets no port delay" }
    set_drive 0 [all_inputs]
    set_clock_latency -source 0 [all_clocks]
    unset_path_exceptions -setup -from [get_ports [dict get $flat slow plain]]

    # Clock the view at its pin with no latency. The arcs hold the block's
    # own tree; with an ideal clock sta would take its insertion off them.
    set_propagated_clock [all_clocks]
    set period [get_property [get_clocks $clock] period]
    foreach corner $corners {
        if {abs($period - [lindex [dict get $flat $corner clock] 1]) > 0.01} {
            fail "the view's clock has a period of $period ps, the flat timing's [lindex [dict get $flat $corner clock] 1] ps"
        }
    }
    puts "view-check: clock $clock at $period ps, from $sdc"

    # Check that each group has the same ports in the view
    dict for {name group} $groups {
        lassign $group direction patterns count
        set found [llength [get_ports $patterns]]
        if {$found != $count} { fail "$name: $found ports in the view, $count in the database" }
    }

    # Time the view at each corner, port by port, with the constraints'
    # derates and then without derates on either side. Only the figures
    # without derates are compared: the views carry nominal arcs and the top
    # applies its own derates, so the derated figures are information. The
    # budgets count from the register nearest the mean clock arrival, so
    # each port delay moves by that register's late latency (-max) or early
    # latency (-min) at the corner.
    set rows {}
    foreach derates {derated underated} {
        if {$derates eq "underated"} { unset_timing_derate }
        foreach corner $corners {
            lassign [dict get $flat $corner reference $derates] reference late early
            puts [format "view-check: %s, %s: budgets count from %s, late %.2f ps, early %.2f ps" \
                $corner $derates $reference $late $early]
            foreach delay $::port_delays {
                lassign $delay kind words
                set value [lindex $words end-1]
                set ports [lindex $words end]
                set flags [lrange $words 0 end-2]
                if {![string is double -strict $value]} { fail "unparsed port delay: set_${kind}_delay $words" }
                set sides [lmap {flag latency} [list -max $late -min $early] {
                    if {$flag ni $flags && ("-max" in $flags || "-min" in $flags)} continue
                    list $flag $latency
                }]
                foreach side $sides {
                    lassign $side flag latency
                    set kept [lsearch -all -inline -not -exact $flags $flag]
                    set moved [expr {$kind eq "input" ? $value + $latency : $value - $latency}]
                    set_${kind}_delay {*}$kept $flag $moved $ports
                }
            }

            dict for {name group} $groups {
                lassign $group direction patterns
                foreach port [get_ports $patterns] {
                    set port_name [get_full_name $port]
                    foreach {check side} {setup max hold min} {
                        if {![dict exists $flat $corner slack $port_name $check $derates]} {
                            fail "the flat timing at $corner has no $check slack of $port_name $derates"
                        }
                        set view [port_slack $port $direction $side $corner]
                        set key [list $corner $name $check $derates]
                        set triples [expr {[dict exists $rows {*}$key] ? [dict get $rows {*}$key] : {}}]
                        lappend triples [list $port_name $view [dict get $flat $corner slack $port_name $check $derates]]
                        dict set rows {*}$key $triples
                    }
                }
            }
            puts "view-check: $corner, $derates: ports timed"
        }
    }

    # Compare the view's clock tree insertion with the registers' clock
    # arrival in the flat timing, both without derates as the view writes it
    foreach corner $corners {
        lassign [dict get $insertions $corner] view_early view_late
        lassign [dict get $flat $corner insertion underated] flat_early flat_late
        dict set rows $corner "clock insertion" early underated [list [list $clock $view_early $flat_early]]
        dict set rows $corner "clock insertion" late underated [list [list $clock $view_late $flat_late]]
    }

    # Print each group's port furthest off and gather those beyond the limit
    puts "view-check: each group's port furthest off, slacks and insertion in ps, setup on the late view and hold on the early view against flat without derates on either side, then the same with the derates of $sdc (information only)"
    puts [format "%-6s %-20s %-6s %5s  %-16s %9s %9s %8s   %-16s %8s" \
        corner group check ports port view flat diff "derated port" diff]
    set compared 0
    set off {}
    foreach corner $corners {
        dict for {name checks} [dict get $rows $corner] {
            dict for {check sets} $checks {
                set triples [dict get $sets underated]
                lassign [worst_port $triples] port view flat_value difference
                set line [format "%-6s %-20s %-6s %5d  %-16s %9s %9s %8s" $corner $name $check [llength $triples] \
                    $port [slack_text $view] [slack_text $flat_value] $difference]
                incr compared [llength $triples]
                if {[is_off $difference]} {
                    set count [llength [lmap triple $triples { if {![is_off [compare {*}[lrange $triple 1 2]]]} continue; set triple }]]
                    lappend off [list $name $check $corner $difference $port "$count of [llength $triples]"]
                }
                if {[dict exists $sets derated]} {
                    lassign [worst_port [dict get $sets derated]] port - - difference
                    append line [format "   %-16s %8s" $port $difference]
                }
                puts [string trimright $line]
            }
        }
    }

    # Tell why each group's output hold differs where it is off. The early
    # view keeps one clock-to-output arc, the latest path on the low end of
    # the pin capacitance ranges, and the flat hold check takes the earliest.
    foreach row $off {
        lassign $row name check corner difference port
        if {$check ne "hold" || ![dict exists $flat $corner launch $port]} continue
        lassign [dict get $flat $corner launch $port] edge route early late
        lassign $early early_start early_clock early_arrival
        lassign $late late_start late_clock late_arrival
        puts [format "view-check: %s hold at %s, %s ps: the flat latest clock-to-output is a %s at %.2f ps from %s (clock %s ps); the flat hold check takes the earliest, %.2f ps from %s (clock %s ps)" \
            $port $corner $difference $edge $late_arrival $late_start [slack_text $late_clock] \
            $early_arrival $early_start [slack_text $early_clock]]
        set registers [expr {[regsub {/[^/]*$} $late_start {}] eq [regsub {/[^/]*$} $early_start {}] ? "one register" : "two registers"}]
        set paths [expr {$route eq "same" ? "the same pins" : "different pins"}]
        if {$late_clock eq "none" || $early_clock eq "none"} {
            puts "view-check: $port at $corner: $registers, $paths"
        } else {
            puts [format "view-check: %s at %s: %s, %s; late and early are %.2f ps apart in clock arrival and %.2f ps in the path after it" \
                $port $corner $registers $paths [expr {$late_clock - $early_clock}] \
                [expr {($late_arrival - $late_clock) - ($early_arrival - $early_clock)}]]
        }
    }

    # Tell why the view differs, the clock tree's insertion first
    set reasons {}
    set clock_off [lsearch -all -inline -index 0 $off "clock insertion"]
    if {[llength $clock_off]} {
        set values [lmap row $clock_off { lassign $row - check corner difference; string cat "$check $difference ps at $corner" }]
        lappend reasons "clock insertion [join $values {, }]"
    }
    set output_hold {}
    set slacks_off {}
    foreach row $off {
        lassign $row name check corner difference port count
        if {$name eq "clock insertion"} continue
        set text "$name $check at $corner $difference ps at $port, $count ports off"
        if {$check eq "hold" && [lindex [dict get $groups $name] 0] eq "to"} {
            lappend output_hold $text
        } else {
            lappend slacks_off $text
        }
    }
    if {[llength $slacks_off]} {
        lappend reasons "port slacks off by more than $limit ps without derates on either side: [join $slacks_off {; }]"
    }
    if {[llength $output_hold]} {
        lappend reasons "output hold off by more than $limit ps without derates on either side, from the early views' clock-to-output arcs: [join $output_hold {; }]"
    }
    if {[llength $reasons]} { fail "$views: [join $reasons {; }]" }
    puts "PASS: view-check $views: $compared port checks, setup on the late views and hold on the early views, and the insertion delays within $limit ps of the flat timing at [join $corners { and }], without derates on either side"
}

if {[catch run message]} {
    puts $::errorInfo
    fail "stopped: $message"
}
