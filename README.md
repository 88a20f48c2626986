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

<img src="runs/base_routed.png" width="420" alt="Base revision, final database of run eco-cross"> <img src="runs/revb_routed.png" width="420" alt="Revision B, final database of run revb-signoff">

Base revision (left, run `eco-cross`) and revision B (right, run
`revb-signoff`): cells and SRAMs of each final database.

Both revisions are **signed off**: the whole sign-off run on each final
database ends in SIGNOFF PASS.

- Base revision: run `eco-cross` (runs/base-eco-cross.rst: `make final` at
  commit 1d934a7, sign-off run recorded in commit 25e8b17), 28 checks passed;
  setup +3.391 ps at SS, hold +7.645 ps at FF. Release run `base-release`
  (runs/base-release.rst) on the same database: SIGNOFF PASS, 29 passed.
- Revision B: run `revb-signoff` (runs/revb-signoff.rst: `make signoff
  VARIANT=revb` at commit a59ccdb, sign-off run recorded in commit a9f0aab),
  29 checks passed; setup +5.607 ps at SS, hold +1.210 ps at SS. Its final
  database comes from the last-repairs stage (run `revb-fix`, run 6,
  runs/revb-fix.rst), which mended the hold, slew, clock-pin slew and
  spacing items that the ECO round of run `revb-eco` had left.

Release 1.0 (tag `release-1.0`): the release runs of the sign-off command
on both final databases end in SIGNOFF PASS (runs/release-1.0.rst): run
`base-release-2` (29 passed) and run `revb-release` (30 passed), under which
the bench alone catches 27 of 30 and 18 of 20 mutants against bars of 85% and
70%. The hand-off views of both revisions come from `make views`.

Open: skew within a lane, an own check of the plan (30 ps), misses on lanes 0
and 2 of the base and on every lane at SS in revision B (signoff/pending and
Status below). It is not a sign-off item. Its main cause on both revisions
is now known (delay stages left behind when the ECO round's slew repair moves
a leaf driver), and a clock skew stage outside the sign-off chain (`make
eco-skew`, run `eco-skew`) brings revision B's lane 0 from 112.8 to 53.2 ps
at SS and meets 30 ps on every lane of the base (29.2 ps worst) on their own
databases; those databases have not been signed off. A
clean-checkout `make signoff` of both revisions has not been timed as one run
(see Running it).

RTL freeze: the RTL is frozen at commit c47dd76 (the files of rtl/ have not
changed since). From here an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI.

## Targets and results

Base figures come from run `eco-cross` (runs/runs.csv,
runs/base-eco-cross.rst) unless the row names another: `make route
VARIANT=base` from an empty build folder at commit ebf73dd (run
`closure-rebuild`), then `make final VARIANT=base` at commit 1d934a7 (ECO
round, threshold-swap stage, fill and GDS), then `signoff run
signoff/fmm_engine.toml --record` on the final database (commit 25e8b17
records it), `make own-checks`, `make scan-sim`, `make four-state` and `make
views`. The last-repairs stage, added later, finds nothing on the base and
copies its database, and `make final VARIANT=base` with it wrote the same
final database (equal checksums).
Revision B figures come from run `revb-signoff` (runs/revb-signoff.rst):
`make signoff VARIANT=revb` at commit a59ccdb on the final database built
from the base netlist through route (run `revb-route`), ECO round (run
`revb-eco`) and last repairs (run `revb-fix`, run 6); commit a9f0aab records
its figures. Run `function` is `signoff run --only
lock,design,bench,coverage,mutants` at commit 86ecf55.
Figures on paths that touch an SRAM rest on its typical-only view and are
estimates, as are power and IR drop (SRAM power from the specification's
figures).

