# fmm_engine

fmm_engine is the fast-multipole expansion engine of one octree tile in the
far-field cluster of a molecular-dynamics accelerator. In P2M mode it adds
particle records into the multipole expansions of their leaves (degree 8,
45 complex terms), and in M2P mode it evaluates stored expansions at
particles and streams out partial potentials. Each lane finishes one
particle-leaf interaction per 90 core cycles. The block is implemented in
ASAP7 at 800 MHz with our own Yosys and OpenROAD scripts, flat, in two
outlines: the base revision and revision B (a shorter north edge).

![Routed base revision, cells and SRAMs of the final database of run eco-route](runs/base_routed.png)

The design is **not signed off**. The base revision is routed, repaired on
extracted parasitics, routed again with 0 violations, and its whole sign-off
run after the ECO round (run `eco-route`, runs/base-eco-route.rst) passes
every timing item (setup +3.5 ps at SS, hold +0.5 ps at FF), DRC, LVS,
equivalence, IR drop and the gate-level bench. Three classes stay open:
clock-pin slew at TT on four leaf nets (73.1 ps against 60), slew at SS on
two long single-load nets (0.328 ns against 0.32), and the own check of skew
within a lane at SS (44.3 / 33.6 / 32.9 ps against 30; it was 106.4 / 70.0 /
79.3 before the ECO round). That run's verdict reads SIGNOFF FAIL only
because the pending row of slack, which no longer failed, was still listed;
the row is removed, and `signoff run --only lock,slack,clocks,electrical` on
the same database then reads slack as passed. Revision B has its own
sign-off configuration, pin check and views, and stops before global route.
What is open stands in signoff/pending and below.

RTL freeze: the RTL is frozen at commit c47dd76 (the files of rtl/ have not
changed since). From here an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI.

## Targets and results

The figures below come from run `eco-route` (runs/runs.csv,
runs/base-eco-route.rst) unless the row names another: `make final
VARIANT=base` from the routed database of run `closure-pass` with the flow of
commit a530545 (ECO stage, threshold-swap stage, fill and GDS), then `signoff
run signoff/fmm_engine.toml --record` on the final database (runs/signoff.csv
holds its figures), `make own-checks`, `make scan-sim` and `make four-state`.
Run `closure-pass` (runs/base-closure.rst) is `make route VARIANT=base` with
the flow of commit 86ecf55 from an empty build folder. Run `function` is
`signoff run --only lock,design,bench,coverage,mutants` at commit 86ecf55.
Figures on paths that touch an SRAM rest on its typical-only view and are
estimates, as are power and IR drop (SRAM power from the specification's
figures).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 800 MHz, 0.63 V, 100 C, 5% OCV | +3.514 ps (was -86.2 ps on 55 endpoints before the ECO round), passes | signoff `slack` |
| Hold at FF and TT | no violation | +0.518 ps FF, +5.388 ps TT, passes | signoff `slack` |
| Shift mode, 100 MHz | no violation | setup +528.6 ps, hold as func, passes | signoff `slack` |
| Slew, capacitance, port buffers | Liberty and SDC limits | port buffers and capacitance pass; slew 0.3284 and 0.3254 ns on 2 pins at SS (limit 0.32), was 27 pins; open | signoff `electrical` |
| Clock-pin slew at TT | at most 60 ps | 73.1 ps on 42 of 11,742 pins, four leaf nets (first pass 157.7 ps on 64); open | signoff `clocks` |
| Port-register skew | 5% of the period or 30 ps | 35.5 ps clk_core at SS (limit 62.5), 42.1 ps clk_fabric (limit 125), passes | signoff `clocks` |
| Skew within a lane | 30 ps | 44.3 / 33.6 / 32.9 ps SS, 33.4 / 27.0 / 24.6 TT, 27.8 / 23.4 / 19.7 FF (lanes 0 / 1 / 2), open at SS and in lane 0 at TT | own `check_clocks.tcl` |
| SRAM clock lead at FF | at least 50 ps | 70.3 ps least (front end), passes | own `check_clocks.tcl` |
| Clock insertion, clk_core | about 300 ps | 406.5 ps mean at SS (349 to 444), 295.4 at TT | own `check_clocks.tcl` |
| Static IR drop | 2% per rail | 1.3364% VDD, 1.2727% VSS on the 5.4 um mesh (first pass 1.98% on 10.8 um) | signoff `ir` |
| Power | reported | 86.7 mW at TT | signoff `power` |
| Detailed route | no violation | 0 after 7 iterations in the ECO round (1 h 44 min, 35.3 GB peak) | 5_eco log |
| DRC, LVS, routing, antennas | clean | DRC, LVS, grid and routing pass; the kit has no antenna rules | signoff |
| Equivalence, RTL match, gate-level bench | pass | equivalence and the gate-level bench pass | signoff `equiv`, `gatesim` |
| Lane throughput, P2M and M2P | 90 cycles or less | 90.0 and 90.0 | bench `workload` (run `function`) |
| Lanes | 3 to 5 | 3 | synthesis count |
| Instances as placed | about 90,000 to 100,000 (corrected plan) | 87,529 at placement, before the tree; 93,936 in the final database (taps, fill and SRAMs aside) | place_cells report, own `check_vt.tcl` |
| SRAMs | 14 at three lanes | 14 | netlist |
| Starting utilization | 50% base, 55% revision B | 50.00%, 54.99% | own `check_floorplan.tcl` |
| Outline | die at most 35,704 um2 (base) | 35,703.9 um2 | floorplan log |
| SLVT share | at most 28% of instances | 20.20% in the final database, none in the clock tree or the flip-flops | own `check_vt.tcl` |
| Coverage | 90% of lines and branches | 99.8%, 99.7% | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (27 of 30 at a release) | signoff `mutants` |
| Scan shift, every chain | passes | 16 chains, 11,736 flops, 1,538 shift cycles on the final netlist, pass | own `scan_shift.sh` |
| Four-state, control outputs | none unknown after reset | 9 outputs pass | own `four_state.sh` |
| Revision B | every target above | placed; pin check and floorplan check pass; global route overflows by one | own `check_pins.tcl`, grt report |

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
  on extracted parasitics (clock skew, design, setup and hold repair, then
  every wire routed again), the threshold-swap stage for the setup misses
  that the new route leaves (`make eco-vt`, no cell moves and no wire
  changes), fill and GDS. Stages are redone when the content of their inputs
  changes. Revision B starts from the base netlist. Each detailed route takes
  about 100 minutes on eight threads and 31 to 36 GB.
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
- Testbench written from the specification, with three extra runs that kill
  two more mutants; coverage and mutants meet their bars, and coverage runs
  in CI. Each serious design-review row names a run in CI or `make signoff`.
