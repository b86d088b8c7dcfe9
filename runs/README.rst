.. ------------------------------------------------------------------
.. README.rst  Run table of Kerava-STBC
.. ------------------------------------------------------------------

=========
Run table
=========

Every run that decided something is listed below, with its record.
runs/signoff.csv is written by the sign-off command (`signoff run
signoff/kerava_stbc.toml --record`), last by pass-12's sign-off. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps of setup
uncertainty, from the placed database with estimated parasitics and ideal
clocks unless the stage says otherwise. Area is standard-cell area without
macros.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - Synthesis, `LANES` = 2
     - 
     - 
     - 
     - 
     - 
     - 15,710
     - synth-1.rst
   * - synth-2
     - Synthesis, `LANES` = 1
     - 
     - 
     - 
     - 
     - 
     - 13,027
     - synth-1.rst
   * - synth-3
     - Synthesis of the final RTL, `LANES` = 1 (95,484 cells, SLVT 37.4%)
     - 
     - 
     - 
     - 
     - 
     - 12,247
     - synth-1.rst
   * - trial-1
     - Global placement, `LANES` = 1, scan stitched
     - -388.2
     - -71,461
     - 
     - not routed
     - 
     - 15,869 after placement
     - trial-1.rst
   * - trial-1
     - Detailed placement
     - -193.9
     - -70,096
     - -3.9 (ideal clocks)
     - not routed
     - 
     - 14,775
     - trial-1.rst
   * - pass-1
     - Detailed placement, synth-3 RTL
     - -21.8
     - -65
     - -3.9 (ideal clocks)
     - not routed
     - 
     - 12,782
     - pass-1.rst
   * - pass-1
     - Clock tree and repair
     - -203.8
     - -549
     - +4.1 SS, +4.3 FF
     - not routed
     - 
     - 14,248
     - pass-1.rst
   * - pass-1
     - Global route; setup repair, hold repair stopped
     - -314.1 after setup repair (-528.0 before)
     - -41,441 after setup repair
     - -293.9 SS, -344.4 FF before hold repair
     - 0
     - 
     - 14,313 before repair
     - pass-1.rst
   * - cts-2
     - Clock tree and repair, wake-up register and gate-ordered chains
     - -92.7
     - -582
     - +8.3 SS, +6.7 FF
     - not routed
     - 
     - 13,688
     - cts-2.rst
   * - cts-2
     - Global route, before repair (repair stopped)
     - -618.2
     - -167,534
     - -247.4 SS, -343.7 FF
     - 0
     - 
     - 13,688
     - cts-2.rst
   * - route-1
     - Detailed route of cts-2, stopped in the first iteration (DRT-0255 at SRAM pins)
     - -714.5 at global route after slew repair
     - -123,758
     - -294.1 SS, -408.5 FF at global route
     - 0
     - 14,181 markers at 70% of iteration 1
     - 13,688 before repair
     - route-1.rst
   * - pass-2
     - Detailed placement, frozen RTL
     - -41.0
     - -344
     - -8.5 (ideal clocks)
     - not routed
     - 
     - 13,075
     - pass-2.rst
   * - pass-2
     - Clock tree and repair
     - -136.2
     - -1,768
     - +17.3 SS, +6.0 FF
     - not routed
     - 
     - 14,213
     - pass-2.rst
   * - pass-2
     - Global route, default layers (before repair, then stopped)
     - -573.4
     - -126,930
     - -332.8 SS, -333.9 FF
     - 0
     - 
     - 14,214
     - pass-2.rst
   * - pass-2
     - Global route, layers by resistance, slew repair
     - -206.1
     - -3,203
     - -14.9 SS, -36.5 FF
     - 0
     - 
     - 14,313
     - pass-2.rst
   * - pass-2
     - Detailed route, extracted (hold ECO off)
     - -255.1
     - -7,741
     - -14.7 SS, -34.4 FF
     - 
     - 4 router markers
     - 14,313
     - pass-2.rst
   * - pass-2
     - Sign-off, both modes, SS, TT and FF
     - -254.2 SS, +25.5 TT, +71.3 FF
     - -5,888 SS
     - -14.7 SS, -26.5 TT, -34.4 FF
     - 
     - 4 router markers; deck 0
     - 14,313
     - pass-2.rst
   * - rtl-check
     - Cause of the register check's differences, own proofs per unit
     - 
     - 
     - 
     - 
     - 
     - 
     - rtl-check.rst
   * - pass-3 trials
     - Synthesis trials (Booth, carry-save trees, mapper bound, kept prefix tree)
     - 
     - 
     - 
     - 
     - 
     - 12,258 to 14,778 (synthesis)
     - pass-3.rst
   * - pass-3 p3a
     - Tree and repair on pass-3a's placement, root-clocked wake-up register
     - -236.3
     - -10,901
     - -191.1 SS, -163.1 FF
     - 
     - 
     - 
     - pass-3.rst
   * - pass-3 p3b
     - Tree and repair, wake-up register on the tree, BUFx2 delay cells
     - -219.4
     - -5,292
     - -12.0 SS, -9.4 FF
     - 
     - 
     - 14,139
     - pass-3.rst
   * - pass-3
     - Detailed placement, arrays mapped word by word
     - -57.4
     - -435
     - -9.0
     - 
     - 
     - 13,025
     - pass-3.rst
   * - pass-3
     - Clock tree after repair, balanced across the gates
     - -169.1
     - -1,349
     - +11.6 SS, +5.0 FF
     - 
     - 
     - 14,138
     - pass-3.rst
   * - pass-3
     - Global route with the trunk rule, stopped after 91 congestion iterations
     - 
     - 
     - 
     - not cleared
     - 
     - 
     - pass-3.rst
   * - pass-3 (g1)
     - Global route without the trunk rule, repair of slew
     - -149.8
     - -1,486
     - -5.5 SS, -19.2 FF
     - 0
     - 
     - 14,226
     - pass-3.rst
   * - pass-3
     - Detailed route, extracted
     - -114.6
     - -2,253
     - -24.0 SS, -21.5 FF
     - 
     - 1 router marker
     - 14,226
     - pass-3.rst
   * - pass-3
     - ECO on the routed database, stopped with DRT-1231
     - 
     - 
     - 
     - 
     - 
     - 
     - pass-3.rst
   * - pass-3
     - Sign-off of the routed database without the ECO, both modes, SS, TT and FF
     - -155.8 SS
     - -1,720 SS
     - -65.2 SS, -29.7 TT, -20.3 FF; shift -160.4 SS
     - 
     - 1 router marker; deck 0
     - 14,226
     - pass-3.rst
   * - r1
     - `make signoff` from a clean checkout of pass-3's flow (441a794): detailed route, extracted
     - -157.6
     - -3,671
     - -19.8 SS, -26.8 FF
     - 0
     - 1 router marker
     - 14,233
     - pass-4.rst
   * - r1
     - Its sign-off, after an ECO that rerouted clock leaves (SIGNOFF FAIL, 22 passed)
     - -135.9 SS
     - -2,951 SS
     - -138.4 SS, -155.5 TT, -171.1 FF; shift -163.5 SS
     - 
     - 2 router markers; deck 0
     - 14,268
     - pass-4.rst
   * - pass-4 cts4a to cts4c, p4s
     - Tree stage, the builder's delay chains swapped to BUFx2 (off)
     - -188.2 (p4s)
     - -2,349 (p4s)
     - +5.1 SS, +2.3 FF (p4s)
     - 
     - 
     - 14,136 (p4s)
     - pass-4.rst
   * - pass-4
     - Detailed placement, gate enables from registers
     - -122.4
     - -132
     - -8.1
     - 
     - 
     - 13,024
     - pass-4.rst
   * - pass-4
     - Tree stage after repair
     - -95.1
     - -334
     - +12.8 SS, +2.6 FF
     - 
     - 
     - 14,032
     - pass-4.rst
   * - pass-4 tries 1 to 3
     - Global route with the refinement in one session, stopped at the first repair (EST-0104)
     - -81.6 (try 2, before repair)
     - -2,116
     - -66.8 SS, -42.0 FF
     - 0
     - 
     - 14,046
     - pass-4.rst
   * - pass-4
     - Global route with the refinement in its own session, setup repair (hold repair not finished when the session ended)
     - -24.3 (after setup repair)
     - 
     - -55.9 SS, -36.0 FF (before repair)
     - 0
     - 
     - 
     - pass-4.rst
   * - eco-r1 trial 1
     - ECO on r1's routed database, touched nets and neighbours rerouted (rejected by its guard)
     - -156.1
     - 
     - -183.9
     - 
     - 1
     - 
     - eco-r1.rst
   * - eco-r1 trial 2
     - ECO on r1's routed database, every net routed again from the guides
     - -154.9
     - -2,991
     - +4.7 SS, -2.3 FF
     - 
     - 1
     - 14,268
     - eco-r1.rst
   * - pass-4
     - Global route finished in a later session (six threads, from the refined tree database)
     - -24.1
     - -395
     - +10.2 SS, -8.1 FF
     - 0
     - 
     - 
     - pass-4.rst
   * - pass-4
     - Detailed route, extracted
     - -57.8
     - -881
     - +5.3 SS, -6.8 FF
     - 
     - 0
     - 14,204
     - pass-4.rst
   * - pass-4
     - ECO at six threads (every net routed again), kept by its guard; sign-off run ended by the memory limit
     - -53.7
     - 
     - -4.8 (worst corner)
     - 
     - 
     - 
     - pass-4.rst
   * - release-1.0
     - Clean `make signoff` of commit 70b7c29; ECO rejected by its guard, sign-off of the routed database: SIGNOFF FAIL, 20 passed
     - -31.5 (sign-off)
     - -340 (sign-off, 32 endpoints)
     - func -17.7 FF, shift -114.3 SS (sign-off)
     - 0
     - 1
     - 14,204
     - release-1.0.rst
   * - pass-5
     - Global route and repair, 12 threads
     - -111.5
     - -899
     - -0.5 SS, -4.1 FF
     - 0
     - 
     - 14,257
     - pass-5.rst
   * - pass-5
     - Detailed route, extracted
     - -119.0
     - -1,657
     - +3.4 SS, -11.6 FF
     - 
     - 0
     - 14,257
     - pass-5.rst
   * - pass-5
     - Clean `make signoff` of commit 3dbab96 (sign-off files of 1171ede); ECO kept; SIGNOFF FAIL, 20 passed
     - -121.5 (sign-off)
     - -4,469 (sign-off, 78 endpoints)
     - func -7.1 FF, shift -7.1 FF (sign-off)
     - 0
     - 0
     - 14,384
     - pass-5.rst
   * - pass-6
     - Global route and repair, 12 threads
     - -37.7
     - -129
     - +13.2 SS, -4.2 FF
     - 0
     - 
     - 14,319
     - pass-6.rst
   * - pass-6
     - Detailed route, extracted
     - -103.1
     - -4,027
     - +12.3 SS, -11.2 FF
     - 
     - 0
     - 14,319
     - pass-6.rst
   * - pass-6
     - ECO, third try, extracted; rejected by its guard (worst slack alone)
     - -113.7
     - -129
     - +15.6 SS, -3.0 FF
     - 
     - 0
     - 14,454
     - pass-6.rst
   * - pass-6
     - Clean `make signoff` of commit 8d85a77 (flow of 79cb4fa, ECO and sign-off of 0fce742 on branch pass-6); routed database kept; SIGNOFF FAIL, 23 passed
     - -36.2 (sign-off)
     - -399 (sign-off, 37 endpoints)
     - func -11.2 FF, shift -11.2 FF (sign-off)
     - 0
     - 0
     - 14,319
     - pass-6.rst
   * - pass-7
     - Tree stage only, pass-6's placement, ungated chains swapped (scratch, 3 threads)
     - 
     - 
     - 
     - 
     - 
     - 
     - pass-7.rst
   * - pass-7
     - Tree stage only, pass-6's placement, every chain swapped; and with repair
     - -121.0
     - -719
     - +3.8 SS, +5.1 FF
     - 
     - 
     - 14,198
     - pass-7.rst
   * - pass-7
     - Leakage step on pass-6's ECO database (p6e), then power windows, DRC, LVS, slack
     - -113.7
     - -128
     - -3.0 FF
     - 
     - pass
     - 14,454
     - pass-7.rst
   * - pass-7
     - Detailed placement, 12 threads
     - -64.5
     - -754
     - -8.3
     - 
     - 
     - 
     - pass-7.rst
   * - pass-7
     - Tree and repair, ungated chains swapped
     - -14.4
     - -14
     - +4.8 SS, +0.1 FF
     - 
     - 
     - 14,100
     - pass-7.rst
   * - pass-7
     - Tree and repair on pass-7's placement, every chain swapped (scratch, 3 threads)
     - -18.1
     - -41
     - -0.3 SS, +4.4 FF
     - 
     - 
     - 14,062
     - pass-7.rst
   * - pass-7
     - Global route and repair
     - -26.1
     - -167
     - -6.2 SS, -2.1 FF
     - 0
     - 
     - 14,316
     - pass-7.rst
   * - pass-7
     - Detailed route, extracted
     - -95.0
     - -1,430
     - -4.7 SS, -11.3 FF
     - 
     - 0
     - 14,316
     - pass-7.rst
   * - pass-7
     - ECO, extracted; kept by its guard
     - -84.4
     - -2,212
     - +15.0 SS, -5.1 FF
     - 
     - 0
     - 14,526
     - pass-7.rst
   * - pass-7
     - Clean `make signoff` of commit 74bf1e3 (ECO and sign-off of 3f68a66); SIGNOFF FAIL, 23 passed
     - -99.1 (sign-off)
     - -3,266 (sign-off, 81 endpoints)
     - func -5.1 FF, shift -5.1 FF (sign-off)
     - 0
     - 0
     - 14,526
     - pass-7.rst
   * - pass-7
     - ECO of commit fa17e7a (hold repair with setup margin) on pass-7's routed database, scratch folder, 6 threads, extracted
     - -41.1
     - -153
     - +13.5 SS, -9.1 FF
     - 
     - 0
     - 14,525
     - pass-7.rst
   * - pass-7
     - Final stage, views and sign-off of commit af82124 on the second ECO's database; SIGNOFF OPEN, 24 passed
     - -49.2 (sign-off)
     - -235 (sign-off, 13 endpoints)
     - func -9.1 FF, shift -9.1 FF (sign-off)
     - 0
     - 0
     - 14,525
     - pass-7.rst
   * - pass-8
     - Final stage's flavour step on pass-7's ECO database after the leakage step (scratch, 3 threads)
     - +0.6
     - 0
     - +2.2 FF
     - 
     - 
     - 14,525
     - pass-8.rst
   * - pass-8
     - Refinement on the first global route of pass-7's tree database, leaves with dummy loads balanced (scratch, 4 threads)
     - 
     - 
     - 
     - 
     - 
     - 
     - pass-8.rst
   * - pass-8
     - ECO with the placement estimate of new nets on pass-7's routed database (scratch, 4 threads), extracted; then the leakage and flavour steps
     - -54.8; +7.5 after the steps
     - -132; 0 after the steps
     - +9.6 SS, -2.3 FF; +1.7 after the steps
     - 
     - 
     - 14,515
     - pass-8.rst
   * - pass-8
     - Tree stage, 12 threads (commit 0100df9)
     - -13.1
     - -13
     - +6.6 SS, +0.1 FF
     - 
     - 
     - 14,088
     - pass-8.rst
   * - pass-8
     - Global route and repair
     - -35.4
     - -164
     - -1.0 SS, +0.5 FF
     - 0
     - 
     - 14,337
     - pass-8.rst
   * - pass-8
     - Detailed route, extracted
     - -78.5
     - -914
     - +6.6 SS, -9.3 FF
     - 
     - 0
     - 14,337
     - pass-8.rst
   * - pass-8
     - ECO with the estimate (commit 0100df9): stopped in setup repair, GRT-0703
     - 
     - 
     - 
     - 
     - 
     - 
     - pass-8.rst
   * - pass-8
     - ECO of commit 18dc226, extracted
     - -26.6
     - -101
     - +2.3 SS, -6.7 FF
     - 
     - 0
     - 14,537
     - pass-8.rst
   * - pass-8
     - Clean `make signoff` (tree stage to routing of 0100df9, ECO onward of 18dc226); final stage with the leakage and flavour steps; SIGNOFF FAIL, 24 passed, failed only on the pending rows of setup, hold and port registers, which it met
     - +15.3 (sign-off)
     - 0 (sign-off)
     - +2.3 SS and FF, both modes (sign-off)
     - 0
     - 0
     - 14,537
     - pass-8.rst
   * - pass-9
     - Tree trials on pass-8's placement: every delay chain to the delay cell with a fresh estimate (scratch, 4 and 7 threads)
     - -31.0 (7 threads)
     - 
     - -2.3 SS, +0.1 FF
     - 
     - 
     - 
     - pass-9.rst
   * - pass-9
     - Leakage step from LVT to RVT on pass-8's ECO database (scratch, 4 threads)
     - +15.3 to +4.5, +15.3 after the flavour step
     - 0
     - +5.4
     - 
     - 
     - 
     - pass-9.rst
   * - pass-9
     - Global route with M5 to M7 at 5% reduction, and detour buffers, on pass-8's databases (scratch, 3 and 4 threads)
     - -26.6 to -26.4 (detour buffers)
     - 
     - -6.7 to -6.8 FF
     - 0
     - 0 (detour buffers' route)
     - 
     - pass-9.rst
   * - pass-9
     - Tree stage, 12 threads (commit 4d110ee)
     - -31.0
     - -31
     - -2.3 SS, +0.1 FF
     - 
     - 
     - 14,071
     - pass-9.rst
   * - pass-9
     - Global route and repair (commit 31959f2)
     - -19.1
     - -49
     - +5.7 SS, -6.5 FF
     - 0
     - 
     - 14,288
     - pass-9.rst
   * - pass-9
     - Detailed route, extracted
     - -75.0
     - -625
     - -12.2 FF
     - 
     - 0
     - 14,288
     - pass-9.rst
   * - pass-9
     - ECO, extracted
     - -55.5
     - -882
     - +3.4 SS, -1.3 FF
     - 
     - 6
     - 14,487
     - pass-9.rst
   * - pass-9 run 1
     - Detour stage (commit 2580d6d): route of the touched nets stopped with DRT-1231, every wire routed again (210 violations, taken by the guard); final stage and sign-off: SIGNOFF FAIL, 23 passed
     - -12.2 (sign-off, 11 endpoints)
     - -54 (sign-off)
     - +9.4 FF (final stage)
     - 
     - 210 in the router; 3 markers and 1 short in the sign-off
     - 14,488
     - pass-9.rst
   * - pass-9 run 2
     - Detour stage (commit 8b11ea6): stopped, ECO database stands; final stage (commit 1a8b66f) and sign-off: SIGNOFF FAIL, 23 passed
     - -7.4 (sign-off, 8 endpoints at the FFT inputs)
     - -29 (sign-off)
     - +4.8 (sign-off)
     - 
     - 6
     - 14,487
     - pass-9.rst
   * - pass-9 run 3
     - Final stage (commit a05ef82, wires read before the SDC) on run 2's detour database, views and sign-off: SIGNOFF FAIL, 23 passed; with the new pending rows SIGNOFF PARTIAL, routing, LVS, slack and electrical open
     - -4.4 (sign-off, 1 endpoint)
     - -4 (sign-off)
     - +4.8 (sign-off)
     - 0
     - 6
     - 14,487
     - pass-9.rst
   * - pass-10 trials
     - Routes of the ECO's marker nets on pass-9's ECO database (scratch, 3 to 8 threads; seven trials)
     - 
     - 
     - 
     - 
     - 5 to 8 (t1, t5, t6); t3, t4, t7 stopped
     - 
     - pass-10.rst
   * - pass-10 run 3
     - Detour stage onward (commit cfc1e85) on pass-9's ECO database; SIGNOFF FAIL, 23 passed (electrical only on its stale slew row)
     - -4.4 (sign-off, 1 endpoint)
     - -4.4 (sign-off)
     - +4.8 FF (final stage)
     - 
     - 5 markers, 2 shorts (sign-off)
     - 
     - pass-10.rst
   * - pass-11 run 1
     - Full pass at 8 threads, synthesis to sign-off (commit 8da97b7 with the detour files of cfc1e85, new M5 grid): ECO rejected, detour stage stopped; SIGNOFF FAIL, 22 passed (hold FF -2.2 ps, port registers 80.4 ps at SS, 84 slew pins; routing and LVS clean)
     - +6.5 (sign-off)
     - 0 (sign-off)
     - -2.2 FF (sign-off)
     - 0
     - 0
     - 14,233
     - pass-11.rst
   * - pass-11 run 2
     - Detour stage onward at commit 40250f7 on run 1's ECO database: port clock trim, hold repair; sign-off found 13 buffers with undriven inputs (structure, equivalence, gate-level simulation failed); stopped after DRC
     - met (sign-off)
     - 
     - 
     - 
     - 0
     - 
     - pass-11.rst
   * - pass-11 run 3
     - Detour stage onward at commit a99114b on run 1's ECO database; SIGNOFF FAIL, 23 passed: one slew pin at SS (351 ps) and the stale rows of routing, LVS and setup; port registers 38.3 ps at SS; power windows fail (idle 17.1%, partial 50.0%)
     - +7.2 (sign-off)
     - 0 (sign-off)
     - +5.3 FF (sign-off)
     - 0
     - 0
     - 14,236
     - pass-11.rst
   * - pass-12
     - Full pass at 8 threads, synthesis to sign-off, after the 40 MHz pilot fix (layout at commit 104c98b, sign-off at 0b5587d, ECO repairs off): detour stage refused (router 1 violation, setup); SIGNOFF FAIL, 24 passed: clock pin slew at TT (70.9 ps), port registers 173.1 ps at SS, setup -51.5 ps, hold -7.3 ps FF, 145 slew pins; power windows fail (idle 15.8%, partial 49.8%)
     - -51.5 (sign-off)
     - -121 (sign-off)
     - -7.3 FF (sign-off)
     - 0
     - 0
     - 14,318
     - pass-12.rst
   * - pass-13
     - Detour stage in two passes, tried on pass-12's routed database at 8 threads (commit 7ebee7b and the trim of every late leaf after it): the clock pass stood (port registers -28.1/+50.8 ps of the mean, clock pin slew 54.9 ps at SS, router 0); the second pass's route of 1,835 nets had not converged; no final stage, no sign-off. A run from synthesis at ce87f9d repeated pass-12 up to the global route, and its route differed (setup -87.9 ps)
     - -200.9 (clock pass, extracted)
     - -17,481 (clock pass, extracted)
     - -42.8 (clock pass, extracted)
     - 0
     - not run
     - not measured
     - pass-13.rst
   * - pass-14
     - Detour stage with late clock gates advanced and hold by flavour first (commit 4c5892f), on the routed database of the run from synthesis at ce87f9d at 8 threads: the first pass stood (port registers -27.4/+56.1 ps, clock pin slew 55.0 ps, router 0); the second pass (279 cells, 774 nets, 157 hold buffers) was refused: router 40 violations in the FFT input after 24 iterations and one round again, hold -19.8 ps at FF, port registers +74.0 ps; no final stage, no sign-off
     - -51.9 (second pass, extracted, refused)
     - -663.1 (second pass, extracted, refused)
     - -19.8 (second pass, extracted, refused)
     - 0
     - not run
     - not measured
     - pass-14.rst
   * - pass-15
     - Run from synthesis at e0b865f on a new machine at 8 threads (router 0, setup -94.0 ps at SS), then two detour tries: eae9d4d (trim step from the delay cell's input, free sites around new cells) put the entry leaves on a slow BUFx12f net, first pass port registers +114.4 ps; bd02a1f (slow clock nets split first) first pass -28.2/+90.3 ps, clock pin slew 54.9 ps, router 0; both second passes stopped in their routes (2,480 and 2,563 violations); no final stage, no sign-off
     - -164.9 (first pass, extracted)
     - -12,127.2 (first pass, extracted)
     - -18.6 (first pass, extracted)
     - 0
     - not run
     - not measured
     - pass-15.rst
