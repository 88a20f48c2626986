ECO round routed again, threshold swaps, and sign-off after the ECO round
=========================================================================

Run ``eco-route``: the base revision from its routed database (5_route of run ``closure-pass``,
0 routing violations) through the ECO stage of commit d3d4749, the threshold-swap stage of commit
a530545 and ``make final VARIANT=base``, then ``signoff run signoff/fmm_engine.toml --record -j 8
--out build/signoff/base`` on the final database, and the own checks (``make own-checks``,
``make scan-sim``, ``make four-state``). The figures come from build/base/reports/eco.txt,
eco_vt.txt, own_checks.txt, the logs named below and the sign-off run's report.json; they are
copied here because the build folder is not committed.

Why the whole design is routed again
------------------------------------

The previous ECO attempt destroyed only the wires of nets whose pins changed or whose cells
moved, and its detailed route stopped in its third iteration with DRT-1231 (a pin without access
point) on scan pins of two cells that the ECO had not touched (runs/base-skew-eco.rst). The
router runs pin access again over the whole design in an ECO (59,584 pin groups, the same as a
first route), and the kept wires of untouched nets met pins whose access had changed beside
legalized cells. Its track assignment also covered every net (375,130 vertical wires against
372,019 in the first route), and its first iteration took 23 minutes against 29 in the first
route, so keeping the untouched wires saved no time.

flow/eco.tcl now counts the touched nets and then destroys every signal and clock wire, and the
detailed route works from the incremental global route's guides. Since that moves setup slack by
some picoseconds, setup is repaired to a margin of 8 ps in place of 3.

ECO stage
---------

``make eco VARIANT=base`` (log build/base/logs/5_eco.log, eight threads):

::

   before SS setup_ps -86.2 hold_ps 8.4 TT setup_ps 171.8 hold_ps -3.3 FF setup_ps 285.6 hold_ps -15.6
   changed_cells 1147 nets_touched 2046 wires_destroyed 89272
   violations 0
   after SS setup_ps -8.3 hold_ps 15.1 TT setup_ps 190.4 hold_ps 5.4 FF setup_ps 296.0 hold_ps 0.5

- The clock repair drew the same plan as in run ``skew-eco``: 19 leaf buffers resized and 333
  BUFx2 stages.
- Design repair inserted 3 buffers on 6 nets (slew).
- Setup repair took 58 endpoints from -111.6 ps to +8.2 ps, with 48 cells resized (11 up, 37 to
  SLVT) and 2 buffers.
- Hold repair took 816 endpoints from -29.5 ps to +10.0 ps with 758 hold buffers.
- 1,147 cells were legalized with the rest locked (largest move 14.2 um).
- Detailed route: 20,979, 2,365, 1,351, 49, 2, 2 and 0 violations in seven iterations, 1 h 44 min
  on eight threads, 35.3 GB peak, 627,034 um of wire and 897,857 vias.

Routing again cost 16.5 ps of setup at SS against the extraction before it (+8.2 to -8.3 ps), more
than the margin.

Threshold swaps on the routed database
--------------------------------------

flow/eco_vt.tcl (``make eco-vt``, new in this pass) reads the ECO database and its extraction
at SS, TT and FF, and swaps LVT cells on the setup-failing paths at SS for their SLVT flavours. The
two flavours of each cell differ only in the implant layer; their footprint, pins and obstructions
are the same, so no cell moves and no wire changes. A swap is kept only when it raises its
endpoint's slack and leaves the worst hold slack at TT and FF no lower than before, or than 1 ps.
The count of unannotated drivers is compared before and after the swaps (80 both times: dangling
inputs), so a swap that lost its nets' parasitics would stop the stage. Its report
(build/base/reports/eco_vt.txt):

::

   before SS setup_ps -12.6 hold_ps 15.1 TT setup_ps 186.5 hold_ps 5.4 FF setup_ps 294.2 hold_ps 0.5
   swap _077431_ XOR2x2_ASAP7_75t_L -> XOR2x2_ASAP7_75t_SL endpoint exp_slot[0]$_DFF_P_/D setup_ps -12.6 -> -4.6
   swap _088112_ XOR2x2_ASAP7_75t_L -> XOR2x2_ASAP7_75t_SL endpoint u_front_end.group_first_q[21]$_SDFF_PP0_/D setup_ps -8.3 -> -1.9
   ...
   swap _077432_ NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL endpoint exp_slot[0]$_DFF_P_/D setup_ps 0.5 -> 3.8
   swaps 8
   after SS setup_ps 3.5 hold_ps 15.1 TT setup_ps 197.0 hold_ps 5.4 FF setup_ps 294.5 hold_ps 0.5

Read in a session of its own, the same extraction gives -12.6 ps on the path from the input port
``exp_req_addr[10]`` to ``exp_slot[0]``, where the end of the ECO stage read -5.0 ps on it. The
other failing path read -8.3 ps in both. The cause of the difference on the port path was not
found; sign-off, with its own extraction, reads the final database (below).

The failing path to ``u_front_end.group_first_q[21]`` runs through nine HB4xp67 hold buffers,
one after each gate of a carry chain, put there by hold repair for the shorter paths that branch
off the chain. Setup and hold both bind on it, which is what the lane skew costs.

``make final VARIANT=base`` then swapped 3 SLVT clock cells back to LVT, filled, and wrote the
final database, netlist, extraction and GDS. The layout picture runs/base_routed.png is drawn from
this final database.

