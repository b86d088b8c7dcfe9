.. ------------------------------------------------------------------
.. design_review.rst  Findings of the plan reviews and their cover
.. ------------------------------------------------------------------

====================
Design review record
====================

1. Scope
========

The plan was reviewed twice against the requirements, by reading only. Each
finding below is a failing case worked through the plan, with its severity,
the fix that the specification now carries (or the reason for none), and the
bench run, assertion or layout run that covers it. Bench runs are those of
tests/README.rst; the outcome of each run is recorded in runs/.

2. First review
===============

The first review found the thirteen cases below.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - Products of textbook Alamouti against the IEEE 802.11 mapping
       (stream 2 sends -s2* then s1*): h1 = 1, h2 = 0, s1 = s2 = 1 gave
       s2 = -1, and a model written from the same plan agreed
     - Serious
     - Products h1* y1, h2 y2*, h1* y2, h2 y1*; s2 = C e^(-j phi2) - D e^(+j phi1)
       (spec 1, 3.3, 3.7)
     - Model self-check with h2 = 0; bench run bw20, packet 0 with h2 = 0
   * - DR-2
     - Gate enables reset to idle at the first reset edge, so flops behind
       them kept their power-up state (a lane valid of 1 gave an extra
       `dm_valid`)
     - Serious
     - Synchronized reset ORed into every gate enable; minimum reset length
       covers synchronizer, enable register and one edge (spec 5.2, 6.2)
     - Four-state reset simulation; gate-level runs from random starts;
       bench run reset_both from a random start
   * - DR-3
     - Nothing marked VHT-SIG-B, so a four-symbol packet arrived as seven
       data symbols and every pair was wrong
     - Serious
     - `fft_input` takes and drops the symbol after VHT-LTF2 (spec 2.1)
     - Every bench packet carries VHT-SIG-B
   * - DR-4
     - `aclk` samples every second `clk` edge, so one-cycle status events
       were missed and the packet count read about half
     - Serious
     - Counters and sticky flags stay in the `clk` domain, read as levels;
       clears reach the core as one `clk` cycle (spec 6.1)
     - Bench compares PACKET_COUNT and the flags with the packets sent (all
       runs; registers, malformed)
   * - DR-5
     - With 10% of flops ungated and the 195-flop capture bank clocked
       every cycle, idle came to 35 to 53% of full load
     - Serious
     - Root gate per clock, at least 98% of flops gated, capture bank gated
       from `fft_valid`, idle budgeted at 10% of full load (spec 7)
     - Power of the final netlist in runs idle, partial and workload; gated
       flop share script
   * - DR-6
     - A registered `dm_ready` lost pair k on a one-cycle drop, and waiting
       for it repeated a pair; AXI B and R likewise
     - Serious
     - `dm_ready`, `s_axi_bready` and `s_axi_rready` drive the hold enable of
       their output registers in the same cycle (interface 3, 4.1)
     - Bench run stalls, checked word by word with random stalls on every
       ready
   * - DR-7
     - With two chains on two lanes the sequencer read the channel store
       every cycle and the phase came 37 cycles after the last pilot
     - Serious
     - Pilot reads have priority; the sequencer waits one cycle, at most 16
       cycles a pair (spec 4.2)
     - Bench run back_to_back (two chains, symbols back to back) reports
       `phase_latency_cycles`
   * - DR-8
     - An odd data-symbol count or a short symbol held a slot and the
       channel store for ever and `fft_ready` stayed low
     - Serious
     - `fft_last` or an inner `fft_first` closes the packet, drops the
       unpaired and incomplete symbols and sets an error flag (spec 4.4)
     - Bench run malformed, then a good packet
   * - DR-9
     - After a core reset the demapper could not tell where the next packet
       began, and `fft_ready` stayed high for the reset edge
     - Serious
     - `dm_first` marks a packet's first pair; handshake outputs ANDed with
       the synchronized reset after their flops (interface 3, 5)
     - Bench runs reset_core and reset_both: no transfer during reset, next
       packet exact
   * - DR-10
     - Five R0 macro columns needed 150 um of a 146.6 um left part, and a
       slot stack is 126 um deep, not 84
     - Serious
     - Facing pairs on shared channels, slot stacks by the notch, channel
       store under the notch (spec 9)
     - First floorplan and global route, picture and overflow in runs/
   * - DR-11
     - A 700 ps stage budget ignored scan clock-to-output, setup,
       uncertainty, OCV and skew
     - Minor
     - Stage budget of 640 ps (spec 8.1)
     - Placed timing at SS in the trial run
   * - DR-12
     - With enables 0x55 on two lanes, lane 0 took all four chains
     - Minor
     - Enabled chains dealt to lanes in turn (spec 4.3)
     - Bench run partial with mask 0xA5
   * - DR-13
     - The chip's own M9 drop was argued to come out of the 2%
     - Not taken
     - The requirements give 2% per rail to this block as one instance, and
       the block has one level, so the limit stays 2%
     - Static IR drop run at sign-off

