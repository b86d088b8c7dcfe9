# ------------------------------------------------------------------
# port_clock.tcl  Port registers' clock leaves on routed parasitics
# ------------------------------------------------------------------
# The port budgets count from the mean clock arrival, and the sign-off
# holds every port register within 44.5 ps of that mean. The tree is
# balanced on placement estimates and again on global-route wires; the
# route then moves leaves. Pass-11's route left the 384 FFT input entry
# registers (two cloned gates, about 55 leaves with three or four delay
# cells each, put there by the refinement on global-route wires) 43 to
# 82 ps after the mean of clk at the flow's slow corner, and the
# sign-off found 379 of its 540 port registers over at SS (worst 80.4 ps,
# the same register the flow's figures put 81.8 ps late). Here each leaf
# that drives a port register later than the bound loses the project's
# own delay cells in front of it, nearest the leaf first, while its
# latest port register stays later than the bound and its earliest stays
# within the lower bound; a late leaf without such cells takes its clock
# from higher up its chain of buffers.

# Registers of clk with a path from an FFT, demapper or scan data input
# port or to a demapper, FFT or scan output port, through logic cells only
# (names as the database holds them). The scan chains' first and last
# flops count: run 2 of pass-11 left one of them, a symbol store stream
# register on a leaf without delay cells, 57.1 ps after the mean in the
# sign-off.
proc port_registers {block} {
    set registers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match fft_* $name] && ![string match dm_* $name]
            && ![string match scan_in* $name] && ![string match scan_out* $name]} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list [$bterm getNet]]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
                    dict set registers [$inst getName] 1
                    continue
                }
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} {
                        continue
                    }
                    if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend queue $next
                    }
                }
            }
        }
    }
    return [dict keys $registers]
}

# Late arrival at the slow corner of one clock pin (ps)
proc pin_arrival {iterm} {
    get_property [get_pins [$iterm getName]] arrival_max_rise
}

