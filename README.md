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

<img src="runs/base_routed.png" width="420" alt="Base revision, final database of run skew-chain"> <img src="runs/revb_routed.png" width="420" alt="Revision B, final database of run revb-skew-chain">

Base revision (left, run `skew-chain`) and revision B (right, run
`revb-skew-chain`): cells and SRAMs of each final database (drawn by the
final stage, flow/picture.py).

Revision B is **signed off** on its final database with the clock skew
stage in the chain. The base revision's new final database is **not signed
off**: its whole sign-off run passed every item but `rtl`.

- Base revision: run `skew-chain` (runs/skew-chain.rst): `make final
  VARIANT=base` and `signoff run --record` at commit aad04fe: SIGNOFF FAIL,
  27 passed, failed `rtl` (the register match of the final netlist against
  the RTL left 94 registers without a partner and 1,089 points unproved);
  `equiv`, which proves the final netlist against the synthesized netlist,
  passed in the same run, and so did the gate-level bench. Setup +2.7 ps at
  SS, hold +3.4 ps at FF. An `--only rtl` run on the same database
  afterwards, on an otherwise idle machine, passed `rtl` (829 s); a whole
  run has not been repeated. The base was last signed off in run
  `eco-cross` (runs/base-eco-cross.rst), on the final database without the
  clock skew stage, which `make final` no longer builds.
- Revision B: run `revb-skew-chain` (runs/skew-chain.rst): `make final
  VARIANT=revb` and the steps of `make signoff VARIANT=revb` at commit
  aad04fe, SIGNOFF PASS, 29 passed; setup +10.0 ps at SS, hold +2.0 ps at SS.

Release 1.0 (tag `release-1.0`) was made on the final databases before the
clock skew stage joined the chain (runs `eco-cross` and `revb-signoff`): the
release runs of the sign-off command on both ended in SIGNOFF PASS
(runs/release-1.0.rst): run `base-release-2` (29 passed) and run
`revb-release` (30 passed), under which the bench alone catches 27 of 30 and
18 of 20 mutants against bars of 85% and 70%. The release runs have not been
repeated on the new final databases.

Open: the base's `rtl` item on its new final database (above). Skew within
a lane, an own check of the plan (30 ps), misses on lane 0 at SS on the base
(34.4 ps, 4.4 over) and on lanes 0 and 1 of revision B (67.9 and 34.1 ps at
SS; lane 0 at every corner)
(signoff/pending and Status below). It is not a sign-off item. A
clean-checkout `make signoff` of both revisions has not been timed as one
run (see Running it).

RTL freeze: the RTL is frozen at commit c47dd76 (the files of rtl/ have not
changed since). From here an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI.

## Targets and results

Base figures come from run `skew-chain` and revision B figures from run
`revb-skew-chain` (runs/skew-chain.rst, runs/runs.csv), both at commit
aad04fe, unless the row names another: the final database of each is built
from the threshold-swapped database of its ECO round (runs `eco-cross` and
`revb-eco`) through the clock skew stage, the last-repairs stage, fill and
GDS, then signed off with `signoff run --record` and measured by the own
checks. Rows marked with an older run were not measured again on the new
databases. Run `function` is `signoff run --only
lock,design,bench,coverage,mutants` at commit 86ecf55.
Figures on paths that touch an SRAM rest on its typical-only view and are
estimates, as are power and IR drop (SRAM power from the specification's
figures).