Sign-off after the ECO round
----------------------------

``signoff run signoff/fmm_engine.toml --record -j 8 --out build/signoff/base``, 50 minutes:

::

   PASS lock, size, structure, placement, design, crossings, equiv, grid, lvs, parasitics, corners,
        coverage, bench, macros, constrained, exceptions, sdc, power, routing, gatesim, drc, ir,
        mutants, goals
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst place6056/A 0.3284 ns (at most 0.32), place6105/A 0.3254 ns (at most 0.32)
           fail slew/shift/SS: (the same two pins)
   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row fmm_engine:slack: remove the row
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 73.108 ps (at most 60), u_config_cdc.held_final$_SDFFE_PN0P_/CLK; 42 of 11742 pins over
           fail slew/shift/TT: (the same)
   SIGNOFF FAIL fmm_engine-base (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing item passes: setup at SS +3.514 ps (``u_front_end.select_buffer`` to
``u_front_end.group_first_q[21]``), hold at FF +0.518 ps and at TT +5.388 ps, in func and shift,
with recovery, pulse width and minimum period. The only failure of the slack check is its pending
row, which is removed in this pass. Port-register skew passes at 35.5 ps (clk_core, SS, limit
62.5). IR drop is 1.3364% on VDD and 1.2727% on VSS, power 86.7 mW at TT, DRC and LVS clean.
runs/signoff.csv holds this run's figures.

With the slack row removed, ``signoff run signoff/fmm_engine.toml --only
lock,slack,clocks,electrical --out build/signoff/pending_check`` on the same final database reads:

::

   PASS  lock         2 of 2 items passed
   OPEN  electrical   11 of 13 items passed
   PASS  slack        42 of 42 items passed
   OPEN  clocks       14 of 16 items passed
   SIGNOFF PARTIAL fmm_engine-base (not signed off): 2 passed; open: clocks, electrical; not run: ...

The two slew misses are single-load nets of about 150 um (``net1491``, ``net1266``) from a BUFx10
at the west edge (x = 3 um) to a BUFx3 at x = 148 and 167 um. The driver's own slew is 19 and
25 ps, and the wire (39 and 42 fF) takes it to 0.328 and 0.325 ns at the far end. The ECO stage
repaired slew on the extraction before it routed every net again, with no margin.

The clock-pin slew misses sit on four leaf nets of 8 to 17 registers driven by BUFx12: two leaves
of clk_fabric (``clkbuf_3_1_0_clk_fabric_regs``, ``clkbuf_3_3_0_clk_fabric_regs``, up to 73.1 ps),
and lane 0's ``record_a_clk`` and ``gen_pair[1].pair_clk`` leaves (62.9 and 66.4 ps).

Own checks on the final database
--------------------------------

``make own-checks VARIANT=base`` (extraction read back as SPEF, one run a corner):

=====================  ======================  ======================  ======================
Figure                 SS                      TT                      FF
=====================  ======================  ======================  ======================
Lane skew 0 / 1 / 2    44.3 / 33.6 / 32.9 ps   33.4 / 27.0 / 24.6 ps   27.8 / 23.4 / 19.7 ps
Before the ECO round   106.4 / 70.0 / 79.3 ps  79.8 / 51.5 / 57.6 ps   64.1 / 40.9 / 44.8 ps
clk_core insertion     349 to 444, mean 406.5  254 to 323, mean 295.4  201 to 255, mean 232.7
Least SRAM lead        121.2 ps                88.0 ps                 70.3 ps (limit 50)
=====================  ======================  ======================  ======================

The limit is 30 ps at each corner, so the SS figures of all three lanes and lane 0 at TT fail;
the rest passes. Floorplan, threshold mix (SLVT 20.20%, no SLVT cell in the clock tree or among
the flip-flops), SRAM lead and the scan chains pass. ``make scan-sim`` passes on the final
netlist (16 chains, 11,736 flops, 1,538 shift cycles, SRAM chip enables held low), and ``make
four-state`` passes (9 control outputs).

Grouping lane registers by their leaf driver on the final extraction at SS (a scratch script
beside the own check, not committed) shows where the remaining spread sits:

- lane 0: earliest leaves at 399 to 407 ps (``gen_pair[1].pair_clk``, 12 registers, and two
  small leaves of the shared ``clk_core_regs`` tree), latest the five ``loop_clk`` leaves of 20
  registers at 438 to 441 ps and ``copy_clk`` at 443.7 ps;
- lane 1: ``operand_clk`` leaves at 390.5 ps earliest, a three-register ``clk_core_regs`` leaf at
  424.1 ps latest;
- lane 2: ``operand_clk`` and ``pair_clk`` leaves at 385 to 390 ps earliest, ``pipe_clk`` leaves
  at 415 to 418 ps latest.

The clock repair planned its stages on arrivals that could not see the edited nets (an edit drops
a net's parasitics), and in whole BUFx2 stages of 17.5 ps, so its landing is coarse. A second
repair on the extraction of the ECO database, with a finer step than a whole stage, is the next
attempt.

What this run leaves open
-------------------------

- Lane skew at SS in all three lanes and at TT in lane 0 (own check).
- Clock-pin slew at TT on four leaf nets (signoff ``clocks``).
- Slew at SS on two long single-load nets (signoff ``electrical``): design repair in the ECO
  stage needs a slew margin that covers routing every net again.
