# fmm_engine

fmm_engine is the fast-multipole expansion engine of one octree tile in the
far-field cluster of a molecular-dynamics accelerator. In P2M mode it adds
particle records into the multipole expansions of their leaves (degree 8,
45 complex terms), and in M2P mode it evaluates stored expansions at
particles and streams out partial potentials. Each lane finishes one
particle-leaf interaction per 90 core cycles. The block is implemented in
ASAP7 at 800 MHz with our own Yosys and OpenROAD scripts, flat, in two
outlines: the base revision and revision B (a shorter north edge).

![Routed base revision, cells and SRAMs of the final database of run eco-estimate](runs/base_routed.png)

The design is **not signed off**. The base revision is routed, repaired on
extracted parasitics, and routed again with 0 violations. Its latest whole
sign-off run (run `eco-estimate`, runs/base-eco-estimate.rst, rebuilt from an
empty build folder) ends in SIGNOFF OPEN: every check passes except hold at
FF, which misses by 0.081 ps on one scan hop in lane 2, and that miss stands in
signoff/pending. Setup (+6.0 ps at SS), slew and capacitance, clock-pin slew,
port skew, DRC, LVS, equivalence, IR drop, the bench, mutants and the
gate-level bench pass. Skew within a lane, an own check, is open: 52.5 /
29.3 / 31.5 ps at SS against 30 (lane 1 passes at every corner).
Revision B routes globally with no overflow (run `revb-grt`,
runs/revb-grt-corner.rst); the one track of overflow recorded before was a
congestion report left in the build folder by an older run. Its detailed
route ends with 0 violations (run `revb-route`, 2 h 34 min on eight
threads); its ECO round and sign-off have not been run.
What is open stands in signoff/pending and below.

RTL freeze: the RTL is frozen at commit c47dd76 (the files of rtl/ have not
changed since). From here an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI.

## Targets and results

The figures below come from run `eco-estimate` (runs/runs.csv,
runs/base-eco-estimate.rst) unless the row names another: `make route
VARIANT=base` from an empty build folder at commit ebf73dd (run
`closure-rebuild`, the same figures as run `closure-pass` to detailed route),
then `make final VARIANT=base` at commit bcc03ef (ECO round with estimated
wires on its edited clock nets, threshold-swap stage, fill and GDS), then
`signoff run signoff/fmm_engine.toml --record` on the final database at
commit 92e4378 (runs/signoff.csv holds its figures), `make own-checks`,
`make scan-sim`, `make four-state` and `make views`. Runs `eco-rvt`,
`eco-long`, `eco-route` and `eco-split` are earlier ECO rounds from run
`closure-pass`'s routed database (runs/base-eco-rvt.rst,
runs/base-eco-long.rst, runs/base-eco-route.rst, runs/base-eco-split.rst).
Run `closure-pass` (runs/base-closure.rst) is `make route VARIANT=base` with
the flow of commit 86ecf55 from an empty build folder. Run `function` is
`signoff run --only lock,design,bench,coverage,mutants` at commit 86ecf55.
Figures on paths that touch an SRAM rest on its typical-only view and are
estimates, as are power and IR drop (SRAM power from the specification's
figures).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 800 MHz, 0.63 V, 100 C, 5% OCV | +6.0 ps after the threshold swaps (-86.2 ps on 55 endpoints before the ECO round), passes | signoff `slack` |
| Hold at FF, TT and SS | no violation | -0.081 ps FF on one scan hop of lane 2; TT and SS pass; open (run `eco-rvt`: -1.061 ps on one hop of lane 0; run `eco-route`: +0.518 ps FF, passed) | signoff `slack` |
| Shift mode, 100 MHz | no violation | setup +520.8 ps, hold as func | signoff `slack` |
| Slew, capacitance, port buffers | Liberty and SDC limits | slew 0.2967 ns worst at SS (limit 0.32), capacitance 17.46 fF (limit 23.04), port buffers; pass | signoff `electrical` |
| Clock-pin slew at TT | at most 60 ps | 47.6 ps worst, passes after the ECO stage split five leaf nets | signoff `clocks` |
| Port-register skew | 5% of the period or 30 ps | 45.4 ps clk_core at SS (limit 62.5), 33.7 ps clk_fabric (limit 125), passes | signoff `clocks` |
| Skew within a lane | 30 ps | 52.5 / 29.3 / 31.5 ps SS, 34.6 / 26.3 / 24.0 TT, 25.8 / 24.6 / 19.7 FF (lanes 0 / 1 / 2); open, lane 1 passes (run `eco-rvt`: 52.5 / 36.5 / 31.3 at SS) | own `check_clocks.tcl` |
| SRAM clock lead at FF | at least 50 ps | 71.6 ps least (front end), passes | own `check_clocks.tcl` |
| Clock insertion, clk_core | about 300 ps | 406.6 ps mean at SS (349.8 to 452.7), 295.4 at TT | own `check_clocks.tcl` |
| Static IR drop | 2% per rail | 1.3337% VDD, 1.2729% VSS on the 5.4 um mesh (first pass 1.98% on 10.8 um) | signoff `ir` |
| Power | reported | 86.7 mW at TT | signoff `power` |
| Detailed route | no violation | 0 after 7 iterations in the ECO round (1 h 25 min, 38.9 GB peak, 625,702 um) | 5_eco log |
| DRC, LVS, routing, antennas | clean | DRC, LVS, grid and routing pass; the kit has no antenna rules | signoff |
| Equivalence, RTL match, gate-level bench | pass | equivalence and the gate-level bench pass | signoff `equiv`, `gatesim` |
| Lane throughput, P2M and M2P | 90 cycles or less | 90.0 and 90.0 | bench `workload` (run `function`) |
| Lanes | 3 to 5 | 3 | synthesis count |
| Instances as placed | about 90,000 to 100,000 (corrected plan) | 87,529 at placement, before the tree; 94,135 in the final database (taps, fill and SRAMs aside) | place_cells report, own `check_vt.tcl` |
| SRAMs | 14 at three lanes | 14 | netlist |
| Starting utilization | 50% base, 55% revision B | 50.00%, 54.99% | own `check_floorplan.tcl` |
| Outline | die at most 35,704 um2 (base) | 35,703.9 um2 | floorplan log |
| SLVT share | at most 28% of instances | 20.16% in the final database, none in the clock tree or the flip-flops; no RVT cell needed | own `check_vt.tcl` |
| Coverage | 90% of lines and branches | 99.8%, 99.7% | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 with the three runs added for the last survivors; the bench alone 27 of 30 and 18 of 20, which binds at a release | signoff `mutants` |
| Scan shift, every chain | passes | 16 chains, 11,736 flops, 1,538 shift cycles on the final netlist, pass | own `scan_shift.sh` |
| Four-state, control outputs | none unknown after reset | 9 outputs pass | own `four_state.sh` |
| Revision B | every target above | global route with no overflow (run `revb-grt`, SS setup -102.8 ps before the ECO round), detailed route 0 violations (run `revb-route`; extracted, SS setup -116.2 ps on 31 endpoints and FF hold -32.1 ps on 43 before the ECO round); pin check and floorplan check pass; ECO round and sign-off not run | own `check_pins.tcl`, runs/revb-grt-corner.rst |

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
  repeaters on long wires, setup and hold repair, then every wire routed
  again), the threshold-swap stage for the setup and hold misses
  that the new route leaves (`make eco-vt`, no cell moves and no wire
  changes; hold paths go from SLVT to LVT and then, for buffers and
  inverters only, to RVT), fill and GDS. Stages are redone when the content of their inputs
  changes. Revision B starts from the base netlist. Each detailed route takes
  one and a half to two and a half hours on eight threads and 30 to 39 GB.
