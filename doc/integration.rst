.. ------------------------------------------------------------------
.. integration.rst  Datasheet of the hardened block for chip integration
.. ------------------------------------------------------------------

=====================================
Kerava-STBC integration datasheet
=====================================

1. Block
========

`kerava_stbc` is one flat ASAP7 macro that sits between the FFT and the
demapper of one 5 GHz receive path. It runs on the 889 ps core clock `clk`
and the 1778 ps fabric clock `aclk`, and holds eight single-port SRAMs. Its
ports and their behaviour are specified in the Kerava-STBC interface
specification. This datasheet gives what the chip's top level must know to
place, connect, clock, power and test the block.

Every figure below names the run that gave it. The figures are those of
pass-12, the layout of commit 104c98b, its sign-off run at commit 0b5587d
and the views written from its final database (runs/pass-12.rst). The
block is not signed off (section 9), and the figures will change with the
next pass. Release 1.0 (commit 70b7c29) remains the last release.

The block is delivered as the views below. They are built by `make views`
from the final database, and `make views-check` reads each one back in the
tool that will use it.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Contents
   * - `kerava_stbc.gds`
     - Layout, with the SRAMs as empty cells (section 10)
   * - `kerava_stbc.lef`
     - Abstract: outline, pins, obstructions, supply pins
   * - `kerava_stbc.v`
     - Scan-inserted netlist, flat
   * - `kerava_stbc_chains.txt`
     - Scan chains in shift order
   * - `kerava_stbc_ss.lib`, `_tt.lib`, `_ff.lib`
     - Timing models at SS (0.63 V, 100 C), TT and FF
   * - `kerava_stbc_ss.spef`, `_tt.spef`, `_ff.spef`
     - Extracted parasitics at each corner
   * - `kerava_stbc_func_ss.sdc` and the other five
     - Constraints of the `func` and `shift` modes at each corner, as the
       sign-off reads them

2. Outline and pins
===================

The die is a 291 x 182 um rectangle with a notch of 116 x 64 um in its
top-right corner, from x = 175 um and y = 118 um to the die's corner. The
FFT stands in the notch. The LEF gives the bounding box as its size, and
leaves the notch free of obstructions on every layer, so the top level must
allow the FFT inside the block's bounding box. The block is placed in the
R0 orientation only, because the pin edges face its neighbours.

The pins lie on three edges, as listed below. Coordinates are from the
block's origin at its bottom-left corner.

.. list-table:: Pin edges
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span (um)
   * - FFT (`fft_*`), 196
     - Horizontal inner edge of the notch, y = 118
     - M5
     - x = 176.3 to 289.7
   * - Demapper (`dm_*`), 60
     - Left edge, x = 0
     - M4
     - y = 37.3 to 144.7
   * - AXI4-Lite (`s_axi_*`), 106
     - Bottom edge, y = 0
     - M5
     - x = 1.8 to 173.2
   * - `aclk`, `aresetn`, `clk`, `rst_n`, `scan_en`, `test_mode`
     - Bottom edge, y = 0
     - M5
     - x = 177.6 to 203.8
   * - `scan_in`, `scan_out`, 16
     - Bottom edge, y = 0
     - M5
     - x = 208.9 to 287.4

Each signal pin is 24 nm wide and 192 nm deep. The LEF obstructs M1 to M7
over the whole notched outline, and stands back 0.48 um from the outline
on the pin's layer along each pin edge, so that the top level's router
reaches the pins. M8 is obstructed as well, because the block's own M8
straps fill it. M9 carries only the supply pins (section 6).

3. Clocks
=========

3.1 Sources
-----------

`clk` (889 ps) and `aclk` (1778 ps) must come from the same source, with
`aclk` divided 2:1 from it and rising with every second rising edge of
`clk`. The block treats the two clocks as synchronous. The SDC declares no
clock groups and every path between them is timed, so the top level must
balance `clk` and `aclk` to each other at the block's ports.
The constraints drive both clock ports with BUFx2, as every other input.

3.2 Insertion delay and skew
----------------------------

The tree of each clock starts at its port. The spread of the register
arrivals is given below. It was measured by the project's own figures on
the final database of pass-12, with the SDC's driving cell at the clock
port.

.. list-table:: Register clock arrivals, pass-12, ps
   :header-rows: 1

   * - Corner
     - `clk` insertion
     - `clk` skew
     - `aclk` insertion
     - `aclk` skew
   * - SS
     - 458.4 to 765.3
     - 306.9
     - 578.1 to 615.4
     - 37.3
   * - TT
     - 338.1 to 570.2
     - 232.1
     - 409.7 to 431.4
     - 21.8
   * - FF
     - 271.6 to 460.1
     - 188.6
     - 313.7 to 330.2
     - 16.4

