Run eco-skew: clock skew within a lane on the routed tree
===========================================================

Skew within a lane is the plan's clock target (30 ps, own check ``scripts/check_clocks.tcl``). It
was open on both revisions: on the final databases signed off in runs ``eco-cross`` (base) and
``revb-signoff`` (revision B) the check read 52.4 / 27.1 / 32.6 ps (base) and 112.8 / 35.8 /
31.4 ps (revision B) at SS for lanes 0 / 1 / 2.

Cause
-----

A timing session on revision B's final database with its extraction (6_final.spef, SS) listed
each register's clock arrival by leaf driver and traced the latest ones. Lane 0's latest leaf,
``clkbuf_1_1__f_...gen_order[4].gen_chain[3]...entry_clk`` (5 registers, 519 ps against a lane
bulk of 440 to 470 ps), is fed through two BUFx2 delay stages of the ECO round's skew repair, and
the second of them, ``clock_skew_eco_134``, drives 17.9 fF: it takes 56.1 ps and hands the leaf
driver a 119.6 ps edge, so the leaf driver takes 69.9 ps where its peers take about 27.

The database shows why. After clock tree synthesis that leaf driver stood at (28.9, 37.0) um with
its 10 registers centred at (62.8, 47.2) um. The ECO round's skew repair put its stages at the
driver's location (28.9, 37.0); its slew repair then split the leaf net and moved the driver to
the centre of its half, (66.3, 41.3) um, and the copy to the centre of the other half, giving the
copy's own stages the driver's old location as well. So each stage chain stayed behind, 41.7 um
from the driver it feeds, and the long wire hangs on a BUFx2. A probe of every delay stage on the
final databases (a stage farther than 10 um from its one load) found eight on revision B (41 to
50 um, all in lane 0 at the corner where the second particle buffer meets its bank) and four on
the base (22 to 48 um, also lane 0; one is the stage ahead of ``clock_slew_eco_1``, whose six
registers were the base's latest).

The ECO round did not see it: it times the nets it edits on a placement estimate, and there the
net of ``clock_skew_eco_134`` holds 5.9 fF against 16.7 fF routed (2.8 times). Over the 181
edited clock nets that the estimate and the routed extraction both name, the median ratio is 1.11;
the long nets at the corner read 1.9 to 3.0.

The clock skew stage
--------------------

``flow/eco_skew.tcl`` (``make eco-skew``) reads the ECO round's threshold-swapped database and its
extraction, and makes its edits on the extracted wires:

- a delay stage farther than 10 um from its one load takes the stronger buffer (BUFx4 to BUFx12)
  that clocks the registers under that load earliest, read at once on the unchanged wire;
- each lane's window is the 24 ps span (late arrival at SS) that holds the most of its registers;
  a register of another lane on a leaf whose lanes disagree moves to the nearest leaf of its own
  lane (at most four a leaf, within 30 um);
- from the root down, a tree node whose leaves are all early gains BUFx2 stages ahead of it and
  one whose leaves are all late loses stages (a late leaf with none takes its clock ahead of its
  parent), each edit only where the setup slack of the paths it shortens covers it and 10 ps;
- the edits are timed on placement estimates, an edit that overshoots by more than 3 ps is taken
  one stage back, hold endpoints below 0 ps are repaired to 8 ps, and only the touched nets, those
  of the cells beside new or moved cells and the nets listed in flow/eco_fix_reroute.txt are
  routed again. A net left without a wire, a router marker or setup below 0 ps stops it.

In the runs below the stage stood outside the chain to the final database: the last-repairs stage
still read the threshold-swapped database, and the signed-off final databases did not change.
Section "In the chain" records the change.

Runs
----

Runs 1 to 3 are ``make eco-fix VARIANT=revb`` with the stage ahead of the last-repairs stage,
and runs 4 and 5 ``make eco-skew VARIANT=revb``, each on the ECO round's threshold-swapped database
of run ``revb-eco`` on eight threads. Runs 1 to 3 ran from a tree with uncommitted edits of the
stage; runs 4 and 5 at commits 3db6b85 (with edits) and eb92401.

=====  ==================================================  =========================================
Run    Stage as run                                        End
=====  ==================================================  =========================================
1      far chains moved beside their loads, two passes;    DRT-1231 (no access point) at
       the clock tree's rule on the 30 clock nets routed   ``rec_data[15]$_DFF_P_/SE``, far from
       again                                               every edit, at 80% of iteration 0
2      as 1, those 30 nets routed without the rule         the same, at the same point
3      as 2, and the nets of flow/eco_fix_reroute.txt      both passes and the last repairs routed
       (the four nets of ``rec_data[15]``) routed again    with 0 router markers; 7 nets left
                                                           without wires (below)
4      one pass, the incremental global route started      0 markers, every net routed; lane 0
       before the edits                                    125.9 ps, hold -43.0 ps at FF (below)
5      far stages resized in place instead of moved        see Result (commit eb92401)
=====  ==================================================  =========================================

The last-repairs stage had met the same DRT-1231 at the same pin in its first runs
(runs/revb-fix.rst) and passed once those four nets lost their wires; the list that it reads now
serves both stages.

Run 3 in figures (the stage's report, late rising arrival at SS with its derate, which reads
about 7% above the own check's figure): pass 1 moved the eight chains (12 stages), moved 14
registers off leaves shared by two lanes, added 42 stages and removed 20 at 50 tree nodes, and
routed 1,332 nets again (18.5 minutes of detailed route, 34.8 GB peak). Lane 0 went from 118.5 to
66.7 ps, lane 1 from 40.6 to 37.9 and lane 2 from 35.0 to 29.2, with setup at SS +4.9 ps and
hold at SS -1.1 ps. Pass 2 on pass 1's extraction read lane 0 at 67.0, lane 1 at 36.3 and lane 2
at 25.4 ps (setup +11.8, hold +0.1 ps at SS), so a second pass did not move lane 0: its late
leaves stand at the corner, where the estimates of the edited nets miss the routed wires most.
The last-repairs stage then mended one clock-pin slew leaf and one slow wire as in run
``revb-fix``. The own check on the final database read lane 0 at 62.6 ps at SS, lane 1 at 32.7
and lane 2 at 23.5, but its parasitics line failed: 7 nets had no wire. The stage had started the
incremental global route after its edits, and new cells that legalization left where they stood
got no guides, so three nets from a new delay stage to its leaf driver and four from hold buffers
were never routed. That database was not signed off. The stage now starts the incremental global
route before its first edit and stops on any net without a wire, and make runs one pass.

Run 4 made the same edits with every net routed, but the router took the eight moved chains'
feed wires through the crowded corner: the net ahead of ``clock_slew_eco_11``'s chain read 37.8 fF
(16.5 fF in run 3 and 4.5 fF before the stage), the first stage after it took 118.9 ps, and lane 0
read 125.9 ps, worse than before, with hold at -28.4 ps at TT and -43.0 ps at FF. Moving a chain
only moves its long wire to another driver, so run 5 leaves the wire where it is and gives its
driver the strength for it.

Result
------

Run 5 (``make eco-skew VARIANT=revb`` at commit eb92401, build/revb/reports/eco_skew_1.txt): the
eight far stages took BUFx6f, which clocks their registers 20 to 35 ps earlier on the same wires
(for example ``gen_order[4].gen_chain[3]`` from about 515 to 491.3 ps); 14 registers moved off
shared leaves; 44 stages were added and 21 removed at 53 nodes, and four late leaves take their
clock one level up; 12 hold buffers; 63 cells changed and 1,333 nets routed again (19 minutes of
detailed route on eight threads, 35.2 GB peak), with 0 router markers and every net routed:

::

   before SS setup_ps 5.6 hold_ps -1.6 TT setup_ps 227.2 hold_ps 10.3 FF setup_ps 287.9 hold_ps 5.7
   after  SS setup_ps 7.0 hold_ps 2.0 TT setup_ps 226.0 hold_ps 7.4 FF setup_ps 288.3 hold_ps 1.4

The own clock check (``make own-checks VARIANT=revb DB=build/revb/5_eco_skew.odb``, its own
extraction, every net routed) on that database, against the signed-off final database of run
``revb-signoff``:

=================  ==========================  ==========================
Skew within lane   run ``revb-signoff``         run 5 (5_eco_skew.odb)
=================  ==========================  ==========================
SS, lanes 0/1/2    112.8 / 35.8 / 31.4 ps      53.2 / 32.3 / 26.6 ps
TT                 81.9 / 26.6 / 23.3 ps       37.3 / 23.6 / 19.9 ps
FF                 65.8 / 22.9 / 19.0 ps       30.4 / 21.0 / 16.9 ps
=================  ==========================  ==========================

SRAM lead at FF stays at 71.7 ps least (front end). Lane 0's latest leaves are now leaves that the
stage itself edited at the corner (``clock_split_13``, ``clock_slew_eco_12``), whose new stages
came out later once routed than their estimates, and its earliest are three registers of
``clkbuf_leaf_67`` that share the leaf with nine of lane 1 and found no leaf of lane 0 within
30 um. The database has not been through the last-repairs stage, fill or the sign-off command.

Base revision
-------------

``make eco-skew VARIANT=base`` at commit eb92401 resized the four far stages to BUFx6f, moved 14
registers off shared leaves, added 35 stages and removed 7 at 42 nodes, added 9 hold buffers and
routed 1,082 nets again; the router stopped ten minutes in with DRT-1231 (no access point) at
``gen_lane[2].u_lane.u_setup.product[38]$_DFF_P_/D``, a pin no edit touched. The four nets of
that register (D, QN, SE and SI) are now listed in flow/eco_skew_reroute.txt, which the stage
reads besides the last-repairs stage's list (commit e37fa54; revision B has no row in it).

The second run (``make eco-skew VARIANT=base`` at commit e37fa54) made the same edits, routed
1,086 nets again with those four (22.8 minutes of detailed route, 34.8 GB peak) and ended with 0
router markers and every net routed:

::

   before SS setup_ps 3.4 hold_ps 27.1 TT setup_ps 219.0 hold_ps 15.6 FF setup_ps 300.7 hold_ps 7.6
   after  SS setup_ps 1.6 hold_ps 20.8 TT setup_ps 218.8 hold_ps 11.8 FF setup_ps 299.6 hold_ps 5.5

The own clock check on that database (``make own-checks VARIANT=base
DB=build/base/5_eco_skew.odb``, every net routed):

=================  ==========================  ==========================
Skew within lane   run ``eco-cross``            eco-skew (5_eco_skew.odb)
=================  ==========================  ==========================
SS, lanes 0/1/2    52.4 / 27.1 / 32.6 ps       25.7 / 25.0 / 29.2 ps
TT                 34.9 / 24.2 / 24.9 ps       19.8 / 21.4 / 22.4 ps
FF                 26.5 / 22.7 / 20.6 ps       18.6 / 19.8 / 18.6 ps
=================  ==========================  ==========================

Every lane passes at every corner, and the SRAM lead at FF is 76.0 ps least (front end). On both
revisions the threshold check of these runs fails on three SLVT buffers on SRAM clock branches,
which the final stage swaps to LVT, and revision B's pin check had no base database of the same
stage to compare with; neither applies before the final stage.

In the chain
------------

From commit 65dcc36 the last-repairs stage reads the clock skew stage's database and extraction, so
the final database carries the stage's edits; the nets of flow/eco_fix_reroute.txt are routed
again by the last-repairs stage only when the skew stage copied its input unchanged (otherwise
the skew stage has already routed them).

First chained databases (commits 65dcc36 and ac49e01), not signed off:

- Base: the skew stage's inputs had not changed, so its database of the second base run stood;
  the last-repairs stage found nothing and copied it, and the own clock check on the final
  database read the same 25.7 / 25.0 / 29.2 ps at SS. ``make signoff VARIANT=base`` ran beside
  revision B's detailed route, and the sign-off command was stopped by the kernel's
  out-of-memory killer (its score had been raised so that the route would survive); it was then
  run alone (``signoff run signoff/fmm_engine.toml -j 7 --record``).
- Revision B: the skew stage, run again for its changed inputs, wrote the same figures as run 5;
  the last-repairs stage then mended one slow pin (``_143192_/A``, 350.7 ps against 320 at SS)
  and one clock leaf (``clknet_3_7_0_clk_fabric_regs``, six clock pins at 60.6 to 62.3 ps at TT)
  with a BUFx4 and a BUFx12, and routed 33 nets again with 0 router markers in three iterations
  (20 minutes, 32.3 GB peak).

The sign-off runs on both failed ``equiv``: 14 of 11,742 registers' next states differed from the
synthesized netlist, and ``power`` and ``ir`` could not run because the workload bench failed on
the final netlist (65 records unsent after 60,000 cycles). Both runs were stopped. The 14
registers were exactly the 14 that the stage had moved off shared leaves in each revision: every
one had moved from a leaf of the ungated root onto a leaf behind a clock gate of its own lane (a
result, pair, accumulator, operand or particle gate), so its clock stopped whenever that gate's
enable was low. The stage's earlier runs had been judged by the own clock check alone, which
reads arrivals and not function, so none of them showed it.

The stage now moves a register only to a leaf that carries the same clock source (found by
walking up through buffers and inverters to the first other cell, or to the root net, with the
count of inverters), and it takes every register's clock source before its edits and compares it
after them and again before the route; any difference stops the stage (commit aad04fe). The
check was seen to fail on a copy of the stage without the new condition (base, a dry run with
``ECO_SKEW_STOP=1``): it stopped with 14 registers' sources changed, for example
``gen_lane[0].u_lane.done_valid`` from ``{net clk_core 0}`` to ``{cell
gen_lane[0].u_lane.gen_result[0].u_result_gate.u_icg 0}``.

Base at commit aad04fe (``make eco-fix VARIANT=base``): the four far stages took BUFx6f; 4
registers moved (lane 1's ``gen_bank[2].address_q[4,6,7]`` and ``gen_bank[3].hold[0]``, from
``clkbuf_leaf_73`` to ``clkbuf_leaf_100``, both on the ungated root) and 10 found no leaf of their
lane behind the same source within 30 um; 33 stages were added and 7 removed at 40 nodes; 0
clock sources changed; the route ended with 0 router markers and every net routed. The
last-repairs stage found nothing and copied the database.

::

   after SS setup_ps 2.7 hold_ps 22.1 TT setup_ps 218.6 hold_ps 10.3 FF setup_ps 299.0 hold_ps 3.4

Revision B at commit aad04fe (``make eco-fix VARIANT=revb``): the eight far stages took stronger
buffers; no register found a leaf of its lane behind the same source within 30 um, so none moved
(17 candidates); 40 stages were added and 21 removed at 50 nodes, and four late leaves take their
clock one level up; 0 clock sources changed.

Both rebuilt databases, their sign-off runs and own checks are recorded in runs/skew-chain.rst
(runs ``skew-chain`` and ``revb-skew-chain``).
