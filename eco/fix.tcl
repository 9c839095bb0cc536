# Error overflow flag on the spare cells of a routed final database
source [file join [file dirname [info script]] .. flow common.tcl]
source $root/flow/spares.tcl
source $root/flow/clock.tcl
source $root/eco/fix_logic.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

# The trial connects the flag and the output bit alone, with no skid bit
set trial [expr {[info exists ::env(FIX_TRIAL)] && $::env(FIX_TRIAL) eq "1"}]
set stage_dir $build/change
set reports $build/reports/change
file mkdir $stage_dir $reports

# Keep the output and skid flops this far inside the port register bound
set port_arrival_margin_ps 10
set flop_bound_ps [expr {$port_skew_ps - $port_arrival_margin_ps}]

# Route the changed nets on these layers only. Their guides stop one
# layer lower, since the detailed router strays one layer above its guides
# (trial: M6 wires on three nets whose guides ended on M5).
set fix_top_layer M5
set guide_top_layer M4

# Read the released final database and its extracted parasitics
set start $::env(FIX_START)
read_views {slow typical fast}
read_db $start
puts "Read $start"
set_wire_models
estimate_parasitics -placement
foreach corner {slow typical fast} { read_spef -corner $corner [file rootname $start]_$corner.spef }
set ::clock_tree_built 1
read_constraints $::env(FUNC_CONSTRAINTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc distance {a b} { return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}] }

# Return the register whose name matches, stopping unless there is one
proc register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]] && [$inst findITerm QN] ne "NULL"} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] registers match $pattern" }
    return [lindex $found 0]
}
proc output_net {inst} { return [[$inst findITerm QN] getNet] }

# Find the registers that the flag reads. Each register holds its RTL
# value and drives QN, so a leaf variable below is the inverted value;
# reset is the synchronizer's QN itself.
puts "Finding the registers"
set leaves {}
set counters {}
for {set bit 0} {$bit < 8} {incr bit} {
    set inst [register "^error_count\\\\\\\[$bit\\\\\\\]\\\$"]
    lappend counters $inst
    dict set leaves count$bit [output_net $inst]
}
dict set leaves result_valid [output_net [register {^result_valid\$}]]
dict set leaves ecc_high [output_net [register {^result\\\[3\\\]\$}]]
dict set leaves ecc_low [output_net [register {^result\\\[2\\\]\$}]]
dict set leaves reset [output_net [register {^u_reset_sync\.second_stage\$}]]
dict set leaves busy_valid [output_net [register {^busy_valid\$}]]
dict set leaves kind_low [output_net [register {^busy_kind\\\[0\\\]\$}]]
dict set leaves kind_high [output_net [register {^busy_kind\\\[1\\\]\$}]]
dict set leaves busy_clear [output_net [register {^u_issue\.busy_clear\$}]]
dict for {name net} $leaves { puts [format "  %-13s %s" $name [$net getName]] }

# The error count's centre, in um
set count_centre [list 0 0]
foreach inst $counters {
    lassign [centre $inst] x y
    set count_centre [list [expr {[lindex $count_centre 0] + $x / 8}] [expr {[lindex $count_centre 1] + $y / 8}]]
}

# Find the error count's own terms among the nets that feed its registers:
# the count at 255, a lookup with a double error, and the count's keep
# term (neither reset nor ERROR_CLEAR, whose kind is 3)
set candidates {}
foreach inst $counters {
    foreach gate [lindex [net_cone [[$inst findITerm D] getNet] 400] 1] { dict set candidates [lindex $gate 0] 1 }
}
set candidates [lmap name [dict keys $candidates] { $block findNet $name }]
puts "Searching [llength $candidates] nets that feed the error count"
set terms {
    count_full {count0 count1 count2 count3 count4 count5 count6 count7}
        {!$count0 && !$count1 && !$count2 && !$count3 && !$count4 && !$count5 && !$count6 && !$count7}
    lookup_double {result_valid ecc_high ecc_low} {!$result_valid && !$ecc_high && $ecc_low}
    count_keep {reset busy_valid kind_low kind_high busy_clear}
        {!($reset || (!$busy_valid && !$kind_low && !$kind_high && !$busy_clear))}
}
set found {}
foreach {term variables expression} $terms {
    set matches [nets_computing $candidates [lmap variable $variables { [dict get $leaves $variable] getName }] $variables $expression \
        [lmap value $count_centre { expr {round($value * $dbu)} }]]
    if {![llength $matches]} { error "no net computes $term" }
    lassign [lindex $matches 0] net polarity
    dict set found $term [list $net $polarity]
    puts [format "  %-13s %s (%s), of %d matches" $term [$net getName] $polarity [llength $matches]]
}

