.. ------------------------------------------------------------------
.. pass-6.rst  Sixth full pass: port-fed gate enables and hold buffers
.. ------------------------------------------------------------------

==================================================
Pass-6: port-fed gate enables and misplaced holds
==================================================

Pass-6 is one `make signoff` from a clean clone with a fix at the cause of
each of pass-5's worst setup paths, the RTL check fixes of commit a1bda84
and a new ECO with two steps that the run itself showed to be needed.

1. Causes and fixes
===================

1.1 The FFT input's gate enable
-------------------------------

Pass-5's second-worst path ran from `fft_valid` to the FFT input's unit
gate (-109.4 ps at sign-off). That gate clocked every register of the
unit, under the unit's own fine gates, so its branch was deep and its clock
pin lay 461 ps ahead of the mean arrival at SS; from a port budget of
311 ps after the mean, the path from the pin had about 50 ps. The unit now
has three clocks of one domain (review DR-33, spec 7): the unit gate
clocks only the framing, the skid buffer's control and the ready flop;
the two skid entries hang on `clk` through the gates that
synthesis infers from their load enables, each a transfer into that entry;
and a new gate on the unit's registered flags (`u_gate_fft_stream`) clocks
the tone stream, the events, the status and the configuration shadow.
Every load enable under the stream gate implies a busy flag or reset and
every entry's load implies `fft_valid`, so each register loads at the same
edges as before. The main bench passed 16 of 16 items, the gating bench
passed both runs with a new check (`fft_stream_follows`), which failed on
a copy whose stream gate followed the registered busy flags instead
(`u_gate_fft_stream did not pass clk edge 2160`), and the main bench alone
caught 26 of the 30 mutants of the new draw (86.7%; control logic 19 of
20), the same survivors as pass-5's (tests/README.rst, section 8).

At the tree stage of pass-6 the worst FFT path was no longer the unit
gate but the skid entries' gates,
which setup repair had cloned next to the capture bank at x 212 um while
their enable, an AND3 of `write_pointer`, the ready term and `fft_valid`,
stood with the FFT input's control at x 28 um: `fft_valid` crossed the
block twice (-91.1 ps in the stage report). The placer had put the root
gate, every unit gate, the wake-up register and the FFT input's control
flops together at x 27 to 47 um, y 80 um, 150 um from the clock port and
from the FFT pins (section 4).

1.2 Enable copies in the ECO
----------------------------

The ECO now copies the last logic cell of a gate enable that an input port
feeds, beside the gate, when the two stand more than 60 um apart
(flow/enables.tcl, `ECO_LOCAL_ENABLES_UM`). The copy reads the same
signals, so the logic is unchanged: the port at its first buffer next to
the pin, and each far registered input through a BUFx4f placed at its
driver, which alone drives the long wire. On pass-6's tree database with
the ECO's own repairs (repair_design, then setup repair without margin,
estimated parasitics) the two cloned gates went from -51.9 and -26.7 ps
to met; with the same repairs and no copies they stayed at -53.1 and
-52.7 ps. The run's second ECO wired the copies straight to the
original nets: on the routed database the repairs see no wire on such a
new branch, an INVx1 drove 50 fF at 863 ps of slew, and after the new
route the worst slack was -419.0 ps, so the ECO's guard kept the routed
database. With the port read at its first buffer and the far inputs
driven from a buffer at their source, the two copied gates had +90.0 and
+182.3 ps on the routed database with placement estimates.

1.3 Hold buffers on the `dm_ready` trunk
----------------------------------------

Pass-5's worst paths ran from `dm_ready` to the output stage's head
gate and head registers (-121.5 ps). The tree stage's hold repair had put
four buffers, 207 ps at SS, on the `dm_ready` trunk ahead of all its loads,
for the head register flops, which the tree clocks up to 61 ps after the
mean at FF (head_valid_reg 408.6 ps against a mean of 347.6 ps) while they
lie 17 ps after it at SS. Hold repair at the tree stage and on the global
route now keeps 40 ps of setup slack on the paths it delays (DR-34,
`HOLD_SETUP_MARGIN_PS`).

1.4 Slew after the ECO's route
------------------------------

