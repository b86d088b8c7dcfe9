# ------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, pin, layer and scan targets
# ------------------------------------------------------------------

source [file join [file dirname [info script]] scan.tcl]

set results    $::env(FLOW_BUILD)/results
set placed     [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "3_place.odb"}]
set failures   0

# Limits of the specification
set utilization_target 53.0
set utilization_band   3.0
set channel_minimum    10.0
set top_signal_layer   M7

proc report {name passed detail} {
    puts [format "%s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc polygon_area {polygon} {
    set points [$polygon getPoints]
    set count [$points size]
    set sum 0.0
    for {set index 0} {$index < $count} {incr index} {
        set here [$points get $index]
        set next [$points get [expr {($index + 1) % $count}]]
        set sum [expr {$sum + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
    }
    expr {abs($sum) / 2.0}
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ------------------------------------------------------------------
# Utilization at the floorplan stage
# ------------------------------------------------------------------
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $results/2_floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set track_pitch [expr {round(0.048 * $dbu)}]

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area   [polygon_area [$block getCoreAreaPolygon]]
set utilization [expr {100.0 * $used / $core_area}]
report utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
    [format "%.1f%% of the notched core (%.0f um2), target %.0f +- %.0f" \
        $utilization [expr {$core_area / $dbu / $dbu}] $utilization_target $utilization_band]

# ------------------------------------------------------------------
# Placed database
# ------------------------------------------------------------------
set database [odb::dbDatabase_create]
odb::read_db $database $results/$placed
set block [[$database getChip] getBlock]
set tech  [$database getTech]
puts "CHECK $results/$placed"

set core [box_of [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set die [box_of [$block getDieArea]]

# The notch is the part of the bounding box that a polygon leaves out at
# the top right. Its inner corner is the one vertex of the polygon that
# lies on neither bounding line.
proc inner_corner {polygon} {
    set points [$polygon getPoints]
    set box [$polygon getEnclosingRect]
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        set x [$point getX]
        set y [$point getY]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return [list $x $y]
        }
    }
    return {}
}

set corner [inner_corner [$block getCoreAreaPolygon]]
set die_corner [inner_corner [$block getDieAreaPolygon]]
report notch [expr {[llength $corner] && [llength $die_corner]}] \
    [format "inner corner of the die at %s um" [lmap value $die_corner {um $value}]]
lassign $corner notch_x notch_y
lassign $die_corner die_notch_x die_notch_y
set notch [list $notch_x $notch_y [lindex $die 2] [lindex $die 3]]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set path [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[regexp {u_symbol_store/g_slot\[(\d+)\][./](u_wide|u_narrow)/u_macro$} $path -> slot part]} {
        set role "slot$slot.$part"
    } elseif {[regexp {u_channel_store/(u_wide|u_narrow)/u_macro$} $path -> part]} {
        set role "store.$part"
    } else {
        set role "unknown"
    }
    dict set macros $role $inst
}
set expected {slot0.u_wide slot0.u_narrow slot1.u_wide slot1.u_narrow slot2.u_wide slot2.u_narrow
              store.u_wide store.u_narrow}
report macros [expr {[lsort [dict keys $macros]] eq [lsort $expected]}] \
    "found [join [lsort [dict keys $macros]] {, }]"

# The pin edge of a macro, from where its signal pins lie
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set sum [expr {$sum + [[$iterm getBBox] xMin]}]
            incr count
        }
    }
    expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "left" : "right"}
}

