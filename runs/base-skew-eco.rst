Lane skew on extracted parasitics, and a clock ECO
=================================================

This pass starts from the routed base database of run ``closure-pass`` (flow of commit 86ecf55,
5_route with 0 routing violations). It found that the own clock check had measured the routed
tree without its wires, measured the tree again, added a clock repair to the ECO stage on
extracted parasitics, and ran sign-off on the final database of the routed design before the
ECO round. The figures come from the logs and reports named in each section.

The clock check read no wire parasitics
---------------------------------------

scripts/check_clocks.tcl extracted the routed wires with the kit's rules, but the extractor keeps
its results in the database and timing reads them only from SPEF. The check therefore timed the
routed tree with no wire delay at all, and its lane skew of 55.4, 56.0 and 51.9 ps at SS (run
``closure-pass``) was too low. The ECO stage and sign-off read SPEF, which is why their setup
figure (-86.169 ps) agreed while the clock check's insertion (248 ps mean at SS) was far below
sign-off's clock arrival. The check now writes the extraction as SPEF and reads it back (commit
8b52179). On the same routed database (``DB=build/base/5_route.odb``, one run a corner):

=====================  ======================  ======================  ======================
Figure                 SS                      TT                      FF
=====================  ======================  ======================  ======================
Lane skew 0 / 1 / 2    106.4 / 70.0 / 79.3 ps  79.8 / 51.5 / 57.6 ps   64.1 / 40.9 / 44.8 ps
clk_core insertion     349 to 466, mean 387    253 to 342, mean 282    199 to 271, mean 222
Least SRAM lead        118.1 ps                91.2 ps                 72.2 ps (limit 50)
=====================  ======================  ======================  ======================

So skew within a lane was about twice what was recorded, and the SRAM lead, recorded as
46.7 ps at FF, in fact passes with 72.2 ps.

The routed clock wires do not detour
------------------------------------

The record of run ``closure-pass`` put the skew down to clock wires detouring around the SRAM
rows west of lane 0, as the global-route guides showed. The detailed routes do not keep those
detours. scripts/clock_wire_ratio.py, over the 1,868 clock nets of 5_route (routed length against the half
perimeter of the pins) finds the 30 longest at 1.00 to 1.53 times their half perimeter, two-pin
branches at 1.00 to 1.15, and only nets of 9 to 21 pins in a small box up to 2.2, as a Steiner
tree over many pins gives. What spreads the arrivals is the tree itself. On the extracted
parasitics (midpoint of early and late rise at SS), most registers of a lane arrive between 380
and 410 ps; the gated subtrees of a few registers (``loop_clk``, ``pot_clk``, ``pipe_clk``,
nine cells from the port) arrive at 349 to 365 ps, and the entry-gate subtrees and the split
leaves (ten and eleven cells) at 405 to 463 ps. The lane-0 outlier is
``clock_split_2``, a split buffer of 10 registers near the south edge under lane 0, 463.7 ps at
SS (late) against 440 to 450 ps for the latest other leaves.

Clock repair in the ECO stage
-----------------------------

flow/clock_skew_eco.tcl runs in the ECO stage before timing repair, on the extracted parasitics
of the routed database:

- every buffer of a leaf above 99% of its lane's registers, and the buffer ahead of it, is tried
  at each stronger size (BUFx6f to BUFx16f), and the size that clocks the leaf earliest is kept;
- an ungated leaf of at most 8 registers that is still its lane's latest by 5 ps or more is
  dissolved into the nearest ungated leaf within 30 um;
- each leaf whose mean arrival is below its lane's latest less 20 ps gets whole ``BUFx2`` stages
  (17.5 ps each at SS) ahead of it, at the highest driver whose leaves all need them.

An edit to a net's pins drops that net's extracted parasitics from timing, which then reads it
unloaded. A first version planned the stages in three rounds and measured between them. Its
second and third rounds moved nothing, because each stage's parent net lost its wire delay as it
gained the stage. So the plan is now drawn in one pass from the unedited, resized tree, and the
hold repair after it keeps a 10 ps margin in place of 3 ps. Its report
(build/base/reports/eco_clock_skew.txt), late rising arrival at SS:

