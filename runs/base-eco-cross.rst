ECO round with a wider hold margin across leaf clock nets
========================================================

Run ``eco-cross`` is ``make final VARIANT=base`` from the routed database of run
``closure-rebuild`` (runs/base-eco-estimate.rst) with the ECO stage of commit 1d934a7, which
repairs hold at register data pins launched from another clock net, or from an input, to a 20 ps
margin. Figures come from the stage logs and reports in build/base/ (logs/5_eco.log,
reports/eco.txt, reports/eco_vt.txt) and from the sessions named below.

Where run eco-estimate lost its hold slack
------------------------------------------

Run ``eco-estimate`` left one hold miss at FF (-0.081 ps, a lane 2 scan hop) after its ECO
round had repaired every endpoint to a 10 ps margin. To see which checks lose slack between the
repair and the routed result, three sessions were run outside make, none of which writes to the
build folder:

- a copy of the ECO stage of commit bcc03ef cut after its hold repair, on the same routed database
  and at the same eight threads, which wrote every endpoint's hold slack below 40 ps at SS, TT and
  FF and every register's clock arrival as repaired. It inserted the same 910 hold buffers as
  run ``eco-estimate``, so its state is the one that the route started from;
- a session on the final database of run ``eco-estimate`` (5_eco_vt.odb with 5_eco.spef at each
  corner), which wrote the same figures as routed. Its worst hold at FF, -0.081296 ps on the same
  hop, equals the sign-off's -8.1e-05 ns;
- a walk of each register's clock path in the final database, driver by driver up to the port.

Endpoint by endpoint, routed slack less repaired slack at FF:

========================================  =========  ==========  =============
Hold check                                Endpoints  Worst loss  0.1% lose more
========================================  =========  ==========  =============
Launch and capture on one leaf net        11,510     5.0 ps      2.6 ps
Launch on another leaf net, or an input   3,448      17.1 ps     15.6 ps
========================================  =========  ==========  =============