# The core grid's M5 straps (vertical), as {left right} in database units
set m5_straps {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"
                && [$shape yMax] - [$shape yMin] > 10 * $dbu} {
                lappend m5_straps [list [$shape xMin] [$shape xMax]]
            }
        }
    }
}
set m5_straps [lsort -unique $m5_straps]
report straps [expr {[llength $m5_straps] > 0}] "[llength $m5_straps] M5 supply straps in the floorplan"
# An M5 strap this close outside an SRAM's edge without pins leaves only
# a few M5 tracks beside the macro's M4 obstruction, where M4-M5 vias
# break M4's 72 nm wide-metal spacing: pass-9's strap 0.24 um east of the
# third slot's wide SRAM left 4 markers there after the ECO's route
# (runs/pass-10.rst, section 1.2)
set strap_clearance 0.6
dict for {role inst} $macros {
    set box [box_of [$inst getBBox]]
    lassign $box left bottom right top
    set problems {}

    # Legal: inside the core, outside the notch, clear of the other macros
    if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top
        || [overlaps $box $notch]} {
        lappend problems "outside the notched core"
    }
    dict for {other_role other} $macros {
        if {$other ne $inst && [overlaps $box [box_of [$other getBBox]]]} {
            lappend problems "overlaps $other_role"
        }
    }

    # Pins on the M4 tracks, which lie 12 nm above each multiple of 48 nm
    if {$bottom % $track_pitch} {
        lappend problems [format "pins off the M4 tracks (y = %.3f um)" [um $bottom]]
    }

    # Facing pairs stand R0 or MY, pins toward an open channel
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        lappend problems "orientation $orientation"
    }
    set side [pin_side $inst]
    set gap [expr {$side eq "left" ? $left - $core_left : $core_right - $right}]
    if {$top > $notch_y && $side eq "right"} {
        set gap [expr {min($gap, $notch_x - $right)}]
    }
    dict for {other_role other} $macros {
        lassign [box_of [$other getBBox]] other_left other_bottom other_right other_top
        if {$other eq $inst || $other_top <= $bottom || $other_bottom >= $top} {
            continue
        }
        if {$side eq "left" && $other_right <= $left} {
            set gap [expr {min($gap, $left - $other_right)}]
        } elseif {$side eq "right" && $other_left >= $right} {
            set gap [expr {min($gap, $other_left - $right)}]
        }
    }
    if {[um $gap] < $channel_minimum} {
        lappend problems [format "pins face %.1f um of channel" [um $gap]]
    }

    # The edge without pins, unless another macro abuts it, is clear of
    # the M5 straps
    set edge [expr {$side eq "left" ? $right : $left}]
    set abutted 0
    dict for {other_role other} $macros {
        lassign [box_of [$other getBBox]] other_left other_bottom other_right other_top
        if {$other ne $inst && $other_top > $bottom && $other_bottom < $top
            && ($other_left == $edge || $other_right == $edge)} {
            set abutted 1
        }
    }
    if {!$abutted} {
        foreach strap $m5_straps {
            lassign $strap strap_left strap_right
            set distance [expr {$side eq "left" ? $strap_left - $edge : $edge - $strap_right}]
            if {$distance >= 0 && [um $distance] < $strap_clearance} {
                lappend problems [format "M5 strap %.2f um outside the edge without pins (at least %.1f)" \
                    [um $distance] $strap_clearance]
            }
        }
    }

    # Regions: slot stacks at the top of the left part against the notch,
    # the channel store in the bottom-right corner under the notch
    switch -glob $role {
        slot* {
            if {$right > $notch_x || $bottom < $notch_y - round(130 * $dbu)} {
                lappend problems "outside the slot band"
            }
            if {[string match *u_wide $role] && abs($top - $core_top) > $track_pitch} {
                lappend problems "not against the top edge"
            }
            if {[string match *u_narrow $role]} {
                set wide [dict get $macros [string map {u_narrow u_wide} $role]]
                set stack_gap [expr {[[$wide getBBox] yMin] - $top}]
                if {[[$wide getBBox] xMin] != $left || [$wide getOrient] ne $orientation
                    || $stack_gap < $track_pitch || $stack_gap > round($::env(MACRO_HALO) * $dbu)} {
                    lappend problems [format "not under its wide macro with a gap of one M4 pitch to the halo (%.3f um)" [um $stack_gap]]
                }
            }
        }
        store* {
            if {$top > $notch_y || $left < $notch_x - round(($channel_minimum + 60) * $dbu)} {
                lappend problems "not under the notch"
            }
            if {abs($bottom - $core_bottom) > $track_pitch} {
                lappend problems "not against the bottom edge"
            }
            if {[string match *u_narrow $role] && abs($right - $core_right) > $dbu / 2} {
                lappend problems "not against the right edge"
            }
        }
    }

    report macro [expr {![llength $problems]}] [format "%-15s %-3s pins %-5s at %.2f %.2f  %s" \
        $role $orientation $side [um $left] [um $bottom] [join $problems {, }]]
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------
# A halo on every side and no row inside it, so that legalization can't
# put a cell there
set halo_minimum [expr {round($::env(MACRO_HALO) * $dbu)}]
dict for {role inst} $macros {
    set halo [$inst getHalo]
    set box [box_of [$inst getBBox]]
    set problems {}
    if {$halo eq "NULL"} {
        lappend problems "no halo"
    } else {
        foreach side {xMin yMin xMax yMax} {
            if {[$halo $side] < $halo_minimum} {
                lappend problems "halo $side [um [$halo $side]] um"
            }
        }
        set zone [list [expr {[lindex $box 0] - [$halo xMin]}] [expr {[lindex $box 1] - [$halo yMin]}] \
                       [expr {[lindex $box 2] + [$halo xMax]}] [expr {[lindex $box 3] + [$halo yMax]}]]
        foreach row [$block getRows] {
            if {[overlaps $zone [box_of [$row getBBox]]]} {
                lappend problems "row [$row getName] inside"
                break
            }
        }
    }
    report keep-out [expr {![llength $problems]}] "$role [join $problems {, }]"
}

