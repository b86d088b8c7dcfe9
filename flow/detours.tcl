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
    report_check_types -max_slew -violators > $file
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
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend iterms $iterm
        }
    }
    close $channel
    return $iterms
}

# Inserts the buffers; returns the new instances. The routed path must
# run at least ratio times the pin box's half perimeter for a buffer.
proc buffer_detoured_nets {block master ratio report} {
    set inserted {}
    set index 0
    foreach iterm [slew_violating_iterms [file join $::reports detours_slew.txt]] {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            puts $report "[$iterm getName]: no driver, left"
            continue
        }
        set from [iterm_centre $driver]
        set to [iterm_centre $iterm]
        set path [routed_path [wire_segments $net] $from $to]
        if {![llength $path]} {
            puts $report "[$iterm getName]: no routed path, left"
            continue
        }
        set length [lindex $path end 2]
        set box [$net getTermBBox]
        set half_perimeter [expr {[$box dx] + [$box dy]}]
        if {$length < $ratio * $half_perimeter} {
            puts $report [format "%s: routed %.1f um for a %.1f um pin box, left" \
                [$iterm getName] [expr {$length / 1000.0}] [expr {$half_perimeter / 1000.0}]]
            continue
        }
        lassign [point_along $path [expr {$length / 2.0}]] x y
        set name "detour_buffer_$index"
        incr index
        set buffer [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block "${name}_net"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        $iterm disconnect
        $iterm connect $out
        [$buffer findITerm Y] connect $out
        lappend inserted $buffer
        puts $report [format "%s: routed %.1f um for a %.1f um pin box; %s at (%.2f, %.2f)" \
            [$iterm getName] [expr {$length / 1000.0}] [expr {$half_perimeter / 1000.0}] $name \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    return $inserted
}

# The whole step on a routed database with its extracted wires read: the
# buffers, their placement with every other cell held, and a route of the
# nets they change. Returns the number of buffers.
proc fix_detours {block ratio report} {
    remove_fillers
    global_route -start_incremental
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::primary_vt]
    set new [buffer_detoured_nets $block $master $ratio $report]
    puts "Detours: [llength $new] buffers"
    if {![llength $new]} {
        global_route -end_incremental -allow_congestion
        place_fill
        return 0
    }
    set touched {}
    foreach inst $new {
        dict set touched [[[$inst findITerm A] getNet] getName] 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -allow_congestion
    # The nets that lost a load keep their guides; their wires are drawn
    # again, and the buffers' new nets have none yet
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    place_fill
    global_connect
    # The route of the touched nets stopped twice in pass-9 with DRT-1231
    # on a scan enable pin 73 um from the nearest new buffer
    # (u_fft_input/entry_data[0][49]_reg/SE), as pass-2 and pass-3's ECOs
    # did. Every wire routed again in the same session as the fallback
    # left 210 router violations after 24 iterations, where the ECO's own
    # full route had left 6 (runs/pass-9.rst, section 2), so a stop is
    # passed up and the ECO's database stands.
    detailed_route \
        -output_drc $::reports/eco_detours_drc.rpt \
        -droute_end_iter $::env(ROUTE_END_ITER) \
        -verbose 1
    puts $report [format "Router violations  %d after the detour buffers' route" [detailed_route_num_drvs]]
    return [llength $new]
}
