ECO round with split clock leaves, and hold swaps after it
==========================================================

Run ``eco-split``: the base revision from its routed database (5_route of run ``closure-pass``)
through the ECO stage of commit 2f1087d, the threshold-swap stage of commit 08fa1d3 and ``make
final VARIANT=base``, then ``signoff run signoff/fmm_engine.toml --record -j 8 --out
build/signoff/base`` on the final database and the own checks (``make own-checks``, ``make
scan-sim``, ``make four-state``). The figures come from build/base/reports/eco.txt,
eco_clock_slew.txt, eco_vt.txt, own_checks.txt, the logs named below and the sign-off run's
report; they are copied here because the build folder is not committed.

What changed against run eco-route
----------------------------------

- Clock-pin slew. flow/clock_slew_eco.tcl, new, reads the slew at every register clock pin at TT
  after the clock skew repair and splits each leaf net over 52 ps in two across its longer side.
  The driver keeps one half and a copy of it takes the other, and each is placed at its half's
  centre. On the final database of run eco-route it picked exactly the four nets that sign-off
  failed (62.9 to 73.1 ps).
- Slew. Design repair in the ECO stage keeps a 10% slew margin, since two single-load nets came
  out 2.6% over the limit after the reroute.
- Skew stages. Staged leaves of run eco-route moved 20 to 21 ps a BUFx2 stage once routed (for
  example a loop_clk leaf of lane 1 from 373.8 to 452.3 ps with four stages), against 17.5 ps
  planned, so the plan now counts 20 ps a stage. Unstaged leaves under the same gates came out
  5 to 12 ps early, because the BUFx2 inputs that replaced leaf buffers on their parents' nets
  are lighter loads. The plan does not model that.

ECO stage
---------

``make eco VARIANT=base`` (log build/base/logs/5_eco.log, eight threads):

::

   before SS setup_ps -86.2 hold_ps 8.4 TT setup_ps 171.8 hold_ps -3.3 FF setup_ps 285.6 hold_ps -15.6
   changed_cells 1061 nets_touched 1893 wires_destroyed 89272
   violations 0
   after SS setup_ps -8.6 hold_ps -3.2 TT setup_ps 199.9 hold_ps -1.7 FF setup_ps 298.8 hold_ps -4.2

- Clock repair: 19 leaf buffers resized and 294 BUFx2 stages (333 at 17.5 ps a stage).
- Leaf split (eco_clock_slew.txt): 11,756 register clock pins judged at TT, five nets split.

  ::

     clknet_3_0_0_gen_lane\[0\].u_lane.record_a_clk 62.9 ps: 16 pins over 27.3 x 21.3 um, 8 moved to clock_slew_eco_0
     clknet_2_0_0_gen_lane\[0\].u_lane.u_mac.gen_pair\[1\].pair_clk 65.8 ps: 12 pins over 22.1 x 19.7 um, 6 moved to clock_slew_eco_1
     clknet_4_5__leaf_gen_lane\[2\].u_lane.u_factor.pipe_clk 53.8 ps: 8 pins over 5.3 x 1.9 um, 4 moved to clock_slew_eco_2
     clknet_3_1_0_clk_fabric_regs 66.7 ps: 12 pins over 8.0 x 2.7 um, 6 moved to clock_slew_eco_3
     clknet_3_3_0_clk_fabric_regs 72.7 ps: 7 pins over 5.0 x 2.2 um, 4 moved to clock_slew_eco_4

- Design repair: ``Found 26 slew violations``, ``Inserted 13 buffers in 26 nets``, 3 resized.
- Setup repair: 62 endpoints, 48 cells resized (12 up, 36 to SLVT) and 2 buffers.
- Hold repair: 759 endpoints from -28.8 ps, ending 2.7 ps short of the 10 ps margin
  (RSZ-0064).
