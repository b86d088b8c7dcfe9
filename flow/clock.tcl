# ------------------------------------------------------------------
# clock.tcl  Clock tree queries, trunk rule and tree report
# ------------------------------------------------------------------

# Cells that pass a clock on, with their input and output pins
set clock_stages {BUF* {A Y} INV* {A Y} ICG* {CLK GCLK}}

proc clock_stage_pins {inst} {
    set master [[$inst getMaster] getName]
    foreach {pattern pins} $::clock_stages {
        if {[string match $pattern $master]} {
            return $pins
        }
    }
    return {}
}

proc is_register_clock {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return [expr {[[$iterm getMTerm] getName] eq "clk"}]
    }
    expr {[[$iterm getMTerm] getName] eq "CLK"
          && ![string match ICG* [[$inst getMaster] getName]]}
}

# Nets of one branch below a net, through buffers and inverters only
proc clock_branch_nets {net} {
    set nets [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match INV* $master]} {
                continue
            }
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL" && $next ni $nets} {
                lappend nets $next
                lappend queue $next
            }
        }
    }
    return $nets
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
            return 1
        }
    }
    return 0
}

# The branch net nearest to the macro's clock pin among those whose
# driver switches at least LEAD ps ahead of the target arrival at the slow
# corner. A leaf of the balanced tree is already at the target, and a
# macro's buffer and wire hung there clocked it up to 300 ps late.
proc sram_clock_source {net inst target lead} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set best $net
    set best_distance inf
    foreach candidate [clock_branch_nets $net] {
        if {[string match sram_clock_net_* [$candidate getName]]} {
            continue
        }
        set driver ""
        foreach iterm [$candidate getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival > $target - $lead} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

# Every net of the trees from the clock ports, through buffers and gates
proc clock_tree_nets {block} {
    set nets {}
    set queue {}
    foreach port {clk aclk} {
        set net [[$block findBTerm $port] getNet]
        lappend nets $net
        lappend queue $net
    }
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pins [clock_stage_pins $inst]
            if {![llength $pins] || [[$iterm getMTerm] getName] ne [lindex $pins 0]} {
                continue
            }
            set next [[$inst findITerm [lindex $pins 1]] getNet]
            if {$next ne "NULL" && $next ni $nets} {
                lappend nets $next
                lappend queue $next
            }
        }
    }
    return $nets
}

# Trunk nets drive no register or macro directly, and are routed with
# double spacing.
proc assign_trunk_rule {block} {
    set tech [ord::get_db_tech]
    if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
        create_ndr -name clock_trunk \
            -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
            -width   {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
    }
    set count 0
    foreach net [clock_tree_nets $block] {
        if {![drives_registers $net]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr count
        }
    }
    return $count
}

# Skew and latency of the trees at both corners
proc report_clock_trees {file} {
    close [open $file w]
    foreach corner {slow fast} {
        report_clock_skew -setup -corner $corner -digits 1 >> $file
        report_clock_skew -hold -corner $corner -digits 1 >> $file
    }
    report_clock_latency -digits 1 >> $file
}

# Clock gates as synthesis left them are ICGx1, too weak for the tree
# roots that the builder hangs on them (157 ps at SS for 14 fF). Each is
# sized by the span of the net that it drives.
proc size_clock_gates {block strong weak} {
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        set sinks [expr {[llength $xs] - 1}]
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
        set master [expr {$sinks > 5 || $span > 20.0 ? $strong : $weak}]
        $inst swapMaster [$db findMaster $master]
        incr count
    }
    return $count
}

# Each SRAM's clock pin gets a buffer of its own on the chosen leaf, so
# that a macro pin's load is never on a gate or a leaf buffer directly.
# The buffer stands midway between the leaf's driver and the macro pin:
# placed at the pin, the wire ahead of it had the worst clock slew of
# pass-3's own figures (211 ps at TT at sram_clock_buffer_0/A).
proc hang_sram_clock {block inst leaf buffer index} {
    set db   [ord::get_db]
    set pin  [$inst findITerm clk]
    set cell [odb::dbInst_create $block [$db findMaster $buffer] sram_clock_buffer_$index]
    set net  [odb::dbNet_create $block sram_clock_net_$index]
    $net setSigType CLOCK
    [$cell findITerm A] connect $leaf
    [$cell findITerm Y] connect $net
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found dx dy
            set mx [expr {($x + $dx) / 2}]
            set my [expr {($y + $dy) / 2}]
        }
    }
    # On a row and not on a macro, or else at the pin
    if {[info exists mx]} {
        set free 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$mx >= [$box xMin] && $mx <= [$box xMax] && $my >= [$box yMin] && $my <= [$box yMax]} {
                set free 1
                break
            }
        }
        foreach macro [$block getInsts] {
            if {[[$macro getMaster] isBlock]} {
                set box [$macro getBBox]
                if {$mx >= [$box xMin] && $mx <= [$box xMax] && $my >= [$box yMin] && $my <= [$box yMax]} {
                    set free 0
                }
            }
        }
        if {$free} {
            set x $mx
            set y $my
        }
    }
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Clock arrival alignment
# ------------------------------------------------------------------