| Target | Required | Base (run `skew-chain`) | Revision B (run `revb-skew-chain`) | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 800 MHz, 0.63 V, 100 C, 5% OCV | +2.7 ps, passes | +10.0 ps, passes | signoff `slack` |
| Hold at FF, TT and SS | no violation | +3.4 FF, +10.3 TT, +22.1 SS ps, passes | +4.3 FF, +9.2 TT, +2.0 SS ps, passes | signoff `slack` |
| Shift mode, 100 MHz | no violation | setup +520.8 ps, hold as func | setup +498.2 ps, hold as func | signoff `slack` |
| Slew, capacitance, port buffers | Liberty and SDC limits | slew 0.3013 ns worst at SS (limit 0.32), capacitance 17.67 fF (limit 23.04), port buffers; pass | slew 0.3065 ns worst at SS, capacitance 18.46 fF worst at FF, port buffers; pass | signoff `electrical` |
| Clock-pin slew at TT | at most 60 ps | passes; 47.1 ps worst in run `eco-cross`, not read again | passes; 51.2 ps worst in run `revb-signoff`, not read again | signoff `clocks` |
| Port-register skew | 5% of the period or 30 ps | passes; in run `eco-cross` 45.0 ps clk_core at SS (limit 62.5), 33.4 ps clk_fabric (limit 125), not read again | passes; in run `revb-signoff` 55.0 ps clk_core, 16.8 ps clk_fabric at SS, not read again | signoff `clocks` |
| Skew within a lane | 30 ps | 34.4 / 24.8 / 29.2 ps SS, 26.7 / 21.3 / 22.4 TT, 25.4 / 19.8 / 18.6 FF (lanes 0 / 1 / 2); open, lane 0 at SS only (52.4 / 27.1 / 32.6 at SS in run `eco-cross`) | 67.9 / 34.1 / 26.7 ps SS, 48.9 / 25.0 / 19.9 TT, 41.7 / 22.1 / 17.0 FF (lanes 0 / 1 / 2); open (112.8 / 35.8 / 31.4 at SS in run `revb-signoff`) | own `check_clocks.tcl` |
| SRAM clock lead at FF | at least 50 ps | 72.9 ps least (front end), passes | 68.8 ps least (front end), passes | own `check_clocks.tcl` |
| Clock insertion, clk_core | about 300 ps | 413.9 ps mean at SS (356.8 to 445.1), 299.8 at TT | 427.5 ps mean at SS (363.0 to 485.2), 308.5 at TT | own `check_clocks.tcl` |
| Static IR drop | 2% per rail | 1.34% VDD, 1.28% VSS on the 5.4 um mesh | 1.12% VDD, 1.34% VSS | signoff `ir` |
| Power | reported | 86.76 mW at TT | 87.03 mW at TT | signoff `power` |
| Detailed route | no violation | 0 router markers in the clock skew stage's route of 879 nets (23 min, 34.6 GB peak); 0 in the ECO round of run `eco-cross` | 0 in the clock skew stage's route of 1,043 nets (23 min, 35.0 GB peak) and 0 after 3 iterations of the last-repairs stage (33 nets, 21 min, 32.4 GB peak) | 5_eco_skew and 5_eco_fix logs |
| DRC, LVS, routing, antennas | clean | DRC, LVS, grid and routing pass; the kit has no antenna rules | the same | signoff |
| Equivalence, RTL match, gate-level bench | pass | equivalence and the gate-level bench pass | equivalence against the base synthesized netlist and the gate-level bench pass | signoff `equiv`, `gatesim` |
| Frozen base layout, pins | revision B keeps west, east and south pins, north pins keep order and x | - | 0 changes beyond the 10 north pins; own pin check passes (north edge 7.920 um lower) | signoff `frozen`, own `check_pins.tcl` |
| Lane throughput, P2M and M2P | 90 cycles or less | 90.0 and 90.0 | 90 and 90 | bench `workload` |
| Lanes | 3 to 5 | 3 | 3 (same netlist) | synthesis count |
| Instances as placed | about 90,000 to 100,000 (corrected plan) | 87,529 at placement, before the tree; 95,329 in the final database (taps, fill and SRAMs aside) | 93,756 in the final database | place_cells report, own `check_vt.tcl` |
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
  inverters only, to RVT), the clock skew stage (`make eco-skew`, below),
  the last-repairs stage (`make eco-fix`, below), fill and GDS. Stages are redone when the content of their inputs
  changes. Revision B starts from the base netlist. Each full detailed route
  takes one and a half to two and a half hours on eight threads and 30 to
  39 GB.
- Clock skew stage: `make eco-skew VARIANT=...` runs flow/eco_skew.tcl on the
  threshold-swapped database and its extraction: it gives a far delay stage
  a stronger buffer, moves registers off leaves shared by two lanes (only to
  a leaf behind the same clock source: the same clock gate or the ungated
  root), adds or removes BUFx2 stages ahead of tree nodes whose leaves are
  all early or all late (where setup allows), repairs the hold misses this
  makes and routes the touched nets again (runs/eco-skew.rst). It compares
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
  nothing found it copies its input unchanged. Its database is the final
  stage's input.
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
- Hand-off views (`make views`) and integration notes with generated pin
  tables. `make views VARIANT=revb` wrote every view from the final
  database of run `revb-skew-chain` (SPEF at three corners, SDC of both
  modes, Liberty at SS, TT and FF, each corner in a session of its own), and
  `make views VARIANT=base` wrote every view from the final database of run `skew-chain` (the same set). Views are not committed.