# The driver instance of a net, or ""
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Trims the delay cells in front of late port register leaves. Returns a
# list: the cells removed, and the nets whose wires must be drawn again.
#
# With SCOPE "all" every leaf of clk is taken, port registers or not, and
# a leaf without delay cells stays: on pass-12's routed database, after
# the port leaves were brought near the mean, the FFT input's tone
# registers, which the entry registers feed, stood 30 to 52 ps late at SS
# (78 ps of skew from entry to tone at FF), and hold repair put 732
# buffers in, most on those paths.
proc trim_port_leaves {block high low report {scope port}} {
    lassign [clock_mean_late clk] mean names
    puts $report [format "Clock leaves (%s): mean of clk %.1f ps, bound +%.1f/-%.1f ps" $scope $mean $high $low]
    if {$scope eq "all"} {
        set registers {}
        foreach inst [$block getInsts] {
            set iterm [$inst findITerm CLK]
            if {$iterm ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]
                && [dict exists $names [string map {\\ {}} [$iterm getName]]]} {
                lappend registers [$inst getName]
            }
        }
    } else {
        set registers [port_registers $block]
    }
    # Registers by leaf driver
    set leaves {}
    foreach name $registers {
        set iterm [[$block findInst $name] findITerm CLK]
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $names [string map {\\ {}} [$iterm getName]]]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver ne ""} {
            dict lappend leaves [$driver getName] [expr {[pin_arrival $iterm] - $mean}]
        }
    }
    set removed 0
    set redraw {}
    set late 0
    dict for {leaf offsets} $leaves {
        set latest [tcl::mathfunc::max {*}$offsets]
        set earliest [tcl::mathfunc::min {*}$offsets]
        if {$latest <= $high} {
            continue
        }
        incr late
        set inst [$block findInst $leaf]
        set input [$inst findITerm [lindex [clock_stage_pins $inst] 0]]
        set gone 0.0
        set cells {}
        while {$latest - $gone > $high} {
            set above [net_driver [$input getNet]]
            if {$above eq "" || ![string match clock_delay_* [$above getName]]} {
                break
            }
            set in_net [[$above findITerm A] getNet]
            # The cell's own step, from its input pin: the leaf takes the
            # cell's place on the input net and keeps that net's wire delay
            # to it. Counted from the net's driver, the first cell of a
            # chain on a long shared net carried that wire in its step;
            # pass-14's first pass trimmed the port leaves to +20 ps so,
            # and routed they stood up to +56.1 ps (second pass: +74.0 ps)
            set step [expr {[pin_arrival [$above findITerm Y]] - [pin_arrival [$above findITerm A]]}]
            if {$earliest - $gone - $step < -$low} {
                break
            }
            # The leaf takes the cell's input net; the cell and its output
            # net go
            set out_net [$input getNet]
            if {[llength [$out_net getITerms]] != 2} {
                break
            }
            $input disconnect
            $input connect $in_net
            lappend cells [$above getName]
            odb::dbInst_destroy $above
            odb::dbNet_destroy $out_net
            set gone [expr {$gone + $step}]
            dict set redraw [$in_net getName] 1
            incr removed
        }
        # A leaf without such cells takes its clock from higher up its
        # chain of buffers, as far as its earliest port register may go
        # (advance_clock_input stops within 10 ps past the shift asked)
        set advanced 0.0
        if {![llength $cells] && $scope ne "all"} {
            set shift [expr {$earliest + $low - 10.0}]
            if {$shift > 5.0} {
                set old [[$input getNet] getName]
                set advanced [advance_clock_input $block $inst $shift]
                if {$advanced > 0.0} {
                    dict set redraw [[$input getNet] getName] 1
                    # The net it left keeps a branch to the leaf
                    if {[$block findNet $old] ne "NULL"} {
                        dict set redraw $old 1
                    }
                    incr removed
                }
            }
        }
        puts $report [format "%s: port registers %+.1f to %+.1f ps, %d delay cells removed (%.1f ps), advanced %.1f ps: %s" \
            $leaf $earliest $latest [llength $cells] $gone $advanced [join $cells {, }]]
    }
    puts $report "Port clock leaves: $late leaves later than the bound, $removed delay cells removed"
    return [list $removed [dict keys $redraw]]
}

# Earliest and latest port register of clk against the mean of clk at the
# slow corner (ps), for the stage's guard
proc port_spread {block} {
    lassign [clock_mean_late clk] mean names
    set offsets {}
    foreach name [port_registers $block] {
        set iterm [[$block findInst $name] findITerm CLK]
        if {[dict exists $names [string map {\\ {}} [$iterm getName]]]} {
            lappend offsets [expr {[pin_arrival $iterm] - $mean}]
        }
    }
    if {![llength $offsets]} {
        error "port_spread: no port register of clk is timed"
    }
    list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
}

# Port registers of clk by leaf driver: a dict from the leaf driver's name
# to the offsets of its port registers from the mean of clk at the slow
# corner (ps)
proc port_leaf_offsets {block} {
    lassign [clock_mean_late clk] mean names
    set leaves {}
    foreach name [port_registers $block] {
        set iterm [[$block findInst $name] findITerm CLK]
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $names [string map {\\ {}} [$iterm getName]]]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver ne ""} {
            dict lappend leaves [$driver getName] [expr {[pin_arrival $iterm] - $mean}]
        }
    }
    return $leaves
}

