.. ------------------------------------------------------------------
.. pass-4.rst  Gate enables from registers, the tree balanced again on
..             global-route parasitics, repair at global route
.. ------------------------------------------------------------------

==============================================================
Run pass-4: gate enables, refinement at global route, sign-off
==============================================================

Pass-4 takes the causes read from pass-3's sign-off run (runs/pass-3.rst,
section 7) to a new layout and sign-off run. Each change below names the
failing figure that is its reason.

1. RTL changes
==============

Two changes, each from a failing path of pass-3's sign-off (review table
DR-25 and DR-26; specification sections 6.2 and 7):

- The worst setup path, -155.8 ps at SS, ran from the register block's
  `aclk` clear toggles, at the far end of the fabric tree, to the enable
  of the root gate of `clk`, whose clock pin switches about 450 ps ahead of
  the mean. The register block's busy flag now passes the ungated wake-up
  register `busy_units_q` with the units' flags, so a register clear
  starts one `clk` cycle later.
- The synchronized reset reached every flop through one buffered net, with
  the unit gates' enables at its far end (-93.1 ps at SS). A second last
  stage of each reset synchronizer drives the gate enables alone. A plain
  copy is merged with the second stage by synthesis (seen on the module
  alone), so the copy takes `stage1 && !test_mode`; both outputs bypass the
  stages in test mode, so it equals the second stage wherever it is used.
  A first form, `stage1 || stage2`, released with the reset but asserted
  one edge later; the gating bench's `reset_gates_open` check failed on it
  in the coverage run (8 gates did not pass `clk` edge 8 in reset), and it
  was dropped.

On the RTL of commit a93ea50: lock, design, bench (16 of 16), coverage and
mutants pass (`signoff run --only lock,design,bench,coverage,mutants`);
the main bench alone catches 83.3%
of the mutants over all modules, as in pass-3; the four-state reset check
passes.

2. Flow changes
===============

- Global route (flow/grt.tcl, flow/clock.tcl `refine_clock_trees`): after
  the first global route, gates and pure leaves of `clk` are balanced again
  to its mean, the branch of `aclk` below its root gate to the mean of
  `clk`, and the fabric reset synchronizer to that branch's mean, with the
  route's parasitics. Pass-3's routed units lay from 23 ps ahead of the
  mean (output stage) to 118 ps behind it (channel store), the core reset
  synchronizer 70 ps behind it, `aclk`'s registers 114 ps behind it and the
  fabric reset synchronizer 328 ps ahead of `aclk`'s mean, although the
  tree stage had balanced them on placement estimates.
- Global route: setup and hold are repaired on its parasitics
  (`GRT_REPAIR` = design setup hold). Pass-3 left them to the ECO, whose
  detailed route stopped (DRT-1231), and its sign-off had 88 setup and 21
  hold endpoints over at SS.
- Global route: slew repair runs with the case on `scan_en` and
  `test_mode` lifted (`repair_test_nets`), since `repair_design` leaves
  constant nets alone and pass-3's sign-off had the scan enables of 74
  gates on one net at 884 ps of slew (DR-29).
- Tree stage: leaves over 60 ps of clock slew at SS are split (80 ps
  before), since 37 clock pins of pass-3 were over the 60 ps bar at TT; the
  buffer of each SRAM clock stands midway between its branch and the macro
  pin, since the wire ahead of it had the own figures' worst clock slew
  (211 ps at TT at `sram_clock_buffer_0/A`).
