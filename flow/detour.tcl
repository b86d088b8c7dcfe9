# ------------------------------------------------------------------
# detour.tcl  Buffers and a partial route on the ECO's routed database
# ------------------------------------------------------------------
# Nets that the route took far around their pin box keep their slew
# misses, which the ECO's repairs cannot see (flow/detours.tcl): a buffer
# goes halfway along each such routed path, and only the nets it changes
# are routed again. Trial on pass-8's ECO database (ratio 2.0): 16
# buffers, router 0 violations, slew misses at SS 22 to 4 (worst 621 to
# 393 ps; the four left had routes of 1.6 to 1.9 times their pin box),
# setup -26.6 to -26.4 ps, hold at FF -6.7 to -6.8 ps. The nets at the
# ECO's router markers are routed again. The result stands if hold is no
# more than 3 ps worse, setup at the slow corner no more than 5 ps worse
# and its total no more than 50 ps, register clock pin slew no more than
# 2 ps worse, the slew misses no more and the router leaves no more
# violations than the ECO's; otherwise the ECO's database goes on
# unchanged. Pass-9's guard had no router figure and took a full route
# with 210 violations.
#
# Ahead of the buffers, and routed with them (flow/detours.tcl,
# fix_detours): the clock leaves of port registers later than
# ECO_PORT_CLOCK_HIGH_PS after the mean of clk lose delay cells, the
# leaves early by more than ECO_PORT_CLOCK_LOW_PS take delay cells, and
# the buffers that still drive late leaves are split (flow/port_clock.tcl);
# clock nets with slow register clock pins are split; hold
# buffers on paths that miss setup go where hold allows
# (flow/hold_trim.tcl); far port-fed gate enables get a copy beside
# their gate (flow/enables.tcl); and hold repair at a small margin places
# its cells (ECO_DETOUR_HOLD). Markers that the route leaves have their
# nets routed again (ECO_DETOUR_REROUTES). The guard also holds the port
# registers' worst offset from the mean of clk to no more than 2 ps worse.

#
# The stage runs in two passes (DETOUR_STEPS). The first, "clock", makes
# the clock edits alone on the ECO's database, routes them and extracts
# (8_leaves): timed on the old wires, with no wire on its new nets,
# pass-12's trim put the port registers within 20 ps of the mean, and
# once routed they stood up to 103 ps late. The second, "all", loads that
# result, makes the clock edits again on its extracted wires, then the
# rest, and is judged against the ECO's figures, which the first pass
# records; if it is refused the ECO's database goes on. The first pass
# stands if the port registers' worst offset from the mean of clk comes
# nearer, the register clock pin slew is no more than 2 ps worse, the
# router leaves no more violations and every net keeps one driver;
# otherwise the second runs on the ECO's database.

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/repair.tcl
source $flow_dir/detours.tcl
source $flow_dir/clock.tcl
source $flow_dir/port_clock.tcl
source $flow_dir/hold_trim.tcl
source $flow_dir/enables.tcl
source $flow_dir/leakage.tcl
source $flow_dir/final_timing.tcl

set steps [expr {[info exists ::env(DETOUR_STEPS)] ? $::env(DETOUR_STEPS) : "all"}]
if {$steps ni {clock all}} {
    error "detour.tcl: DETOUR_STEPS is $steps, not clock or all"
}
if {$steps eq "clock"} {
    set source 8_eco
    set tag leaves
} else {
    set source [expr {[file exists $results/8_leaves.odb] ? "8_leaves" : "8_eco"}]
    set tag detours
}
load_stage $source.odb

set block [ord::get_db_block]
set ::clock_tree_built 1
# The extracted wires before the SDC, whose port budgets take the
# register nearest the mean clock arrival when it is read (as in the
# final stage and the sign-off; runs/pass-9.rst, section 3.2)
read_routed_parasitics $results/$source.spef
read_constraints $::env(FLOW_SDC)