- 1,061 cells legalized with the rest locked (largest move 15.7 um).
- Detailed route: 14,383, 2,445, 1,401, then 11 and 0 violations in seven iterations, 2 h 1 min
  on eight threads, 35.1 GB peak, 626,995 um of wire after the second iteration.

Threshold swaps
---------------

The threshold-swap stage gained a hold pass in this run: SLVT cells on hold-failing paths go
back to LVT, kept only when the endpoint's hold slack rises and the worst setup at SS stays at or
above 3 ps. RVT cells have no abstract in this flow, so LVT is the slowest flavour available.

::

   before SS setup_ps -8.6 hold_ps -3.2 TT setup_ps 199.7 hold_ps -1.7 FF setup_ps 298.1 hold_ps -4.2
   swap _088112_ XOR2x2_ASAP7_75t_L -> XOR2x2_ASAP7_75t_SL endpoint u_front_end.group_first_q[21]$_SDFF_PP0_/D setup_ps -8.6 -> -2.2
   swap _088457_ OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL endpoint u_front_end.group_first_q[21]$_SDFF_PP0_/D setup_ps -2.2 -> 3.2
   hold swap _078237_ INVx1_ASAP7_75t_SL -> INVx1_ASAP7_75t_L endpoint gen_lane[0].u_lane.record_a[57]$_DFF_P_/D SS hold_ps -3.2 -> -0.8
   ...
   hold swaps 14
   after SS setup_ps 3.2 hold_ps -0.8 TT setup_ps 199.7 hold_ps 0.3 FF setup_ps 298.1 hold_ps -2.8

Every hold miss left is on lane 0's record registers, from ``rec_data`` through one HB4xp67 and
one inverter, both already LVT:

::

   rec_data[63]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      34.6  230.5
   hold8230/Y (HB4xp67_ASAP7_75t_L)                  31.5  262.0
   _078231_/Y (INVx1_ASAP7_75t_L)                    13.3  275.3
   gen_lane[0].u_lane.record_a[63]$_DFF_P_/D          2.2  277.5
   slack (VIOLATED)                                        -2.8

A smaller inverter of the same width (INVxp67) was considered and rejected: its input pin lacks
the stubs of INVx1's, and the router's access point on ``_078231_/A`` lies on one of them
(0.045, 0.045 um), so the swap would open the routed connection.

Why lane 0 came out late
------------------------

The split leaves of lane 0 are the latest registers of the lane (leaf arrivals at SS, read on the
final extraction):

::

   clkbuf_3_0_0_gen_lane[0].u_lane.record_a_clk   493.8-498.5 ps (eco-route 455.3-457.8)
   clock_slew_eco_0                               487.2-489.0 ps (new)
   clock_slew_eco_1                               486.3-488.2 ps (new)
   clkbuf_2_0_0 ... gen_pair[1].pair_clk          482.5-482.7 ps (eco-route 426.0-446.4)
   clkbuf_leaf_72_clk_core_regs (earliest)        424.2 ps

Both leaves sat behind two BUFx2 skew stages, and the copy was fed from the last stage beside the
driver, so one BUFx2 drove two leaf buffers and the wires to both halves. Both halves came out 30
to 40 ps later than the plan. The record registers' capture clock is that late one, which is also
where the hold misses are: hold repair timed the split nets without their wires, so it did not
see the delay.

Sign-off
--------

``signoff run signoff/fmm_engine.toml --record -j 8 --out build/signoff/base``, 68 minutes (the
ECO round of the next attempt ran beside it):

