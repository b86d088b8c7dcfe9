.. ------------------------------------------------------------------
.. pass-10.rst  Tenth pass: routing after the ECO, on pass-9's databases
.. ------------------------------------------------------------------

=======================================================================
Pass-10: routing after the ECO, the slot edge's markers and long wires
=======================================================================

Pass-10 works on pass-9's routed and ECO databases (pass-9 run 3's
clone, tree stage to ECO of commits 4d110ee and 31959f2). It answers the
two routing questions that pass-9 left: why a reloaded routed database
stops the router with DRT-1231, and why the ECO's full route leaves
markers at the third slot's east edge. Section 1 has the trials, section
2 the changes to the detour stage, section 3 the run from the detour
stage and its sign-off, section 4 the power analysis of the tree's delay
chains.

Results (section 3): run 3 (detour stage onward at commit cfc1e85 on
pass-9's ECO database) ended SIGNOFF FAIL with 23 checks passed: slew
misses 25 to 0 at SS (electrical passes; its pending row is removed),
setup -4.4 ps at SS on the same endpoint as pass-9 run 3, and 5 router
markers (2 of them shorts, which LVS also fails) at the third slot's east
edge, whose cause is the M5 strap beside it (section 1.2, fixed in the
floorplan for the next pass). DRT-1231 on a reloaded database is
handled (DR-48). The tree's power at partial load was not changed in
this pass.

1. Trials on pass-9's ECO database
==================================

Each trial loaded pass-9's ECO database (`8_eco.odb`) in a scratch folder
with its own build directory, destroyed the wires of chosen nets and ran
`detailed_route` with 10 iterations. The six nets at the ECO's markers
(`u_symbol_store/net12142`, `slot_read_data[87]`, `stream_data[72]`,
`net7127`, `slot_read_data[75]` and `u_channel_estimator/_16200_`) were
routed again in every trial.

.. list-table:: Routing trials on the ECO's database
   :header-rows: 1

   * - Trial (threads)
     - Change before the route
     - Router violations by iteration
     - Result
   * - t1 (8)
     - Wires of the marker nets and of the five signal nets of
       `u_fft_input/entry_data[0][49]_reg` destroyed
     - 129, 41, 32, 16, 16, 5, 5, 5, 5 (iterations 8 and 9 skipped)
     - Completed with 5 violations: the 3 M4 spacing and 1 end-of-line
       markers at the slot's east edge again, and an M5 short of
       `slot_read_data[75]` to VSS at (174.12, 117.88); the M3 short of
       `_16200_` to VDD is gone. No DRT-1231.
   * - t2 (6)
     - Marker nets only; on DRT-1231 the stopped pin's cell's nets
       destroyed and the route run again in the same session
     - 24; stopped in the first iteration with DRT-1231 at
       `u_fft_input/entry_data[0][49]_reg/SE`; the second route: 150, ...,
       38 after four iterations
     - The retry in the same session works; stopped by hand after the
       fourth iteration to free memory
   * - t3 (8)
     - M4 obstructions 0.1 um wide along the three edges without pins of
       each SRAM
     - 340, 252, 239
     - Stopped: a wide obstruction wants 72 nm to M4 shapes, so the
       existing wires beside every SRAM became violations
   * - t4 (8)
     - Wires of the 910 nets whose pin box lies within 2 um of a marker
       destroyed as well
     - 7770, 1792, 1406, 675, 515, 396, 238
     - Stopped after the seventh iteration, far from converging
   * - t5 (6)
     - V4 obstructions 0.08 um wide along each SRAM's vertical edge
       without pins
     - 136, ..., 19, ..., 8
     - 8 violations: the same 5, and the router put the three vias into
       the obstruction (cut shorts)
   * - t6 (8)
     - M5 capacity of the gcell columns at those edges taken away by a
       region adjustment; the marker nets marked changed for the
       incremental global route
     - 129, 41, 32, 16, 16, 5, 5, 5, 5
     - The same 5 violations at the same places as t1
   * - t7 (3)
     - M5 obstructions 0.08 um wide along each SRAM's vertical edge
       without pins
     - 248 after the 0th iteration
     - Stopped in the first iteration, once the strap's place (section
       1.2) had shown the cause; not judged

