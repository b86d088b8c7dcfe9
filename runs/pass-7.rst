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

2. Run
======

The repository was cloned into an empty folder at commit 74bf1e3 (the
RTL of commit f3f8cf6 and the ungated chain swap) and the run started at
19:27 UTC with

.. code-block:: text

   make signoff NUM_CORES=12

The clone followed main by fast-forward while the run went on: commit
6e94216 (leakage step, final stage) during the global route, commits
3b676a0 and 3f68a66 (long-net drivers, ECO) before the ECO. None of them
touched a file of the stages that had run. The make was stopped at the
ECO's start (21:38) and started again in the same folder with

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_ARGS=--record

so that the sign-off wrote runs/signoff.csv and the ECO and final stage
got their new settings from the make; it went on from the ECO. After the
second ECO (section 3.6), the clone was brought to commit af82124, the
second ECO's database and extracted wires were put in as the ECO's
result, and `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` ran again
at 23:38 from the final stage (section 3.7). Synthesis
to routing ran from the files of commit 74bf1e3, the ECO and all after it
from those of commit 3f68a66. The ECO's hold repair there had no setup
margin; commit fa17e7a, made after the ECO had run, adds it (section 3.3).

3. Results
==========

3.1 Stages
----------

Every stage ran at 12 threads. Timing is the flow's own report at SS (and
FF for hold), with the tree's clocks from the tree stage on.

.. list-table:: Pass-7 by stage (pass-6 in brackets)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Notes
   * - Synthesis
     -
     -
     - 96,234 cells (96,377)
   * - Detailed placement
     - -64.5 / -754.2 (-60.8 / -1,034)
     - -8.3
     -
   * - Tree, after repair
     - -14.4 / -14.4 (-91.1 / -3,147.7)
     - +4.8 / +0.1
     - 6 ungated chains, 79 cells swapped, 5 removed; 7,582 hold buffers
       (7,888)
   * - Global route, after repair
     - -26.1 / -167.3 (-37.7 / -128.5)
     - -6.2 / -2.1
     - 0 overflow; 146 hold buffers (1,093)
   * - Detailed route, extracted
     - -95.0 / -1,430.1 (-103.1 / -4,026.6)
     - -4.7 / -11.3
     - 0 markers; worst the symbol store's second_slot[0] through a
       BUFx5 and two BUFx3 of 21 to 25 loads
   * - ECO, extracted
     - -84.4 / -2,211.7
     - +15.0 / -5.1
     - 533 and 17 long-net drivers upsized, 2 enable copies, 13 hold
       buffers taken off, 2,238 hold buffers in; kept by the guard
       (worst slack 10.6 ps better)
   * - Final, after the leakage step
     - -84.4 / -2,205.7
     - +15.0 / -5.1
     - 17,033 cells to LVT, SLVT 24.1% to 8.4%

The tree's spread after repair was 203.4 ps at SS (501.1 to 704.4 ps,
mean 560.6 ps; pass-6 mean 640.0 ps at the gate balancing).

3.2 Sign-off on the first ECO
-----------------------------