# Register clock pins below an instance's clock output, through
# buffers, inverters and gates; a register stands for itself
proc registers_below {inst} {
    set pins [clock_stage_pins $inst]
    if {![llength $pins]} {
        return [list [$inst findITerm CLK]]
    }
    set registers {}
    set queue [list [[$inst findITerm [lindex $pins 1]] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_register_clock $iterm]} {
                lappend registers $iterm
                continue
            }
            set stage [clock_stage_pins [$iterm getInst]]
            if {[llength $stage] && [[$iterm getMTerm] getName] eq [lindex $stage 0]} {
                lappend queue [[[$iterm getInst] findITerm [lindex $stage 1]] getNet]
            }
        }
    }
    return $registers
}

# Mean late arrival at the slow corner over register clock pins (ps)
proc mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    expr {$count ? $sum / $count : 0.0}
}

# Delays the clock at one instance's clock input by a chain of delay
# cells in front of it, until the registers below arrive SHIFT ps later
# at the slow corner, to within half a cell. Returns the shift reached.
proc delay_clock_input {block inst shift cell} {
    set db [ord::get_db]
    set master [$db findMaster $cell]
    set input [$inst findITerm [expr {[llength [clock_stage_pins $inst]] ? [lindex [clock_stage_pins $inst] 0] : "CLK"}]]
    set registers [registers_below $inst]
    set start [mean_arrival $registers]
    lassign [$input getAvgXY] found x y
    set name [$inst getName]
    regsub -all {[^A-Za-z0-9_]} $name _ tag
    set reached 0.0
    set step 0.0
    # Names already taken by an earlier stage's cells are skipped: dbInst
    # and dbNet creation return NULL on a name in use
    set serial 0
    for {set index 0} {$shift - $reached > $step / 2.0 && $index < 40} {incr index} {
        set net [$input getNet]
        while {[$block findInst clock_delay_${tag}_$serial] ne "NULL"
               || [$block findNet clock_delay_net_${tag}_$serial] ne "NULL"} {
            incr serial
        }
        set cell_inst [odb::dbInst_create $block $master clock_delay_${tag}_$serial]
        set new_net [odb::dbNet_create $block clock_delay_net_${tag}_$serial]
        incr serial
        $new_net setSigType CLOCK
        $input disconnect
        [$cell_inst findITerm A] connect $net
        [$cell_inst findITerm Y] connect $new_net
        $input connect $new_net
        $cell_inst setLocation [expr {int($x)}] [expr {int($y)}]
        $cell_inst setPlacementStatus PLACED
        set reached [expr {[mean_arrival $registers] - $start}]
        set step [expr {$reached / ($index + 1)}]
    }
    puts [format "Clock delay at %s: %d cells, %.1f ps later (asked %.1f ps), %d registers" \
        $name $index $reached $shift [llength $registers]]
    return $reached
}

# ------------------------------------------------------------------
# Register arrival spread
# ------------------------------------------------------------------

# Per clock and corner: register arrivals (min, mean, max, spread), the
# count beyond the port window from the mean, and the worst clock pin slew
proc report_clock_spread {file {window 44.5}} {
    set out [open $file w]
    foreach clock {clk aclk} {
        lassign [::clock_arrival::measure $clock] name pins means
        set worst_slew 0.0
        dict for {pin corners} $pins {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst_slew} {
                set worst_slew $slew
            }
        }
        dict for {corner mean} $means {
            set values {}
            dict for {pin corners} $pins {
                if {[dict exists $corners $corner]} {
                    lappend values [expr {[dict get $corners $corner] * 1e12}]
                }
            }
            set mean [expr {$mean * 1e12}]
            set outside 0
            foreach value $values {
                if {abs($value - $mean) > $window} {
                    incr outside
                }
            }
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts $out [format "%-5s %-5s registers %5d  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f ps  beyond %.1f ps of the mean %5d" \
                $clock $corner [llength $values] $low $mean $high [expr {$high - $low}] $window $outside]
        }
        puts $out [format "%-5s worst register clock slew %.1f ps" $clock $worst_slew]
    }
    close $out
}

