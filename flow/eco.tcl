# ------------------------------------------------------------------
# eco.tcl  Last timing repair on the routed database
# ------------------------------------------------------------------
# Reads the extracted parasitics of the routed stage, repairs setup and
# hold, moves only new and changed cells, and routes every net again from
# the updated guides. Nothing is touched when nothing fails.

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/repair.tcl
source $flow_dir/hold_trim.tcl
source $flow_dir/clock.tcl
source $flow_dir/long_nets.tcl
load_stage 7_route.odb

# The upper layers' routing reduction of the global route stage
# (flow/grt.tcl), for the incremental global route below. A make started
# before the setting existed does not pass it, and the stage then takes
# its default.
if {![info exists ::env(GRT_UPPER_ADJUSTMENT)]} {
    set ::env(GRT_UPPER_ADJUSTMENT) 0.05
}
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) $::env(GRT_UPPER_ADJUSTMENT)

set block [ord::get_db_block]
set ::clock_tree_built 1
# The extracted wires before the SDC, whose port budgets take the
# register nearest the mean clock arrival when it is read (as in the
# final stage and the sign-off; runs/pass-9.rst, section 3.2)
read_routed_parasitics $results/7_route.spef
read_constraints $::env(FLOW_SDC)
report_stage_timing $reports/eco_before.txt "ECO, before repair"

# Worst setup at SS, worst hold over the corners, and worst slew at a
# register clock pin, to judge the ECO's result against the routed one
proc eco_figures {} {
    list [sta::worst_slack -max -corner slow] [sta::worst_slack -min] [clock_pin_slew clk] \
        [sta::total_negative_slack -max -corner slow]
}
set routed_figures [eco_figures]

proc failing {} {
    expr {$::env(ECO_REPAIR_SETUP) && [sta::worst_slack -max -corner slow] < 0
          || $::env(ECO_REPAIR_HOLD) && [sta::worst_slack -min] < 0
          || $::env(ECO_REPAIR_DESIGN) && [sta::max_slew_violation_count] > 0}
}

# Location and master of every instance, to find what the repair touched
proc snapshot {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $state
}

# The routed database goes on unchanged, with the reason in the report
proc keep_routed {reason} {
    puts "ECO: $reason; the routed database stands"
    file copy -force $::results/7_route.odb $::results/8_eco.odb
    file copy -force $::results/7_route.spef $::results/8_eco.spef
    file copy -force $::reports/eco_before.txt $::reports/eco.txt
    set report [open $::reports/eco_route.txt w]
    puts $report "ECO: $reason; the routed database stands"
    close $report

    # A copy keeps its source's date, which would leave the stage out of date
    foreach file {8_eco.odb 8_eco.spef} {
        file mtime $::results/$file [clock seconds]
    }
    exit
}

if {![failing]} {
    keep_routed "nothing to repair"
}

remove_fillers
set before [snapshot $block]
global_route -start_incremental

# Small drivers of long nets (flow/long_nets.tcl), on the routed wires
# first, then again on the nets that the repairs below make or change.
# A make started before the setting existed does not pass it, and the
# stage then takes the setting's default.
if {![info exists ::env(ECO_LONG_NET_DRIVERS)]} {
    puts "ECO: ECO_LONG_NET_DRIVERS not set, taken as 1"
    set ::env(ECO_LONG_NET_DRIVERS) 1
}
set long_report [open $reports/eco_long_nets.txt w]
if {$::env(ECO_LONG_NET_DRIVERS)} {
    puts $long_report "On the routed wires:"
    puts "ECO: [upsize_long_net_drivers $block $long_report] drivers of long nets upsized on the routed wires"
}

# Port-fed gate enables far from their gates get their copies in the
# detour stage (flow/detour.tcl), which runs whether this stage repairs
# or not.

# Hold buffers that only cost setup go first (flow/hold_trim.tcl)
proc trim_step {} {
    set report [open $::reports/eco_hold_trim.txt w]
    set trimmed [trim_hold_buffers $::env(ECO_HOLD_MARGIN_PS) 0.6 $::reports/eco_trim_paths.txt $report]
    close $report
    puts "ECO: $trimmed hold buffers removed from paths that miss setup"
}

# The nets that the repairs below make or change are timed on a placement
# estimate, and every other net keeps its extracted wires. Without an
# estimate source the repairs timed new nets without wires (EST-0027):
# pass-7's second ECO ended its setup repair at +3.2 ps and its hold
# repair at +5.5 ps, and the same database, routed again and extracted,
# had -41.1 ps at SS and -9.1 ps at FF. The estimate is made after the
# edits above, which the estimator does not follow (EST-0104 before the
# repairs otherwise), and the extracted wires are read over it. On
# pass-7's routed database this gave 1,326 hold buffers instead of 2,020,
# -54.8 ps at SS and -2.3 ps at FF after the route (second ECO: -41.1 and
# -9.1 ps); on pass-8's, setup repair stopped at its first move with
# GRT-0703 (no routing segment at a pin), so the setting is off and the
# stage keeps pass-7's order. A make started before the setting existed
# does not pass it, and the stage then takes the setting's default.
if {![info exists ::env(ECO_ESTIMATE_NEW_NETS)]} {
    puts "ECO: ECO_ESTIMATE_NEW_NETS not set, taken as 0"
    set ::env(ECO_ESTIMATE_NEW_NETS) 0
}
if {$::env(ECO_ESTIMATE_NEW_NETS)} {
    if {$::env(ECO_REPAIR_SETUP)} {
        trim_step
    }
    estimate_parasitics -placement
    read_routed_parasitics $results/7_route.spef
}