# A make started before the settings existed does not pass them, and the
# stage then takes their defaults.
foreach {name default} {ECO_DETOUR_BUFFERS 1 ECO_DETOUR_RATIO 1.5 GRT_UPPER_ADJUSTMENT 0.05 ECO_DETOUR_SLEW_PS 320
                         ECO_PORT_CLOCK_HIGH_PS 0 ECO_PORT_CLOCK_LOW_PS 30 ECO_DETOUR_HOLD 0
                         ECO_DETOUR_HOLD_MARGIN_PS 0 HOLD_SETUP_MARGIN_PS 0
                         ECO_PORT_CLOCK_SPLIT 0 ECO_CLOCK_PIN_SLEW_PS 0 ECO_CLOCK_PIN_GROUP 10 ECO_CLOCK_TRIM_ALL 0 ECO_GATE_ADVANCE 0 ECO_DETOUR_HOLD_FLAVOURS 0 FINAL_SETUP_MARGIN_PS 15 ECO_DETOUR_HOLD_TRIM 0
                         ECO_HOLD_MARGIN_PS 15 ECO_LOCAL_ENABLES_UM 0 ECO_DETOUR_REROUTES 0 ECO_DETOUR_PAD_SITES 0 ECO_CLOCK_NET_SLEW_PS 0
                         CTS_CLUSTER_DIAMETER 40 CLOCK_DELAY_CELL BUFx2_ASAP7_75t_L SETUP_MARGIN_PS 10} {
    if {![info exists ::env($name)]} {
        puts "Detours: $name not set, taken as $default"
        set ::env($name) $default
    }
}
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) $::env(GRT_UPPER_ADJUSTMENT)

# A refused pass leaves the ECO's database as its result
proc keep_eco {reason} {
    puts "Detours ($::steps): $reason; the ECO's database stands"
    if {$::tag eq "leaves"} {
        # The second pass then loads the ECO's database; a refused result
        # is kept aside for reading
        foreach file {8_leaves.odb 8_leaves.spef} {
            if {[file exists $::results/$file]} {
                file rename -force $::results/$file $::results/[string map {8_leaves 8_leaves_refused} $file]
            }
        }
    } else {
        foreach {from to} {8_eco.odb 8_detours.odb 8_eco.spef 8_detours.spef} {
            file copy -force $::results/$from $::results/$to
            file mtime $::results/$to [clock seconds]
        }
    }
    set report [open $::reports/$::tag.txt a]
    puts $report "Detours ($::steps): $reason; the ECO's database stands"
    close $report
    exit
}

# The report of a run again after a stop goes on from the first run's
if {$tag eq "leaves" || ![file exists $reports/detours_access.txt]} {
    set report [open $reports/$tag.txt w]
    close $report
}
# A design limit of 320 ps, the kit's default, as the buffer selection
# leaves it (flow/detours.tcl); the kit's cells with a larger limit of
# their own are then counted at 320 ps too, before and after
set_max_transition 320 [current_design]
set count [sta::max_slew_violation_count]
set setup0 [sta::worst_slack -max -corner slow]
set tns0 [sta::total_negative_slack -max -corner slow]
if {!$::env(ECO_DETOUR_BUFFERS)} {
    keep_eco "the stage is off"
}
# The ECO's router violations and markers, from its reports. An ECO that
# kept the routed database leaves the route stage's: pass-11's ECO was
# rejected, and this stage then stopped on the missing figure and left
# 84 slew pins at SS to the sign-off.
set drvs0 ""
set drc_file $reports/eco_drc.rpt
if {$source eq "8_leaves"} {
    # The first pass stood: its route's figure and markers
    set handle [open $reports/leaves.txt]
    set drvs0 [lindex [regexp -all -inline {Router violations +([0-9]+)} [read $handle]] end]
    close $handle
    set drc_file $reports/leaves_drc.rpt
} elseif {[file exists $reports/eco_route.txt]} {
    set handle [open $reports/eco_route.txt]
    set text [read $handle]
    close $handle
    regexp {Router violations +([0-9]+)} $text -> drvs0
    if {$drvs0 eq "" && [string match "*the routed database stands*" $text]
        && [file exists $reports/route.txt]} {
        set handle [open $reports/route.txt]
        regexp {Router violations +([0-9]+)} [read $handle] -> drvs0
        close $handle
        set drc_file $reports/route_drc.rpt
    }
}
if {$drvs0 eq ""} {
    keep_eco "the ECO's router violations are not in its report"
}
set hold0 [sta::worst_slack -min]
# The route of the nets on a stopped pin's cell can take a clock leaf
# with it
set clock_slew0 [clock_pin_slew clk]
# Port registers against the mean of clk (flow/port_clock.tcl)
lassign [port_spread $block] port_early0 port_late0
# The second pass is judged against the ECO's figures, which the first
# pass recorded; the router's figure is that of its own input
set figures [list $count $setup0 $tns0 $hold0 $clock_slew0 $port_early0 $port_late0]
if {$tag eq "leaves"} {
    set handle [open $reports/leaves_eco_figures.txt w]
    puts $handle $figures
    close $handle
} elseif {$source eq "8_leaves"} {
    set handle [open $reports/leaves_eco_figures.txt]
    lassign [read $handle] count setup0 tns0 hold0 clock_slew0 port_early0 port_late0
    close $handle
}

