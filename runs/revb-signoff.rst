Revision B sign-off
===================

Run ``revb-signoff`` is ``make signoff VARIANT=revb`` at commit a59ccdb, on the final database
that ``make final VARIANT=revb`` wrote from the last-repairs database of run ``revb-fix``, run 6
(runs/revb-fix.rst): the threshold-swapped database of run ``revb-eco`` with one clock buffer, one
slew buffer and one hold buffer added and 74 nets routed again. The target ran the sign-off
command with ``--record`` (its figures are the revision B rows of runs/signoff.csv, committed in
a9f0aab), then ``make own-checks``, ``make scan-sim``, ``make four-state`` and ``make views``.
Figures come from build/signoff/revb/report.json and build/revb/logs/signoff.log.

Before it, the layout checks alone (``signoff run signoff/fmm_engine_revb.toml --only
lock,design,size,structure,frozen,placement,macros,grid,routing,power,ir,drc,lvs,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,equiv,crossings -j 11 --out
build/signoff/revb-layout3``) passed every hold, slew, clock-pin slew and routing item on the same
database and failed only on the four revision B rows of signoff/pending, under which nothing
failed any more, and on the two bench goals, which a run without the bench cannot measure. The
rows were removed (commit a59ccdb).

Sign-off command
----------------

::

   PASS  electrical   13 of 13 items passed, 182 s
   PASS  slack        42 of 42 items passed, 187 s
   PASS  frozen       4 of 4 items passed, 255 s
   PASS  lvs          7 of 7 items passed, 336 s
   PASS  equiv        6 of 6 items passed, 728 s
   PASS  bench        14 of 14 items passed, 1410 s
   PASS  clocks       16 of 16 items passed, 1472 s
   PASS  coverage     3 of 3 items passed, 1488 s
   PASS  drc          3 of 3 items passed, 1593 s
   PASS  routing      6 of 6 items passed, 1686 s
   PASS  mutants      2 of 2 items passed, 1761 s
   PASS  ir           2 of 2 items passed, 1767 s
   PASS  gatesim      20 of 20 items passed, 2165 s
   PASS  rtl          7 of 7 items passed, 2230 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fmm_engine-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(lines of the log; the other checks, lock, size, placement, structure, design, parasitics,
corners, crossings, grid, exceptions, constrained, sdc, macros and power, pass too.)

==============================  ===============================================================
Figure                          revb-signoff
==============================  ===============================================================
Setup, func, SS / TT / FF       +5.607 / +227.6 / +288.0 ps
Hold, func, SS / TT / FF        +1.210 / +10.137 / +5.766 ps (SS: lane 0's SRAM read
                                ``rd_out[25]`` into ``exp_rdata[25]``)
Shift mode, setup at SS         +498.0 ps
Slew, worst                     0.3066 ns at SS on ``wire1055/A`` (limit 0.32), 0 pins over
Capacitance, worst              18.24 fF at SS (limit 23.04)
Clock-pin slew at TT            51.224 ps (limit 60), 0 of 11,742 pins over
Port-register skew, SS          55.0 ps clk_core (limit 62.5), 16.8 ps clk_fabric (limit 125)
IR drop, VDD / VSS              1.124% / 1.3406% (limit 2%)
Power at TT                     87.03 mW (SRAMs from the specification's figures)
Routing                         0 router violations, 0 shorts, 0 opens, 631,076 um
DRC deck                        0 violations on 71 of the die's 351 windows
Equivalence with the base       11,742 of 11,742 registers and 432 of 432 outputs proved equal
                                to the base synthesized netlist (scan_en = 0)
Frozen base layout              ports, pin order and pins: 0 changes beyond the 10 north pins
Die area goal                   33,604 um2 (at most 33,604.5)
Coverage, lines / branches      99.822% / 99.749%
Mutants, every draw / control   30 of 30 / 20 of 20 (bench alone 90% / 90%)
==============================  ===============================================================

The hold item of run ``revb-eco`` (``exp_rdata[20]``, -1.62 ps) now reads above 1.21 ps; the
worst hold check at SS is its neighbour ``exp_rdata[25]`` on the same SRAM read, +1.21 ps, which
the last-repairs stage left as it was (it repairs only endpoints below 0 ps). The DRC deck's
stock markers (57,819 in 14 rules that stock blocks break too) are not judged by the command.

Own scripts
-----------

``make own-checks`` (build/revb/reports/own_checks.txt) passes the floorplan rules (utilization
54.99%), the threshold mix (SLVT 19.86%, no RVT, no SLVT in the clock tree or the flip-flops),
the SRAM clock lead at FF (68.5 ps least, at least 50), and the pin check (west, east and south
pins unmoved, north pins 7.920 um lower in the base's order and x). It fails on skew within a
lane, which stays open in signoff/pending:

=========  ========  ========  ========
Lane       SS        TT        FF
=========  ========  ========  ========
0          112.8 ps  81.9 ps   65.8 ps
1          35.8 ps   26.6 ps   22.9 ps
2          31.4 ps   23.3 ps   19.0 ps
=========  ========  ========  ========

against 30 ps, so the target, and with it ``make signoff VARIANT=revb``, exits with an error
after all its steps ran. ``make scan-sim`` passes (16 chains, 11,736 flops, 1,538 shift cycles on
the final netlist, every SRAM chip enable held low), and ``make four-state`` passes.
