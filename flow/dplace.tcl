# ------------------------------------------------------------------
# dplace.tcl  Port buffers, electrical repair and legalization
# ------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/repair.tcl
load_stage 3_place.odb

set block [ord::get_db_block]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Buffers at the ports
# ------------------------------------------------------------------
buffer_ports -buffer_cell [lindex $buffer 0]

# buffer_ports skips inputs held by case analysis
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell [lindex $buffer 0] -net [get_nets [$net getName]] -buffer_name input_$port
}

# ------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------
repair_design
repair_test_nets

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------
# A buffer that repair puts on a long wire can land in the notch, farther
# from a row than the default displacement allows
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

global_connect
check_supplies $block
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
estimate_parasitics -placement

set cells 0
set area 0.0
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set shares {}
dict for {flavour count} $flavours {
    lappend shares [format "%s %.1f%%" $flavour [expr {100.0 * $count / $cells}]]
}

set report [open $reports/dplace.txt w]
puts $report [format "Placed cells       %d, %.0f um2 without taps and macros" $cells $area]
puts $report [format "Flavours           %s" [join $shares {, }]]
puts $report [format "Setup at SS        WNS %.1f ps, TNS %.1f ps" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $report [format "Hold at SS and FF  WNS %.1f ps" [sta::worst_slack -min]]
close $report

report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $reports/dplace_setup.txt

save_stage 4_dplace.odb
