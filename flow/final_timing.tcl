# ------------------------------------------------------------------
# final_timing.tcl  Threshold flavours on the last failing paths
# ------------------------------------------------------------------
# The ECO routes every net again after its repairs, and the repairs see
# the new nets without wires: pass-7's second ECO ended its setup repair
# at +3.2 ps and its hold repair at +5.5 ps, and the same database, routed
# and extracted, had -41.1 ps at SS and -9.1 ps at FF. What is left is
# taken on the routed wires by threshold flavour alone. A flavour swap
# keeps the cell's footprint, pins and every wire (flow/leakage.tcl), so
# the extracted parasitics stay valid and each swap is timed exactly;
# nothing is placed or routed again. It needs flow/leakage.tcl.
#
# Setup: each cell on the worst path to every endpoint under MARGIN ps at
# SS goes one flavour faster (RVT to LVT, LVT to SLVT), round by round.
# A swapped cell whose hold slack falls under the hold margin, and under
# what it had before, goes back.
# Hold: each cell on the worst path to every endpoint under the hold
# margin goes one flavour slower (SLVT to LVT, LVT to RVT) where its
# setup slack stays above MARGIN ps; a cell that then misses goes back.
# The result stands only if setup (worst and total), hold and the slew
# violation count are no worse than before; otherwise every swap of the
# step is taken back.

# One flavour step of a master, or "" where the kit has none
proc flavour_step {master direction} {
    set order {R L SL}
    set flavour [flavour_of $master]
    set index [lsearch -exact $order $flavour]
    if {$index < 0} {
        return ""
    }
    incr index [expr {$direction eq "faster" ? 1 : -1}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set name [regsub "_${flavour}\$" $master _[lindex $order $index]]
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

# Worst hold slack over the output pins of an instance
proc instance_hold_slack {inst} {
    set worst inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [get_pins [$iterm getName]] slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The standard cells on the worst path to each endpoint under a slack,
# from report_checks' text (walking paths with find_timing_paths crashed
# OpenROAD 26Q2 on pass-6's routed database, flow/hold_trim.tcl). Clock
# network cells are left out, but for a clock gate at the end of a setup
# path. A report that lists no path while the
# design has one under the slack is an error.
proc path_cells {delay slack_max clock_cells scratch} {
    if {$delay eq "max"} {
        report_checks -path_delay max -corner slow -slack_max $slack_max \
            -group_path_count 2000 -endpoint_path_count 1 -digits 1 > $scratch
        set worst [sta::worst_slack -max -corner slow]
    } else {
        report_checks -path_delay min -slack_max $slack_max \
            -group_path_count 2000 -endpoint_path_count 1 -digits 1 > $scratch
        set worst [sta::worst_slack -min]
    }
    set channel [open $scratch]
    set lines [split [read $channel] \n]
    close $channel
    set cells {}
    set paths 0
    foreach line $lines {
        if {[string match "Startpoint:*" $line]} {
            incr paths
        } elseif {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[\^v]\s+(\S+)/(\w+)\s+\(([A-Za-z0-9_]+)\)} $line -> inst pin master]} {
            if {[flavour_of $master] eq ""} {
                continue
            }
            # A clock gate stays out, except on a setup path that ends at
            # its enable: pass-9's flavour step stopped at -8.3 ps on the
            # symbol store's unit gate enable, every data cell of the path
            # SLVT and the gate LVT (53.6 ps of setup time at SS)
            if {[dict exists $clock_cells $inst] &&
                !($delay eq "max" && $pin eq "ENA" && [string match ICG* $master])} {
                continue
            }
            dict set cells $inst 1
        }
    }
    if {$paths == 0 && $worst < $slack_max} {
        error "path_cells: no path read from the report ($scratch) with worst slack $worst"
    }
    list $paths [dict keys $cells]
}

# The database instance of a name from the timer's report
proc report_instance {name} {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
        error "report_instance: no instance $name"
    }
    sta::sta_to_db_inst $cell
}