# Leaves still later than the bound once their delay cells are gone hang
# on a buffer whose routed net is slow: pass-12's route left one BUFx12f
# below an FFT input entry gate driving 30 leaves over the entry bank
# (68 fF, 78 ps of wire delay and 242 ps of slew at its far loads), and
# its leaves 114 to 182 ps after the mean of clk with their delay cells,
# 50 to 103 ps without them. Here each clock buffer with such leaves
# below it, through their own delay cells, gets copies of its own kind,
# fed from its own input net, each at the centre of a group of at most
# SIZE of those branches and driving them; a buffer left without loads
# goes.
# Returns the number of copies.
proc split_late_drivers {block high size report} {
    set span [expr {$::env(CTS_CLUSTER_DIAMETER) * [$block getDbUnitsPerMicron]}]
    # Late leaves by their driver
    set late {}
    dict for {leaf offsets} [port_leaf_offsets $block] {
        if {[tcl::mathfunc::max {*}$offsets] <= $high} {
            continue
        }
        set inst [$block findInst $leaf]
        set input [$inst findITerm [lindex [clock_stage_pins $inst] 0]]
        set above [net_driver [$input getNet]]
        # Up through the leaf's own delay cells to the buffer it shares:
        # the trim can leave the first of them, whose step is mostly the
        # shared net's wire
        while {$above ne "" && [string match clock_delay_* [$above getName]]
               && [llength [[$input getNet] getITerms]] == 2} {
            set input [$above findITerm A]
            set above [net_driver [$input getNet]]
        }
        if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} {
            continue
        }
        dict lappend late [$above getName] $input
    }
    set copies 0
    dict for {name inputs} $late {
        set driver [$block findInst $name]
        set source [[$driver findITerm A] getNet]
        set old [[$driver findITerm Y] getNet]
        set xs {}
        set ys {}
        set sorted {}
        foreach iterm $inputs {
            lassign [$iterm getAvgXY] found x y
            lappend sorted [list $iterm $x $y]
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $sorted]
        set groups [leaf_groups $sorted $axis $size $span]
        foreach group $groups {
            set serial 0
            while {[$block findInst port_clock_split_$serial] ne "NULL"
                   || [$block findNet port_clock_split_net_$serial] ne "NULL"} {
                incr serial
            }
            set cell [odb::dbInst_create $block [$driver getMaster] port_clock_split_$serial]
            set net [odb::dbNet_create $block port_clock_split_net_$serial]
            $net setSigType CLOCK
            [$cell findITerm A] connect $source
            [$cell findITerm Y] connect $net
            set sx 0
            set sy 0
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $net
                incr sx [lindex $entry 1]
                incr sy [lindex $entry 2]
            }
            $cell setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            $cell setPlacementStatus PLACED
            incr copies
        }
        puts $report [format "%s (%s): %d late leaves on %d copies" $name [[$driver getMaster] getName] \
            [llength $inputs] [llength $groups]]
        remove_unloaded_buffers $block $old
    }
    puts $report "Late leaf drivers: [dict size $late] split into $copies copies"
    return $copies
}

# Leaves whose earliest port register is more than LOW before the mean of
# clk take delay cells in front of them, to bring their port registers to
# the mean without their latest passing HIGH. Pass-12's route left one
# leaf hung directly on an FFT input entry gate 76 ps before the mean.
# Returns the number of leaves delayed.
proc delay_early_leaves {block high low cell report} {
    set delayed 0
    dict for {leaf offsets} [port_leaf_offsets $block] {
        set earliest [tcl::mathfunc::min {*}$offsets]
        set latest [tcl::mathfunc::max {*}$offsets]
        if {$earliest >= -$low} {
            continue
        }
        set shift [expr {min(-($earliest + $latest) / 2.0, $high - $latest)}]
        if {$shift < 5.0} {
            puts $report [format "%s: port registers %+.1f to %+.1f ps, no room to delay" $leaf $earliest $latest]
            continue
        }
        set reached [delay_clock_input $block [$block findInst $leaf] $shift $cell]
        puts $report [format "%s: port registers %+.1f to %+.1f ps, delayed %.1f ps (asked %.1f ps)" \
            $leaf $earliest $latest $reached $shift]
        incr delayed
    }
    puts $report "Early port leaves delayed: $delayed"
    return $delayed
}