# The gates below take the count's terms in these polarities
foreach {term polarity} {count_full positive lookup_double negative count_keep positive} {
    if {[lindex [dict get $found $term] 1] ne $polarity} { error "$term is [lindex [dict get $found $term] 1], the gates take it $polarity" }
}

# Find the dispatch output's signals: the clock-gate enables of the output
# and skid registers, skid_valid's output, and the port's buffer, whose
# input a tie cell holds low
# Return the buffer tree below a net as {net polarity}, the net itself
# taking the polarity given
proc tree_nets {net polarity} {
    set nets [list [list $net $polarity]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(INV|BUF|HB)} $master]} continue
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set next [expr {[string match INV* $master] ? ($polarity eq "positive" ? "negative" : "positive") : $polarity}]
        lappend nets {*}[tree_nets [$output getNet] $next]
    }
    return $nets
}

# Return the buffer tree of a clock gate's enable as {net polarity}, from
# the net whose driver is no buffer, stopping unless every clock gate of the
# pattern sits on a positive net of it (the grade's repair buffered the
# output gate's enable into two nets)
proc gate_enable {pattern} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            dict set nets [[[$inst findITerm ENA] getNet] getName] 1
        }
    }
    if {![dict size $nets]} { error "no clock gate matches $pattern" }
    set root [$::block findNet [lindex [dict keys $nets] 0]]
    set polarity positive
    while {[set driver [$root getFirstOutput]] ne "NULL" && [regexp {^(INV|BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        if {[string match INV* [[[$driver getInst] getMaster] getName]]} { set polarity [expr {$polarity eq "positive" ? "negative" : "positive"}] }
        set root [[[$driver getInst] findITerm A] getNet]
    }
    set tree [tree_nets $root $polarity]
    foreach name [dict keys $nets] {
        if {[list [$::block findNet $name] positive] ni $tree} { error "the enable net $name of $pattern is no positive net of [$root getName]'s tree" }
    }
    return $tree
}
set output_enable [gate_enable u_dispatch.u_output_gate.u_cell*]
set skid_enable [gate_enable u_dispatch.u_skid_gate.u_cell*]
set skid_valid [output_net [register {^u_dispatch\.skid_valid\$}]]
set port [$block findBTerm {dsp_data[26]}]
set port_buffer [[[$port getNet] getFirstOutput] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} { error "dsp_data\[26\] is driven by [$port_buffer getName], no buffer" }
set port_input [[$port_buffer findITerm A] getNet]
set port_tie [[$port_input getFirstOutput] getInst]
if {![string match TIELO* [[$port_tie getMaster] getName]]} { error "the buffer of dsp_data\[26\] is driven by [$port_tie getName], no tie cell" }
puts "Output gate enable [[lindex $output_enable 0 0] getName] ([llength $output_enable] nets), skid gate enable [[lindex $skid_enable 0 0] getName] ([llength $skid_enable] nets), skid_valid [$skid_valid getName]"
puts "dsp_data\[26\]: buffer [$port_buffer getName] at [centre $port_buffer], tie [$port_tie getName]"

# Note each spare's clock arrival against the registers' mean, in ps
lassign [clock_arrivals clk] arrivals means
lassign [spare_instances] spare_gates spare_flops
proc offsets {inst} {
    set pin [$inst getName]/CLK
    if {![dict exists $::arrivals $pin]} { error "no clock arrival at $pin" }
    return [lmap corner {slow typical fast} { expr {[dict get $::arrivals $pin $corner] - [dict get $::means $corner]} }]
}

# Return the highest routing layer of a net's wire, by level
proc top_level {net} {
    set level 0
    foreach name [wire_layers $net] {
        set level [expr {max($level, [[[ord::get_db_tech] findLayer $name] getRoutingLevel])}]
    }
    return $level
}
set top_level [[[ord::get_db_tech] findLayer $fix_top_layer] getRoutingLevel]
set guide_level [[[ord::get_db_tech] findLayer $guide_top_layer] getRoutingLevel]

# Choose the output and skid flops nearest the port among those that lie
# within the bound at every corner, since a frozen tree cannot move a port
# register. Each flop's QN net is routed again, so a flop whose scan hop
# climbs above the change's layers is passed over.
proc nearest {instances point {exclude {}}} {
    set best {}
    foreach inst $instances {
        if {$inst in $exclude} continue
        set gap [distance [centre $inst] $point]
        if {![llength $best] || $gap < [lindex $best 1]} { set best [list $inst $gap] }
    }
    if {![llength $best]} { error "no spare left near $point" }
    return [lindex $best 0]
}
set low_flops [lmap inst $spare_flops { expr {[top_level [output_net $inst]] <= $top_level ? $inst : [continue]} }]
set bounded [lmap inst $low_flops {
    expr {[tcl::mathfunc::max {*}[lmap offset [offsets $inst] { expr {abs($offset)} }]] <= $flop_bound_ps ? $inst : [continue]}
}]
puts "Spare flops with scan hops up to $fix_top_layer: [llength $low_flops] of [llength $spare_flops], of them within $flop_bound_ps ps of the mean at every corner: [llength $bounded]"
set flops [dict create]
dict set flops output_bit [nearest $bounded [centre $port_buffer]]
if {!$trial} {
    dict set flops skid_bit [nearest $bounded [centre [dict get $flops output_bit]] [dict values $flops]]
}

# The flag's flop goes within 30 um of the error count, on its side
# nearest the output bit
set near_count [lmap inst $low_flops { expr {[distance [centre $inst] $count_centre] <= 30.0 ? $inst : [continue]} }]
if {![llength $near_count]} { error "no spare flop within 30 um of the error count" }
dict set flops overflow [nearest $near_count [centre [dict get $flops output_bit]] [dict values $flops]]
set used [dict values $flops]
set arrival_rows {}
dict for {role inst} $flops {
    lassign [offsets $inst] slow typical fast
    lappend arrival_rows [format "%-10s %-18s %+7.1f %+7.1f %+7.1f" $role [$inst getName] $slow $typical $fast]
}

# Tap a tree where a pin of it lies nearest a place: an inverter on a
# negative net, a buffer on a positive one, so that the tap is positive
proc tree_tap {tree place} {
    set best {}
    foreach item $tree {
        lassign $item net polarity
        foreach iterm [$net getITerms] {
            set gap [distance [centre [$iterm getInst]] $place]
            if {![llength $best] || $gap < [lindex $best 2]} { set best [list $net [expr {$polarity eq "negative" ? "inv" : "buf"}] $gap [centre [$iterm getInst]]] }
        }
    }
    puts "Tapping [[lindex $best 0] getName] with a[expr {[lindex $best 1] eq "inv" ? "n inverter" : " buffer"}] at [lindex $best 3]"
    return [list [lindex $best 0] [lindex $best 1] [lindex $best 3]]
}
set output_place [centre [dict get $flops output_bit]]
lassign [tree_tap [tree_nets $skid_valid negative] $output_place] skid_valid_net skid_valid_type skid_valid_place
lassign [tree_tap $output_enable $output_place] output_enable_net output_enable_type output_enable_place
if {!$trial} {
    set skid_place [centre [dict get $flops skid_bit]]
    lassign [tree_tap $skid_enable $skid_place] skid_enable_net skid_enable_type skid_enable_place
}

# The new logic: name, spare type, inputs as {pin signal}, output signal,
# and the place that it goes near. A signal is a net found above, a flop's
# QN (role_n) or a new net. The output bit loads the skid bit while the skid
# register holds a dispatch, as the RTL's output register does.
set overflow_place [centre [dict get $flops overflow]]
set signals [dict create \
    count_full [lindex [dict get $found count_full] 0] \
    lookup_double_n [lindex [dict get $found lookup_double] 0] \
    count_keep [lindex [dict get $found count_keep] 0] \
    output_enable $output_enable_net \
    skid_valid_tree $skid_valid_net \
    port_input $port_input]
dict for {role inst} $flops { dict set signals ${role}_n [output_net $inst] }
set logic [list \
    lookup_double inv {A lookup_double_n} lookup_double $overflow_place \
    overflow_set_n nand2 {A lookup_double B count_full} overflow_set_n $overflow_place \
    count_clear inv {A count_keep} count_clear $overflow_place \
    overflow_next aoi22 {A1 overflow_n A2 overflow_set_n B1 count_clear B2 count_clear} overflow:D $overflow_place \
    output_enable_tap $output_enable_type {A output_enable} output_enable_tap $output_enable_place \
    output_enable_n inv {A output_enable_tap} output_enable_n $output_place \
    skid_valid_tap $skid_valid_type {A skid_valid_tree} skid_valid_tap $skid_valid_place]
if {$trial} {
    lappend logic output_select nor2 {A skid_valid_tap B overflow_n} output_select $output_place
} else {
    dict set signals skid_enable $skid_enable_net
    lappend logic \
        skid_valid_local_n inv {A skid_valid_tap} skid_valid_local_n $output_place \
        skid_enable_tap $skid_enable_type {A skid_enable} skid_enable_tap $skid_enable_place \
        skid_enable_n inv {A skid_enable_tap} skid_enable_n $skid_place \
        skid_next aoi22 {A1 skid_enable_tap A2 overflow_n B1 skid_enable_n B2 skid_bit_n} skid_bit:D $skid_place \
        output_select aoi22 {A1 skid_valid_tap A2 skid_bit_n B1 skid_valid_local_n B2 overflow_n} output_select $output_place
}
lappend logic \
    output_select_n inv {A output_select} output_select_n $output_place \
    output_next aoi22 {A1 output_enable_tap A2 output_select_n B1 output_enable_n B2 output_bit_n} output_bit:D $output_place \
    port_driver inv {A output_bit_n} port_input [centre $port_buffer]

# Choose each gate's spare, nearest its place
set chosen {}
foreach {name type inputs output place} $logic {
    set pool [lmap inst $spare_gates { expr {[string match *_$type [regsub {_[0-9]$} [$inst getName] ""]] ? $inst : [continue]} }]
    set inst [nearest $pool $place $used]
    lappend used $inst
    dict set chosen $name $inst
}

# Watch the changes from here on, for the global router
set_routing_layers -signal $min_routing_layer-$fix_top_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$fix_top_layer $routing_adjustment
global_route -start_incremental

# Take each used spare's pins off its cluster's tie net, and the port
# buffer's input off its tie cell, noting the nets whose pins change
set touched {}
foreach inst $used {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_tie_net [$net getName]]} {
            dict set touched [$net getName] 1
            $iterm disconnect
        }
    }
}
[$port_tie findITerm L] disconnect
dict set touched [$port_input getName] 1

