# ------------------------------------------------------------------
# grt_refine.tcl  Clock tree refinement on a first global route
# ------------------------------------------------------------------
# The tree is balanced at the tree stage on placement estimates, and
# pass-3's routed tree had drifted from that balance (units from 23 ps
# ahead of the mean of clk to 118 ps behind it, aclk 114 ps behind it,
# the fabric reset synchronizer 328 ps ahead of aclk). Here the design
# is routed once, and the gates, pure leaves and aclk's branch are
# balanced again on that route's parasitics (flow/clock.tcl,
# refine_clock_trees). Repair and the routes that count follow in
# flow/grt.tcl, in a session of their own.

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

if {$::env(CLOCK_REFINE)} {
    global_route -congestion_iterations 50 -resistance_aware \
        -congestion_report_file $reports/grt_congestion_first.rpt -verbose
    estimate_parasitics -global_routing
    report_stage_timing $reports/grt_before_refine.txt "First global route, before refinement"
    refine_clock_trees $block $::env(CLOCK_BALANCE_TOLERANCE_PS) $::env(CLOCK_DELAY_CELL) \
        {u_root_gate_clk/u_icg u_root_gate_aclk/u_icg}
    detailed_placement -max_displacement {2000 400}
    check_placement -verbose
}
global_connect
save_stage 5_cts_refined.odb