Open (each item stands in signoff/pending):

- Base revision, `rtl` on the final database of run `skew-chain` (commit
  aad04fe): SIGNOFF FAIL with 27 items passed. The item matched the final
  netlist's registers to the RTL's and left 20 of the netlist and 74 of the
  RTL without a partner (the merged `tag[8]`, `u_mac.select_q` and
  `done_pending[1]` registers of each lane and three unnamed ones), so 634
  points were unmatched, 455 undecided and one (`gen_lane[2].u_lane.
  done_pending[1]`, one of the unpartnered registers) reported as differing.
  In the same run `equiv` proved every register of the final netlist against
  the synthesized netlist, which `rtl` had matched to the RTL in run
  `eco-cross`, and revision B's run of `rtl` on its final netlist from the
  same synthesized netlist passed. The run had four cores beside a detailed
  route. `signoff run --only rtl` on the same database afterwards, with the machine otherwise idle and 14 cores, passed `rtl` (829 s; every register matched, 11,346 of 11,820 next states proved and the other 474 points on 20,000 random cycles of 64 runs, 0 differences), so the item's outcome differed between two runs on the same files; an `--only` run is no sign-off. The cause is not known; the base is not signed
  off on this database until a whole run passes.

- Skew within a lane (own check, 30 ps), on the signed-off final databases
  (runs/skew-chain.rst): the base (run `skew-chain`) reads 34.4 / 24.8 / 29.2 ps at SS, 26.7 / 21.3 / 22.4 at TT and 25.4 / 19.8 / 18.6 at FF, so only lane 0 misses, at SS, by 4.4 ps (52.4 / 27.1 / 32.6 at SS in run `eco-cross`). The stage's earlier base run read lane 0 at 25.7 ps with ten registers moved onto gated leaves, which changed their function; in this run those registers stay on leaves of the ungated root shared with another lane. Revision B (run `revb-skew-chain`)
  reads 67.9 / 34.1 / 26.7 ps at SS, 48.9 / 25.0 / 19.9 at TT and 41.7 /
  22.1 / 17.0 at FF (112.8 / 35.8 / 31.4 at SS in run `revb-signoff`). This
  check is the plan's, not a sign-off item, and it does not stop SIGNOFF
  PASS. Cause (runs/eco-skew.rst): the ECO round's skew repair puts BUFx2
  delay stages where a leaf driver stands, and its slew repair then moves the
  driver to the centre of its registers, so the stage drives the long wire
  (eight such stages on revision B, 41 to 50 um, and four on the base, 22 to
  48 um, all in lane 0). The clock skew stage, now in the chain, gives those
  stages a stronger buffer and rebalances the leaves on extracted wires.
  Earlier attempts: leaf balance and scan order at the clock tree
  (runs/base-closure.rst), the ECO stage's skew repair on extracted wires
  (runs/base-skew-eco.rst, runs/base-eco-route.rst), its second pass on
  estimated wires (runs/base-eco-estimate.rst), and the clock skew stage's
  runs (runs/eco-skew.rst). What limits revision B's lane 0: its latest
  leaves are stages that the skew stage added at the corner where the second
  particle buffer meets its bank, which came out later once routed than
  their estimates, and its earliest are lane-0 registers on leaves of the
  ungated root shared with lane 1 (``clkbuf_leaf_67``, 72 to 74 and others)
  with no lane-0 leaf of the same clock source within 30 um. The skew
  stage's first chained runs had moved such registers onto gated leaves of
  their own lane, which changed their function; the sign-off run's `equiv`
  found it (14 registers a revision), and the stage now refuses such moves
  and checks every register's clock source. Closing lane 0 of revision B
  would need placement of those registers beside a leaf of their own lane,
  or a leaf of their own, at the clock tree stage.
- A clean-checkout run of `make signoff` for both revisions has not been
  timed as one command (see Running it).
