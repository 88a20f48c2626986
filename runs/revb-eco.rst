Revision B detailed route and ECO round
=======================================

Run ``revb-eco`` is ``make route VARIANT=revb`` from the cached global-route database of run
``revb-grt`` (its stamps matched the committed scripts, so make started at detailed route), then
``make final VARIANT=revb``, both started at commit b1354e0. The flow's scripts are those of commit 1d934a7,
with which run ``eco-cross`` closed the base. The layout checks of the sign-off command then ran
on the final database with ``--only``, so this is no sign-off run. Figures come from the stage
logs in build/revb/logs/ and from the run's report.

Detailed route and ECO round
----------------------------

Detailed route took 2 h 9 min on eight threads (29.8 GB peak) and ended with 0 violations and
631,991 um of wire. The ECO round:

::

   eco: before SS setup_ps -49.3 hold_ps 1.0 TT setup_ps 222.1 hold_ps -11.3 FF setup_ps 304.9 hold_ps -25.5
   endpoints below 20 ps: 1195 across leaves, 8622 others set aside
   worst hold across leaves after: SS 39.0 ps TT 28.3 ps FF 19.6 ps
   after hold repair SS setup_ps 8.5 hold_ps 10.2 TT setup_ps 200.7 hold_ps 19.0 FF setup_ps 267.8 hold_ps 10.6
   changed_cells 3026 nets_touched 5600 wires_destroyed 87437
   violations 0
   after SS setup_ps 5.6 hold_ps -1.6 TT setup_ps 199.2 hold_ps 10.3 FF setup_ps 265.9 hold_ps 5.7
   eco_vt: hold at SS still -1.6 ps after 0 swaps

The clock edits put in 382 skew stages and split 20 leaf nets for clock-pin slew, most of them
lane 0 recurrence entries at the corner where the second particle buffer meets lane 0's
south-west bank (runs/revb-grt-corner.rst). Hold repair inserted 1,272 buffers to 10 ps and
1,221 more to 20 ps across leaf nets (the last pass stopped at 19.6 ps, RSZ-0064). The route of
the ECO round went from 23,465 violations through 3,127, 1,936, 79, 21, 5 and 5 to 0 in 2 h 6 min
(38.8 GB peak, 631,168 um). The threshold-swap stage found no setup miss to swap and no cell to
swap on the hold miss.

Layout checks
-------------

``signoff run signoff/fmm_engine_revb.toml --only lock,design,size,structure,frozen,placement,
macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,goals,equiv,crossings -j 11 --out build/signoff/revb-layout``. The bench, coverage,
mutants, gate-level bench and RTL match were left out to save an hour. Four checks fail:

::

   FAIL  electrical   11 of 13 items passed, 252 s
           fail slew/func/SS: 1 pins over; worst _143192_/A 0.3519 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed, 255 s
           fail hold/func/SS: -0.00162 ns (at least 0), gen_lane[0].u_lane.u_bank_ctrl.gen_bank[3].u_bank.u_macro/rd_out[20] to gen_lane[0].u_lane.exp_rdata[20]$_DFF_P_/D; 1 of 24881 endpoints miss, by 0.00162 ns in all
   FAIL  clocks       14 of 16 items passed, 763 s
           fail slew/func/TT: 62.331 ps (at most 60), u_regs.phase_address[7]$_DFF_P_/CLK; 7 of 11742 pins over
   FAIL  routing      5 of 6 items passed, 819 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _004784_ and scan_enable_3_12_out at 86.895 116.239 um

- The hold miss is an SRAM read into lane 0's response register. The SRAM is clocked at 229 ps
  at SS and its typical-only read takes 196 ps at every corner, while the register's clock comes
  at 508 ps through four delay stages that the skew repair put on its branch
  (``clock_skew_eco_10``, ``_11``, ``_12`` and ``_318``). The check was repaired to 10.2 ps and
  lost 11.8 ps once routed. The cross-leaf pass, which repairs to 20 ps, finds the launching clock
  net at the startpoint cell's ``CLK`` pin. The SRAM's clock pin is ``clk``, so the pass found
  no launching net and left this check at the 10 ps margin. An SRAM launch should count as one
  from another clock net.
- The slew miss is the wire from ``gen_lane[2].u_lane.exp_rdata[51]`` (an SDFHx1, whose output
  also feeds the next scan flop) to the inverter ``_143192_``.

- Clock-pin slew at TT exceeds 60 ps on 7 pins of a fabric-clock leaf (``u_regs.phase_address``),
  which the ECO stage's slew split, judged on its own estimate, did not take up.
- The routing check finds one corner-spacing marker on M3 that the detailed router's own count
  (0 violations) does not include.

All four need new cells or wires, so they wait for another ECO round. Setup at SS passes
(+5.602 ps). Grid, DRC (71 of 351 windows drawn), LVS, frozen pins, equivalence, crossings and
the other checks of the run pass. The goal check reports the two bench throughput goals as not
measured, since the bench was left out, and passes the outline goal (33,604 um2 against
33,604.5). The run ends ``SIGNOFF FAIL fmm_engine-revb (not signed off): 19 passed; failed:
routing, slack, clocks, electrical, goals``.

===========================  ======================  ======================
Figure                       base, run eco-cross     revision B, revb-eco
===========================  ======================  ======================
Setup, func, SS              +3.391 ps               +5.602 ps
Hold, worst                  +7.645 ps (FF)          -1.62 ps (SS)
IR drop VDD / VSS            1.3399% / 1.2807%       1.124% / 1.3404%
Power at TT                  86.76 mW                87.03 mW
Cell area                    12,499 um2              12,362 um2
Wire                         626,512 um              631,168 um
Die                          35,704 um2              33,604 um2
===========================  ======================  ======================

``make scan-sim VARIANT=revb`` (16 chains, 11,736 flops, 1,538 shift cycles) and ``make
four-state VARIANT=revb`` pass. ``make views VARIANT=revb`` wrote every view.

Own checks
----------

``make own-checks VARIANT=revb`` passes every check except skew within a lane. The pin check
shows 0 of 277 south pins moved, west and east unmoved, and the 10 north pins 7.920 um lower in
the base's order and x. The Vt mix is 19.86% SLVT of 93,736 instances, with no RVT cell and every
flip-flop and clock-tree cell LVT. Lane skew at SS reads 112.7 / 35.7 / 31.4 ps (lanes 0 / 1 / 2),
at TT 81.9 / 26.5 / 23.3 and at FF 65.8 / 22.8 / 18.9, against 30. Lane 0's registers around the
closed corner are the ones that the slew splits serve.

The four items were closed afterwards by the last-repairs stage (run ``revb-fix``, run 6,
runs/revb-fix.rst); the whole sign-off run on the final database built from it is run
``revb-signoff`` (runs/revb-signoff.rst).
