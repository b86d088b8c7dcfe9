.. ------------------------------------------------------------------
.. pass-11.rst  Eleventh pass: a full pass with the new M5 grid
.. ------------------------------------------------------------------

==================================================================
Pass-11: a full pass with the new M5 grid, and the port registers
==================================================================

Pass-11 is one `make signoff` at 8 threads (`NUM_CORES=8`) from a clean
clone of commit 8da97b7 with the detour stage's files of commit cfc1e85
(the flow of commit 9a9e55b apart from two unused settings), from
synthesis to sign-off, started 20:53 UTC on 28 December (run 1). It is
the first routed pass with the M5 strap offset of 0.9 um (DR-50). Run 2
re-ran the detour stage and everything after it on run 1's ECO database
at commit 40250f7, with the port register clock trim and the hold repair
of section 2; its sign-off found a netlist fault of the detour stage's
buffers (section 3). Run 3 re-ran it at commit a99114b with the fault
fixed (section 4).

Results of run 1 (section 1): SIGNOFF FAIL with 22 checks passed. The
router left no marker, and routing, LVS and setup at SS pass (their
pending rows became stale). It failed on one hold endpoint at FF
(-2.2 ps), on the port registers' clock arrival at SS and TT (FFT input
entry registers up to 80.4 ps after the mean of clk), and on 84 slew pins
at SS, which the detour stage had not repaired because it stopped on a
missing router figure. Run 3 (section 4): SIGNOFF FAIL with 23 checks
passed, failing only on one slew pin at SS (351 ps) and on the stale
pending rows of routing, LVS and setup; port registers, hold, structure,
equivalence and gate-level simulation pass. The power windows still fail
(idle 17.1%, partial load 50.0%).

1. Run 1: synthesis to sign-off
===============================