# Clock gates whose registers' mean stands later than HIGH after the mean
# of clk take their clock from higher up their chain of buffers, by that
# mean, as far as their earliest register may go without passing LOW
# before the mean (advance_clock_input stops within 10 ps past the shift
# asked). The deepest gates go first, so that a gate later than its
# siblings moves alone; a gate above them then moves all of them. Gates
# with port registers below them stay: those leaves are trimmed alone
# above, within the port bounds, and an earlier gate clock takes setup
# from a port-fed enable (pass-12's setup miss, fft_valid to an FFT input
# entry gate's enable). On the
# first detour pass's database of pass-12's routed layout the FFT
# input's tone registers stood +28.7 to +52.3 ps at SS behind two delay
# cells in front of their cloned gate, and the entry registers that
# feed them +4.2 to +50.8 ps: with the fast corner's derating, 78 ps of
# skew from entry to tone there and 29.7 ps of hold miss, which hold
# repair met with some 750 buffers. The tree stage balances the gates the
# same way on placement estimates (balance_clock_gates).
# Returns the number of gates advanced.
proc advance_late_gates {block high low report} {
    lassign [clock_mean_late clk] mean names
    set ports {}
    foreach name [port_registers $block] {
        dict set ports $name 1
    }
    set advanced 0
    foreach inst [lreverse [clock_gates_by_depth $block]] {
        set below [registers_below $inst]
        set offsets {}
        set port 0
        foreach iterm $below {
            if {[dict exists $ports [[$iterm getInst] getName]]} {
                set port 1
                break
            }
            if {![dict exists $names [string map {\\ {}} [$iterm getName]]]} {
                continue
            }
            set arrival [pin_arrival $iterm]
            if {$arrival ne "" && $arrival ne "INF"} {
                lappend offsets [expr {$arrival - $mean}]
            }
        }
        if {$port || ![llength $offsets]} {
            continue
        }
        set average [expr {[::tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        set earliest [tcl::mathfunc::min {*}$offsets]
        if {$average <= $high} {
            continue
        }
        set shift [expr {min($average, $earliest + $low - 10.0)}]
        if {$shift <= 5.0} {
            continue
        }
        set moved [advance_clock_input $block $inst $shift]
        puts $report [format "Gate %s: %d registers %+.1f to %+.1f ps (mean %+.1f), advanced %.1f ps of %.1f asked" \
            [$inst getName] [llength $offsets] $earliest [tcl::mathfunc::max {*}$offsets] $average $moved $shift]
        if {$moved > 0.0} {
            incr advanced
        }
    }
    puts $report "Late clock gates advanced: $advanced"
    return $advanced
}

# ------------------------------------------------------------------
# Clock pin slew on the routed parasitics
# ------------------------------------------------------------------
# Leaves are split at the tree stage on placement estimates, and the
# route then lengthens some: pass-12's routed tree had register clock
# pins up to 77.2 ps at SS (70.9 ps at TT in the sign-off, whose bar is
# 60 ps), on nets of BUFx8 and BUFx12f drivers spread over 20 to 40 um.
# Each clock buffer whose net has a register clock pin over LIMIT ps at
# the slow corner hands its register clock pins to copies of itself, fed
# from its own input net, each at the centre of a group of at most SIZE
# of them; a buffer left without loads goes. The next stronger buffer in
# place was tried first on pass-12's routed database: routed again, its
# nets came out slower (62.6 to 84.7 ps at a BUFx8 made a BUFx12f).
# Returns the number of nets split.
#
# With SCOPE "all", every input load of the net counts, buffers and the
# project's delay cells too, and the copies are named clock_net_copy_*:
# on the routed database of pass-15's run from synthesis the BUFx12f
# clkbuf_0_clonenet_1_u_fft_input/_2134_ drove 30 FFT input entry leaves
# and their delay cells with 106 ps of wire delay and 321 ps of slew at
# their inputs. The first detour pass took the leaves' delay cells off on
# extracted wires and the leaves, now on that net, stood up to 114.4 ps
# after the mean of clk once routed; the port leaves are therefore timed
# after such nets are split (ECO_CLOCK_NET_SLEW_PS).
proc split_slow_clock_pins {block limit size report {scope registers}} {
    set span [expr {$::env(CTS_CLUSTER_DIAMETER) * [$block getDbUnitsPerMicron]}]
    set prefix [expr {$scope eq "all" ? "clock_net_copy" : "clock_pin_copy"}]
    set kind [expr {$scope eq "all" ? "clock load pin" : "register clock pin"}]
    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set worst 0.0
        set driver ""
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {($scope eq "all" ? [$iterm isInputSignal] : [is_register_clock $iterm])
                      && ![[[$iterm getInst] getMaster] isBlock]} {
                lappend pins $iterm
                set slew [get_property [get_pins [$iterm getName]] slew_max]
                if {$slew ne "" && $slew > $worst} {
                    set worst $slew
                }
            }
        }
        if {$worst > $limit && $driver ne ""} {
            lappend slow_nets [list $net $driver $pins $worst]
        }
    }
    set split 0
    foreach entry $slow_nets {
        lassign $entry net driver pins worst
        if {![string match BUF* [[$driver getMaster] getName]] || [$driver findITerm A] eq "NULL"} {
            puts $report [format "%s: worst %s %.1f ps, driver %s (%s) left" \
                [$net getName] $kind $worst [$driver getName] [[$driver getMaster] getName]]
            continue
        }
        set source [[$driver findITerm A] getNet]
        set xs {}
        set ys {}
        set sorted {}
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found x y
            lappend sorted [list $iterm $x $y]
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set groups [leaf_groups [lsort -integer -index $axis $sorted] $axis $size $span]
        set names {}
        foreach group $groups {
            set serial 0
            while {[$block findInst ${prefix}_$serial] ne "NULL"
                   || [$block findNet ${prefix}_net_$serial] ne "NULL"} {
                incr serial
            }
            set copy [odb::dbInst_create $block [$driver getMaster] ${prefix}_$serial]
            set copy_net [odb::dbNet_create $block ${prefix}_net_$serial]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $source
            [$copy findITerm Y] connect $copy_net
            set sx 0
            set sy 0
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $copy_net
                incr sx [lindex $item 1]
                incr sy [lindex $item 2]
            }
            $copy setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            $copy setPlacementStatus PLACED
            lappend names [$copy getName]
        }
        puts $report [format "%s: worst %s %.1f ps, %d pins of %s (%s) on %s" \
            [$net getName] $kind $worst [llength $pins] [$driver getName] [[$driver getMaster] getName] [join $names {, }]]
        remove_unloaded_buffers $block $net
        incr split
    }
    puts $report "Clock nets split for $kind slew: $split"
    return $split
}

