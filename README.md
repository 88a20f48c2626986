# fmm_engine

fmm_engine is the fast-multipole expansion engine of one octree tile in the
far-field cluster of a molecular-dynamics accelerator. In P2M mode it adds
particle records into the multipole expansions of their leaves (degree 8,
45 complex terms), and in M2P mode it evaluates stored expansions at
particles and streams out partial potentials. Each lane finishes one
particle-leaf interaction per 90 core cycles. The block is implemented in
ASAP7 at 800 MHz with our own Yosys and OpenROAD scripts, flat, in two
outlines: the base revision and revision B (a shorter north edge).

![Routed base revision, cells and SRAMs of the final database of run eco-cross](runs/base_routed.png)

The base revision is **signed off**: its whole sign-off run (run
`eco-cross`, runs/base-eco-cross.rst: `make final` at commit 1d934a7 from the
routed database of run `closure-rebuild`, then the sign-off run recorded in
commit 25e8b17) ends in SIGNOFF PASS, 28 checks passed. Hold is +7.645 ps at FF and setup
+3.391 ps at SS; slew and capacitance, clock-pin slew, port skew, DRC, LVS,
equivalence, IR drop, the bench, mutants and the gate-level bench pass. A
release run on the same database (run `base-release`, runs/base-release.rst)
also ends in SIGNOFF PASS, with the bench alone meeting the release bars for
mutants.
Skew within a lane, an own check from the plan, is open: 52.4 / 27.1 / 32.6
ps at SS against 30 (lane 1 passes at every corner). Revision B has been
routed and taken through its ECO round (run `revb-eco`, runs/revb-eco.rst),
but the layout checks of the sign-off command on its final database show one
hold miss at SS (-1.62 ps, an SRAM read into lane 0), one slew miss at SS
(0.3519 ns against 0.32), clock-pin slew over 60 ps on 7 pins at TT and one
M3 spacing marker, so revision B, and with it the design as a whole and
release 1.0, is not signed off. A last-repairs stage that mends these four
items with local edits (`make eco-fix`, run `revb-fix`, runs/revb-fix.rst)
finds exactly them, but its partial route stopped in four runs with the
router's DRT-1231 on pins it had not touched; a fifth run, stopped after two
router iterations, reads no hold, slew or clock-pin slew miss on its own
extraction (hold at SS +1.3 ps) but leaves a short and 21 other router
markers on the nets it routed, and the sign-off command has not judged it.
So the stage is not yet in the chain to the final database.
What is open stands in signoff/pending and below.

RTL freeze: the RTL is frozen at commit c47dd76 (the files of rtl/ have not
changed since). From here an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI.

## Targets and results

