# ------------------------------------------------------------------
# detours.tcl  Buffers on the routed path of nets that the router took
#              far around their pin box
# ------------------------------------------------------------------
# The repairs size and buffer a net on its pins' Steiner tree, so a net
# that the router takes around a slot stack keeps a wire several times
# its pin box, and its far end misses the slew limit. Pass-8's worst miss
# (621 ps at SS) was the far end of 249.7 um of wire between pins 39.1 um
# apart, and slew repair on the extracted wires found 41 misses and
# inserted 3 buffers. Here the routed wire itself is read: for each load
# pin over the limit, a buffer goes where the routed path from the driver
# is half its length, and drives that load.

# Segments of a routed net as {x0 y0 x1 y1} in database units, all layers
# taken together; vias join segments at shared points.
proc wire_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] && $last ne $point} {
                lappend segments [concat $last $point]
            }
            set last $point
        }
    }
    return $segments
}

# Shortest path along the segments from one point to another: the points
# of the path, each with its distance from the start. Segment ends and
# points where an end meets another segment are the graph's nodes.
proc routed_path {segments from to} {
    # Nodes: every segment end; a segment is split where another's end
    # lies on it
    set ends {}
    foreach s $segments {
        lassign $s x0 y0 x1 y1
        dict set ends "$x0 $y0" 1
        dict set ends "$x1 $y1" 1
    }
    set adjacency {}
    foreach s $segments {
        lassign $s x0 y0 x1 y1
        set on [list [list $x0 $y0] [list $x1 $y1]]
        foreach point [dict keys $ends] {
            lassign $point px py
            if {($x0 == $x1 && $px == $x0 && $py > min($y0, $y1) && $py < max($y0, $y1))
                || ($y0 == $y1 && $py == $y0 && $px > min($x0, $x1) && $px < max($x0, $x1))} {
                lappend on $point
            }
        }
        if {$x0 == $x1} {
            set on [lsort -integer -index 1 $on]
        } else {
            set on [lsort -integer -index 0 $on]
        }
        for {set i 1} {$i < [llength $on]} {incr i} {
            set a [lindex $on [expr {$i - 1}]]
            set b [lindex $on $i]
            set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            dict lappend adjacency $a [list $b $length]
            dict lappend adjacency $b [list $a $length]
        }
    }
    if {![dict size $adjacency]} {
        return {}
    }
    # The graph's nodes nearest to the two pins
    set start [nearest_node [dict keys $adjacency] $from]
    set goal  [nearest_node [dict keys $adjacency] $to]
    # Dijkstra on a small graph: a linear scan of the open set
    set distance [dict create $start 0]
    set previous {}
    set open [list $start]
    set done {}
    while {[llength $open]} {
        set best {}
        foreach node $open {
            if {$best eq {} || [dict get $distance $node] < [dict get $distance $best]} {
                set best $node
            }
        }
        set open [lsearch -all -inline -not -exact $open $best]
        dict set done $best 1
        if {$best eq $goal} {
            break
        }
        foreach edge [dict get $adjacency $best] {
            lassign $edge next length
            if {[dict exists $done $next]} {
                continue
            }
            set d [expr {[dict get $distance $best] + $length}]
            if {![dict exists $distance $next] || $d < [dict get $distance $next]} {
                if {![dict exists $distance $next]} {
                    lappend open $next
                }
                dict set distance $next $d
                dict set previous $next $best
            }
        }
    }
    if {![dict exists $distance $goal]} {
        return {}
    }
    set path {}
    set node $goal
    while {1} {
        set path [linsert $path 0 [list {*}$node [dict get $distance $node]]]
        if {![dict exists $previous $node]} {
            break
        }
        set node [dict get $previous $node]
    }
    return $path
}

