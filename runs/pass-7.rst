.. ------------------------------------------------------------------
.. pass-7.rst  Seventh full pass: clock padding, leakage and long nets
.. ------------------------------------------------------------------

=======================================================
Pass-7: clock padding in idle, leakage and long nets
=======================================================

Pass-7 is one `make signoff` from a clean clone with the RTL check fix of
commit f3f8cf6, the ECO guard that weighs TNS (commit f12e01a) and three
flow changes at causes that pass-6's sign-off showed: the clock padding
that switches in idle, the leakage of SLVT cells with setup slack, and
long nets that the ECO's repairs leave behind small drivers. Each change
was first tried on pass-6's databases (clone of pass-6's folder, called
p6e below); those trials are in section 1.

1. Causes and fixes
===================

1.1 Clock padding that switches in idle
---------------------------------------

Pass-6's sign-off power by instance (idle window) put 0.672 of the
1.434 mW of the standard cells in 86 of the builder's 329 delay buffers,
all BUFx12f, and the rest of them drew nothing there. Traced on the
final database, the 86 form the chains that no clock gate stops:

.. list-table:: Pass-6's builder chains ahead of every clock gate
   :header-rows: 1

   * - Chain
     - Cells
   * - clock port to the registers on `clk` (the builder's register tree)
     - 31
   * - clock port to the FFT input's stream gate and entry gates
     - 10, then 14
   * - clock port to the cloned skid gates
     - 18 and 1
   * - `aclk` port to its register tree
     - 12

The shallow branches that DR-33 hangs beside the root gate are padded
ahead of their gates, so the padding switches whether the gates are open
or not. Those chains alone now go to the delay cell (BUFx2) before the
balancing, each shortened until it arrives no later than before
(SLIM_DELAY_BUFFERS = ungated, commit 74bf1e3, review DR-37).

Tree-only trial (CTS_TREE_ONLY=1) on pass-6's detailed placement:
6 chains, 84 cells swapped, 5 removed. The balanced tree before repair:

.. list-table:: Tree before repair, pass-6's placement
   :header-rows: 1

   * - Figure
     - Pass-6's tree stage
     - Ungated chains swapped
     - Every chain swapped
   * - `clk` at SS: min / mean / max (ps)
     - 568.9 / 643.2 / 747.6
     - 570.4 / 643.3 / 743.6
     - 602.2 / 665.6 / 748.7
   * - `clk` spread at SS, registers beyond 44.5 ps of the mean
     - 178.7 ps, 1,571
     - 173.2 ps, 1,053
     - 146.5 ps, 723
   * - `clk` spread at FF, registers beyond
     - 103.4 ps, 27
     - 99.0 ps, 41
     - 99.3 ps, 21

Every chain swapped (the pass-4 trial's setting, 72 chains, 267 cells)
balanced better but moved the mean 22 ps later; with the tree stage's
repair it ended at -121.0 ps of setup at SS (TNS -718.5 ps) against
pass-6's -91.1 ps (TNS -3,147.7 ps) on the same placement. Pass-7 takes
the ungated chains only.

1.2 Leakage of SLVT cells with setup slack
------------------------------------------

In the same report SLVT logic drew 0.456 of the 0.48 mW leakage in idle,
mostly the datapath's XNOR2x2 (156 uW), XOR2x2, MAJx2 and XNOR2x1. On
pass-6's ECO database with its extracted wires, 15,378 of the 26,312
SLVT cells had at least 100 ps of setup slack at SS, and 24,830 at least
40 ps. A flavour swap keeps the footprint, the pins and every wire, so the
extracted parasitics stay valid and the swap is timed exactly. The final
stage now swaps every SLVT cell outside the clock trees with at least
40 ps to LVT, takes back each one whose worst path keeps less than 20 ps,
takes back the swapped cells on any net that goes over the slew limit,
and keeps the result only if setup, hold and the slew count are no worse
(flow/leakage.tcl, commits 6e94216 and after, review DR-38).

Trials on p6e (pass-6's ECO database, kept under the new guard):

- After 24,262 swaps and 5,384 swaps back, the timer's incremental worst
  slack read -1,168.9 ps at SS, while report_checks and a full timing
  update read -113.7 ps, the figure before any swap. The step's figures
  are taken after a full update.
- The first guard took the result back for one more slew violation (32 to
  33, `u_symbol_store/ltf1_data[130]_reg/D`); the cell that caused it is
  now taken back instead.
- Result: 18,877 cells to LVT, SLVT 24.3% to 6.9%, setup -113.7 ps
  unchanged, TNS -128.8 to -127.9 ps, hold -3.0 ps unchanged, 32 slew
  violations unchanged, 86 s.

The sign-off power windows on p6e after the step (`make power-windows`):

.. list-table:: p6e power at TT before and after the leakage step
   :header-rows: 1

   * - Window
     - Before (mW, share of full)
     - After (mW, share of full)
   * - Full load
     - 4.941
     - 4.644
   * - Idle
     - 1.435 (29.0%)
     - 1.144 (24.6%)
   * - Partial load
     - 2.932 (59.3%)
     - 2.670 (57.5%)

Leakage in idle fell from 0.55 to 0.23 mW. After the step, the delay
buffers drew 0.674 mW idle (the chains of section 1.1, not swapped in
p6e) and 1.103 mW of the 2.670 mW at partial load: the chains behind the
unit gates, which are open for most of the partial-load window.

1.3 Long nets behind small drivers
----------------------------------

p6e's sign-off left 32 pins over the 320 ps slew limit at SS, the worst
the scan enables of the two skid gates that setup repair had cloned
beside the FFT pins (0.627 ns): one BUFx2 at (71.3, 88.6) um drove them
141 um away. Slew repair on the routed parasitics sees no wire on a net
that a repair has just made or changed. The ECO now gives a buffer or
inverter of low drive whose net spans more than its reach (BUFx2 60 um,
BUFx3 80 um, BUFx4 and BUFx5 110 um, INVx1 50 um, INVx2 60 um, INVx3
80 um, half-perimeter of the pins) a stronger cell of its flavour, on the
routed wires and again after the repairs (flow/long_nets.tcl, commit
3b676a0, review DR-39). On pass-6's routed database with its extracted
wires: 544 drivers, slew violations at SS 197 to 179, TNS -4,026.6 to
-3,963.4 ps, worst setup (-103.1 ps) and hold (-11.2 ps) unchanged.

1.4 The ECO guard that weighs TNS, on pass-6
--------------------------------------------

Pass-6's last ECO result, rejected by the old guard, stands under the new
one (TNS -128.8 against -4,026.6 ps, worst 10.6 ps worse). Its sign-off
on p6e (`make signoff`, 3 threads, 3 jobs):

.. code-block:: text

   SIGNOFF FAIL kerava_stbc (not signed off): 23 passed; failed: record; open: rtl, slack, clocks, electrical
   fail setup/func/SS: -0.11369 ns (at least 0), u_channel_estimator/stream_valid_reg/QN to u_gate_channel_estimator/u_icg/ENA; 3 of 20852 endpoints miss, by 0.119 ns in all
   fail hold/func/FF: -0.010046 ns (at least 0), fft_data[189] to u_fft_input/entry_data[1][189]_reg/D; 10 of 20848 endpoints miss, by 0.03597 ns in all
   fail slew/func/SS: 32 pins over; worst clone_1_u_fft_input__3793_/SE 0.6268 ns (at most 0.32)
   fail slew/func/TT: 77.549 ps (at most 60), u_pilot_tracker/samples[85]_reg/CLK; 10 of 9875 pins over
   fail port_skew/func/SS/clk: 0.068117 ns (at most 0.04445), u_fft_input/entry_data[1][139]_reg/CLK at 0.6719, mean 0.6038; 43 of 540 port registers over

The record check failed because runs/signoff.csv holds pass-6's routed
figures. Against pass-6's routed sign-off: setup from 37 endpoints
(0.40 ns) to 3 (0.119 ns) with a worse worst path, hold -11.2 to -10.0 ps
(24 to 10 endpoints), slew at SS 197 to 32 pins.
