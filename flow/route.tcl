# ------------------------------------------------------------------
# route.tcl  Detailed routing on M1 to M7
# ------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/repair.tcl
set ::clock_tree_built 1
load_stage 6_grt.odb

if {![grt::have_routes]} {
    error "6_grt.odb holds no global routes"
}

# Gate cloning in repair names a clone and its output net after the gate's
# full path, such as clone_1_u_gate_channel_estimator/u_icg and
# clonenet_1_u_fft_input/_2133_. The parasitics' readers take the slash as
# a hierarchy level that doesn't exist and drop those nets (STA-1650 on
# four cloned gate clocks in r1), so such names lose their slashes here.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clone* $name] && [string first / $name] >= 0} {
        $inst rename [string map {/ _} $name]
        incr renamed
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match clone* $name] && [string first / $name] >= 0} {
        $net rename [string map {/ _} $name]
        incr renamed
    }
}
puts "Clone names without a slash: $renamed"

detailed_route \
    -output_drc $reports/route_drc.rpt \
    -drc_report_iter_step 10 \
    -droute_end_iter $::env(ROUTE_END_ITER) \
    -verbose 1

check_antennas -report_file $reports/route_antennas.txt

set markers [detailed_route_num_drvs]
set report [open $reports/route.txt w]
puts $report [format "Router violations  %d after detailed routing" $markers]
close $report
puts "Router violations: $markers"

save_stage 7_route.odb

# Extraction drops the router's patches, so it follows the save
routed_timing 7_route $reports/route_timing.txt "Detailed route, extracted"
