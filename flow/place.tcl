# ------------------------------------------------------------------
# place.tcl  Timing-driven global placement and scan stitching
# ------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
load_stage 2_floorplan.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------
# Target density sits a fixed share of the free space above the lowest
# feasible one, unless a density is given
if {$::env(PLACE_DENSITY) ne ""} {
    set density $::env(PLACE_DENSITY)
} else {
    set lowest  [gpl::get_global_placement_uniform_density]
    set density [expr {$lowest + (1.0 - $lowest) * $::env(PLACE_DENSITY_ADDON) + 0.01}]
}
puts [format "Placement density %.3f" $density]
# Timing-driven placement cloned the channel estimator's unit gate in
# pass-2, which split its branch and gave the clone a name that the
# parasitics' writer could not match. The root, unit and lane gates keep
# their place in the tree. The fine gates stay free: with all gates
# untouchable, the placer's repair stopped on a net that it had to buffer
# ahead of a fine gate's enable (RSZ-3006 at u_channel_estimator/_46014_,
# pass-4's RTL).
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" {u_root_gate_*/u_icg u_gate_*/u_icg g_lane*u_gate_lane/u_icg}]
puts "Gates kept in place during placement: [llength $clock_gates]"
set_dont_touch $clock_gates
global_placement -timing_driven -routability_driven -density $density
unset_dont_touch $clock_gates

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------
stitch_scan_chains $block $::env(SCAN_CHAINS) $reports/scan_chains.txt

# ------------------------------------------------------------------
# Stage checks
# ------------------------------------------------------------------
# Buffers from timing-driven placement join the supplies first. The grid
# is checked without the cells, which touch no rail before legalization.
global_connect
check_supplies $block
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
set loose [unconstrained_endpoints]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
estimate_parasitics -placement
set report [open $reports/place.txt w]
puts $report [format "Setup at SS        WNS %.1f ps, TNS %.1f ps" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $report [format "Unconstrained      %d endpoints %s" [llength $loose] [lrange $loose 0 9]]
puts $report "Scan chains        see scan_chains.txt"
close $report

save_stage 3_place.odb
if {[llength $loose]} {
    file rename -force $results/3_place.odb $results/3_place.failed.odb
    error "Place: [llength $loose] unconstrained endpoints, such as [lrange $loose 0 4]"
}