proc nearest_node {nodes point} {
    lassign $point x y
    set best {}
    set best_d 0
    foreach node $nodes {
        set d [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
        if {$best eq {} || $d < $best_d} {
            set best $node
            set best_d $d
        }
    }
    return $best
}

# The point at a given distance along a path of {x y distance}
proc point_along {path target} {
    set previous [lindex $path 0]
    foreach point $path {
        lassign $point x y d
        if {$d >= $target} {
            lassign $previous px py pd
            if {$d == $pd} {
                return [list $x $y]
            }
            set t [expr {($target - $pd) / double($d - $pd)}]
            return [list [expr {round($px + $t * ($x - $px))}] [expr {round($py + $t * ($y - $py))}]]
        }
        set previous $point
    }
    return [lrange [lindex $path end] 0 1]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Load pins over the slew limit, from the checker's report, as database
# terminals
proc slew_violating_iterms {file} {
    # The selection takes pins over ECO_DETOUR_SLEW_PS, under the kit's
    # 320 ps (its default_max_transition, the sign-off's bar), and the
    # checks after it go back to a design limit of 320 ps, which the
    # stage also sets before its first count: pass-11 run 3 left one pin
    # that the flow had at 315.4 ps on the ECO's database and the sign-off
    # at 351 ps (u_pilot_tracker/digits_i[11]_reg/D)
    set_max_transition $::env(ECO_DETOUR_SLEW_PS) [current_design]
    report_check_types -max_slew -violators > $file
    set_max_transition 320 [current_design]
    set iterms {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {![llength $pin]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        # Load pins only: pass-11 run 2 moved 13 nets' drivers, whose own
        # output slew was over, onto their buffers' outputs, and left the
        # buffers' inputs undriven (structure, equivalence and the power
        # workload failed in its sign-off)
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
            lappend iterms $iterm
        }
    }
    close $channel
    return $iterms
}

# Inserts the buffers; returns the new instances. The slew misses are
# taken net by net: a net's missing loads share one buffer if the longest
# routed path to them runs at least ratio times the net's pin box half
# perimeter. The buffer goes where that longest routed path from the
# driver is half its length, and drives the net's missing loads. Pass-9's
# first detour run gave each slew pin its own buffer and left 11 of one
# net's loads, 1.4 times its pin box away, unbuffered.
proc buffer_detoured_nets {block master ratio report} {
    set groups {}
    foreach iterm [slew_violating_iterms [file join $::reports detours_slew.txt]] {
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    set inserted {}
    set index 0
    dict for {key pins} $groups {
        set net [[lindex $pins 0] getNet]
        set names [lmap iterm $pins {$iterm getName}]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            puts $report "[join $names {, }]: no driver, left"
            continue
        }
        set segments [wire_segments $net]
        set from [iterm_centre $driver]
        set longest {}
        foreach iterm $pins {
            set path [routed_path $segments $from [iterm_centre $iterm]]
            if {[llength $path] && ($longest eq {} || [lindex $path end 2] > [lindex $longest end 2])} {
                set longest $path
            }
        }
        if {![llength $longest]} {
            puts $report "[join $names {, }]: no routed path, left"
            continue
        }
        set length [lindex $longest end 2]
        set box [$net getTermBBox]
        set half_perimeter [expr {[$box dx] + [$box dy]}]
        set pin_count [llength [$net getITerms]]
        set figures [format "routed %.1f um for a %.1f um pin box, %d pins" \
            [expr {$length / 1000.0}] [expr {$half_perimeter / 1000.0}] $pin_count]
        if {$length < $ratio * $half_perimeter} {
            puts $report "[join $names {, }]: $figures, left"
            continue
        }
        lassign [point_along $longest [expr {$length / 2.0}]] x y
        set name "detour_buffer_$index"
        incr index
        set buffer [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block "${name}_net"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $out
        }
        [$buffer findITerm Y] connect $out
        lappend inserted $buffer
        puts $report [format "%s: %s; %s at (%.2f, %.2f)" [join $names {, }] $figures \
            $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    return $inserted
}

# Signal nets named in a router marker report (the sources of each
# marker), supplies left out
proc marker_nets {file} {
    set nets {}
    if {![file exists $file]} {
        return $nets
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {![string match "*srcs:*" $line]} {
            continue
        }
        # Names keep the report's escapes, as the database holds them
        foreach {source name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS} && $name ni $nets} {
                lappend nets $name
            }
        }
    }
    close $channel
    return $nets
}

proc destroy_wire {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        return 0
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy $wire
    return 1
}

# Cells whose nets are routed again from the start, one name a line: the
# cells at which an earlier run of the stage stopped with DRT-1231
proc access_cells {file} {
    set cells {}
    if {[file exists $file]} {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[string trim $line] ne ""} {
                lappend cells [string trim $line]
            }
        }
        close $channel
    }
    return $cells
}