Flow figures (the stages' reports; timing at the flow's slow corner on
the stage's parasitics):

.. list-table:: Run 1 by stage
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - Synthesis
     - 96,234
     -
     -
     - R 50.5%, SL 34.6%, L 14.8%
   * - Detailed placement
     - 94,302 placed
     - -32.6
     - -9.4
     -
   * - Clock tree
     - 104,112
     - -90.3
     - +3.1 SS, -1.9 FF
     - clk mean 621.5 ps at SS (pass-9: 586.5), spread 211.6 ps
   * - Global route
     - 106,251
     - -20.8
     - +9.1 SS, -19.9 FF
     - after the refinement 81 registers beyond 44.5 ps of the mean
   * - Detailed route
     - 106,251
     - -100.5
     - -0.2 SS, -11.9 FF
     - 0 router violations
   * - ECO
     - 108,694 (rejected)
     - -159.1
     - -1.4 FF
     - 2,370 hold buffers; rejected by its guard, the routed database stands
   * - Detour stage
     -
     -
     -
     - stopped: "the ECO's router violations are not in its report"

The ECO's worst path after its full route is the symbol store's slot
select (`u_symbol_store/second_slot[0]_reg` to `seq_data2[105]_reg`,
-159.1 ps), which fans out through five buffers to the slot multiplexers;
its setup repair, timing new nets without wires, saw -8.3 ps. The ECO's
guard kept the routed database, and the detour stage, which looked for
the router figure in the ECO's route report only, stopped.

Sign-off of run 1 (`signoff run signoff/kerava_stbc.toml -j 8 --record`,
run 1's `make signoff`):

    SIGNOFF FAIL kerava_stbc (not signed off): 22 passed; failed: routing, lvs, slack, clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- routing and LVS failed only on their stale pending rows ("nothing
  fails under the pending row"): no router marker and no short. The new
  M5 grid removed the third slot's east edge markers (DR-50).
- slack: setup at SS met (+6.5 ps; its pending row is stale), hold at FF
  -2.2 ps at one endpoint (`u_symbol_store/stream_data[10]_reg/QN` to the
  third slot's wide SRAM `wd_in[10]`), in both modes.
- clocks: port registers of clk at SS 80.4 ps from the mean (379 of 540
  over 44.5 ps, worst `u_fft_input/entry_data[0][44]_reg`), at TT 46.9 ps
  (17 over); FF and aclk pass.
- electrical: 84 slew pins over 320 ps at SS (worst 566.7 ps at
  `u_symbol_store/wire7206/A`), 31 at TT, 27 at FF.
- DRC, equivalence, gate simulation, bench, coverage, mutants, IR, macros,
  grid and the rest pass.

Own scripts of run 1: SLVT 8.6%, gated flops 99.90%, scan shift PASS on
all eight chains, four-state reset check PASS, views PASS; power windows
FAIL: idle 0.648 mW, 17.1% of the 3.794 mW full load (limit 15%),
partial load 1.897 mW, 50.0% (limit 45%). Pass-9 had 14.0% and 47.7% with
a tree 35 ps lower at SS.

2. The port registers' clock, and the detour stage's new steps
==============================================================

2.1 Cause
---------

A script of the flow's own (scratch, not committed) read run 1's final
database with the flow's extracted parasitics and listed the registers of
clk on a path from an `fft_` or `dm_` input or to an `fft_` or `dm_`
output, through logic cells, with their late arrival at the slow corner
against the mean of clk (622.1 ps):

.. list-table:: Port registers on run 1's final database (flow's view)
   :header-rows: 1

   * - Group
     - Registers
     - Offset from the mean (ps)
   * - FFT input entry registers
     - 384
     - +43.3 to +81.8, mean +62.2
   * - Other FFT input registers
     - 131
     - -36.2 to +0.7
   * - Output stage, from `dm_ready`
     - 475
     - -52.7 to -16.2
   * - Output and reset registers to output ports
     - 3
     - -17.7 to +4.7

The worst register, `entry_data[0][44]_reg`, is at +81.8 ps here and at
+80.4 ps in the sign-off, so the flow's view tracks the sign-off's on this
group. The sign-off counts 540 port registers and found 379 over, which
matches the entry group (the output stage registers fed from `dm_ready`
are not in its count). The 384 entry registers hang on two cloned gates
below thirteen of the builder's delay cells; about 55 leaves below them
carry three or four of the project's delay cells each, which the
refinement on global-route wires put there. Routed, those leaves arrive
late.

2.2 Changes (commit 40250f7)
----------------------------

- The detour stage first removes delay cells in front of each clock leaf
  whose latest port register is more than `ECO_PORT_CLOCK_HIGH_PS` = 20 ps
  after the mean of clk, nearest the leaf first, while the leaf's earliest
  port register stays within `ECO_PORT_CLOCK_LOW_PS` = 30 ps before the
  mean (flow/port_clock.tcl). On run 1's ECO database, before any route:
  127 cells in 53 leaves, the port registers' worst offset +80.4 to
  +24.3 ps (scratch trial, the nets left with their old wires).
- Then hold repair at a 3 ps margin (`ECO_DETOUR_HOLD`), with a 40 ps
  setup margin. Run 1's route had 35 endpoints under 0 at the flow's fast
  corner.
- The cells of both steps are placed with every other cell held, and
  their nets are routed with the detour buffers' nets.
- When the ECO kept the routed database, the stage reads the route
  stage's router figure and markers (run 1 stopped here).
- The guard also holds the port registers' worst offset from the mean to
  no more than 2 ps worse.
- `NUM_CORES` defaults to 8, the count at which run 1 ran, so that a
  `make signoff` from a clean checkout repeats it.

3. Run 2: the detour stage onward at commit 40250f7
===================================================

Run 2 ran `make -o build/flow/results/8_eco.odb signoff NUM_CORES=8
SIGNOFF_ARGS=--record` in run 1's clone at commit 40250f7, from 06:10
UTC on 29 December (the ECO stage held, its database being run 1's
routed one).

The detour stage (flow/detour.tcl, its report):

- port clock leaves: 53 leaves later than +20 ps, 127 delay cells removed;
- hold repair at 3 ps: 103 endpoints, 128 buffers;
- 31 detour buffers; 394 nets drawn again, router 0 violations after 4
  iterations;
- "159 cells placed, 0 marker nets, 394 nets drawn again, slew misses 89
  to 8, setup -100.5 to -60.2 ps (TNS -2467.7 to -729.6 ps), hold -11.9
  to -1.8 ps, clock pin slew 63.3 to 63.5 ps, port registers -37.7/+80.4
  to -35.8/+35.1 ps from the mean of clk, router violations 0 to 0"; the
  guard kept it.

The final stage then reported setup +7.4 ps at SS, hold +17.0 ps at SS
and +5.4 ps at FF, SL 8.5% of 106,283 cells.

Its sign-off found a netlist fault of the detour stage: structure failed
on 13 undriven buffer inputs (`detour_buffer_0.A` and 12 more) and 13 nets
with two drivers (`detour_buffer_0_net` and 12 more), equivalence on 51
registers and 12 SRAM inputs, gate-level simulation on 11 of 24 runs
(`workload`, `partial`, `bw20` among them), and power and IR could not
run their workload. Cause: the slew report lists a net's driver pin when
its own output slew is over, and the buffer step moved every listed pin
of the net onto the buffer's output, the driver with the loads. Pass-10's
25 slew pins had included no driver. Run 2 also showed the port skew
fixed but for one register, `u_symbol_store/stream_data[100]_reg`, 57.1 ps
after the mean at SS (1 of 540), a scan chain's end flop that the
flow's port register list (FFT and demapper ports only) did not hold and
whose leaf has no delay cell. The other results of run 2: routing and LVS
clean (stale rows), setup at SS met (stale row), slew 8 pins at SS (worst
351.1 ps), DRC pass. The sign-off was stopped after its DRC check, since
its netlist was wrong.

Changes after run 2:

- commit a99114b: the slew buffers take load pins only; the port register
  list includes the scan chains' first and last flops (`scan_in`,
  `scan_out` ports); a late leaf without delay cells takes its clock from
  higher up its buffer chain (on run 1's ECO database, before the route:
  `clock_leaf_split_93` advanced 69.3 ps, worst offset +80.4 to +24.4 ps).
- commit d11420b: the stage's guard keeps the ECO's database if any signal
  net is left with no driver or more than one (`driver_faults`). Seen
  failing on run 2's detour database (26 nets) and passing on run 1's ECO
  database (0). Run 3 began before this commit; the check adds nothing
  else to the stage.

4. Run 3: the detour stage onward at commit a99114b
===================================================

Run 3 ran the same command in the same clone at commit a99114b, from 07:04
UTC; its sign-off and own scripts ended at about 08:01 UTC.

The detour stage (runs/pass-11/detours_run3.txt):

- port clock leaves: 56 leaves later than +20 ps, 130 changes (129 delay
  cells removed; `clock_leaf_split_93`, the scan chain end's leaf,
  advanced 69.3 ps);
- hold repair at 3 ps: 110 endpoints, 117 hold buffers (140 cells new or
  resized);
- 31 detour buffers, 417 nets drawn again, router 0 violations;
- "slew misses 89 to 1, setup -100.5 to -61.1 ps (TNS -2467.7 to
  -790.6 ps), hold -11.9 to 2.6 ps, clock pin slew 63.3 to 63.5 ps, port
  registers -37.7/+80.4 to -35.6/+37.6 ps from the mean of clk, router
  violations 0 to 0"; no net without a driver or with two (the sign-off's
  structure check passes).

