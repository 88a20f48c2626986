Runs repair-layout and revb-repair-layout: the repaired RTL laid out again
==========================================================================

Commit ce5a1e2 changes the RTL for two faults. Both revisions are laid out again from its
synthesis with the flow as it stood (route, ECO round, threshold swap, clock skew stage, last
repairs, final), one detailed route at a time on eight threads, the other stages on four.

P2M launch one cycle after the last issue slot
----------------------------------------------

In P2M the MAC reads a term at tag stage 9 and writes its sum at stage 12. Terms 44 and 0 share
bank 0. If the earlier pair's particle a reads term 44 in cycle t, its writes fall in t + 3 and
t + 5 (particle b), and the next pair's term-0 reads fall in t + 4 + d and t + 6 + d, where d is
the number of cycles between the last issue slot and the launch. At d = 1 the read meets b's
write, the bank controller gives the bank to the write and drops the read, and the capture
register takes the macro's output of the write cycle. Word 0 of the next pair's slot is then
written with a sum on a wrong base. The launch allowed any d once ``running`` had dropped.

Fix (rtl/fmm_lane.sv): a register marks the cycle after a last issue slot that no P2M pair
followed at once, and no P2M pair launches in it. d is then 0 or at least 2, and back-to-back
pairs keep their 180 cycles (bench ``workload``: 90.0 cycles per interaction in P2M and M2P).
The stall count is unchanged: it counts cycles in which a pair waits for its result entry.

Crossings under either reset
----------------------------

- Configuration (rtl/fmm_config_cdc.sv): a fabric reset cleared ``held`` and ``held_final``
  while a transfer could be open, so the core could load a mix of written bits and zeros with
  ``config_final`` at 1. The word and its final flag now change only with a send, which waits
  for an idle channel. The request is no longer set by the fabric reset; the reset marks the
  reset word as written, so it is sent as an ordinary transfer after the release. While the
  fabric sees a core reset, the request follows the synchronized acknowledge, so the channel is
  idle when the core leaves the reset and the current word is sent again.
- Status (rtl/fmm_status_cdc.sv): a core reset cleared ``snapshot`` while the fabric could be
  copying it. The snapshot now changes only with the acknowledge, on a request, and no snapshot
  is taken in a core reset. Clearing the acknowledge in a core reset would look like an answer
  and give a second copy of a snapshot whose events were delivered, so the fabric takes no copy
  while it sees a core reset, and the core clears the acknowledge only once the fabric's view of
  the reset has come back through a synchronizer. That clear also gives the acknowledge a value
  after power-up. Synthesis merges the status crossing's synchronizer of the core reset with
  the configuration crossing's, so ``u_config_cdc.core_out_of_reset`` is the listed source of
  the synchronizer back into the core (``crossings`` 7 of 7 on the base clock-tree database).

Tests
-----

- Bench run ``p2m_gap`` (tb/fmm_engine_tb.sv): pairs of lane 0 at order 8, every record ending
  its own leaf, behind a leaf-done stall. A calibration round finds how many pairs run with
  ``leaf_done_ready`` low (3), then 221 rounds raise it one cycle later each time, so the last
  pair's launch walks over a pair period behind the last issue slot of the pair before it. Every
  word of the eight touched slots is compared with the reference model. On the lane of commit
  497cf96 it fails::

    p2m_gap: ready rose 338 cycles after the first event, the last pair launched one cycle late
    ERROR 223895.625 ns: expansion read of lane 0 slot 6 word 0: expected fff6154dffeefeae, seen 0008fa7bfffe250b

  On this RTL it passes in 3.3 s::

    p2m_gap: 221 sweep points, last pair launched back to back in 178, one cycle late in 0, later in 43

  It reaches the one-cycle launch through the leaf-done stall only. Records or setup that become
  ready one cycle late are not driven, since a gap inside one 256-record buffer is too slow to
  sweep, and only lane 0 and one seed run.
- Crossing testbench (tests/cdc/fmm_cdc_tb.sv, ``make cdc-test``, in CI): both crossings alone,
  at eight phases of the fabric clock against the core clock, each reset at its minimum length
  swept over every fabric cycle of a configuration transfer (from four cycles before the send to
  three after the final copy's acknowledge, with the core's apply held off 0, 6 or 12 cycles)
  and of a status snapshot. It checks that ``held`` and ``held_final`` hold still from each
  request toggle until the core's acknowledge, and ``snapshot`` from each acknowledge toggle
  until the fabric's copy, and after each reset the word applied, ``config_final``,
  ``cfg_pending`` with two refreshes, the copies' age and value, and that no event is delivered
  twice::

    cdc: 1551 sweep points over 8 phases, 4272 configuration and 82683 status transfers checked, 3912 events raised (2633 clean), 3509 delivered, 403 lost near a reset
    cdc: failures by check: configuration stability 0, status stability 0, sweep 0, function 0, bench 0
    BENCH PASS

  With the crossings of commit 497cf96 (``CDC_RTL=...``) it fails: 255 configuration stability
  failures (176 under a fabric reset, 79 under a core reset, the cleared ``held_final``) and 311
  status stability failures, all under a core reset. It is a zero-delay simulation, so it shows
  the data change that allows a mixed load, not the mixed load itself. Resets are at their
  minimum length only, and power-up is not swept.

Outline
-------

The floorplan sized the core from the cell area entering it. The synthesis of commit ce5a1e2
entered with 11,605.9 um2 of cells (84,089 cells), against 11,380 um2 (81,630) for the previous
RTL, since lane 2 mapped to 23,077 cells where it had 21,059. The three lanes are the same RTL,
and the difference was in the logic mapping (more NAND2, NOR2, OAI21 and AOI21 cells, fewer XOR2
and MAJ cells), not in the mended logic. Removing the unused ``LANE`` parameter, so that the
lanes might share one mapping, gave the same counts. At 50% that netlist needed a die of
36,167.2 um2, over the locked 35,704 um2, and its first base detailed route was stopped.

