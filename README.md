# Kerava-STBC

Kerava-STBC is the space-time block code combiner of an 802.11ac access-point
baseband. It takes the FFT output of eight receive chains one tone per cycle,
estimates both space-time streams' channels from the two VHT long training
fields, tracks each data symbol's common phase from its pilots, and combines
every Alamouti symbol pair into 12-bit I/Q for the demapper. It is hardened as
one flat ASAP7 macro with a 1.125 GHz core clock (889 ps), a 562.5 MHz
AXI4-Lite register interface and eight single-port SRAMs, in an outline with a
notch that holds the FFT.

![Units, SRAMs, notch and pin edges of pass-12](runs/pass-12/units.png)

The block is **not signed off**. The latest full run is pass-12
(runs/pass-12.rst): `make views` and then `make signoff` at 8 threads
from synthesis, its layout at commit 104c98b, which corrects the 40 MHz pilot pattern to the
standard's single-stream row (DR-54), and its sign-off at commit 0b5587d:

    SIGNOFF FAIL kerava_stbc (not signed off): 24 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The bench, with the new check of the 40 MHz pilot packet against the sent
symbols, coverage, mutants, gate-level simulation, equivalence, routing
(no router violation), LVS, DRC and IR drop pass. The clocks check fails
on clock pin slew at TT (70.9 ps at 7 pins, limit 60 ps) and on the port
registers (173.1 ps from the mean at SS, limit 44.5 ps). Setup misses by
51.5 ps at SS on an FFT input gate enable, hold by 7.3 ps at FF on one
scan input path, and 145 pins are over the slew limit at SS. The detour
stage, which repairs slew, hold and the port registers' clock on the
routed database, was refused by its guard on one router violation and on
setup, so the routed database went to the sign-off unrepaired
(runs/pass-12.rst, section 2). Of the project's own scripts the power
windows fail (idle 15.8%, partial load 49.8%; limits 15% and 45%). Each
open item is listed in `signoff/pending` with its figure and cause, and
release 1.0 (commit 70b7c29, runs/release-1.0.rst) remains the release.
Pass-11 run 3 (commit a99114b, runs/pass-11.rst) had come nearer on the
earlier RTL: one slew pin over, setup, hold and the port registers met.

The ECO stage's repairs are off from pass-12 (`flow/config.mk`), so no ECO
patch or script outside the flow applies to this layout.

