ECO round with estimated wires on the edited clock nets
=======================================================

Run ``closure-rebuild`` rebuilt the base revision from an empty build folder with ``make route
VARIANT=base`` at commit ebf73dd, since the build cache of the earlier runs was gone. Run
``eco-estimate`` is ``make final VARIANT=base`` from that routed database with the ECO stage of
commit bcc03ef, which gives the clock nets made or changed by its clock edits an estimated wire
before timing repair. Figures come from the stage logs and reports in build/base/ (logs/,
reports/eco.txt, reports/eco_clock_skew.txt).

Rebuild from an empty build folder
----------------------------------

Every figure of run ``closure-rebuild`` up to detailed route equals run ``closure-pass``'s
(runs/base-closure.rst), so the routed database is taken to be the same one:

::

   cells 81630
   place: instances 87529
   cts: SS setup_ps 13.8 hold_ps 12.0
   grt: SS setup_ps -126.8 hold_ps -6.0
   grt: no overflow
   Number of violations = 21428, 2596, 1399, 44, 11, 11, 0
   route: 0 violations left

Synthesis took 2 minutes, floorplan and placement 10, the clock tree 5 and global route with its
repair 28 on four threads;
detailed route took 1 h 43 min on eight threads (30.9 GB peak), against 1 h 52 min in run
``closure-pass``.

Revision B was rebuilt beside it to global route (``make grt VARIANT=revb``). The detailed
placement after its clock tree mirrored 27,215 instances (27,216 in run ``revb-keepout-3`` and
27,217 in run ``revb-make``), and its global route ended with a third total (3,691,625 tracks,
1,096,014 used) but the slack of run ``revb-keepout-3``:

::

   cts: SS setup_ps 12.2 hold_ps 10.4
   grt: SS setup_ps -47.7 hold_ps 2.2
   grt: no overflow

The cause of the varying mirror count is still not found. Revision B was not routed further in
this run.

What changed in the ECO stage
-----------------------------

Run ``eco-rvt`` found that the nets feeding the BUFx2 skew stages kept the extraction of their old
pins, with no wire to the new ones, so hold repair saw staged registers up to 11 ps early
(runs/base-eco-rvt.rst). Three ways to time those nets were tried on the globally routed database
of this rebuild, with a placement estimate written as SPEF standing in for the extraction:

- ``est::estimate_parasitic_net`` on each edited net, in the ECO session: it crashed in
  ``computeAverageCutResistance`` while the estimator had no block, and with wire layers given
  it left the net with no wire at all (``Wire capacitance: 0.00``), since the estimator's database
  units are set only when a whole-design estimate or a repair command starts.
- A SPEF file holding only the edited nets, read over the extraction: ``read_spef`` drops the
  parasitics of every net that the file does not name (89,351 drivers unannotated).
- What the stage does now: a session of its own (flow/eco_clock_estimate.tcl) writes a placement
  estimate of the edited database, flow/spef_merge.py puts the edited and new clock nets of it
  into the routed extraction, and the merged file is read at each corner. It runs after the clock
  skew repair and again after the clock-pin slew repair, each time in under a minute.

With the edited nets estimated, the skew repair judges the leaves a second time against the same
bounds and stages those still below the window. The stage also records each register's clock
arrival as repaired and compares it with the closing extraction.

The first ``make final`` with the merge was stopped after its clock edits. The extraction counts in
PF and OHM and the estimate in FF and KOHM, and the merge had copied the estimate's numbers
unscaled:

::

   clock nets given an estimated wire: 294 new, 102 edited, their loads' mean late arrival 358.6 ps before and 10366.5 after

The merge now scales the estimate to the extraction's units, and the CI check of the merge uses
the two unit sets and fails on the unscaled script (runs/own-checks.rst). The stand-in test had
not shown this, because both of its files came from the estimator.

ECO round of run eco-estimate
-----------------------------

``make final VARIANT=base`` at commit bcc03ef (log build/base/logs/5_eco.log, eight threads):