- Placement: only the root, unit and lane gates are untouchable. With all
  134 gates so, the placer's repair stopped on pass-4's netlist:

  .. code-block:: text

     [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_channel_estimator/_46014_/ENA' is dont_touch. Cannot insert a buffer.
     [ERROR RSZ-3006] Failed to insert buffer before loads for net wide_write

3. Trials
=========

3.1 The builder's delay chains
------------------------------

Pass-3's sign-off power, split by instance, put 1.03 of the 4.71 mW of the
cells at full load and 0.39 of the 1.08 mW idle in 277 BUFx12f of the
builder's latency padding, against 0.08 mW for the flow's 448 BUFx2 delay
cells. The ungated branch of the reset synchronizers alone held a chain of
33 BUFx12f. A swap of the chains to BUFx2 (flow/clock.tcl,
`slim_delay_buffers`) was judged at the tree stage. Figures are registers
of `clk` at SS with estimated parasitics.

.. list-table:: Delay chain trials
   :header-rows: 1

   * - Trial
     - Placement
     - Change
     - Mean (ps)
     - Spread (ps)
     - Result
   * - cts4a
     - pass-3
     - Every chain cell with at most two loads swapped (329), none
       removed
     - 774.3 at gate balancing (633.4 in pass-3)
     -
     - Stopped after the balancing
   * - cts4b
     - pass-3
     - Each chain swapped whole with propagated clocks, heads removed
       while the end is later than before (329 swapped, 11 removed)
     - 699.8 after the swap (628.6 before it)
     - 420.9 after the swap (200.5)
     - Stopped after the gate balancing
   * - cts4c
     - pass-3
     - As cts4b, but each chain's last cell keeps its drive (261 swapped,
       13 removed)
     - 698.6 after balancing (632.1 in pass-3)
     - 251.9 (246.0)
     - Slower tree, same spread
   * - p4s
     - pass-4
     - As cts4c (224 swapped, 10 removed), through repair
     - 653.6 after repair
     - 279.5
     - Off: BUFx2 stages with three loads put 103 to 143 ps of slew on
       gate clocks, and `fft_valid` to the FFT input's gate enable missed
       by 188.2 ps
   * - pass-4
     - pass-4
     - No swap
     - 613.4 after repair
     - 229.9
     - In the flow

The cause (power in the builder's padding) stays open. The trim compares
the chain's last output before and after the swap, and removed few cells,
while the registers below came later: the slower stages' slew is seen
downstream of that pin. A fix would size each chain cell to its load and
distance rather than swap a fixed cell.

3.2 Refinement on pass-3's tree database
----------------------------------------

flow/grt.tcl with the refinement was run on pass-3's tree database (four
threads). The first route cleared its overflow, and the gate balancing
then stopped after six gates:

.. code-block:: text

   Clock delay at u_fft_input/_3803_: 1 cells, 23.6 ps later (asked 30.7 ps), 4 registers
   Error: grt.tcl, 44 invalid command name "NULL"

`dbInst_create` returns NULL on a name in use, and the tree stage had
already named delay cells after the same gate. `delay_clock_input` now
skips names in use; the refinement catches a step that stops, prints its
stack and lists it in grt_refine.txt.

3.3 Refinement on pass-4's first global route
---------------------------------------------

On pass-4's tree database the first global route took 13 min 11 s, and
the refinement then ran all three steps (grt_refine.txt; the spread
reports are in runs/pass-4/grt_spread.txt). Register
arrivals at SS and FF with the first route's parasitics (report_clock_spread,
registers of each clock):

.. list-table:: Refinement on global-route parasitics, pass-4
   :header-rows: 1

   * - Registers
     - Before (SS / FF)
     - After (SS / FF)
   * - `clk`, mean (ps)
     - 596.6 / 364.8
     - 596.2 / 363.3
   * - `clk`, spread (ps)
     - 216.9 / 123.9
     - 150.3 / 95.9
   * - `clk`, beyond 44.5 ps of the mean
     - 885 / 327
     - 160 / 1
   * - `aclk`, mean (ps)
     - 684.6 / 377.8
     - 596.6 / 329.7
   * - `aclk`, spread (ps)
     - 393.0 / 209.1
     - 12.0 / 15.2

Gate balancing ran against a mean of 640.5 ps and leaf balancing delayed
76 leaves and advanced 123; the branch of `aclk` was 107.8 ps behind the
mean of `clk` and moved 105.5 ps earlier up its delay chain, and the three
fabric reset synchronizer flops were padded by 312 ps with 17 delay cells
each. The nets that changed were then routed incrementally, and the next
repair stopped:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: grt.tcl, 57 EST-0104

The design is now legalized and routed again in full after the
refinement, and repaired on that route.

4. Clean-checkout run of pass-3's flow (r1)
===========================================

Pass-3's layout was built by hand across two global-route trials, so
`make signoff` had not been run from a clean checkout of its flow. Run r1
did that on commit 441a794 (pass-3's RTL and flow, the constraints with
BUFx2 on every port), eight threads, beside pass-4's runs on the same
machine. The flow reproduced pass-3's figures up to the routed database:

.. list-table:: Run r1 against pass-3
   :header-rows: 1

   * - Stage
     - r1
     - pass-3
   * - Tree stage after repair, setup WNS / TNS (ps)
     - -184.7 / -1,872
     - -169.1 / -1,349
   * - Global route after repair, setup WNS / TNS (ps); hold SS / FF
     - -168.3 / -1,944; -23.2 / -26.0
     - -149.8 / -1,486; -5.5 / -19.2 (g1)
   * - Detailed route, extracted: setup WNS (ps); hold SS / FF; markers
     - -157.6; -19.8 / -26.8; 1
     - -114.6; -24.0 / -21.5; 1