The timing models count from the clock ports without a driving cell,
and so with an ideal transition there, because write_timing_model would
count the driving cell into every arc. Each model holds the minimum
and maximum clock tree paths and states, in its library comment, the mean
arrival over the block's registers. Those of the models written from the
final database of pass-12 are listed below.

.. list-table:: Mean register arrival in the timing models, pass-12, ps
   :header-rows: 1

   * - Corner
     - `clk`
     - `aclk`
   * - SS
     - 500.1
     - 471.4
   * - TT
     - 376.3
     - 345.8
   * - FF
     - 306.2
     - 272.2

The top level must balance the registers that exchange data with the
block against the block's mean register arrival. Its clock must
therefore reach `clk` and `aclk` earlier than its own registers by these
figures. In pass-12 every port register of `aclk` lies within 44.5 ps of
the mean arrival, but 339 of the 540 port registers of `clk` do not at SS
(246 at TT, 192 at FF). The worst, the FFT input's entry registers
(`u_fft_input/entry_data[0][181]`), lie 173.1 ps after the mean at SS,
132.0 ps at TT and 108.2 ps at FF (sign-off run of pass-12), so a top
level balanced to the mean sees those registers late, which helps setup
and costs hold on the `fft_` inputs.

4. Port timing
==============

4.1 Budgets
-----------

Each port's budget is counted from the mean arrival of its clock at the
block's registers. The SDC places every input and output delay on the
register whose arrival lies nearest that mean at every corner, and the
SDC views name that register for each mode and corner. The budgets are
listed below. Setup uncertainty is 27 ps and hold uncertainty 8 ps,
with 5% OCV on cells and wires. Inputs are driven by `BUFx2_ASAP7_75t_R`
and outputs carry 10 fF.

.. list-table:: Port budgets in the functional mode, from the mean arrival
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block (max)
     - Outside the block (min)
   * - FFT inputs and `fft_ready`
     - `clk`
     - 311 ps
     - 0
   * - `dm_ready` and demapper outputs
     - `clk`
     - 400 ps
     - 0
   * - AXI4-Lite inputs and outputs
     - `aclk`
     - 890 ps
     - 0
   * - `scan_en`, `test_mode`, `scan_in[6:0]`, `scan_out[6:0]`
     - `clk`
     - 177.8 ps (20% of the period)
     - 0
   * - `scan_in[7]`, `scan_out[7]`
     - `aclk`
     - 355.6 ps (20% of the period)
     - 0
   * - `rst_n`, `aresetn`
     - none
     - 889 ps to the synchronizers, clock latency ignored
     - not timed

In the shift mode every port has 1000 ps, 20% of the 5000 ps shift period,
from the mean arrival of its clock.

4.2 Measured
------------

The timing models were read back in OpenSTA with the functional SDC's port
budgets and ideal clocks. OpenSTA then takes each model's own clock tree
path off the clock at its pin, as a top level balanced to the block's
registers does. The models carry no OCV derates. On the models written
from pass-12 the worst port slacks were:

.. list-table:: Port slack on the timing models written from pass-12
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - 52.0 ps at `s_axi_wready`
     - 181.3 ps at `s_axi_wdata[4]`
   * - TT
     - 243.6 ps at `fft_valid`
     - 115.5 ps at `s_axi_araddr[3]`
   * - FF
     - 292.4 ps at `fft_valid`
     - 80.6 ps at `s_axi_araddr[3]`

OpenSTA subtracts the tree's
minimum or maximum path rather than the mean arrival that the block's
budgets count from, so the models' port slacks are not the flat sign-off's
figures, and a top level should still be checked flat (section 9).

5. Resets
=========

Both resets are active low and asynchronous at their ports, and each
enters its own two-flop synchronizer. They are specified in the interface
specification, section 5.

.. list-table:: Reset ports
   :header-rows: 1

   * - Port
     - Domain
     - Minimum low time
     - Held during the reset
   * - `rst_n`
     - `clk`
     - 8 `clk` cycles (7.1 ns)
     - `fft_ready` and `dm_valid` low
   * - `aresetn`
     - `aclk`
     - 4 `aclk` cycles (7.1 ns)
     - AXI4-Lite ready and valid outputs low

Each reset takes hold at the latest at the second rising edge of its clock
after it falls, and the outputs above stay low until at least the second
rising edge after it rises. Either reset may be applied alone. In the shift
mode (`test_mode` at 1) the reset ports drive the flops' resets directly.

6. Tone order
=============

The order of tones at both data ports is fixed by the block, and the FFT
and the demapper must both be confirmed against it before integration.

At the FFT port each symbol arrives as its used tones in ascending
frequency, with DC, guard and centre nulls left out: 56 tones at 20 MHz,
114 at 40 MHz and 242 at 80 MHz. Pilot tones are included. Chain j of
`fft_data` holds I at bits 24j+11 to 24j and Q at bits 24j+23 to 24j+12.
`fft_first` marks the first tone of VHT-LTF1 and `fft_last` the last tone of
the last data symbol.

