# fmm_engine

fmm_engine is the fast-multipole expansion engine of one octree tile in the
far-field cluster of a molecular-dynamics accelerator. In P2M mode it adds
particle records into the multipole expansions of their leaves (degree 8,
45 complex terms), and in M2P mode it evaluates stored expansions at
particles and streams out partial potentials. Each lane finishes one
particle-leaf interaction per 90 core cycles. The block is implemented in
ASAP7 at 800 MHz with our own Yosys and OpenROAD scripts, flat, in two
outlines: the base revision and revision B (a shorter north edge).

![Routed base revision, cells and SRAMs of the routed database of run closure-pass](runs/base_routed.png)

The design is **not signed off**. The base revision is routed with 0
violations (run `closure-pass`). Its ECO round on extracted parasitics, which
now also repairs clock skew within the lanes, stopped in detailed route with
DRT-1231 on two untouched scan pins, so `make final VARIANT=base` stops at
that stage and `make final ECO=0` takes the routed database without it.
Skew within a lane is open at 106.4 / 70.0 / 79.3 ps at SS against 30 ps: the
own clock check had read no wire parasitics and recorded about half of that
(runs/base-skew-eco.rst). Revision B has its own sign-off configuration, pin
check and views, and stops before global route. What is open stands in
signoff/pending and below.

RTL freeze: the RTL is frozen at commit c47dd76 (the files of rtl/ have not
changed since). From here an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI.

## Targets and results

