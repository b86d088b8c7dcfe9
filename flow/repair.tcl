# ------------------------------------------------------------------
# repair.tcl  Threshold flavour recovery and stage timing reports
# ------------------------------------------------------------------

proc flavour_of {master} {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
        return $flavour
    }
    return ""
}

# Standard cells that count toward the flavour share
proc counted_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set name [$master getName]
        if {[string match TAPCELL* $name] || [string match DECAP* $name] || [string match FILLER* $name]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

proc flavour_share {block flavour} {
    set cells [counted_cells $block]
    set count 0
    foreach inst $cells {
        if {[flavour_of [[$inst getMaster] getName]] eq $flavour} {
            incr count
        }
    }
    expr {100.0 * $count / max(1, [llength $cells])}
}

# Worst setup slack over the output pins of an instance
proc instance_slack {inst} {
    set worst inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$iterm getName]]
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# SLVT cells move to LVT, those with the most slack first, in rounds that
# each keep the slow corner's worst and total slack. A round that spoils
# either is taken back, and the next round asks for more slack. A swap
# drops the estimated parasitics of the nets it touches, so each round
# estimates them again.
proc recover_flavour {target_pct estimate} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set threshold 120.0
    set share [flavour_share $block SL]
    puts [format "Flavour recovery: SLVT %.1f%%, target %.1f%%" $share $target_pct]
    for {set round 0} {$round < 8 && $share > $target_pct} {incr round} {
        set reference [sta::worst_slack -max]
        set reference_total [sta::total_negative_slack -max]
        set candidates {}
        foreach inst [counted_cells $block] {
            set master [[$inst getMaster] getName]
            if {[flavour_of $master] ne "SL"} {
                continue
            }
            set slack [instance_slack $inst]
            if {$slack > $threshold} {
                lappend candidates [list $slack $inst $master]
            }
        }
        set candidates [lsort -real -decreasing -index 0 $candidates]
        set cells [llength [counted_cells $block]]
        set needed [expr {int(ceil(($share - $target_pct) / 100.0 * $cells))}]
        set swapped [lrange $candidates 0 [expr {$needed - 1}]]
        foreach entry $swapped {
            lassign $entry slack inst master
            $inst swapMaster [$db findMaster [regsub {_SL$} $master _L]]
        }
        {*}$estimate
        set worst [sta::worst_slack -max]
        set total [sta::total_negative_slack -max]
        if {$worst < min($reference, 0.0) - 1.0 || $total < 1.01 * $reference_total - 10.0} {
            foreach entry $swapped {
                lassign $entry slack inst master
                $inst swapMaster [$db findMaster $master]
            }
            {*}$estimate
            set threshold [expr {$threshold + 60.0}]
            puts [format "  round %d: %d cells taken back, WNS %.1f TNS %.0f against %.1f %.0f" \
                $round [llength $swapped] $worst $total $reference $reference_total]
        } else {
            set threshold [expr {max(40.0, $threshold - 30.0)}]
            puts [format "  round %d: %d cells to LVT, WNS %.1f TNS %.0f" $round [llength $swapped] $worst $total]
        }
        set share [flavour_share $block SL]
    }
    puts [format "Flavour recovery: SLVT %.1f%%" $share]
    return $share
}

proc report_stage_timing {file title} {
    set block [ord::get_db_block]
    set cells [counted_cells $block]
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
    set report [open $file w]
    puts $report $title
    puts $report [format "Cells              %d, %.0f um2 without taps, fill and macros" [llength $cells] $area]
    puts $report [format "Flavours           SL %.1f%%, L %.1f%%, R %.1f%%" \
        [flavour_share $block SL] [flavour_share $block L] [flavour_share $block R]]
    puts $report [format "Setup at SS        WNS %.1f ps, TNS %.1f ps" \
        [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
    puts $report [format "Hold at SS         WNS %.1f ps" [sta::worst_slack -min -corner slow]]
    puts $report [format "Hold at FF         WNS %.1f ps" [sta::worst_slack -min -corner fast]]
    close $report
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > [file rootname $file]_setup.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > [file rootname $file]_hold.txt
    puts [read [set channel [open $file]]][close $channel]
}

# Hold in shift mode. The flow's constraints are the functional ones,
# whose case analysis closes the scan muxes, so chain paths from one
# flop's output to the next one's scan input get no hold repair there.
# Hold checks compare edges of one clock cycle and do not depend on the
# period, so lifting the case analysis is enough to see them. Both ports
# are left free rather than set to 1: OpenSTA passes no edge through an
# ICG whose SE is held at 1, which would leave every gated register
# untimed. The functional case analysis is put back afterwards.
proc repair_shift_hold {margin} {
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    puts [format "Shift mode hold before repair: WNS %.1f ps" [sta::worst_slack -min]]
    repair_timing -hold -hold_margin $margin -verbose
    puts [format "Shift mode hold after repair: WNS %.1f ps" [sta::worst_slack -min]]
    set worst [sta::worst_slack -min]
    set_case_analysis 0 $test_ports
    return $worst
}

# Extracted timing of a routed stage. The parasitics go to
# results/STAGE.spef for the next stage and the project's own reports.
proc routed_timing {stage file title} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::results/$stage.spef
    read_routed_parasitics $::results/$stage.spef
    report_stage_timing $file $title
}

# The same extraction stands for both corners
proc read_routed_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Decap and fill, the widest decap first and fillers in the last gaps.
# The placer fills each threshold implant with its own flavour, so every
# flavour in use needs its fillers (DPL-0050).
proc place_fill {} {
    set masters {}
    foreach vt $::vt_tags {
        foreach size {10 6 4 2 1} {
            lappend masters DECAPx${size}_ASAP7_75t_$vt
        }
        lappend masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $masters
}

# Case analysis holds scan_en and test_mode constant, and repair_design
# leaves constant nets alone, so scan_en reached all 9,383 scan and gate
# enables from one BUFx2. Their trees are built with the case lifted.
proc repair_test_nets {args} {
    set ports [get_ports {scan_en test_mode}]
    unset_case_analysis $ports
    repair_design {*}$args
    set_case_analysis 0 $ports
}
