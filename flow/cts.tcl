# ------------------------------------------------------------------
# cts.tcl  Clock trees, trunk rule and repair after the tree
# ------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source $flow_dir/repair.tcl
load_stage 4_dplace.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own and
# clock them ahead of the flops. Their pins leave the tree while it is
# built and join the nearest leaf of their own branch afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend sram_clocks [list $inst [$iterm getNet]]
        $iterm disconnect
    }
}

# Registers that are clocked from the root, ahead of the balanced tree
set root_clocks {}
foreach name $::env(ROOT_REGISTERS) {
    set iterm [[$block findInst $name] findITerm CLK]
    lappend root_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------
# Gates are sized first, so that the latency balancer sees their delay
set gates [size_clock_gates $block ICGx4_ASAP7_75t_$primary_vt ICGx2_ASAP7_75t_$primary_vt]
puts "Clock gates sized before the tree: $gates"

set balance [expr {$::env(CTS_BALANCE_LATENCY) ? {} : {-no_insertion_delay}}]
set levels  [expr {$::env(CTS_BALANCE_LEVELS) ? {-balance_levels} : {}}]
clock_tree_synthesis {*}$balance {*}$levels \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -repair_clock_nets \
    -apply_ndr none

# The root buffer's output, not the port's long net
foreach entry $root_clocks {
    lassign $entry iterm net
    foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$sink isInputSignal] && [string match BUF* [$master getName]]} {
            set net [[[$sink getInst] findITerm Y] getNet]
        }
    }
    $iterm connect $net
    puts "[[$iterm getInst] getName] clocked from [$net getName]"
}

set gates [size_clock_gates $block ICGx4_ASAP7_75t_$primary_vt ICGx2_ASAP7_75t_$primary_vt]
puts "Clock gates sized: $gates"


# ------------------------------------------------------------------
# Gate balancing
# ------------------------------------------------------------------
# The balancer left unit means from 682 to 905 ps at SS around a tree
# mean of 740 ps (first try on pass-2's placement). Each gate below the
# root gates is brought to the mean of all registers of clk, the early
# ones by delay cells and the late ones by tapping the balancer's delay
# chain higher up. The port budgets count from that mean.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_spread $reports/cts_spread_tree.txt
if {$::env(SLIM_DELAY_BUFFERS) ne "none"} {
    slim_delay_buffers $block $::env(CLOCK_DELAY_CELL) $::env(SLIM_DELAY_BUFFERS)
    estimate_parasitics -placement
    report_clock_spread $reports/cts_spread_slim.txt
}
split_slow_leaves $block $::env(CLOCK_LEAF_SLEW_PS) 8 [lindex $clock_buffers 1] clock_leaf_split
estimate_parasitics -placement
balance_clock_gates $block clk $::env(CLOCK_BALANCE_TOLERANCE_PS) $::env(CLOCK_DELAY_CELL) \
    {u_root_gate_clk/u_icg u_root_gate_aclk/u_icg}
estimate_parasitics -placement
balance_clock_leaves $block clk $::env(CLOCK_BALANCE_TOLERANCE_PS) $::env(CLOCK_DELAY_CELL) \
    $::env(ROOT_REGISTERS)
estimate_parasitics -placement
split_slow_leaves $block $::env(CLOCK_LEAF_SLEW_PS) 8 [lindex $clock_buffers 1] clock_leaf_resplit
estimate_parasitics -placement

# aclk rises with every second edge of clk, and the register block's
# paths between the two are timed, so its whole tree moves to the mean
# of clk by delay cells ahead of its root gate
set fabric_shift [expr {[lindex [clock_mean_late clk] 0] - [lindex [clock_mean_late aclk] 0]}]
if {$::env(ALIGN_FABRIC_CLOCK) && $fabric_shift > $::env(CLOCK_BALANCE_TOLERANCE_PS)} {
    delay_clock_input $block [$block findInst u_root_gate_aclk/u_icg] $fabric_shift $::env(CLOCK_DELAY_CELL)
}
estimate_parasitics -placement

# SRAM clock pins hang on their own branch where it switches at least
# 80 ps ahead of the registers' mean, and delay cells in front of each
# macro's buffer bring it to that mean.
set tree_mean [lindex [clock_mean_late clk] 0]
set index 0
foreach entry $sram_clocks {
    lassign $entry inst net
    set source [sram_clock_source $net $inst $tree_mean 80.0]
    hang_sram_clock $block $inst $source [lindex $clock_buffers 1] $index
    puts "SRAM [$inst getName] clocked from [$source getName]"
    incr index
}
estimate_parasitics -placement
for {set index 0} {$index < [llength $sram_clocks]} {incr index} {
    set buffer [$block findInst sram_clock_buffer_$index]
    set early [expr {$tree_mean - [mean_arrival [registers_below $buffer]]}]
    puts [format "SRAM clock %d: %.1f ps ahead of the tree mean" $index $early]
    if {$early > 20.0} {
        delay_clock_input $block $buffer $early $::env(CLOCK_DELAY_CELL)
    }
}

# Double spacing on every net of the trees that drives no register. The
# balanced tree has about 1,300 such nets, and with the rule on them
# pass-3's global route had not cleared its overflow after 100 congestion
# iterations. Without it the overflow before iterations fell from 33,015
# to 12,336 and the global route cleared in 14 minutes (trial g1), so the
# rule is off.
if {$::env(CLOCK_TRUNK_RULE)} {
    set trunks [assign_trunk_rule $block]
    puts "Trunk rule on $trunks nets"
}

detailed_placement
global_connect
save_stage 5_cts_tree.odb
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY)} {
    report_clock_spread $reports/cts_spread.txt
    exit
}

# ------------------------------------------------------------------
# Repair with the trees in place
# ------------------------------------------------------------------
# The port budgets follow the clock arrival, so the constraints are read
# again once the trees are built.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

report_stage_timing $reports/cts_before_repair.txt "Before repair"
report_clock_spread $reports/cts_spread.txt

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 {*}$::env(REPAIR_TIMING_ARGS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_MARGIN_PS) -verbose
set shift_hold [repair_shift_hold $::env(HOLD_MARGIN_PS)]

# The fast flavour is held to its share by moving cells with room to spare
# back to the primary flavour.
recover_flavour $::env(SLVT_TARGET_PCT) {estimate_parasitics -placement}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies $block

save_stage 5_cts.odb

estimate_parasitics -placement
report_stage_timing $reports/cts.txt "After repair"
report_clock_trees $reports/cts_clocks.txt
report_clock_spread $reports/cts_spread_after.txt