The figures below come from run `eco-cross` (runs/runs.csv,
runs/base-eco-cross.rst) unless the row names another: `make route
VARIANT=base` from an empty build folder at commit ebf73dd (run
`closure-rebuild`, the same figures as run `closure-pass` to detailed route),
then `make final VARIANT=base` at commit 1d934a7 (ECO round with estimated
wires on its edited clock nets and a 20 ps hold margin across leaf clock
nets, threshold-swap stage, fill and GDS), then `signoff run
signoff/fmm_engine.toml --record` on the final database (runs/signoff.csv
holds its figures; commit 25e8b17 records it), `make own-checks`, `make
scan-sim`, `make four-state` and `make views`. Runs `eco-estimate`,
`eco-rvt`, `eco-long`, `eco-route` and `eco-split` are earlier ECO rounds
(runs/base-eco-estimate.rst, runs/base-eco-rvt.rst, runs/base-eco-long.rst,
runs/base-eco-route.rst, runs/base-eco-split.rst).
Run `closure-pass` (runs/base-closure.rst) is `make route VARIANT=base` with
the flow of commit 86ecf55 from an empty build folder. Run `function` is
`signoff run --only lock,design,bench,coverage,mutants` at commit 86ecf55.
Figures on paths that touch an SRAM rest on its typical-only view and are
estimates, as are power and IR drop (SRAM power from the specification's
figures).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 800 MHz, 0.63 V, 100 C, 5% OCV | +3.391 ps after the threshold swaps (-86.2 ps on 55 endpoints before the ECO round), passes | signoff `slack` |
| Hold at FF, TT and SS | no violation | +7.645 ps FF, +15.605 ps TT, +27.052 ps SS, passes (run `eco-estimate`: -0.081 ps FF on one scan hop) | signoff `slack` |
| Shift mode, 100 MHz | no violation | setup +520.8 ps, hold as func | signoff `slack` |
| Slew, capacitance, port buffers | Liberty and SDC limits | slew 0.3013 ns worst at SS (limit 0.32), capacitance 17.67 fF (limit 23.04), port buffers; pass | signoff `electrical` |
| Clock-pin slew at TT | at most 60 ps | 47.1 ps worst, passes after the ECO stage split five leaf nets | signoff `clocks` |
| Port-register skew | 5% of the period or 30 ps | 45.0 ps clk_core at SS (limit 62.5), 33.4 ps clk_fabric (limit 125), passes | signoff `clocks` |
| Skew within a lane | 30 ps | 52.4 / 27.1 / 32.6 ps SS, 34.9 / 24.2 / 24.9 TT, 26.5 / 22.7 / 20.6 FF (lanes 0 / 1 / 2); open, lane 1 passes (run `eco-estimate`: 52.5 / 29.3 / 31.5 at SS) | own `check_clocks.tcl` |
| SRAM clock lead at FF | at least 50 ps | 72.0 ps least (front end), passes | own `check_clocks.tcl` |
| Clock insertion, clk_core | about 300 ps | 406.3 ps mean at SS (349.5 to 452.4), 295.3 at TT | own `check_clocks.tcl` |
| Static IR drop | 2% per rail | 1.3399% VDD, 1.2807% VSS on the 5.4 um mesh (first pass 1.98% on 10.8 um) | signoff `ir` |
| Power | reported | 86.76 mW at TT | signoff `power` |
| Detailed route | no violation | 0 after 7 iterations in the ECO round (1 h 27 min, 38.6 GB peak, 626,512 um) | 5_eco log |
| DRC, LVS, routing, antennas | clean | DRC, LVS, grid and routing pass; the kit has no antenna rules | signoff |
| Equivalence, RTL match, gate-level bench | pass | equivalence and the gate-level bench pass | signoff `equiv`, `gatesim` |
| Lane throughput, P2M and M2P | 90 cycles or less | 90.0 and 90.0 | bench `workload` (run `function`) |
| Lanes | 3 to 5 | 3 | synthesis count |
| Instances as placed | about 90,000 to 100,000 (corrected plan) | 87,529 at placement, before the tree; 95,302 in the final database (taps, fill and SRAMs aside) | place_cells report, own `check_vt.tcl` |
| SRAMs | 14 at three lanes | 14 | netlist |
| Starting utilization | 50% base, 55% revision B | 50.00%, 54.99% | own `check_floorplan.tcl` |
| Outline | die at most 35,704 um2 (base) | 35,703.9 um2 | floorplan log |
| SLVT share | at most 28% of instances | 19.91% in the final database, none in the clock tree or the flip-flops; no RVT cell needed | own `check_vt.tcl` |
| Coverage | 90% of lines and branches | 99.822%, 99.749% | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 with the three runs added for the last survivors; the bench alone 27 of 30 and 18 of 20, which binds at a release | signoff `mutants` |
| Scan shift, every chain | passes | 16 chains, 11,736 flops, 1,538 shift cycles on the final netlist, pass | own `scan_shift.sh` |
| Four-state, control outputs | none unknown after reset | 9 outputs pass | own `four_state.sh` |
| Revision B | every target above | run `revb-eco`, layout checks of the sign-off command only: open are hold -1.62 ps at SS on one endpoint, slew 0.3519 ns at SS on one pin, clock-pin slew 62.3 ps at TT on 7 pins and one M3 spacing marker; setup at SS passes (+5.602 ps); IR drop 1.124% VDD and 1.3404% VSS; grid, DRC, LVS, frozen pins and equivalence pass; lane skew 112.7 / 35.7 / 31.4 ps at SS; pin check, floorplan check and Vt mix pass | signoff `--only`, own checks, runs/revb-eco.rst |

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
  inverters only, to RVT), fill and GDS. Stages are redone when the content of their inputs
  changes. Revision B starts from the base netlist. Each detailed route takes
  one and a half to two and a half hours on eight threads and 30 to 39 GB.
- Last repairs (not in the chain to the final database yet):
  `make eco-fix VARIANT=...` runs flow/eco_fix.tcl on the threshold-swapped
  database. It finds hold below 0 ps, slew over the limit and register
  clock-pin slew over 60 ps at TT on the ECO round's extraction, mends them
  with local cells, and routes again only the touched nets, the nets of
  cells beside new cells and the nets listed in flow/eco_fix_reroute.txt.
  With nothing found it copies its input unchanged (the base revision).
