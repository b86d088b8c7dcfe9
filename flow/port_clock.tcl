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
proc trim_port_leaves {block high low report} {
    lassign [clock_mean_late clk] mean names
    puts $report [format "Port clock leaves: mean of clk %.1f ps, bound +%.1f/-%.1f ps" $mean $high $low]
    # Port registers by leaf driver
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
            set step [expr {[pin_arrival [$above findITerm Y]] - [driver_arrival $in_net]}]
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
        if {![llength $cells]} {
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