# Connect the logic, making its new nets
proc signal_net {signal} {
    if {[dict exists $::signals $signal]} { return [dict get $::signals $signal] }
    set net [odb::dbNet_create $::block error_overflow_$signal]
    dict set ::signals $signal $net
    return $net
}
foreach {name type inputs output place} $logic {
    set inst [dict get $chosen $name]
    foreach {pin signal} $inputs {
        set net [signal_net $signal]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    set output_pin [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {[string match *:D $output]} {
        set net [signal_net [lindex [split $output :] 0]_d]
        [[dict get $flops [lindex [split $output :] 0]] findITerm D] connect $net
    } else {
        set net [signal_net $output]
    }
    $output_pin connect $net
    dict set touched [$net getName] 1
}

# Note the layers of the old wires, then take up the wires of every net
# whose pins changed, for the reroute stage
set old_layers {}
# Route again with them the held nets that eco/fix_release.txt names for
# this level. The reroute stage holds every other wire as special wiring,
# to which the router keeps no corner spacing, and its blockage over such an
# error can close the only access to a tie pin (trial: spare_12_5_tie_net
# against _26352_ on M2 in every pass), so such a neighbour is routed with
# the changed nets. A clock net is never released.
# Return a wire's shapes as guides {layer x1 y1 x2 y2}, on whole gcells.
# The global router's incremental mode gives guides only to a net whose pins
# changed (trial: none for the released net, which detailed routing then
# left without a wire), so a released net is guided along its old wire.
set gcell_grid [$block getGCellGrid]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
proc gcell_span {lines low high} {
    set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
    set first [lindex $lines 0]
    set last $first
    foreach line $lines {
        if {$line <= $low} { set first $line }
        if {$line <= max($low, $high - 1)} { set last $line }
    }
    return [list $first [expr {$last + $step}]]
}
proc guide_box {layer x1 y1 x2 y2} {
    lassign [gcell_span $::grid_x [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]] gx1 gx2
    lassign [gcell_span $::grid_y [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]] gy1 gy2
    return [list $layer $gx1 $gy1 $gx2 $gy2]
}
proc wire_guides {net} {
    set guides {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    $::decoder begin $wire
    set previous {}
    set layer {}
    while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
                set previous {}
                set layer [[$::decoder getLayer] getName]
            } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$::decoder getPoint] : [$::decoder getPoint_ext]}] 0 1]
                if {[llength $previous]} { lappend guides [guide_box $layer {*}$previous {*}$point] }
                lappend guides [guide_box $layer {*}$point {*}$point]
                set previous $point
            } $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$::decoder getVia] : [$::decoder getTechVia]}]
                foreach side [list [$via getBottomLayer] [$via getTopLayer]] {
                    lappend guides [guide_box [$side getName] {*}$previous {*}$previous]
                }
                set layer [[$via getTopLayer] getName]
            }
    }
    return [lsort -unique $guides]
}