# Destroys the wires of every signal net on a cell; returns their names
proc destroy_cell_wires {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [destroy_wire $block [$net getName]]} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Detailed route of the nets without wires. On a reloaded routed database
# the router can stop with DRT-1231 (a pin without access point) on a pin
# of nets it did not touch: pass-9's ECO database, loaded and routed with
# no change, stopped so at u_fft_input/entry_data[0][49]_reg/SE in its
# first optimization iteration (runs/pass-9.rst, section 3.2). With the
# wires of that cell's nets destroyed before the route, the route passed
# (runs/pass-10.rst, section 1.1); a second route in the same session
# after the stop stayed at 214 violations for 13 iterations. So a stop
# returns the stopped pin's cell, for a new run of the stage that
# destroys its nets' wires before the route; a route that ends returns "".
proc route_open_nets {block drc_file log_file} {
    set failed [catch {
        tee -file $log_file [list detailed_route -output_drc $drc_file \
            -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1]
    } message]
    if {!$failed} {
        return ""
    }
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        error $message
    }
    return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

# Master and place of every instance and the pins of every signal net,
# to find what the stage's edits touched. The place counts: a new cell
# can take the name of one that an edit removed (the delay cells of a
# clock leaf, named by their leaf and a serial).
# A master's name without its threshold flavour: a flavour swap keeps the
# cell's footprint, pins and wires (flow/leakage.tcl), so the cell is
# neither placed nor routed again for it
proc footprint {master} {
    regsub {_75t_(SL|L|R)$} [$master getName] {}
}

proc detour_snapshot {block} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names [lmap iterm [$net getITerms] {$iterm getName}]
        dict set pins [$net getName] [lsort $names]
    }
    list $masters $pins
}

# Instances that are new or changed their footprint or place since the
# snapshot, and the signal nets that are new, changed their pins, or
# touch such an instance
proc detour_changes {block snapshot} {
    lassign $snapshot masters pins
    set moved {}
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]
            || [dict get $masters $name] ne [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]} {
            lappend moved $inst
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $pins $name]
            || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
            dict set touched $name 1
        }
    }
    list $moved [dict keys $touched]
}

