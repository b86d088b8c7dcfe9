# Kerava-STBC

Kerava-STBC is the space-time block code combiner of an 802.11ac access-point
baseband. It takes the FFT output of eight receive chains one tone per cycle,
estimates both space-time streams' channels from the two VHT long training
fields, tracks each data symbol's common phase from its pilots, and combines
every Alamouti symbol pair into 12-bit I/Q for the demapper. It is hardened as
one flat ASAP7 macro with a 1.125 GHz core clock (889 ps), a 562.5 MHz
AXI4-Lite register interface and eight single-port SRAMs, in an outline with a
notch that holds the FFT.

![Units, SRAMs, notch and pin edges of pass-9](runs/pass-9/units.png)

The block is **not signed off**. The latest full run is pass-9
(runs/pass-9.rst): one `make signoff` at 12 threads on pass-8's detailed
placement, rebuilt from the tree stage with the flow of commits 4d110ee
and 31959f2 up to the ECO; it ended in three runs from the detour stage,
the last (run 3) with the final stage and everything after it from
commit a05ef82. Its sign-off's verdict:

    SIGNOFF FAIL kerava_stbc (not signed off): 23 passed; failed: routing, lvs, slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup misses by 4.4 ps at one endpoint (the channel estimator's
wide_write register to the symbol store's unit gate enable), and the
ECO's full route left 6 router markers at the third slot's east edge and
at one cell, 2 of them shorts, which fail routing and LVS; pass-8 had met
setup (+15.3 ps) and had no marker. Slew is open on 25 pins at SS. Each
is listed in `signoff/pending` with its figure, cause and attempts, and
release 1.0 (commit 70b7c29, runs/release-1.0.rst) remains the release.

Pass-9 against pass-8: partial-load power 49.7% to 47.7% of full load
(limit 45%; the builder's delay chains on the delay cell with a fresh
estimate, DR-43, and LVT cells with slack to RVT, DR-44), idle 13.3% to
14.0% (met), SLVT 7.9%, `clk` skew at SS 228.7 to 149.3 ps, hold +4.8 ps.
Found and fixed on the way: the final stage read the SDC before the
extracted wires and so took another port-budget reference than the
sign-off (run 2's FFT input paths at -7.4 ps, which its final stage did
not see); the detour stage's guard read no router figure (DR-46); clock
gates were left out of the final flavour step (DR-47). Open beyond the
pending rows: a routed database of this pass, once reloaded, cannot be
routed again (DRT-1231 with no change made), which blocks the detour
stage and any routing ECO after the ECO stage.

The views are rebuilt from this checkout by `make views` (every flow stage
before it runs as needed) and read back by `make views-check`;
`make gds-image` draws the routed metal (runs/pass-9/layout.png). The
integration datasheet is doc/integration.rst, written for release 1.0.

Pass-10 (runs/pass-10.rst) ran the detour stage and everything after it
again on pass-9's ECO database, at commit cfc1e85:

    SIGNOFF FAIL kerava_stbc (not signed off): 23 passed; failed: electrical; open: routing, lvs, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Slew misses went from 25 to 0 (electrical failed only on its stale
pending row, now removed); setup stays at -4.4 ps on the same endpoint;
5 router markers (2 shorts, which LVS also fails) remain at the third
slot's east edge, caused by an M5 strap 0.24 um from the macro's edge.
A reloaded routed database now routes (DRT-1231 handled, DR-48). The
floorplan fix for the markers (M5 straps at offset 0.9 um, DR-50) is on
the head but not yet in a routed pass. The figures in the table below
are pass-9 run 3's unless a row names pass-10.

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
figures are those of pass-9 run 3, the latest full run (`make signoff`
at 12 threads; tree stage to ECO from commits 4d110ee and 31959f2, the
final stage and after from commit a05ef82; runs/pass-9.rst). Pass-8's
figures are given beside them.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, placed | within 5% of 889 ps (-44 ps) | WNS -64.5 ps after detailed placement, ideal clocks (pass-8's placement, reused) | pass-8 |
| Core clock, after the tree | 889 ps at SS | WNS -31.0 ps after repair (pass-8: -13.1 ps) | pass-9 |
| Core clock, global route | 889 ps at SS | WNS -19.1 ps after repair, no overflow (pass-8: -35.4 ps) | pass-9 |
| Core clock, routed and extracted | 889 ps at SS, TT and FF | -4.4 ps at SS on one endpoint (the channel estimator's wide_write register to the symbol store's gate enable); open (pass-8: +15.3 ps). The routed database before the ECO: -75.0 ps, TNS -624.6 ps; after the ECO's route -55.5 ps; after the final stage's flavour steps -4.4 ps | pass-9 run 3 sign-off |
| Output budgets | met | met | pass-9 run 3 sign-off |
| Hold, routed and extracted | met at SS, TT and FF in both modes | met: +4.8 ps (pass-8: +2.3 ps) | pass-9 run 3 sign-off |
| Global-route overflow | none | 0 on M2 to M7 | pass-9 |
| Routing and DRC | no violation | pass-10 run 3: 5 markers at the third slot's east edge, 2 of them shorts; open. Pass-9 run 3: 6 router markers after the ECO (4 on M4 at the third slot's east edge, shorts on M5 and M3); open (pass-8: 0). DRC pass on the 114 windows drawn | pass-9 run 3 sign-off |
| LVS | clean | 2 shorts (the router's); open (pass-8: pass; the kit has no LVS deck, metal and vias are traced to the cells' pins) | pass-9 run 3 sign-off |
| RTL to netlist registers | every register equal | pass; 18 of 31,042 compare points rest on 20,000 random cycles (the tool's note) | pass-9 run 3 sign-off |
| Gate-level simulation | every bench run passes | 24 of 24 | pass-9 run 3 sign-off |
| Reset synchronizers | first stage feeds one flop | pass | pass-9 run 3 sign-off |
| Static IR drop | at most 2% per rail | VDD 0.58%, VSS 0.52% | pass-9 run 3 sign-off |
| Clock pin slew at TT | at most 60 ps | met at every register and SRAM clock pin (clocks check, 16 of 16) | pass-9 run 3 sign-off |
| Port registers from the mean clock arrival | at most 44.5 ps at every corner | met at SS, TT and FF (clocks check) | pass-9 run 3 sign-off |
| Slew | at most 320 ps | met at SS, TT and FF in both modes (pass-10 run 3: detour buffers, net by net); pass-9 run 3: 25 pins over at SS, worst 447 ps | pass-10 run 3 sign-off |
| Lane cycles per pair (8 chains, 80 MHz) | at most 1,872 | 1,872 (one lane) | bench workload |
| Phase latency after last pilot | at most 30 cycles | 27 | bench workload, back_to_back |
| Last output after a pair's last tone | at most 2,250 cycles | 1,955 | bench workload |
| Coverage, main bench | 90% of lines and branches | 92.8% lines, 94.7% branches | pass-9 run 3 sign-off |
| Mutants, main bench alone | 85% at a release | 86.7% (26 of 30) | pass-9 run 3 sign-off |
| Placed cells | about 96,000 (spec 10, corrected) | 96,234 synthesized, 109,117 after the ECO | pass-9 |
| Utilization of the notched core | 53% at placement | 56.5% after the final stage | pass-9 run 3 own figures |
| SLVT share | at most 28% of cells | 7.9% after the final stage (24.0% before its leakage step) | pass-9 run 3 own figures |
| Gated flops | at least 90% (plan 98%) | 99.90% | pass-9 run 3 own figures |
| Insertion delay and skew, `clk` | reported | SS 516.4 to 665.7 ps (skew 149.3), TT 381.8 to 492.4 (110.6), FF 308.2 to 394.9 (86.7) (pass-8 SS skew 228.7) | pass-9 run 3 own figures |
| Insertion delay and skew, `aclk` | reported | SS 593.4 to 628.4 ps (35.0), TT 417.5 to 437.4 (19.9), FF 314.7 to 332.7 (18.1) | pass-9 run 3 own figures |
| Hold buffers after the tree | at most 2,000 (spec 7) | 7,583 at the tree stage, 178 at global route, 2,093 in the ECO; open (pass-8: 7,411, 561, 2,141) | pass-9 |
| Standard-cell power, full load at TT | reported | 3.70 mW (standard cells, own power windows) | pass-9 run 3 |
| Idle and partial-load power | at most 15% and 45% of full load | 0.520 mW (14.0%, met) and 1.767 mW (47.7%, open) of 3.704 mW (pass-8: 13.3% and 49.7%) | pass-9 run 3 power windows |
| SRAM power at TT, full, idle and partial load | reported, estimate | 27.24, 25.03 and 26.07 mW on the typical-only Liberty | pass-9 run 3 power windows |
| Scan shift, eight chains | every chain shifts | all eight pass on the final netlist | pass-9 run 3 |
| Four-state reset | no control output unknown after reset | pass | pass-9 run 3 (make xcheck) |
| CI time | aim of 20 minutes | 17 minutes 29 s on a clean clone of 40570b4 with nothing beside it ("ci: 6 passed, 0 failed") | CI |
| Hand-off views | build and read back | VIEWS PASS (LEF, Liberty SS/TT/FF, netlist, GDS) | pass-9 run 3 |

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
| `make detour` | Buffers halfway along the routed path of nets over the slew limit that the route took far around their pin box, only their nets routed again (`flow/detour.tcl`, `flow/detours.tcl`), kept only if no worse |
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