# ------------------------------------------------------------------
# Gate balancing after the tree
# ------------------------------------------------------------------

# Output arrival of a net's driver at the slow corner (ps)
proc driver_arrival {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [$iterm getName]] arrival_max_rise]
        }
    }
    return ""
}

# Moves a gate's clock input up its chain of buffers to the net that
# switches about SHIFT ps earlier, and removes buffers left without load
proc advance_clock_input {block inst shift} {
    set input [$inst findITerm [lindex [clock_stage_pins $inst] 0]]
    set net [$input getNet]
    set start [driver_arrival $net]
    set chosen $net
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
        set arrival [driver_arrival $net]
        if {$arrival eq "" || $start - $arrival > $shift + 10.0} {
            break
        }
        set chosen $net
    }
    if {$chosen eq [$input getNet]} {
        return 0.0
    }
    set old [$input getNet]
    $input disconnect
    $input connect $chosen
    remove_unloaded_buffers $block $old
    return [expr {$start - [driver_arrival $chosen]}]
}

proc remove_unloaded_buffers {block net} {
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            return
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return
        }
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}

# Clock gates in order of depth, the unit gates first
proc clock_gates_by_depth {block} {
    set depth {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set level 0
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            if {[string match ICG* [[$driver getMaster] getName]]} {
                incr level
            }
            set pins [clock_stage_pins $driver]
            if {![llength $pins]} {
                break
            }
            set net [[$driver findITerm [lindex $pins 0]] getNet]
        }
        lappend depth [list $level $inst]
    }
    set gates {}
    foreach entry [lsort -integer -index 0 $depth] {
        lappend gates [lindex $entry 1]
    }
    return $gates
}

# Every gate below the root gates brings the mean of its registers to
# within TOLERANCE ps of the target, later by delay cells, earlier by
# tapping its clock higher up the balancer's delay chain
# Mean late arrival at the slow corner over a clock's registers (ps), and
# the registers' names
proc clock_mean_late {clock} {
    set names {}
    set sum 0.0
    dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
        dict set names [sta::get_full_name $pin] 1
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    list [expr {$sum / max(1, [dict size $names])}] $names
}

proc balance_clock_gates {block clock tolerance cell skip} {
    lassign [clock_mean_late $clock] target names
    puts [format "Gate balancing: %s registers' mean %.1f ps" $clock $target]
    foreach inst [clock_gates_by_depth $block] {
        if {[$inst getName] in $skip} {
            continue
        }
        set below [registers_below $inst]
        if {![llength $below] || ![dict exists $names [string map {\\ {}} [[lindex $below 0] getName]]]} {
            continue
        }
        set offset [expr {[mean_arrival $below] - $target}]
        if {$offset < -$tolerance} {
            delay_clock_input $block $inst [expr {-$offset}] $cell
        } elseif {$offset > $tolerance} {
            set moved [advance_clock_input $block $inst $offset]
            puts [format "Clock advanced at %s: %.1f ps earlier (asked %.1f ps)" [$inst getName] $moved $offset]
        }
    }
}

# ------------------------------------------------------------------
# Leaf splitting
# ------------------------------------------------------------------
# Groups of sinks sorted along AXIS: at most SIZE, evenly shared, and a
# new group wherever a sink lies more than SPAN from its group's first.
# Without the span, release 1.0 hung seven channel estimator registers
# spread over 194 um on one buffer (121 ps of clock slew at TT).
proc leaf_groups {sorted axis size span} {
    set count [expr {int(ceil([llength $sorted] / double($size)))}]
    set per [expr {int(ceil([llength $sorted] / double($count)))}]
    set groups {}
    set group {}
    foreach entry $sorted {
        if {[llength $group] && ([llength $group] >= $per
                || [lindex $entry $axis] - [lindex $group 0 $axis] > $span)} {
            lappend groups $group
            set group {}
        }
        lappend group $entry
    }
    lappend groups $group
    return $groups
}

