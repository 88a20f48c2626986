# fmm_engine

fmm_engine is the fast-multipole expansion engine of one octree tile in the
far-field cluster of a molecular-dynamics accelerator. In P2M mode it adds
particle records into the multipole expansions of their leaves (degree 8,
45 complex terms), and in M2P mode it evaluates stored expansions at
particles and streams out partial potentials. Each lane finishes one
particle-leaf interaction per 90 core cycles. The block is implemented in
ASAP7 at 800 MHz with our own Yosys and OpenROAD scripts, flat, in two
outlines from one frozen netlist: the base revision and revision B (a north
edge 7.92 um lower, at 55% starting utilization).

<img src="runs/base_final_split.png" width="420" alt="Base revision, final database of run repair-split, this RTL"> <img src="runs/revb_routed.png" width="420" alt="Revision B, final database of run revb-skew-chain, previous RTL">

Base revision (left, run `repair-split`, this RTL) and revision B (right,
run `revb-skew-chain`, the previous RTL): cells and SRAMs of each final
database (drawn by the final stage, flow/picture.py).

**The base revision is signed off on the current RTL (run `repair-split`,
SIGNOFF PASS, flow of commit b78ac62); revision B is not.** The RTL changed at
commits ce5a1e2 and d61e2d4 to mend two faults, each caught by a new test that fails on
the previous RTL: a P2M pair that launched exactly one cycle after the last
issue slot lost its term-0 read to the earlier pair's term-44 write in bank
0, and either reset could change the data of an open transfer in the
configuration or status crossing.

- Base revision, run `repair-split` (runs/repair-layout.rst): the final
  database of this RTL, built with the flow of commit b78ac62, ends in
  SIGNOFF PASS with 28 items passed (setup +39.1 ps at SS, hold +1.7 ps at
  FF). Port-register skew and skew within each lane meet the
  specification's 30 ps at SS, TT and FF (own checks), and scan shift,
  four-state and the hand-off views pass on it. Its first sign-off run
  failed only on the pending row for the setup miss that this database no
  longer has; the row was removed and the second run passed. The flow has
  changed since at one point: once the clock tree is built, its buffers
  move to their loads (commit 9e085ea). The base is laid out with that
  change through global route only (run `base-recentre-grt`: no overflow,
  SS setup +4.8 ps, hold -0.2 ps at SS), so `make final VARIANT=base` at
  this commit builds the base again from its clock tree, and that layout
  is not signed off.
