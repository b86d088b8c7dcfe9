# Kerava-STBC

Kerava-STBC is the space-time block code combiner of an 802.11ac access-point
baseband. It takes the FFT output of eight receive chains one tone per cycle,
estimates both space-time streams' channels from the two VHT long training
fields, tracks each data symbol's common phase from its pilots, and combines
every Alamouti symbol pair into 12-bit I/Q for the demapper. It is hardened as
one flat ASAP7 macro with a 1.125 GHz core clock (889 ps), a 562.5 MHz
AXI4-Lite register interface and eight single-port SRAMs, in an outline with a
notch that holds the FFT.

![Units, SRAMs, notch and pin edges of pass-7](runs/pass-7/units.png)

The block is **not signed off**. The latest full run is pass-7, one
`make signoff` from a clean clone whose flow stages ran from commit
74bf1e3 (runs/pass-7.rst). Its ECO ran twice: the first, of commit
3f68a66, had hold repair without a setup margin and its sign-off gave
-99.1 ps of setup; the second, of commit fa17e7a, ran on the pass's routed
database in a scratch folder at 6 threads, and the final stage, the views
and the sign-off ran again on its result from commit af82124. That
sign-off's verdict:

    SIGNOFF OPEN kerava_stbc (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

No check fails; the three open checks are open on their rows in
`signoff/pending`. Release 1.0 (commit 70b7c29, runs/release-1.0.rst)
remains the release: its layout and views are the ones handed off, with
SIGNOFF FAIL and 20 checks passed.

Closed or improved in pass-7, against pass-6: the RTL check passes (commit
f3f8cf6 in a layout); the clock pin slew at TT is met; idle power is
14.3% of full load (limit 15%; pass-6 29.0%), from swapping the delay
chains that no clock gate stops to the delay cell (DR-37) and SLVT cells
with setup slack to LVT at the final stage (DR-38, SLVT 24.7% to 8.7%);
partial load 59.3% to 50.5%; slew from 197 pins to 13 at SS (small
drivers of long nets get a stronger cell, DR-39, and the ECO's guard
weighs TNS); hold at FF -11.2 to -9.1 ps; setup TNS at sign-off 0.40 to
0.235 ns (37 to 13 endpoints), the worst path -36.2 to -49.2 ps.

Open, each in `signoff/pending` with its figure and cause: setup (-49.2
ps at SS on 13 endpoints, `dm_ready` to the output stage's gates and the
symbol store's `second_slot` fan-out), hold at FF (-9.1 ps, 4 endpoints
at an SRAM's write-data pins), slew (13 pins at SS), port registers from
the mean (11 of 540 at SS, 10 at FF), partial-load power (50.5%), the
planned size and the main-bench mutant bar. The second ECO ran at 6
threads, the pass at 12, so a clean run repeats it only at 6.

The views are rebuilt from this checkout by `make views` (every flow stage
before it runs as needed) and read back by `make views-check`;
`make gds-image` draws the routed metal (runs/pass-7/layout.png). The
integration datasheet is doc/integration.rst, written for release 1.0.

The repository's head holds the flow of pass-7's second ECO (commit
fa17e7a) and its records.

## RTL freeze

The RTL was frozen at the change that registers the tone stream at each
unit's input (runs/pass-2.rst, section 1). Pass-4 changed it twice, each
with a failing path of pass-3's sign-off as its reason (review table
DR-25 and DR-26): the root gate's enable now comes from registers only,
and the clock gates take reset from a stage of the synchronizer of their
own. Pass-5 changed it for two misses of release 1.0's sign-off: each
reset synchronizer's second stage is registered again into the flops' and
the gates' copies, so that its first stage feeds one flop (DR-31), and the
pilot tracker decodes its pilot-tone flag ahead of the input register
(DR-32, the worst setup path). Commit a1bda84 changed it for the RTL
check's eight unproved registers of pass-5 (a reset of `last_address`, the
reciprocal's digits seeded with 0) and added `-nordff` to synthesis, in
pass-6's layout. Pass-6 split the FFT input's clock into its unit gate for
the framing and the ready flop, the skid entries' own gates on `clk` and a
stream gate on the unit's registered flags (DR-33), with its failing gate
enable of pass-5 as the reason. After pass-6's synthesis, commit f3f8cf6
made the combine sequencer's tone-cycle count `chain_total` itself at one
lane, for the RTL check; it passes the bench, and the register check
passes in pass-7's layout.
The outline follows from the
synthesized area at 53% utilization of the notched core, with a 1.6:1 die
and a notch of 40% by 35% of it, and is set in `flow/config.mk`:

| Figure | Value |
|---|---|
| Die, W x H | 291 x 182 um |
| Notch, W x H | 116 x 64 um, top right |
| die_area_um2 (bounding rectangle) | 52,962 |
| Notched core, inset 1.08 um | 44,540 um2 |
| Standard cells after the scan swap | 13,182 um2 |
| Macros | 10,518 um2 |
| Utilization at placement | 53.6% with taps |

## Targets and results

Each figure names the run that gave it; the runs are recorded in `runs/`.
Timing is at SS with 5% OCV and 27 ps of setup uncertainty. Sign-off
figures are those of pass-7, the latest full run (`make signoff` from a
clean clone, flow of commit 74bf1e3; runs/pass-7.rst), on the database
of its second ECO (commit fa17e7a, 6 threads) with the final stage and
sign-off of commit af82124. Pass-6's figures are given beside them.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, placed | within 5% of 889 ps (-44 ps) | WNS -64.5 ps after detailed placement, ideal clocks (pass-6: -60.8 ps) | pass-7 |
| Core clock, after the tree | 889 ps at SS | WNS -14.4 ps after repair, `u_reset_sync_core/stage2` to `fft_ready` (pass-6: -91.1 ps) | pass-7 |
| Core clock, global route | 889 ps at SS | WNS -26.1 ps after repair, `fft_data[91]` to a skid entry, no overflow (pass-6: -37.7 ps) | pass-7 |
| Core clock, routed and extracted | 889 ps at SS, TT and FF | setup -49.2 ps at SS (13 endpoints, 0.235 ns in all): `dm_ready` to the output stage's gates, the symbol store's `second_slot` fan-out; open (pass-6: -36.2 ps on 37 endpoints, 0.40 ns; pass-7's first ECO, without a setup margin on hold repair: -99.1 ps on 81). The routed database before the ECO: -95.0 ps, TNS -1,430.1 ps | pass-7 sign-off |
| Output budgets | met | met | pass-7 sign-off |
| Hold, routed and extracted | met at SS, TT and FF in both modes | met at SS and TT, -9.1 ps at FF on 4 endpoints in both modes, at an SRAM's write-data pins; open (pass-6: -11.2 ps on 24) | pass-7 sign-off |
| Global-route overflow | none | 0 on M2 to M7 | pass-7 |
| Routing and DRC | no violation | 0 router markers; DRC pass on the 114 windows drawn | pass-7 sign-off |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | pass-7 sign-off |
| RTL to netlist registers | every register equal | pass; 18 of 31,042 compare points rest on 20,000 random cycles (the tool's note) (pass-6: 44 registers not proved) | pass-7 sign-off |
| Gate-level simulation | every bench run passes | 24 of 24 | pass-7 sign-off |
| Reset synchronizers | first stage feeds one flop | pass | pass-7 sign-off |
| Static IR drop | at most 2% per rail | VDD 0.732%, VSS 0.593% | pass-7 sign-off |
| Clock pin slew at TT | at most 60 ps | met at every register and SRAM clock pin (pass-6: 78.4 ps at 10 pins) | pass-7 sign-off |
| Port registers from the mean clock arrival | at most 44.5 ps at every corner | `clk` 11 of 540 over at SS, worst the core reset synchronizer's stage2 at 114.0 ps, 11 at TT, 10 at FF; `aclk` met; open (pass-6: 54 at SS) | pass-7 sign-off |
| Slew | at most 320 ps | 13 pins over at SS, 8 at TT, 7 at FF, worst 429 ps at a channel estimator input register; open (pass-6: 197 at SS) | pass-7 sign-off |
| Lane cycles per pair (8 chains, 80 MHz) | at most 1,872 | 1,872 (one lane) | bench workload |
| Phase latency after last pilot | at most 30 cycles | 27 | bench workload, back_to_back |
| Last output after a pair's last tone | at most 2,250 cycles | 1,955 | bench workload |
| Coverage, main bench | 90% of lines and branches | 92.8% lines, 94.7% branches | pass-7 sign-off |
| Mutants, main bench alone | 85% at a release | 86.7% (26 of 30) | pass-7 sign-off |
| Placed cells | about 96,000 (spec 10, corrected) | 96,234 synthesized, 108,844 after the ECO | pass-7 |
| Utilization of the notched core | 53% at placement | 56.6% after the ECO | pass-7 own figures |
| SLVT share | at most 28% of cells | 8.7% after the final stage's leakage step (24.1% before it) | pass-7 own figures |
| Gated flops | at least 90% (plan 98%) | 99.90% | pass-7 own figures |
| Insertion delay and skew, `clk` | reported | SS 501.7 to 747.6 ps (skew 246.0), TT 367.4 to 546.1 (178.7), FF 290.6 to 442.3 (151.6) (pass-6 SS skew 177.1) | pass-7 own figures |
| Insertion delay and skew, `aclk` | reported | SS 602.3 to 622.2 ps (20.0), TT 417.5 to 439.9 (22.4), FF 312.1 to 336.6 (24.5) | pass-7 own figures |
| Hold buffers after the tree | at most 2,000 (spec 7) | 7,582 at the tree stage, 146 at global route, 2,031 in the second ECO; open (pass-6: 7,888, 1,093, 1,896) | pass-7 |
| Standard-cell power, full load at TT | reported | 4.10 mW (standard cells, own power windows) | pass-7 |
| Idle and partial-load power | at most 15% and 45% of full load | 0.587 mW (14.3%, met) and 2.073 mW (50.5%, open) of 4.103 mW (pass-6: 29.0% and 59.3%) | pass-7 power windows |
| SRAM power at TT, full, idle and partial load | reported, estimate | 27.26, 25.03 and 26.07 mW on the typical-only Liberty | pass-7 power windows |
| Scan shift, eight chains | every chain shifts | all eight pass on the final netlist | pass-7 |
| Four-state reset | no control output unknown after reset | pass | pass-7 (make xcheck) |
| CI time | aim of 20 minutes | 19 minutes 34 s on a clean clone of af82124 beside the second ECO at 6 threads and a 5-job sign-off recheck, and 19 minutes 41 s on ffb85f6 at the lowest priority beside the first ECO at 12 threads ("ci: 6 passed, 0 failed" both) | CI |
| Hand-off views | build and read back | VIEWS PASS (LEF, Liberty SS/TT/FF, netlist, GDS) | pass-7 |

The design is one flat macro, so timing across a hierarchy of hardened
blocks does not apply.

## Building

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 and
`jq`. Every result rebuilds from this checkout; `build/` holds all outputs.

| Command | Result |
|---|---|
| `make ci` | The test command: model self-check, case files against their generator, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check, the four-state reset check |
| `make synth` | Synthesized netlist and cells per unit |
| `make floorplan`, `make place`, `make dplace` | Floorplan with power grid and pins, global placement with scan, detailed placement |
| `make cts`, `make grt`, `make route`, `make eco` | Clock trees and repair; the trees balanced again on a first global route (`flow/grt_refine.tcl`), then global route and repair with decap and fill; detailed route; ECO on the routed database (enable logic copied beside far port-fed gates, `flow/enables.tcl`; hold buffers taken off paths that miss setup, `flow/hold_trim.tcl`; then slew, setup and hold repair and a new route), kept only if no worse |
| `make final`, `make gds`, `make views` | Final database, DEF and netlist; GDS; abstract LEF with the chain listing, Liberty for each corner (one session a corner), netlist, SPEF and the SDC of each mode as read by the sign-off |
| `make views-check`, `make views-check-self-test` | Reads each view back (LEF and netlist in OpenROAD, Liberty in OpenSTA with the port constraints, GDS in KLayout); the self-test damages the LEF and a Liberty and must fail |
| `make unit-image` | Picture of the units' cells, the SRAMs with their pin edges, the notch and the pins (`IMAGE_DB` picks the stage) |
| `make gds-image` | Picture of the routed metal layers of the GDS |
| `make signoff` | Everything above, then `signoff run signoff/kerava_stbc.toml` (options in `SIGNOFF_ARGS`, such as `--record` or `--release`, which the command refuses together) and, beside it, the project's own scripts; the target passes only on SIGNOFF PASS with every own script passing |
| `make own-figures` | Utilization of the notched core, threshold flavours, gated flops, insertion delay, skew and clock slew for each mode and corner |
| `make scan-shift`, `make scan-shift-self-test` | Shift through all eight chains of a netlist; the self-test breaks one chain and must fail |
| `make own-figures-self-test` | The own figures on a copy of the final layout with every cell swapped to SLVT, which must fail the SLVT share, and with a clock gate disabled, which must stop them |
| `make power-windows` | Standard-cell power at full load, idle and partial load, from the sign-off power run on each window, with the SRAMs' figure beside it as an estimate on their typical-only Liberty |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make xcheck` | Four-state Icarus run after reset |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`spec.rst`), interface (`interface.rst`), integration datasheet (`integration.rst`), design review record |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-exact Python reference model and the case generator |
| `tests/` | Self-checking testbench, case files, own simulation models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Synthesis, floorplan, power grid, pins, scan, placement, clock tree, routing, ECO and view scripts |
| `signoff/` | Sign-off configuration, the specification's limits, open items |
| `scripts/` | The project's own checks |
| `runs/` | Run table and records |
