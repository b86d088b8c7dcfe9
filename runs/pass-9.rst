.. ------------------------------------------------------------------
.. pass-9.rst  Ninth full pass: clock padding, LVT leakage, upper layers
.. ------------------------------------------------------------------

=====================================================================
Pass-9: cheaper clock padding, LVT leakage and the upper layers' room
=====================================================================

Pass-9 is one `make signoff` that rebuilt from the tree stage on
pass-8's detailed placement, with three flow changes at causes that
pass-8's sign-off showed: the power of the tree builder's delay chains at
partial load, the leakage of LVT cells with slack, and the slew misses at
the far ends of nets that the router takes around the third slot stack.
Section 1 has the analyses and trials on pass-8's databases, section 2
the run, section 3 its results.

Results (section 3): the pass ended in three runs from the detour
stage, each with SIGNOFF FAIL and 23 checks passed. The last (run 3)
fails on setup by 4.4 ps at one endpoint, on the ECO's 6 router markers
(2 of them shorts, which the LVS check also fails) and leaves 25 slew
pins open; pass-8 had met setup (+15.3 ps) and had no marker. The power
changes worked as weighed: partial load 49.7% to 47.7% of full load
(limit 45%), idle 13.3% to 14.0%, SLVT 7.9%, and the tree's skew at SS
fell from 228.7 to 149.3 ps. Two flow faults were found and fixed on the
way: the detour stage's guard read no router figure (DR-46), and the
final stage read the SDC before the extracted wires, so that its port
budgets took another reference register than the sign-off's. A routed
database of this pass, once reloaded, cannot be routed again: the router
stops with DRT-1231 even with no change made, which blocked the detour
stage and any later routing ECO.

1. Causes and fixes
===================

Each change was tried on pass-8's databases first, in a scratch folder
with its own build directory; the pass-8 figures are those of
runs/pass-8.rst.

1.1 The builder's delay chains at partial load
----------------------------------------------

Cause: at pass-8's sign-off (power by instance, TT) the partial-load
window drew 2.012 mW, 49.7% of the 4.045 mW at full load (limit 45%). The
share is lifted by power that switches alike in both windows. Traced
per clock cell to the nearest clock gate above it and weighed as
`partial - 0.45 x full`, the clock buffers add 0.383 mW to the 0.192 mW
that the window is over, and the rest of the design takes 0.19 mW off
it. The largest items are the branches that stay open for most of the
partial window:

.. list-table:: Pass-8's clock cells by branch, partial - 0.45 x full (mW)
   :header-rows: 1

   * - Branch (nearest gate above)
     - Excess
     - Main cells
   * - `u_gate_fft_stream`
     - 0.134
     - 26 builder delay buffers (BUFx12f), 0.193 mW at partial load
   * - `u_root_gate_clk`
     - 0.131
     - 21 builder delay buffers (BUFx12f), 0.192 mW
   * - clock port `clk`, no gate
     - 0.103
     - 51 delay buffers already on BUFx2 (pass-7's ungated swap), 0.110 mW
   * - clock port `aclk`, no gate
     - 0.047
     - 44 balancing delay cells and 12 delay buffers
   * - `u_gate_fft_input`
     - 0.038
     - 7 tree buffers and 3 delay buffers

The FFT input's registers are port registers and sit about 400 ps (SS)
deeper in a 560 ps tree than their gates, so their padding is needed;
its cells are the builder's root buffer (BUFx12f, the builder's
LatenciesBalancer takes the root buffer for every delay buffer), which
draws about five times the power of BUFx2 per picosecond of delay.

Pass-7 had tried every chain on BUFx2 and left it out for a later mean
and a wider spread (runs/pass-7.rst, section 1.1). Traced on pass-8's
placement (tree trial with the old swap), the cause is the swap's own
check: each chain was timed right after its swaps, and a master swap
leaves the driver's estimated wire delays as they were. A chain of five
delay buffers that carries the clock about 200 um from (154, 97) to the
gain reciprocal's gate at (271, 96) read 464.9 ps before and 467.3 ps
after its swaps; on the next estimate it arrived 130.7 ps later, and the
old swap's tree had its latest register at 781.3 ps against 686.3 ps.

Fix (commit 94f99a9, flow/clock.tcl, SLIM_DELAY_BUFFERS = all, review
DR-43): every chain takes the delay cell, but only in cells that sit
within 10 um of the next one (the others are repeaters and keep their
drive); all chains are timed together on a fresh estimate, a late chain
loses swapped cells from its head, one per stage of lateness, for up to
three rounds, and a chain still late gets its cells' masters back.