::

   before   lane0 381.1-492.2 (111.1) lane1 373.8-448.4 (74.6) lane2 372.7-457.4 (84.7)
   after upsizing lane0 381.1-463.7 (82.6) lane1 373.8-447.0 (73.2) lane2 372.7-442.7 (70.0)
   clock nets given an estimated wire: 294 new, 102 edited, their loads' mean late arrival 358.6 ps before and 368.6 after
   after 294 stages (edited nets estimated)  lane0 428.7-476.8 (48.1) lane1 417.3-456.0 (38.7) lane2 414.1-458.1 (44.1)
   second pass: 37 stages
   after the second pass (edited nets estimated) lane0 428.7-476.8 (48.1) lane1 425.9-456.0 (30.1) lane2 418.6-458.1 (39.5)

The estimated wires made the loads of the edited and new clock nets 10.0 ps later on average,
the delay that the earlier rounds did not see. The second pass added 37 stages and narrowed lanes 1
and 2 by 8.6 and 4.6 ps. Lane 0 stays at 48.1 ps: its latest leaf (``clock_split_2``, 10
registers at 463.7 ps) is above the size that the skew repair dissolves (8), and no stage can
pull a leaf earlier. These spreads are the ECO session's, on estimated wires for the edited nets;
the routed figure is the own clock check's.

- Clock-pin slew: 5 leaf nets split (run ``eco-long``: 5).
- Design repair: 26 slew violations, 13 buffers, 3 cells resized.
- Setup repair: 57 endpoints, 45 cells resized (12 up, 33 to SLVT), 2 buffers, ending at +9.1 ps.
- Hold repair: 1,047 endpoints from -22.3 ps, 910 hold buffers (run ``eco-long``: 754 endpoints,
  688 buffers), ending at +10.0 ps against the 10 ps margin. More endpoints miss hold because
  the staged registers now read later.
- Cells legalized with the rest locked, largest move 15.7 um.
- 1,354 cells legalized with the rest locked (largest move 15.7 um); 2,445 nets touched, and
  every one of the 89,272 signal and clock wires routed again from the incremental global route.
- Detailed route: 21,339, 2,294, and after further iterations 1, 1, 1 and 0 violations, 1 h 25 min
  on eight threads, 38.9 GB peak (run ``eco-long``: 1 h 57 min, 35.8 GB).

::

   before SS setup_ps -86.2 hold_ps 8.4 TT setup_ps 171.8 hold_ps -3.3 FF setup_ps 285.6 hold_ps -15.6
   clock nets given an estimated wire: 338 new, 114 edited, their loads' mean late arrival 370.2 ps before and 371.8 after
   changed_cells 1354 nets_touched 2445 wires_destroyed 89272
   violations 0
   after SS setup_ps -13.2 hold_ps 10.8 TT setup_ps 214.9 hold_ps 6.7 FF setup_ps 299.2 hold_ps -0.1

How far the estimates were off
------------------------------

The stage now compares each register's clock arrival as its timing repair saw it with the
closing extraction:

::

   clock arrival routed minus as repaired, early (FF): 11756 registers, mean -2.9 ps, from -22.0 to 5.0 ps
     later by 5.0 ps early, 25.6 ps late: gen_lane[0].u_lane.u_mac.gen_pair[1].q_b_q[9]$_DFF_P_/CLK
     later by 4.6 ps early, 9.9 ps late: record_accepted$_SDFF_PN0_/CLK

At FF the routed clocks came 2.9 ps earlier than repair assumed on average, so the estimates are
on the safe side for hold on most registers, but they spread from 22 ps early to 5 ps late. The
ECO round's 10 ps hold margin covered all but one endpoint.

Threshold swaps, fill and GDS
-----------------------------

::

   eco_vt: before SS setup_ps -13.2 hold_ps 10.8 TT setup_ps 218.7 hold_ps 6.7 FF setup_ps 302.2 hold_ps -0.1
   setup swaps 7
   hold swaps 0
   after SS setup_ps 6.0 hold_ps 10.8 TT setup_ps 218.7 hold_ps 6.7 FF setup_ps 302.2 hold_ps -0.1
   final: 3 SLVT clock cells swapped to LVT