# The whole step on a routed database with its extracted wires read, in
# this order: the port registers' clock (delay cells off late leaves,
# early leaves delayed, late leaves' drivers split), clock nets with slow
# register clock pins split, hold buffers that only cost setup,
# copies of far port-fed gate enables, hold repair, and the buffers on
# detoured nets. The new and changed cells are placed with every other
# cell held, and the nets they touch and the nets at the ECO's router
# markers are routed again. Returns the number of new and changed cells,
# the number of marker nets, the cell at which the route stopped (or
# ""), and the number of nets drawn again.
proc fix_detours {block ratio report drc_file {steps all}} {
    set tag [expr {$steps eq "clock" ? "leaves" : "detours"}]
    set route_drc [expr {$steps eq "clock" ? "leaves_drc.rpt" : "eco_detours_drc.rpt"}]
    remove_fillers
    global_route -start_incremental
    set snapshot [detour_snapshot $block]
    set high $::env(ECO_PORT_CLOCK_HIGH_PS)
    set low $::env(ECO_PORT_CLOCK_LOW_PS)
    # Clock nets slow at any load are split first, so that the leaves
    # below them are timed and trimmed behind the copies (flow/port_clock.tcl,
    # ECO_CLOCK_NET_SLEW_PS)
    if {$::env(ECO_CLOCK_NET_SLEW_PS) > 0} {
        set split [split_slow_clock_pins $block $::env(ECO_CLOCK_NET_SLEW_PS) $::env(ECO_PORT_CLOCK_SPLIT) $report all]
        puts "Detours: $split slow clock nets split"
    }
    # Port register leaves later than the bound lose delay cells
    # (flow/port_clock.tcl)
    if {$high > 0} {
        # Late gates without port registers first, in both passes
        # (ECO_GATE_ADVANCE)
        if {$::env(ECO_GATE_ADVANCE)} {
            set gates [advance_late_gates $block $high $low $report]
            puts "Detours: $gates late clock gates advanced"
        }
        lassign [trim_port_leaves $block $high $low $report] trimmed nets
        puts "Detours: $trimmed clock delay cells removed in front of port register leaves"
        # Early leaves are delayed before the split, whose copies' new
        # nets have no wires yet: after the split, pass-12's entry leaves
        # looked 40 ps early, took delay cells, and stood 54 to 75 ps late
        # once routed
        # In the second pass, on extracted wires, every late leaf of clk
        # loses its delay cells too (ECO_CLOCK_TRIM_ALL)
        if {$steps ne "clock" && $::env(ECO_CLOCK_TRIM_ALL)} {
            lassign [trim_port_leaves $block $high $low $report all] trimmed_all nets_all
            puts "Detours: $trimmed_all clock delay cells removed in front of late leaves"
        }
        set delayed [delay_early_leaves $block $high $low $::env(CLOCK_DELAY_CELL) $report]
        puts "Detours: $delayed early port leaves delayed"
        if {$::env(ECO_PORT_CLOCK_SPLIT) > 0} {
            set copies [split_late_drivers $block $high $::env(ECO_PORT_CLOCK_SPLIT) $report]
            puts "Detours: $copies copies of late leaves' drivers"
        }
        lassign [port_spread $block] early late
        puts $report [format "Port registers after the clock edits: %+.1f/%+.1f ps from the mean of clk (no wires on new nets)" $early $late]
    }
    # Register clock pin slew (flow/port_clock.tcl)
    if {$::env(ECO_CLOCK_PIN_SLEW_PS) > 0} {
        set split [split_slow_clock_pins $block $::env(ECO_CLOCK_PIN_SLEW_PS) $::env(ECO_CLOCK_PIN_GROUP) $report]
        puts "Detours: $split clock nets split for clock pin slew"
    }
    # The rest in the second pass only
    if {$steps eq "clock"} {
        return [route_detour_changes $block $snapshot {} $report $tag $route_drc]
    }
    # Hold buffers on paths that now miss setup, where their hold slack
    # allows and until their delay covers the miss and SETUP_MARGIN_PS
    # (flow/hold_trim.tcl): the clock edits above move port
    # registers' clocks earlier, and pass-12's hold repairs had put up to
    # 14 buffers (about 650 ps at SS) on FFT data inputs ahead of entry
    # registers whose clock was late; its detour stage took the clocks
    # earlier and left the buffers, and setup went from -97.3 to -151.5 ps
    if {$::env(ECO_DETOUR_HOLD_TRIM)} {
        set trim_report [open $::reports/detours_hold_trim.txt w]
        set trimmed [trim_hold_buffers $::env(ECO_HOLD_MARGIN_PS) 0.6 $::reports/detours_trim_paths.txt $trim_report \
            $::env(SETUP_MARGIN_PS)]
        close $trim_report
        puts $report "Hold buffers removed from paths that miss setup: $trimmed (detours_hold_trim.txt)"
        puts "Detours: $trimmed hold buffers removed from paths that miss setup"
    }
    # Port-fed gate enables far from their gates get a copy of their last
    # logic cell beside the gate (flow/enables.tcl)
    if {$::env(ECO_LOCAL_ENABLES_UM) > 0} {
        set copies [localize_port_enables $block $::env(ECO_LOCAL_ENABLES_UM) $report]
        puts $report "Enable copies: $copies"
        puts "Detours: $copies enable copies"
    }
    # Hold misses first by flavour alone, which places and routes nothing
    # (flow/final_timing.tcl, ECO_DETOUR_HOLD_FLAVOURS): on pass-12's routed
    # database the hold repair here put 755 buffers on 289 endpoints, and
    # the route of the stage's 1,835 nets was left at 2,548 violations
    # after 18 iterations
    if {$::env(ECO_DETOUR_HOLD) && $::env(ECO_DETOUR_HOLD_FLAVOURS)} {
        set swapped {}
        slower_for_hold $::env(FINAL_SETUP_MARGIN_PS) $::env(ECO_DETOUR_HOLD_MARGIN_PS) \
            [clock_network_cells $block] $::reports/detours_hold_paths.txt swapped $report
        set flavours 0
        dict for {name entry} $swapped {
            lassign $entry inst master
            if {[[$inst getMaster] getName] ne $master} {
                incr flavours
            }
        }
        puts $report "Cells one flavour slower for hold: $flavours"
        puts "Detours: $flavours cells one flavour slower for hold"
    }
    # Hold repair with a small margin, after the edits above
    if {$::env(ECO_DETOUR_HOLD)} {
        set hold_before [llength [$block getInsts]]
        repair_timing -hold -hold_margin $::env(ECO_DETOUR_HOLD_MARGIN_PS) \
            -setup_margin $::env(HOLD_SETUP_MARGIN_PS) -max_buffer_percent 2 -verbose
        puts $report "Hold repair at a $::env(ECO_DETOUR_HOLD_MARGIN_PS) ps margin: [expr {[llength [$block getInsts]] - $hold_before}] cells more"
    }
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::primary_vt]
    set buffers [buffer_detoured_nets $block $master $ratio $report]
    puts "Detours: [llength $buffers] buffers"
    return [route_detour_changes $block $snapshot [marker_nets $drc_file] $report $tag $route_drc]
}