The figures below come from run `closure-pass` (runs/runs.csv,
runs/base-closure.rst): `make route VARIANT=base` with the flow of commit
86ecf55 from an empty build folder, then `signoff run -D stage=5_route
--only slack,clocks,electrical` on the routed database. Runs `final-no-eco`
and `ir-mesh` (runs/base-skew-eco.rst) are `make final ECO=0` on that routed
database with the flow of commit fd01d01, then a whole `signoff run` (ended
by the out-of-memory killer after its `bench` check) and `signoff run --only
ir,power`. The clock figures are the own clock check of commit 8b52179 on the
same routed database. Run `function` is `signoff run --only
lock,design,bench,coverage,mutants` at commit 86ecf55. Figures on paths that
touch an SRAM rest on its typical-only view and are estimates, as are power
and IR drop (SRAM power from the specification's figures). Where a figure
comes from the first routed pass (`first-route`, runs/route-first-pass.rst),
the row says so.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 800 MHz, 0.63 V, 100 C, 5% OCV | -86.2 ps on 55 of 24,886 endpoints before the ECO round; +4.6 ps on extracted parasitics after the ECO's repair, whose route stopped (DRT-1231); open | signoff `slack` on 5_route, ECO report |
| Hold at FF and TT | no violation | -15.6 ps FF (13 endpoints), -3.3 ps TT (2) before the ECO round; open | signoff `slack` on 5_route |
| Shift mode, 100 MHz | no violation | hold as func, open | signoff `slack` on 5_route |
| Slew, capacitance, port buffers | Liberty and SDC limits | port buffers pass; slew 0.354 ns on 27 pins at SS (limit 0.32), was 3.9 ns; open | signoff `electrical` on 5_route |
| Clock-pin slew at TT | at most 60 ps | first pass 157.7 ps on 64 pins; not judged on this pass | signoff `clocks` (`first-route`) |
| Port-register skew | 5% of the period or 30 ps | first pass 44.6 ps, passes; not judged on this pass | signoff `clocks` (`first-route`) |
| Skew within a lane | 30 ps | 106.4 / 70.0 / 79.3 ps SS, 79.8 / 51.5 / 57.6 TT, 64.1 / 40.9 / 44.8 FF (lanes 0 / 1 / 2), open | own `check_clocks.tcl` (commit 8b52179) on 5_route |
| SRAM clock lead at FF | at least 50 ps | 72.2 ps least (front end), passes | own `check_clocks.tcl` (commit 8b52179) on 5_route |
| Clock insertion, clk_core | about 300 ps | 387 ps mean at SS (349 to 466), 282 at TT | own `check_clocks.tcl` (commit 8b52179) on 5_route |
| Static IR drop | 2% per rail | 1.35% VDD, 1.27% VSS on the 5.4 um mesh (first pass 1.98% on 10.8 um) | signoff `ir` (run `ir-mesh`) |
| Power | reported | 86.46 mW at TT (63.1 mW SRAMs) | signoff `power` (run `ir-mesh`) |
| Detailed route | no violation | 0 after 7 iterations (1 h 52 min, 30.9 GB peak) | 5_route log |
| DRC, LVS, routing, antennas | clean | LVS and grid pass on the final database before the ECO round; DRC not run on this pass (first pass: no marker); the kit has no antenna rules | signoff (run `final-no-eco`) |
| Equivalence, RTL match, gate-level bench | pass | equivalence passes (run `final-no-eco`); gate-level bench first pass only | signoff (`final-no-eco`, `first-route`) |
| Lane throughput, P2M and M2P | 90 cycles or less | 90.0 and 90.0 | bench `workload` (run `function`) |
| Lanes | 3 to 5 | 3 | synthesis count |
| Instances as placed | about 90,000 to 100,000 (corrected plan) | 87,529 at placement, before the tree | place_cells report |
| SRAMs | 14 at three lanes | 14 | netlist |
| Starting utilization | 50% base, 55% revision B | 50.00%, 54.99% | own `check_floorplan.tcl` |
| Outline | die at most 35,704 um2 (base) | 35,703.9 um2 | floorplan log |
| SLVT share | at most 28% of instances | 21.2% at placement | place_cells report |
| Coverage | 90% of lines and branches | 99.8%, 99.7% | signoff `coverage` (run `function`) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (27 of 30 at a release) | signoff `mutants` (run `function`) |
| Scan shift, every chain | passes | first pass: 16 chains, 11,736 flops pass; not yet run on this pass | own `scan_shift.sh` (`first-route`) |
| Four-state, control outputs | none unknown after reset | first pass: 9 outputs pass; not yet run on this pass | own `four_state.sh` (`first-route`) |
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
  on extracted parasitics, fill and GDS. Stages are redone when the content
  of their inputs changes. Revision B starts from the base netlist. Detailed
  route takes about 95 minutes on eight threads and 28 GB.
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
  clock tree, global and detailed route for the base revision, rebuilt from
  an empty build folder in this pass (0 routing violations).
- `test_mode` and `scan_en` trees and a buffer at every port, built in the
  flow; the split of wide clock leaves; scan chains ordered by clock arrival
  (hold buffers after the tree 1,379, against 8,832 in the first pass).
- Revision B: its own sign-off configuration (accepted by `lock` and
  `design` in CI), `[frozen]` table, outline goal, feed points and pin check
  (passes on its placed database).
- Hand-off views (`make views`) and integration notes with generated pin
  tables.

Open (each stands in signoff/pending):

- Skew within a lane, and the setup and hold misses it causes: 106.4 /
  70.0 / 79.3 ps at SS on the routed database. The own clock check had timed
  the routed tree without its wires and recorded 55.4 / 56.0 / 51.9 ps; it
  now reads the extraction back as SPEF. The routed clock wires do not keep
  the detours of global route; the spread comes from gated subtrees of
  different depth. The ECO stage now repairs skew on extracted parasitics
  (flow/clock_skew_eco.tcl: 19 buffers resized, 333 BUFx2 stages, then 758
  hold buffers), but its detailed route stopped in the third iteration with
  DRT-1231 on two untouched scan pins, so no ECO database, final database
  after the ECO round or whole sign-off run of it exists
  (runs/base-skew-eco.rst).
- Sign-off on the final database before the ECO round (run `final-no-eco`)
  passed size, structure, placement, design, crossings, grid, equivalence,
  LVS, parasitics, corners and the bench, and failed slack and electrical as
  listed above; it was ended before DRC, clocks and the gate-level bench.
- Revision B stops before global route: its global route overflows by one
  track in one cell at (27.9, 40.5) um, the mouth of the front-end channel.
- Release 1.0 waits for SIGNOFF PASS on both revisions.