The views are rebuilt from this checkout by `make views` (every flow stage
before it runs as needed) and read back by `make views-check`;
`make gds-image` draws the routed metal (runs/pass-12/layout.png). The
integration datasheet is doc/integration.rst, written for pass-12.
The flow's results depend on the thread count; `make` runs at 8 threads
(`NUM_CORES`), pass-12's count. At that count a second run from synthesis
(pass-13's check, runs/pass-13.rst) gave pass-12's reports up to the global
route, and its detailed route differed (setup -87.9 against -83.6 ps at SS).

The detour stage runs in two passes (DR-55, DR-56). The first makes the
clock edits alone on the routed database and routes and extracts them:
clock nets over 150 ps of slew at any load split, late clock gates
without port registers advanced, port leaves trimmed or delayed towards
the mean of `clk`, and the drivers of late leaves and of slow register
clock pins split. The second makes the clock edits again on those wires,
then takes hold buffers off paths that miss setup, copies far port-fed
gate enables beside their gates, moves hold paths to slower flavours,
repairs hold and buffers detoured nets; its new cells are placed with a
free site on each side. **No layout with this stage has been through the
final stage or the sign-off**, so pass-12's figures stand; the latest
trial, and where it stopped, is runs/pass-15.rst.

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
passes in pass-7's layout. Commit 104c98b changed the 40 MHz pilot pattern to the
standard's single-stream row (DR-54), in pass-12's layout.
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
figures are those of pass-12, the latest full run (`make views` and
`make signoff` at 8 threads from synthesis, layout at commit 104c98b, sign-off at 0b5587d;
runs/pass-12.rst). Pass-11 run 3's figures, on the RTL before the 40 MHz
pilot fix, are given beside them.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, placed | within 5% of 889 ps (-44 ps) | WNS -43.6 ps after detailed placement, ideal clocks (pass-11: -32.6 ps) | pass-12 |
| Core clock, after the tree | 889 ps at SS | WNS -114.5 ps after repair (pass-11: -90.3 ps) | pass-12 |
| Core clock, global route | 889 ps at SS | WNS -60.0 ps after repair, no overflow (pass-11: -20.8 ps) | pass-12 |
| Core clock, routed and extracted | 889 ps at SS, TT and FF | open: -51.5 ps at SS on 5 endpoints (`fft_valid` to the FFT input's cloned entry gate), +102.5 ps at TT, +180.4 ps at FF (pass-11 run 3: +7.2 ps at SS). The flow's own view: -83.6 ps on the routed database, -52.0 ps after the final stage's flavour steps | pass-12 sign-off |
| Output budgets | met | met | pass-12 sign-off |
| Hold, routed and extracted | met at SS, TT and FF in both modes | open: -7.3 ps at FF, -2.9 ps at TT and SS, one endpoint (`scan_in[6]` to a channel estimator scan input) (pass-11 run 3: +5.3 ps at FF) | pass-12 sign-off |
| Global-route overflow | none | 0 on M2 to M7 | pass-12 |
| Routing and DRC | no violation | 0 router violations after the route (the detour stage's route, which left 1, was refused); DRC pass | pass-12 sign-off |
| LVS | clean | pass (the kit has no LVS deck; metal and vias are traced to the cells' pins) | pass-12 sign-off |
| RTL to netlist registers | every register equal | pass | pass-12 sign-off |
| Gate-level simulation | every bench run passes | 24 of 24 | pass-12 sign-off |
| Reset synchronizers | first stage feeds one flop | pass | pass-12 sign-off |
| Static IR drop | at most 2% per rail | VDD 0.58%, VSS 0.52% | pass-12 sign-off |
| Clock pin slew at TT | at most 60 ps | fails: 70.9 ps at 7 of 9,875 pins, worst `u_channel_estimator/hold_index[5][1]_reg/CLK` (pass-11 run 3: 50.6 ps) | pass-12 sign-off |
| Port registers from the mean clock arrival | at most 44.5 ps at every corner | open: 173.1 ps at SS (339 of 540 over), 132.0 ps at TT, 108.2 ps at FF (pass-11 run 3: 38.3 ps at SS) | pass-12 sign-off |
| Slew | at most 320 ps | open: 145 pins over at SS, 55 at TT, 73 at FF, worst 627 ps (pass-11 run 3: 1 pin) | pass-12 sign-off |
| Lane cycles per pair (8 chains, 80 MHz) | at most 1,872 | 1,872 (one lane) | bench workload, pass-12 sign-off |
| Phase latency after last pilot | at most 30 cycles | 27 | bench workload and back_to_back, pass-12 sign-off |
| Last output after a pair's last tone | at most 2,250 cycles | 1,955 | bench workload, pass-12 sign-off |
| Coverage, main bench | 90% of lines and branches | 92.8% lines, 94.7% branches (95.2% of branches with the clock gating bench) | pass-12 sign-off |
| Mutants, main bench alone | 85% at a release | 86.7% (26 of 30); 93.3% with the clock gating bench | pass-12 sign-off |
| Placed cells | about 96,000 (spec 10, corrected) | 96,212 synthesized, 107,424 after the final stage | pass-12 |
| Utilization of the notched core | 53% at placement | 53.5% at the floorplan with taps, 56.1% after the final stage | pass-12 own figures |
| SLVT share | at most 28% of cells | 8.8% after the final stage | pass-12 own figures |
| Gated flops | at least 90% (plan 98%) | 99.90% | pass-12 own figures |
| Insertion delay and skew, `clk` | reported | SS 458.4 to 765.3 ps (skew 306.9), TT 338.1 to 570.2 (232.1), FF 271.6 to 460.1 (188.6) (pass-11 run 3 SS skew 208.6) | pass-12 own figures |
| Insertion delay and skew, `aclk` | reported | SS 578.1 to 615.4 ps (37.3), TT 409.7 to 431.4 (21.8), FF 313.7 to 330.2 (16.4) | pass-12 own figures |
| Hold buffers after the tree | at most 2,000 (spec 7) | 8,561 at the tree stage, 1,307 at global route, none kept from the detour stage (refused); open (pass-11: 6,868, 1,607, 117) | pass-12 |
| Standard-cell power, full load at TT | reported | 3.76 mW (standard cells, own power windows) | pass-12 |
| Idle and partial-load power | at most 15% and 45% of full load | 0.593 mW (15.8%, open) and 1.871 mW (49.8%, open) of 3.760 mW (pass-11 run 3: 17.1% and 50.0%) | pass-12 power windows |
| SRAM power at TT, full, idle and partial load | reported, estimate | 27.24, 25.03 and 26.07 mW on the typical-only Liberty | pass-12 power windows |
| Scan shift, eight chains | every chain shifts | all eight pass on the final netlist (2,922 cycles) | pass-12 |
| Four-state reset | no control output unknown after reset | pass | pass-12 (make xcheck) |
| CI time | aim of 20 minutes | 26 minutes 27 s on a clean clone of 96c3637 with an empty HOME ("ci: 6 passed, 0 failed"), over the aim; the bench now holds the 40 MHz pilot packet (pass-11: 18 minutes 53 s) | CI |
| Hand-off views | build and read back | VIEWS PASS (LEF, Liberty SS/TT/FF, netlist, GDS) | pass-12 |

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
| `make cts`, `make grt`, `make route`, `make eco` | Clock trees and repair; the trees balanced again on a first global route (`flow/grt_refine.tcl`), then global route and repair with decap and fill; detailed route; ECO on the routed database (hold buffers taken off paths that miss setup, `flow/hold_trim.tcl`; then slew, setup and hold repair and a new route), kept only if no worse; the repairs are off by default (`ECO_REPAIR_SETUP`, `ECO_REPAIR_HOLD`, `ECO_REPAIR_DESIGN`), and with nothing to repair the stage keeps the routed database |
| `make detour` | On the routed database, in two passes (`flow/detour.tcl`, `flow/detours.tcl`, `flow/port_clock.tcl`). First the clock alone, routed and extracted: late clock gates without port registers moved up their buffer chains, delay cells taken out in front of port register leaves more than 20 ps after the mean of `clk`, port leaves more than 30 ps early delayed, buffers that still drive late leaves split into copies beside their leaves, and clock nets with a register clock pin over 55 ps at SS handed to copies of their driver. Clock nets over 150 ps of slew at any load are split before the other clock edits in each pass. Then, on the extracted wires, the clock edits again, hold buffers taken off paths that miss setup (`flow/hold_trim.tcl`), enable logic copied beside far port-fed gates (`flow/enables.tcl`), cells on hold paths one flavour slower, hold repair at a 3 ps margin, and buffers halfway along the routed path of nets over the slew limit that the route took far around their pin box. New and changed cells are placed with a free site on each side, and only the nets they change are routed again; each pass is kept only if no worse, judged against the ECO's figures, and every net keeps one driver |
| `make final`, `make gds`, `make views` | Final database (SLVT cells with setup slack to LVT, then the last setup and hold misses by threshold flavour on the extracted wires, then LVT cells with slack to RVT and the flavour step again, `flow/leakage.tcl` and `flow/final_timing.tcl`), DEF and netlist; GDS; abstract LEF with the chain listing, Liberty for each corner (one session a corner), netlist, SPEF and the SDC of each mode as read by the sign-off |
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
