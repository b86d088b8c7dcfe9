# ------------------------------------------------------------------
# grt.tcl  Global route, repair on its parasitics, antennas, fill
# ------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source $flow_dir/repair.tcl
load_stage 5_cts.odb

set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

estimate_parasitics -placement
repair_test_nets
detailed_placement -max_displacement {2000 400}

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------
# Layer assignment by resistance. Without it long nets, clock leaves too,
# stayed on M2 and M3 (46 and 36 ohm/um) while M7 carried 6.7% of its
# tracks. On the clock tree database of pass-2 the setup WNS before repair
# went from -573.4 to -151.9 ps, and hold from -333.9 to -47.2 ps.
global_route -congestion_iterations 50 -resistance_aware \
    -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $reports/grt_before_repair.txt "Global route, before repair"

# ------------------------------------------------------------------
# Clock tree refinement on the first route's wires
# ------------------------------------------------------------------
# The gates, pure leaves and aclk's branch go back to the mean of clk
# with the first route's parasitics (flow/clock.tcl, refine_clock_trees).
# The new delay cells are legalized and the design is routed again in
# full before repair, the sequence that repair is known to run after.
if {$::env(CLOCK_REFINE)} {
    refine_clock_trees $block $::env(CLOCK_BALANCE_TOLERANCE_PS) $::env(CLOCK_DELAY_CELL) \
        {u_root_gate_clk/u_icg u_root_gate_aclk/u_icg}
    detailed_placement -max_displacement {2000 400}
    global_route -congestion_iterations 50 -resistance_aware \
        -congestion_report_file $reports/grt_congestion_refined.rpt -verbose
    estimate_parasitics -global_routing
    report_stage_timing $reports/grt_refined.txt "Global route, clock trees refined"
}

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------
# GRT_REPAIR names the repairs made here. Those left out are made by the
# ECO on the extracted parasitics of the routed database.
set repairs $::env(GRT_REPAIR)
if {"design" in $repairs} {
    repair_design
}
if {"setup" in $repairs} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
}
if {"hold" in $repairs} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
    repair_shift_hold $::env(HOLD_MARGIN_PS)
}
if {"setup" in $repairs} {
    recover_flavour $::env(SLVT_TARGET_PCT) {estimate_parasitics -global_routing}
}
# Slew repair with the case on scan_en and test_mode lifted: repair_design
# leaves constant nets alone, and pass-3's sign-off had the scan enables of
# 74 gates on one net at 884 ps of slew at SS. On global-route parasitics
# it stopped with "[ERROR EST-0104] inconsistent parasitics state" before
# any other repair (pass-4's first two tries), so it comes last, and a
# stop is reported and leaves the case as the constraints set it.
if {"design" in $repairs} {
    set report [open $reports/grt_test_nets.txt w]
    if {[catch {repair_test_nets} message]} {
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        puts "Slew repair of the test nets stopped: $message"
        puts $report "STOPPED repair_test_nets: $message"
    } else {
        puts $report "done    repair_test_nets"
    }
    close $report
}
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

# The incremental router spent over half an hour on the nets that one
# round of repair touched (pass-1), so the design is routed again from
# scratch.
global_route -congestion_iterations 50 -resistance_aware \
    -congestion_report_file $reports/grt_congestion_repaired.rpt -verbose

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------
# The kit's technology LEF states no antenna rules, so neither call is
# expected to find anything; both run so that a change of kit would show.
repair_antennas -iterations 3
check_antennas -report_file $reports/grt_antennas.txt

# ------------------------------------------------------------------
# Decap and fill before detailed routing
# ------------------------------------------------------------------
# Placed after routing they can break spacing to wires. The widest
# decap cells go first, fillers close the last gaps.
place_fill
check_placement -verbose
global_connect
check_supplies $block

estimate_parasitics -global_routing
report_stage_timing $reports/grt.txt "Global route, after repair"

save_stage 6_grt.odb