| Target | Required | Base (run `eco-cross`) | Revision B (run `revb-signoff`) | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 800 MHz, 0.63 V, 100 C, 5% OCV | +3.391 ps, passes | +5.607 ps, passes | signoff `slack` |
| Hold at FF, TT and SS | no violation | +7.645 FF, +15.605 TT, +27.052 SS ps, passes | +5.766 FF, +10.137 TT, +1.210 SS ps, passes | signoff `slack` |
| Shift mode, 100 MHz | no violation | setup +520.8 ps, hold as func | setup +498.0 ps, hold as func | signoff `slack` |
| Slew, capacitance, port buffers | Liberty and SDC limits | slew 0.3013 ns worst at SS (limit 0.32), capacitance 17.67 fF (limit 23.04), port buffers; pass | slew 0.3066 ns worst at SS, capacitance 18.46 fF worst at FF, port buffers; pass | signoff `electrical` |
| Clock-pin slew at TT | at most 60 ps | 47.1 ps worst, passes | 51.2 ps worst, passes | signoff `clocks` |
| Port-register skew | 5% of the period or 30 ps | 45.0 ps clk_core at SS (limit 62.5), 33.4 ps clk_fabric (limit 125), passes | 55.0 ps clk_core, 16.8 ps clk_fabric at SS, passes | signoff `clocks` |
| Skew within a lane | 30 ps | 52.4 / 27.1 / 32.6 ps SS, 34.9 / 24.2 / 24.9 TT, 26.5 / 22.7 / 20.6 FF (lanes 0 / 1 / 2); open. Clock skew stage, not signed off (run `eco-skew`): 25.7 / 25.0 / 29.2 SS, 19.8 / 21.4 / 22.4 TT, 18.6 / 19.8 / 18.6 FF, meets it | 112.8 / 35.8 / 31.4 ps SS, 81.9 / 26.6 / 23.3 TT, 65.8 / 22.9 / 19.0 FF; open. Clock skew stage, not signed off (run `eco-skew`): 53.2 / 32.3 / 26.6 SS, 37.3 / 23.6 / 19.9 TT, 30.4 / 21.0 / 16.9 FF | own `check_clocks.tcl` |
| SRAM clock lead at FF | at least 50 ps | 72.0 ps least (front end), passes | 68.5 ps least (front end), passes | own `check_clocks.tcl` |
| Clock insertion, clk_core | about 300 ps | 406.3 ps mean at SS (349.5 to 452.4), 295.3 at TT | 426.2 ps mean at SS (361.7 to 519.3), 307.7 at TT | own `check_clocks.tcl` |
| Static IR drop | 2% per rail | 1.3399% VDD, 1.2807% VSS on the 5.4 um mesh | 1.124% VDD, 1.3406% VSS | signoff `ir` |
| Power | reported | 86.76 mW at TT | 87.03 mW at TT | signoff `power` |
| Detailed route | no violation | 0 after 7 iterations in the ECO round (1 h 27 min, 38.6 GB peak, 626,512 um) | 0 in the ECO round, and 0 after 3 iterations of the last-repairs stage (18 min, 32.4 GB peak, 631,076 um) | 5_eco and 5_eco_fix logs |
| DRC, LVS, routing, antennas | clean | DRC, LVS, grid and routing pass; the kit has no antenna rules | the same | signoff |
| Equivalence, RTL match, gate-level bench | pass | equivalence and the gate-level bench pass | equivalence against the base synthesized netlist and the gate-level bench pass | signoff `equiv`, `gatesim` |
| Frozen base layout, pins | revision B keeps west, east and south pins, north pins keep order and x | - | 0 changes beyond the 10 north pins; own pin check passes (north edge 7.920 um lower) | signoff `frozen`, own `check_pins.tcl` |
| Lane throughput, P2M and M2P | 90 cycles or less | 90.0 and 90.0 | 90 and 90 | bench `workload` |
| Lanes | 3 to 5 | 3 | 3 (same netlist) | synthesis count |
| Instances as placed | about 90,000 to 100,000 (corrected plan) | 87,529 at placement, before the tree; 95,302 in the final database (taps, fill and SRAMs aside) | 93,739 in the final database | place_cells report, own `check_vt.tcl` |
| SRAMs | 14 at three lanes | 14 | 14 | netlist |
| Starting utilization | 50% base, 55% revision B | 50.00% | 54.99% | own `check_floorplan.tcl` |
| Outline | die at most 35,704 um2 (base); revision B goal 33,604.5 um2 | 35,703.9 um2 | 33,604.4 um2 (265.086 x 126.768 um) | floorplan log, signoff `goals` |
| SLVT share | at most 28% of instances | 19.91%, none in the clock tree or the flip-flops | 19.86%, the same | own `check_vt.tcl` |
| Coverage | 90% of lines and branches | 99.822%, 99.749% | 99.822%, 99.749% | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20; the bench alone 27 of 30 and 18 of 20, which binds at a release | the same | signoff `mutants` |
| Scan shift, every chain | passes | 16 chains, 11,736 flops, 1,538 shift cycles on the final netlist, pass | the same, pass | own `scan_shift.sh` |
| Four-state, control outputs | none unknown after reset | 9 outputs pass | 9 outputs pass | own `four_state.sh` |


