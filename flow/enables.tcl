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

# The net of a port's first buffer, or the port's own net: the copy of an
# enable reads the port there, next to the pin, not at the end of the
# buffers that carried it to the original logic
proc enable_port_net {net} {
    set nearest $net
    for {set step 0} {$step < 8} {incr step} {
        if {[llength [$net getBTerms]]} {
            return $nearest
        }
        set driver [enable_driver $net]
        if {$driver eq "" || ![enable_is_buffer [$driver getInst]]} {
            return $nearest
        }
        set nearest $net
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $nearest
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
    set long_wire_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
    if {$long_wire_buffer eq "NULL"} {
        error "localize_port_enables: no BUFx4f_ASAP7_75t_R in the libraries"
    }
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
            if {[enable_from_port $input_net]} {
                set input_net [enable_port_net $input_net]
            }
            [$copy findITerm $pin] connect $input_net
        }
        set out [odb::dbNet_create $block "${name}_net"]
        [$copy findITerm [[$driver getMTerm] getName]] connect $out
        $ena disconnect
        $ena connect $out
        enable_remove_unloaded $net
        $copy setLocation $gx $gy
        $copy setPlacementStatus PLACED
        # A far input gets a buffer at its driver, which alone drives the
        # long wire to the copy: on the routed database the ECO's repairs
        # see no wire on such a new branch (pass-6's first try drove 50 fF
        # from an INVx1, 863 ps of slew, -419 ps after the new route)
        foreach iterm [$copy getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set input_net [$iterm getNet]
            set source [enable_driver $input_net]
            if {$source eq ""} {
                continue
            }
            lassign [enable_centre [$source getInst]] sx sy
            if {abs($sx - $gx) + abs($sy - $gy) < $min_distance} {
                continue
            }
            set repeater [odb::dbInst_create $block $long_wire_buffer "${name}_drive_[[$iterm getMTerm] getName]"]
            [$repeater findITerm A] connect $input_net
            set branch [odb::dbNet_create $block "${name}_[[$iterm getMTerm] getName]_net"]
            [$repeater findITerm Y] connect $branch
            $iterm disconnect
            $iterm connect $branch
            $repeater setLocation $sx $sy
            $repeater setPlacementStatus PLACED
            puts $report [format "%s: input %s driven through %s from %s" $name \
                [[$iterm getMTerm] getName] [$repeater getName] [[$source getInst] getName]]
        }
        puts $report [format "%s: %s copied from %s (%.1f um away) for %s" \
            $name [$master getName] [$logic getName] [expr {$distance / 1000.0}] [$gate getName]]
        incr copies
        incr index
    }
    return $copies
}