At the demapper port each pair of data symbols leaves as one word per data
tone in ascending frequency, with the pilots left out: 52, 108 or 234 words.
A word holds s1 I (11:0), s1 Q (23:12), s2 I (35:24), s2 Q (47:36) and the
tone's gain (55:48). `dm_first` marks the first word of a packet's first
pair and `dm_last` the last word of a packet that ended normally. The
interface specification, sections 2 and 3, gives the full rules.

7. Power
========

The block has one supply pair, `VDD` and `VSS`, on 14 M9 straps each. The
straps run vertically, 1.6 um wide, as VDD and VSS pairs 0.8 um apart on
a 21.6 um pitch, from y = 1.07 um to 180.9 um left of the notch and to
117.0 um under it. The block's grid below them is listed here.

.. list-table:: Block power grid
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - Cell rails, 0.54 um pitch
   * - M5
     - 0.12 um on a 5.4 um pitch
   * - M6
     - 0.288 um on a 5.4 um pitch
   * - M7
     - 0.544 um on a 10.8 um pitch
   * - M8, M9
     - 1.6 um on a 21.6 um pitch

The chip's grid must join every M9 strap and must put no M8 over the
block. The sign-off run of pass-12 found a static drop of 0.58% on VDD
(4.03 mV) and 0.52% on VSS (3.61 mV), both at a symbol slot's SRAM, with
every M9 strap held at its ideal supply, against the specification's 2%
per rail. The drop of the chip's own grid up to these straps adds to
these figures, so the chip's grid may take at most 1.42% on VDD and
1.48% on VSS at the straps. The figures rest
on the power of the SRAMs' typical models and are estimates (section 10).

8. Scan
=======

In the shift mode `scan_en` and `test_mode` are both 1. Every clock gate is
then open, the reset ports bypass the synchronizers, and each chain shifts
from `scan_in[i]` to `scan_out[i]` at up to 200 MHz. Both ports are 0 in
operation. The chains of pass-12 are listed below, and
`kerava_stbc_chains.txt` gives every flop in shift order.

.. list-table:: Scan chains, pass-12
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Data at `scan_out`
   * - 0, 1, 2, 4, 5
     - `clk`
     - 1,396
     - As shifted in
   * - 3, 6
     - `clk`
     - 1,397
     - Inverted
   * - 7
     - `aclk`
     - 97
     - Inverted

Every scan flop passes its scan input on through its inverting output, so
a chain with an odd number of flops inverts. The two stages of both reset
synchronizers are on no chain. The project's shift simulation passes all
eight chains of the final netlist of pass-12 (2,922 cycles).

9. Sign-off status
==================

The sign-off run of pass-12 checked the routed database at SS, TT and FF
in both modes on extracted parasitics, and ended SIGNOFF FAIL. It passed
24 checks, among them the bench, coverage and mutants, the gate-level
simulation, equivalence of the synthesized and final netlists, the RTL
check, placement, macros, the power grid, routing, DRC, LVS, parasitics,
IR drop, power, the output budgets and the SDC checks. The checks listed
below failed or are open.

.. list-table:: Checks not passed in the sign-off run of pass-12
   :header-rows: 1

   * - Check
     - Finding
   * - clocks
     - Clock pin slew 70.9 ps at TT at 7 pins (limit 60 ps). Port
       registers of `clk` up to 173.1 ps from the mean arrival at SS
       (limit 44.5 ps, section 3.2)
   * - slack
     - Setup -51.5 ps at SS in `func` (5 endpoints, from `fft_valid`),
       met at TT and FF. Hold -7.3 ps at FF and -2.9 ps at TT and SS at
       one endpoint in both modes, from `scan_in[6]`
   * - electrical
     - 145 pins over the 320 ps slew limit at SS, 55 at TT and 73 at FF

Some checks did not run in full. The kit has no antenna rules, and the
detour stage's result was refused by its guard, so the final database is
the routed one. The release bars were not applied. No timing of the
block inside the chip has been run, since there is no top level yet.

10. SRAM models
===============

The eight SRAMs are the kit's `fakeram` macros. They have a typical-corner
Liberty model only, a LEF and no layout, which affects the figures below.

- Every path through an SRAM at SS and FF is timed on the typical model
  with a derate of 10% either way, and is an estimate. This covers the
  block's own setup and hold figures and every arc of the timing models
  that passes through an SRAM.
- The power of the SRAMs (27.24 of 31.00 mW at TT under the workload, in
  the power windows and sign-off run of pass-12) comes from their
  Liberty model, so the IR drop of section 7 is an estimate.
- The GDS holds the SRAMs as empty cells. DRC and LVS took them as their
  LEF pins, and the chip's GDS must merge the real SRAM layouts.