The synthesis of commit d61e2d4, whose only further change is the final flag's register in the
configuration crossing, maps lane 0 to 21,847 cells (from 23,086), 82,625 cells and 11,462.8 um2
in all. A lane's mapping thus moves by up to 1,500 cells with small changes elsewhere in the
netlist. Sized at 50% this netlist would still need 35,873.2 um2. The outline was fixed at RTL
freeze, and chip integration plans with it, so the floorplan now keeps it (flow/settings.tcl,
``outline``), and the floorplan check holds the starting utilization in it to the targets within
their 0.5-point tolerance and checks the core against the fixed outline::

  floorplan: base core 260.766 x 130.368 um, cells 11462.8 um2, macros 11235.8 um2, utilization 50.36%
  floorplan: revb core 260.766 x 122.448 um, cells 11462.8 um2, macros 11235.8 um2, utilization 55.39%

A later netlist more than about 1% larger than the previous RTL's would break the tolerance in
revision B first (55.5%). The pin tables generated from both power-grid databases equal those
of the previous layouts, and flow/power_sources.tcl prints the same M9 feed points.

A fault found on the way
------------------------

The first sign-off function run of the mends (``signoff run --only lock,design,bench,coverage,
mutants``, four cores) failed ``coverage`` and ``mutants`` on one extra bench run::

  run test=test_mode of fmm_engine_tb does not pass: BENCH FAIL, after: ERROR 77820.000 ns:
  results still due after 60000 cycles: 8 records unsent, 0 results

The mend had put ``held_final`` behind the word's clock gate. ``test_mode`` opens every gate, so
the flag followed ``send_final`` (0 once the final copy was out) in every fabric cycle, the core's
``config_final`` took it, and the next batch boundary held records off for good. Commit d61e2d4
keeps the flag an enabled register off the gate. The rebuilt bench passes ``test_mode`` and
``workload``, and the crossing testbench still passes. The layout started at commit ce5a1e2 (base
detailed route 70 minutes in, revision B at global route) was stopped and started again from
synthesis. The four-state simulation (``make four-state``) passes on the synthesized netlists of
both commits (9 control outputs, none unknown after reset).

Base revision, run ``repair-layout``
------------------------------------

From commit 37bef24 (the fixed outline), ``make route VARIANT=base``:

========================  ==========================================================
Stage                     Result
========================  ==========================================================
synthesis                 82,625 cells; lanes 23,386 / 21,847 / 23,077, shared 14,509
floorplan                 core 260.766 x 130.368 um, 50.36% starting utilization
placement                 88,216 instances, worst setup +92.3 ps (placement estimate)
clock tree                11 leaf nets split by 24 buffers; SS setup +10.5 ps, hold +7.1 ps
global route              no overflow; SS setup +2.6 ps, hold +2.4 ps; FF hold -3.7 ps
detailed route            0 violations after 7 iterations, 1 h 53 min on 8 threads, 30.2 GB
========================  ==========================================================

The router's markers by iteration read 21,035, 2,343, 1,417, 25, 2, 2 and 0::

  [INFO DRT-0267] cpu time = 13:18:41, elapsed time = 01:52:36, memory = 26267.24 (MB), peak = 30241.77 (MB)
  route: 0 violations left

runs/base_route_repair.png shows the routed database (DEF written from build/base/5_route.odb,
drawn by flow/picture.py).

On the clock tree, on placement estimates at SS, clk_core spreads from 390.9 to 558.3 ps (mean
438.1). The late end is a branch of the ungated tree: ``clkbuf_4_9__f_clk_core_regs`` drives five
leaves and 27 fF, its leaf ``clkbuf_leaf_130_clk_core_regs`` takes 95.6 ps, and a split buffer
follows (``record_accepted`` at 558.3 ps). Port registers read 120.2 ps from the mean and the
lanes 152.1, 160.6 and 82.2 ps, before the ECO round's skew repair. On the routed database's
extraction (own clock check, SS) the farthest port register reads 87.3 ps: record_accepted at
+87.3 ps and a lane 0 register at +73.7 ps on the two split buffers under leaf 130, which stands
about 100 um from its driver at (203.1, 20.0) um, and the pot merge's 64 output registers 30 to
41 ps early on their gated tree.

The ECO round and the stages after it, ``make final VARIANT=base``:

========================  ==========================================================
Stage                     Result
========================  ==========================================================
ECO round                 266 clock stages, 17 slew buffers, 1,464 + 1,193 hold buffers;
                          2,977 cells changed, every wire routed again: 21,952, 2,456,
                          1,435, 71, 6, 6 and 0 violations, 1 h 57 min, 38.6 GB peak;
                          SS setup +36.7 ps, hold -6.7 SS, -6.4 TT, -8.3 FF ps
threshold swap            no swap (the hold misses had no cell to swap)
clock skew stage          55 stages added and 6 removed at 50 nodes, one node on an
                          earlier feed, 4 registers moved, 56 hold buffers; 1,875 nets
                          routed again: 4,054, 168, 80, 4, 4 and 0 violations, 25 min,
                          36.2 GB peak; SS setup +9.0 ps, hold +1.7 SS, +2.7 TT,
                          -1.6 FF ps
========================  ==========================================================

The clock skew stage's report (late rising arrival at SS, the slow corner with its derate):

::

  port registers, late rising arrival at SS, before: clk_core mean 454.4 ps, 892 port registers, farthest -82.7 ps (pot_data[55]$_DFF_P_)
  port registers after the route: clk_core mean 462.8 ps, 892 port registers, farthest +28.5 ps (record_accepted$_SDFF_PN0_)
  lanes after the route: lane0 462.9-492.0 (29.1) lane1 448.1-493.0 (45.0) lane2 429.9-461.0 (31.1) port 438.2-491.3 (53.1)

