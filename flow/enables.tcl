# ------------------------------------------------------------------
# enables.tcl  Port-fed clock gate enables made next to their gates
# ------------------------------------------------------------------
# A gate whose enable takes an input port must see that port late in the
# cycle (specification, section 7). Setup repair clones such gates next to
# their registers, but the enable logic stays where the placer put it:
# in pass-6 the skid entries' gates were cloned at x 212 um beside the
# capture bank and the FFT pins, while their enable, an AND3 of
# write_pointer, ready and fft_valid, stood at x 28 um with the FFT
# input's control, so fft_valid crossed the block twice (-91.1 ps at the
# tree stage). Each such gate gets its own copy of the enable's last
# logic cell next to it. The copy reads the same nets, so the logic is
# unchanged; only the port's wire and the registered inputs' wires grow.

# Driver iterm of a net, or "" for a port or an undriven net
proc enable_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc enable_is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# Whether a net is an input port's, through buffers
proc enable_from_port {net} {
    for {set step 0} {$step < 8} {incr step} {
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return 1
                }
            }
        }
        set driver [enable_driver $net]
        if {$driver eq "" || ![enable_is_buffer [$driver getInst]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc enable_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer left without loads goes, and the buffers ahead of it likewise
proc enable_remove_unloaded {net} {
    while {1} {
        set driver [enable_driver $net]
        if {$driver eq "" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            return
        }
        set inst [$driver getInst]
        if {![enable_is_buffer $inst]} {
            return
        }
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Copies the last logic cell ahead of each far gate's enable. Returns the
# number of copies; lists each in the report channel.
proc localize_port_enables {block min_distance_um report} {
    set min_distance [expr {round($min_distance_um * 1000)}]
    set copies 0
    set index 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set ena [$gate findITerm ENA]
        set net [$ena getNet]
        if {$net eq "NULL"} {
            continue
        }
        # Back through buffers to the last logic cell
        set driver [enable_driver $net]
        while {$driver ne "" && [enable_is_buffer [$driver getInst]]} {
            set driver [enable_driver [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver eq ""} {
            continue
        }
        set logic [$driver getInst]
        set master [$logic getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]] || [string match *DFF* [$master getName]]} {
            continue
        }
        set inputs {}
        set fed 0
        foreach iterm [$logic getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [list [[$iterm getMTerm] getName] [$iterm getNet]]
                if {[enable_from_port [$iterm getNet]]} {
                    set fed 1
                }
            }
        }
        if {!$fed || [llength $inputs] > 4} {
            continue
        }
        lassign [enable_centre $gate] gx gy
        lassign [enable_centre $logic] lx ly
        set distance [expr {abs($gx - $lx) + abs($gy - $ly)}]
        if {$distance < $min_distance} {
            continue
        }
        # The copy stands beside the gate and drives its enable alone
        set name "enable_copy_$index"
        while {[$block findInst $name] ne "NULL"} {
            incr index
            set name "enable_copy_$index"
        }
        set copy [odb::dbInst_create $block $master $name]
        foreach input $inputs {
            lassign $input pin input_net
            [$copy findITerm $pin] connect $input_net
        }
        set out [odb::dbNet_create $block "${name}_net"]
        [$copy findITerm [[$driver getMTerm] getName]] connect $out
        $ena disconnect
        $ena connect $out
        enable_remove_unloaded $net
        $copy setLocation $gx $gy
        $copy setPlacementStatus PLACED
        puts $report [format "%s: %s copied from %s (%.1f um away) for %s" \
            $name [$master getName] [$logic getName] [expr {$distance / 1000.0}] [$gate getName]]
        incr copies
        incr index
    }
    return $copies
}