# Places the new and changed cells with every other cell held and routes
# the nets they touch and the marker nets again
proc route_detour_changes {block snapshot markers report tag route_drc} {
    lassign [detour_changes $block $snapshot] new touched
    puts $report "Cells new or changed: [llength $new]; nets touched: [llength $touched]"
    if {[llength $new]} {
        set held {}
        foreach inst [$block getInsts] {
            if {[lsearch -exact $new $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        # Free sites beside each new or changed cell (ECO_DETOUR_PAD_SITES),
        # for this placement only: the padding is the placer's, held in
        # this session and not in the database
        set pad $::env(ECO_DETOUR_PAD_SITES)
        if {$pad > 0} {
            foreach inst $new {
                dpl::set_padding_inst $inst $pad $pad
            }
        }
        detailed_placement
        if {$pad > 0} {
            foreach inst $new {
                dpl::set_padding_inst $inst 0 0
            }
        }
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental -allow_congestion
    # The touched nets and the nets at the ECO's markers are drawn again
    # on the incremental route's guides. Pass-9's ECO left 6 markers on
    # nets that the route stage had routed clean; drawn again alone, they
    # left 5 (runs/pass-10.rst).
    puts $report "Nets at the ECO's markers, routed again: [join $markers {, }]"
    foreach name [concat $touched $markers] {
        destroy_wire $block $name
    }
    if {![llength $new] && ![llength $markers] && ![llength $touched]} {
        place_fill
        return {0 0 "" 0}
    }
    # The cells at which earlier runs of the stage stopped
    foreach cell [access_cells $::reports/detours_access.txt] {
        puts $report "Routed again from the start for $cell: [join [destroy_cell_wires $block $cell] {, }]"
    }
    place_fill
    global_connect
    set stopped [route_open_nets $block $::reports/$route_drc $::reports/${tag}_route.log]
    if {$stopped eq ""} {
        puts $report [format "Router violations  %d after the detour buffers' route" [detailed_route_num_drvs]]
    }
    # Markers left by that route: their signal nets are drawn again from
    # the start, in up to ECO_DETOUR_REROUTES more routes. Pass-12's
    # detour route left one short of a signal wire with VSS on M4 after
    # 24 iterations, and its guard refused the stage for it.
    for {set round 1} {$stopped eq "" && $round <= $::env(ECO_DETOUR_REROUTES)
                       && [detailed_route_num_drvs] > 0} {incr round} {
        set left [marker_nets $::reports/$route_drc]
        if {![llength $left]} {
            break
        }
        file copy -force $::reports/$route_drc $::reports/${tag}_drc_$round.rpt
        foreach name $left {
            destroy_wire $block $name
        }
        puts $report "Markers left, nets routed again (round $round): [join $left {, }]"
        set stopped [route_open_nets $block $::reports/$route_drc $::reports/${tag}_route_$round.log]
        if {$stopped eq ""} {
            puts $report [format "Router violations  %d after route round %d" [detailed_route_num_drvs] $round]
        }
    }
    return [list [llength $new] [llength $markers] $stopped [llength $touched]]
}

# Signal nets with loads and no driver, or with more than one driver
# (output pins of cells and input ports count as drivers). Pass-11 run 2's
# buffers left 13 of each, which its guard did not read and the sign-off
# found in structure, equivalence and gate-level simulation.
proc driver_faults {block} {
    set faults {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
            lappend faults [format "%s (%d drivers, %d loads)" [$net getName] $drivers $loads]
        }
    }
    return $faults
}
