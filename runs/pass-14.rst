.. ------------------------------------------------------------------
.. pass-14.rst  Fourteenth pass: late gates and hold by flavour
.. ------------------------------------------------------------------

==================================================================
Pass-14: late clock gates and hold by flavour (not signed off)
==================================================================

Pass-13's second detour pass put 755 hold buffers on 289 endpoints, most
on the FFT input's entry-to-tone paths, and its route did not converge
(runs/pass-13.rst). Pass-14 changes the detour stage (commit 4c5892f):

- In both passes, each clock gate without port registers below it whose
  registers' mean stands more than 20 ps after the mean of `clk` takes
  its clock from higher up its chain of buffers (`advance_late_gates`,
  ECO_GATE_ADVANCE).
- In the second pass, ahead of the hold repair, cells on the hold paths
  go one flavour slower where setup keeps twice FINAL_SETUP_MARGIN_PS
  (`slower_for_hold`, the final stage's hold loop, ECO_DETOUR_HOLD_FLAVOURS).
- A flavour swap is no longer counted as a changed cell, so it is neither
  placed nor routed again.

Every run below was started by hand on 30 December at 8 threads, on the
routed database of the run from synthesis of commit ce87f9d (pass-13,
section 4; the flow up to the route is unchanged since), with `make eco`
first (nothing to repair, so the routed database stands: setup -102.4 ps
at SS, hold -17.5 ps). **Pass-14 has no sign-off**; pass-12's figures
stand in the README.

1. First pass (the clock edits alone)
======================================

Started 15:03, done 15:28 (runs/pass-14/leaves.txt). Four gates
advanced, among them the FFT input's tone gate
(`clone_1_u_fft_input__3784_`, registers +25.3 to +48.8 ps, 20.0 ps
earlier: one of the two delay cells in front of it); the entry gates have
port registers and stayed. Then 49 port leaves lost their delay cells, 1
early leaf was delayed, 4 drivers were split into 7 copies and 7 clock
nets with slow register pins were split.

Result, routed and extracted (router 0 violations, 23 cells, 85 nets):
port registers -73.3/+187.0 to -27.4/+56.1 ps of the mean of `clk`, clock
pin slew 77.9 to 55.0 ps at SS, setup -102.4 to -202.1 ps, hold -17.5 to
-26.8 ps (pass-13's trial on pass-12's database: hold -42.8 ps). The
pass stood.

On pass-13's first-pass database a scratch script (not committed) timed
the advance alone: `u_fft_input/tone_data[119]_reg/D` went from -29.7 to
-18.5 ps of hold at FF.

2. Second pass
==============

Started 15:28 (runs/pass-14/detours.txt): 1 gate advanced, 42 delay cells
off port leaves and 98 off other late leaves, 5 early port leaves
delayed, 3 copies, 1 slow clock net split, 446 hold buffers off paths that
miss setup, 2 enable copies, 688 cells one flavour slower for hold (hold
-16.1 ps after them), then the hold repair put 157 buffers on 114
endpoints (pass-13: 755 on 289), and 99 detour buffers: 279 cells new or
changed, 774 nets. A scratch placement of the same edits (not committed)
put most of the new cells in the FFT input's band just below the notch,
up to 31 in one 10 by 10 um square; 75 of the 114 hold endpoints were
still tone registers fed by entry registers.

The route went from 16,569 violations at its first iteration to 37 after
24 (about 5 minutes an iteration after the tenth), and the round that
routed the 24 marker nets again left 40, all in the FFT input (8 shorts,
13 metal spacing, 15 end-of-line keep-out, 3 end-of-line spacing, 1 cut
spacing). Extracted (runs/pass-14/detours_timing.txt): setup -51.9 ps at
SS (TNS -663.1 ps, from -102.4 and -3,706.0 ps), hold -6.9 ps at SS and
-19.8 ps at FF, slew misses 171 to 4, clock pin slew 56.1 ps, port
registers -26.2/+74.0 ps. The guard refused it on the router's figure
alone (40 against 0; hold -19.8 against -17.5 ps is within its 3 ps),
so the ECO's database would go on; the final stage and the sign-off were not
run.

3. Open
=======

- The second pass's route in the FFT input band: the markers left there
  and the density of the new cells in it.
- The port registers came out at +74.0 ps after the second pass, later
  than after the first (+56.1 ps); not yet read.
- Entry-to-tone hold: the entry leaves that the second pass trims bring
  the entry registers earlier again, against the tone gate's advance.
- No layout with the two-pass stage has been through the final stage or
  the sign-off; pass-12's misses stand (signoff/pending).