1.1 DRT-1231 on a reloaded database
-----------------------------------

Pass-9 found that the ECO's database, loaded and routed with no change,
stops in the router's first optimization iteration with DRT-1231 at
`u_fft_input/entry_data[0][49]_reg/SE`, 22 um from the M3 short. With
the wires of that cell's five signal nets destroyed before the route
(t1), or after the stop and routed again in the same session (t2), the
route passes that point. The detour stage now does the second: on
DRT-1231 it reads the pin from the route's log, destroys the wires of
every signal net on that pin's cell, and routes again, up to four times
(DR-48).

1.2 The markers at the third slot's east edge
---------------------------------------------

Cause, read from the databases and the technology LEF:

- The third slot's wide SRAM (`fakeram_256x128`, R0, x 157.16 to 173.88
  um) has its pins on the west edge. Its M4 obstruction covers the whole
  macro, and M4's spacing table wants 72 nm between wide metal (over
  24 nm) and any M4 shape.
- The core grid's M5 strap pair (pitch 5.4 um, offset 0.3 um) puts VSS at
  x 174.12 to 174.24 um and VDD at 174.312 to 174.432 um, 0.24 um east of
  that edge. Between the edge and the strap lie three M5 tracks (173.916,
  173.964 and 174.012 um); the next one (174.06) is within the strap's
  spacing.
- An M4-M5 via (VIA45) has an M4 pad of ±23 nm in x. On the tracks at
  173.916 and 173.964 um that pad lies 13 and 61 nm from the obstruction;
  only the track at 174.012 um is legal. The markers' boxes end at
  173.941 um, the pad of a via at 173.964 um.
- The marker nets run from buffers east of the macro (x 176.5 to 176.6
  um, ECO hold and repair buffers) to the macro's west pins or beyond,
  over the macro on M6 and M7, and change to M4 in that channel. The
  route stage had routed the same nets without markers (its via for
  `net12142` sat at 174.012 um); the ECO's buffers added nets through the
  same channel.

Of the seven SRAM edges without pins, this is the only one with a strap
within 1 um outside (the channel store's wide SRAM's east edge has 1.168
um; the slot stacks' shared edge at x 110.44 um is inside the other
stack). None of the trials removed the markers on the routed database:
the router keeps the changes of layer in that channel even against an
obstruction (t5) and with the gcell's M5 capacity taken away (t6). The
fix is at the floorplan: the grid's M5 straps clear of the SRAMs' edges
without pins, for the next pass from the floorplan.

2. Detour stage changes
======================

Commits 5bb6b92, 8da97b7 and 442b96c:

- Slew misses are taken net by net: one buffer halfway along the longest
  routed path to the net's missing loads drives all of them, where the
  route runs at least 1.0 times the net's pin box (ECO_DETOUR_RATIO; 1.5
  before). Pass-9's first detour run, one buffer a pin at 1.5, left 12 of
  the 25 pins, 11 of them loads of one net routed 1.4 times its pin box.
- The nets at the ECO's router markers are routed again.
- A route stopped by DRT-1231 ends the stage with status 3, and the
  Makefile runs the stage again with the stopped pin's cell's nets
  routed from the start (section 1.1); a second route in the same
  session (commit 5bb6b92) stayed at 214 violations for 13 iterations
  (run 1, section 3).