## Size and LANES

The first synthesis, at four lanes, counted 118,587 cells (flow/synth.tcl,
`cells` line of its log; every cell of the flat netlist, buffers and ties
included). The requirements accept 3 to 5 lanes, with throughput in
proportion, and ask for about 50,000 instances, so `LANES` is 3, the count
nearest that figure. Three lanes give three interactions per 90 cycles and 14
SRAMs. The planned size of about 50,000 was an estimate, and the
specification now plans the block from the frozen RTL's synthesis
(build/base/reports/synth_hierarchy.txt, written before the lanes are
flattened): 21,059 to 23,061 cells a lane and 14,774 of shared logic, 81,630
cells flat, and about 90,000 to 100,000 instances once placed with taps, port
buffers, the clock tree and hold buffers. Nothing was padded or cut.

## Running it

Tools: Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), and the sign-off command `signoff`, which is
the project's sign-off: only its SIGNOFF PASS counts as signed off.

- Test command (what CI runs): `make ci`
- Flow: `make final VARIANT=base` (or `revb`) runs synthesis, floorplan,
  power grid, placement, clock tree, global and detailed route, the ECO round
  on extracted parasitics (clock skew, clock-pin slew, design repair,
  repeaters on long wires, setup and hold repair, hold to a wider margin
  across leaf clock nets, then every wire routed
  again), the threshold-swap stage for the setup and hold misses
  that the new route leaves (`make eco-vt`, no cell moves and no wire
  changes; hold paths go from SLVT to LVT and then, for buffers and
  inverters only, to RVT), the last-repairs stage (`make eco-fix`, below),
  fill and GDS. Stages are redone when the content of their inputs
  changes. Revision B starts from the base netlist. Each full detailed route
  takes one and a half to two and a half hours on eight threads and 30 to
  39 GB.
- Clock skew stage: `make eco-skew VARIANT=...` runs flow/eco_skew.tcl on the
  threshold-swapped database and its extraction, outside the chain to the
  final database: it gives a far delay stage a stronger buffer, moves
  registers off leaves shared by two lanes, adds or removes BUFx2 stages
  ahead of tree nodes whose leaves are all early or all late (where setup
  allows), repairs the hold misses this makes and routes the touched nets
  again (runs/eco-skew.rst). It writes build/VARIANT/5_eco_skew.odb and its
  extraction.
- Last repairs: `make eco-fix VARIANT=...` runs flow/eco_fix.tcl on the
  threshold-swapped database. It finds hold below 0 ps, slew over the limit
  and register clock-pin slew over 60 ps at TT on the ECO round's
  extraction, mends them with local cells, and routes again only the touched
  nets, the nets of cells beside new cells and the nets listed in
  flow/eco_fix_reroute.txt. While the router runs, the clock tree's
  non-default rule is set aside on the nets that keep their wires (their
  wires read back from disk otherwise show the router about 1,400 spacing
  markers against that rule, runs/revb-fix.rst) and put back before the
  database is written. With nothing found it copies its input unchanged
  (the base revision). Its database is the final stage's input.
