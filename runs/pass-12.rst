.. ------------------------------------------------------------------
.. pass-12.rst  Twelfth pass: a full run after the 40 MHz pilot fix
.. ------------------------------------------------------------------

=====================================================
Pass-12: a full run after the 40 MHz pilot fix
=====================================================

The 40 MHz pilot pattern of the RTL package changed from the two-stream
row of the HT 40 MHz pilot table to the single-stream row (review row
DR-54, commit 104c98b), so the routed database of pass-11 no longer
matched the RTL. Pass-12 is one `make views` at 8 threads
(`NUM_CORES=8`) from synthesis in a clean clone of commit 104c98b,
started 20:33 UTC on 29 December on a new machine, and then
`make signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` in the
same clone brought to commit 0b5587d, whose later commits change only the
documents, the model's self-check, the bench, its cases and the pending
rows. The ECO
stage's repairs are off from this pass (`flow/config.mk`): pass-11's ECO
was rejected by its guard, and the detour stage repairs hold, slew and the
port registers' clock on the routed database.

Results (section 4): SIGNOFF FAIL with 24 checks passed. The bench with
the new 40 MHz pilot check, coverage, mutants, gate-level simulation,
equivalence, the RTL check, routing (0 router violations), LVS, DRC, IR
and the rest pass. The clocks check fails on clock pin slew at TT (70.9 ps
at 7 pins, limit 60 ps), which has no pending row, and on the port
registers (173.1 ps from the mean at SS, 339 of 540 over), which do. Setup (-51.5 ps at SS on 5 endpoints), hold
(-7.3 ps at FF on one scan input path) and slew (145 pins at SS) are open.
The power windows fail (idle 15.8%, partial load 49.8%). The detour stage,
which repairs slew, hold and the port registers' clock on the routed
database, was refused by its guard (section 2), and that is the main
cause of the misses.

1. Flow by stage
================

The stages' own reports give the figures below (timing at the flow's slow
corner on the stage's parasitics).

.. list-table:: Pass-12 by stage
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - Synthesis
     - 96,212
     -
     -
     - pass-11: 96,234
   * - Detailed placement
     - 94,209 placed
     - -43.6
     - -8.1
     - pass-11: -32.6
   * - Clock tree
     - 105,525
     - -114.5
     - +10.1 SS, +5.7 FF
     - clk mean 569.7 ps at SS (pass-11: 621.5), spread 236.4 ps
   * - Global route
     - 107,424
     - -60.0
     - +12.9 SS, -5.8 FF
     - no overflow; after the refinement 73 registers beyond 44.5 ps of
       the mean (spread 162.3 ps)
   * - Detailed route
     - 107,424
     - -83.6
     - -28.8 SS, -16.6 FF
     - 0 router violations
   * - ECO
     - 107,424
     - -97.3
     -
     - "nothing to repair; the routed database stands"
   * - Detour stage
     - (rejected)
     - -151.5
     - +2.4
     - 274 cells placed, 602 nets drawn again, router 1 violation after 24
       iterations; the routed database stands
   * - Final stage
     - 107,424
     - -52.0
     - -6.9
     - SLVT 8.7% after leakage recovery and the flavour steps

The worst paths at global route run from `fft_valid` to the FFT input's
cloned gate enables (-60.0 and -58.4 ps), then from `fft_data` to the
entry registers (-24.2 ps).

2. The detour stage's rejection
===============================

The detour stage on the routed database (its report):

    Slew misses before: 176
    Port clock leaves: mean of clk 583.2 ps, bound +20.0/-30.0 ps
    Port clock leaves: 51 leaves later than the bound, 159 delay cells removed
    Hold repair at a 3 ps margin: 176 cells new or resized
    Router violations  1 after the detour buffers' route
    Detours: the result is worse (274 cells placed, 0 marker nets, 602 nets
    drawn again, slew misses 176 to 0, setup -97.3 to -151.5 ps (TNS -3750.7
    to -11848.2 ps), hold -15.6 to 2.4 ps, clock pin slew 77.2 to 77.5 ps,
    port registers -76.1/+181.9 to -71.4/+103.3 ps from the mean of clk,
    router violations 0 to 1); the ECO's database stands

The guard refused the result on the router's one violation and on setup.
Its route took 41.8 minutes and 24 iterations (pass-11 run 3: 417 nets,
0 violations after 4). The FFT input entry registers' leaves, balanced on
global-route wires (73 registers beyond 44.5 ps after the refinement),
were up to 181.9 ps late once routed, against 80.4 ps in pass-11, so the
trim removed 159 delay cells, 42 to 109 ps a leaf, and still left them at
+103.3 ps. Moving those registers earlier shortens the `fft_` input
paths, whose budget counts from the mean, which is where setup fell to
-151.5 ps.

