Hold at FF: a routed hold stage, then RVT swaps
===============================================

Run ``eco-rvt``: the base revision from the ECO database of run ``eco-long`` (5_eco.odb and its
extraction, unchanged) through ``make final VARIANT=base`` with the flow of commit 203c8c9
(threshold-swap stage with RVT, fill and GDS), then ``signoff run signoff/fmm_engine.toml
--record -j 8 --out build/signoff/base`` at the same commit, and the own checks. Before it, a
routed hold stage was tried on run ``eco-long``'s threshold-swap database and failed; it is
recorded first. Figures come from build/base/reports/eco_vt.txt, the stage logs and the sign-off
report.

Routed hold stage
-----------------

Run ``eco-long`` left hold at FF 2.0 ps short on 11 lane 0 endpoints. The stage tried here reads
the threshold-swap database with the ECO round's extraction, inserts delay buffers with
``repair_timing -hold`` (3 ps margin), legalizes the new cells with every other cell locked,
destroys the wires of the nets whose pins changed, and routes incrementally. It ran alone, on
eight threads, through ``make`` with the stage wired in after the threshold swaps.

::

   [INFO RSZ-0046] Found 15 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO DRT-0199]   Number of violations = 1428.      (iteration 0, 22 min)
   [INFO DRT-0199]   Number of violations = 1413.      (iteration 1, 24 min, 34.4 GB peak)
   [ERROR DRT-1231] Pin gen_lane\[2\].u_lane.u_setup.product\[18\]$_DFF_P_/D does not have access point

The router swept the whole design in each iteration, hardly reduced the violations, and stopped
in its third iteration on a pin of a cell the stage had not touched. This is the failure that
the ECO round met with the same scheme and that made it route every net again: pin access is
computed afresh for the whole design, and kept wires reach access points that no longer exist.
Routing every net again here would cost the ECO round's two hours and move hold again by some
picoseconds, so the stage was dropped and is not committed.

RVT swaps
---------

The threshold-swap stage now moves a cell on a short hold path one flavour slower in two steps,
SLVT to LVT and then LVT to RVT. RVT is taken only for buffers, inverters and hold buffers of the
data path, whose RVT timing is already read for the port driver. Flip-flops and the clock tree
stay LVT. The kit's RVT abstracts differ from the LVT ones only in the threshold implant layer,
so no wire changes and the ECO round's extraction still holds. The stage reads the RVT abstracts
itself, the final stage adds RVT fillers when RVT cells are present, and the GDS and the layout
picture take the RVT library. The hold target of the stage rose from 1 to 2 ps.

::

   before SS setup_ps -3.2 hold_ps 8.1 TT setup_ps 194.7 hold_ps 1.6 FF setup_ps 299.1 hold_ps -2.8
   hold swap hold7841 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_R endpoint gen_lane[0].u_lane.record_b[29]$_DFF_P_/D TT hold_ps 1.8 -> 12.4
   hold swap _078265_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_R endpoint gen_lane[0].u_lane.record_b[29]$_DFF_P_/D FF hold_ps 4.0 -> 5.3
   hold swap _106157_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_R endpoint gen_lane[0].u_lane.u_mac.gen_pair[0].q_a_q[7]$_DFF_P_/D FF hold_ps -0.6 -> 1.0
   ...
   setup swaps 3, hold swaps 26
   after SS setup_ps 5.0 hold_ps 11.7 TT setup_ps 199.7 hold_ps 5.2 FF setup_ps 301.9 hold_ps -1.1

Ten of the eleven misses close: the eight ``record_b`` paths through their HB4xp67 (about 6 ps
each at FF) and the two pair registers through their inverters. The one left is a scan hop with
no cell between its flip-flops:

::

   gen_lane[0].u_lane.u_mac.capture[1]$_DFF_P_/CLK           223.2
   gen_lane[0].u_lane.u_mac.capture[1]$_DFF_P_/QN      36.5  259.7
   gen_lane[0].u_lane.u_mac.rounded_previous[20]$_DFF_P_/SI   0.9  260.6
   capture clock 256.9, uncertainty 10.0, pessimism -10.1, library hold time 4.9
   slack (VIOLATED)                                          -1.1

The launching register sits under the capture gate of lane 0's MAC and the capturing one under
its pipe gate. The ECO round's skew repair put three BUFx2 stages on the capture side
(``clock_skew_eco_10``, ``_115`` and ``_114``) and two on the launch side. No cell of the path can change without new wires: the flip-flops and
the tree must be LVT, and neither has a variant of the same outline.

Sign-off
--------