The losses across leaves come from whole subtrees. Every one of the 211 registers under the
staged leaf ``clkbuf_leaf_25_clk_core`` (lane 2's factor pipeline behind its clock gate) and the
270 under ``clkbuf_leaf_13_clk_core`` (lane 0's factor pipeline and the front-end group gate) was
clocked 10.4 to 22.0 ps earlier at FF once routed than the estimates had put it. A check inside
such a subtree moves with it; one that leaves it does not. The hop that missed, and the three
next-worst endpoints at FF (scan hops of 1.2, 1.7 and 1.7 ps), all cross two leaf nets.

Scan hops on one leaf net sit at 12 to 18 ps at FF by themselves (a clock-to-Q less the hold
time and uncertainty), so a wider margin on every scan hop would have buffered 8,750 of them; a
trial of that on the final database was stopped.

What changed in the ECO stage
-----------------------------

After the hold repair to 10 ps, a second pass repairs to 20 ps every register data pin (D or SI)
whose launch is a register on another clock net or an input. Every other endpoint below 20 ps is
set aside for that pass by a hold false path, removed after it; the stage counts the hold false
paths in the written constraints before, during and after the pass, and stops if the count is not
what it should be. The pass keeps the setup margin of the repair before it (8 ps). Tried on the
final database of run ``eco-estimate`` first, it put 1,017 buffers on 969 endpoints, brought their
worst hold at FF to +20.3 ps, left setup at SS at +6.0 ps, and the false paths came off.

ECO round of run eco-cross
--------------------------

``make final VARIANT=base`` at commit 1d934a7 (eight threads). The clock edits, design repair and
setup repair are those of run ``eco-estimate``, line for line, since their inputs did not change:
331 clock stages, 5 leaf nets split for clock-pin slew, 910 hold buffers on 1,047 endpoints to
10 ps. The new pass:

::

   Found 1185 endpoints with hold violations.
   final |       0 |    1167 |            0 |    +0.5% |  20.000 |   0.000 | gen_lane[1].u_lane.u_recurrence.history[1][1]$_DFF_P_/SI
   Inserted 1167 hold buffers.

The 2,077 hold buffers and the rest: 2,521 cells legalized with the others locked (largest move
15.7 um), 4,646 nets touched, and all 89,272 signal and clock wires routed again. Detailed route
went from 21,269 violations through 2,368, 1,380, 35, 2 and 2 to 0 in 1 h 27 min on eight threads,
38.6 GB peak, 626,512 um of wire (run ``eco-estimate``: 1 h 25 min, 38.9 GB, 625,702 um).

::

   endpoints below 20 ps: 1185 across leaves, 8509 others set aside
   worst hold across leaves before: SS 19.0 ps TT 15.5 ps FF 10.0 ps
   hold buffers across leaves: 1167
   worst hold across leaves after: SS 44.2 ps TT 29.6 ps FF 20.1 ps
   after hold repair SS setup_ps 9.1 hold_ps 31.4 TT setup_ps 213.7 hold_ps 17.8 FF setup_ps 293.0 hold_ps 10.0
   changed_cells 2521 nets_touched 4646 wires_destroyed 89272
   violations 0
   after SS setup_ps -6.6 hold_ps 27.1 TT setup_ps 215.2 hold_ps 15.6 FF setup_ps 297.7 hold_ps 7.6
   clock arrival routed minus as repaired, early (FF): 11756 registers, mean -3.0 ps, from -22.0 to 4.8 ps

The routed clocks moved against the estimates as in run ``eco-estimate`` (-22.0 to +4.8 ps),
and the worst hold at FF is now +7.6 ps, a scan hop across two leaves of lane 2 repaired to 20 ps
(``b_factor[7]`` to ``u_recurrence.limited[2]/SI``, which lost 12.7 ps in run ``eco-estimate``).
The next are a front-end register at +9.3 ps and two lane 1 scan hops on one leaf at +10.6 and
+10.8 ps.

Threshold swaps, fill and GDS
-----------------------------

::

   eco_vt: before SS setup_ps -6.6 hold_ps 27.1 TT setup_ps 219.0 hold_ps 15.6 FF setup_ps 300.7 hold_ps 7.6
   setup swaps 6
   hold swaps 0
   after SS setup_ps 3.4 hold_ps 27.1 TT setup_ps 219.0 hold_ps 15.6 FF setup_ps 300.7 hold_ps 7.6
   final: 3 SLVT clock cells swapped to LVT

The six swaps to SLVT sit on the front-end group registers, as in run ``eco-estimate``.

Own checks on the final database
--------------------------------

``make own-checks VARIANT=base`` (log build/base/reports/own_checks.txt): floorplan rules, Vt mix
(SLVT 19.91% of 95,302 instances, no RVT cell, every flip-flop and clock-tree cell LVT) and SRAM
clock lead (72.0 ps least at FF, the front end) pass. ``make scan-sim`` (16 chains, 11,736 flops,
1,538 shift cycles) and ``make four-state`` (9 control outputs) pass. Register skew within a lane:

======  ========================  =====================  =====
Corner  eco-estimate (0 / 1 / 2)  eco-cross (0 / 1 / 2)  Limit
======  ========================  =====================  =====
SS      52.5 / 29.3 / 31.5        52.4 / 27.1 / 32.6     30
TT      34.6 / 26.3 / 24.0        34.9 / 24.2 / 24.9     30
FF      25.8 / 24.6 / 19.7        26.5 / 22.7 / 20.6     30
======  ========================  =====================  =====

Lane skew stays open. A timing session on the final database (latest rising arrival of each lane
register, which is the slow corner's, and each register's clock path walked up to the port) shows
what binds lane 0. Its six latest registers, at 480.7 to 482.0 ps, are those that the clock-pin
slew repair moved to a leaf of their own (``clock_slew_eco_1``, a split of lane 0's pair clock);
they came out about 25 ps later at SS than that repair estimated (``later by ... 25.3 ps late``
above). Without them lane 0 still spreads 53.2 ps in that session, up to leaves of the factor
operand clock, so no single leaf binds it. The ECO stage's report named ``clock_split_2`` as
lane 0's latest leaf, but that was on estimated wires before the slew repair. These spreads are
the session's reading, not the own check's, which reads 52.4 ps.

Sign-off
--------

The first sign-off run on this database stopped at ``slack`` on the pending row of the hold miss
alone (``nothing fails under the pending row fmm_engine:slack: remove the row``; every timing item
passed). The row was removed, the lane skew row brought up to this run, and the whole run started
again. ``signoff run signoff/fmm_engine.toml --record -j 8 --out build/signoff/base`` on the final
database, with the flow of commit 1d934a7 (53 minutes):

::

   PASS lock, size, structure, design, crossings, placement, equiv, lvs, grid, electrical,
        parasitics, slack (42 of 42), corners, constrained, clocks, exceptions, sdc, coverage,
        macros, power, bench, ir, gatesim, routing, drc, mutants, rtl, goals
   SIGNOFF PASS fmm_engine-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ======================  =====================
Figure                             eco-estimate            eco-cross
=================================  ======================  =====================
Setup, func, SS                    +5.992 ps               +3.391 ps
Hold, func and shift, FF           -0.081 ps (1 endpoint)  +7.645 ps
Hold, TT / SS                      passes                  +15.605 / +27.052 ps
Slew, worst at SS (limit 320 ps)   296.7 ps                301.3 ps
Capacitance (limit 23.04 fF)       17.46 fF                17.67 fF
Clock-pin slew at TT (limit 60)    47.6 ps                 47.1 ps
Port skew clk_core / clk_fabric    45.4 / 33.7 ps          45.0 / 33.4 ps
IR drop VDD / VSS (limit 2%)       1.3337% / 1.2729%       1.3399% / 1.2807%
Power at TT, workload              86.7 mW                 86.76 mW
Wire                               625,702 um              626,512 um
=================================  ======================  =====================

The setup path at SS is a front-end group register (``select_pointer[8]`` to
``group_any_q[3]``), the hold path at FF the lane 2 scan hop named above. Coverage reads 99.822%
of lines and 99.749% of branches, and mutants 30 of 30 and 20 of 20 (the bench alone 90% of each,
which binds at a release). runs/signoff.csv is recorded from this run. ``make views VARIANT=base``
was run on the same final database afterwards.