- Revision B, run `revb-repair-route` (runs/repair-layout.rst): on this
  RTL its detailed route and its ECO round's route of every wire ended
  with 0 violations, but lane 0's routed clock ran late. The tree builder
  had left lane 0's tree buffers on macro edges away from their registers,
  legalization stacked 45 of them in the front-end channel, where the
  first global route counted up to 222 wires on 26 tracks, and the routed
  clock wires there took up to four times their half perimeter. The clock
  skew stage then stopped on its own setup check (SS setup -17.2 ps, hold
  -21.2 ps at FF; lane 0 spread 280.9 ps at SS). The flow now moves each
  tree buffer to its loads (flow/clock_recentre.tcl), and revision B is
  laid out again from its clock tree (run `revb-recentre`): its first
  global route has no overflow, its repaired global route reads SS setup
  -13.1 ps and hold -5.8 ps at FF (before: -21.1 and -40.3 ps), and its
  detailed route ends with 0 violations (2 h 42 min, 30.9 GB peak). On its
  extracted wires, before any ECO stage, the lanes spread 114.6 / 109.3 /
  75.1 ps at SS (lanes 0 / 1 / 2; the first layout's routed database read
  160.3 / 88.2 / 104.0 ps), and lane 0 now reads about what its placement
  estimate gave (112.6 ps) where the first layout's read 74 ps more. Its
  ECO round was stopped after its clock skew repair, which left lane 0 at
  103.6 ps, set by one register hung on a tree net above the leaves; the
  repair now gives such a register a leaf of its own (commit e0ceceb), and
  with it a scratch run of the round reached 47.5 ps for lane 0 (lane 1
  70.1 ps, lane 2 36.4 ps; the repair's own estimate). The ECO round and
  the later stages have not run to the end on it.

The revision B figures in the table below are those of the previous RTL
(rtl/ of commit c47dd76), built and signed off at commit aad04fe, whose
last runs were:

- Base revision, run `skew-chain` (runs/skew-chain.rst): SIGNOFF FAIL with
  27 items passed and `rtl` failed (the register match left 94 registers
  without a partner). An `--only rtl` run on the same database passed. The
  base was last signed off in run `eco-cross` (runs/base-eco-cross.rst).
- Revision B, run `revb-skew-chain` (runs/skew-chain.rst): SIGNOFF PASS, 29
  passed; setup +10.0 ps at SS, hold +2.0 ps at SS.

Release 1.0 (tag `release-1.0`) was made on the previous RTL's final
databases before the clock skew stage joined the chain (runs `eco-cross` and
`revb-signoff`): the release runs of the sign-off command on both ended in
SIGNOFF PASS (runs/release-1.0.rst): run `base-release-2` (29 passed) and run
`revb-release` (30 passed), under which the bench alone catches 27 of 30 and
18 of 20 mutants against bars of 85% and 70%.

Open (Status below, each in signoff/pending where it is a target): the
layout and sign-off of revision B on this RTL, and with it skew within a
lane and port-register skew on revision B (the base meets the
specification's 30 ps for both); the base's layout and sign-off with the
current flow beyond its global route; and the wall time of a
clean-checkout `make signoff`.

RTL: changed at commits ce5a1e2 (the P2M launch and the two crossings) and
d61e2d4 (the configuration crossing's final flag, off the clock gate, for
test mode), after the freeze at commit c47dd76. The files of rtl/ have not
changed since. An
RTL change needs a reason from a report, a review or a failing test, and
coverage runs in CI.

## Targets and results

Base figures come from run `repair-split` on this RTL (runs/repair-layout.rst, runs/runs.csv,
runs/signoff.csv): its final database, built with the flow of commit b78ac62 from the routed
database of run `repair-layout` through the ECO round, the threshold swap, the clock skew stage,
the last repairs, the setup stage, fill and GDS, then `signoff run --record` (SIGNOFF PASS, the
second run at commit 7468109) and the own checks.
Revision B figures come from run `revb-skew-chain` (runs/skew-chain.rst) at commit aad04fe on
the previous RTL, unless a row names another run; rows marked with an older run were not measured
again on that database. Coverage and mutants of the base come from its sign-off run.
Figures on paths that touch an SRAM rest on its typical-only view and are
estimates, as are power and IR drop (SRAM power from the specification's
figures).

| Target | Required | Base (run `repair-split`, this RTL) | Revision B (run `revb-skew-chain`, previous RTL) | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 800 MHz, 0.63 V, 100 C, 5% OCV | +39.1 ps (lane 2, u_mac.tag[28] to potentials[151]), passes; +202.1 TT, +260.7 FF ps | +10.0 ps, passes | signoff `slack` |
| Hold at FF, TT and SS | no violation | +1.7 FF, +8.0 TT, +9.5 SS ps, passes | +4.3 FF, +9.2 TT, +2.0 SS ps, passes | signoff `slack` |
| Shift mode, 100 MHz | no violation | setup +729.8 ps, hold as func | setup +498.2 ps, hold as func | signoff `slack` |
| Slew, capacitance, port buffers | Liberty and SDC limits | slew 0.3119 ns worst at SS (limit 0.32), capacitance 16.22 fF at FF (limit 23.04), port buffers; pass | slew 0.3065 ns worst at SS, capacitance 18.46 fF worst at FF, port buffers; pass | signoff `electrical` |
| Clock-pin slew at TT | at most 60 ps | 55.4 ps worst, passes | passes; 51.2 ps worst in run `revb-signoff`, not read again | signoff `clocks` |
| Port-register skew | every port register within 30 ps of its clock's mean arrival, every corner | 28.9 SS, 27.1 TT, 26.4 FF ps clk_core (record_accepted, 892 registers), 6.1, 7.4, 7.9 ps clk_fabric; passes (the sign-off command's `clocks` reads the same) | open: 55.0 ps clk_core, 16.8 ps clk_fabric at SS in run `revb-signoff` (signoff `clocks`); this RTL, as for the base: 69.8 and 14.7 ps | own `check_clocks.tcl`, signoff `clocks` |
| Skew within a lane | 30 ps | 27.1 / 24.6 / 29.9 ps SS, 26.6 / 24.7 / 22.6 TT, 27.6 / 25.6 / 21.4 FF (lanes 0 / 1 / 2); passes | 67.9 / 34.1 / 26.7 ps SS, 48.9 / 25.0 / 19.9 TT, 41.7 / 22.1 / 17.0 FF (lanes 0 / 1 / 2); open (112.8 / 35.8 / 31.4 at SS in run `revb-signoff`) | own `check_clocks.tcl` |
| SRAM clock lead at FF | at least 50 ps | 86.6 ps least (lane 2), passes | 68.8 ps least (front end), passes | own `check_clocks.tcl` |
| Clock insertion, clk_core | about 300 ps | 432.6 ps mean at SS (356.7 to 461.5), 315.0 at TT | 427.5 ps mean at SS (363.0 to 485.2), 308.5 at TT | own `check_clocks.tcl` |
| Static IR drop | 2% per rail | 1.24% VDD, 1.31% VSS on the 5.4 um mesh | 1.12% VDD, 1.34% VSS | signoff `ir` |
| Power | reported | 86.50 mW at TT | 87.03 mW at TT | signoff `power` |
| Detailed route | no violation | 0 violations in the ECO round's route of every wire (1 h 57 min, 38.6 GB peak, run `repair-layout`), in the clock skew stage's route of 1,398 nets (30 min, 35.8 GB) and in the last repairs' route of 71 nets (22 min, 32.9 GB) | 0 in the clock skew stage's route of 1,043 nets (23 min, 35.0 GB peak) and 0 after 3 iterations of the last-repairs stage (33 nets, 21 min, 32.4 GB peak) | 5_eco_skew and 5_eco_fix logs |
| DRC, LVS, routing, antennas | clean | DRC, LVS, grid and routing pass; the kit has no antenna rules | the same | signoff |
| Equivalence, RTL match, gate-level bench | pass | equivalence, the RTL match and the gate-level bench pass | equivalence against the base synthesized netlist and the gate-level bench pass | signoff `equiv`, `gatesim` |
| Frozen base layout, pins | revision B keeps west, east and south pins, north pins keep order and x | - | 0 changes beyond the 10 north pins; own pin check passes (north edge 7.920 um lower) | signoff `frozen`, own `check_pins.tcl` |
| Lane throughput, P2M and M2P | 90 cycles or less | 90.0 and 90.0 | 90 and 90 | bench `workload` |
| Lanes | 3 to 5 | 3 | 3 (same netlist) | synthesis count |
| Instances as placed | about 90,000 to 100,000 (corrected plan) | 94,313 in the final database (taps, fill and SRAMs aside); 88,216 at placement, before the tree | 93,756 in the final database; this RTL: 88,020 at placement | place_cells report, own `check_vt.tcl` |
| SRAMs | 14 at three lanes | 14 | 14 | netlist |
| Starting utilization | 50% base, 55% revision B | 50.36% in the outline fixed at RTL freeze | this RTL: 55.39% (previous RTL 54.99%) | floorplan log, own `check_floorplan.tcl` |
| Outline | die at most 35,704 um2 (base, locked at RTL freeze); revision B goal 33,604.5 um2 | 35,703.9 um2, the outline fixed at RTL freeze (flow/settings.tcl) | 33,604.4 um2 (265.086 x 126.768 um) | floorplan log, signoff `goals` |
| SLVT share | at most 28% of instances | 20.41%, none in the clock tree or the flip-flops | 19.86%, the same | own `check_vt.tcl` |
| Coverage | 90% of lines and branches | 99.822% of lines, 99.747% of branches (sign-off run) | the same RTL and bench: as the base | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 (one of the control draw proved equivalent and replaced); the bench alone 90.0% of each, which binds at a release (sign-off run) | the same RTL and bench: as the base | signoff `mutants` |
| Scan shift, every chain | passes | 16 chains, 11,741 flops, 1,540 shift cycles on the final netlist, pass | 16 chains on the previous RTL's final netlist, pass | own `scan_shift.sh` |
| Four-state, control outputs | none unknown after reset | 9 outputs pass | 9 outputs pass | own `four_state.sh` |


## Size and LANES

The first synthesis, at four lanes, counted 118,587 cells (flow/synth.tcl,
`cells` line of its log; every cell of the flat netlist, buffers and ties
included). The requirements accept 3 to 5 lanes, with throughput in
proportion, and ask for about 50,000 instances, so `LANES` is 3, the count
nearest that figure. Three lanes give three interactions per 90 cycles and 14
SRAMs. The planned size of about 50,000 was an estimate, and the
specification now plans the block from the RTL's synthesis
(build/base/reports/synth_hierarchy.txt, written before the lanes are
flattened): 21,847 to 23,386 cells a lane and 14,509 of shared logic, 82,625
cells flat, and about 90,000 to 100,000 instances once placed with taps, port
buffers, the clock tree and hold buffers. Nothing was padded or cut. The
previous RTL's synthesis had 21,059 to 23,061 cells a lane and 81,630 flat.
The lanes are the same RTL. Their counts differ by their logic mapping, which
moves with small changes elsewhere in the netlist (an earlier synthesis of the
mends gave lane 2 23,077 cells, with more NAND, NOR and OAI cells in place of
XOR2 and MAJ cells), not with the mended logic.

## Running it

Tools: Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), and the sign-off command `signoff`, which is
the project's sign-off: only its SIGNOFF PASS counts as signed off.

