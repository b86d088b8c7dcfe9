# ------------------------------------------------------------------
# hold_trim.tcl  Hold buffers taken off paths that miss setup
# ------------------------------------------------------------------
# Hold repair at the tree stage sees the tree before its refinement on
# the first global route. In pass-6 it put seven hold buffers on the FFT
# input fft_data[76] ahead of a skid entry whose clock the refinement
# then moved earlier at FF: on the routed database the path missed setup
# by 103.1 ps at SS while its hold slack at FF was 153.3 ps. Buffers that
# hold repair made (named hold*) on a path that misses setup are removed
# while the hold slack through them, less an estimate of their delay at
# FF, stays above the margin; the ECO's hold repair then puts back what a
# path still needs, at its endpoints and without spoiling setup.

# Returns the number of buffers removed and lists each in the report.
# The paths are read from report_checks' text: walking a path's points
# with find_timing_paths and get_property crashed OpenROAD 26Q2
# (PathExpanded::expand, signal 11) on pass-6's routed database.
# With ENOUGH above 0, a path loses hold buffers only until their delay at
# SS covers its setup miss and ENOUGH ps more, so that a path whose clock
# was moved keeps the buffers it does not need to give up.
proc trim_hold_buffers {margin fast_share scratch report {enough 0}} {
    report_checks -path_delay max -slack_max 0 -group_path_count 2000 \
        -endpoint_path_count 1 -digits 1 > $scratch
    set channel [open $scratch]
    set lines [split [read $channel] \n]
    close $channel
    # Each path's hold* buffers, nearest the endpoint first, and its slack
    set paths {}
    set slacks {}
    set current {}
    set slack 0.0
    set lines_read 0
    foreach line $lines {
        if {[string match "Startpoint:*" $line]} {
            if {[llength $current]} {
                lappend paths [lreverse $current]
                lappend slacks $slack
            }
            set current {}
            set slack 0.0
            incr lines_read
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)/Y\s+\((BUF\S+)\)} $line -> delay time inst master]} {
            if {[string match hold* [lindex [split $inst /] end]]} {
                lappend current [list $inst $delay]
            }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \(VIOLATED\)} $line -> value]} {
            set slack $value
        }
    }
    if {[llength $current]} {
        lappend paths [lreverse $current]
        lappend slacks $slack
    }
    if {$lines_read == 0 && [sta::worst_slack -max] < 0} {
        error "trim_hold_buffers: no path read from the setup report ($scratch)"
    }
    set candidates {}
    foreach path $paths path_slack $slacks {
        set consumed 0.0
        set gained 0.0
        foreach entry $path {
            lassign $entry inst delay
            if {$enough > 0 && $gained >= -$path_slack + $enough} {
                break
            }
            # A buffer already taken off for another path takes its delay
            # off this one too
            if {[dict exists $candidates $inst]} {
                set consumed [expr {$consumed + $fast_share * $delay}]
                set gained [expr {$gained + $delay}]
                continue
            }
            set slack [get_property [get_pins $inst/Y] slack_min]
            if {$slack eq "" || $slack eq "INF"} {
                continue
            }
            if {$slack - $consumed - $fast_share * $delay > $margin} {
                dict set candidates $inst [list $slack $delay]
                set consumed [expr {$consumed + $fast_share * $delay}]
                set gained [expr {$gained + $delay}]
            }
        }
    }
    set removed [dict size $candidates]
    dict for {inst figures} $candidates {
        lassign $figures slack delay
        puts $report [format "%s removed: hold slack %.1f ps through it, %.1f ps of delay at SS" $inst $slack $delay]
    }
    puts $report "Hold buffers removed: $removed from [llength $paths] paths that miss setup"
    # remove_buffers would do this, but given a list of instances it
    # removed every buffer of the design (16,056 on pass-6's routed
    # database), so each buffer is bypassed here
    set block [ord::get_db_block]
    dict for {inst figures} $candidates {
        set found [$block findInst [string map {\\ {}} $inst]]
        if {$found eq "NULL"} {
            error "trim_hold_buffers: no instance $inst in the database"
        }
        trim_bypass $found
    }
    return $removed
}

# The buffer's loads move to its input net, and the buffer and its
# output net go. A buffer that drives a port stays.
proc trim_bypass {inst} {
    set in  [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {[llength [$out getBTerms]]} {
        return
    }
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}