# Cells on the worst path to each endpoint under TARGET ps of hold slack
# go one flavour slower, round by round, where their setup slack stays
# above twice MARGIN ps; a cell that then keeps less than MARGIN goes
# back. SWAPPED (a variable of the caller) gets each cell's first master.
# The final stage runs it at a target of 0 ps, the detour stage ahead of
# its hold repair (ECO_DETOUR_HOLD_FLAVOURS), whose buffers are new cells
# to place and route on a routed database.
proc slower_for_hold {margin target clock_cells scratch swappedVar report} {
    upvar 1 $swappedVar swapped
    set db [ord::get_db]
    for {set round 0} {$round < 4} {incr round} {
        lassign [leakage_figures] setup tns hold slew
        if {$hold >= $target} {
            break
        }
        lassign [path_cells min $target $clock_cells $scratch] paths names
        set changed {}
        foreach name $names {
            set inst [report_instance $name]
            set slack [instance_slack $inst]
            if {$slack ne "inf" && $slack < 2 * $margin} {
                continue
            }
            set master [[$inst getMaster] getName]
            set slower [flavour_step $master slower]
            if {$slower eq ""} {
                continue
            }
            if {![dict exists $swapped $name]} {
                dict set swapped $name [list $inst $master]
            }
            $inst swapMaster [$db findMaster $slower]
            lappend changed $name
        }
        sta::find_timing -full_update
        set back 0
        foreach name $changed {
            set inst [report_instance $name]
            set slack [instance_slack $inst]
            if {$slack ne "inf" && $slack < $margin} {
                set master [[$inst getMaster] getName]
                $inst swapMaster [$db findMaster [flavour_step $master faster]]
                incr back
            }
        }
        lassign [leakage_figures] setup tns hold slew
        puts $report [format "  hold round %d: %d paths under %.0f ps, %d cells one flavour slower, %d back for setup; setup WNS %.1f ps, hold WNS %.1f ps" \
            $round $paths $target [llength $changed] $back $setup $hold]
        if {[llength $changed] == $back} {
            break
        }
    }
}

proc tune_final_flavours {margin hold_margin report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clock_cells [clock_network_cells $block]
    set scratch [file join $::reports final_timing_paths.txt]
    lassign [leakage_figures] setup0 tns0 hold0 slew0
    puts $report [format "Before: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps, %d slew violations, SLVT %.1f%%" \
        $setup0 $tns0 $hold0 $slew0 [flavour_share $block SL]]

    # name -> {inst original master}
    set swapped {}

    # Setup, faster flavours
    for {set round 0} {$round < 6} {incr round} {
        lassign [leakage_figures] setup tns hold slew
        if {$setup >= $margin} {
            break
        }
        lassign [path_cells max $margin $clock_cells $scratch] paths names
        set before_hold {}
        set count 0
        foreach name $names {
            set inst [report_instance $name]
            set master [[$inst getMaster] getName]
            set faster [flavour_step $master faster]
            if {$faster eq ""} {
                continue
            }
            dict set before_hold $name [instance_hold_slack $inst]
            if {![dict exists $swapped $name]} {
                dict set swapped $name [list $inst $master]
            }
            $inst swapMaster [$db findMaster $faster]
            incr count
        }
        sta::find_timing -full_update
        set back 0
        dict for {name hold_before} $before_hold {
            set inst [report_instance $name]
            set hold_after [instance_hold_slack $inst]
            if {$hold_after ne "inf" && $hold_after < min($hold_before, $hold_margin)} {
                set master [[$inst getMaster] getName]
                $inst swapMaster [$db findMaster [flavour_step $master slower]]
                incr back
            }
        }
        lassign [leakage_figures] setup tns hold slew
        puts $report [format "  setup round %d: %d paths under %.0f ps, %d cells one flavour faster, %d back for hold; setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
            $round $paths $margin $count $back $setup $tns $hold]
        if {$count == $back} {
            break
        }
    }

    # Hold, slower flavours where setup keeps its margin
    slower_for_hold $margin 0.0 $clock_cells $scratch swapped $report

    set changed 0
    dict for {name entry} $swapped {
        lassign $entry inst master
        if {[[$inst getMaster] getName] ne $master} {
            incr changed
        }
    }
    lassign [leakage_figures] setup1 tns1 hold1 slew1
    set kept [expr {$setup1 >= $setup0 && $tns1 >= $tns0 && $hold1 >= min($hold0, 0.0) && $slew1 <= $slew0}]
    set verdict [format "setup WNS %.1f to %.1f ps, TNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps, slew violations %d to %d, SLVT %.1f%%, %d cells of another flavour" \
        $setup0 $setup1 $tns0 $tns1 $hold0 $hold1 $slew0 $slew1 [flavour_share $block SL] $changed]
    if {![settle_swaps $kept $swapped $verdict $report]} {
        return 0
    }
    return $changed
}