- Test command (what CI runs): `make ci`
- Flow: `make final VARIANT=base` (or `revb`) runs synthesis, floorplan,
  power grid, placement, clock tree (whose buffers then move to their
  loads, flow/clock_recentre.tcl), global and detailed route, the ECO round
  on extracted parasitics (clock skew, clock-pin slew, design repair,
  repeaters on long wires, setup and hold repair, hold to a wider margin
  across leaf clock nets, then every wire routed
  again), the threshold-swap stage for the setup and hold misses
  that the new route leaves (`make eco-vt`, no cell moves and no wire
  changes; hold paths go from SLVT to LVT and then, for buffers and
  inverters only, to RVT), the clock skew stage (`make eco-skew`, below),
  the last-repairs stage (`make eco-fix`, below), the setup stage
  (`make eco-setup`, below), fill and GDS. Stages are redone when the content of their inputs
  changes. Revision B starts from the base netlist. Each full detailed route
  takes one and a half to two and a half hours on eight threads and 30 to
  39 GB.
- Clock skew stage: `make eco-skew VARIANT=...` runs flow/eco_skew.tcl on the
  threshold-swapped database and its extraction: it gives a far delay stage
  a stronger buffer, moves registers off leaves shared by two lanes (only to
  a leaf behind the same clock source: the same clock gate or the ungated
  root), or, where no such leaf is near, moves the registers of the lane
  that needs a later clock to a new leaf buffer behind the shared leaf,
  adds or removes BUFx2 stages ahead of tree nodes whose leaves are
  all early or all late (where setup allows), gives a late node with no
  stage to remove an earlier net of the tree nearby (same clock source and
  polarity, within 40 um), repairs the hold misses this makes and routes
  the touched nets again (runs/eco-skew.rst, runs/repair-layout.rst). It
  judges each lane's registers against the lane's window, and the clk_core
  registers on port paths against 22 ps at SS on either side of the clock's
  mean arrival (the specification's budget is 30 ps at every corner). It compares
  every register's clock source before and after its edits and stops on any
  difference. It writes build/VARIANT/5_eco_skew.odb and its extraction,
  which the last-repairs stage reads.
- Last repairs: `make eco-fix VARIANT=...` runs flow/eco_fix.tcl on the clock
  skew stage's database and extraction. It finds hold below 0 ps, slew over
  the limit and register clock-pin slew over 60 ps at TT, mends them with
  local cells, and routes again only the touched nets, the nets of cells
  beside new cells and, when the skew stage copied its input unchanged, the
  nets listed in flow/eco_fix_reroute.txt (the skew stage routes them
  otherwise). While the router runs, the clock tree's non-default rule is set
  aside on the nets that keep their wires (their wires read back from disk
  otherwise show the router about 1,400 spacing markers against that rule,
  runs/revb-fix.rst) and put back before the database is written. With
  nothing found it copies its input unchanged.
- Setup stage: `make eco-setup VARIANT=...` runs flow/eco_setup.tcl on the
  last repairs' database and extraction, timed as the sign-off times it: one
  corner per session, with the extraction read before the constraints (their
  port budgets take as reference the register at the mean clock arrival when
  they are read). At SS, cells on paths below +3 ps of setup trade LVT for
  SLVT where that raises the endpoint's slack; at TT and at FF, each alone,
  a swapped cell on a hold path below +1 ps goes back; a last SS session
  reports, and a setup miss left fails the stage. No cell moves and no wire
  changes. Its database is the final stage's input. The ECO round and the
  threshold-swap stage still read the constraints before the extraction, so
  their port-path slacks count from another reference register than the
  sign-off's.
- Sign-off: `make signoff VARIANT=base` (or `revb`, with its own
  configuration signoff/fmm_engine_revb.toml) rebuilds everything and runs
  `signoff` with `--record`, the own measurements (`make own-checks`), the
  scan shift simulation (`make scan-sim`), the four-state simulation
  (`make four-state`) and the hand-off views, and stays out of CI. It has
  not been timed as one command from a clean checkout. The stage times of
  the runs behind the two final databases add up to about six to seven
  hours a revision on eight threads (synthesis to global route about 45
  minutes, detailed route about two hours, ECO round about two and a half,
  clock skew stage about 40 minutes, last repairs up to 40 minutes, then the
  sign-off part). The sign-off part
  alone, with the final database up to date, took 49.5 minutes for revision
  B (run `revb-signoff`). A timed `make signoff VARIANT=base` in a fresh
  clone at commit 0cccb0a, with an empty build folder, reached the end of
  global route in 42 minutes (synthesis 1 min 25 s, floorplan and grid 56 s,
  global placement 6 min 46 s, placement 1 min 45 s, clock tree 4 min 31 s,
  global route 26 min 42 s; 87,529 instances at placement, as in run
  `eco-cross`) and was stopped in detailed route, which would not have ended
  within the session. The target exits with an error while skew within a
  lane is open, after every step has run.
- Release: `make release VARIANT=base` (or `revb`) runs the sign-off command
  with the release bars, under which the bench alone must meet the mutant
  bars and any open item of the command fails.
- Hand-off views: `make views VARIANT=...` writes the routed database, GDS,
  netlist, SPEF at SS, TT and FF, SDC for `func` and `shift`, a LEF abstract,
  Liberty at SS, TT and FF and a pin-order file into build/VARIANT/views/.
- Pin tables of the integration notes: `openroad -threads 4 -no_init -exit
  scripts/pin_table.tcl` (with `CHECK=1` it only compares).
- IR drop map: `python3 scripts/ir_map.py VOLTAGES.csv MAP.png --supply 0.7`
  on the voltage table of a sign-off run.
- Model checks: `python3 model/check_model.py`
- Crossing testbench: `make cdc-test` (Verilator, in CI; `CDC_RTL` names
  other copies of the two crossings)

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench and its bit-exact reference |
| model/ | reference model, range analysis, error bounds, constant generator |
| tests/ | golden cases written by the model, the crossing testbench, the lane testbench (not run by any target) |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO, final and view scripts; flow/previous_layout/ holds the reroute lists of the previous layouts, read by the stages at commit aad04fe |
| scripts/ | own measurements (floorplan, scan, Vt, clocks, pins), simulation scripts, pin tables, IR map |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, arithmetic, design review, integration notes |
| runs/ | run table, run records, layout pictures |

## Status

Closed (an item on a layout names its run; every such run is of the
previous RTL, rtl/ of commit c47dd76, unless it names this RTL):

- Specification, interface and arithmetic, with the model's range analysis
  and error bounds, and the planned size corrected from synthesis. The P2M
  error bound is 36 LSB a record and component, proved over the whole input
  domain by the model check's interval analysis (35.3 LSB at term (8,7)),
  with 19.4 LSB the worst case found by search.
- RTL at full size, `LANES` = 3, frozen at commit c47dd76 and changed at
  commits ce5a1e2 and d61e2d4 for two faults (runs/repair-layout.rst):
  - P2M: a pair never launches in the first cycle after the last issue slot
    (the only distance at which its term-0 read in bank 0 falls on the
    earlier pair's term-44 write); back-to-back pairs still take 180 cycles.
    The bench's `p2m_gap` run fails on the previous RTL and passes.
  - Crossings: the configuration word and its final flag change only with a
    send, the idle word goes out as an ordinary transfer after a fabric
    reset, the status snapshot is neither cleared by a core reset nor
    answered by its acknowledge clear. The crossing testbench (`make
    cdc-test`, in CI) sweeps each reset over every fabric cycle of a
    transfer at eight clock phases, fails on the previous RTL (566 stability
    failures) and passes.
- LEF abstract: obstructions on M1 to M8 (M8 carries the block's mesh), M9
  open for the supply pins. The view script stops if the tool's abstract
  lacks any of them (it stopped on the floorplan database, which has shapes
  on M1 to M4 only).
- Testbench written from the specification, with six extra runs that
  catch every mutant of the last draw on this RTL (30 of 30, 20 of 20 in
  control, CI dry run at commit c5cc501; mutant 14, the status crossing's
  acknowledge cleared after the release, survived the draw at commit
  5f37885 and is caught by the twelve core resets added to the `core_reset`
  run, each checked for one IRQ_STATUS batch_done);
  coverage and mutants meet their bars, and coverage runs in CI. Each
  serious design-review row names a run in CI or `make signoff`. When both
  records of a pair end their leaf, the scoreboard retires the pair once; the
  `pair_end_reset` run reaches that case under a core reset (42 second events,
  40 of them followed by a cut pair) and fails with the scoreboard as it was
  before (expansion reads of lane 0's cut pair). With that run the bench
  passes all 16 runs, coverage reads 99.82% of lines and 99.75% of branches,
  and mutants 30 of 30 and 20 of 20 (the sign-off run of run `eco-long`,
  whose bench includes it).
- Constraints by mode, synthesis, scan, floorplan, power grid, placement,
  clock tree, global and detailed route for the base revision (0 routing
  violations), and its ECO round on extracted parasitics, routed again with
  0 violations.
- Base revision: SIGNOFF PASS in run `eco-cross` (runs/base-eco-cross.rst)
  on the final database without the clock skew stage (setup +3.391 ps at
  SS, hold +7.645 ps at FF). On the new final database (run `skew-chain`)
  every item but `rtl` passes (Open, below).
  The earlier ECO rounds (runs `eco-route`, `eco-split`, `eco-long`,
  `eco-rvt` and `eco-estimate`) each left a hold miss or an electrical miss.
- The ECO stage repairs hold at register data pins launched from another
  leaf clock net, or from an input, to 20 ps, and the rest to 10 ps. Run
  `eco-estimate`'s repaired and routed hold slacks, compared endpoint by
  endpoint, showed that checks within one leaf net lost at most 5.0 ps from
  repair to route and checks across leaf nets up to 17.1 ps, since whole
  gated subtrees under edited leaves came out 10 to 22 ps earlier once
  routed.
- The ECO stage times the clock nets that its clock edits made or changed on
  a placement estimate merged into the routed extraction
  (flow/eco_clock_estimate.tcl, flow/spef_merge.py, checked in CI), where
  they kept a stale extraction before; its skew repair then judges the
  leaves a second time (run `eco-estimate`, runs/base-eco-estimate.rst). SRAM clock lead, the threshold mix, the
  floorplan rules, scan shift and four-state pass in the own checks.
- Long through-bus wires: the ECO stage puts one repeater halfway along each
  single-load net over 100 um whose extracted slew at SS is above 80% of the
  limit (32 nets in run `eco-long`). The 100 um wire rule that run `eco-wire`
  tried cost 80 ps of setup and 17 ps of hold through 600 small buffers and a
  longer route, and was dropped (runs/base-eco-long.rst).
- `test_mode` and `scan_en` trees and a buffer at every port, built in the
  flow; the split of wide clock leaves; scan chains ordered by clock arrival
  (hold buffers after the tree 1,379, against 8,832 in the first pass).
- Release runs: `base-release` (runs/base-release.rst) and, for release
  1.0, `base-release-2` and `revb-release` (runs/release-1.0.rst), each
  SIGNOFF PASS; the bench alone catches 27 of 30 and 18 of 20 mutants
  against release bars of 85% and 70%.
- Revision B: its own sign-off configuration (accepted by `lock` and
  `design` in CI), `[frozen]` table, outline goal, feed points and pin check;
  detailed route and ECO round with 0 routing violations (run `revb-eco`),
  which left four items (hold -1.62 ps at SS on an SRAM read, slew 0.3519 ns
  at SS, clock-pin slew 62.3 ps at TT on 7 pins, one M3 spacing marker).
  The last-repairs stage (run `revb-fix`, runs/revb-fix.rst) mends them with
  a clock buffer halfway along the long leaf, a BUFx4 on the slow wire and
  one hold buffer, and routes 74 nets again. Its first five runs stopped
  with DRT-1231 or left router markers, since the router read the clock
  tree's non-default rule against wires read back from disk; with that rule
  set aside on the nets that keep their wires, run 6 routed with 0 router
  markers in three iterations. SIGNOFF PASS on the final database built from
  it (run `revb-signoff`, runs/revb-signoff.rst), 29 checks passed, with the
  pin check passing (west, east and south pins unmoved, north pins 7.920 um
  lower in the base's order and x).
- Clock skew stage in the chain (runs/eco-skew.rst, runs/skew-chain.rst):
  its far-stage resizing and leaf rebalancing reach the final databases.
  It moves a register only to a leaf behind the same clock source and stops
  if any register's clock source changes; that check failed, as it should,
  on a copy of the stage without the condition (14 registers on the base).
  Revision B: SIGNOFF PASS in run `revb-skew-chain` on its final database
  (setup +10.0 ps at SS, hold +2.0 ps at SS), with the pin check passing.
- Base revision, this RTL: SIGNOFF PASS in run `repair-split`
  (runs/repair-layout.rst), 28 items passed, among them DRC, LVS,
  equivalence, the RTL match, the gate-level bench, crossings, clocks,
  electrical, IR drop 1.31%, power 86.50 mW at TT, coverage and mutants.
  Every route from synthesis to GDS ended with 0 routing violations. Own
  checks pass at SS, TT and FF: port registers within 28.9 ps of the mean
  (clk_core) and lanes within 29.9 ps. The setup miss of run
  `repair-layout` (-3.9 ps at SS) came from the order in which the flow
  read the constraints and the extraction; the setup stage and the clock
  skew and last-repairs stages now read them as the sign-off does. The
  clock skew stage's leaf split took lane 1 from 40.0 to 24.6 ps at SS.
- Hand-off views (`make views`) and integration notes with generated pin
  tables. `make views VARIANT=base` wrote every view from the base's final
  database of this RTL (GDS, netlist, SPEF at SS, TT
  and FF, SDC of both modes, a LEF abstract with obstructions on M1 to M8,
  Liberty at SS, TT and FF, each corner in a session of its own, and the
  pin file; run `repair-split`). Revision B's views were last written from the previous RTL's
  final database (run `revb-skew-chain`). Views are not committed.
- Global route stage: it reads the overflow from the final congestion
  table of the route's own output, since the router leaves a congestion
  report from the first pass of a route whose extra iterations then remove
  the overflow (that report had stopped revision B's global route of this
  RTL, runs/repair-layout.rst). Revision B's global route of this RTL has
  no overflow (run `revb-repair-grt`).

Open (each target stands in signoff/pending):

- Layout and sign-off of revision B on the current RTL. Its first layout
  (run `revb-repair-route`) routed with 0 violations, but lane 0's clock
  tree buffers, left by the tree builder on macro edges away from their
  registers and stacked by legalization in the front-end channel, gave
  routed clock wires up to four times their half perimeter; its clock skew
  stage stopped on its own setup check (SS -17.2 ps, hold -21.2 ps at FF,
  lane 0 spread 280.9 ps at SS). With the tree buffers moved to their loads
  (commit 9e085ea), revision B is laid out again (run `revb-recentre`):
  global route without overflow (SS setup -13.1 ps, hold -5.8 ps at FF),
  detailed route with 0 violations; lanes at SS on its extracted wires
  114.6 / 109.3 / 75.1 ps before any ECO stage; the ECO round's skew
  repair, with a leaf of its own for a register hung on a tree net (commit
  e0ceceb), reaches 47.5 / 70.1 / 36.4 ps on its estimate. The ECO round
  (stopped after that repair), threshold swaps, clock skew
  stage, last repairs, setup and final stages, sign-off, own checks, scan
  shift and views have not run on it.
- Layout of the base with the current flow. The base's signed-off database
  (run `repair-split`) was built before the clock tree buffers moved to
  their loads; with that change the base is laid out through global route
  (run `base-recentre-grt`: no overflow, SS setup +4.8 ps, hold -0.2 ps at
  SS and -0.1 ps at FF), and its detailed route, ECO stages and sign-off
  have not run.
- Port-register skew (own check in scripts/check_clocks.tcl, 30 ps from the
  clock's mean arrival at every corner, the specification's budget). The
  base's final database of this RTL meets it (run `repair-split`: clk_core
  28.9 ps at SS, 27.1 at TT and 26.4 at FF, worst record_accepted;
  clk_fabric 6.1, 7.4 and 7.9 ps). Revision B is not laid out on this RTL;
  its previous layout read 55.0 ps (run `revb-signoff`), so the target
  stays open until revision B's final database meets it.
- Skew within a lane (own check, 30 ps at every corner). The base's final
  database of this RTL meets it (run `repair-split`: lanes 0 / 1 / 2 at
  27.1 / 24.6 / 29.9 ps at SS, 26.6 / 24.7 / 22.6 at TT, 27.6 / 25.6 / 21.4
  at FF; before the RTL repair the base read 34.4 / 24.8 / 29.2 ps at SS in
  run `skew-chain`). Revision B is not laid out on this RTL; its previous
  layout read 67.9 / 34.1 / 26.7 ps at SS (run `revb-skew-chain`), so the
  target stays open for it.
- The base's last whole sign-off run on the previous RTL (run `skew-chain`)
  failed `rtl` while an `--only rtl` run on the same database passed
  (runs/skew-chain.rst). The whole run on this RTL's final database passed
  `rtl` (7 of 7, with 474 of 37,037 compare points resting on 20,000 random
  cycles), but the earlier cause is not known.
- A clean-checkout run of `make signoff` for both revisions has not been
  timed as one command (see Running it).