# ------------------------------------------------------------------
# Pin edges
# ------------------------------------------------------------------
set misplaced {}
set counts {notch 0 left 0 bottom 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[string match fft_* $name]} {
        set edge notch
    } elseif {[string match dm_* $name]} {
        set edge left
    } elseif {[regexp {^(s_axi_|scan_|clk$|aclk$|rst_n$|aresetn$|test_mode$)} $name]} {
        set edge bottom
    } else {
        lappend misplaced "$name (no edge given)"
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$name (not placed)"
        continue
    }
    lassign [box_of [[lindex $bpins 0] getBBox]] left bottom right top
    switch $edge {
        notch  { set on [expr {$top == $die_notch_y && $left >= $die_notch_x && $right <= [lindex $die 2]}] }
        left   { set on [expr {$left == [lindex $die 0]}] }
        bottom { set on [expr {$bottom == [lindex $die 1]}] }
    }
    if {$on} {
        dict incr counts $edge
    } else {
        lappend misplaced "$name (off the $edge edge)"
    }
}
report pins [expr {![llength $misplaced]}] \
    "notch [dict get $counts notch], left [dict get $counts left], bottom [dict get $counts bottom] [join [lrange $misplaced 0 9] {, }]"

# ------------------------------------------------------------------
# Signal layers
# ------------------------------------------------------------------
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set problems {}
if {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] > $top_level} {
    lappend problems "flow routes signals up to $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend problems "net [$net getName] on [$layer getName]"
            break
        }
    }
}
report layers [expr {![llength $problems]}] \
    "signals up to $::env(MAX_ROUTING_LAYER), $routed routed nets [join [lrange $problems 0 9] {, }]"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------
set stitched 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        set stitched 1
        break
    }
}
# The next flop of a chain, or the scan output that ends it, through any
# buffers that repair put on the way
proc chain_step {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        set net [lindex $nets $index]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list "" [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                return [list $inst ""]
            }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return {"" ""}
}

if {!$stitched} {
    puts "N/A  scan         the chains are not stitched in this database"
} else {
    set chains 0
    set problems {}
    set members 0
    set instances [llength [$block getInsts]]
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set clocks {}
        set end ""
        while {$length <= $instances} {
            lassign [chain_step $net] next end
            if {$next eq "" || $end ne ""} {
                break
            }
            incr length
            lassign [net_source [[$next findITerm CLK] getNet] $clock_passes] kind clock
            if {$clock ni $clocks} {
                lappend clocks $clock
            }
            set net [[$next findITerm QN] getNet]
        }
        if {$length > 0 && $end eq "scan_out\[$chain\]" && [llength $clocks] == 1} {
            incr chains
            incr members $length
        } else {
            lappend problems "chain $chain: $length flops, ends at '$end', clocks $clocks"
        }
    }
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    if {$members != $flops} {
        lappend problems "$members of $flops scan flops in chains"
    }
    report scan [expr {$chains == $::env(SCAN_CHAINS) && ![llength $problems]}] \
        "$chains chains of one clock each, $members flops [join $problems {; }]"
}

puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