Its ECO did not stop this time: it inserted 397 hold buffers and 51 slew
buffers, rerouted 13,303 nets and left 2 router markers. The result was
worse than the routed database: hold -150.1 ps at SS and -188.2 ps at FF
(-19.8 and -26.8 ps before), and the sign-off run found 575 ps of clock
pin slew at the symbol store's stream registers (78 pins over 60 ps at
TT) with their pulse width 162 ps short. The ECO had rerouted the clock
leaves beside its new cells. Since commit 5849656 clock nets keep their
routes in the ECO, and the ECO's database stands only if its hold is no
worse, its setup no more than 10 ps worse and its worst clock pin slew no
more than 10 ps worse than the routed database's.

5. Pass-4 stages
================

Run in a clean worktree with eight threads, `make signoff`. The stages up
to detailed placement ran at commit a93ea50, the tree stage at 149ddf1 and
global route from 5dea77f; the files that each stage reads are the same at
the last of these commits. The run was stopped and resumed at the tree
stage (the delay chain swap turned off) and three times at global route
(EST-0104, section 5.3).

5.1 Synthesis to detailed placement
-----------------------------------

96,283 cells after synthesis (pass-3 96,287), 13,133 um2 after the scan
swap, 53.5% utilization with taps. Global placement: WNS -224.4 ps with
ideal clocks; detailed placement: WNS -122.4 ps, TNS -132.2 ps (pass-3
-57.4 and -435 ps). The worst path after detailed placement runs from the
core reset synchronizer through the reset tree and the FFT input to
`fft_ready`, with 436 ps of wire buffers on the way (the FFT input's
ready logic lies far from its pin); the tree stage's repair closed it.

5.2 Tree stage
--------------

.. list-table:: Tree stage, pass-4 against pass-3 (SS unless stated)
   :header-rows: 1

   * - Figure
     - pass-4
     - pass-3
   * - Setup WNS / TNS after repair (ps)
     - -95.1 / -334.1
     - -169.1 / -1,349
   * - Hold WNS SS / FF after repair (ps)
     - +12.8 / +2.6
     - +11.6 / +5.0
   * - Hold buffers inserted
     - 6,806
     - 8,146
   * - Cells after repair
     - 103,423
     - 104,807
   * - `clk` mean / spread after repair (ps)
     - 613.4 / 229.9
     - 581.5 / 245.4
   * - `clk` registers beyond 44.5 ps of the mean, SS / FF
     - 674 / 346
     - 1,365 / 302

The worst setup paths after the tree stage's repair (the first in
runs/pass-4/setup_cts_ss.txt) are `fft_valid` to the
FFT input's gate and its two clones (-95.1, -91.6, -90.7 ps), the channel
estimator's `stream_valid` to its unit gate (-47.7 ps) and the core reset
synchronizer to a fine gate of the output stage (-5.7 ps). The two worst
paths of pass-3 (the `aclk` clear toggles to the root gate, the reset to
the unit gates) are gone.

5.3 Global route
----------------

The refinement on the first route (section 3.3) worked, but every repair
after it in the same session stopped with EST-0104:

.. list-table:: Global-route tries of pass-4
   :header-rows: 1

   * - Try
     - After the refinement
     - First repair
   * - 1
     - Incremental route of the changed nets
     - `repair_test_nets` (repair_design with the case lifted): EST-0104
   * - 2
     - Detailed placement and a full route: setup WNS -81.6 ps, TNS
       -2,116 ps, hold -66.8 ps SS and -42.0 ps FF before repair
     - `repair_test_nets`: EST-0104
   * - 3
     - As try 2
     - Plain `repair_design`: EST-0104

Plain `repair_design` after a full route is what pass-3 and r1 ran without
fault; the difference is the refinement in the same session, which
destroys and creates clock buffers and nets while the estimator holds
global-route parasitics. Since commit 5dea77f the refinement runs in a
session of its own (flow/grt_refine.tcl) that saves the refined tree
database, and flow/grt.tcl reads it in a new session and routes and
repairs as before.

r1's sign-off also failed its record check, since its setup figure moved
by more than 2% of the period from the one pass-3 recorded in
runs/signoff.csv (-135.9 against -155.8 ps). A run that is to stand as the
record adds `--record` (`make signoff SIGNOFF_ARGS=--record`) and commits
the file. r1's recipe stopped after the failing sign-off run, before the
own scripts; `make signoff` now runs them whatever the verdict. Run on
r1's final database afterwards, the own figures gave SLVT 24.8%, gated
flops 99.94%, and `clk` insertion from 503.3 to 849.7 ps at SS (skew
346.4 ps) with 579.5 ps of clock slew, the ECO's rerouted leaves.

