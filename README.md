# Kerava-STBC

Kerava-STBC is the space-time block code combiner of an 802.11ac access-point
baseband. It takes the FFT output of eight receive chains one tone per cycle,
estimates both space-time streams' channels from the two VHT long training
fields, tracks each data symbol's common phase from its pilots, and combines
every Alamouti symbol pair into 12-bit I/Q for the demapper. It is hardened as
one flat ASAP7 macro with a 1.125 GHz core clock (889 ps), a 562.5 MHz
AXI4-Lite register interface and eight single-port SRAMs, in an outline with a
notch that holds the FFT.

![Units, SRAMs, notch and pin edges after the clock tree, run pass-3](runs/pass-3/units.png)

The block is **not signed off**, and release 1.0 has not been made.

- The latest full `make signoff` from a clean checkout is run r1, on
  commit 441a794 (pass-3's RTL and flow; runs/pass-4.rst, section 4):
  SIGNOFF FAIL with 22 checks passed, failed on slack and record, open on
  the RTL check, routing, clocks and electrical. It reproduced pass-3's
  routed database (setup -157.6 ps, hold -19.8 ps SS and -26.8 ps FF,
  one router marker), and then its ECO, which finished for the first
  time, made hold and clock slew worse by rerouting clock leaves (hold
  -138.4 ps SS and -171.1 ps FF at sign-off, 575 ps of clock pin slew at
  78 pins). The ECO now keeps clock routes and its database stands only
  if it is no worse than the routed one (commit 5849656).
- The best signed-off layout is still pass-3's routed database without
  the ECO (runs/pass-3.rst, section 7): setup -155.8 ps at SS, hold up to
  65.2 ps in func and 160.4 ps in shift, port registers up to 128.0 ps
  from the mean clock arrival, clock pin slew up to 100.8 ps, 295 slew
  pins at SS, one router marker, eight RTL-check registers.
- Pass-4 (runs/pass-4.rst) changed the RTL twice, each for a failing path
  of pass-3's sign-off: the register block's busy flag now reaches the
  root gate through the wake-up register, and the gates take reset from a
  stage of their own. Its tree stage closed to -95.1 ps (pass-3 -169.1 ps)
  with 6,806 hold buffers (pass-3 8,146). The clock refinement on a first
  global route cut the spread of `clk` from 216.9 to 150.3 ps at SS and
  moved `aclk` onto the mean of `clk`, but every repair after it in the
  same session stopped with EST-0104. With the refinement in a session of
  its own, setup repair on global-route parasitics ended at -24.3 ps
  (pass-3: -149.8 ps); pass-4's layout had not reached detailed routing
  or sign-off when this session ended.

Every miss of the last sign-off stands in `signoff/pending` with its
figure and cause. The metal picture of the routed layout is
runs/pass-3/layout.png.

## RTL freeze

The RTL was frozen at the change that registers the tone stream at each
unit's input (runs/pass-2.rst, section 1). Pass-4 changed it twice, each
with a failing path of pass-3's sign-off as its reason (review table
DR-25 and DR-26): the root gate's enable now comes from registers only,
and the clock gates take reset from a stage of the synchronizer of their
own. The outline follows from the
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
figures are those of the latest full run, r1 (`make signoff` from a clean
checkout of commit 441a794, pass-3's flow), with pass-3's sign-off of its
routed database without the ECO beside them where the ECO changed them.
Pass-4's figures are of the stages it reached.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, placed | within 5% of 889 ps (-44 ps) | WNS -57.4 ps after detailed placement, ideal clocks | pass-3 |
| Core clock, after the tree | 889 ps at SS | WNS -95.1 ps after repair, `fft_valid` to the FFT input's gate (pass-3: -169.1 ps) | pass-4 |
| Core clock, global route | 889 ps at SS | WNS -149.8 ps after repair, no overflow with the trunk rule off | pass-3 (g1) |
| Core clock, routed and extracted | 889 ps at SS, TT and FF | setup -135.9 ps at SS (117 endpoints), worst at the `aclk` clear toggles to the root gate, open (pass-3: -155.8 ps, 88 endpoints) | r1 sign-off |
| Output budgets | met | dm_valid 30.8 ps over at SS, from the reset synchronizer, open (pass-3: 13.1 ps) | r1 sign-off |
| Hold, routed and extracted | met at SS, TT and FF in both modes | after r1's ECO func -138.4 ps SS, -155.5 ps TT, -171.1 ps FF, shift -163.5 ps SS; before it -19.8 ps SS, -26.8 ps FF (extracted); open (pass-3 sign-off without the ECO: func -65.2 / -29.7 / -20.3 ps, shift -160.4 ps) | r1 sign-off |
| Global-route overflow | none | 0 on M2 to M7 | pass-3 (g1) |
| Routing and DRC | no violation | 2 router markers (M2 at the notch edge as in pass-3, M5 at a clock leaf the ECO rerouted), open; the sign-off deck passes | r1 sign-off |
| LVS | clean | pass | pass-3 sign-off |
| RTL to netlist registers | every register equal | 8 differ (pass-2: 501), open | r1 sign-off |
| Gate-level simulation | every bench run passes | 24 of 24 | r1 sign-off |
| Static IR drop | at most 2% per rail | 0.61% VDD, 0.64% VSS | r1 sign-off |
| Clock pin slew at TT | at most 60 ps | 575.3 ps at 78 pins, clock leaves rerouted by the ECO, and pulse width 161.6 ps short at 20 clock pins, open (pass-3 without the ECO: 100.8 ps, 37 pins) | r1 sign-off |
| Port registers from the mean clock arrival | at most 44.5 ps at every corner | clk 134.4 ps SS, 80.8 ps TT, 53.2 ps FF; aclk 286.3 ps SS at the fabric reset synchronizer, open (pass-3: clk 128.0 ps SS) | r1 sign-off |
| Slew | at most 320 ps | 162 pins over at SS, worst 778.2 ps at scan enables of gates, open (pass-3: 295, 884.3 ps) | r1 sign-off |
| Lane cycles per pair (8 chains, 80 MHz) | at most 1,872 | 1,872 (one lane) | bench workload |
| Phase latency after last pilot | at most 30 cycles | 27 | bench workload, back_to_back |
| Last output after a pair's last tone | at most 2,250 cycles | 1,955 | bench workload |
| Coverage, main bench | 90% of lines and branches | 92.7% lines, 95.2% branches | r1 sign-off; pass-4's RTL passes too |
| Mutants, main bench alone | 85% at a release | 83.3% (25 of 30), open; 27 of 30 with every bench | r1 sign-off; the same on pass-4's RTL |
| Placed cells | about 96,000 (spec 10, corrected) | 93,990 placed, 105,171 routed | pass-3 |
| Utilization of the notched core | 53% at placement | 53.5% at placement, 55.9% routed | pass-3 |
| SLVT share | at most 28% of cells | 24.9% | pass-3 own figures |
| Gated flops | at least 90% (plan 98%) | 99.94% | pass-3 own figures |
| Insertion delay and skew, `clk` | reported | SS 504.4 to 775.8 ps (skew 271.4), TT 382.2 to 563.9 (181.8), FF 317.1 to 449.6 (132.5) | pass-3 own figures |
| Hold buffers after the tree | at most 2,000 (spec 7) | 6,806 (pass-3: 8,146), open | pass-4 tree stage |
| Standard-cell power, full load at TT | reported | 4.71 mW (31.98 mW with the SRAMs' Liberty figures), sign-off power run; r1 31.98 mW in all | pass-3 sign-off, r1 |
| Idle and partial-load power | at most 15% and 45% of full load | 22.9% and 57.6% (pass-2: 18.0% and 45.3%), open | pass-3 power windows |
| SRAM power at TT, full, idle and partial load | reported, estimate | 27.26, 25.03 and 26.07 mW on the typical-only Liberty | pass-3 power windows |
| Scan shift, eight chains | every chain shifts | all eight pass on the final netlist (2,922 cycles) | pass-3 |
| Four-state reset | no control output unknown after reset | pass | make xcheck |
| CI time | aim of 20 minutes | 34 minutes 2 s on a clean clone of 9f182a1 and 41 minutes 54 s on 1dac6d1, each beside flow runs on the same machine (previous landing 28 minutes 38 s) | CI |
| Hand-off views | build and read back | VIEWS PASS on pass-3's final database (LEF, Liberty SS/TT/FF, netlist with 9,869 listed scan flops, GDS) | pass-3 |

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
| `make cts`, `make grt`, `make route`, `make eco` | Clock trees and repair; the trees balanced again on a first global route (`flow/grt_refine.tcl`), then global route and repair with decap and fill; detailed route; ECO on the routed database, kept only if no worse |
| `make final`, `make gds`, `make views` | Final database, DEF and netlist; GDS; abstract LEF with the chain listing, Liberty for each corner (one session a corner), netlist, SPEF and the SDC of each mode as read by the sign-off |
| `make views-check`, `make views-check-self-test` | Reads each view back (LEF and netlist in OpenROAD, Liberty in OpenSTA with the port constraints, GDS in KLayout); the self-test damages the LEF and a Liberty and must fail |
| `make unit-image` | Picture of the units' cells, the SRAMs with their pin edges, the notch and the pins (`IMAGE_DB` picks the stage) |
| `make gds-image` | Picture of the routed metal layers of the GDS |
| `make signoff` | Everything above, then `signoff run signoff/kerava_stbc.toml` (options in `SIGNOFF_ARGS`, such as `--record` or `--release`) and the project's own scripts, which run whatever the sign-off's verdict |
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