3. Second review
================

The second review gave five further cases. Each is entered as it held for
the plan.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-14
     - Closing a packet at `fft_last` released the slots and channel store
       that its last pair still read, so the next packet's estimate
       overwrote the channel of about 130 tone pairs
     - Serious
     - Closing releases only incomplete and unpaired symbols; a complete
       pair keeps its slots and the channel store, and the next packet's
       first tone waits for it (spec 4.4)
     - Bench run handover (next packet right after `fft_last`, symbols back
       to back)
   * - DR-15
     - Phase words were not tied to their pair, so tones could be rotated by
       the next symbol's phase, or combined before their own phase existed
     - Serious
     - Each slot keeps its phase word; a pair is ready only with both, and
       the output stage keeps the pair's sine and cosine (spec 4.1, 5.4)
     - Bench runs back_to_back and handover
   * - DR-16
     - A chain-enable change for the next packet reached the sequencer while
       the last tone of the previous pair was still being dealt
     - Serious
     - The pair's chain enables and bandwidth are copied into its context
       when its second symbol is complete (spec 4.3)
     - Bench run handover (eight chains, then two, demapper stalled)
   * - DR-17
     - A packet with no chain enabled never released its slots and held
       the FFT until a core reset
     - Serious
     - Such a packet is taken and dropped whole and sets ERR_DROP
       (interface 2.3)
     - Bench run malformed
   * - DR-18
     - The tone order at the FFT port was undefined although pilot
       positions depend on it
     - Serious
     - Ascending frequency, used tones only, at both ports (spec 2.2,
       interface 2.1, 3); to be confirmed with the FFT and demapper owners
     - Every bench run uses that order; the neighbours' agreement is an
       integration item

4. Findings of the layout runs
==============================

The layout runs found the cases below, which changed the clocking, the
synthesis or the floorplan. Two RTL changes came from failing paths of
pass-3's sign-off (DR-25 and DR-26); each names its path.