::

   before lane0 381.1-492.2 (111.1) lane1 373.8-448.4 (74.6) lane2 372.7-457.4 (84.7)
   19 buffers of late leaves resized
   after upsizing lane0 381.1-463.7 (82.6) lane1 373.8-447.0 (73.2) lane2 372.7-442.7 (70.0)
   clock_split_2: latest of lane0 at 463.7 ps, kept (10 registers)
   upper bounds: lane0 463.720734 lane1 446.995514 lane2 442.681030
   after 333 stages and 0 registers moved (edited nets unannotated)

``clock_split_2`` has 10 registers, more than the 8 of the rule, so lane 0 is balanced up to it.
The figures after the stages read the edited nets unloaded and say nothing about the result; the
routed and extracted database decides (below).

Timing repair then read setup at -111.6 ps (54 endpoints) and reached +4.6 ps with 45 cells
resized and 2 buffers. Hold at SS, TT and FF read -29.5 ps on 816 endpoints, mostly scan inputs
whose clock moved with the stages, and took 758 hold buffers to a 10 ps margin. 1,144 cells were
legalized with the rest locked.

A first ECO run of this pass, without the clock repair, was stopped in its second detailed-route
iteration (1,821 violations after the first) to start this one.

Sign-off on the routed design before the ECO round
--------------------------------------------------

``make final ECO=0`` (the routed database as it stands, filled, with its GDS), then
``signoff run signoff/fmm_engine.toml --out build/signoff/final0`` (run ``final-no-eco``). The
run was ended by the kernel's out-of-memory killer after 13 minutes, when the ECO stage's
detailed route reached 34 GB beside it; the sign-off processes had been given the higher
out-of-memory score on purpose, so that the route survived. Checks finished before that:

::

   PASS  size, structure, placement, design, crossings, grid, equiv, lvs, parasitics, corners, bench
   N/A   antenna (the kit has no antenna rules), frozen, rebuilt
   fail  slew/func/SS: 27 pins over; worst _143185_/A 0.3538 ns (at most 0.32)
   fail  setup/func/SS: -0.086169 ns, 55 of 24886 endpoints miss
   fail  hold/func/FF: -0.015583 ns, 13 of 24881 endpoints miss

``lvs`` traced the GDS's metal and vias to the cells' pins (the kit has no LVS deck), and
``equiv`` proved the final netlist against the synthesized one. DRC, clocks, gate-level
simulation and the other checks did not run.

IR drop and power on the 5.4 um mesh
------------------------------------

``signoff run signoff/fmm_engine.toml --only ir,power --out build/signoff/ir0`` on the same final
database (run ``ir-mesh``), alone:

::

   PASS  power  86.46 mW on the run test=workload, mode func, corner TT
   PASS  ir     drop/VDD 1.3464 % (at most 2), 9.42 mV at wire8403 (47.628, 89.37)
                drop/VSS 1.2713 % (at most 2), 8.9 mV at output6634 (262.683, 11.34)

The first routed pass, on the 10.8 um mesh, read 1.98%. The maps below are drawn by
scripts/ir_map.py from the run's node voltages on M1 (worst drop in each half-micron bin, blue
none, red the rail's peak). The VDD peak sits in the first rows east of the east particle buffer,
where the macro interrupts the M5 to M7 straps below the mesh.

.. image:: base_ir_vdd.png
.. image:: base_ir_vss.png

Outcome of the clock ECO's detailed route
-----------------------------------------

The incremental detailed route of the ECO stage (eight threads, 35 GB) read 3,868 violations
after its first iteration and 1,509 after its second, and stopped 5 minutes into its third:

::

   [ERROR DRT-1231] Pin gen_lane\[1\].u_lane.u_setup.gen_particle\[1\].inverse_q\[0\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin gen_lane\[2\].u_lane.u_setup.gen_particle\[1\].temp_q\[14\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 136 DRT-1231

Both pins belong to flip-flops that the ECO did not touch, beside cells that legalization placed.
No ECO database was written, so the routed result of the clock repair, its lane skew and the
final database after the ECO round were not measured in this run. The next attempt destroyed
every wire and routed the whole design again from the incremental guides, which routed clean
(run ``eco-route``, runs/base-eco-route.rst).