The pot merge's gated output tree took four stages ahead of its clock gate, the expansion port's
request gate two and its response gate one, and the front-end skid leaves one or two each. The
stage's first run on this database was stopped after its estimate: clock_split_1 had taken its
clock ahead of leaf 130, whose input net is the 100 um one, and its registers came out at 537 ps
against 484 ps before (port registers then +79.9 ps on the estimate). The stage now takes such a
leaf back when it comes out later (commit fc786d9), and the second run did (``round 1: node
clock_split_1 takes its clock from clknet_leaf_130_clk_core_regs again``).

The last-repairs stage found one hold endpoint below 0 ps and one slew miss (a BUFx4 on a
43 um wire), and routed 71 nets again (216, 8, 14 and 0 violations, 20 min, 33.4 GB peak): SS
setup +6.3 ps, hold +3.2 SS, +3.6 TT, +0.5 FF ps, no pin over its slew limit and no clock leaf
over 60 ps at TT. The final stage swapped 3 SLVT clock cells to LVT and wrote the database, GDS
and runs/base_final_repair.png (cells and SRAMs of the final database, flow/picture.py).

Own checks on the final database (``make own-checks VARIANT=base``, each corner in a session of
its own on its own extraction; build/base/reports/own_checks.txt):

==========================  ================  ================  ================
Figure                      SS                TT                FF
==========================  ================  ================  ================
port registers, clk_core    28.3 ps, pass     26.7 ps, pass     25.9 ps, pass
port registers, clk_fabric  6.1 ps, pass      7.4 ps, pass      7.9 ps, pass
skew, lanes 0 / 1 / 2       27.0 / 40.0 /     26.4 / 29.3 /     27.2 / 27.8 /
                            29.7 ps           24.7 ps           22.6 ps
clk_core insertion          357.2 to 461.7    258.7 to 342.2    203.3 to 275.2
                            (mean 433.4)      (mean 315.6)      (mean 249.3)
SRAM clock lead, least      -                 -                 86.8 ps, pass
==========================  ================  ================  ================

The worst port register is record_accepted at every corner (892 clk_core port registers). Lane 1
at SS fails its 30 ps (40.0 ps): its early end is lane 1 registers on ungated leaves shared with
lane 2 (clkbuf_leaf_78, 79, 98 and 129 of the register tree), which the clock skew stage kept, since
the two lanes' windows disagree there and no leaf of lane 1 behind the same clock source stood
within 30 um. The target therefore exits with an error; every other rule passes
(floorplan 10 of 10, threshold mix 20.40% SLVT with none in the tree or the flip-flops, 94,362
instances with taps, fill and decap left out). Scan shift on the final netlist passes (16
chains, 11,741 flops, 1,540 shift cycles), and so does the four-state run (9 control outputs).

Sign-off of the base, run ``repair-layout``
-------------------------------------------