3. Setup after the final stage
==============================

The final stage's flavour steps took setup from -97.3 to -52.0 ps at SS
and hold from -15.6 to -6.9 ps (its report). The worst path is an input
port to a cloned clock gate's enable:

    Startpoint: fft_valid (input port clocked by clk)
    Endpoint: clone_1_u_fft_input__3793_ (clock gating-check end-point)
     582.6  clock network delay (propagated)
     311.0  input external delay
      ... AND3x4, then three BUFx12f on long wires to the gate's ENA
     344.4  clock network delay at the gate
     -60.2  library setup time

The gate sits high in the tree, so its clock arrives 238 ps before the
mean from which the 311 ps outside the block are counted, and its enable
logic stands far from it. The ECO stage's enable copies
(`ECO_LOCAL_ENABLES_UM`), written for this case in pass-6, place a copy of
the last logic cell beside such a gate, but they run only when the ECO has
something to repair, and this pass turned its repairs off. Pass-11, with
the same flow apart from that, met setup (+7.2 ps), its ECO having been
rejected.

4. Sign-off and own scripts
===========================

Sign-off (`signoff run signoff/kerava_stbc.toml -j 12 --record`, from the
`make signoff` of the clone at commit 0b5587d, 00:30 to 01:02 UTC on 30
December, views rebuilt first; runs/pass-12/signoff.txt):

    SIGNOFF FAIL kerava_stbc (not signed off): 24 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Checks not passed
   :header-rows: 1

   * - Check
     - Finding
   * - clocks
     - Clock pin slew 70.9 ps at TT at 7 of 9,875 pins, worst
       `u_channel_estimator/hold_index[5][1]_reg/CLK` (limit 60 ps).
       Port registers of clk 173.1 ps from the mean at SS (339 of 540
       over, worst `u_fft_input/entry_data[0][181]_reg`), 132.0 ps at TT
       and 108.2 ps at FF (open row)
   * - slack
     - Setup -51.5 ps at SS in `func`, 5 endpoints, 0.121 ns in all, from
       `fft_valid` to the FFT input's cloned entry gate; met at TT
       (+102.5 ps) and FF (+180.4 ps). Hold -2.9 ps at SS, -2.9 ps at TT
       and -7.3 ps at FF, one endpoint in both modes (`scan_in[6]` to
       `u_channel_estimator/hold_chains[6][26]_reg/SI`) (open rows)
   * - electrical
     - 145 pins over the 320 ps slew limit at SS, 55 at TT and 73 at FF,
       worst `u_channel_estimator/wide_address[6]_reg/D` at 627 ps (open
       row)

The bench passed its twelve runs, with `back_to_back` comparing the 40 MHz
pilot packet's words with the sent symbols. Coverage by the main bench
alone is 92.8% of lines and 94.7% of branches (95.2% with the clock gating
bench), mutants 93.3% (28 of 30; 86.7% by the main bench alone) and 95% in
control logic, gate-level simulation 24 of 24. Static IR drop is 0.58% on
VDD and 0.52% on VSS.

Own scripts (the same `make signoff`): SLVT 8.8%, gated flops 99.90%,
utilization 56.1% of the notched core, scan shift PASS on all eight
chains (2,922 cycles), four-state reset check PASS, views PASS. The power
windows fail: full load 3.760 mW, idle 0.593 mW (15.8%, limit 15%),
partial load 1.871 mW (49.8%, limit 45%). `clk` insertion at SS 458.4 to
765.3 ps (skew 306.9 ps), TT 338.1 to 570.2 ps (232.1 ps), FF 271.6 to
460.1 ps (188.6 ps); `aclk` at SS 578.1 to 615.4 ps (37.3 ps). Their
figure for clock pin slew is 246.9 ps at TT at 89 pins, against the
sign-off's 70.9 ps at 7 pins; the difference was not looked into.

The layout picture is runs/pass-12/layout.png (`make gds-image`) and the
units' picture runs/pass-12/units.png (`make unit-image`), both of the
final database.

5. Open, for the next pass
==========================

- The detour stage's route: 602 nets drawn again took 24 iterations and
  left one violation. Its port clock trim should be judged with the
  `fft_` input paths' setup, since those registers' late clocks are what
  those paths lean on.
- Setup: the FFT input's cloned entry gate stands far from its enable
  logic; the ECO's enable copies would serve if run on their own.
- Clock pin slew at TT at 7 pins, not seen in pass-11.
- The idle and partial-load power windows.
