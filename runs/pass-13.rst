.. ------------------------------------------------------------------
.. pass-13.rst  Thirteenth pass: the detour stage in two passes
.. ------------------------------------------------------------------

=====================================================
Pass-13: the detour stage in two passes (not signed off)
=====================================================

Pass-12's sign-off lost setup, hold, the port registers, clock pin slew
and slew against pass-11 run 3 (issue 30; runs/pass-12.rst). Pass-13
changes the detour stage (DR-55, DR-56) and tries it on pass-12's own
routed database, in a copy of pass-12's build folder whose stages up to
the ECO were left as they were. Every run below was started by hand on
30 December at 8 threads; none reached the final stage, so **pass-13 has
no sign-off** and pass-12's figures stand in the README. A run from
synthesis of the same commit was made beside them as a check of
repeatability (section 4).

Results: the detour stage's first pass (the clock edits alone, routed and
extracted) took the port registers of `clk` from -76.1/+181.9 ps to
-28.1/+50.8 ps of the mean of `clk` and the worst register clock pin slew
from 77.2 to 54.9 ps at SS, with no router violation. The second pass,
which must win back the setup that the earlier clocks cost and repair
hold, put some 1,200 hold buffers in and out, and its route of 1,835 nets
had not converged when this record was written (section 3).

1. Causes found in pass-12's routed database
=============================================

Read with scratch OpenROAD scripts on pass-12's routed database and its
extracted parasitics (not committed):

- The FFT input entry registers of one cloned gate (net
  `clonenet_1_u_fft_input/_2134_`) hang below one BUFx12f, which drove 30
  leaves, each with four or five delay cells. Its routed net has 78 ps of
  wire delay to its far loads at SS and 242 ps of slew there (83 ps at the
  driver). The global-route refinement had seen these leaves 84 to 92 ps
  early and added the delay cells (`6_grt_refine.log`); routed, they stood
  114 to 182 ps late.
- One leaf of the same gate, `clock_leaf_split_116`, hangs directly on
  the gate's output and stood 76 ps early.
- The hold repairs had put up to 14 buffers on the FFT data inputs ahead
  of the late entry registers (about 650 ps at SS on `fft_data[64]`).
  Pass-12's detour stage took the leaves' delay cells out, timed on the
  old wires: the first cell of each chain carried the shared net's wire
  delay in its step, so the trim looked larger than it was (+20 ps in its
  view, +103.3 ps once routed), and the hold buffers stayed, so setup went
  from -97.3 to -151.5 ps.
- The register clock pins over 55 ps at SS sat on six nets of BUFx8 and
  BUFx12f drivers (worst 77.2 ps, 7 registers and 2 buffers over 38 by
  36 um). The SRAM clock pins, which the sign-off's clock pin slew does
  not list, reach 117.9 ps.
- The two FFT input cloned gates' enable AND3s stood 260 um from their
  gates; the ECO's enable copies never ran, since its repairs are off
  (DR-56).

2. First pass: the clock edits alone
=====================================

Three tries, each from pass-12's ECO database (which is its routed
database, the ECO having nothing to repair):

.. list-table:: Clock pass on pass-12's routed database
   :header-rows: 1

   * - Try
     - Edits
     - Route
     - Result
   * - Single pass (flow of the first try, not committed)
     - 159 delay cells off, 25 late leaves' delay cells moved onto copies
       of themselves (the split stopped at the leaf's own last delay
       cell), 6 clock drivers upsized, 984 hold buffers off, 2 enable
       copies, 790 hold buffers in
     - 11,097 to 1,196 violations in 5 iterations, then stopped by hand
     - none; new cells that took a removed cell's name were not found new,
       and would not have been placed (fixed before the next try)
   * - Clock pass, drivers upsized (run twice, same figures)
     - 159 delay cells off, 2 drivers split into 5 copies, 25 leaves
       delayed 37 ps each on the split's estimate, 6 clock drivers one size
       up with copies for the two still over
     - 765, 105, 58, 8, 8, 0 violations
     - refused: port registers -28.9/+75.2 ps, clock pin slew 77.2 to
       84.7 ps (the BUFx8 made BUFx12f came out slower routed: 62.6 to
       84.7 ps, 60.0 to 83.9 ps, 55.2 to 73.5 ps); the split's copies
       worked
   * - Clock pass as committed at 7ebee7b
     - 159 delay cells off, 1 early leaf delayed (4 cells, 65.6 ps),
       2 drivers split into 5 copies, 6 slow clock nets handed to 10
       copies of their drivers
     - 696, 99, 27, 4, 3, 3, 0 violations (19 cells, 77 nets)
     - stood: port registers -28.1/+50.8 ps, clock pin slew 54.9 ps, slew
       misses 176, setup -97.3 to -200.9 ps, hold -15.6 to -42.8 ps
       (runs/pass-13/leaves.txt, leaves_after.txt)