The final stage (runs/pass-11/final_run3.txt): 106,293 cells, SL 8.5%,
setup +7.2 ps at SS, hold +16.9 ps at SS and +5.3 ps at FF.

Sign-off (`signoff run signoff/kerava_stbc.toml -j 8 --record`):

    SIGNOFF FAIL kerava_stbc (not signed off): 23 passed; failed: routing, lvs, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- routing, LVS and slack failed only on their stale pending rows: no
  router marker, no short, setup met at every corner and mode (+7.2 ps at
  SS), hold met (+5.3 ps at FF, +9.9 ps at TT, +16.9 ps at SS). The rows
  are removed.
- electrical: 1 pin over 320 ps at SS in both modes,
  `u_pilot_tracker/digits_i[11]_reg/D` at 351 ps (TT and FF pass). The
  flow timed it at 315.4 ps on the ECO's database and at 323.1 ps after
  the detour stage's route (the stage's one remaining miss), so the stage
  did not choose it. It is a pending row.
- clocks pass: port registers of clk 38.3 ps from the mean at SS (0 of
  540 over; run 1: 80.4 ps, 379 over), 33.8 ps at TT, 35.7 ps at FF;
  clock pin slew 50.6 ps at TT.
- equivalence, RTL check, structure, gate-level simulation (24 of 24),
  bench, coverage (92.8% lines, 95.2% branches), mutants, power, IR, DRC,
  macros and the rest pass.

Own scripts of run 3: SLVT 8.5%, gated flops 99.90%, utilization 55.9% of
the notched core, scan shift PASS on all eight chains, four-state reset
check PASS, views PASS; power windows FAIL: idle 0.646 mW, 17.1% of the
3.787 mW full load (limit 15%), partial load 1.892 mW, 50.0% (limit 45%).
`clk` insertion at SS 543.9 to 752.5 ps (skew 208.6 ps), TT 403.1 to
545.4 ps (142.3 ps), FF 313.2 to 430.7 ps (117.6 ps); `aclk` at SS 604.3
to 648.2 ps (43.9 ps).

The layout picture is runs/pass-11/layout.png (`make gds-image`) and the
units' picture runs/pass-11/units.png (`make unit-image`), both of run 3's
final database.

5. Run 4 (started, result lost)
===============================

Commit c1fbe2c chooses the detour buffers at 285 ps (`ECO_DETOUR_SLEW_PS`)
instead of at the 320 ps limit, with the stage's counts at a design limit
of 320 ps (on run 1's ECO database 294 pins on 86 nets are chosen; 89 pins
are over 320 ps before the design limit is set and 103 with it, the kit's
cells whose own limit is above 320 ps). Run 4 runs the detour stage onward
at that commit on a copy of run 1's ECO database, from 07:56 UTC. Its
detour stage placed 82 buffers and was accepted: 222 cells placed, slew
misses 103 to 0 in the flow's view, setup -100.5 to -71.7 ps, router 0
violations. Its final stage and sign-off were not recorded before the
session ended, and the machine that held the run was replaced, so its
result is lost. The change is in pass-12, a full run from synthesis
(runs/pass-12.rst).