- The guard: hold no more than 3 ps worse (rerouted nets and a clock leaf
  shift arrivals; the final stage's flavour steps keep a hold margin), register clock pin slew no more than 2 ps worse, setup
  at the slow corner no more than 5 ps worse and its total no more than
  50 ps worse, no more slew misses and no more router violations than
  the ECO's.
- Tried and taken out (commit 442b96c): the same buffer on load pins of
  failing setup paths with at least 60 ps of wire. Pass-9 run 3's last
  setup miss carried 66.7 ps of wire from `place6287` (BUFx12f) to
  `u_channel_store/_847_/A`; the buffer went halfway along its 189.8 um
  route. At the flow's slow corner, on the ECO's and the detour stage's
  extracted databases (scratch, 2 threads), the path to
  `u_gate_symbol_store/u_icg/ENA` went from -12.3 to -41.0 ps (rising)
  and from +3.7 to -56.7 ps (falling): the wire to the buffer took 35.2
  ps, the BUFx4 (LVT) driving the second half (17.8 fF, input slew 114
  ps) 65.7 ps and the rest of the wire 18.5 ps, against 67.8 ps of wire
  before. The guard read the worst slack alone (-83.4 to -83.2 ps,
  elsewhere) and kept it; the final stage then stopped at -37.3 ps on
  that path.

3. Runs from the detour stage
============================

All three ran in pass-9 run 3's clone, `make -o build/flow/results/8_eco.odb
signoff NUM_CORES=12 SIGNOFF_ARGS=--record`, so the ECO's database of
pass-9 (commits 4d110ee and 31959f2 up to the ECO) stood and the detour
stage and everything after it ran from the commit named.

.. list-table:: Runs from pass-9's ECO database
   :header-rows: 1

   * - Run
     - Detour stage
     - Final stage and sign-off
   * - 1: commit 5bb6b92
     - 9 buffers; route stopped with DRT-1231, the route again in the same
       session stayed at 214 violations for 13 iterations
     - Stopped by hand in the detour stage
   * - 2: commit 8da97b7
     - First run stopped with DRT-1231 at the same cell, second run
       completed: 9 buffers (8 for slew, 1 long-wire), slew misses 25 to
       0, setup -83.4 to -83.2 ps, hold -1.3 to -2.3 ps, router
       violations 6 to 4; kept
     - Final stage -37.3 ps on the long-wire buffer's path (section 2);
       stopped by hand in the sign-off
   * - 3: commit cfc1e85
     - Second run completed: 8 buffers, slew misses 25 to 0, setup -83.4
       to -83.2 ps (TNS -2,654.6 to -2,639.3 ps), hold -1.3 to -1.4 ps,
       clock pin slew 61.9 to 61.4 ps, router violations 6 to 5; kept
     - Final stage -4.4 ps, hold +4.8 ps at FF, SLVT 7.9%; sign-off below

Run 3's sign-off (finished 00:40 UTC on 29 December):

.. code-block:: text

   SIGNOFF FAIL kerava_stbc (not signed off): 23 passed; failed: electrical; open: routing, lvs, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail pending/slew/*: nothing fails under the pending row kerava_stbc:electrical:slew/*: remove the row
   fail setup/func/SS: -0.004421 ns (at least 0), u_channel_estimator/wide_write_reg/QN to u_gate_symbol_store/u_icg/ENA; 1 of 20849 endpoints miss
   fail shorts: 2 shorts: u_symbol_store/slot_read_data[285] to u_symbol_store/slot_read_data[99] on M5 at 174.540 117.756 um, u_symbol_store/net12142 to u_symbol_store/net4307 on M6 at 174.054 117.584 um

The electrical check fails only on the stale slew row, which is removed.
The routing markers are 2 M4 spacing, 1 M4 end-of-line and the 2 shorts,
all within 1 um of the third slot's east edge. The own scripts' figures
(power windows, skew) of this run were not read before this record was
written; pass-9 run 3's stand in the README.

4. Open, for the next pass
==========================

- A full pass from the floorplan with the M5 offset of 0.9 um (commit
  db411f8): a clean clone of commit 8da97b7, with the detour stage's two
  files of commit cfc1e85, was started at 20:53 UTC and had reached the
  route stage when this record was written; its results are not in it.
- Setup -4.4 ps: the unit gate's enable path from the channel
  estimator's wide_write register, launched about 410 ps after the gate
  behind nine delay cells; cell sizing on the routed database with the
  detour stage's reroute is the next attempt.
- Partial-load power 47.7% (pass-9 run 3): of the builder's 265 delay
  cells, 59 sit above every clock gate (chains to the root registers'
  branch, 22 cells; to the FFT input's and the FFT stream's gates; 9 on
  aclk) and switch in every window.