``signoff run signoff/fmm_engine.toml -j 11 --record --out build/signoff/base`` on the final
database (the flow of commit fc786d9), 50 minutes, beside the own checks, the scan shift and
four-state simulations and ``make views VARIANT=base`` (which wrote every view)::

  FAIL  slack        41 of 42 items passed, 1882 s
          fail setup/func/SS: -0.003869 ns (at least 0), exp_req_addr[12] to u_exp_port.lane_select[0]$_DFF_P_/D; 1 of 24896 endpoints miss, by 0.003869 ns in all
  PASS  clocks       16 of 16 items passed, 2600 s
  PASS  drc          3 of 3 items passed, 2637 s
  PASS  gatesim      22 of 22 items passed, 2663 s
  PASS  mutants      2 of 2 items passed, 2829 s
  PASS  rtl          7 of 7 items passed, 3012 s
  SIGNOFF FAIL fmm_engine-base (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, level

Worst slacks (ps): setup +197.3 TT, +260.7 FF; hold +6.7 SS, +7.6 TT, +1.9 FF; shift setup +730.1
at SS. Electrical: slew 0.3119 ns at SS (limit 0.32), capacitance 16.22 fF. Clocks: clock-pin
slew 53.9 ps at TT; port skew on clk_core 28.3, 26.7 and 25.9 ps at SS, TT and FF (record_accepted;
the command's bar is 62.5 ps). IR drop 1.25% VDD and 1.31% VSS, power 86.50 mW at TT. Coverage
99.822% of lines and 99.747% of branches; mutants 30 of 30 and 20 of 20, 90.0% of each by the
bench alone. The RTL match passed with 474 of 37,037 compare points on 20,000 random cycles.

The failing path enters at ``exp_req_addr[12]``, whose input delay of 560 ps counts from the
clock pin of ``rec_data[261]`` (462.6 ps at SS, the register the constraints pick at the clock's
mean arrival), and runs through two hold buffers of the ECO round (``hold10585``, 82 ps, and
``hold10556``, 81 ps) to ``u_exp_port.lane_select[0]``, behind the expansion port's request gate,
which the clock skew stage delayed by two stages. The last-repairs stage read +6.3 ps of setup at
SS there. The cause is the order in which the flow's stages read their inputs: the constraints
take as reference of the port budgets the register at the clock's mean arrival when they are
read, and the stages read them before the extraction. Read that way, the reference is
``gen_lane[2].u_lane.u_factor.r2_a_q[13]`` at 452.4 ps; read after the extraction, as the
sign-off reads them, it is ``rec_data[261]`` at 462.6 ps. OpenSTA sessions with SS alone on the
final database and the flow's extraction read::

  extraction, then constraints     worst slack max -3.8687   (u_exp_port.lane_select[0])
  constraints, then extraction     worst slack max 6.2995    (u_exp_port.lane_select[0])

An earlier reading put the difference on the three corners loaded together; with SS alone and
the constraints read first the slack is the same +6.3 ps, so the corners are not the cause. The
setup stage and the reading order that mend it are in run ``repair-split`` below.

Base revision, run ``repair-split``
-----------------------------------

``make final VARIANT=base`` with the flow of commit b78ac62 on the cached databases of run
``repair-layout``: the clock skew stage, the last repairs, the new setup stage and the final stage
ran again; the ECO round and the threshold swap were unchanged, and so was their output.

Two changes reach this database. The clock skew and last-repairs stages, and the new setup stage,
read the extraction before the constraints, as the sign-off reads them (see the sign-off of run
``repair-layout`` above). And the clock skew stage splits a shared leaf: where a lane's registers on
a leaf that clocks mostly another lane find no leaf of their own lane nearby, the registers of the
lane that needs a later clock move to a new leaf buffer behind the shared leaf, fed by its output,
when every other group on the leaf may stay. Its report::

  leaf clkbuf_leaf_78_clk_core_regs: its 4 registers of lane1 move to new leaf eco_skew_1_leaf_0 (BUFx2_ASAP7_75t_L) behind it, now 464.6-464.6 ps
  leaf clkbuf_leaf_98_clk_core_regs: its 19 registers of lane1 move to new leaf eco_skew_1_leaf_1 (BUFx8_ASAP7_75t_L) behind it, now 477.2-477.2 ps
  leaf clkbuf_leaf_129_clk_core_regs: its 4 registers of lane1 move to new leaf eco_skew_1_leaf_2 (BUFx2_ASAP7_75t_L) behind it, now 468.3-468.3 ps

The last lane 1 register of clkbuf_leaf_79 moved to new leaf 0 (21.6 um away), and one to
clkbuf_leaf_80, as before. The first form of the split fed the new leaf from the shared leaf's
input net. Its trial was stopped after the stage's estimate: the input net of clkbuf_leaf_78 took
a placement estimate in place of its extraction (it had gained a pin), and the estimate read the
wire to the leaf at 48 ps against 18 ps extracted, so lane 2's registers on leaves 78 and 79 came
out at 491 to 496 ps, 45 ps late.

========================  ==========================================================
Stage                     Result
========================  ==========================================================
clock skew stage          2 far stages resized, 32 registers moved (3 new leaves),
                          55 stages added and 6 removed at 50 nodes, 4 hold buffers;
                          1,398 nets routed again: 0 router markers, 29 min 41 s,
                          35.8 GB peak; SS setup +39.1 ps, hold +9.5 SS, +4.9 TT,
                          -1.6 FF ps (three corners in one session)
last repairs              1 hold buffer, 1 slew buffer; 71 nets routed again: 246, 11,
                          10 and 0 markers, 22 min 8 s, 32.9 GB peak; SS setup +39.1
                          ps, hold +9.5 SS, +8.0 TT, +1.9 FF ps
setup stage               no endpoint below +3 ps at SS (+39.1 ps), so no swap; hold
                          +1.7 FF, +8.0 TT, +9.5 SS ps, each corner alone
final                     database, GDS and runs/base_final_split.png
========================  ==========================================================

The clock skew stage's report after its route (late rising arrival at SS)::

  lanes after the route: lane0 462.6-491.7 (29.1) lane1 464.9-492.4 (27.6) lane2 429.0-459.7 (30.7) port 437.5-491.0 (53.5)
  port registers after the route: clk_core mean 461.9 ps, 892 port registers, farthest +29.1 ps (record_accepted$_SDFF_PN0_)

Lane 1 spread 45.0 ps on the same report in run ``repair-layout``.

Own checks on the final database (``make own-checks VARIANT=base``, each corner in a session of
its own on its own extraction; build/base/reports/own_checks.txt), every rule passing:

==========================  ================  ================  ================
Figure                      SS                TT                FF
==========================  ================  ================  ================
port registers, clk_core    28.9 ps, pass     27.1 ps, pass     26.4 ps, pass
port registers, clk_fabric  6.1 ps, pass      7.4 ps, pass      7.9 ps, pass
skew, lanes 0 / 1 / 2       27.1 / 24.6 /     26.6 / 24.7 /     27.6 / 25.6 /
                            29.9 ps, pass     22.6 ps, pass     21.4 ps, pass
clk_core insertion          356.7 to 461.5    258.4 to 342.1    203.1 to 275.2
                            (mean 432.6)      (mean 315.0)      (mean 248.8)
SRAM clock lead, least      -                 -                 86.6 ps, pass
==========================  ================  ================  ================

Lane 1 read 40.0 ps at SS in run ``repair-layout``; before the RTL repair the base's lanes read
34.4, 24.8 and 29.2 ps at SS (run ``skew-chain``). Floorplan 10 of 10, threshold mix 20.41% SLVT
with none in the tree or the flip-flops, 94,313 instances with taps, fill and decap left out.
Scan shift on the final netlist passes (16 chains, 11,741 flops, 1,540 shift cycles), the
four-state run passes (9 control outputs), and ``make views VARIANT=base`` wrote every view.

Sign-off of the base, run ``repair-split``
------------------------------------------

The first run, ``make signoff VARIANT=base SIGNOFF_JOBS=7`` (``signoff run signoff/fmm_engine.toml -j 7
--record --out build/signoff/base``, 84 minutes beside revision B's detailed route), passed every
item of ``slack`` but the pending row of the setup miss, which the database no longer has::

  FAIL  slack        42 of 43 items passed, 4118 s
          fail pending/*: nothing fails under the pending row fmm_engine-base:slack: remove the row
  SIGNOFF FAIL fmm_engine-base (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the row removed (commit 7468109), ``signoff run signoff/fmm_engine.toml -j 10 --record --out
build/signoff/base2`` on the same database::

  PASS  slack        42 of 42 items passed, 1357 s
  PASS  clocks       16 of 16 items passed, 3113 s
  PASS  drc          3 of 3 items passed, 3753 s
  PASS  gatesim      22 of 22 items passed, 4139 s
  PASS  rtl          7 of 7 items passed, 4396 s
  SIGNOFF PASS fmm_engine-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 73 minutes beside a CI dry run.

Worst slacks (ps): setup +39.1 SS (lane 2, ``u_mac.tag[28]`` to ``potentials[151]``), +202.1 TT,
+260.7 FF; hold +9.5 SS, +8.0 TT, +1.7 FF (``exp_req_addr[8]`` to ``exp_slot[2]``); shift setup
+729.8 at SS. The input path from ``exp_req_addr[12]`` that missed by 3.9 ps in run
``repair-layout`` is no longer among the worst: the clock skew stage, timing it against the
sign-off's reference register, kept its endpoint's clock later, and the setup stage found no
endpoint below +3 ps at SS. Electrical: slew 0.3119 ns at SS (limit 0.32), capacitance 16.22 fF
at FF. Clocks: clock-pin slew 55.4 ps at TT; port skew on clk_core 28.9, 27.1 and 26.4 ps at SS,
TT and FF (record_accepted; the command's bar is 62.5 ps). IR drop 1.24% VDD and 1.31% VSS, power
86.50 mW at TT. Coverage 99.822% of lines and 99.747% of branches; mutants 30 of 30 and 20 of 20,
90.0% of each by the bench alone.

Revision B, run ``revb-repair-layout``
--------------------------------------

``make grt VARIANT=revb`` from the base netlist in the fixed outline (55.39%): placement 88,020
instances (+31.7 ps), clock tree SS setup +12.5 ps, hold +5.4 ps (12 leaf nets split by 26
buffers). The first global route ended with no overflow (GRT-0096 total 0), and the repair that
follows it added 140 slew buffers, 47 setup buffers and 302 hold buffers. The stage then stopped::

  grt: SS setup_ps -21.1 hold_ps -37.3
  Error: grt.tcl, 54 grt: global route overflows, see build/revb/reports/grt_congestion.rpt

The report lists seven gcells in one column, x 26.79 to 27.36 um and y 67.83 to 71.82 um, each
at a usage of about 220 against a capacity of 26, on the east side of the front-end channel
(the pin edge of the second particle buffer is at x 28.89 um); the nets in it are the buffer's
read data and the gated clocks of lane 0's setup unit.

That overflow was never in a finished route. The router writes its congestion report when the
first pass of a route overflows, before its extra iterations, and leaves the file in place when
the iterations remove the overflow. A copy of the stage that routed once more after the repair
showed it: its report carried the time of the first route (21:53, while that route ran to
21:53:46), held the same seven gcells with the same usage, and the incremental route after the
repair, given a report file of its own, wrote none. The stage had judged the file, not the
route. It now reads the overflow from the final congestion table of the first route's own
output (GRT-0096, captured with ``utl::teeStringBegin``; a missing table stops the stage), and
fails on a report of the incremental route, which prints no table. The parser read 0 from the
base's and revision B's logs, 194 from an edited log and stopped on text without a table.

Run ``revb-repair-grt`` is ``make grt VARIANT=revb`` with that stage (commit 7b07a8d) on the
cached clock-tree database; it redid only the global route::

  grt: first global route, final overflow 0
  grt: SS setup_ps -21.1 hold_ps -37.3
  grt: no overflow

Its worst setup path at SS (-21.1 ps) runs in lane 0's setup unit through a hold buffer and
three placement buffers on long nets; its worst hold path at FF (-40.3 ps) is a scan shift path
in lane 0 with 71 ps between the two registers' clocks. Only 13 cells moved more than 2 um in
the repair's legalization, none of them a clock cell. The previous RTL's revision B reached
its sign-off (run ``revb-signoff``) from a global route at -102.8 ps setup and -35.7 ps hold at
SS (runs/revb-grt-corner.rst). The base's global route was not run again with the new stage:
its database is unchanged, and its log's final table reads 0 overflow.

Revision B's detailed route was not started in that session: a detailed route takes 30 to
39 GB, and the base's ECO round and its later stages, each with a detailed route, held the
machine's 47 GB.

Revision B's detailed route (``make route VARIANT=revb``) was then started twice. The first start
was stopped by hand after 20 minutes, to give the base's clock skew stage the memory for its own
route. The second ran beside the base's first sign-off run of run ``repair-split`` and was killed
by the kernel's out-of-memory killer after 72 minutes, in its iteration 1 (the second), at 30.5 GB
resident (``Out of memory: Killed process ... (openroad.bin) ... oom_score_adj:1000``; the
route had been given the highest score so that the sign-off run would be kept). It was not
started again in that session.

Revision B, run ``revb-repair-route``
-------------------------------------

``make route VARIANT=revb`` on the global-route database of run ``revb-repair-grt``, alone on
the machine, then ``make final VARIANT=revb`` from its routed database (flow of commit b78ac62):

========================  ===================================================================
Stage                     Result
========================  ===================================================================
detailed route            0 violations after 8 iterations, 2 h 35 min on 8 threads (2 h 29 min
                          in the router), 30.2 GB peak
ECO round, before         SS setup -27.1 ps, hold -19.1 SS / -26.3 TT / -35.5 FF ps
                          (extracted, before the ECO's edits)
ECO round, clock skew     lane 0 at SS 385.1 to 559.4 ps (174.3 ps) before and 386.8 to
                          562.7 ps (176.0) after its passes; lanes 1 and 2 from 94.3 and
                          110.6 ps to 33.9 and 31.3 ps (edited nets estimated)
ECO round, repair         1,323 hold buffers across leaves; as repaired SS setup +13.7 ps, hold
                          +10.0 SS / +18.5 TT / +10.1 FF ps
ECO round, route          4,200 cells changed, every wire (88,177 nets) routed again, 0
                          violations after 8 iterations
ECO round, after          SS setup -22.5 ps, hold -104.5 SS / -97.6 TT / -95.2 FF ps
threshold swaps           7 setup swaps and 274 hold swaps; SS setup +7.1 ps, hold -59.8 SS /
                          -72.3 TT / -80.7 FF ps (the stage leaves hold to the last repairs)
clock skew stage          a second run, from the threshold swaps' database: 19 far stages
                          resized, 20 registers moved to leaves of their own lane, node edits,
                          hold repair and a route of the touched nets with 0 violations; after
                          it SS setup -17.2 ps, hold +3.5 SS / -11.3 TT / -21.2 FF ps, and the
                          stage stops on its own setup check without writing its database
                          (build/revb/reports/eco_skew_1.txt); lane 0 at SS 388.7 to 669.6 ps
                          (280.9 ps), lanes 1 and 2 38.0 and 29.0 ps (extracted)
========================  ===================================================================

The hold misses after the ECO round's route come from lane 0's clock. The stage compares each
register's routed clock arrival with its arrival as repaired (build/revb/reports/eco.txt)::

  clock arrival routed minus as repaired, early (FF): 11761 registers, mean 0.8 ps, from -18.2 to 118.9 ps
    later by 118.9 ps early, 158.3 ps late: gen_lane[0].u_lane.r2_factor_a[8]$_DFF_P_/CLK
    later by 116.2 ps early, 192.8 ps late: gen_lane[0].u_lane.u_factor.r2_b_q[5]$_DFF_P_/CLK

The registers of lane 0's factor unit are clocked up to 119 ps later once routed than the
repair assumed, so the hold buffers sized for the estimate fall short by about 100 ps, and the
same leaves set lane 0's spread. On the extracted wires that the clock skew stage reads, lane 0
spans 387.2 to 752.0 ps at SS; its latest leaf, the factor unit's slew-split leaf
``clock_slew_eco_12``, arrives at 751.5 ps, about 250 ps after lanes 1 and 2.

The cause is the placement of lane 0's clock tree. Probes of the databases (OpenROAD queries,
not part of the flow) read:

- Before legalization, the tree builder put the two leaf buffers of each of lane 0's setup and
  factor clock gates on the west edge of the second particle buffer (x 28.9 um), with their
  registers on the east side of that macro (x 46 to 64 um), and the leaves of lane 0's record
  registers and of the front-end outputs on the east edge of lane 0's bank 0 (x 62.4 um), with
  their registers in the front-end channel to the west. Each of these buffers stood on a macro
  edge, and on the edge away from its registers.
- Legalization stacked 45 such buffers, whose loads reach past x 45.6 um, in the 10 um
  front-end channel (x 18.9 to 28.9 um). The first global route counted 219 to 222 wires
  against 26 tracks in the tiles at x 26.8 to 27.4 um, y 67.8 to 71.8 um, almost all of them
  clock nets of lane 0's setup unit (build/revb/reports/grt_congestion_first.rpt).
- Routed, those clock wires detour: ``clknet_leaf_12_clk_core`` (three pins, 21.8 um half
  perimeter) takes 60 um of wire in the detailed route and 129 um after the ECO round's route
  of every wire; ``delaynet_40_clk_core`` 85 um and then 174 um for 62.5 um; and the BUFx2 stage
  ``clock_slew_eco_12_stage_3`` drives 164 um of M4 to M6 to its one load 41 um away. The ECO
  round's estimate of its edited clock nets assumes a wire near the half perimeter.

Clock tree buffers are now moved to their loads after the tree is built
(flow/clock_recentre.tcl), and revision B is laid out again from the clock tree (run
``revb-recentre`` below). This layout is not signed off, and its last repairs, setup and
final stages have not run.

Clock tree re-centring, runs ``revb-recentre-grt``, ``base-recentre-grt`` and ``revb-recentre``
-----------------------------------------------------------------------------------------------

Flow of commit 9e085ea: after the tree is built and the wide leaves are split, each tree buffer
that lies more than 8 um from the median of its loads' pins, or on a macro, moves to that median
(flow/clock_recentre.tcl, leaves first), and a median on a macro goes to the macro side with the
least wire to the loads. The builder's delay buffers stay. Both revisions' clock trees were
built again from the placed databases of runs ``revb-repair-grt`` and ``repair-layout``
(4 threads). Revision B's clock tree and global route ran from a scratch folder with the
committed scripts and were copied into the build folder with the stamps that make writes for
them; the base's ran under make.

========================  =======================================  =======================================
Stage                     Revision B (run ``revb-recentre-grt``)   Base (run ``base-recentre-grt``)
========================  =======================================  =======================================
re-centring               336 of 1,518 tree buffers moved,         293 of 1,507 moved, farthest 69.0 um
                          farthest 62.9 um
clock tree, timing        SS setup +12.0 ps, hold +10.0 SS /       SS setup +7.9 ps, hold +7.0 SS /
(placement estimate)      +2.5 FF ps (before: +12.5, +5.4 / +3.6)  +3.2 FF ps (before: +10.5, +7.1 / +2.4)
first global route        no overflow in any pass, no congestion   no overflow
                          report (before: 7 tiles at 219 to 222
                          wires of 26 in the front-end channel)
global route, repaired    SS setup -13.1 ps, hold -2.4 SS /        SS setup +4.8 ps, hold -0.2 SS /
                          -5.8 FF ps (before: -21.1, -37.3 /       -0.1 FF ps (before: +2.6, +2.4 /
                          -40.3)                                   -3.7)
========================  =======================================  =======================================

On revision B the moved buffers include the 61 that stood on the second particle buffer's
west edge (x 28.9 um), 53 of them now at x 47 to 64 um beside their registers; lane 0's record
and front-end output leaves, from the east edge of lane 0's bank 0 (x 62.8 um) to x 22 to 28 um
in the front-end channel; and lane 2's factor pipeline leaves, from the east edge of its bank 0 (x 202
to 204 um) to x 160 to 166 um (build/revb/reports/cts_recentre.txt). Skew within
each lane at SS on the placement estimate (own check on the clock tree database, not a
sign-off figure) reads 112.6 / 81.8 / 85.6 ps against 86.4 / 88.7 / 76.1 ps before; that
estimate leaves out the detours that set lane 0's routed clock before, and the ECO round and
the clock skew stage balance the lanes on extracted wires.

Run ``revb-recentre``: ``make route VARIANT=revb`` on that global route (8 threads, beside
other work on the machine): 0 violations after 7 iterations (22,832, 2,789, 2,021, 76, 2, 2,
0), 2 h 42 min for the stage, 2 h 36 min in the router, 30.9 GB peak. The own clock check
(scripts/check_clocks.tcl, DB set to the routed database, extracted with rcx_patterns.rules, a
session per corner) reads, before any ECO stage, against the first layout's routed database of
run ``revb-repair-route`` read the same way at SS:

=============================  ======================  ======================  ======================
Figure                         SS                      TT                      FF
=============================  ======================  ======================  ======================
lanes 0 / 1 / 2                114.6 / 109.3 / 75.1    96.2 / 88.4 / 52.5      85.4 / 76.5 / 39.9
                               (before: 160.3 / 88.2
                               / 104.0)
clk_core skew, all registers   127.3 (before: 174.4)   100.9                   85.9
clk_core insertion, max        471.8 (before: 522.5)   351.4                   283.2
port registers, clk_core       80.8 (before: 65.5)     66.8                    58.8
SRAM lead, least               133.0                   99.0                    78.9 (50 required)
=============================  ======================  ======================  ======================

The routed database's cells and SRAMs are in runs/revb_route_recentre.png, drawn by
flow/picture.py (1600 x 860) from a DEF that ``write_def`` wrote from build/revb/5_route.odb.

Lane 0's routed spread is now close to its placement estimate (112.6 ps on the clock tree
database), where the first layout's read 160.3 ps routed against 86.4 ps estimated. The
routed clock wire falls from 41,344 to 38,998 um (scripts/clock_wire_ratio.py). Lane 0's setup
leaves still clock registers on both sides of the second particle buffer, so their wires cross
it: the highest ratio of routed length to half perimeter is 4.28 (``gen_particle[1].rsq_clk``,
31.5 um), against 4.78 before (``clknet_leaf_14_clk_core``). Lane 1 spreads 21 ps more than in
the first layout; its latest leaves are named below.

``make eco VARIANT=revb`` was started on this database and stopped by hand after 22 minutes,
once its clock skew repair had reported (build/revb/reports/eco_clock_skew.txt; late rising
arrival at SS, the repair's own measure, edited nets estimated): lanes 0 / 1 / 2 from 119.4 /
116.8 / 80.2 ps to 103.6 / 70.1 / 36.4 ps. Lane 0's earliest register,
``gen_lane[0].u_lane.u_bank_ctrl.read_bank_2[1]`` at 387.5 ps, hangs on
``clknet_4_2__leaf_clk_core_regs`` beside seven leaf buffers, a level above the leaves, where no
stage can go without delaying them; the first layout has the same register on the same net, and
the base's routed database has no register on such a net. The repair now gives such a register
a BUFx2 leaf of its own on that net (commit e0ceceb). The ECO round of that commit, run on this
database in a scratch folder and stopped by hand in its route of every wire, moved that one register and
took lane 0 to 47.5 ps (lanes 1 and 2 unchanged at 70.1 and 36.4 ps). Lane 1's latest leaves
are its bank controller's response clock leaves (497.9 to 502.5 ps). A probe of the routed
database (OpenROAD queries, not part of the flow) finds lane 1's response clock gate at x 163.5
um on the ungated leaf ``clknet_leaf_47_clk_core``, whose BUFx8 driver stands at x 208.6 um
beside lane 2's gate: four clock gates (both lanes' response gates, the configuration crossing's
and a counter's), 66.5 um of half perimeter and 157 um of routed M4 and M5. Lane 1's response leaves arrive about 48 ps after lane 2's at SS (502 against 455 ps, late
rising arrival on the extracted wires). The ECO round has no edit that speeds a whole gated
tree; the clock skew stage's earlier-feed edit (a late node takes its clock from a nearby
earlier net of the tree) has not yet run on this database. The ECO round has not run
to its end on this database, and the stages after it have not run.

Revision B from synthesis on an empty build folder, run ``revb-gate-feed``
------------------------------------------------------------------------

The build folder of runs ``revb-recentre`` and ``repair-split`` was not on the machine when
this run started, so revision B was laid out again by make from synthesis, at commit 5a9f985.
That commit adds one edit to the ECO round's clock skew repair (flow/clock_skew_eco.tcl, "Clock
gates on long wires"): a clock gate of one lane that stands more than 20 um from its leaf
driver, on a net with other loads, and whose registers arrive more than half the 20 ps window
after the lane's median, takes its clock from an ungated net of the same tree whose driver
stands within 20 um of it and leads its clock pin by 5 ps at least, the one that brings the
registers' mean nearest the median and at least 5 ps nearer than before. The router and the
stages that route again run on twelve threads from commit 092e282.

========================  ==================================================================
Stage                     Result (``make route VARIANT=revb``, 12 threads for the router)
========================  ==================================================================
synthesis                 82,625 cells
placement                 88,020 instances, worst setup +31.7 ps (placement estimate)
clock tree                12 leaf nets split by 26 buffers, 336 of 1,518 tree buffers moved
                          to their loads (farthest 62.9 um); SS setup +12.0 ps, hold +10.0 ps
global route              no overflow; SS setup -13.1 ps, hold -2.4 ps at SS and -5.8 ps at FF
detailed route            0 violations after 7 iterations, 3 h 51 min in the router,
                          32.2 GB peak
========================  ==================================================================

Every figure through global route equals run ``revb-recentre-grt``, and the router's markers
after each iteration (22,832, 2,789, 2,021, 76, 2, 2 and 0) and its total wire length
(627,810 um) equal those of run ``revb-recentre``, which ran on eight threads on another
machine. Here the iterations took 57, 69, 54, 32, 7, 2 and 11 minutes (10 to 11 cores busy in
the long ones), 3 h 51 min in all, against 2 h 36 min for run ``revb-recentre``. Eight and
twelve threads were not compared on one machine, so the twelve-thread setting has not been
shown to shorten the route.

The new edit was tried on this run's clock tree database before the route, with placement
estimates in place of the extraction and the repair cut after the edit (a session outside the
flow). It moved five gates: lane 0's two record gates, lane 1's response and product gates, and
lane 2's setup accumulator gate. Lane 1's response gate left ``clknet_leaf_47_clk_core`` for
``delaynet_26_clk_core``, 19.8 um away, and its registers' mean went from 493.8 to 453.7 ps
against a lane median of 462.0 ps. Lane 0's capture gate was kept, since its only nets within
20 um would have put its registers further from the median than before (a first version
without that condition moved it and made lane 0's earliest register 17 ps earlier). On those
estimates the lanes' ends hardly move (lane 1 495.8 ps latest before the edit, 499.0 after, set
by another leaf), so the edit's worth is judged on the routed wires of the ECO round, which has
not run on this database.

The own clock check on this routed database (scripts/check_clocks.tcl, ``DB`` set to
build/revb/5_route.odb, a session per corner, before any ECO stage) reads the same figures as
run ``revb-recentre``:

=============================  ======================  ======================  ======================
Figure                         SS                      TT                      FF
=============================  ======================  ======================  ======================
lanes 0 / 1 / 2                114.6 / 109.3 / 75.1    96.2 / 88.4 / 52.5      85.4 / 76.5 / 39.9
port registers, clk_core       80.8                    66.8                    58.8
port registers, clk_fabric     13.4                    15.6                    17.1
clk_core insertion, mean       391.0 (344.5 to 471.8)  284.6 (250.5 to 351.4)  224.4 (197.2 to 283.2)
SRAM lead, least               133.0                   99.0                    78.9 (50 required)
=============================  ======================  ======================  ======================

The worst clk_core port register is ``gen_lane[1].u_lane.exp_rdata[0]`` at every corner (895
registers). ``make eco VARIANT=revb`` was started on this database and stopped by
hand at the end of the session, after its clock skew repair had reported (build/revb/logs/5_eco.log;
late rising arrival at SS, the repair's own measure, edited nets estimated). On the extracted
wires the new edit moved the same five gates as in the trial:

::

  gate gen_lane\[1\].u_lane.u_bank_ctrl.u_response_gate.u_icg: 45.6 um from its driver on clknet_leaf_47_clk_core, lane1 mean 500.5 ps (median 419.2), clock pin 408.2 ps; takes delaynet_26_clk_core, 19.4 um away
  gate gen_lane\[1\].u_lane.u_bank_ctrl.u_response_gate.u_icg: registers' mean 500.5 ps before, 412.5 after (estimated)
  after the gates moved (edited nets estimated) lane0 368.6-471.7 (103.1) lane1 387.2-464.2 (77.0) lane2 375.4-447.8 (72.4)
  after the second pass (edited nets estimated) lane0 439.3-494.9 (55.6) lane1 424.9-467.2 (42.3) lane2 426.2-467.9 (41.7)

Lane 1's upper bound fell from 502.4 to 464.2 ps, and after the stages its spread reads 42.3 ps
on the repair's estimate, against 70.1 ps in the scratch run of commit e0ceceb on the routed
database of run ``revb-recentre``, whose router markers, wire length and clock figures this one
repeats. Lanes 0 and 2 read 55.6 and 41.7 ps, against 47.5 and 36.4 ps there: their latest
registers end 20 to 23 ps above the bounds that the stages aimed at (471.7 and 447.8 ps), and
the cause has not been traced. These are estimates of the
ECO round before its hold repair and route. The round's route, the threshold swap and the clock
skew stage, which judges the lanes again on extracted wires, have not run.

Function and CI
---------------

CI dry runs (``.ci/run`` in a fresh clone, empty HOME) on this RTL:

- commit 5f37885: 9 steps passed. Coverage 99.822% of lines and 99.747% of branches; mutants 29
  of 30 and 20 of 20. The survivor, mutant 14, inverts ``!core_rst_n`` in the clear of the status
  crossing's acknowledge, so the acknowledge is pinned at 0 for a few cycles after the release
  instead of cleared in the reset. A snapshot taken then clears the sticky events, and the
  batch_done of the reset can be lost. The ``core_reset`` run now applies twelve more core resets
  alone at moving points against the handshake and checks each for one IRQ_STATUS batch_done
  within 40 fabric cycles. The sign-off's mutated netlist fails it at the second reset
  (``IRQ_STATUS batch_done not set within 40 fabric cycles of core reset 1``), and the clean RTL
  passes all 11 runs.
- commit c5cc501: 9 steps passed. Mutants 30 of 30 and 20 of 20 (one of the control draw proved
  equivalent and replaced), 27 of 30 and 18 of 20 by the bench alone; coverage as before.
- commit 5a9f985, beside revision B's detailed route: 9 steps passed (``bench``, ``coverage``
  and ``mutants`` among the sign-off command's items; the function step took 32 minutes).

Not run on this RTL: revision B's ECO round to its end, threshold swap, clock skew stage, last
repairs, setup stage and final stage, its sign-off, own checks on a final database, scan shift,
four-state and views; the base's layout with the current flow beyond its global route.