The stage's report after the committed try lists the port leaves still
over +20 ps, most of them behind one remaining delay cell, which the second
pass takes off on the extracted wires, and no register clock pin over
55 ps (runs/pass-13/leaves_after.txt).

3. Second pass
==============

On the first pass's database the FFT input's tone registers, which the
entry registers feed, stood 30 to 52 ps after the mean of `clk` at SS
(193 registers, median +39.3 ps) and the entry registers +4 to +51 ps
(median +21.0 ps); from entry to tone the fast corner had 78 ps of clock
skew, 29.7 ps of hold miss on `u_fft_input/tone_data[119]_reg/D` (scratch
script on `8_leaves`). So hold repair had work to do wherever the entry
registers came earlier:

.. list-table:: Second pass on the first pass's database
   :header-rows: 1

   * - Try
     - Edits
     - Route
   * - Port leaves only (ECO_CLOCK_TRIM_ALL off)
     - 28 delay cells off, 2 early leaves delayed, 437 hold buffers off
       paths that miss setup, 2 enable copies, hold repair 732 buffers
       (236 endpoints, worst -48.4 ps at a tone register), 97 detour
       buffers
     - 14,462, 5,165, 4,459, 3,645, 3,351 violations in 5 iterations,
       then stopped by hand
   * - Every late leaf of `clk` trimmed too (as committed, ECO_CLOCK_TRIM_ALL on)
     - 28 and 99 delay cells off (187 leaves of `clk` over +20 ps, most
       without delay cells, among them the tone registers' leaves), 4
       copies, 1 slow clock net split, 463 hold buffers off, 2 enable
       copies, hold repair 755 buffers (289 endpoints, worst -52.2 ps),
       97 detour buffers: 870 cells new or changed, 1,835 nets
     - first run stopped with DRT-1231 at `u_fft_input/tone_data[103]_reg`
       after 8 iterations (12,681 to 1,434 violations); the stage's loop
       started its second run at 06:26, which had not ended when this
       record was written

Trimming every late leaf did not lower the hold repair's count, since the
tone registers' leaves have no delay cells to take off. The next step is
to bring such leaves earlier as the port leaves are (the split of their
driver), so that hold repair has less to add, and to route fewer nets.

4. Repeatability of a run from synthesis
=========================================

`make route NUM_CORES=8` in a clean clone of commit ce87f9d (the RTL and
flow up to the route as in pass-12), started 02:40 on 30 December: the
netlist is byte for byte pass-12's, and the reports of placement, detailed
placement, the tree, its refinement and the global route are identical.
The detailed route is not: 0 violations in both, but setup -87.9 ps
(TNS -2,466.0 ps) against pass-12's -83.6 ps (-2,508.4 ps) at SS, hold
-28.8 and -16.6 ps in both, after a different sequence of iterations.
A database from one run's route onward is therefore not the same as
another run's.

5. Open
=======

- The second pass's route has not converged; no layout with the new
  stage has been through the final stage or the sign-off.
- The tone registers' late leaves (section 3).
- The check that the stage's two passes rebuild a layout from synthesis,
  and its sign-off.
- Pass-12's sign-off misses stand: setup, hold, the port registers, clock
  pin slew at TT and slew (signoff/pending).