The ECO repaired 122 slew misses on the routed parasitics and 79 on the
test nets, routed every net again, and the sign-off then found 97 pins
over the 320 ps limit at SS, up to 566 ps outside the scan enables (long
wires in the symbol store and the channel estimator). Slew repair on
global-route and routed parasitics now aims 15% under the limit
(`REPAIR_SLEW_MARGIN_PCT`), and the ECO repairs the scan enables again
after its setup repair, which clones gates onto them (pass-5's worst slew,
645 ps, was at such a clone's SE pin).

1.5 Hold buffers that only cost setup
-------------------------------------

On pass-6's routed database the worst setup path was new: `fft_data[76]`
to a skid entry, -103.1 ps at SS, through seven hold buffers (about 480 ps)
that the tree stage's hold repair had put there, while the same path had
153.3 ps of hold slack at FF. The tree stage repairs hold before the
refinement on the first global route, which moved that branch's clock.
The ECO now first takes off every hold buffer (a buffer named hold*) on a
path that misses setup while the hold slack through it, less 0.6 of its
delay at SS as an estimate of its delay at FF, stays above the hold
margin (flow/hold_trim.tcl). On the routed database this took 162
buffers off 88 paths: setup -103.1 to -84.4 ps, TNS -4.03 to -0.48 ns, hold
unchanged at -11.2 ps. The ECO's hold repair then puts back what a path
still needs. OpenROAD's `remove_buffers`, given a list of instances,
removed every buffer of the design (16,056), so the step bypasses each
buffer itself; walking a path's points with `find_timing_paths` crashed
OpenROAD (signal 11 in PathExpanded::expand), so it reads the paths from
report_checks' text and fails if it reads none while setup misses.

The ECO's hold margin was raised to 25 ps for the 22 ps that pass-5 lost
from its repair to the new route's extraction. In the run's first ECO that
put 8,874 endpoints under the margin and hold repair inserted 9,039
buffers; that ECO was stopped and the margin is 15 ps again.

1.6 A fanout bound at placement, tried and taken back
-----------------------------------------------------

The symbol store's `first_slot` select (-119.0 ps after pass-5's route) was
buffered by the placer as a chain of buffers with 28 to 40 loads each. A
fanout bound of 24 for the placement stage's repair_design made it worse:
repair_design split the loads by chaining BUFx2 fanout buffers in series,
eight stages on `first_slot[0]`, and detailed placement ended at -325.1 ps
(TNS -26.4 ns) against pass-5's -22.7 ps. The bound was removed before the
tree stage (commit 79cb4fa), and pass-6 went on from its global placement,
which the bound does not touch.

1.7 The RTL check
-----------------

Pass-6's RTL carries the fixes of commit a1bda84 (section 1.11 of
runs/pass-5.rst). Run on pass-6's tree database (a copy of the sign-off
configuration naming 5_cts.odb), the sign-off's register check found 44 of
10,086 registers of the combine sequencer not proved, every difference
through one register of the RTL without a partner, `tone_cycles[3]`: with
one lane the tone-cycle count equals `chain_total`, and synthesis merged
the two registers. With one lane the count is now `chain_total` itself,
with no register of its own (commit f3f8cf6, after pass-6's synthesis).
On a synthesis and floorplan of that RTL, the same check passed 7 of 7
items, 18 of 31,042 compare points resting on 20,000 random cycles
(multiplier and power top bits). The bench passed 16 of 16 items on it and
the main bench alone caught 26 of the 30 mutants of its draw. That RTL is
not in pass-6's layout.

2. Run
======

The repository was cloned into an empty folder at commit 8d85a77 and the
run started at 14:07 UTC with

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

It was stopped and started again in the same folder as follows.

.. list-table:: Restarts of pass-6
   :header-rows: 1

   * - Time (UTC)
     - Stopped in
     - Cause
     - Went on from
   * - 14:14
     - floorplan's end
     - commit 62d6488 (slew margins, ECO hold margin): settings that the
       running make would not pass
     - global placement
   * - 14:39
     - the tree stage's start
     - the fanout bound made detailed placement -325.1 ps (section 1.6),
       taken back in commit 79cb4fa
     - detailed placement
   * - 16:40
     - the first ECO's route
     - a hold margin of 25 ps: 9,039 hold buffers (section 1.5)
     - the ECO, at commit 79de39b
   * - 17:25
     - the views
     - the second ECO's result was rejected by its guard (setup -103.1 to
       -419.0 ps, section 1.2)
     - the ECO, at commit 0fce742

From the ECO on, the clone followed the branch `pass-6`, which holds
main's flow commits without the combine sequencer's RTL change of commit
f3f8cf6, made after pass-6's synthesis. Synthesis ran once, on the RTL of
commit 8d85a77, which the branch keeps. The stages from detailed
placement to routing ran from the files of commit 79cb4fa (synthesis,
floorplan and global placement read the same files at commits 8d85a77 and
62d6488), the ECO and all after it from those of commit 0fce742.

3. Results
==========

3.1 Stages
----------

Every stage ran at 12 threads. Timing is the flow's own report at SS (and
FF for hold), on estimated parasitics up to global route and on extracted
ones after routing.

