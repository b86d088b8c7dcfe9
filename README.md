# Kerava-STBC

Kerava-STBC is the space-time block code combiner of an 802.11ac access-point
baseband. It takes the FFT output of eight receive chains one tone per cycle,
estimates both space-time streams' channels from the two VHT long training
fields, tracks each data symbol's common phase from its pilots, and combines
every Alamouti symbol pair into 12-bit I/Q for the demapper. It is hardened as
one flat ASAP7 macro with a 1.125 GHz core clock (889 ps), a 562.5 MHz
AXI4-Lite register interface and eight single-port SRAMs, in an outline with a
notch that holds the FFT.

![Units, SRAMs, notch and pin edges of pass-6](runs/pass-6/units.png)

The block is **not signed off**. The latest full run is pass-6, one
`make signoff` from a clean clone whose flow stages ran from commit
79cb4fa and whose ECO and sign-off ran from commit 0fce742 on the branch
`pass-6` (runs/pass-6.rst). Its sign-off verdict, on the routed database,
since the ECO's guard rejected the ECO's result:

    SIGNOFF FAIL kerava_stbc (not signed off): 23 passed; failed: clocks; open: rtl, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clock check failed on its clock pin slew row, which pass-5 had
removed when it met; the row is back in `signoff/pending`. Release 1.0
(commit 70b7c29, runs/release-1.0.rst) remains the release: its layout
and views are the ones handed off, with SIGNOFF FAIL and 20 checks passed.

Closed or improved in pass-6, against pass-5: setup at SS from -121.5 ps
on 78 endpoints (4.47 ns) to -36.2 ps on 37 (0.40 ns), with pass-5's worst
paths, `fft_valid` to the FFT input's gate and `dm_ready` to the output
stage's gates, met (the FFT input's gate split, DR-33, and hold repair
that keeps setup slack, DR-34); `clk` skew at SS from 208.5 to 177.1 ps;
23 sign-off checks passed (pass-5: 20).