::

   PASS lock, size, structure, placement, design, lvs, parasitics, electrical, corners, equiv,
        crossings, grid, constrained, exceptions, clocks, sdc, coverage, bench, macros, power,
        routing, ir, gatesim, drc, mutants, goals
   OPEN  slack        40 of 42 items passed
           fail hold/func/FF: -0.001061 ns (at least 0), gen_lane[0].u_lane.u_mac.capture[1]$_DFF_P_/QN to gen_lane[0].u_lane.u_mac.rounded_previous[20]$_DFF_P_/SI; 1 of 24881 endpoints miss
           fail hold/shift/FF: -0.001061 ns (at least 0), same path; 1 of 24867 endpoints miss
   SIGNOFF OPEN fmm_engine-base (not signed off): 27 passed; open: slack

LVS and DRC pass with the RVT cells in the GDS. Hold passes at SS (+11.7 ps) and TT (+5.2 ps).
Setup +5.0 ps at SS, slew 0.3013 ns worst (limit 0.32), clock-pin slew 47.0 ps at TT, port skew
45.4 ps on clk_core at SS, IR drop 1.3479% on VDD and 1.2731% on VSS, power 86.7 mW at TT, all as
in run ``eco-long``. Mutants 30 of 30 and 20 of 20.

Results
-------

=========================  ====================  ====================
Figure                     eco-long              eco-rvt
=========================  ====================  ====================
Hold at FF                 -2.005 ps, 11 ends    -1.061 ps, 1 end
Hold at TT / SS            +3.0 / +10.4 ps       +5.2 / +11.7 ps
Setup at SS                +5.0 ps               +5.0 ps
Hold swaps (to RVT)        10 (0)                26 (15)
Verdict                    SIGNOFF FAIL          SIGNOFF OPEN
=========================  ====================  ====================

Why the ECO round left the hop
------------------------------

The ECO session was run again from run ``closure-pass``'s routed database up to its hold repair,
with a report on the hop at FF in place of the legalization and route (a scratch copy of the ECO
script, 6 minutes, 4.4 GB). Before its route the ECO round saw the hop at +10.9 ps, just above its
10 ps hold margin, so it put no delay cell there. After the route the capture clock came 11.1 ps
later:

=====================================================  ===============  ===============
Capture clock stage (FF, ps)                           ECO, pre-route   final, extracted
=====================================================  ===============  ===============
Source to clkbuf_3_3_0_clk_core                        125.1            124.5
clock_skew_eco_10 (BUFx2, new)                         11.8             14.2
clkbuf_leaf_58_clk_core                                19.2             18.5
clock_skew_eco_115 (BUFx2, new)                        16.1             21.2
u_pipe_gate ICG                                        10.8             11.1
clkbuf_0 of pipe_clk (drives the new stage)            16.2             17.2
clock_skew_eco_114 (BUFx2, new)                        13.1             16.3
two buffers to the leaf, and the pin                   33.7             33.9
Capture clock at the register                          245.8            256.9
Hold slack                                             +10.9            -1.1
=====================================================  ===============  ===============

The launch clock moved by less than 1 ps. The lateness sits at the three BUFx2 stages that the
ECO round's skew repair had added. A second probe printed the input pins: in the ECO session the
wire from each stage's driver to the stage's input reads 0.0 ps, and after the route it reads 2.0,
4.7 and 2.7 ps, with the input slew of ``clock_skew_eco_115`` rising from 19.7 to 22.5 ps.

::

   ECO, pre-route                                          final, extracted
   19.7    0.0  156.0 ^ clock_skew_eco_115/A               22.5    4.7  161.9 ^ clock_skew_eco_115/A
    8.7    0.0  125.1 ^ clock_skew_eco_10/A                10.5    2.0  126.5 ^ clock_skew_eco_10/A
   11.8    0.0  199.0 ^ clock_skew_eco_114/A               15.4    2.7  209.3 ^ clock_skew_eco_114/A

A stage's input joins a net that existed before the edit (``clknet_3_3_0_clk_core``, the leaf
net of ``clkbuf_leaf_58_clk_core``, the root net of ``pipe_clk``). Those nets keep the routed
extraction read at the start of the ECO round, which has no wire to the new pin, and the stage
stands up to 34 um from its driver (``clock_skew_eco_115`` at (96.4, 27.0) um, its driver at
(111.5, 45.9) um). The wire load that the ECO round gives its clock nets reaches only nets that
are new, so these 9.4 ps of wire delay stayed hidden from its hold repair. The same hidden wire
delays every staged leaf, which fits the lane skew record, where staged leaves moved 20 to 21 ps
a stage against a planned 20.

Next: the ECO round must time the old clock nets whose pins its clock edits changed with a
wire to each new pin, for example by dropping their stale extraction and estimating them as it
does the new nets, or by annotating the wire delay of the added branch. That changes the ECO
round, which then needs its two-hour route and a whole sign-off again.