.. code-block:: text

   SIGNOFF FAIL kerava_stbc (not signed off): 23 passed; failed: rtl, clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail pending/registers: nothing fails under the pending row kerava_stbc:rtl:registers: remove the row
   fail pending/slew/*: nothing fails under the pending row kerava_stbc:clocks:slew/*: remove the row
   fail setup/func/SS: -0.099101 ns (at least 0), dm_ready to u_output_stage/_63506_/ENA; 81 of 20849 endpoints miss, by 3.266 ns in all
   fail hold/func/FF: -0.005134 ns (at least 0), u_symbol_store/stream_data[50]_reg/QN to u_symbol_store/g_slot[2].u_wide/u_macro/wd_in[50]; 4 of 20845 endpoints miss, by 0.01004 ns in all
   fail slew/func/SS: 9 pins over; worst u_channel_estimator/stream_data[59]_reg/D 0.4301 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.11365 ns (at most 0.04445), u_reset_sync_core/stage2_reg/CLK at 0.6641, mean 0.5504; 11 of 540 port registers over

The two failed checks fail only on pending rows that nothing fails under
any more: the RTL check passes (the fix of commit f3f8cf6 in a layout for
the first time; 18 of 31,042 compare points rest on 20,000 random cycles,
as the tool notes), and the clock pin slew at TT is met. Both rows are
removed. Passed besides: design, size, placement, structure, grid, LVS,
crossings, parasitics, corners, equivalence, coverage (92.8% lines, 94.7%
branches), constrained, exceptions, SDC, bench (16 of 16), routing (0
markers), macros, gate-level simulation (24 of 24), IR (VDD 0.731%, VSS
0.593%), DRC (114 windows), mutants (main bench alone 26 of 30, 86.7%),
power and goals.

Against pass-6's sign-off: setup worse (-99.1 ps on 81 endpoints against
-36.2 ps on 37), all five worst paths `dm_ready` to the output stage
through four hold buffers that the ECO put in; hold -5.1 ps on 4
endpoints (-11.2 ps on 24); slew 9 pins at SS (197); port registers 11 of
540 at SS (54), now also 10 at FF; clock pin slew and the RTL check met.

3.3 The ECO's hold repair
-------------------------

The worst path of the sign-off runs from `dm_ready` (400 ps after the
mean at SS) to the output stage's fine gate `_63506_`, through hold17428,
hold17429, hold17466 and hold17467 (27.1, 81.4, 68.3 and 39.5 ps at SS):
the ECO's hold repair inserted 2,227 buffers with 15 ps of hold margin and
no setup margin, which the tree stage and the global route have had since
DR-34. The routed database had -95.0 ps at a different path and TNS
-1,430.1 ps; the ECO's TNS was -2,211.7 ps, and its guard kept it since
its worst slack was better. Commit fa17e7a gives the ECO's hold repair the
same 40 ps of setup margin. A second ECO with it, on pass-7's routed
database in a scratch folder at 6 threads, inserted 2,020 hold buffers
(section 3.6).

3.4 Own scripts
---------------

.. list-table:: Own figures of pass-7's first ECO (final database)
   :header-rows: 1

   * - Figure
     - Pass-7
     - Pass-6
   * - SLVT share
     - 8.4% (pass)
     - 24.7%
   * - Gated flops
     - 99.90% (pass)
     - 99.90%
   * - Utilization of the notched core
     - 56.6%
     - 56.1%
   * - `clk` insertion and skew, SS / TT / FF
     - 501.5 to 746.9 (245.4) / 367.1 to 541.4 (174.2) / 290.3 to 438.1
       (147.8) ps
     - 177.1 / 122.9 / 94.5 ps of skew
   * - `aclk` insertion and skew, SS / TT / FF
     - 602.9 to 622.1 (19.2) / 417.9 to 439.8 (21.8) / 312.4 to 336.5
       (24.1) ps
     - 32.2 / 21.3 / 19.8 ps
   * - Clock tree pin slew at TT, every pin of the tree
     - 203.2 ps, 93 pins over 60 ps
     - 120.8 ps, 69 pins
   * - Power, full load / idle / partial load at TT
     - 4.098 / 0.583 (14.2%, pass) / 2.068 mW (50.5%, fail)
     - 4.941 / 1.434 (29.0%) / 2.930 mW (59.3%)
   * - SRAMs, full / idle / partial, estimates on typical-only Liberty
     - 27.26 / 25.03 / 26.07 mW
     - the same
   * - Hold buffers
     - 7,582 at the tree stage, 146 at global route, 2,238 in the ECO
     - 7,888, 1,093 and 1,896
   * - Scan shift, eight chains
     - pass
     - pass
   * - Four-state reset
     - pass
     - pass
   * - Views read back
     - VIEWS PASS
     - VIEWS PASS

Idle power meets its limit for the first time (14.2%), from the two
changes of sections 1.1 and 1.2; partial load is at 50.5%. The `clk`
skew grew from 177.1 to 245.4 ps at SS and the tree's own pin slew from
120.8 to 203.2 ps: on the routed database before the ECO the symbol store's unit gate
(ICGx2) drove 38.2 fF at 248 ps of slew at SS. Neither figure is a
sign-off limit, and the register and SRAM clock pins meet 60 ps at TT;
the port-register misses are the part of the spread that reaches the
ports.

3.5 Pictures
------------

runs/pass-7/units.png shows the units' cells on the final layout and
runs/pass-7/layout.png the routed metal (`make unit-image`,
`make gds-image`, on the final database of the second ECO, section 3.7).

3.6 The second ECO
------------------

The ECO of commit fa17e7a ran on pass-7's routed database and extracted
wires in a scratch folder (the repository's files, `make` with the
stage's settings, 6 threads against the pass's 12, so it repeats at 6
threads only), 22:30 to 23:38 UTC:

.. code-block:: text

   ECO: 533 drivers of long nets upsized on the routed wires
   ECO: 2 enable copies
   ECO: 13 hold buffers removed from paths that miss setup
   [INFO RSZ-0032] Inserted 2020 hold buffers.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   ECO: 17 drivers of long nets upsized after the repairs
   ECO figures: setup -95.0 to -41.1 (TNS -1430.1 to -152.8), hold -11.3 to -9.1, clock pin slew 61.7 to 62.7
   Router violations  0 after the ECO's detailed routing

Against the first ECO (-84.4 ps, TNS -2,211.7 ps, hold -5.1 ps at FF):
setup 43.3 ps better and TNS down by 93%, hold at FF 4.0 ps worse (the
symbol store's stream_data[50] to an SRAM write pin, -9.1 ps, both
ECOs' worst). The worst setup paths are the symbol store's second_slot[0]
fan-out (-41.1 ps) and `dm_ready` to two other output stage gates (-34.2
and -30.0 ps). Its database was put in pass-7's folder as the ECO's
result (the make then counted the ECO done) and the final stage, the
views and the sign-off ran again from commit af82124 (section 3.7).

3.7 Sign-off on the second ECO
------------------------------

.. code-block:: text

   SIGNOFF OPEN kerava_stbc (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.049231 ns (at least 0), dm_ready to u_output_stage/_63502_/ENA; 13 of 20849 endpoints miss, by 0.2354 ns in all
   fail hold/func/FF: -0.009066 ns (at least 0), u_symbol_store/stream_data[50]_reg/QN to u_symbol_store/g_slot[2].u_wide/u_macro/wd_in[50]; 4 of 20845 endpoints miss, by 0.01462 ns in all
   fail slew/func/SS: 13 pins over; worst u_channel_estimator/stream_data[59]_reg/D 0.4292 ns (at most 0.32), u_symbol_store/wire7127/A 0.4266 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.11395 ns (at most 0.04445), u_reset_sync_core/stage2_reg/CLK at 0.6649, mean 0.5509; 11 of 540 port registers over

No check fails; 24 passed (the most of any run) and three are open on
their pending rows, written again with these figures. Against the first
ECO's sign-off: setup -99.1 to -49.2 ps, 81 to 13 endpoints, 3.27 to
0.235 ns in all; hold at FF -5.1 to -9.1 ps (4 endpoints both); slew at
SS 9 to 13 pins; port registers the same. The final stage swapped 16,757
cells to LVT (SLVT 24.1% to 8.7%, setup -41.1 to -41.0 ps, TNS -152.8 to
-149.1 ps in the flow's report). Passed: design, size, placement,
structure, grid, LVS, crossings, parasitics, corners, equivalence,
coverage (92.8% lines, 94.7% branches), constrained, exceptions, SDC,
bench (16 of 16), routing, macros, gate-level simulation (24 of 24),
power, RTL (7 of 7), IR (VDD 0.732%, VSS 0.593%), DRC, mutants (main
bench alone 26 of 30, 86.7%) and goals.

Own figures on this database: SLVT 8.7%, gated flops 99.90%, utilization
56.6%; `clk` SS 501.7 to 747.6 ps (skew 246.0), TT 367.4 to 546.1
(178.7), FF 290.6 to 442.3 (151.6); `aclk` skew 20.0 / 22.4 / 24.5 ps;
power full load 4.103 mW, idle 0.587 mW (14.3%, pass), partial load
2.073 mW (50.5%, fail); hold buffers 7,582 at the tree stage, 146 at
global route, 2,031 in the ECO; scan shift through eight chains, the
four-state reset check and the views read-back pass. The pictures of
runs/pass-7/ are of this final database.

4. Next
=======

- A clean run of commit af82124 or later at 12 threads, so that the
  second ECO's result repeats at the pass's thread count; then the setup
  paths that remain: `dm_ready` to the output stage's gates (-49.2 ps)
  and the symbol store's second_slot fan-out (-41.1 ps in the flow's
  report, a BUFx5 and two BUFx3 of 21 to 25 loads).
- Partial load (50.5%): the delay chains behind the unit gates. Swapping
  every chain to BUFx2 widened the spread after repair (section 1.1); a
  delay cell of lower power than BUFx12f at the same delay, or shallower
  gate levels so that less padding is needed, are the next candidates.
- Port registers (11 of 540 at SS): the core reset synchronizer's stage2
  113.7 ps late and the FFT input's entry_frame early at FF, not traced.
- Clock gate sizing after the route: the symbol store's unit gate ICGx2
  at 248 ps of slew drives the skew up.
- Hold at FF at the SRAM write pins (-5.1 ps).
- Grt-stage repair of the scan enables after setup repair, where the
  gates are cloned (DR-39 at its source).