5.4 Global route in two sessions
--------------------------------

With the refinement in its own session (commit 5dea77f), pass-4's global
route went on to repair. Setup and hold at SS (FF for hold) on global-route
parasitics:

.. list-table:: Global route of pass-4, refinement in its own session
   :header-rows: 1

   * - Step
     - Setup WNS / TNS (ps)
     - Hold SS / FF (ps)
   * - First route, before the refinement (grt_refine.tcl)
     - -28.4 / -300
     - -30.7 / -21.9
   * - Route of the refined tree, before repair (grt.tcl)
     - -81.5 / -2,351
     - -55.9 / -36.0

The refinement cost setup: its worst paths now run from the fabric reset
synchronizer, padded 312 ps later onto `aclk`'s mean, to the register
block's clear pulse registers in the `clk` domain (-81.5 ps), which the
early synchronizer had met. Repair then found 139 setup and 1,024 hold
endpoints.

Setup repair on the route of the refined tree ended at WNS -24.3 ps, the
worst at `fft_valid` to the FFT input's gate, with 3 endpoints over in
its last count (pass-3's global route after repair: -149.8 ps):

.. code-block:: text

   final |  4 | 102 | 2 | 0 | 2 | +0.0% | -24.290 | -29373.7 | -24.3 | 3 | u_gate_fft_input/u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1024 endpoints with hold violations.

Hold repair then worked through the 1,024 hold endpoints at about seven
iterations a minute: TNS -772 ps after 100 iterations and -28.8 ps after
680 (40 minutes), with WNS held at -10.6 ps at the pilot tracker's
`stream_data[59]` scan input for the last 590 iterations. The session
ended before the stage's last route and report; the stage's
figures after repair, detailed routing and the sign-off of pass-4 are for
the next session, whose `make signoff` restarts at the global route
stage if the build folder survives.

5.5 Global route and detailed route, finished
---------------------------------------------

The next session ran the global route stage's second session
(`flow/grt.tcl`) on the saved refined tree database, at six threads, and
`make signoff` from there. Setup repair repeated the earlier figures
exactly (-24.3 ps). Hold repair ended at WNS +8.7 ps against its 10 ps
margin after about 820 iterations, shift-mode hold went from -41.6 to
+10.0 ps, and the stage's last global route left no overflow. The stage
took 67 minutes.

.. code-block:: text

   final |  0 |  15 |  0 | +0.3% |   8.708 |   0.000 | u_pilot_tracker/samples[156]_reg/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Shift mode hold before repair: WNS -41.6 ps
   Shift mode hold after repair: WNS 10.0 ps

Detailed routing ended with no marker after 24 iterations (70 minutes,
beside two other detailed routes). Setup lost 33.7 ps from the global
route's estimate to the extracted route.

.. list-table:: Pass-4 from global route to detailed route
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS SS / FF (ps)
     - Markers
   * - Global route, after repair
     - -24.1 / -395
     - +10.2 / -8.1
     - 
   * - Detailed route, extracted
     - -57.8 / -881
     - +5.3 / -6.8
     - 0

The worst routed path runs from the pilot tracker's `stream_kind[1]` to
its `samples[81]` load enable: an OR3 and OR2 decode drives four placement
buffers (BUFx5 with 62, 57 and 51 loads, 531 ps from the OR2 to the last
AND2), and the launch register's leaf sits behind a refinement delay
chain of five BUFx2 (139 ps), 136 ps later than the capture register. The
ECO stage repairs hold only (`ECO_REPAIR_SETUP` = 0), so this path goes
to sign-off as it stands.

5.6 ECO
-------

The ECO that routes every net again (runs/eco-r1.rst, trial 2) ran on
pass-4's routed database at six threads. It inserted hold buffers to a
WNS of +5 ps on the routed parasitics, and after its full detailed route
the flow's timing read:

.. code-block:: text

   ECO figures: setup -57.8 to -53.7, hold -6.8 to -4.8, clock pin slew 132.0 to 133.3

Its guard kept the ECO's database. Hold lost about 10 ps from the repair's
figure to the new route's extraction, as in trial 2 on r1. The final
database and views were built, and the sign-off run was ended by the
machine's memory limit while the release run's ECO and a CI run were
running; the run was then stopped and not repeated, since the release
run (runs/release-1.0.rst) takes the same flow at eight threads.