The seven setup swaps to SLVT sit on three front-end group registers. The one hold miss left is
again a scan hop with no cell between its flip-flops, in lane 2:

::

   gen_lane[2].u_lane.u_factor.history[0][41]$_DFF_P_/CLK        218.9
   gen_lane[2].u_lane.u_factor.history[0][41]$_DFF_P_/QN    36.8  255.7
   gen_lane[2].u_lane.u_recurrence.product_a[9]$_DFF_P_/SI   1.7  257.4
   capture clock 253.5, uncertainty 10.0, pessimism -12.6, library hold time 6.5
   slack (VIOLATED)                                                -0.1

Its two registers are clocked 34.6 ps apart at FF, from two different gated subtrees of lane 2.
The threshold-swap stage has no cell to swap on it.

Own checks on the final database
--------------------------------

``make own-checks VARIANT=base``: floorplan, Vt mix (SLVT 20.16%, no RVT cell needed) and SRAM
clock lead (71.6 ps least at FF) pass. Register skew within a lane:

======  ===================  ========================  =====
Corner  eco-rvt (0 / 1 / 2)  eco-estimate (0 / 1 / 2)  Limit
======  ===================  ========================  =====
SS      52.5 / 36.5 / 31.3   52.5 / 29.3 / 31.5        30
TT      34.6 / 29.3 / 23.9   34.6 / 26.3 / 24.0        30
FF      26.8 / 24.6 / 19.7   25.8 / 24.6 / 19.7        30
======  ===================  ========================  =====

Lane 1 now passes at every corner. Lane 0 is unchanged at 52.5 ps at SS: its latest leaf
(``clock_split_2``, 10 registers) is too large for the skew repair to dissolve, and staging can
only delay leaves. Lane 2 stays 1.5 ps over at SS.

Sign-off
--------

``signoff run signoff/fmm_engine.toml --record -j 8 --out build/signoff/base`` on the final
database at commit 92e4378 (53 minutes):

::

   PASS lock, size, structure, placement, design, crossings, grid, equiv, lvs, coverage, bench,
        parasitics, electrical, corners, macros, gatesim, exceptions, clocks, constrained, sdc,
        power, drc, mutants, ir, goals
   OPEN  slack        40 of 42 items passed
           fail hold/func/FF: -8.1e-05 ns (at least 0), gen_lane[2].u_lane.u_factor.history[0][41]$_DFF_P_/QN to gen_lane[2].u_lane.u_recurrence.product_a[9]$_DFF_P_/SI; 1 of 24881 endpoints miss
           fail hold/shift/FF: -8.1e-05 ns (at least 0), same path; 1 of 24867 endpoints miss
   SIGNOFF OPEN fmm_engine-base (not signed off): 27 passed; open: slack

Setup +5.992 ps at SS, slew 0.2967 ns worst at SS (limit 0.32), capacitance 17.46 fF, clock-pin
slew 47.6 ps at TT, port skew 45.4 ps on clk_core at SS, IR drop 1.3337% on VDD and 1.2729% on
VSS, power 86.7 mW at TT, 625,702 um of wire. ``make scan-sim`` (16 chains, 11,736 flops, 1,538
shift cycles), ``make four-state`` (9 control outputs) and ``make views`` pass on the same
database.

=========================  ====================  ====================
Figure                     eco-rvt               eco-estimate
=========================  ====================  ====================
Hold at FF                 -1.061 ps, 1 end      -0.081 ps, 1 end
Setup at SS                +5.0 ps               +6.0 ps
Hold buffers in the ECO    688                   910
Lane skew at SS            52.5 / 36.5 / 31.3    52.5 / 29.3 / 31.5
Verdict                    SIGNOFF OPEN          SIGNOFF OPEN
=========================  ====================  ====================

Next: a hold margin for scan hops between different gated subtrees that covers the estimates'
spread, or a delay cell on such hops placed by the ECO round itself, and a rule for lane 0's late
leaf. Each costs another ECO round and sign-off.
