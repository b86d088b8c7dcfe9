# ------------------------------------------------------------------
# finish.tcl  Final database, DEF and netlist
# ------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/repair.tcl
source $flow_dir/clock.tcl
source $flow_dir/leakage.tcl
load_stage 8_eco.odb

set block [ord::get_db_block]

# SLVT cells with setup slack go to LVT on the ECO's extracted wires
# (flow/leakage.tcl). A make started before the settings existed does not
# pass them, and the stage then takes their defaults.
foreach {name default} {LEAKAGE_RECOVERY 1 LEAKAGE_FIRST_PS 40 LEAKAGE_MARGIN_PS 20} {
    if {![info exists ::env($name)]} {
        puts "Finish: $name not set, taken as $default"
        set ::env($name) $default
    }
}
if {$::env(LEAKAGE_RECOVERY)} {
    set ::clock_tree_built 1
    read_constraints $::env(FLOW_SDC)
    read_routed_parasitics $results/8_eco.spef
    report_stage_timing $reports/final_before_leakage.txt "Final, before leakage recovery"
    set report [open $reports/final_leakage.txt w]
    set kept [recover_leakage $::env(LEAKAGE_FIRST_PS) $::env(LEAKAGE_MARGIN_PS) $report]
    close $report
    puts "Finish: $kept cells from SLVT to LVT"
    puts [read [set channel [open $reports/final_leakage.txt]]][close $channel]
    report_stage_timing $reports/final.txt "Final, after leakage recovery"
}
global_connect
check_supplies $block
check_placement -verbose

write_db $results/9_final.odb
write_def $results/9_final.def
write_verilog $results/9_final.v
write_verilog -include_pwr_gnd $results/9_final_pg.v
file copy -force $results/8_eco.spef $results/9_final.spef
