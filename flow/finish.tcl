# ------------------------------------------------------------------
# finish.tcl  Final database, DEF and netlist
# ------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/repair.tcl
source $flow_dir/clock.tcl
source $flow_dir/leakage.tcl
source $flow_dir/final_timing.tcl
load_stage 8_detours.odb

set block [ord::get_db_block]

# SLVT cells with setup slack go to LVT on the ECO's extracted wires
# (flow/leakage.tcl). A make started before the settings existed does not
# pass them, and the stage then takes their defaults.
foreach {name default} {LEAKAGE_RECOVERY 1 LEAKAGE_RECOVERY_LVT 1 LEAKAGE_FIRST_PS 40 LEAKAGE_MARGIN_PS 20
                        FINAL_FLAVOUR_TIMING 1 FINAL_SETUP_MARGIN_PS 15 FINAL_HOLD_MARGIN_PS 5} {
    if {![info exists ::env($name)]} {
        puts "Finish: $name not set, taken as $default"
        set ::env($name) $default
    }
}
if {$::env(LEAKAGE_RECOVERY) || $::env(FINAL_FLAVOUR_TIMING)} {
    set ::clock_tree_built 1
    # The port budgets count from the register nearest the mean clock
    # arrival, which the SDC picks when it is read (at_mean_arrival), so
    # the extracted wires come first, as in the sign-off's timing run.
    # On pass-9's final database (scratch runs), the SDC read first took
    # u_pilot_tracker/weights[154]_reg and the FFT input paths read
    # -23.1 ps; read after the wires it took
    # u_output_stage/turn[2][48]_reg and they read -9.6 ps; the sign-off
    # took u_channel_estimator/stream_data[187]_reg and read -7.4 ps. The
    # final stage, with the SDC read first, had its worst path at -4.4 ps
    # and the FFT input paths above its margin, and left them.
    read_routed_parasitics $results/8_detours.spef
    read_constraints $::env(FLOW_SDC)
    report_stage_timing $reports/final_before_leakage.txt "Final, before leakage recovery"
}
if {$::env(LEAKAGE_RECOVERY)} {
    set report [open $reports/final_leakage.txt w]
    set kept [recover_leakage $::env(LEAKAGE_FIRST_PS) $::env(LEAKAGE_MARGIN_PS) $report]
    close $report
    puts "Finish: $kept cells from SLVT to LVT"
    puts [read [set channel [open $reports/final_leakage.txt]]][close $channel]
    report_stage_timing $reports/final_after_leakage.txt "Final, after leakage recovery"
}
# The last setup and hold misses, by flavour on the ECO's extracted wires
# (flow/final_timing.tcl). It comes after the leakage step: the other way
# round, on pass-7's ECO database, the leakage step's guard took all of
# its swaps back for 6.7 ps of setup that the flavour step had won.
if {$::env(FINAL_FLAVOUR_TIMING)} {
    set report [open $reports/final_timing.txt w]
    set changed [tune_final_flavours $::env(FINAL_SETUP_MARGIN_PS) $::env(FINAL_HOLD_MARGIN_PS) $report]
    close $report
    puts "Finish: $changed cells of another flavour for setup and hold"
    puts [read [set channel [open $reports/final_timing.txt]]][close $channel]
}
# The same step from LVT to RVT, once the last misses are met, and the
# flavour step again for the paths that it brings under the margin.
# Pass-8's sign-off power by instance (idle window) put 0.092 mW of
# leakage in 40,934 LVT cells, 0.145 mW in 8,189 SLVT cells and 0.008 mW
# in 59,871 RVT cells; leakage counts in every window alike, so it lifts
# the partial-load share. Before the flavour step, on pass-8's ECO
# database, its guard took all 36,034 swaps back (setup -25.6 to -32.6 ps
# at SS, TNS -90.3 to -292.4 ps).
if {$::env(LEAKAGE_RECOVERY) && $::env(LEAKAGE_RECOVERY_LVT)} {
    set report [open $reports/final_leakage_lvt.txt w]
    set kept [recover_leakage $::env(LEAKAGE_FIRST_PS) $::env(LEAKAGE_MARGIN_PS) $report L R]
    close $report
    puts "Finish: $kept cells from LVT to RVT"
    puts [read [set channel [open $reports/final_leakage_lvt.txt]]][close $channel]
    if {$kept && $::env(FINAL_FLAVOUR_TIMING)} {
        set report [open $reports/final_timing_lvt.txt w]
        set changed [tune_final_flavours $::env(FINAL_SETUP_MARGIN_PS) $::env(FINAL_HOLD_MARGIN_PS) $report]
        close $report
        puts "Finish: $changed cells of another flavour after the RVT step"
        puts [read [set channel [open $reports/final_timing_lvt.txt]]][close $channel]
    }
}
if {$::env(LEAKAGE_RECOVERY) || $::env(FINAL_FLAVOUR_TIMING)} {
    report_stage_timing $reports/final.txt "Final"
}
global_connect
check_supplies $block
check_placement -verbose

write_db $results/9_final.odb
write_def $results/9_final.def
write_verilog $results/9_final.v
write_verilog -include_pwr_gnd $results/9_final_pg.v
file copy -force $results/8_detours.spef $results/9_final.spef
