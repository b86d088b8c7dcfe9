.. ------------------------------------------------------------------
.. eco-r1.rst  ECO trials on the routed database of run r1
.. ------------------------------------------------------------------

=======================================
Run eco-r1: the ECO on r1's routed data
=======================================

Run r1's ECO made hold and clock slew worse than its routed database
(runs/pass-4.rst, section 4). The ECO stage of commit 5849656 keeps clock
nets out of the rerouted neighbours and keeps the routed database unless
the ECO's result is no worse. Both trials below ran `flow/eco.tcl` alone on
a copy of r1's `7_route.odb` and `7_route.spef`, in a build folder of their
own, beside other flow runs.

1. Trial 1: touched nets and their neighbours
=============================================

The ECO of commit 5849656 (four threads, 51 minutes) repaired slew on 115
nets, inserted 397 hold buffers in `func` and 2 in `shift`, and rerouted
12,652 nets, 12,645 of them beside new or moved cells. The detailed route
ended with one marker. Its guard then rejected the result:

.. code-block:: text

   ECO figures: setup -157.6 to -156.1, hold -26.8 to -183.9, clock pin slew 127.2 to 570.2
   ECO: the ECO's result is worse (...); the routed database stands

The worst hold path (FF) ends at `u_symbol_store/stream_data[4]_reg`,
whose clock leaf `clknet_leaf_4_u_symbol_store/_2264_` (20 sinks) showed
565.7 ps of slew and 188.1 ps of wire delay at the flop. The same leaf in
r1's own ECO database, compared with its routed one, had grown from
10.1 fF and 2.3 kohm in all to 40.1 fF and 9.1 kohm in the extracted
parasitics. The net is a clock net and was kept out of the neighbours, so
the detailed router ripped it up and rerouted it while it repaired the
12,652 open nets around it.

2. Trial 2: every net routed again from the guides
==================================================

The ECO of commit 70b7c29 destroys every signal and clock wire after the
incremental global route and runs the full detailed route from the
updated guides, as the route stage does. At eight threads it took 75
minutes, beside a detailed route and a global route of other runs.

.. code-block:: text

   ECO: 105474 nets routed again
   [INFO DRT-0199]   Number of violations = 34434.      (first iteration)
   [INFO DRT-0199]   Number of violations = 1.          (24th iteration)
   ECO figures: setup -157.6 to -154.9, hold -26.8 to -2.3, clock pin slew 127.2 to 127.1

The table below compares the routed database with both trials, from the
flow's own extracted timing (eco_figures.txt in runs/eco-r1).

.. list-table:: r1's routed database and the two ECO trials
   :header-rows: 1

   * - Figure
     - Routed (r1)
     - Trial 1
     - Trial 2
   * - Setup WNS at SS
     - -157.6 ps
     - -156.1 ps
     - -154.9 ps
   * - Hold WNS, worst corner
     - -26.8 ps (FF)
     - -183.9 ps
     - -2.3 ps (FF), +4.7 ps at SS
   * - Worst clock pin slew
     - 127.2 ps
     - 570.2 ps
     - 127.1 ps
   * - Router markers
     - 1
     - 1
     - 1
   * - Result
     - 
     - rejected by the guard
     - kept

Hold ended 7.3 ps below the repair's 5 ps margin at FF after the full
route. Neither trial was judged by the sign-off command, and the flow's
own timing of both lacks the parasitics of four cloned gate clocks
(STA-1650 on `clonenet_*` nets, whose names keep a slash; the route stage
renames them after release 1.0). The release run uses the ECO of trial 2.