::

   PASS lock, size, structure, placement, design, crossings, grid, lvs, parasitics, corners, equiv,
        bench, exceptions, constrained, sdc, macros, coverage, routing, power, gatesim, drc, ir,
        mutants, rtl, goals
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 4 pins over; worst place6056/A 0.3462 ns (at most 0.32), u_tbus.data_stage[242]$_DFF_P_/D 0.3271 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst place6056/A 0.3369 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst place6056/A 0.3324 ns (at most 0.32)
   FAIL  slack        38 of 42 items passed
           fail hold/func/SS: -0.000778 ns (at least 0), rec_data[57]$_DFF_P_/QN to gen_lane[0].u_lane.record_a[57]$_DFF_P_/D; 2 of 24881 endpoints miss
           fail hold/func/FF: -0.002772 ns (at least 0), rec_data[63]$_DFF_P_/QN to gen_lane[0].u_lane.record_a[63]$_DFF_P_/D; 11 of 24881 endpoints miss
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row fmm_engine:clocks: remove the row
   SIGNOFF FAIL fmm_engine-base (not signed off): 25 passed; failed: slack, clocks; open: electrical

The same hold misses show in shift mode. Clock-pin slew at TT passes at 47.4 ps, so the split
fixed what it was for, and the clocks row is removed. Port-register skew is 51.5 ps on clk_core
at SS (limit 62.5; 35.5 in run eco-route). Mutants: 30 of 30 and 20 of 20 caught with the three
bench runs added in commit 82af5e4 (27 of 30 and 18 of 20 by the bench alone). IR drop 1.3331%
on VDD and 1.2729% on VSS, power 86.7 mW at TT.

The slew misses are single-load nets from BUFx10 wire buffers that earlier repair placed about
150 um from their loads (``wire1491`` at x 3.1 um driving ``place6056`` at x 148.3 um, 40.8 fF of
wire). Design repair in the ECO stage ran with a 10% margin on the extraction before the reroute,
where these nets were below it, and the reroute then set their slew.

Results
-------

=========================  ==============================  ==============================
Figure                     eco-route                       eco-split
=========================  ==============================  ==============================
Setup at SS                +3.5 ps                         +3.2 ps (threshold-swap report)
Hold at FF / TT / SS       +0.5 / +5.4 / +15.1 ps          -2.8 / +0.3 / -0.8 ps
Lane skew SS               44.3 / 33.6 / 32.9 ps           68.6 / 35.1 / 31.3 ps
Lane skew TT               33.4 / 27.0 / 24.6 ps           45.5 / 28.3 / 24.2 ps
Lane skew FF               27.8 / 23.4 / 19.7 ps           33.8 / 23.9 / 19.6 ps
SRAM lead at FF            70.3 ps                         70.8 ps
SLVT share                 20.20%                          20.21%
=========================  ==============================  ==============================

Scan shift (16 chains, 11,736 flops, 1,538 shift cycles) and four-state (9 control outputs)
pass on this run's netlist; the Vt mix and floorplan checks pass.

Next
----

- The copy of a split leaf must be fed like its driver: through its own chain of as many skew
  stages, from the net that feeds the first of them, so that each stage drives one leaf buffer as
  the plan assumed. flow/clock_slew_eco.tcl does that from commit 99fd0c9.
- Design repair in the ECO stage leaves no wire longer than 100 um from commit 99fd0c9.

Run eco-wire
------------

``make eco VARIANT=base`` with the flow of commit 99fd0c9, from the same routed database. Design
repair inserted 600 buffers on 598 nets for the wire limit, 1,687 cells were legalized, and the
route reached 0 violations. Its closing figures on its own extraction
(build/base/reports/eco.txt) are far worse than run eco-split's:

::

   changed_cells 1687 nets_touched 3138 wires_destroyed 89272
   violations 0
   after SS setup_ps -66.1 hold_ps -18.5 TT setup_ps 65.4 hold_ps -17.4 FF setup_ps 143.2 hold_ps -21.2

Setup at TT fell from +199.9 to +65.4 ps and at FF from +298.8 to +143.2 ps, which points at a
change that slows many paths rather than at the split leaves alone. The cause was not analysed,
and the threshold-swap stage, final and sign-off were not run on this database.
- Hold repair still times an edited clock net without its wires, which the 10 ps margin is meant
  to cover.
