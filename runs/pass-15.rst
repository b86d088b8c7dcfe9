.. ------------------------------------------------------------------
.. pass-15.rst  Fifteenth pass: the slow entry clock net
.. ------------------------------------------------------------------

==================================================================
Pass-15: the slow FFT input entry clock net (not signed off)
==================================================================

A run from synthesis on a new machine, with the detour stage changed
twice on its routed database (issue 36). Every run below was started on
30 and 31 December at 8 threads. **Pass-15 has no sign-off**: neither
detour try reached a routed second pass, and pass-12's figures stand in
the README.

1. Run from synthesis to the route
==================================

`make route NUM_CORES=8` at commit e0b865f (the flow up to the route as
at ce87f9d), started 22:35, routed 00:40 (runs/pass-15/route.txt): router
0 violations; extracted, setup -94.0 ps at SS (TNS -2,561.3 ps), hold
-28.8 ps at SS and -16.6 ps at FF. Pass-13's check of the same commit read
-87.9 ps and the same hold, so the detailed route again differed between
runs at the same thread count. `make eco` had nothing to repair (its view:
setup -107.7 ps, hold -15.6 ps at SS).

2. First try: the trim step counted from the delay cell's input
================================================================

Commit eae9d4d: a trimmed delay cell's step is counted from its own input
pin, not from the driver of its input net (whose wire delay the leaf keeps
once on that net); the second pass no longer trims leaves without port
registers (ECO_CLOCK_TRIM_ALL 0); new cells are placed with a free site on
each side (ECO_DETOUR_PAD_SITES 1).

First pass (01:02 to 01:25, runs/pass-15/leaves_first_try.txt): 183 delay
cells off 51 late port leaves (pass-14: 49 leaves), 5 early leaves
delayed, 5 late drivers split, 7 slow clock pin nets split; routed (router
0) and extracted, port registers -75.5/+184.8 to -29.2/+114.4 ps of the
mean of `clk`, clock pin slew 77.2 to 55.0 ps, setup -107.7 to -135.7 ps,
hold -15.6 to -18.5 ps. The pass stood on its guard (nearer the mean),
but ended 58 ps later than pass-14's first pass.

Cause, read with a scratch script on that database (not committed;
runs/pass-15/late_leaves_first_try.txt): the latest port leaves,
`clock_leaf_split_103` to `_108`, had lost all their delay cells and hung
directly on the BUFx12f `clkbuf_0_clonenet_1_u_fft_input/_2134_`, which
drives 30 loads with 103 to 106 ps of wire delay and 314 to 321 ps of slew
at their inputs. Their delay cells had hidden that net's slew; on the net,
the leaves' own delay rose, which the stage's estimate (no wires on new
nets) did not see.

Second pass (01:26, runs/pass-15/detours_first_try.txt, report cut where
it was stopped): 1 gate advanced, 45 delay cells off 50 port leaves, 24
early leaves delayed, 459 hold buffers off, 2 enable copies, 973 cells one
flavour slower, hold repair 343 cells, at least 82 detour buffers. Its
route read 24,671, 6,702, 5,347, 4,048, 3,578, 3,236, 2,867, 2,646 and 2,480
violations in its first nine iterations, and was stopped at 02:29, since
its input already carried the slow net.

3. Second try: slow clock nets split first
==========================================

Commit bd02a1f: in each pass, ahead of the other clock edits, every clock
net whose slew at any load is over 150 ps at SS hands its loads to copies
of its driver, at most 6 a copy (ECO_CLOCK_NET_SLEW_PS). On the ECO's
database one net qualified (a scratch count: the next buffer-driven clock
nets read 104 ps and less), the one above.

First pass (02:32 to 02:56, runs/pass-15/leaves.txt): the net went to
5 copies (worst load 260.0 ps in the stage's view); 5 late gates advanced,
among them the FFT input's tone gate by 19.7 ps; 97 delay cells off 44
port leaves, 1 early leaf delayed, 4 late drivers split, 7 slow clock pin
nets split; routed in 7 iterations to 0 violations (877, 117, 70, 25, 10,
10, 0). Extracted: port registers -28.2/+90.3 ps of the mean, clock pin
slew 54.9 ps, setup -107.7 to -164.9 ps (TNS -12,127.2 ps), hold -18.6 ps.
The stage's estimate before the route was -26.4/+21.1 ps, so the routed
leaves still ran up to 69 ps later than it. Which leaves those are was
not read.

Second pass (02:56, runs/pass-15/detours.txt, report cut where it was
stopped): the copies' input net, the cloned entry gate's output, read
162.7 ps at a load and was left, its driver being the gate; 1 gate
advanced, 89 delay cells off 36 port leaves, 1 early leaf delayed, 4 late
drivers split (estimate -25.9/+20.2 ps), 443 hold buffers off, 2 enable
copies, 945 cells one flavour slower, hold repair 295 cells. Its route
read 22,170, 5,961, 4,621, 3,457, 2,915, 2,741 and 2,563 violations in its
first seven iterations and was stopped at 03:47 so that the session could
land: no routed second pass, final stage or sign-off.

4. Open
=======

- The port leaves still stand up to 90.3 ps late after the first pass,
  69 ps over the stage's own estimate: the late leaves after the second
  try were not read.
- Setup after the clock edits (-164.9 ps) depends on the second pass's
  hold trim and enable copies, which have not been routed with this first
  pass.
- The second pass's route convergence with the free sites around new
  cells is unknown: both that ran were stopped, at 2,480 violations after
  nine iterations and 2,563 after seven (pass-14's, without them: 16,569
  at the first iteration, 37 after 24).
- The second pass trims the port leaves again on the first pass's wires
  (89 delay cells in the second try), and routed trims have run 36 to
  69 ps later than the stage's estimate in every pass read so far.
- The slow net comes from the tree stage (the FFT input's cloned entry
  gate's root buffer driving 30 leaves over the entry bank); it is split
  here only on the routed database.
- Pass-12's sign-off misses stand (signoff/pending).