- Sign-off: `make signoff VARIANT=base` (or `revb`, with its own
  configuration signoff/fmm_engine_revb.toml) rebuilds everything and runs
  `signoff` with `--record`, the own measurements (`make own-checks`), the
  scan shift simulation (`make scan-sim`), the four-state simulation
  (`make four-state`) and the hand-off views, and stays out of CI. It has
  not been timed as one command from a clean checkout. The stage times of
  the runs behind the two final databases add up to about six to seven
  hours a revision on eight threads (synthesis to global route about 45
  minutes, detailed route about two hours, ECO round about two and a half,
  last repairs up to 40 minutes, then the sign-off part). The sign-off part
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

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench and its bit-exact reference |
| model/ | reference model, range analysis, error bounds, constant generator |
| tests/ | golden cases written by the model, the lane testbench |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO, final and view scripts |
| scripts/ | own measurements (floorplan, scan, Vt, clocks, pins), simulation scripts, pin tables, IR map |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, arithmetic, design review, integration notes |
| runs/ | run table, run records, layout pictures |

## Status

Closed:

- Specification, interface and arithmetic, with the model's range analysis
  and error bounds, and the planned size corrected from synthesis.
- RTL at full size, `LANES` = 3, frozen at commit c47dd76.
- Testbench written from the specification, with six extra runs that
  catch every mutant of the last draw (30 of 30, 20 of 20 in control);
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
- Base revision: SIGNOFF PASS in run `eco-cross` (runs/base-eco-cross.rst),
  the whole sign-off run on the final database of `make final VARIANT=base`
  at commit 1d934a7, with hold +7.645 ps at FF and setup +3.391 ps at SS.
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
- Hand-off views (`make views`) and integration notes with generated pin
  tables. `make views VARIANT=base` wrote every view from the final database
  of run `eco-cross` (SPEF at three corners, SDC of both modes, Liberty at
  SS, TT and FF, each corner in a session of its own). `make views
  VARIANT=revb` wrote every view from the final database of run
  `revb-signoff`, as the last step of its `make signoff`. Views are not
  committed.

Open (each item stands in signoff/pending):

- Skew within a lane (own check), run `eco-cross`: 52.4 / 27.1 / 32.6 ps
  at SS against 30; lane 1 passes at every corner, lane 2 is 2.6 ps over at
  SS. Revision B (run `revb-signoff`) reads 112.8 / 35.8 / 31.4 ps at SS,
  81.9 / 26.6 / 23.3 at TT and 65.8 / 22.9 / 19.0 at FF. This check is the
  plan's, not a sign-off item, and it does not stop SIGNOFF PASS. Cause
  (runs/eco-skew.rst): the ECO round's skew repair puts BUFx2 delay stages
  where a leaf driver stands, and its slew repair then moves the driver to the
  centre of its registers, so the stage drives the long wire (eight such
  stages on revision B, 41 to 50 um, and four on the base, 22 to 48 um, all
  in lane 0); the ECO round timed those nets on placement estimates that read
  a third of their routed capacitance. Earlier attempts on the base: leaf
  balance and scan order at the clock tree (runs/base-closure.rst), the ECO
  stage's skew repair on extracted wires (runs/base-skew-eco.rst,
  runs/base-eco-route.rst) and its second pass on estimated wires
  (runs/base-eco-estimate.rst). The clock skew stage (run `eco-skew`, five
  runs on revision B) gives the far stages a stronger buffer and rebalances
  the leaves on extracted wires; on revision B's database it reads 53.2 /
  32.3 / 26.6 ps at SS, 37.3 / 23.6 / 19.9 at TT and 30.4 / 21.0 / 16.9 at FF,
  with setup +7.0 ps and hold +1.4 ps least on its own extraction. On the base (second run, after its first
  stopped with DRT-1231 at an untouched register pin) it reads 25.7 / 25.0 /
  29.2 ps at SS, 19.8 / 21.4 / 22.4 at TT and 18.6 / 19.8 / 18.6 at FF, so the
  base meets the target on that database, with setup +1.6 ps at SS and hold
  +5.5 ps at FF on its own extraction.
  It stands outside the chain to the final database: putting it in means the
  last-repairs stage, fill and a whole sign-off run again on both revisions,
  which did not fit in this session. On revision B lane 0 stays over 30 ps at SS after it:
  its latest leaves are stages that it added at the corner, which came out
  later once routed than their estimates, and its earliest are three lane-0
  registers on a leaf of lane 1 with no lane-0 leaf within 30 um.
- A clean-checkout run of `make signoff` for both revisions has not been
  timed as one command (see Running it).