# The builder's last level can drive a spread group of registers, whose
# clock pins then saw 192 ps of slew at SS (first try on pass-2's
# placement). Each leaf net with a register pin over LIMIT ps is split
# into groups of at most SIZE registers, sorted along the longer side of
# its box, each behind a buffer at the group's centre.
proc split_slow_leaves {block limit size buffer prefix} {
    set master [[ord::get_db] findMaster $buffer]
    set span [expr {$::env(CTS_CLUSTER_DIAMETER) * [$block getDbUnitsPerMicron]}]
    set split 0
    set index 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sinks {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
                lappend sinks $iterm
                set slew [get_property [get_pins [$iterm getName]] slew_max]
                if {$slew ne "" && $slew > $worst} {
                    set worst $slew
                }
            }
        }
        if {$worst <= $limit || [llength $sinks] < 2} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            lappend sorted [list $iterm $x $y]
        }
        set sorted [lsort -integer -index $axis $sorted]
        foreach group [leaf_groups $sorted $axis $size $span] {
            set sx 0
            set sy 0
            foreach entry $group {
                incr sx [lindex $entry 1]
                incr sy [lindex $entry 2]
            }
            set cell [odb::dbInst_create $block $master ${prefix}_$index]
            set leaf [odb::dbNet_create $block ${prefix}_net_$index]
            $leaf setSigType CLOCK
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $leaf
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $leaf
            }
            $cell setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            $cell setPlacementStatus PLACED
            incr index
        }
        incr split
    }
    puts "Leaf splitting: $split nets split into $index groups"
    return $split
}

# A load that the builder hangs on a clock net only for its capacitance
# (clkload*): a buffer or inverter whose output drives nothing
proc is_dummy_load {iterm} {
    set pins [clock_stage_pins [$iterm getInst]]
    if {![llength $pins] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return 0
    }
    set out [[$iterm getInst] findITerm [lindex $pins 1]]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        return 1
    }
    expr {[llength [[$out getNet] getITerms]] <= 1 && ![llength [[$out getNet] getBTerms]]}
}

# Leaf nets whose loads are all register clock pins, dummy loads aside,
# with their drivers. Pass-7's core reset synchronizer (three
# registers and a clkload) was no leaf without that exception, and its
# leaf stayed 114 ps behind the mean of clk at sign-off.
proc clock_leaf_drivers {block} {
    set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set pure 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[is_register_clock $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
                incr loads
            } elseif {![is_dummy_load $iterm]} {
                set pure 0
            }
        }
        if {$pure && $loads && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            lappend drivers $driver
        }
    }
    return $drivers
}

# Each pure leaf of clk brings its registers' mean to within TOLERANCE ps
# of the clock's mean, as the gates do
proc balance_clock_leaves {block clock tolerance cell skip} {
    lassign [clock_mean_late $clock] target names
    set delayed 0
    set advanced 0
    foreach driver [clock_leaf_drivers $block] {
        set below [registers_below $driver]
        if {![dict exists $names [string map {\\ {}} [[lindex $below 0] getName]]]} {
            continue
        }
        set skipped 0
        foreach iterm $below {
            if {[[$iterm getInst] getName] in $skip} {
                set skipped 1
            }
        }
        if {$skipped} {
            continue
        }
        set offset [expr {[mean_arrival $below] - $target}]
        if {$offset < -$tolerance} {
            delay_clock_input $block $driver [expr {-$offset}] $cell
            incr delayed
        } elseif {$offset > $tolerance} {
            advance_clock_input $block $driver $offset
            incr advanced
        }
    }
    puts [format "Leaf balancing: %s mean %.1f ps, %d leaves delayed, %d advanced" $clock $target $delayed $advanced]
}