.. list-table:: Stages of pass-6
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Cells
     - Setup WNS / TNS (ps)
     - Hold SS / FF (ps)
   * - Synthesis
     - 14:13
     - 96,377
     -
     -
   * - Detailed placement
     - 14:42
     - 94,060
     - -60.8 / -1,034.3
     - -8.8
   * - Clock trees and repair
     - 14:52
     - 104,878
     - -91.1 / -3,147.7
     - 8.7 / 5.0
   * - Refinement on a first global route
     - 15:09
     -
     - -24.0 before
     - -38.2 / -18.0 before
   * - Global route and repair
     - 15:43
     - 106,480
     - -37.7 / -128.5
     - 13.2 / -4.2
   * - Detailed route
     - 16:11
     - 106,480
     - -103.1 / -4,026.6
     - 12.3 / -11.2
   * - ECO, third try (rejected by its guard)
     - 17:59
     - 108,294
     - -113.7 / -128.8
     - 15.6 / -3.0

The tree stage added 7,888 hold buffers (pass-5: 6,939) and the global
route's repair 1,093. After the refinement the registers of `clk` spread
over 122.9 ps at SS (540.4 to 663.2 ps, mean 606.5 ps) and 83.0 ps at FF.
Global route had no overflow (23.95% of the resources used), and the
detailed route ended with 0 markers.

At detailed placement the worst path was the gain reciprocal's
`recip_valid` through the channel store and the combine sequencer to a
symbol store SRAM's address (-60.8 ps, an OR4x1 taking 188 ps). After the
tree the worst were the skid entries' cloned gates (section 1.1), and
after global route only those gates missed (-37.7 ps); `dm_ready` and the
symbol store's `first_slot` met. The routed database's worst paths were
the FFT data inputs through the tree stage's hold buffers (section 1.5).

The last ECO copied the two enables (section 1.2), took 157 hold buffers
off 83 paths, repaired setup to -11.3 ps on its own figures, inserted
1,896 hold buffers for 1,740 endpoints at a 15 ps margin and routed
every net again with 0 markers. Extracted, one path missed by 113.7 ps,
the channel estimator's `stream_valid` to its unit gate, through an OR3x4
that drove a 22 fF wire in 188 ps; the next worst were -6.7 ps (`dm_ready`
to an output-stage fine gate) and -3.9 ps. Its guard read the worst slack
alone and kept the routed database (`setup -103.1 to -113.7, hold -11.2 to
-3.0`), so the sign-off judged the routed database. The guard now also
weighs TNS (commit f12e01a, after the run).

3.2 Sign-off
------------

The sign-off run of the Makefile's recipe (`signoff run` with `--record`,
8 jobs, 21 minutes, 18:11 to 18:32 UTC) judged the routed database, which
the ECO's guard had kept:

.. code-block:: text

   SIGNOFF FAIL kerava_stbc (not signed off): 23 passed; failed: clocks; open: rtl, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clock check failed on the clock pin slew at TT, whose pending row
pass-5 had removed when it met; that row is back (signoff/pending), and the
clock check was run again with the new pending list on the same build
(section 3.3).

.. list-table:: Pass-6 sign-off against pass-5
   :header-rows: 1

   * - Check
     - Pass-6
     - Pass-5
   * - Setup at SS
     - -36.2 ps, 37 endpoints, 0.40 ns in all
     - -121.5 ps, 78 endpoints, 4.47 ns
   * - Hold
     - met at SS and TT, -11.2 ps at FF on 24 endpoints, both modes
     - met at SS and TT, -7.1 ps at FF on 2 endpoints
   * - Slew
     - 197 pins at SS, 55 TT, 44 FF, worst 1.022 ns at cloned skid gates'
       scan enables
     - 97, 61 and 56 pins, worst 645 ps at cloned gates' scan enables
   * - Clock pin slew at TT
     - 78.4 ps, 10 of 9,875 pins over 60 ps
     - 57.2 ps, met
   * - Port registers from the mean
     - `clk` 54 of 540 over at SS (64.4 ps), 17 at TT (50.3 ps); FF and
       `aclk` met
     - `clk` 10 of 540 over at SS (48.6 ps)
   * - RTL check
     - 44 of 10,086 registers not proved (section 1.7)
     - 8 of 10,089
   * - Crossings, routing (0 markers), IR drop, DRC, LVS, equivalence,
       gate-level simulation (24 of 24), bench (16 of 16), coverage,
       power, mutants (main bench alone 26 of 30, 86.7%)
     - pass
     - pass

The worst setup paths at sign-off are the channel estimator's
`stream_valid` to its unit gate (-36.2 ps), `fft_data[76]` to two skid
entries through the tree stage's hold buffers (-29.7 and -26.2 ps,
section 1.5), the symbol store's `first_slot[0]` to `ltf1_data[67]`
(-24.7 ps) and the channel estimator's `wide_data` to `power` (-24.6 ps).
Pass-5's worst, `fft_valid` to the FFT input's gate and `dm_ready` to the
output stage's gates, are met. The worst hold misses at FF are scan paths
into the channel estimator (`combined[2][18]` to `stream_kind[0]` SI,
-11.2 ps) and `fft_data[189]` to a skid entry (-10.3 ps).