set released {}
set handle [open $root/eco/fix_release.txt]
foreach line [split [read $handle] \n] {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
    lassign $line level name
    if {$level ne $::env(FIX_LEVEL)} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco/fix_release.txt names $name, no net of $::env(FIX_LEVEL)" }
    if {[$net getSigType] eq "CLOCK" || [string match clknet* $name]} { error "eco/fix_release.txt names the clock net $name" }
    puts "Routing the held net $name again with the change"
    dict set touched $name 1
    dict set released $name [wire_guides $net]
}
close $handle
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    dict set touched $name [wire_layers $net]
    foreach layer [dict get $touched $name] { dict set old_layers $layer 1 }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Guide the released nets along their old wires
set tech [ord::get_db_tech]
dict for {name guides} $released {
    set net [$block findNet $name]
    foreach guide $guides {
        lassign $guide layer x1 y1 x2 y2
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
}

# The incremental global router keeps the block's layers, not those set
# above (trial: a changed net's guides on M6), so fold each guide above the
# guides' top layer down by two levels at a time, onto the layer of the
# same direction
proc folded {layer} {
    set level [$layer getRoutingLevel]
    if {$level <= $::guide_level} { return $layer }
    set level [expr {$level - 2 * int(ceil(($level - $::guide_level) / 2.0))}]
    foreach candidate [$::tech getLayers] {
        if {[$candidate getRoutingLevel] == $level && [$candidate getType] eq "ROUTING"} { return $candidate }
    }
    error "no routing layer at level $level"
}
set folds 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set moves {}
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] <= $guide_level} continue
        set via [$guide getViaLayer]
        lappend moves [list [folded [$guide getLayer]] [folded [expr {$via eq "NULL" ? [$guide getLayer] : $via}]] [$guide getBox]]
        odb::dbGuide_destroy $guide
    }
    foreach move $moves {
        lassign $move layer via box
        odb::dbGuide_create $net $layer $via [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
        incr folds
    }
}
puts "Guides folded to $guide_top_layer and below: $folds"