# ------------------------------------------------------------------
# Refinement on global-route parasitics
# ------------------------------------------------------------------
# The tree is balanced at the clock tree stage on placement estimates.
# Routed, pass-3's units sat from 23 ps ahead of the mean of clk (output
# stage) to 118 ps behind it (channel store), the core reset synchronizer
# 70 ps behind it, aclk's registers 114 ps behind it and the fabric reset
# synchronizer 328 ps ahead of aclk's mean (sign-off of pass-3 at SS). The
# same moves as at the tree stage are made again on the wires of the first
# global route: gates and pure leaves of clk to its mean, aclk's branch
# below its root gate to the mean of clk, and aclk's registers ahead of
# that gate to the mean of the branch.
#
# A step that stops leaves the tree as the steps before it left it; its
# error and stack are printed and the refinement report says so, since a
# refinement that was not made is no pass.
proc refine_clock_trees {block tolerance cell skip} {
    report_clock_spread $::reports/grt_spread_before.txt
    set steps [list \
        [list balance_clock_gates $block clk $tolerance $cell $skip] \
        [list balance_clock_leaves $block clk $tolerance $cell $::env(ROOT_REGISTERS)] \
        [list align_fabric_clock $block $tolerance $cell]]
    set report [open $::reports/grt_refine.txt w]
    foreach step $steps {
        if {[catch {uplevel #0 $step} message options]} {
            puts "Clock refinement stopped in [lindex $step 0]: $message"
            puts [dict get $options -errorinfo]
            puts $report "STOPPED [lindex $step 0]: $message"
        } else {
            puts $report "done    [lindex $step 0]"
        }
    }
    close $report
    report_clock_spread $::reports/grt_spread_refined.txt
}

proc align_fabric_clock {block tolerance cell} {
    set target [lindex [clock_mean_late clk] 0]
    set root [$block findInst u_root_gate_aclk/u_icg]
    set below [registers_below $root]
    set offset [expr {[mean_arrival $below] - $target}]
    puts [format "Fabric alignment: aclk branch %.1f ps from the mean of clk" $offset]
    if {$offset < -$tolerance} {
        delay_clock_input $block $root [expr {-$offset}] $cell
    } elseif {$offset > $tolerance} {
        set moved [advance_clock_input $block $root $offset]
        puts [format "Clock advanced at u_root_gate_aclk/u_icg: %.1f ps earlier (asked %.1f ps)" $moved $offset]
    }
    # Registers of aclk ahead of the root gate
    set branch [mean_arrival $below]
    set names {}
    foreach iterm $below {
        dict set names [string map {\\ {}} [$iterm getName]] 1
    }
    dict for {pin corners} [lindex [::clock_arrival::measure aclk] 1] {
        set name [sta::get_full_name $pin]
        if {[dict exists $names $name]} {
            continue
        }
        set inst [$block findInst [file dirname $name]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
        }
        if {$inst eq "NULL"} {
            error "align_fabric_clock: no instance for $name"
        }
        set early [expr {$branch - [mean_arrival [list [$inst findITerm CLK]]]}]
        if {$early > $tolerance} {
            delay_clock_input $block $inst $early $cell
        }
    }
}

# ------------------------------------------------------------------
# The builder's delay chains
# ------------------------------------------------------------------
# The builder balances latency with chains of its largest buffer. In
# pass-3's sign-off power, 277 such cells (BUFx12f) drew 1.03 of the
# 4.71 mW of the cells at full load and 0.39 of the 1.08 mW idle, where
# the 448 BUFx2 delay cells of the flow's own balancing drew 0.08 mW at
# full load. Each chain of them takes the delay cell instead, but for its
# last cell, which keeps its drive for the chain's loads, and then loses
# cells from its head until its end switches no later than before, to
# within half a stage. Trials at the tree stage on pass-3's placement:
# with every cell swapped and none removed, the gate balancing's mean of
# clk rose from 633 to 774 ps at SS; as here, 261 cells were swapped and
# 13 removed, and after the balancing the mean was 698.6 ps against
# 632.1 ps unswapped, with the same spread (251.9 against 246.0 ps).
proc is_chain_cell {inst cell} {
    if {![string match *delaybuf_* [$inst getName]]} {
        return 0
    }
    set name [[$inst getMaster] getName]
    expr {([string match BUF* $name] || $name eq $cell) && [llength [chain_loads $inst]] <= 2}
}

proc chain_loads {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Removes a buffer, its loads taking its input net
proc bypass_buffer {inst} {
    set in  [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    foreach iterm [chain_loads $inst] {
        $iterm disconnect
        $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

proc pin_arrival {inst pin} {
    get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# A chain is ungated when no clock gate stands between its head and a
# clock port: it switches in every window, idle included.
proc chain_is_ungated {inst} {
    set net [[$inst findITerm A] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set pins [clock_stage_pins $driver]
        if {![llength $pins] || [string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm [lindex $pins 0]] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
}

# scope: all, or ungated (only the chains that no clock gate stops)
proc slim_delay_buffers {block cell {scope all} {near_um 10.0}} {
    set master [[ord::get_db] findMaster $cell]
    # Chains: runs of chain cells, each driving only the next; a chain
    # starts where the cell ahead is no chain cell
    set chains {}
    foreach inst [$block getInsts] {
        if {![is_chain_cell $inst $cell]} {
            continue
        }
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [is_chain_cell $driver $cell] && [llength [chain_loads $driver]] == 1} {
            continue
        }
        set chain [list $inst]
        set last $inst
        while {1} {
            set loads [chain_loads $last]
            if {[llength $loads] != 1} {
                break
            }
            set next [[lindex $loads 0] getInst]
            if {![is_chain_cell $next $cell] || [[lindex $loads 0] getMTerm] ne [[$next findITerm A] getMTerm]} {
                break
            }
            lappend chain $next
            set last $next
        }
        if {$scope eq "ungated" && ![chain_is_ungated $inst]} {
            continue
        }
        lappend chains $chain
    }
    # Only cells beside the next one take the delay cell: the builder also
    # strings its delay buffers along long routes to a distant gate, where
    # they are repeaters and keep their drive. Pass-8's placement had a
    # chain of five carrying the clock 200 um to the gain reciprocal's gate,
    # and with BUFx2 there its registers came 130 ps late.
    set near [expr {$near_um * [$block getDbUnitsPerMicron]}]
    set swapped 0
    set removed 0
    set reverted 0
    set jobs {}
    foreach chain $chains {
        set last [lindex $chain end]
        set cells {}
        foreach inst [lrange $chain 0 end-1] {
            set next [[lindex [chain_loads $inst] 0] getInst]
            lassign [$inst getLocation] x0 y0
            lassign [$next getLocation] x1 y1
            if {abs($x1 - $x0) + abs($y1 - $y0) <= $near && [[$inst getMaster] getName] ne $cell} {
                lappend cells [list $inst [[$inst getMaster] getName]]
            }
        }
        if {![llength $cells]} {
            continue
        }
        lappend jobs [list $last [pin_arrival $last Y] [pin_arrival [lindex $chain 0] A] [llength $chain] $cells]
    }
    foreach job $jobs {
        foreach entry [lindex $job 4] {
            [lindex $entry 0] swapMaster $master
            incr swapped
        }
    }
    # The swapped chains are timed on a fresh estimate (a swap alone leaves
    # the drivers' wire delays as they were). A late chain loses swapped
    # cells from its head, one stage per step of lateness, and a chain
    # still late after three rounds gets its cells' masters back.
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set late 0
        set next_jobs {}
        foreach job $jobs {
            lassign $job last before head length cells
            set after [pin_arrival $last Y]
            set step [expr {max(1.0, ($after - $head) / $length)}]
            set excess [expr {$after - $before}]
            if {$excess <= $step / 2.0} {
                lappend next_jobs $job
                continue
            }
            incr late
            set drop [expr {max(1, int(round($excess / $step)))}]
            while {$drop > 0 && [llength $cells] > 0} {
                set cells [lassign $cells entry]
                bypass_buffer [lindex $entry 0]
                incr removed
                incr length -1
                incr drop -1
            }
            lappend next_jobs [list $last $before $head $length $cells]
        }
        set jobs $next_jobs
        if {!$late} {
            break
        }
    }
    estimate_parasitics -placement
    foreach job $jobs {
        lassign $job last before head length cells
        set after [pin_arrival $last Y]
        set step [expr {max(1.0, ($after - $head) / $length)}]
        if {$after - $before > $step / 2.0} {
            foreach entry $cells {
                [lindex $entry 0] swapMaster [[ord::get_db] findMaster [lindex $entry 1]]
                incr reverted
            }
        }
    }
    if {$reverted} {
        estimate_parasitics -placement
    }
    puts "Delay chains: [llength $chains] chains, $swapped cells swapped to $cell, $removed removed, $reverted given back their master"
    return $swapped
}

# Worst slew at a register clock pin of a clock, over the corners
proc clock_pin_slew {clock} {
    set slew 0.0
    dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
        set value [get_property $pin slew_max]
        if {$value > $slew} {
            set slew $value
        }
    }
    return $slew
}
