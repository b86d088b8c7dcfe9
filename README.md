# Kerava-STBC

Kerava-STBC is the space-time block code combiner of an 802.11ac access-point
baseband. It takes the FFT output of eight receive chains one tone per cycle,
estimates both space-time streams' channels from the two VHT long training
fields, tracks each data symbol's common phase from its pilots, and combines
every Alamouti symbol pair into 12-bit I/Q for the demapper. It is hardened as
one flat ASAP7 macro with a 1.125 GHz core clock (889 ps), a 562.5 MHz
AXI4-Lite register interface and eight single-port SRAMs, in an outline with a
notch that holds the FFT.

![Units, SRAMs, notch and pin edges of pass-5](runs/pass-5/units.png)

The block is **not signed off**. The latest full run is pass-5, one
`make signoff` from a clean clone whose flow stages ran from commit
3dbab96 and whose sign-off ran from commit 1171ede (runs/pass-5.rst). Its
sign-off verdict:

    SIGNOFF FAIL kerava_stbc (not signed off): 20 passed; failed: crossings, routing, ir, clocks; open: rtl, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Crossings, routing and IR drop failed only because their pending rows had
no miss left under them, and the clock check's slew row likewise; those
rows are removed. Release 1.0 (commit 70b7c29, runs/release-1.0.rst)
remains the release: its layout and views are the ones handed off, with
SIGNOFF FAIL and 20 checks passed.

Closed in pass-5, against release 1.0: the reset synchronizers' crossings
(each first stage feeds one flop), router markers (0, from one on the
notch, where every earlier marker lay), VSS IR drop (2.113% to 0.570%),
clock pin slew at TT (121.2 ps at 12 pins to 57.2 ps, met), shift-mode
hold at the reset ports (-114.3 ps, now held high by the shift protocol),
`clk` port registers met at TT and FF (10 of 540 over by up to 4.2 ps at
SS), slew misses from 413 to 97 pins at SS, functional hold from -17.7 to
-7.1 ps at FF, and the main bench's mutant figure at 26 of 30.

Open, each in `signoff/pending` with its figure and cause: setup at SS
(-121.5 ps, 78 endpoints), worse than release 1.0's -31.5 ps, on paths from
`dm_ready` and `fft_valid` to clock gate enables, whose clocks lie 200 to
470 ps ahead of the mean arrival that the port budgets count from, and on
the symbol store's `first_slot` select; hold at FF (-7.1 ps, two
endpoints); slew at the scan enables of gates cloned by setup repair; the
RTL check's 8 registers, whose causes are found and whose fixes, proved on
their units, are in the RTL since commit a1bda84 but not yet in a layout
run; idle and partial-load power (22.2% and 57.2% of full load), traced to
the clock padding above the root gates and to SLVT leakage
(runs/pass-5.rst, section 4).

