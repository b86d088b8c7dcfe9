# ------------------------------------------------------------------
# long_nets.tcl  Small buffers and inverters that drive long nets
# ------------------------------------------------------------------
# Pass-6's ECO, kept under the guard that weighs TNS, left 32 pins over
# the 320 ps slew limit at SS, the worst the scan enables of the two skid
# gates that setup repair had cloned beside the FFT pins: one BUFx2 at
# (71.3, 88.6) drove them 141 um away, 627 ps at their pins. Slew repair
# on the routed parasitics sees no wire on a net that a repair has just
# made or changed, so such a net leaves the ECO as long as it was placed.
#
# A buffer or inverter of low drive whose net spans more than its reach
# (half-perimeter of the net's pins) takes a stronger cell of the same
# flavour. The wire and the net stay as they were, so on the routed
# parasitics the change is timed exactly; after the repairs it is judged
# from the placement alone.

# Reach in um by driver, and the cell it becomes
set long_net_reach {
    BUFx2 60 BUFx3 80 BUFx4 110 BUFx4f 110 BUFx5 110
    INVx1 50 INVx2 60 INVx3 80
}

proc long_net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}
}

proc upsize_long_net_drivers {block report} {
    set db [ord::get_db]
    set clock_nets {}
    foreach net [clock_tree_nets $block] {
        dict set clock_nets [$net getName] 1
    }
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $clock_nets [$net getName]]} {
            continue
        }
        # enable_driver: flow/enables.tcl
        set output [enable_driver $net]
        if {$output eq ""} {
            continue
        }
        set driver [$output getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV)(x[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> kind size flavour]} {
            continue
        }
        if {![dict exists $::long_net_reach $kind$size]} {
            continue
        }
        set span [long_net_span $net]
        if {$span <= [dict get $::long_net_reach $kind$size]} {
            continue
        }
        if {$kind eq "BUF"} {
            set stronger [expr {$span > 150.0 ? "BUFx12f" : "BUFx6f"}]
        } else {
            set stronger [expr {$span > 150.0 ? "INVx8" : "INVx5"}]
        }
        set new [$db findMaster ${stronger}_ASAP7_75t_$flavour]
        if {$new eq "NULL"} {
            continue
        }
        $driver swapMaster $new
        puts $report [format "%-40s %-22s to %-22s net %s, %.1f um" \
            [$driver getName] $master [$new getName] [$net getName] $span]
        incr changed
    }
    return $changed
}