3.3 The clock check again
-------------------------

Run again on the same build with the new pending list
(`signoff run --only clocks`, 6 jobs):

.. code-block:: text

   OPEN  clocks       12 of 16 items passed, 455 s
   SIGNOFF PARTIAL kerava_stbc (not signed off): 0 passed; open: clocks

The clock check is open on its clock pin slew and port-skew rows, and
every other row of the list stands under a miss of the full run.

3.4 Own scripts
---------------

.. list-table:: Own figures of pass-6 (routed database)
   :header-rows: 1

   * - Figure
     - Pass-6
     - Pass-5
   * - SLVT share
     - 24.7% (pass)
     - 24.3%
   * - Gated flops
     - 99.90% (pass)
     - 99.90%
   * - Utilization of the notched core, routed
     - 56.1%
     - 56.3%
   * - `clk` insertion and skew, SS / TT / FF
     - 568.0 to 745.2 (177.1) / 427.8 to 550.7 (122.9) / 350.5 to 444.9
       (94.5) ps
     - 208.5 / 139.9 / 105.9 ps of skew
   * - `aclk` insertion and skew, SS / TT / FF
     - 666.1 to 698.2 (32.2) / 478.3 to 499.6 (21.3) / 365.5 to 385.3
       (19.8) ps
     - 39.0 / 34.5 / 30.2 ps
   * - Clock tree pin slew at TT, every pin of the tree
     - 120.8 ps, 69 pins over 60 ps
     - 133.3 ps, 47 pins
   * - Power, full load / idle / partial load at TT
     - 4.941 / 1.434 (29.0%) / 2.930 mW (59.3%), fail
     - 4.688 / 1.042 (22.2%) / 2.680 mW (57.2%)
   * - SRAMs, full / idle / partial, estimates on typical-only Liberty
     - 27.26 / 25.03 / 26.07 mW
     - the same
   * - Hold buffers after the tree
     - 7,888 at the tree stage and 1,093 at global route
     - 6,939 and 1,621 in the ECO
   * - Scan shift, eight chains
     - pass (2,922 cycles)
     - pass
   * - Four-state reset
     - pass
     - pass
   * - Views read back
     - VIEWS PASS; model port slacks at SS -16.0 ps setup at
       `s_axi_awready`, 164.8 ps hold
     - VIEWS PASS; 70.7 ps setup, 160.0 ps hold

The model's SS setup slack at `s_axi_awready` (-16.0 ps) is a port path
from the fabric reset synchronizer's third stage, which the flat sign-off
times at +27.3 ps; the model takes the tree's own path off an ideal clock
(doc/integration.rst, section 4.2), so a top level is still to be checked
flat.

Idle power rose from 22.2% to 29.0%. The gate split of section 1.1 hangs
the skid entries' gates and two unit gates on `clk` beside the root gate
with shallow branches, and the builder pads them ahead of the gate (18
BUFx12f ahead of each cloned skid gate), where the padding switches in
idle; 8,981 hold buffers from the tree and the global route add leakage.
The cost was not estimated before the run.

3.5 Pictures
------------

runs/pass-6/units.png shows the units' cells on the final layout and
runs/pass-6/layout.png the routed metal (`make unit-image`,
`make gds-image`, on the routed database that the sign-off judged). The
FFT input's capture bank and stream stand at the FFT pins; its control,
its gates and the root gate stand in the cluster at x 27 to 47 um beside
the output stage.

4. Next
=======

- The ECO's result of this run, with the guard that weighs TNS (commit
  f12e01a): TNS -128.8 ps against -4,026.6 ps, and its one bad path, an
  OR3x4 that drove a 22 fF wire to the channel estimator's unit gate after
  the ECO's route.
- Placement: the clock nets pull the root gate, every unit gate and the
  FFT input's control into one cluster at x 27 to 47 um, 150 um from the
  clock port and the FFT pins. Keep the port clock nets out of the
  placer's wire length, or place each gate at its loads.
- Hold repair at the tree stage over-repairs what the refinement later
  moves (DR-36); repair hold after the refinement, or with a margin on
  setup that the refinement cannot spend.
- The tree's FF and SS arrivals differ by branch (the output stage's head
  registers 17 ps after the mean at SS and 61 ps after it at FF in
  pass-5), which puts hold buffers on port paths; the clock cells' mix of
  threshold flavours is the first suspect, not yet checked.
- The RTL check fix of commit f3f8cf6 in a layout run.
- Idle power: the padding ahead of shallow gates (section 3.4) and
  pass-5's padding of the ungated registers (runs/pass-5.rst, section 4).