# Every released net must have guides
foreach name [dict keys $released] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} { error "net $name has no guides" }
}

# Write the spares used, and the changed nets with the layers of their old wires
set listing [open $stage_dir/spares_used.txt w]
puts $listing "# Spares that the error overflow change uses: instance role"
dict for {role inst} $flops { puts $listing "[$inst getName] $role" }
dict for {name inst} $chosen { puts $listing "[$inst getName] $name" }
close $listing
set listing [open $stage_dir/nets_changed.txt w]
puts $listing "# Nets whose pins the change altered, rerouted, with the layers of their old wires"
foreach name [lsort [dict keys $touched]] { puts $listing "$name [lsort -dictionary [dict get $touched $name]]" }
puts $listing "# Layers of their wires in the start database: [lsort -dictionary [dict keys $old_layers]]"
close $listing

# Report the spares, their places and the distance to their loads
set report [open $reports/change.rpt w]
proc line {text} {
    puts $text
    puts $::report $text
}
line "Error overflow change[expr {$trial ? ", trial (flag and output bit)" : ""}] on $start"
line ""
line "Terms of the error count"
dict for {term item} $found { line [format "  %-13s %s (%s)" $term [[lindex $item 0] getName] [lindex $item 1]] }
line ""
line "Flops and their clock arrival against the registers' mean, ps (bound $port_skew_ps, chosen within $flop_bound_ps)"
line [format "  %-10s %-18s %7s %7s %7s" role spare SS TT FF]
foreach row $arrival_rows { line "  $row" }
line ""
line "Spares used, with the farthest load of each output"
line [format "  %-20s %-18s %-12s %16s %10s" role spare cell place "load um"]
foreach {role inst} [concat $flops $chosen] {
    set output_pin [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set far 0
    foreach iterm [[$output_pin getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set far [expr {max($far, [distance [centre $inst] [centre [$iterm getInst]]])}]
    }
    foreach bterm [[$output_pin getNet] getBTerms] { set far [expr {max($far, [distance [centre $inst] [list [um [[$bterm getBBox] xMin]] [um [[$bterm getBBox] yMin]]]])}] }
    lassign [centre $inst] x y
    line [format "  %-20s %-18s %-12s %16s %10.1f" $role [$inst getName] [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] ""] [format "(%.1f, %.1f)" $x $y] $far]
}
line ""
line "Nets changed: [dict size $touched], their old wires on [lsort -dictionary [dict keys $old_layers]]"

close $report

# Connect the supplies and save
global_connect
check_supplies
save final