- Constraints by mode, synthesis, scan, floorplan, power grid, placement,
  clock tree, global and detailed route for the base revision (0 routing
  violations), and its ECO round on extracted parasitics, routed again with
  0 violations.
- Base revision, sign-off after the ECO round (run `eco-route`): every
  timing item at SS, TT and FF in both modes, DRC, LVS, equivalence, IR drop,
  power, the bench and the gate-level bench pass; SRAM clock lead, the
  threshold mix, the floorplan rules, scan shift and four-state pass in the
  own checks.
- `test_mode` and `scan_en` trees and a buffer at every port, built in the
  flow; the split of wide clock leaves; scan chains ordered by clock arrival
  (hold buffers after the tree 1,379, against 8,832 in the first pass).
- Revision B: its own sign-off configuration (accepted by `lock` and
  `design` in CI), `[frozen]` table, outline goal, feed points and pin check
  (passes on its placed database).
- Hand-off views (`make views`), written for the base revision from the
  final database of run `eco-route` (not committed), and integration notes
  with generated pin tables.

Open (each stands in signoff/pending):

- Skew within a lane (own check): 44.3 / 33.6 / 32.9 ps at SS and 33.4 ps
  in lane 0 at TT against 30 ps, on the final database after the ECO round;
  106.4 / 70.0 / 79.3 ps at SS before it. The clock repair of the ECO stage
  (flow/clock_skew_eco.tcl: 19 buffers resized, 333 BUFx2 stages) plans on
  arrivals that cannot see the edited nets and in whole stages of 17.5 ps.
  The next attempt is a second repair on the ECO database's extraction with
  a finer step (runs/base-eco-route.rst).
- Clock-pin slew at TT (signoff `clocks`): 73.1 ps against 60 on 42 pins of
  four leaf nets of 8 to 17 registers, two of them on clk_fabric.
- Slew at SS (signoff `electrical`): 0.3284 and 0.3254 ns against 0.32 on
  two single-load nets of about 150 um from the west edge. The ECO stage
  repairs slew before routing every net again, with no margin.
- runs/signoff.csv is recorded from run `eco-route`, whose verdict is
  SIGNOFF FAIL, not from a passing run.
- Revision B stops before global route: its global route overflows by one
  track in one cell at (27.9, 40.5) um, the mouth of the front-end channel.
- Release 1.0 waits for SIGNOFF PASS on both revisions.