The views are rebuilt from this checkout by `make views` (every flow stage
before it runs as needed) and read back by `make views-check`;
`make gds-image` draws the routed metal (runs/pass-5/layout.png). The
integration datasheet is doc/integration.rst, written for release 1.0.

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
(DR-32, the worst setup path). After pass-5's synthesis, commit a1bda84
changed it for the RTL check's eight unproved registers (a reset of
`last_address`, the reciprocal's digits seeded with 0) and added
`-nordff` to synthesis; these are proved on their units, pass the bench,
and have not yet been through a layout run. The outline follows from the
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
figures are those of pass-5, the latest full run (`make signoff` from a
clean clone, flow of commit 3dbab96, sign-off of commit 1171ede;
runs/pass-5.rst). Release 1.0's figures are given beside them.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, placed | within 5% of 889 ps (-44 ps) | WNS -22.7 ps after detailed placement, ideal clocks (release 1.0: -122.4 ps) | pass-5 |
| Core clock, after the tree | 889 ps at SS | WNS -156.4 ps after repair, `fft_valid` to the FFT input's gate (release 1.0: -95.1 ps) | pass-5 |
| Core clock, global route | 889 ps at SS | WNS -111.5 ps after repair, the same path, no overflow (release 1.0: -17.6 ps) | pass-5 |
| Core clock, routed and extracted | 889 ps at SS, TT and FF | setup -121.5 ps at SS (78 endpoints, 4.47 ns in all), `dm_ready` and `fft_valid` to clock gate enables and the symbol store's `first_slot` select, open (release 1.0: -31.5 ps) | pass-5 sign-off |
| Output budgets | met | met | pass-5 sign-off |
| Hold, routed and extracted | met at SS, TT and FF in both modes | met at SS and TT, -7.1 ps at FF on 2 endpoints in both modes, open (release 1.0: func -17.7 ps FF, shift -114.3 ps SS) | pass-5 sign-off |
| Global-route overflow | none | 0 on M2 to M7 | pass-5 |
| Routing and DRC | no violation | 0 router markers (release 1.0: 1 on the notch edge); DRC pass on the 114 windows drawn | pass-5 sign-off |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | pass-5 sign-off |
| RTL to netlist registers | every register equal | 8 of 10,089 not proved, no difference in function, causes found; fixes in the RTL since a1bda84, not yet in a layout run, open | pass-5 sign-off |
| Gate-level simulation | every bench run passes | 24 of 24 | pass-5 sign-off |
| Reset synchronizers | first stage feeds one flop | pass (release 1.0: both first stages fed two flops) | pass-5 sign-off |
| Static IR drop | at most 2% per rail | VDD 0.584%, VSS 0.570% (release 1.0: VSS 2.113%) | pass-5 sign-off |
| Clock pin slew at TT | at most 60 ps | 57.2 ps, pass (release 1.0: 121.2 ps at 12 pins) | pass-5 sign-off |
| Port registers from the mean clock arrival | at most 44.5 ps at every corner | `clk` 10 of 540 over at SS, worst 48.6 ps; met at TT and FF; `aclk` met; open (release 1.0: one at 114.4 ps SS) | pass-5 sign-off |
| Slew | at most 320 ps | 97 pins over at SS, 61 at TT, 56 at FF, worst 645 ps at cloned FFT input gates' scan enables, open (release 1.0: 413 at SS) | pass-5 sign-off |
| Lane cycles per pair (8 chains, 80 MHz) | at most 1,872 | 1,872 (one lane) | bench workload |
| Phase latency after last pilot | at most 30 cycles | 27 | bench workload, back_to_back |
| Last output after a pair's last tone | at most 2,250 cycles | 1,955 | bench workload |
| Coverage, main bench | 90% of lines and branches | 92.8% lines, 95.2% branches | pass-5 sign-off |
| Mutants, main bench alone | 85% at a release | 86.7% (26 of 30); 95.0% in control logic | pass-5 sign-off |
| Placed cells | about 96,000 (spec 10, corrected) | 96,328 synthesized, 94,189 placed, 107,332 routed | pass-5 |
| Utilization of the notched core | 53% at placement | 56.3% routed | pass-5 own figures |
| SLVT share | at most 28% of cells | 24.3% | pass-5 own figures |
| Gated flops | at least 90% (plan 98%) | 99.90% | pass-5 own figures |
| Insertion delay and skew, `clk` | reported | SS 556.2 to 764.7 ps (skew 208.5), TT 419.4 to 559.3 (139.9), FF 341.2 to 447.2 (105.9) (release 1.0 SS skew 252.7) | pass-5 own figures |
| Insertion delay and skew, `aclk` | reported | SS 620.0 to 659.0 ps (39.0), TT 440.4 to 474.8 (34.5), FF 338.7 to 369.0 (30.2) | pass-5 own figures |
| Hold buffers after the tree | at most 2,000 (spec 7) | 6,939, and 1,621 more in the ECO, open (release 1.0: 6,806) | pass-5 |
| Standard-cell power, full load at TT | reported | 4.69 mW (31.95 mW with the SRAMs' Liberty figures, sign-off power run) | pass-5 |
| Idle and partial-load power | at most 15% and 45% of full load | 1.042 mW (22.2%) and 2.680 mW (57.2%) of 4.688 mW, open (release 1.0: 23.4% and 57.6%) | pass-5 power windows |
| SRAM power at TT, full, idle and partial load | reported, estimate | 27.26, 25.03 and 26.07 mW on the typical-only Liberty | pass-5 power windows |
| Scan shift, eight chains | every chain shifts | all eight pass on the final netlist (2,922 cycles) | pass-5 |
| Four-state reset | no control output unknown after reset | pass | pass-5 (make xcheck) |
| CI time | aim of 20 minutes | 24 minutes 44 s on a clean clone of 87959ca at the lowest priority beside the pass-5 layout run at 12 threads, and 27 minutes 27 s on 2fab8bb beside a 6-job sign-off run; the floorplan and scan check took 12 minutes before commit 87959ca (37 minutes 48 s on 32940bf). Synthesis and global placement, about 20 minutes, are the longest path | CI |
| Hand-off views | build and read back | VIEWS PASS (LEF, Liberty SS/TT/FF, netlist with 9,873 listed scan flops, GDS); model port slacks at SS 70.7 ps setup at `fft_valid` and 160.0 ps hold at `s_axi_bresp[1]` | pass-5 |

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