.. list-table:: Findings of the layout runs
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-19
     - The tree was built without latency balancing. Registers of `clk`
       arrived from 144.5 to 604.5 ps at SS, the FFT input's registers
       430 ps ahead of the units' input registers, and hold repair added
       10,962 buffers (pass-2)
     - Serious
     - Latency balancing with the gates sized first, then each gate and
       each leaf brought to the mean of `clk`, `aclk` moved to that mean
       and each SRAM padded to it (spec 7)
     - Run pass-3, tree stage and sign-off (runs/pass-3.rst, section 2)
   * - DR-20
     - The constraints drove the clock ports through the data inputs'
       BUFx2, and the wire from the `clk` pin to the tree's root took
       250 ps at SS
     - Moderate
     - None in the constraints, whose BUFx2 on every port, clocks too,
       is the specification's limit. The tree's first buffer must sit at
       the clock pin (open)
     - Tree trials bal and bal2 (runs/pass-3.rst, section 2)
   * - DR-21
     - The wake-up register of the root gate, clocked from the root, sat
       540 ps ahead of the next flop of its scan chain, and hold repair
       could not close that pin
     - Serious
     - The register stays on the balanced tree (spec 7)
     - Tree stages p3a and p3b (runs/pass-3.rst, section 2)
   * - DR-22
     - Synthesis named flops after merged memory words, so the sign-off
       register check paired 501 registers with the wrong RTL bits
     - Moderate
     - Arrays are mapped to flops word by word before `synth`
     - Run rtl-check and the pass-3 sign-off run
   * - DR-23
     - The two SRAMs of each slot stack abutted, and the narrow macro's
       top pins broke M4 spacing (three router markers, pass-2)
     - Moderate
     - A gap of 0.48 um in each stack, held by the floorplan check
       (spec 9)
     - Run pass-3, detailed route, and the floorplan check, seen failing
       on pass-2's layout
   * - DR-24
     - Fine clock gates of four flops multiply the small subtrees that the
       tree must balance
     - Minor
     - None in pass-3. The group size stays at four, since the gated-flop
       share holds with unit gates alone; a larger group was not tried
     - Open
   * - DR-25
     - The register block's busy flag reached the root gate of `clk`
       straight from the `aclk` clear toggles, at the far end of the fabric
       tree, into a gate that switches about 450 ps ahead of the mean:
       155.8 ps short at SS, the worst path of pass-3's sign-off
     - Serious
     - The flag passes the ungated wake-up register with the units' flags,
       so a clear starts one `clk` cycle later (spec 6.1 and 7)
     - Bench on the RTL (all 16 tests); pass-4's tree stage, where the path
       is gone (runs/pass-4.rst, section 5.2); pass-4's sign-off not yet
       run
   * - DR-26
     - The synchronized reset reached every flop through one buffered net,
       with the unit gates' enables at its far end: 93 ps short at SS
       (pass-3's sign-off)
     - Serious
     - A second last stage of the reset synchronizer, ANDed with the
       inverted `test_mode` so that synthesis keeps it apart, drives the
       gate enables alone (spec 6.2). A first form that also took the
       second stage asserted one edge later and failed the gating bench's
       reset_gates_open check, so it was dropped
     - Bench and gating bench on the RTL, four-state reset check; pass-4's
       tree stage, where the path is gone; release 1.0's sign-off, whose
       crossings check fails on the fix (DR-31)
   * - DR-27
     - The builder's latency padding used its largest buffer: 277 BUFx12f
       drew 1.03 of 4.71 mW at full load and 0.39 of 1.08 mW idle
       (pass-3's sign-off power by instance)
     - Serious
     - Open. A swap of the chains to BUFx2 before the balancing was tried
       on pass-4's placement and is off, since it made the tree slower and
       its gate clocks slow (spec 7). Release 1.0's idle power by instance
       puts 0.57 mW of its 1.10 mW in 146 clock cells above the root gates,
       0.29 mW in the ungated registers' padding alone; padding only those
       chains from slow delay cells is estimated at 15.5% of full load
     - Trial p4s (runs/pass-4.rst); estimate on release 1.0
       (runs/pass-5.rst, section 4)
   * - DR-28
     - Balanced on placement estimates, the routed tree drifted: units from
       23 ps ahead of the mean to 118 ps behind it, `aclk` 114 ps behind
       `clk`, the fabric reset synchronizer 328 ps ahead of `aclk`
       (pass-3's sign-off at SS)
     - Serious
     - The balancing is made again on the first global route's parasitics,
       in a session of its own (spec 7)
     - Run pass-4, global route (runs/pass-4.rst, sections 3.3 and 5.4);
       sign-off not yet run
   * - DR-29
     - Slew repair after global route skipped the scan enable nets, held
       constant by case analysis: 74 gate enables on one net at 884 ps of
       slew at SS (pass-3's sign-off)
     - Moderate
     - The repair with the case lifted on global-route parasitics
       stopped with EST-0104 in the session of the refinement (pass-4
       tries 1 and 2) and was taken out; it runs on placement estimates
       at detailed placement and refinement. Release 1.0 still had 413 pins
       over the limit at SS, among them the scan enables of four clock
       gates that setup repair cloned after the tree. The ECO now repairs
       the scan and test enables with the case lifted on the routed
       parasitics (flow/eco.tcl)
     - Run pass-4, global route (runs/pass-4.rst, section 5.3); pass-5's
       sign-off: 97 pins over at SS (release 1.0: 413), worst still the
       cloned gates' scan enables, open (runs/pass-5.rst, section 3.3)
   * - DR-30
     - The interface specification (section 4.3) fixes the outcome of a
       PACKET_COUNT clear or a STATUS W1C that meets a first tone or an
       error event in one `clk` cycle, but not the crossing delay of the
       clear from its AXI write. The `clk` side of the clear handshake is
       clocked after the root gate's wake-up register, so with an idle core
       the clear acts one `clk` cycle later than with a busy one. A write and
       a tone that meet at a fixed distance thus leave the count at 0 when
       idle and at 1 when busy (directed runs beside mutants 15 and 27 of
       the sign-off draw, tests/README.rst, section 8)
     - Minor
     - Open. The behaviour matches section 4.3 at the cycle where the clear
       acts, and the bench accepts either outcome, since it treats the
       crossing delay as internal. The specification should state the
       delay, including the idle case; until then the two mutants, which
       change only that delay, cannot be caught at the ports
     - Directed side-by-side runs of the original RTL and the two mutants
       (not in the repository); tests/README.rst, section 8
   * - DR-31
     - The fix of DR-26 takes the gates' reset copy from the first stage of
       each reset synchronizer, which then feeds two flops. After a
       metastable first stage the copy and the second stage can release one
       cycle apart, so the gates and their flops leave reset on different
       edges (release 1.0's sign-off, crossings check)
     - Serious
     - The two stages are a plain synchronizer again, and the second
       stage is registered into two copies, the flops' reset and the
       gates' (spec 6.2). The gates and the flops thus leave reset on one
       edge, one edge later than before; the handshake outputs keep their
       timing at the ports (quiet from the second edge after the port
       falls) through a third output, high while the second stage or the
       flops' copy is in reset, and the register interface takes a request
       only as its ports show it taken. The gating bench's reset windows
       moved one edge with the specification
     - Release 1.0's sign-off run (runs/release-1.0.rst, section 3); bench
       runs reset_core, reset_fabric, reset_both (reset_quiet,
       first_access_after_reset) and the gating bench (reset_gates_open,
       reset_first_cycle_clocked); pass-5's crossings check, which passes
       (runs/pass-5.rst, section 3.3)
   * - DR-32
     - The pilot tracker's sample registers loaded on a pilot tone decoded
       after the input register (valid, kind and pilot flag): release
       1.0's worst setup path, stream_kind[1] to samples[55], -31.5 ps at
       SS through four placement buffers of 51 to 62 loads
     - Moderate
     - The pilot-tone flag is decoded ahead of the input register and
       registered, so the load select of the eight samples starts at a
       flop (rtl/pilot_tracker.sv)
     - Main bench (all runs); pass-5's sign-off, where the path is no
       longer among the misses (runs/pass-5.rst, section 3.3)
   * - DR-33
     - The FFT input's single unit gate took `fft_valid` in its enable and
       clocked the whole unit, whose branch put the gate's clock pin 461 ps
       ahead of the mean arrival at SS; from a port budget of 311 ps after
       the mean, its enable missed setup by 109.4 ps at pass-5's sign-off
     - Serious
     - The unit gate clocks only the framing, the skid buffer's control
       and the ready flop; the skid entries hang on `clk` through the
       gates of their own load enables; the rest of the unit has a gate
       of its own on the unit's registered flags (spec 7). Each register
       loads at the same edges as before
     - Main bench (all runs); the gating bench (fft_gate_wakes,
       fft_stream_follows, idle_gates_closed, reset_gates_open,
       scan_opens_gates); pass-6's layout run (runs/pass-6.rst)
   * - DR-34
     - The tree stage's hold repair put four buffers (207 ps at SS) on
       the `dm_ready` trunk, ahead of the output stage's head registers,
       which are clocked up to 61 ps after the mean at FF; the same trunk
       feeds the head gate's enable, which missed setup by 121.5 ps at
       pass-5's sign-off
     - Moderate
     - Hold repair at the tree stage and on the global route keeps 40 ps
       of setup slack on the paths it delays (flow/config.mk,
       HOLD_SETUP_MARGIN_PS), so its buffers go where setup has room; the
       ECO's hold repair too since commit fa17e7a, after pass-7's first
       ECO put four buffers (216 ps) on the same trunk without it
     - Pass-6's layout run (runs/pass-6.rst); pass-7's two ECOs and their
       sign-offs (runs/pass-7.rst, sections 3.3, 3.6 and 3.7)
   * - DR-35
     - Port-fed clock gates stood away from their enable logic: the placer
       put the FFT input's control and its gates with the root gate at x 27
       to 47 um, and setup repair cloned the skid entries' gates beside the
       capture bank at the pins, 215 um from their enable (pass-6's tree
       stage, -91.1 ps)
     - Serious
     - The ECO copies the last logic cell of a port-fed enable beside its
       gate, reading the port at its first buffer (flow/enables.tcl, spec
       7). The placement cause, the clock nets pulling every gate to the
       root gate, stays open
     - Pass-6's ECO on the tree database and the routed one
       (runs/pass-6.rst, section 1.2) and its sign-off
   * - DR-36
     - Hold repair at the tree stage runs before the refinement moves the
       branches' clocks, so port paths kept hold buffers that the refined
       tree no longer needs: seven on `fft_data[76]`, -103.1 ps of setup
       at 153.3 ps of hold slack (pass-6's routed database)
     - Moderate
     - The ECO takes hold buffers off paths that miss setup while their
       hold slack allows (flow/hold_trim.tcl)
     - Pass-6's ECO (runs/pass-6.rst, section 1.5) and its sign-off
   * - DR-37
     - The builder's delay chains that no clock gate stops switch in every
       window: in pass-6, 86 BUFx12f ahead of the registers on the clock
       port, the FFT input's gates and the root gate of `aclk` drew 0.672
       of the 1.434 mW idle power (sign-off power by instance), after the
       gate split of DR-33 added shallow branches beside the root gate
     - Serious
     - Those chains alone go to the delay cell before the balancing
       (SLIM_DELAY_BUFFERS = ungated, spec 7); the chains behind clock
       gates keep the builder's cell (DR-27)
     - Tree-only trial on pass-6's placement (runs/pass-7.rst, section
       1.1); pass-7's layout run and its power windows
   * - DR-38
     - SLVT cells drew 0.456 of the 0.48 mW leakage in pass-6's idle
       window, and 15,378 of its 26,312 SLVT cells had at least 100 ps of
       setup slack at SS on the ECO's extracted wires
     - Serious
     - The final stage swaps SLVT cells outside the clock trees with setup
       slack to LVT on the extracted wires, where the swap is timed exactly,
       and keeps 20 ps on every path it slows (flow/leakage.tcl)
     - Trial on pass-6's ECO database (runs/pass-7.rst, section 1.2);
       pass-7's layout run
   * - DR-39
     - Slew repair on the routed parasitics sees no wire on a net that a
       repair has just made or changed: pass-6's ECO left one BUFx2
       driving the cloned skid gates' scan enables 141 um away, 627 ps at
       SS
     - Moderate
     - Buffers and inverters of low drive whose net spans more than their
       reach take a stronger cell, on the routed wires and again after the
       repairs (flow/long_nets.tcl)
     - Trial on pass-6's routed database (runs/pass-7.rst, section 1.3);
       pass-7's ECO
   * - DR-40
     - The ECO routes every net again after its repairs, and what the
       route takes back stays: pass-7's second ECO ended its repairs at
       +3.2 ps of setup and +5.5 ps of hold, and its routed database had
       -41.1 ps at SS and -9.1 ps at FF (-49.2 ps at sign-off)
     - Serious
     - The final stage moves cells on the last failing paths by
       threshold flavour alone, which keeps footprints, pins and wires,
       so the extracted parasitics stay exact: faster for setup, slower
       for hold where setup keeps its margin, each swap guarded
       (flow/final_timing.tcl)
     - Trial on pass-7's ECO database (runs/pass-8.rst, section 1.1);
       pass-8's final stage and sign-off
   * - DR-41
     - Leaf balancing took only leaves whose loads are all register
       clock pins, so every leaf with a dummy load of the tree builder
       kept its skew: the core reset synchronizer's leaf lay 114 ps
       behind the mean of `clk` at pass-7's sign-off, the worst port
       register
     - Serious
     - A buffer or inverter whose output drives nothing is a dummy load
       and leaves the leaf a leaf (flow/clock.tcl, spec 7)
     - Refinement trial on pass-7's tree database (runs/pass-8.rst,
       section 1.2); pass-8's tree stages and sign-off
   * - DR-42
     - The ECO's repairs timed the nets that they made or changed without
       wires (no estimate source beside the extracted parasitics), so
       hold buffers looked slower and buffered setup paths faster than
       routed
     - Moderate
     - Open. The ECO can estimate every net from its placement and read
       the extracted parasitics over the estimate, after its own database
       edits (flow/eco.tcl, ECO_ESTIMATE_NEW_NETS). It is off: on
       pass-8's routed database setup repair stopped with GRT-0703 under
       it. The final stage's flavour step (DR-40) takes what the route
       gives back
     - ECO trial on pass-7's routed database and pass-8's stopped ECO
       (runs/pass-8.rst, section 1.3)
   * - DR-43
     - The swap of the builder's delay chains to the delay cell timed
       each chain right after its swaps, with its drivers' estimated wire
       delays unchanged, and chains that carry the clock across the die
       came up to 130 ps late on the next estimate; the swap had been left
       to the ungated chains, and the chains behind the gates that stay
       open at partial load drew 0.405 of pass-8's 2.012 mW there
     - Moderate
     - Every chain takes the delay cell in cells beside their next one
       only, all chains are timed together on a fresh estimate, late
       chains lose cells from the head, and a chain still late gets its
       masters back (flow/clock.tcl, SLIM_DELAY_BUFFERS = all, spec 7)
     - Tree trials on pass-8's placement (runs/pass-9.rst, section 1.1);
       pass-9's tree stage, power windows and sign-off
   * - DR-44
     - LVT cells with setup slack kept their leakage (0.092 mW in 40,934
       cells at pass-8's sign-off), which counts in every power window
       alike and lifts the partial-load share
     - Minor
     - The leakage step runs again from LVT to RVT after the last misses
       are met, and the flavour step after it (flow/finish.tcl,
       LEAKAGE_RECOVERY_LVT)
     - Final-stage trial on pass-8's ECO database (runs/pass-9.rst,
       section 1.2); pass-9's final stage and power windows
   * - DR-45
     - Over a slot stack only M6 runs horizontally for signals, and with
       the 25% routing reduction on every layer the global route took
       nets that cross the third stack around its lower end: pass-8's
       slew misses lay at the far ends of 243 to 320 um of wire between
       pins 39 to 113 um apart
     - Serious
     - M5 to M7 keep 5% of their tracks in the global route and the ECO's
       incremental route (flow/grt.tcl, flow/eco.tcl,
       GRT_UPPER_ADJUSTMENT); the detours that remain get a buffer
       halfway along their routed path in a stage after the ECO
       (flow/detour.tcl, flow/detours.tcl), since the repairs buffer on
       the pins' Steiner tree and do not see a detour
     - Global route and detour-stage trials on pass-8's databases
       (runs/pass-9.rst, section 1.3); pass-9's routing, detour stage and
       sign-off
   * - DR-46
     - The detour stage's route of the touched nets stopped with DRT-1231
       on an untouched scan enable pin 73 um from the nearest new buffer,
       and every wire routed again in the same session left 210 router
       violations (the ECO's own full route left 6); the stage's guard
       read timing and slew but no router figure and took that database
     - Serious
     - A stop in the detour stage's route leaves the ECO's database
       standing, and the guard also requires no more router violations
       than the ECO's report gives (flow/detour.tcl, flow/detours.tcl)
     - Pass-9's first run and its second run from the detour stage
       (runs/pass-9.rst, sections 2 and 3)
   * - DR-47
     - The final stage's flavour step left clock gates out, and pass-9's
       step stopped at -8.3 ps on the symbol store's unit gate enable
       with every data cell of the path SLVT and the gate LVT (53.6 ps of
       setup time at SS)
     - Minor
     - A clock gate at the end of a setup path under the margin takes a
       faster flavour with the path's cells (flow/final_timing.tcl)
     - Flavour-step trial on pass-9's first final database (-7.7 to
       -0.3 ps); pass-9's second run (runs/pass-9.rst, section 3)
   * - DR-48
     - A routed database of pass-9, once reloaded, stopped every route in
       its first optimization iteration with DRT-1231 at an untouched scan
       enable pin (u_fft_input/entry_data[0][49]_reg/SE), even with no
       change made, so no routing ECO could follow the ECO stage; a
       second route in the same session after the stop stayed at 214
       violations
     - Serious
     - A stop ends the detour stage with status 3, and the Makefile runs
       it again with the wires of every signal net on the stopped pin's
       cell destroyed before the route, up to four cells (flow/detour.tcl,
       flow/detours.tcl); routed so, the same database completed
     - Routing trials t1 and t2 on pass-9's ECO database; pass-10's run
       from the detour stage (runs/pass-10.rst)
   * - DR-49
     - The detour stage buffered each slew pin on its own and only where
       the route ran 1.5 times the pin box, which left 12 of pass-9's 25
       slew pins, 11 of them loads of one net
     - Moderate
     - Slew misses are buffered net by net at a ratio of 1.0, one buffer
       for the net's missing loads, and the nets at the ECO's markers are
       routed again (flow/detours.tcl, ECO_DETOUR_RATIO). A buffer halfway
       along long wires of failing setup paths was tried and taken out:
       on pass-9's last setup path it cost 60 ps (a BUFx4 driving the
       wire's second half, 65.7 ps), and the guard, which read the worst
       slack alone, took it; the guard now also reads the total
     - Pass-10's runs from the detour stage (runs/pass-10.rst)
   * - DR-50
     - The core grid's M5 strap pair stood 0.24 um east of the third slot
       stack's edge without pins. Of the three M5 tracks between, two put
       an M4-M5 via's M4 pad within M4's 72 nm wide-metal spacing of the
       SRAM's obstruction, and the ECO's route left 4 markers there that
       no route of the routed database removed
     - Serious
     - M5 strap pairs at offset 0.9 um (every SRAM edge without pins
       keeps 0.8 um or more), and flow-check reports each such edge's
       clearance to the straps, at least 0.6 um (flow/grid.tcl,
       flow/check_floorplan.tcl)
     - Floorplan check on pass-9's floorplan (fails, 0.24 um) and on the
       new one (passes, 0.84 um); pass-11 run 1, the first routed pass with
       the new grid: no router marker, routing and LVS pass in its sign-off
       (runs/pass-11.rst, section 1)
   * - DR-51
     - The tree is balanced on placement estimates and again on
       global-route wires, and the route moved leaves after that: pass-11's
       route left the 384 FFT input entry registers 43 to 82 ps after the
       mean of clk, each below three or four delay cells of the global-route
       refinement, and the sign-off found 379 of 540 port registers over
       44.5 ps at SS
     - Serious
     - On the routed parasitics the detour stage removes delay cells in
       front of each clock leaf whose latest port register is more than
       20 ps late, or takes a leaf without such cells from higher up its
       buffer chain, within 30 ps early (flow/port_clock.tcl,
       ECO_PORT_CLOCK_HIGH_PS, ECO_PORT_CLOCK_LOW_PS); the port register
       list covers the FFT, demapper and scan data ports. The stage's
       guard holds the port registers' worst offset
     - Pass-11 runs 2 and 3 (runs/pass-11.rst, sections 3 and 4)
   * - DR-52
     - An ECO rejected by its guard left no router figure in its report,
       and the detour stage stopped on the missing figure: pass-11's 84
       slew pins at SS and its one hold miss at FF reached the sign-off
     - Moderate
     - The detour stage reads the route stage's figure and markers when
       the ECO kept the routed database, and repairs hold at a 3 ps margin
       with its other cells (ECO_DETOUR_HOLD)
     - Pass-11 runs 2 and 3 (runs/pass-11.rst)
   * - DR-53
     - The detour stage's slew buffers took every pin of the slew report
       on a net, its driver too when the driver's own slew was over: pass-11
       run 2 left 13 buffers with undriven inputs and 13 nets with two
       drivers, and its sign-off failed structure, equivalence and
       gate-level simulation
     - Serious
     - Load pins only are moved; the stage's guard keeps the ECO's database
       if any signal net has no driver or more than one (driver_faults in
       flow/detours.tcl), seen failing on run 2's database (26 nets)
     - Pass-11 run 3 (runs/pass-11.rst, section 4)

   * - DR-55
     - Pass-12's route left the FFT input entry registers of one cloned
       gate 114 to 182 ps after the mean of clk: one BUFx12f drove 30
       leaves through 68 fF of routed wire (78 ps of wire delay, 242 ps of
       slew at its far loads), where the global-route refinement had seen
       them 90 ps early and given each leaf four or five delay cells. The
       hold repairs had put up to 14 buffers on the FFT data inputs ahead
       of those late registers. The detour stage's trim, timed on the old
       wires with no wire on the changed nets, left the hold buffers and
       the shared wire, and setup went from -97.3 to -151.5 ps; its route
       of 602 nets left one marker after 24 iterations, and the stage was
       refused. Register clock pins reached 77.2 ps at SS after the route
     - Serious
     - The detour stage runs in two passes (flow/detour.tcl,
       DETOUR_STEPS). The first makes the clock edits alone, routes and
       extracts them: delay cells off late port leaves, early port leaves
       delayed, each buffer that still drives late leaves split into
       copies beside groups of at most 6 (ECO_PORT_CLOCK_SPLIT), and each
       clock net with a register clock pin over 55 ps at SS handed to
       copies of its driver beside groups of at most 10 pins
       (ECO_CLOCK_PIN_SLEW_PS). The second makes the clock edits again on
       the extracted wires (every late leaf of clk as well only with
       ECO_CLOCK_TRIM_ALL, off since eae9d4d), takes hold buffers off paths that miss setup
       until their delay covers the miss (flow/hold_trim.tcl), then repairs
       hold and buffers detoured nets, and is judged against the ECO's
       figures. Cells are found changed by master and place: a delay cell
       can take the name of one the trim removed. A route's leftover
       markers have their nets routed once more (ECO_DETOUR_REROUTES).
       Upsizing slow clock drivers in place was tried first and came out
       slower once routed (62.6 to 84.7 ps). In each pass, clock nets over
       150 ps of slew at any load are split first (ECO_CLOCK_NET_SLEW_PS),
       and new cells are placed with a free site on each side
       (ECO_DETOUR_PAD_SITES)
     - Pass-13's first pass on pass-12's routed database: port registers
       -76.1/+181.9 to -28.1/+50.8 ps of the mean, clock pin slew 77.2 to
       54.9 ps at SS, router 0 (runs/pass-13.rst, section 2). Open: the
       second pass's route did not converge in the session, and no layout
       with the stage has been signed off. Pass-15's first pass with the
       slow net split: -28.2/+90.3 ps, clock pin slew 54.9 ps, router 0;
       its second pass was stopped in its route (runs/pass-15.rst)
   * - DR-56
     - With the ECO's three repairs off, its test for a failing design was
       always false, so the stage kept the routed database at once and
       never reached its copies of far port-fed gate enables: pass-12's
       sign-off missed setup by 51.5 ps from `fft_valid` to the FFT
       input's cloned entry gate, whose enable AND3 stood 260 um away
     - Serious
     - The enable copies run in the detour stage's second pass
       (ECO_LOCAL_ENABLES_UM), whether the ECO repairs or not
     - Open: pass-13's second pass made both copies (the AND3s stood 260
       and 262 um from their gates) but has not produced a routed layout
       (runs/pass-13.rst, section 3)

5. Findings against the standard
================================

The case below was found after the layout runs, by reading the standard that
the specification cites against the block's pilot tables.

.. list-table:: Findings against the standard
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-54
     - The 40 MHz pilot pattern was the two-stream row of the HT 40 MHz
       pilot table (+1 +1 -1 -1 -1 -1), not the single-stream row that VHT
       sends on every stream. The RTL and the reference model shared it, so
       the generated cases passed, while two of the six pilot products of
       every 40 MHz data symbol entered the pilot sum with the wrong sign
     - Serious
     - Psi(40 MHz) = +1 +1 +1 -1 -1 +1 in the specification (2.4), the RTL
       package and the model
     - Model self-check against the standard's values typed in apart from
       the model's table; bench run back_to_back, whose last packet is
       sent with the standard's pilots and whose words are compared with
       the sent symbols (`sent_symbols`). With the old row the self-check
       fails, and back_to_back fails `sent_symbols` by 725 LSB with the old
       RTL, whether the cases come from the old model or the new