# Each port leaf of clk with its port registers' offsets from the mean
proc report_port_leaves {block channel} {
    dict for {leaf offsets} [port_leaf_offsets $block] {
        set inst [$block findInst $leaf]
        set above [net_driver [[$inst findITerm [lindex [clock_stage_pins $inst] 0]] getNet]]
        puts $channel [format "port leaf %s: %d port registers %+.1f to %+.1f ps, fed by %s" $leaf [llength $offsets] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
            [expr {$above eq "" ? "a port" : [$above getName]}]]
    }
}

# Clock nets with a register clock pin over LIMIT ps at the slow corner
proc report_slow_clock_pins {block limit channel} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set worst 0.0
        set count 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[is_register_clock $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
                set slew [get_property [get_pins [$iterm getName]] slew_max]
                if {$slew ne "" && $slew > $limit} {
                    incr count
                    set worst [expr {max($worst, $slew)}]
                }
            }
        }
        if {$count} {
            set box [$net getTermBBox]
            puts $channel [format "slow clock net %s: %d register pins over %.1f ps, worst %.1f ps, driver %s (%s), pin box %.1f by %.1f um" \
                [$net getName] $count $limit $worst [$driver getName] [[$driver getMaster] getName] \
                [expr {[$box dx] / 1000.0}] [expr {[$box dy] / 1000.0}]]
        }
    }
}
