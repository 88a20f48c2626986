Base revision by make signoff, run ``base-access-retry``
========================================================

``make signoff VARIANT=base`` at commit 69f2d5f (the flow of commit 16a30b0; 69f2d5f changes only
the README), one command, on a build folder that held the results of synthesis to detailed route
of the same commit's flow (every stage's content stamp equal to what make computes at that
commit, so make redid none of them). The command started at 21:00 and its last step ended at
01:04 the next day. Every step ran to its end; the target's recipe then exits with 1 (make: "signoff
Error 1") because the own clock checks fail (below).

Synthesis to detailed route (the same flow, on this machine)
------------------------------------------------------------

========================  ==================================================================
Stage                     Result
========================  ==================================================================
synthesis                 82,625 cells
placement                 88,216 instances
clock tree                SS setup +7.9 ps, hold +7.0 ps
global route              no overflow; SS setup +4.8 ps, hold -0.2 ps
detailed route            0 violations, 1 h 28 min on twelve threads
========================  ==================================================================

The ECO round and the stages after it
-------------------------------------

========================  ==================================================================
Stage                     Result
========================  ==================================================================
ECO round                 342 clock stages, 1,313 hold buffers across leaves; 3,420 cells
                          changed, every wire routed again: 21,468, 2,129, 1,465, 23, 2, 2
                          and 0 violations, 1 h 24 min in the router, 40.4 GB peak; SS setup
                          +26.1 ps, hold -1.5 SS, -0.4 TT, -2.5 FF ps
threshold swap            26 swaps; hold at SS still -1.5 ps
clock skew stage          three runs through flow/access_retry.py (below); the third: 56 cells
                          changed, 409 cells beside them, 10 listed nets, 1,026 nets routed
                          again, 0 router markers; SS setup +34.9 ps, hold +4.3 SS, +4.4 TT,
                          -2.0 FF ps
last repairs              one hold buffer (pot_data[60] scan input, -2.0 ps at FF), 20 nets
                          routed again, 0 markers, 22 min; no hold endpoint below 0 ps, no pin
                          over its slew limit, no clock leaf over 60 ps at TT
setup stage               no swap; SS setup +37.0 ps, hold +4.3 SS, +4.4 TT, +0.7 FF ps
final                     3 SLVT clock cells swapped to LVT; database, GDS and
                          runs/base_final_access_retry.png (cells and SRAMs, flow/picture.py)
========================  ==================================================================

Pins without an access point
----------------------------

The clock skew stage ran three times under flow/access_retry.py:

::

  Error: eco_skew.tcl, 1584 DRT-1231
  access_retry: run 1 stopped with DRT-1231 at gen_lane\[2\].u_lane.u_mac.rounded_previous\[19\]$_DFF_P_/SE; its cell's nets are listed for the next run (build/base/logs/5_eco_skew.log.try1)
  Error: eco_skew.tcl, 1584 DRT-1231
  access_retry: run 2 stopped with DRT-1231 at gen_lane\[0\].u_lane.u_setup.gen_particle\[1\].xs_q\[3\]$_DFF_P_/D; its cell's nets are listed for the next run (build/base/logs/5_eco_skew.log.try2)
  access_retry: run 3 passed with 2 listed pins: gen_lane\[2\].u_lane.u_mac.rounded_previous\[19\]$_DFF_P_/SE gen_lane\[0\].u_lane.u_setup.gen_particle\[1\].xs_q\[3\]$_DFF_P_/D

Run 1 took 12 minutes and stopped in the router's first iteration (iteration 0); run 2 took 23
minutes and stopped in its third (iteration 2), after 3,266 and 128 markers in the first two; run
3 took 24 minutes. Whether the two pins' cells stand beside a cell that the stage changed was not
checked. The two listed cells gave 10 nets to route again. The last-repairs stage passed in its first run, with no pin listed. This is the
stage that stopped ``make signoff`` from a clean checkout of commit 00f6f31 with the same error.
How many runs a new layout needs is not known beyond this one: a third pin would have taken a
fourth run, and the driver stops after six.

Sign-off, run ``base-access-retry``
-----------------------------------

``signoff run signoff/fmm_engine.toml -j 15 --record --out build/signoff/base``, within the
command, 43 minutes with nothing else running::

  SIGNOFF PASS fmm_engine-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item passed: lock, size, structure, placement, design, crossings, grid, equiv, lvs,