set report [open $reports/$tag.txt a]
puts $report "Input: $source"
puts $report "Slew misses before: $count"
puts $report [format "Setup at the slow corner before: %.1f ps" $setup0]
puts $report "Router violations before: $drvs0 ([file tail $drc_file])"
if {[catch {fix_detours $block $::env(ECO_DETOUR_RATIO) $report $drc_file $steps} result]} {
    close $report
    keep_eco "detailed routing stopped ([lindex [split $result \n] 0])"
}
close $report
lassign $result buffers markers stopped redrawn
if {!$buffers && !$markers && !$redrawn} {
    if {$source eq "8_leaves"} {
        # The first pass's result goes on
        foreach {from to} {8_leaves.odb 8_detours.odb 8_leaves.spef 8_detours.spef} {
            file copy -force $results/$from $results/$to
            file mtime $results/$to [clock seconds]
        }
        exit
    }
    keep_eco "no buffer to insert, no clock leaf trimmed and no marker to route again"
}
# A stop with DRT-1231: the stage runs again (the Makefile's loop, exit
# status 3) with that cell's nets routed from the start, up to four cells
if {$stopped ne "" && $tag eq "leaves"} {
    keep_eco "detailed routing stopped with DRT-1231 at $stopped"
}
if {$stopped ne ""} {
    set cells [access_cells $reports/detours_access.txt]
    if {[llength $cells] >= 4 || $stopped in $cells} {
        keep_eco "detailed routing stopped with DRT-1231 at $stopped after [llength $cells] runs again"
    }
    set handle [open $reports/detours_access.txt a]
    puts $handle $stopped
    close $handle
    set handle [open $reports/detours.txt a]
    puts $handle "Detours: detailed routing stopped with DRT-1231 at $stopped; the stage runs again"
    close $handle
    puts "Detours: detailed routing stopped with DRT-1231 at $stopped; the stage runs again"
    exit 3
}
save_stage 8_$tag.odb
routed_timing 8_$tag $reports/${tag}_timing.txt "Detour stage ($steps), extracted"
set setup1 [sta::worst_slack -max -corner slow]
set tns1 [sta::total_negative_slack -max -corner slow]
set hold1 [sta::worst_slack -min]
set count1 [sta::max_slew_violation_count]
set drvs1 [detailed_route_num_drvs]
set clock_slew1 [clock_pin_slew clk]
lassign [port_spread $block] port_early1 port_late1
# Every net keeps one driver
set faults [driver_faults $block]
if {[llength $faults]} {
    set report [open $reports/$tag.txt a]
    puts $report "Nets without a driver or with more than one: [join $faults {, }]"
    close $report
    keep_eco "[llength $faults] nets without a driver or with more than one"
}
set verdict [format "%d cells placed, %d marker nets, %d nets drawn again, slew misses %d to %d, setup %.1f to %.1f ps (TNS %.1f to %.1f ps), hold %.1f to %.1f ps, clock pin slew %.1f to %.1f ps, port registers %+.1f/%+.1f to %+.1f/%+.1f ps from the mean of clk, router violations %d to %d" \
    $buffers $markers $redrawn $count $count1 $setup0 $setup1 $tns0 $tns1 $hold0 $hold1 $clock_slew0 $clock_slew1 \
    $port_early0 $port_late0 $port_early1 $port_late1 $drvs0 $drvs1]
set report [open $reports/$tag.txt a]
puts $report "Detours ($steps): $verdict"
close $report
puts "Detours ($steps): $verdict"
if {$tag eq "leaves"} {
    # The port leaves and the slowest register clock pins after the route
    set handle [open $reports/leaves_after.txt w]
    report_port_leaves $block $handle
    report_slow_clock_pins $block 50.0 $handle
    close $handle
    if {max($port_late1, -$port_early1) >= max($port_late0, -$port_early0)
        || $drvs1 > $drvs0 || $clock_slew1 > $clock_slew0 + 2.0} {
        keep_eco "the clock pass is worse ($verdict)"
    }
    exit
}
# Hold may move by up to 3 ps, as rerouted wires and clock leaves shift
# arrivals; the final stage's flavour steps keep their own hold margin
# (pass-10 run 2: -1.3 to -2.3 ps here at the fast corner, +3.8 ps after
# the final stage)
# Setup is judged on its total too: pass-10's long-wire buffers left the
# worst slack as it was and took a path below it from -12.3 to -41.0 ps
if {$hold1 < $hold0 - 3.0 || $setup1 < $setup0 - 5.0 || $tns1 < $tns0 - 50.0
    || $count1 > $count || $drvs1 > $drvs0
    || $clock_slew1 > $clock_slew0 + 2.0
    || max($port_late1, -$port_early1) > max($port_late0, -$port_early0) + 2.0} {
    keep_eco "the result is worse ($verdict)"
}