Open, each in `signoff/pending` with its figure and cause: setup (-36.2
ps), hold at FF (-11.2 ps, 24 endpoints), slew (197 pins at SS, the cloned
skid gates' scan enables at 1.022 ns), clock pin slew at TT (78.4 ps at 10
pins), port registers from the mean (54 of 540 at SS), the RTL check (44
registers through one merged register, fixed in commit f3f8cf6 after
pass-6's synthesis, not yet through a layout run), idle and partial-load
power (29.0% and 59.3% of full load, worse than pass-5's 22.2% and 57.2%:
the gate split's shallow branches are padded ahead of their gates, where
the padding runs in idle). The run's last ECO reached setup TNS -128.8 ps
and hold -3.0 ps with one path at -113.7 ps, and its guard, which read the
worst slack alone, kept the routed database; the guard now also weighs TNS
(commit f12e01a), not yet through a run.

The views are rebuilt from this checkout by `make views` (every flow stage
before it runs as needed) and read back by `make views-check`;
`make gds-image` draws the routed metal (runs/pass-6/layout.png). The
integration datasheet is doc/integration.rst, written for release 1.0.

The repository's head differs from pass-6's layout by commits made after
its synthesis or its ECO: the combine sequencer's tone-cycle count
(f3f8cf6, RTL) and the ECO guard (f12e01a, flow).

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
lane, for the RTL check; it passes the bench and the register check on its
own synthesis and floorplan, and has not yet been through a layout run.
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
figures are those of pass-6, the latest full run (`make signoff` from a
clean clone, flow of commit 79cb4fa, ECO and sign-off of commit 0fce742;
runs/pass-6.rst), on its routed database. Pass-5's figures are given
beside them.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, placed | within 5% of 889 ps (-44 ps) | WNS -60.8 ps after detailed placement, ideal clocks, the gain reciprocal to a symbol store SRAM's address (pass-5: -22.7 ps) | pass-6 |
| Core clock, after the tree | 889 ps at SS | WNS -91.1 ps after repair, `fft_valid` to the skid entries' cloned gates (pass-5: -156.4 ps at the FFT input's gate) | pass-6 |
| Core clock, global route | 889 ps at SS | WNS -37.7 ps after repair, the same gates, no overflow (pass-5: -111.5 ps) | pass-6 |
| Core clock, routed and extracted | 889 ps at SS, TT and FF | setup -36.2 ps at SS (37 endpoints, 0.40 ns in all): the channel estimator's `stream_valid` to its unit gate, `fft_data` through the tree stage's hold buffers, the symbol store's `first_slot`; open (pass-5: -121.5 ps). The ECO's result, TNS -128.8 ps with one path at -113.7 ps, was rejected by its guard | pass-6 sign-off |
| Output budgets | met | met | pass-6 sign-off |
| Hold, routed and extracted | met at SS, TT and FF in both modes | met at SS and TT, -11.2 ps at FF on 24 endpoints in both modes, open (pass-5: -7.1 ps; the rejected ECO: -3.0 ps) | pass-6 sign-off |
| Global-route overflow | none | 0 on M2 to M7 | pass-6 |
| Routing and DRC | no violation | 0 router markers; DRC pass on the 114 windows drawn | pass-6 sign-off |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | pass-6 sign-off |
| RTL to netlist registers | every register equal | 44 of 10,086 not proved, all through the combine sequencer's `tone_cycles[3]`, which synthesis merged with `chain_total[3]`; pass-5's 8 are gone; the fix of commit f3f8cf6 passes the check on its own synthesis and floorplan, not yet in a layout run; open | pass-6 sign-off |
| Gate-level simulation | every bench run passes | 24 of 24 | pass-6 sign-off |
| Reset synchronizers | first stage feeds one flop | pass | pass-6 sign-off |
| Static IR drop | at most 2% per rail | VDD 0.617%, VSS 0.530% | pass-6 sign-off |
| Clock pin slew at TT | at most 60 ps | 78.4 ps at 10 of 9,875 pins, open (pass-5: 57.2 ps, met) | pass-6 sign-off |
| Port registers from the mean clock arrival | at most 44.5 ps at every corner | `clk` 54 of 540 over at SS, worst a skid entry at 64.4 ps, 17 at TT (50.3 ps); FF and `aclk` met; open (pass-5: 10 at SS, 48.6 ps) | pass-6 sign-off |
| Slew | at most 320 ps | 197 pins over at SS, 55 at TT, 44 at FF, worst 1.022 ns at the cloned skid gates' scan enables, which the rejected ECO repaired; open (pass-5: 97 at SS) | pass-6 sign-off |
| Lane cycles per pair (8 chains, 80 MHz) | at most 1,872 | 1,872 (one lane) | bench workload |
| Phase latency after last pilot | at most 30 cycles | 27 | bench workload, back_to_back |
| Last output after a pair's last tone | at most 2,250 cycles | 1,955 | bench workload |
| Coverage, main bench | 90% of lines and branches | 92.8% lines, 94.7% branches | pass-6 sign-off |
| Mutants, main bench alone | 85% at a release | 86.7% (26 of 30); 95.0% in control logic | pass-6 sign-off |
| Placed cells | about 96,000 (spec 10, corrected) | 96,377 synthesized, 94,060 placed, 106,480 routed | pass-6 |
| Utilization of the notched core | 53% at placement | 56.1% routed | pass-6 own figures |
| SLVT share | at most 28% of cells | 24.7% | pass-6 own figures |
| Gated flops | at least 90% (plan 98%) | 99.90% | pass-6 own figures |
| Insertion delay and skew, `clk` | reported | SS 568.0 to 745.2 ps (skew 177.1), TT 427.8 to 550.7 (122.9), FF 350.5 to 444.9 (94.5) (pass-5 SS skew 208.5) | pass-6 own figures |
| Insertion delay and skew, `aclk` | reported | SS 666.1 to 698.2 ps (32.2), TT 478.3 to 499.6 (21.3), FF 365.5 to 385.3 (19.8) | pass-6 own figures |
| Hold buffers after the tree | at most 2,000 (spec 7) | 7,888 at the tree stage and 1,093 at global route, open (pass-5: 6,939 and 1,621) | pass-6 |
| Standard-cell power, full load at TT | reported | 4.94 mW (32.20 mW with the SRAMs' Liberty figures, sign-off power run) | pass-6 |
| Idle and partial-load power | at most 15% and 45% of full load | 1.434 mW (29.0%) and 2.930 mW (59.3%) of 4.941 mW, open (pass-5: 22.2% and 57.2%) | pass-6 power windows |
| SRAM power at TT, full, idle and partial load | reported, estimate | 27.26, 25.03 and 26.07 mW on the typical-only Liberty | pass-6 power windows |
| Scan shift, eight chains | every chain shifts | all eight pass on the final netlist (2,922 cycles) | pass-6 |
| Four-state reset | no control output unknown after reset | pass | pass-6 (make xcheck) |
| CI time | aim of 20 minutes | 14 minutes 37 s on a clean clone of f12e01a beside a 6-job run of the clock check, and 18 minutes 29 s on 4b51f19 at the lowest priority beside its layout run at 12 threads ("ci: 6 passed, 0 failed" both); the RTL of f12e01a synthesizes to 96,234 cells | CI |
| Hand-off views | build and read back | VIEWS PASS (LEF, Liberty SS/TT/FF, netlist with 9,871 listed scan flops, GDS); model port slacks at SS -16.0 ps setup at `s_axi_awready` (+27.3 ps flat at sign-off) and 164.8 ps hold | pass-6 |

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
