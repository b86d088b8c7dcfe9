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

Pass-5's worst paths but one ran from `fft_valid` to the FFT input's unit
gate (-109.4 ps at sign-off). That gate clocked the whole unit, about 750
registers under its own fine gates, so its branch was deep and its clock
pin lay 461 ps ahead of the mean arrival at SS; from a port budget of
311 ps after the mean, the path from the pin had about 50 ps. The unit now
has three clocks of one domain (review DR-33, spec 7): the unit gate
clocks only the framing, the skid buffer's control and the ready flop
(36 registers); the two skid entries hang on `clk` through the gates that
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

Pass-5's other worst paths ran from `dm_ready` to the output stage's head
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