Tree trials on pass-8's detailed placement (`CTS_TREE_ONLY=1`, 4
threads; "after the swap" is before the leaf splitting and balancing):

.. list-table:: `clk` at SS, ps (registers beyond 44.5 ps of the mean)
   :header-rows: 1

   * - Trial
     - After the swap: mean / max / spread
     - Tree stage end: mean / spread
     - At FF, tree end: spread
   * - Ungated chains only (pass-8's setting)
     - 562.4 / 686.3 / 187.4 (1,523)
     - 588.4 / 116.4 (272)
     - 84.2 (16)
   * - Every chain, old check
     - 572.4 / 781.3 / 287.9 (3,013)
     - 628.0 / 219.4 (975)
     - 103.0 (10)
   * - Every chain, new check: 254 swapped, 59 removed, none given back
     - 555.8 / 633.5 / 135.6 (951)
     - 581.2 / 140.4 (197)
     - 89.3 (11)

With the tree stage's repairs (7 threads) the new swap gave setup
-31.0 ps at SS (one endpoint), hold -2.3 ps at SS and +0.1 ps at FF and
7,527 hold buffers, against pass-8's -13.1 ps, +6.6 ps, +0.1 ps and
7,411, and a spread after repair of 178.9 ps at SS (934 beyond) and
89.1 ps at FF (26 beyond), against pass-8's 192.2 ps (882) and 108.8 ps
(226).

The power change was weighed before any power run with a model taken
from pass-8's sign-off: each clock buffer's power with its branch open
is the mean full-load power of its master in the branches that are
always open at full load (BUFx12f 8.9 uW, BUFx2 2.1 uW, BUFx8 5.4 uW;
BUFx4 3.6 uW, BUFx2's figure scaled by the two cells' ratio in the
platform's TT library), and each branch's activity in the two windows is
pass-8's measured power of its cells over that sum. On pass-8's final
database the model gives its measured figures (1.466 mW at full load,
1.043 mW at partial load, for the clock buffers); on the tree databases:

.. list-table:: Clock buffers by the model, mW
   :header-rows: 1

   * - Tree
     - Full load
     - Partial load
     - Partial - 0.45 x full
   * - Ungated chains only (pass-8's setting)
     - 1.448
     - 1.031
     - 0.379
   * - Every chain, new check
     - 1.103
     - 0.761
     - 0.265
   * - Root buffer BUFx4 (builder's delay buffers on BUFx4)
     - 0.966
     - 0.660
     - 0.225

The new swap takes 0.114 mW off the 0.192 mW excess by this model: not
enough alone. Tried and not taken:

- Root buffer BUFx4 (so that the builder's delay buffers are BUFx4): the
  tree's mean rose to 728.6 ps at SS (spread 178.1 ps); before repair
  setup was -419.3 ps and hold -393.2 ps at SS (pass-8 -338.5 and
  -219.6 ps), and the tree stage's setup repair reached -175.3 ps at the
  FFT input's fine gate enable (`u_fft_input/_3791_/ENA`): a deeper
  gated subtree clocks its gate earlier. It was stopped. Root buffer
  BUFx4 with the subtree roots put back on BUFx12f after the builder:
  mean 667.4 ps, spread 205.1 ps.
- No builder latency balancing (`CTS_BALANCE_LATENCY=0`), the gates
  balanced by the flow's own delay cells: registers from 172.5 to
  718.9 ps at SS at the tree stage's end.
- Chains on BUFx4 with the old check: spread 243.8 ps after the swap.
- Tree buffers downsized to the smallest of BUFx4 and BUFx8 that kept
  their output slew within the leaf bar (60 ps at SS) and their output
  no more than 15 ps later, on a fresh estimate: 6 of the 835 BUFx12f
  passed. The code was not kept.

1.2 Leakage of LVT cells with slack
-----------------------------------

Cause: leakage counts alike in every window, so each microwatt of it
adds 0.55 uW to the partial-load excess. Pass-8's idle power by
instance: 8,189 SLVT cells leaked 0.145 mW, 40,934 LVT cells 0.092 mW and
59,871 RVT cells 0.008 mW.

Fix (commit 4d110ee, flow/leakage.tcl, flow/finish.tcl,
LEAKAGE_RECOVERY_LVT, review DR-44): the leakage step of pass-6 runs a
second time from LVT to RVT after the flavour step of DR-40 has met the
last misses, and the flavour step runs again. Trial on pass-8's ECO
database (4 threads):

.. code-block:: text

   Before: L 37.6%, setup WNS 15.3 ps TNS 0.0 ps, hold WNS 2.3 ps, 22 slew violations
   Swapped to R: 36469 cells with at least 40 ps
     round 0: 22377 cells back to L under 20 ps, 14092 stay R
     slew round 0: 14 new pins over the limit, 13 cells back to L in all
   Kept: L 37.6% to 24.6%, setup WNS 15.3 to 4.5 ps, TNS 0.0 to 0.0 ps, hold WNS 2.3 to 5.4 ps, slew violations 22 to 22
   Finish: 205 cells of another flavour after the RVT step
   Kept: setup WNS 4.5 to 15.3 ps, TNS 0.0 to 0.0 ps, hold WNS 5.4 to 5.4 ps, slew violations 22 to 22, SLVT 7.6%, 205 cells of another flavour

Placed ahead of the flavour step, the same swap was taken back whole by
its guard (setup -25.6 to -32.6 ps at SS, TNS -90.3 to -292.4 ps). By the
mean leakage of the two flavours at pass-8's sign-off, the 14,079 cells
leak about 0.030 mW less. A lower first threshold for the SLVT step
(25 ps instead of 40 ps) kept fewer cells (16,963 instead of 18,134;
SLVT 8.5% instead of 7.4%) and was not taken.

1.3 Slew misses at the far ends of detoured nets
------------------------------------------------

Cause: pass-8's 22 slew misses at SS are the far ends of nets whose
routed wire is several times their pin box. Read from the ECO's routed
database (wire by layer) and its extraction:

.. list-table:: Pass-8's worst slew pins and their nets
   :header-rows: 1

   * - Load pin (slew at SS)
     - Driver
     - Pin box (um)
     - Routed wire (um)
   * - `u_symbol_store/hold16378/A` (621 ps)
     - `hold14605` (BUFx3) at x 180.2
     - 39.1
     - 249.7, 134 vias
   * - `u_symbol_store/wire15181/A` (590 ps)
     - `wire15182` (BUFx16f) at x 177.3
     - 46.8
     - 259.9, 138 vias
   * - `u_symbol_store/place4330/A` (569 ps)
     - `_4107_` (INVx5) at x 176.1
     - 101.5
     - 319.7
   * - `u_symbol_store/hold11785/A` (487 ps)
     - `hold14643` (BUFx3) at x 181.6
     - 55.7
     - 242.9
   * - `u_symbol_store/_4054_/A` (429 ps)
     - `wire15495` (BUFx12f) at x 176.1
     - 112.8
     - 254.2
   * - `u_symbol_store/wire7127/A` (377 ps)
     - `wire15399` (BUFx16f) at x 224.3
     - 123.1
     - 266.7

The loads sit at x 153.6 to 155.0, in the channel west of the third
slot stack (x 157.16 to 173.88, y 54.4 to 180.9), and the drivers east
of it: 794 nets have pins on both sides of that stack within its height.
The macros block M1 to M4, so over the stack only M6 runs horizontally
for signals. The global route's guides of `net14594` (hold16378's net)
step down the stack on M5 from y 140 to y 52 and pass below it. The
router's wire follows the guides; the repairs time a net on its pin box
and never see the detour:

- Slew repair on the ECO's extracted wires, then only the new cells
  placed and their nets routed again (trial on pass-8's ECO database):
  "Found 41 slew violations", "Inserted 3 buffers in 41 nets", router 0
  violations, 22 pins over before and after.
- The 20 nets of the missing pins routed again alone: 18 pins over,
  worst 631 ps.
- Slew repair with an 80 um wire bound in the ECO (session 11's trial on
  pass-8's routed database, 1,054 buffers): 8 pins over in the flow's
  timer, worst 521 ps, and 9 router violations at the third slot's east
  edge after its 24th iteration.

Fix (commit 31959f2, flow/grt.tcl, flow/eco.tcl, GRT_UPPER_ADJUSTMENT,
review DR-45): M5 to M7 keep 5% of their tracks in the global route
instead of the platform's 25%, which the lower layers keep for pin
access. Global route trial on pass-8's refined tree database (3 threads,
no repair): nets whose guides run over twice their pin box plus 30 um
1,379 to 1,107 (in the symbol store 423 to 273), wirelength 957,744 to
918,463 um, no overflow; M5, M6 and M7 carry 10.7%, 20.6% and 4.5% of
their tracks. It shortens the detours, and does not remove them.

2. Run
======

The run used a copy of pass-8's clone with its synthesis, floorplan,
placement and detailed placement databases (the files of those stages did
not change after pass-8), brought to commit 4d110ee, and started at
07:35 UTC with

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_ARGS=--record

It rebuilt from the tree stage, since flow/clock.tcl and the tree stage's
settings had changed. The clone was brought to commit 31959f2 during the
refinement, before the global route stage started (only flow/grt.tcl and
flow/eco.tcl changed; the setting's entries in flow/config.mk and the
Makefile, commit dc5fc8f, were left out of the running clone, since the
make's recursive calls read the Makefile again, and the stage scripts
take the same 0.05 when it is unset). The ECO started at 09:04 with the
files of commit 31959f2. The detour step was first written into the ECO
(commit fe6f226) after the ECO had started, and then moved into a stage
of its own (commit 5397e5f), which leaves flow/eco.tcl as the ECO ran it.
The make was stopped when the ECO ended (09:54), the clone was brought to
commit 5397e5f, the settings files of the global route and the ECO were
written with the new setting's entry and given back their dates, as was
flow/eco.tcl, whose content was that of the run, and the same command
started again at 11:00. The detour stage put 13 buffers on the nets of
13 of the 25 slew pins and stopped in the route of the touched nets, at
the 70% mark of its first optimization iteration (207 violations then):

.. code-block:: text

   Detours: 13 buffers
   [ERROR DRT-1231] Pin u_fft_input/entry_data\[0\]\[49\]_reg/SE does not have access point
   Error: detour.tcl, 58 DRT-1231

The same insertion and placement, repeated in a scratch folder on the
ECO's database, put the nearest new buffer 73 um from that flop, which
kept its place: the pin is not next to a new cell, as pass-2 and pass-3's
ECO stops were not, and those ended when the ECO routed every wire again.
Commit 2580d6d makes that full route the detour stage's fallback, and a
stage that still stops leaves the ECO's database standing. The clone was
brought to that commit (the other files it brings are documents) and the
same command started again at 14:45; it reran the detour stage, then the
final stage, the views and the sign-off. The run thus covers the files of
commit 5397e5f up to the ECO and of commit 2580d6d from the detour stage
on. An interruption of the session left the stopped make idle from 09:54
to 10:59, and the stopped detour stage from 11:10 to 14:45.

3. Results
==========

3.1 Stages up to the ECO
------------------------

Figures of the flow's own reports, at SS unless stated (12 threads):

.. list-table:: Pass-9 by stage, against pass-8
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold (ps)
     - Other
   * - Tree stage, after repair
     - -31.0 / -31.0 (pass-8 -13.1 / -13)
     - -2.3 SS, +0.1 FF (+6.6, +0.1)
     - 7,583 hold buffers (7,411)
   * - Refinement on the first global route
     -
     -
     - `clk` spread 98.9 ps at SS with 76 registers beyond 44.5 ps of
       the mean, 68.2 ps at FF with none (pass-8 104.3 ps and 31,
       80.3 ps and 3)
   * - Global route and repair
     - -19.1 / -49.2 (-35.4 / -164)
     - +5.7 SS, -6.5 FF (-1.0, +0.5)
     - no overflow, 178 hold buffers, 916,322 um of guides (960,033);
       M5 10.7%, M6 21.1%, M7 4.9% of their tracks
   * - Detailed route, extracted
     - -75.0 / -624.6 (-78.5 / -914)
     - -12.2 FF (-9.3)
     - 0 router violations (0)
   * - ECO, extracted
     - -55.5 / -881.5 (-26.6 / -101)
     - +3.4 SS, -1.3 FF (+2.3, -6.7)
     - 2,093 hold buffers (2,141), 6 router violations (0), 25 slew
       misses at SS (22), kept by the ECO's guard (setup -75.0 to
       -55.5 ps, hold -12.2 to -1.3 ps)

The ECO's worst path was `dm_ready` to the output stage's fine gates
(-55.5 ps): the input budget counts from the mean arrival (563 ps), the
gate clocks at 437 ps, and three hold buffers (BUFx2, RVT, 178 ps at SS)
sit on the path. The ECO's six router violations lie at the east edge of
the third slot's wide SRAM (x 173.88 um, y 115.9 to 118.1 um: three M4
spacing markers and one M4 end-of-line marker between the macro and the
nets of its pins, one M5 short between two symbol store nets) and one M3
short of `u_channel_estimator/_16200_` to VDD at (228.33, 110.41). The
wire-bound ECO trial of section 1.3, on pass-8's routed database and
before the upper layers' change, had also ended with router violations
at that edge, so that change alone is not their cause; the cause was not
found in this pass.

3.2 The three runs from the detour stage
----------------------------------------

.. list-table:: Runs from the ECO's database (sign-off figures)
   :header-rows: 1

   * - Run
     - Detour stage
     - Final stage
     - Sign-off
   * - 1: commit 2580d6d
     - 13 buffers; the route of the touched nets stopped with DRT-1231;
       every wire routed again in the same session: 210 router
       violations after 24 iterations (the ECO's full route: 6); slew
       misses 25 to 6, setup -55.5 to -58.0 ps, hold -1.3 to 0.0 ps;
       the guard, with no router figure, took it
     - -7.7 ps at SS (the symbol store's unit gate enable), hold +9.4 ps
       at FF, SLVT 8.1%
     - SIGNOFF FAIL, 23 passed; failed routing (3 markers in the
       sign-off's rules, 1 short), LVS (the short of
       `detour_buffer_1_net` to a slot read data net on M5) and slack
       (-12.2 ps, `dm_ready` to the output stage's gate `_63516_`,
       11 endpoints, 53.9 ps in all); electrical open on 3 slew pins
   * - 2: commit 8b11ea6 for the detour stage, 1a8b66f from the final
       stage
     - The route of the touched nets stopped with DRT-1231 again; the
       ECO's database stands (DR-46)
     - -4.4 ps at SS on the same gate enable, now SLVT with its path
       (DR-47; -11.8 ps before), hold +4.8 ps at FF, SLVT 7.9%
     - SIGNOFF FAIL, 23 passed; failed routing (the ECO's 6 markers),
       LVS (2 shorts: VDD to `u_channel_estimator/_16200_`,
       `u_symbol_store/net7127` to `slot_read_data[75]`) and slack
       (-7.4 ps, `fft_data[72]` to `u_fft_input/entry_data[1][72]_reg`,
       8 endpoints, 28.8 ps in all); electrical open on 25 slew pins at
       SS
   * - 3: commit a05ef82 from the final stage, on run 2's detour
       database
     - as run 2
     - -83.4 ps before its steps (the FFT input paths now in view);
       the flavour step took it to -5.0 ps (538 cells), the LVT step
       and the second flavour step to -4.4 ps at SS on the symbol
       store's gate enable; hold +4.8 ps at FF, SLVT 7.9%
     - SIGNOFF FAIL, 23 passed; failed routing and LVS as in run 2, and
       slack on one endpoint, -4.4 ps at the symbol store's gate enable
       (the flow's own figure); electrical open on 25 slew pins at SS

Run 2's sign-off took the FFT input paths at -7.4 ps, which its final
stage had not shown: the flow's final report put the worst path at
-4.4 ps and the FFT inputs above the flavour step's 15 ps margin. The
cause is the order in which the final stage read its timing inputs. The
SDC's port budgets count from the register nearest the mean clock
arrival, which `at_mean_arrival` picks when the SDC is read; the final
stage read the SDC before the extracted wires, the sign-off after them.
On run 2's final database in a scratch folder (3 threads):

.. code-block:: text

   SDC first:   reference u_pilot_tracker/weights[154]_reg/CLK, WNS -23.1 ps, TNS -302.8 ps,
                u_fft_input/entry_data[1][72]_reg/D -23.07 ps
   wires first: reference u_output_stage/turn[2][48]_reg/CLK, WNS -9.6 ps, TNS -43.8 ps,
                u_fft_input/entry_data[1][72]_reg/D -9.57 ps
   sign-off:    reference u_channel_estimator/stream_data[187]_reg/CLK, -7.4 ps

The flow picks among two corners (slow and fast), the sign-off among
three, which leaves the 2 ps between the last two lines. Commit a05ef82
reads the wires first in the final stage (run 3). The routing stages
before it (the ECO, the detour stage) still read the SDC first; they
were not changed in this pass.

The path itself: `fft_data[72]` reaches its register through the input
buffer and seven hold buffers (BUFx2, RVT, 377 ps at SS), and the
register's clock (513.5 ps at SS) lies 75 ps before the reference
register's (589 ps) behind eleven delay cells of the FFT input's gate.

The DRT-1231 stop does not come from the detour buffers. The ECO's
database, loaded with no change at all and routed again (3 threads,
scratch), stopped the same way:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 6 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
   [ERROR DRT-1231] Pin u_fft_input/entry_data\[0\]\[49\]_reg/SE does not have access point

The 0th iteration keeps the ECO's six markers; the first iteration that
works on them stops at a flop 22 um from the M3 short at (228.33,
110.41). The same run with `-no_pin_access` (4 threads) stopped the same
way at the same pin. Any route on a reloaded routed database of this pass thus
stops, which leaves the detour stage and a scripted routing ECO without
effect until the router's pin access on a reloaded database is
understood.

3.3 Sign-off and own figures
----------------------------

Run 3's sign-off (commit a05ef82 from the final stage; `make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record`, 16:58 to 17:36 UTC) gave:

.. code-block:: text

   SIGNOFF FAIL kerava_stbc (not signed off): 23 passed; failed: routing, lvs, slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.004359 ns (at least 0), u_channel_estimator/wide_write_reg/QN to u_gate_symbol_store/u_icg/ENA; 1 of 20849 endpoints miss, by 0.004359 ns in all
   fail shorts: 2 shorts: VDD to u_channel_estimator/_16200_, u_symbol_store/net7127 to u_symbol_store/slot_read_data[75]
   fail slew/func/SS: 25 pins over; worst u_symbol_store/_4529_/SE 0.4471 ns (at most 0.32), u_symbol_store/wire7151/A 0.3696 ns (at most 0.32)

.. list-table:: Pass-9 run 3 against pass-8
   :header-rows: 1

   * - Figure
     - Pass-9 run 3
     - Pass-8
   * - Setup at SS (sign-off)
     - -4.4 ps, 1 endpoint
     - +15.3 ps
   * - Hold, both modes (sign-off)
     - +4.8 ps
     - +2.3 ps
   * - Port registers within 44.5 ps of the mean
     - met at SS, TT and FF (clocks check, 16 of 16)
     - met
   * - Router markers / shorts (sign-off)
     - 6 / 2
     - 0 / 0
   * - Slew misses at SS, TT, FF
     - 25, 13, 13 (worst 447 ps)
     - 22, 15, 13 (worst 621 ps)
   * - `clk` insertion at SS (skew)
     - 516.4 to 665.7 ps (149.3)
     - 532.7 to 761.4 ps (228.7)
   * - `clk` at TT / FF (skew)
     - 381.8 to 492.4 (110.6) / 308.2 to 394.9 (86.7)
     - 395.1 to 558.0 (162.9) / 318.2 to 452.0 (133.8)
   * - `aclk` at SS / TT / FF (skew)
     - 35.0 / 19.9 / 18.1 ps
     - 19.0 / 21.1 / 23.1 ps
   * - Hold buffers: tree stage, global route, ECO
     - 7,583, 178, 2,093
     - 7,411, 561, 2,141
   * - Cells after the ECO; cell area
     - 109,117; 14,487 um2
     - 108,994; 14,537 um2
   * - Wire length (sign-off)
     - 746,193 um
     - 774,654 um
   * - Utilization of the notched core
     - 56.5%
     - 56.6%
   * - SLVT share; gated flops
     - 7.9%; 99.90%
     - 7.5%; 99.90%
   * - Power at TT: full, idle, partial load
     - 3.704 mW; 0.520 mW (14.0%); 1.767 mW (47.7%)
     - 4.045 mW; 0.537 mW (13.3%); 2.012 mW (49.7%)
   * - Scan shift, four-state reset, views
     - SCAN PASS, XCHECK PASS, VIEWS PASS
     - pass

With this pass's pending rows (signoff/pending, commit 40570b4) copied
into run 3's clone, `signoff run signoff/kerava_stbc.toml --only
slack,routing,lvs,electrical --out build/recheck9` on the same layout
gave SIGNOFF PARTIAL with routing, LVS, slack and electrical open on
their rows.

Runs 2 and 3 gave the same tree figures, since the final
stage changes flavours only. The sign-off's other 23 checks passed in
all three runs (gate-level simulation 24 of 24, RTL check with 18 of
31,042 compare points on random cycles, coverage 92.8% of lines and
94.7% of branches, mutants 86.7% by the main bench alone, IR drop, DRC
on the 114 windows drawn). runs/signoff.csv is run 3's record. The
layout pictures are those of run 3's final database
(runs/pass-9/units.png from `make unit-image`, runs/pass-9/layout.png
from `make gds-image`).

3.4 Power
---------

The power windows of run 2 (own script, sign-off power runs at TT):
full load 3.703 mW, idle 0.519 mW (14.0%, met), partial load 1.766 mW
(47.7%, limit 45%); pass-8 4.045 mW, 13.3% and 49.7%. Run 1 gave
3.710 mW, 14.1% and 47.8%. Partial load is 0.100 mW over its limit.
By cell class (run 2, power by instance, mW):

.. list-table:: Run 2's standard-cell power by class
   :header-rows: 1

   * - Class
     - Cells
     - Full load
     - Partial load
     - Idle
     - Partial - 0.45 x full
   * - Builder's delay buffers
     - 265
     - 0.384
     - 0.328
     - 0.121
     - +0.156
   * - Clock tree buffers
     - 416
     - 0.417
     - 0.325
     - 0.111
     - +0.137
   * - Balancing delay cells
     - 726
     - 0.119
     - 0.087
     - 0.051
     - +0.034
   * - Clock gates
     - 136
     - 0.041
     - 0.029
     - 0.005
     - +0.010
   * - Flops
     - 9,026
     - 0.632
     - 0.240
     - 0.024
     - -0.045
   * - Hold buffers
     - 12,444
     - 0.190
     - 0.064
     - 0.002
     - -0.021
   * - Other buffers and inverters
     - 15,325
     - 0.829
     - 0.271
     - 0.024
     - -0.102
   * - Logic (with fill and taps)
     - 202,983
     - 1.090
     - 0.421
     - 0.182
     - -0.070

The clock cells draw 0.769 mW at partial load, 80% of their 0.961 mW at
full load: the branches above the fine gates stay open through a 40 MHz
packet as through an 80 MHz one. The delay-cell swap (DR-43) and the
LVT step (DR-44) took the delay buffers from 0.583 to 0.328 mW at partial
load and the ratio from 49.7% to 47.7%; without the 265 delay buffers
it would be 43.3%. The six BUFx12f delay buffers left on SLVT (on the
root of `clk` and the gain reciprocal's branch) draw 0.078 mW at
partial load between them. Leakage is not the cause of the excess: the
clock cells leak 0.006 mW.


4. Next
=======

- Routing and LVS: the ECO's full route leaves markers at the third
  slot's east edge that the route stage does not. Read from run 3's
  routed and ECO databases: the nets at the markers are driven by cells
  against that edge (`u_symbol_store/wire7138`, BUFx6f at x 176.5 um,
  and `hold12153` at x 176.6 um; the macro ends at 173.88 um, its halo is
  2.0 um) and cross the macro to loads and SRAM pins at its west side
  (x 155.0 to 157.2 um); the ECO's M4 wires at x 173.88 to 173.94 um sit
  within spacing of the macro's M4 obstruction. Both drivers and both
  nets exist in the routed database, which has no marker there, so the
  ECO's route, not its cells, places the wires; a routing blockage strip
  on M4 along the slots' edges is the candidate, to be tried at the
  route stage. Then find why the router's pin access fails on a reloaded
  routed database (section 3.2), which blocks every routing ECO after
  the ECO stage.
- Setup (-4.4 ps, one endpoint): the wire from a placement buffer at the
  driver's end to loads 144 um away (section 3.2's path) wants a buffer
  near its loads, which the placement repair or the ECO must place;
  after the ECO no stage can route again until the reloaded database
  routes.
- Port budgets: read the extracted wires before the SDC in the ECO and
  detour stages too, so that their repairs see the sign-off's reference.
- Partial-load power (47.7%): the clock cells above the fine gates
  switch at 80% of their full-load power. Less padding (a lower mean,
  so that the FFT input's port registers need fewer delay cells) or
  gates above the branch buffers are the candidates.
- Slew (25 pins at SS): the detour stage's buffers took them to 6 in
  run 1, but its route cannot run on a reloaded database (section 3.2).