parasitics, electrical, slack, corners, bench, macros, coverage, power, constrained, clocks,
exceptions, sdc, gatesim, drc, ir, routing, mutants, rtl and goals. ``--record`` rewrote the
base's rows of runs/signoff.csv.

Worst slacks (ps): setup +37.0 SS (``core_rst_n`` register to the output ``pot_valid``; the
worst register-to-register path +47.7, ``term_copy[11]`` to ``u_mac.product[47]`` in lane 0),
+153.2 TT, +217.3 FF; hold +4.3 SS, +4.4 TT, +0.7 FF (``record_b[65]`` to
``u_mac.gen_pair[1].q_b_q[11]`` in lane 0); shift setup +714.1 ps at SS. Electrical: slew
0.2955 ns at SS (limit 0.32), capacitance 16.7 fF at FF (limit 23.04). Clocks: clock-pin slew
47.6 ps at TT; port skew on clk_core 48.3, 48.1 and 49.5 ps at SS, TT and FF (the command's bar
is 62.5 ps; the specification's is 30 ps, below). IR drop 1.25% VDD and 1.27% VSS, power 86.56
mW at TT. Coverage 99.822% of lines and 99.747% of branches; mutants 30 of 30 and 20 of 20, 90.0%
of each by the bench alone. Wire length 596,270 um, 0 router violations, 0 DRC markers judged.

Own checks, scan shift, four-state, views
-----------------------------------------

``make own-checks VARIANT=base`` (build/base/reports/own_checks.txt) fails:

==========================  ================  ================  ================
Figure                      SS                TT                FF
==========================  ================  ================  ================
port registers, clk_core    48.3 ps, fail     48.1 ps, fail     49.5 ps, fail
port registers, clk_fabric  3.5 ps, pass      6.8 ps, pass      7.8 ps, pass
skew, lanes 0 / 1 / 2       80.4 / 35.4 /     61.0 / 38.5 /     59.6 / 41.1 /
                            34.5 ps, fail     39.5 ps, fail     43.0 ps, fail
clk_core insertion          379.6 to 517.0    275.2 to 377.8    215.9 to 308.5
                            (mean 454.1)      (mean 329.5)      (mean 258.8)
SRAM clock lead, least      -                 -                 99.9 ps, pass
==========================  ================  ================  ================

The worst port register is ``u_core_reset.delay_stage[0]`` at SS and
``gen_lane[0].u_lane.u_bank_ctrl.gen_bank[1].hold[2]`` at TT and FF (892 clk_core port
registers). The floorplan rules pass (10 of 10), and so does the threshold mix (20.28% SLVT, none
in the tree or the flip-flops, 94,944 instances with taps, fill and decap left out).

What the clock skew stage read (late rising arrival at SS, its own extraction): before its
edits lane 0 spread 70.6 ps and the port registers 156.6 ps; after its route lane 0 reads
464.6 to 550.0 ps (85.5), lane 1 35.2, lane 2 34.6 and the port registers 69.3 ps, with the
farthest port register at +50.3 ps from the mean (``u_core_reset.delay_stage[0]``). The late
end is leaf ``clkbuf_leaf_132_clk_core_regs`` (528 to 535 ps, two lane 0 registers and ten port
registers), with ``clock_split_0``, ``clkbuf_leaf_133`` and ``clkbuf_leaf_66`` near it; the stage
kept each of them because the lane's window and the port window disagree there ("its lanes'
windows disagree, kept"). The stage's own estimate after its edits had read lane 0 at 78.6 ps
and the port registers at 79.6 ps. These leaves were not examined further in this run.

Scan shift on the final netlist passes (16 chains, 11,741 flops, 1,540 shift cycles, every SRAM
chip enable held low), the four-state run passes (9 control outputs), and ``make views
VARIANT=base`` wrote the views from this database, the abstract with obstructions on M1 to M8.

Revision B at this commit
-------------------------

Run ``revb-access-retry-grt``: ``make grt VARIANT=revb`` at commit 16a30b0, from synthesis, on this machine: clock tree SS setup
+12.0 ps, hold +10.0 ps (as run ``revb-gate-feed``); global route with no overflow, SS setup
-62.9 ps (lane 0, ``u_recurrence.history[3][2]`` to ``u_recurrence.product_b[13]``), hold +5.3 ps
at SS and -9.3 ps at FF. Run ``revb-gate-feed`` read -13.1 ps, -2.4 ps and -5.8 ps at global
route from the same flow up to that stage; the cause of the difference was not examined. The
detailed route and every later stage of revision B did not run: each needs the machine's memory
alone (30 to 40 GB), and the base's command held it.