# Slew and capacitance on the routed parasitics. The scan and test
# enables are held constant by case analysis, which repair_design leaves
# alone: release 1.0 had 413 pins over the slew limit at SS, most of them
# scan enables of gates that the global route's setup repair cloned
# (review DR-29). They are repaired with the case lifted.
if {$::env(ECO_REPAIR_DESIGN)} {
    repair_design -verbose -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT)
    repair_test_nets -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT)
}
if {$::env(ECO_REPAIR_SETUP)} {
    if {!$::env(ECO_ESTIMATE_NEW_NETS)} {
        trim_step
    }
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    # Setup repair clones gates onto the scan enable nets that were just
    # repaired: pass-5's sign-off had its worst slew, 645 ps, at such a
    # clone's SE pin. Those nets are repaired again.
    if {$::env(ECO_REPAIR_DESIGN)} {
        repair_test_nets -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT)
    }
}
if {$::env(ECO_REPAIR_HOLD)} {
    # Hold repair keeps setup slack here too (review DR-34): pass-7's
    # first ECO, without it, put 2,227 hold buffers in, four of them
    # (216 ps at SS) on dm_ready to the output stage's gates, -84.4 ps,
    # and TNS went from -1,430.1 to -2,211.7 ps
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_MARGIN_PS) -verbose
    repair_shift_hold $::env(ECO_HOLD_MARGIN_PS)
}

if {$::env(ECO_LONG_NET_DRIVERS)} {
    puts $long_report "After the repairs:"
    puts "ECO: [upsize_long_net_drivers $block $long_report] drivers of long nets upsized after the repairs"
}
close $long_report

# Only new and changed cells move
set after [snapshot $block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# The incremental router counts the routed wires against its capacity and
# stopped pass-2's ECO with congestion (GRT-0116) over 375 nets. The
# detailed router takes the few crowded cells.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# Every signal and clock wire is routed again from the updated guides.
# Rerouting only the touched nets and those beside new cells (12,652 nets
# on r1's routed database, clock nets kept) left the detailed router
# ripping up clock leaves among them: the symbol store's stream register
# leaf grew from 10 to 40 fF, 570 ps of slew at its clock pins. The route
# stage's full detailed route gave 10 fF there.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO: $rerouted nets routed again"

place_fill
check_placement -verbose
global_connect
check_supplies $block

# Pass-3's ECO stopped with DRT-1231 in its second routing iteration. A
# stopped ECO leaves the routed database in place, so that the sign-off
# judges it; its misses stay listed as open.
if {[catch {
    detailed_route \
        -output_drc $reports/eco_drc.rpt \
        -droute_end_iter $::env(ROUTE_END_ITER) \
        -verbose 1
} message]} {
    keep_routed "detailed routing stopped ([lindex [split $message \n] 0])"
}
set report [open $reports/eco_route.txt w]
puts $report [format "Router violations  %d after the ECO's detailed routing" [detailed_route_num_drvs]]
close $report

save_stage 8_eco.odb
routed_timing 8_eco $reports/eco.txt "ECO, extracted"

# The ECO's database stands only if it is no worse than the routed one:
# hold no worse, clock pin slew no more than 10 ps worse, and setup no
# more than 10 ps worse, or no more than 25 ps worse at a total negative
# slack of at most half the routed one (units of the reports, ps). Pass-6's
# last ECO took setup TNS from -4,026.6 to -128.8 ps and hold from -11.2
# to -3.0 ps with one path 10.6 ps worse than the routed worst, and the
# guard, which read the worst slack alone, kept the routed database.
lassign $routed_figures setup0 hold0 slew0 tns0
lassign [eco_figures] setup1 hold1 slew1 tns1
set verdict [format "setup %.1f to %.1f (TNS %.1f to %.1f), hold %.1f to %.1f, clock pin slew %.1f to %.1f" \
    $setup0 $setup1 $tns0 $tns1 $hold0 $hold1 $slew0 $slew1]
puts "ECO figures: $verdict"
set setup_kept [expr {$setup1 >= $setup0 - 10.0 || ($setup1 >= $setup0 - 25.0 && $tns1 >= 0.5 * $tns0)}]
if {$hold1 < $hold0 || !$setup_kept || $slew1 > $slew0 + 10.0} {
    file rename -force $results/8_eco.odb $results/8_eco_rejected.odb
    keep_routed "the ECO's result is worse ($verdict)"
}
set report [open $reports/eco_route.txt a]
puts $report "ECO figures: $verdict"
close $report