- Sign-off: `make signoff VARIANT=base` (or `revb`, with its own
  configuration signoff/fmm_engine_revb.toml) rebuilds everything and runs
  `signoff` with `--record`, the own measurements (`make own-checks`), the
  scan shift simulation (`make scan-sim`), the four-state simulation
  (`make four-state`) and the hand-off views. It takes about three hours and
  stays out of CI.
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
- Base revision after the ECO round (runs `eco-route`, `eco-split`,
  `eco-long`, `eco-rvt` and `eco-estimate`): setup at SS in both modes, DRC,
  LVS, equivalence, IR drop, power, the bench and the gate-level bench pass
  in all five; hold passed in run `eco-route`, clock-pin slew passes from run
  `eco-split`, slew and capacitance pass from run `eco-long`, and run
  `eco-estimate` leaves one hold miss of 0.081 ps at FF.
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
- Revision B: its own sign-off configuration (accepted by `lock` and
  `design` in CI), `[frozen]` table, outline goal, feed points and pin check
  (passes on its placed database); global route with no overflow (run
  `revb-grt`) and detailed route with 0 violations (run `revb-route`).
- Hand-off views (`make views`) and integration notes with generated pin
  tables. `make views VARIANT=base` wrote every view from the final database
  of run `eco-estimate` (SPEF at three corners, SDC of both modes, Liberty at
  SS, TT and FF, each corner in a session of its own). Views are not
  committed, and revision B has none yet.

Open (each stands in signoff/pending):

- Hold (signoff `slack`), run `eco-estimate`: -0.081 ps at FF in both modes
  on one endpoint, the scan hop from `u_factor.history[0][41]` to
  `u_recurrence.product_a[9]/SI` in lane 2, with no cell between the two
  flip-flops, whose clocks come from two gated subtrees 34.6 ps apart at FF.
  Four attempts are recorded: SLVT to LVT swaps (run `eco-long`, -2.005 ps on
  11 endpoints), a routed hold stage that stopped on DRT-1231, RVT swaps (run
  `eco-rvt`, -1.061 ps on one hop of lane 0), and the ECO round on estimated
  clock wires (run `eco-estimate`, which closed lane 0's hop). Its hold
  repair saw this hop at its 10 ps margin, and the routed clock arrivals at
  FF came from 22.0 ps earlier to 5.0 ps later than its estimates, so the
  margin does not cover the spread. The hop needs a delay cell and so a
  route, and only the ECO round routes safely.
- Skew within a lane (own check), run `eco-estimate`: 52.5 / 29.3 / 31.5 ps
  at SS against 30; lane 1 passes at every corner. Lane 0 is bound by its
  latest leaf (`clock_split_2`, 10 registers), above the size that the skew
  repair dissolves (8), and staging can only delay leaves; lane 2 is 1.5 ps
  over at SS.
- runs/signoff.csv is recorded from run `eco-estimate`, whose verdict is
  SIGNOFF OPEN (slack, on the pending list).
- Revision B after detailed route: its ECO round, threshold swaps, fill and
  sign-off not run. Each detailed route or
  ECO round needs 31 to 39 GB, so one runs at a time on this machine.
- Release 1.0 waits for SIGNOFF PASS on both revisions.
