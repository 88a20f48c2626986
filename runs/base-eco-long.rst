ECO round with repeaters on the long through-bus wires
======================================================

Run ``eco-long``: the base revision from its routed database (5_route of run ``closure-pass``)
through ``make final VARIANT=base`` with the flow of commit 73825bc (ECO stage, threshold-swap
stage, fill and GDS), then ``signoff run signoff/fmm_engine.toml --record -j 8 --out
build/signoff/base`` at commit 5db1a84, whose flow stages from the floorplan of the base onward
are those of 73825bc (the later floorplan change is revision B's alone), and the own checks
(``make own-checks``, ``make scan-sim``, ``make four-state``). The figures come from
build/base/reports/eco.txt, eco_long_wires.txt, eco_vt.txt and own_checks.txt, the stage logs and
the sign-off report; they are copied here because the build folder is not committed.

Why run eco-wire came out worse
-------------------------------

Run eco-wire (the ECO stage of commit 99fd0c9) ended at -66.1 ps of setup at SS and -21.2 ps of
hold at FF on its own extraction. Its worst setup paths are through-bus inputs on which design
repair had cut each long wire every 100 um with BUFx2 SLVT buffers that then took 120 to 142 ps
each at SS:

::

   hold11707/Y (HB4xp67_ASAP7_75t_L)       83.8  1158.1
   wire1580/Y (BUFx10_ASAP7_75t_L)         37.1  1195.2
   wire11021/Y (BUFx2_ASAP7_75t_SL)       132.0  1327.2
   place6032/Y (BUFx3_ASAP7_75t_L)        130.8  1458.0
   wire10995/Y (BUFx2_ASAP7_75t_SL)       142.3  1600.3
   u_tbus.data_stage[121]$_DFF_P_/D        20.1  1620.4
   slack (VIOLATED)                               -66.1

The 600 buffers also lengthened the route: 663,191 um of wire after the last iteration against
626,734 um in run eco-split, with M7 at 16,300 um against 9,082. Clock nets took part of it. Traced
at SS on each run's own extraction, the same clock nets carry far more wire delay in run eco-wire:

====================================================  ==========  ==========
Wire delay at SS                                      eco-split   eco-wire
====================================================  ==========  ==========
clkbuf_4_9__f_clk_core_regs to clock_skew_eco_3       17.8 ps     55.2 ps
clkbuf_leaf_132_clk_core_regs to clock_split_2        3.5 ps      29.1 ps
clkbuf_leaf_58_clk_core to clock_skew_eco_9           4.9 ps      18.1 ps
====================================================  ==========  ==========

Leaves of lane 0 came out 30 to 50 ps later than in run eco-split with the same number of skew
stages, and the hold misses at FF (-21.2 ps, exp_rdata and record_a registers of lane 0) are
those late captures. The wire rule is therefore dropped. The four slew misses it was meant for
are single-load nets that design repair leaves whole because it judges wires by the layer
estimate, which rates them far below their extracted slew (net1491: 333.3 ps at SS on the
closure-pass extraction, limit 320). The ECO stage now puts one BUFx6f repeater halfway along
each single-load net over 100 um whose extracted slew at SS is above 256 ps (80% of the limit),
32 nets on this route, all of the through bus.

What changed against run eco-split
----------------------------------

- The copy of a split clock leaf is fed through its own chain of skew stages (commit 99fd0c9,
  first run in eco-wire).
- Long wires. flow/long_wire_eco.tcl, new, runs after design repair and puts one BUFx6f repeater
  halfway along each single-load net over 100 um whose extracted slew at SS is above 256 ps.
  The 100 um wire rule of design repair is gone.
- Nets made by the clock edits carry the capacitance of their half perimeter at the platform's
  clock wire estimate (0.1445 fF/um) through repair, and lose it before the closing extraction.
  A placement estimate of every net with the extraction read over it again was tried first: with
  the incremental global route open, setup repair then builds its trees from global routes and
  stops.

  ::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place5866/Y' and net 'net5866' at grid (51015, 88635): found route to 1 pins, expected 22

ECO stage
---------

``make eco VARIANT=base`` (log build/base/logs/5_eco.log, eight threads):

::

   before SS setup_ps -86.2 hold_ps 8.4 TT setup_ps 171.8 hold_ps -3.3 FF setup_ps 285.6 hold_ps -15.6
   new clock nets given a wire load: 301
   changed_cells 1095 nets_touched 1958 wires_destroyed 89272
   violations 0
   after SS setup_ps -3.2 hold_ps -7.9 TT setup_ps 195.7 hold_ps -13.9 FF setup_ps 300.5 hold_ps -17.0

- Clock repair: 294 BUFx2 stages, as in run eco-split. Its own closing estimate, with the edited
  nets unannotated, reads lane 0 415.0 to 460.5 ps (45.5), lane 1 406.1 to 446.5 (40.4) and lane 2
  401.9 to 444.4 (42.5) at SS.
- Leaf split: the same five nets as in run eco-split, the two of lane 0 each with one skew stage
  of its own.
- Design repair: ``Found 26 slew violations``, ``Inserted 13 buffers in 26 nets``.
- Long wires (eco_long_wires.txt): 32 single-load nets of 109 to 164 um, all of the through bus,
  from 257.0 to 333.3 ps at SS.

  ::

     net1491 145.1 um 333.3 ps to place6056/A, long_wire_eco_10619 at (75.7, 16.1)
     net1526 140.1 um 324.5 ps to place6047/A, long_wire_eco_10623 at (79.0, 15.4)
     net1313 159.5 um 323.6 ps to u_tbus.data_stage[228]$_DFF_P_/D, long_wire_eco_10605 at (154.6, 21.9)

- Setup repair: 62 endpoints, 48 cells resized (12 up, 36 to SLVT), 2 buffers.
- Hold repair: 754 endpoints from -28.5 ps, 688 hold buffers, ending at +10.0 ps against the
  10 ps margin.
- 1,095 cells legalized with the rest locked (largest move 15.7 um).
- Detailed route: 21,148, 2,378, 1,461, 52, 22, 13 and 0 violations, 1 h 57 min on eight
  threads, 35.8 GB peak, 625,446 um of wire.

The hold figures of the closing line disagree with a new session on the same database and
extraction: the threshold-swap stage, which reads exactly those files, starts from SS +8.1, TT
+1.6 and FF -2.8 ps, and sign-off agrees with it. The difference lies in the ECO session's state
after the route; its cause was not found.

Threshold swaps
---------------

::

   before SS setup_ps -3.2 hold_ps 8.1 TT setup_ps 194.7 hold_ps 1.6 FF setup_ps 299.1 hold_ps -2.8
   swap _086917_ OR3x1_ASAP7_75t_L -> OR3x1_ASAP7_75t_SL endpoint u_front_end.group_first_q[57]$_SDFF_PP0_/D setup_ps -3.2 -> 6.2
   hold swap _078265_ INVx1_ASAP7_75t_SL -> INVx1_ASAP7_75t_L endpoint gen_lane[0].u_lane.record_b[29]$_DFF_P_/D FF hold_ps -2.8 -> -2.0
   ...
   setup swaps 3, hold swaps 10
   after SS setup_ps 5.0 hold_ps 10.4 TT setup_ps 199.7 hold_ps 3.0 FF setup_ps 301.9 hold_ps -2.0

All 11 hold misses at FF end in lane 0 (read at FF alone on the final database and its
extraction). Eight run from ``rec_data`` to ``record_b`` through one HB4xp67 and one inverter,
both LVT now, two end in pair registers (``gen_pair[0].q_a_q[7]``, ``gen_pair[1].q_a_q[2]``) and
one on the scan input of ``u_mac.rounded_previous[20]``. Their capture clocks are lane 0's latest leaves:

::

   rec_data[29]$_DFF_P_/CLK                          191.7
   hold7841/Y (HB4xp67_ASAP7_75t_L)                  30.6  253.7
   _078265_/Y (INVx1_ASAP7_75t_L)                     6.2  259.9
   gen_lane[0].u_lane.record_b[29]$_DFF_P_/CLK      262.1
   slack (VIOLATED)                                        -2.0

INVxp33 has INVx1's outline, but like INVxp67 it lacks the input stubs. The router's preferred
access point on input A is at (0.027, 0.045) um on 4 of the 11 inverters of the threshold-swap
stage's hold path report, inside INVxp33's pin, and at (0.045, 0.045) on the other 7, outside it,
so a swap cannot reach every miss without new wires.

Sign-off
--------

``signoff run signoff/fmm_engine.toml --record -j 8 --out build/signoff/base``, about 62 minutes:

::

   PASS lock, size, structure, design, crossings, placement, equiv, lvs, parasitics, corners, grid,
        bench, coverage, exceptions, clocks, constrained, sdc, macros, power, gatesim, routing, drc,
        ir, mutants, rtl, goals
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row fmm_engine:electrical: remove the row
   OPEN  slack        40 of 42 items passed
           fail hold/func/FF: -0.002005 ns (at least 0), rec_data[29]$_DFF_P_/QN to gen_lane[0].u_lane.record_b[29]$_DFF_P_/D; 11 of 24881 endpoints miss, by 0.01035 ns in all
           fail hold/shift/FF: -0.002005 ns (at least 0), rec_data[29]$_DFF_P_/QN to gen_lane[0].u_lane.record_b[29]$_DFF_P_/D; 11 of 24867 endpoints miss, by 0.01035 ns in all
   SIGNOFF FAIL fmm_engine-base (not signed off): 26 passed; failed: electrical; open: slack

Slew passes at every corner in both modes (worst 0.3013 ns at SS on ``rec_data[66]``, limit
0.32), so the repeaters closed what they were for, and the electrical row is removed from
signoff/pending. Hold fails only at FF, by 2.0 ps on 11 endpoints; it passes at SS (+10.4 ps) and
TT (+3.0 ps). Setup passes at every corner (+5.0 ps at SS). Clock-pin slew at TT 47.0 ps, port
skew 45.4 ps on clk_core at SS (limit 62.5), IR drop 1.3479% on VDD and 1.2731% on VSS, power
86.7 mW at TT. Mutants 30 of 30 and 20 of 20 (27 and 18 by the bench alone).

Own checks
----------

``make own-checks`` on the final database, with its extraction read back: skew within a lane
52.5 / 36.5 / 31.3 ps at SS, 34.6 / 29.3 / 23.9 ps at TT and 26.8 / 24.6 / 19.7 ps at FF, against
30; SRAM lead at FF 71.1 ps at least; SLVT 20.21%, none in the clock tree or the flip-flops; the
floorplan rules pass. ``make scan-sim`` (16 chains, 11,736 flops, 1,538 shift cycles) and ``make
four-state`` (9 control outputs) pass.

Results
-------

=========================  ====================  ====================  ====================
Figure                     eco-route             eco-split             eco-long
=========================  ====================  ====================  ====================
Setup at SS                +3.5 ps               +3.2 ps               +5.0 ps
Hold at FF / TT / SS       +0.5 / +5.4 / +15.1   -2.8 / +0.3 / -0.8    -2.0 / +3.0 / +10.4
Slew, worst at SS          0.3284 ns (2 pins)    0.3462 ns (4 pins)    0.3013 ns, passes
Clock-pin slew at TT       73.1 ps               47.4 ps               47.0 ps
Lane skew SS               44.3 / 33.6 / 32.9    68.6 / 35.1 / 31.3    52.5 / 36.5 / 31.3
Lane skew TT               33.4 / 27.0 / 24.6    45.5 / 28.3 / 24.2    34.6 / 29.3 / 23.9
Lane skew FF               27.8 / 23.4 / 19.7    33.8 / 23.9 / 19.6    26.8 / 24.6 / 19.7
Wire after the ECO route   not recorded          626,734 um            625,446 um
=========================  ====================  ====================  ====================

Next
----

- Hold at FF: delay buffers on the few endpoints left, placed with the other cells locked, with
  only their nets routed again, as a stage after the threshold swaps. A first try from this
  run's threshold-swap database inserted 13 hold buffers for 15 endpoints below a 3 ps margin
  and moved no cell more than 1.5 um, but the detailed route of that incremental pass swept the
  whole design (31 GB, 552 violations at 40% of its first iteration), and two attempts were
  stopped by the kernel's memory limit while sign-off ran beside them. A third, alone beside
  CI, ended its first iteration after 29.7 minutes with 1,428 violations at 33.7 GB peak, and
  was stopped in its second for lack of time. The incremental pass therefore costs about as much
  as the ECO round's whole route. That stage is not committed.
- Lane skew: the plan of the clock repair must model the lighter BUFx2 loads that replace leaf
  buffers on shared nets, and lane 0's split leaves stay its latest.