- Sign-off: `make signoff VARIANT=base` (or `revb`, with its own
  configuration signoff/fmm_engine_revb.toml) rebuilds everything and runs
  `signoff` with `--record`, the own measurements (`make own-checks`), the
  scan shift simulation (`make scan-sim`), the four-state simulation
  (`make four-state`) and the hand-off views. It takes about three hours and
  stays out of CI.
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
- Base revision: release run `base-release` (runs/base-release.rst), SIGNOFF
  PASS with 29 checks passed; the bench alone catches 27 of 30 and 18 of 20
  mutants against release bars of 85% and 70%.
- Revision B: its own sign-off configuration (accepted by `lock` and
  `design` in CI), `[frozen]` table, outline goal, feed points and pin check;
  detailed route and ECO round with 0 routing violations (run `revb-eco`),
  final database and GDS. On that database the pin check passes (west, east
  and south pins unmoved, north pins 7.920 um lower in the base's order and
  x), and the sign-off command's layout checks pass except four items (see
  Open).
- Hand-off views (`make views`) and integration notes with generated pin
  tables. `make views VARIANT=base` wrote every view from the final database
  of run `eco-cross` (SPEF at three corners, SDC of both modes, Liberty at
  SS, TT and FF, each corner in a session of its own). `make views
  VARIANT=revb` wrote every view from the final database of run `revb-eco`.
  Views are not committed.

Open (each item stands in signoff/pending):

- Skew within a lane (own check), run `eco-cross`: 52.4 / 27.1 / 32.6 ps
  at SS against 30; lane 1 passes at every corner, lane 2 is 2.6 ps over at
  SS. Lane 0's latest registers are the six that the clock-pin slew repair
  moves to a leaf of their own, about 25 ps later at SS than that repair
  estimated; without them lane 0 still spreads 53.2 ps at SS in a timing
  session on the same database, so more than one leaf binds it. The skew
  repair can only delay leaves, and it judges its edits on estimated wires.
  This check is the plan's, not a sign-off item, and it does not stop
  SIGNOFF PASS. Three kinds of attempt are recorded: leaf balance and scan
  order at the clock tree (runs/base-closure.rst), the ECO stage's skew
  repair on extracted wires (runs/base-skew-eco.rst, runs/base-eco-route.rst)
  and its second pass on estimated wires (runs/base-eco-estimate.rst); lane 0
  at SS went from 69.9 ps (run `first-route`) to 52.4 ps. Revision B (run
  `revb-eco`) reads 112.7 / 35.7 / 31.4 ps at SS, with lane 0's registers
  around the corner where the second particle buffer meets lane 0's bank.
- Revision B, run `revb-eco` (signoff/pending): hold at SS -1.62 ps on
  lane 0's SRAM read `rd_out[20]` into `exp_rdata[20]`, whose clock branch
  carries four skew-repair delay stages. The ECO stage's cross-leaf hold pass
  looks for a `CLK` pin at the launch, so it took this SRAM launch (pin `clk`)
  as one within a leaf and repaired it to 10 ps only; it lost 11.8 ps once
  routed. Slew at SS is 0.3519 ns against 0.32 on the wire from
  `gen_lane[2].u_lane.exp_rdata[51]` to `_143192_`. Clock-pin slew at TT
  is 62.3 ps on 7 pins of the `u_regs.phase_address` leaf, and the routing
  check finds one corner-spacing marker on M3 that the router did not count.
  All four need new cells or wires. The last-repairs stage (run `revb-fix`,
  runs/revb-fix.rst) read the same four items on the ECO round's extraction
  and placed a clock buffer, a slew buffer and one hold buffer, but in each of
  four runs the partial route stopped with DRT-1231 (no access point) on
  pins of cells it had not touched, and a fifth, stopped after two router
  iterations, clears the three timing items on its own extraction but leaves
  a short and 21 other markers on the nets it routed: the router's rule check marks about 1,400
  M1 and M2 spacing markers on the routed database as read back from disk,
  and ripping up nets beside them all over the die reaches pins whose access
  it cannot rebuild. Not tried yet: the same edits with every wire routed
  again (about two hours), more router iterations with the pins that DRT-1231
  names freed, and an RVT swap for the hold item alone. The bench,
  coverage, mutants, gate-level bench and RTL match were not run on revision
  B's final database.
- Release 1.0 waits for SIGNOFF PASS on revision B.
