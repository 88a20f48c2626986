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

<img src="runs/base_final_access_retry.png" width="420" alt="Base revision, final database of run base-access-retry, this RTL"> <img src="runs/revb_routed.png" width="420" alt="Revision B, final database of run revb-skew-chain, previous RTL">

Base revision (left, run `base-access-retry`, this RTL) and revision B (right,
run `revb-skew-chain`, the previous RTL): cells and SRAMs of each final
database (drawn by the final stage, flow/picture.py).

**The base revision has a signed-off database of the current RTL, which
misses two clock targets of the specification. Revision B is not signed off
on the current RTL. Since commit 1107fc1 make builds new layouts of both,
which have not reached sign-off.**

- Base revision, signed-off database: `make signoff VARIANT=base` at commit
  69f2d5f (the flow of commit 16a30b0) built the final database and ran
  every step (run `base-access-retry`, runs/access-retry.rst); synthesis to
  detailed route came from an earlier make run of the same flow in the same
  build folder. SIGNOFF PASS (28 items, setup +37.0 ps at SS, hold +0.7 ps
  at FF), and scan shift, four-state and the hand-off views pass on it. The
  own clock checks fail: skew within a lane reads 80.4 / 35.4 / 34.5 ps at
  SS (lanes 0 / 1 / 2) and port registers on clk_core 48.3 ps from the mean
  at SS, against 30 ps for both (signoff/pending).
- The ECO round's clock skew repair changed at commits 1107fc1 (every lane
  and the shared clk_core registers held to one window) and 4fbcc8a (a tree
  net that every clock gate left goes with its buffer), so make at this
  commit builds another base layout. From an empty build folder it has run
  through global route only (run `base-clean-grt`, runs/clean-rebuild.rst:
  no overflow, SS setup -7.0 ps, FF hold -8.6 ps).
- Revision B: its delivered final database, GDS, netlist and views are of
  the previous RTL (rtl/ of commit c47dd76), laid out and signed off at
  commit aad04fe (run `revb-skew-chain`). That RTL has both faults listed
  below, and that abstract has no obstruction on M8.
- Revision B on this RTL, from an empty build folder by make (run
  `revb-clean`, runs/clean-rebuild.rst): detailed route with 0 violations
  (1 h 36 min), the ECO round (every wire routed again, 0 violations) and
  the threshold swap. On the ECO round's database the port registers meet
  30 ps at every corner (clk_core 26.5 / 18.0 / 13.9 ps at SS / TT / FF),
  and the lanes read 99.4 / 30.2 / 39.4 ps at SS. The clock skew stage, the
  last repairs, the setup stage, fill and GDS, the sign-off, the own checks
  on a final database, scan shift, four-state and the views have not run on
  it.

The RTL changed after the freeze (commit c47dd76) at commits ce5a1e2 and
d61e2d4 to mend two faults, each caught by a test that fails on the
previous RTL and passes on this one:

- P2M: a pair never launches in the first cycle after the last issue slot,
  where its term-0 read in bank 0 fell on the earlier pair's term-44 write
  and was lost. Back-to-back pairs still take 180 cycles. Test: the bench's
  `p2m_gap` run.
- Crossings: the configuration word and its final flag change only with a
  send, the idle word goes out as an ordinary transfer after a fabric
  reset, and the status snapshot is neither cleared by a core reset nor
  answered by its acknowledge clear, so neither reset changes the data of
  an open transfer. Test: `make cdc-test`, which sweeps each reset over
  every fabric cycle of a transfer at eight clock phases.

Release 1.0 (tag `release-1.0`, runs/release-1.0.rst) is of the previous
RTL: runs `base-release-2` and `revb-release`, each SIGNOFF PASS under the
release bars.

## Targets and results

Base figures come from run `base-access-retry` on this RTL (runs/access-retry.rst, runs/runs.csv,
runs/signoff.csv): the final database that `make signoff VARIANT=base` built at commit 69f2d5f
from synthesis through every stage, its `signoff run --record` (SIGNOFF PASS) and the own checks.
Revision B has no final database of this RTL. Its column gives the previous RTL's final database
(run `revb-skew-chain` at commit aad04fe, runs/skew-chain.rst) unless a row names another run or
database; rows marked with an older run were not measured again on that database. Coverage and mutants of the base come from its sign-off run.
Figures on paths that touch an SRAM rest on its typical-only view and are
estimates, as are power and IR drop (SRAM power from the specification's
figures).

| Target | Required | Base (run `base-access-retry`, this RTL) | Revision B (run `revb-skew-chain`, previous RTL) | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 800 MHz, 0.63 V, 100 C, 5% OCV | +37.0 ps (core_rst_n register to the output pot_valid; register to register +47.7 ps), passes; +153.2 TT, +217.3 FF ps | +10.0 ps, passes | signoff `slack` |
| Hold at FF, TT and SS | no violation | +0.7 FF, +4.4 TT, +4.3 SS ps, passes | +4.3 FF, +9.2 TT, +2.0 SS ps, passes | signoff `slack` |
| Shift mode, 100 MHz | no violation | setup +714.1 ps, hold as func | setup +498.2 ps, hold as func | signoff `slack` |
| Slew, capacitance, port buffers | Liberty and SDC limits | slew 0.2955 ns worst at SS (limit 0.32), capacitance 16.7 fF at FF (limit 23.04), port buffers; pass | slew 0.3065 ns worst at SS, capacitance 18.46 fF worst at FF, port buffers; pass | signoff `electrical` |
| Clock-pin slew at TT | at most 60 ps | 47.6 ps worst, passes | passes; 51.2 ps worst in run `revb-signoff`, not read again | signoff `clocks` |
| Port-register skew | every port register within 30 ps of its clock's mean arrival, every corner | **miss**: 48.3 SS, 48.1 TT, 49.5 FF ps clk_core (892 registers; u_core_reset.delay_stage[0] at SS), 3.5, 6.8, 7.8 ps clk_fabric (the sign-off command's `clocks` reads the same against its own 62.5 ps bar); run `repair-split` met it | open, no final database of this RTL. Previous RTL, final database of run `revb-signoff`: 55.0 ps clk_core, 16.8 ps clk_fabric at SS (signoff `clocks`). This RTL, the ECO round's database of run `revb-clean` (before the clock skew stage): clk_core 26.5 SS, 18.0 TT, 13.9 FF ps, clk_fabric 13.4, 15.7, 16.9 ps | own `check_clocks.tcl`, signoff `clocks` |
| Skew within a lane | 30 ps | **miss**: 80.4 / 35.4 / 34.5 ps SS, 61.0 / 38.5 / 39.5 TT, 59.6 / 41.1 / 43.0 FF (lanes 0 / 1 / 2); run `repair-split` met it | open, no final database of this RTL. Previous RTL, final database of run `revb-skew-chain`: 67.9 / 34.1 / 26.7 ps SS, 48.9 / 25.0 / 19.9 TT, 41.7 / 22.1 / 17.0 FF (lanes 0 / 1 / 2). This RTL, the ECO round's database of run `revb-clean` (before the clock skew stage): 99.4 / 30.2 / 39.4 ps SS, 83.1 / 25.9 / 31.2 TT, 73.9 / 23.9 / 26.4 FF | own `check_clocks.tcl` |
| SRAM clock lead at FF | at least 50 ps | 99.9 ps least (lane 2), passes | 68.8 ps least (front end), passes | own `check_clocks.tcl` |
| Clock insertion, clk_core | about 300 ps | 454.1 ps mean at SS (379.6 to 517.0), 329.5 at TT | 427.5 ps mean at SS (363.0 to 485.2), 308.5 at TT | own `check_clocks.tcl` |
| Static IR drop | 2% per rail | 1.25% VDD, 1.27% VSS on the 5.4 um mesh | 1.12% VDD, 1.34% VSS | signoff `ir` |
| Power | reported | 86.56 mW at TT | 87.03 mW at TT | signoff `power` |
| Detailed route | no violation | 0 violations in the ECO round's route of every wire (1 h 24 min in the router, 40.4 GB peak), in the clock skew stage's route of 1,026 nets (third run, 24 min) and in the last repairs' route of 20 nets (22 min) | 0 in the clock skew stage's route of 1,043 nets (23 min, 35.0 GB peak) and 0 after 3 iterations of the last-repairs stage (33 nets, 21 min, 32.4 GB peak) | 5_eco_skew and 5_eco_fix logs |
| DRC, LVS, routing, antennas | clean | DRC, LVS, grid and routing pass; the kit has no antenna rules | the same | signoff |
| Equivalence, RTL match, gate-level bench | pass | equivalence, the RTL match and the gate-level bench pass | equivalence against the base synthesized netlist and the gate-level bench pass | signoff `equiv`, `gatesim` |
| Frozen base layout, pins | revision B keeps west, east and south pins, north pins keep order and x | - | 0 changes beyond the 10 north pins; own pin check passes (north edge 7.920 um lower) | signoff `frozen`, own `check_pins.tcl` |
| Lane throughput, P2M and M2P | 90 cycles or less | 90.0 and 90.0 | 90 and 90 | bench `workload` |
| Lanes | 3 to 5 | 3 | 3 (same netlist) | synthesis count |
| Instances as placed | about 90,000 to 100,000 (corrected plan) | 94,944 in the final database (taps, fill and SRAMs aside); 88,216 at placement, before the tree | 93,756 in the final database; this RTL: 88,020 at placement | place_cells report, own `check_vt.tcl` |
| SRAMs | 14 at three lanes | 14 | 14 | netlist |
| Starting utilization | 50% base, 55% revision B | 50.36% in the outline fixed at RTL freeze | this RTL: 55.39% (previous RTL 54.99%) | floorplan log, own `check_floorplan.tcl` |
| Outline | die at most 35,704 um2 (base, locked at RTL freeze); revision B goal 33,604.5 um2 | 35,703.9 um2, the outline fixed at RTL freeze (flow/settings.tcl) | 33,604.4 um2 (265.086 x 126.768 um) | floorplan log, signoff `goals` |
| SLVT share | at most 28% of instances | 20.28%, none in the clock tree or the flip-flops | 19.86%, the same | own `check_vt.tcl` |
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
  on extracted parasitics (clock skew, where a clock gate far from its
  leaf driver may also take a nearer net of the tree, clock-pin slew, design repair,
  repeaters on long wires, setup and hold repair, hold to a wider margin
  across leaf clock nets, then every wire routed
  again), the threshold-swap stage for the setup and hold misses
  that the new route leaves (`make eco-vt`, no cell moves and no wire
  changes; hold paths go from SLVT to LVT and then, for buffers and
  inverters only, to RVT), the clock skew stage (`make eco-skew`, below),
  the last-repairs stage (`make eco-fix`, below), the setup stage
  (`make eco-setup`, below), fill and GDS. Stages are redone when the content of their inputs
  changes. Revision B starts from the base netlist. The detailed route and
  the stages that route again run on twelve threads (`ROUTE_THREADS` in the
  Makefile), the other stages on four. A full detailed route takes two to
  three hours and 30 to 39 GB.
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
- Pins without an access point: the clock skew and last-repairs stages keep
  every wire that their edits do not touch, and the detailed router can
  stop there with DRT-1231 at an untouched pin. make runs both stages
  through flow/access_retry.py, which then lists the pin in
  build/VARIANT/eco_skew_access.txt (or eco_fix_access.txt) and runs the
  stage again; the stage routes every signal net of each listed cell again
  too (flow/access_nets.tcl). The driver stops after six runs, on a pin that
  comes back, on an unread DRT-1231 line and on any other error, and keeps
  each failed run's log as LOG.tryN. Its checks, `python3
  tests/access_retry/check.py` (a stand-in stage) and
  tests/access_retry/access_nets.tcl (the list reader on the placed base
  database), run in CI.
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
  (`make four-state`) and the hand-off views, and stays out of CI. For the
  base it has run as one command at commit 69f2d5f on a build folder that
  held synthesis to detailed route of the same flow (run
  `base-access-retry`): ECO round to views took four hours (ECO round 1 h
  37 min, clock skew stage 59 min in three runs, last repairs 22 min,
  sign-off command 43 min); synthesis to detailed route took about 1 h 55 min
  on the same machine. At this commit it has run for neither revision: from
  an empty build folder, revision B has run through the threshold swap and
  the base through global route (runs/clean-rebuild.rst). Build the base's
  synthesis (`make synth`) before starting both revisions side by side,
  since both compute its stamp.
  The target exits with an error if any step failed, after every step has
  run.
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
| tests/ | golden cases written by the model, the crossing testbench, the lane testbench (not run by any target), checks of the SPEF merge and of the stage driver for pins without an access point |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO, final and view scripts; flow/previous_layout/ holds the reroute lists of the previous layouts, read by the stages at commit aad04fe |
| scripts/ | own measurements (floorplan, scan, Vt, clocks, pins), simulation scripts, pin tables, IR map, a trial of the clock skew repair on placement estimates (skew_trial.tcl) |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, arithmetic, design review, integration notes |
| runs/ | run table, run records, layout pictures |

## Status

Closed:

- Specification, interface and arithmetic, with the model's range analysis
  and error bounds, and the planned size corrected from synthesis. The P2M
  error bound is 36 LSB a record and component, proved over the whole input
  domain by the model check's interval analysis (35.3 LSB at term (8,7)),
  with 19.4 LSB the worst case found by search.
- RTL at full size, `LANES` = 3, frozen at commit c47dd76 and changed at
  commits ce5a1e2 and d61e2d4 for the two faults above.
- Testbench written from the specification (16 runs). On the base's
  sign-off run of this RTL (run `base-access-retry`) coverage reads 99.822% of
  lines and 99.747% of branches, and mutants 30 of 30 and 20 of 20 in
  control, 90.0% of each by the bench alone. Coverage runs in CI. Each
  serious design-review row names a run in CI or `make signoff`.
- Constraints by mode, synthesis, scan, floorplan, power grid, placement,
  clock tree, global and detailed route, the ECO stages, fill and GDS for
  the base revision, every route with 0 violations (run `base-access-retry`).
- Base revision on this RTL, as `make signoff VARIANT=base` built it at
  commit 69f2d5f: SIGNOFF PASS in run `base-access-retry`, among its items
  DRC, LVS, equivalence, the RTL match, the gate-level bench, crossings,
  clocks, electrical, IR drop 1.27% and power 86.56 mW at TT. Of the own
  checks the floorplan rules, threshold mix (20.28% SLVT) and SRAM clock
  lead (99.9 ps at FF) pass, and the two clock skew targets fail (Open);
  scan shift (16 chains, 11,741 flops) and four-state (9 control outputs)
  pass.
- Base hand-off views from that database (`make views VARIANT=base`):
  GDS, netlist, SPEF and Liberty at SS, TT and FF (each timing model in a
  session of its own), SDC of both modes, pin file, and a LEF abstract with
  obstructions on M1 to M8 (M8 carries the block's mesh) and M9 open for
  the supply pins. The abstract script stops if any of those obstructions
  is missing.
- Revision B's own sign-off configuration (accepted by `lock` and `design`
  in CI), `[frozen]` table, outline goal, feed points and pin check.
- Integration notes with generated pin tables.

Open (each target stands in signoff/pending):

- Skew within a lane and port-register skew on the base (own checks, 30
  ps): the final database of run `base-access-retry` reads lanes 0 / 1 / 2
  at 80.4 / 35.4 / 34.5 ps at SS, 61.0 / 38.5 / 39.5 at TT, 59.6 / 41.1 /
  43.0 at FF, and clk_core port registers 48.3 / 48.1 / 49.5 ps from the
  mean at SS / TT / FF. The late end is leaf clkbuf_leaf_132_clk_core_regs
  (lane 0 and port registers, 528 to 535 ps at SS), which the clock skew
  stage kept because the two windows disagree there.
- The driver for pins without an access point has served one layout: the
  clock skew stage needed three runs (two pins), and a layout that meets
  more such pins needs more runs; it stops after six.

- Revision B on the current RTL: the layout from the clock skew stage on
  (run `revb-clean` ends after the threshold swap), its sign-off in its own
  configuration, the own checks, scan shift, four-state, and views written
  from its final database (with the abstract obstructing M1 to M8).
- The base at this commit: every stage after global route, its sign-off
  and views. The signed-off base database is that of run
  `base-access-retry` (commit 69f2d5f).
- Skew within a lane on revision B (own check, 30 ps in every lane at every
  corner). Revision B has no final database of this RTL. The ECO round's
  database of run `revb-clean` reads 99.4 / 30.2 / 39.4 ps at SS, 83.1 /
  25.9 / 31.2 at TT and 73.9 / 23.9 / 26.4 at FF; lane 0's registers came
  out of the round's route up to 35 ps later than its repair estimated, and
  the cause is not traced. The previous RTL's final database read 67.9 /
  34.1 / 26.7 ps at SS, 48.9 / 25.0 / 19.9 at TT and 41.7 / 22.1 / 17.0 at
  FF (run `revb-skew-chain`).
- Port-register skew on revision B (own check, 30 ps from the clock's mean
  at every corner): no final database of this RTL. The ECO round's
  database of run `revb-clean` reads clk_core 26.5 / 18.0 / 13.9 ps and
  clk_fabric 13.4 / 15.7 / 16.9 ps at SS / TT / FF; the previous RTL's
  final database read 55.0 ps on clk_core at SS (run `revb-signoff`).
- The ECO round's clock skew repair brings every group's latest registers
  about 30 ps above the bound it aims at (revision B, run `revb-clean`),
  and the cause is not traced. Its one-window form (commit 1107fc1) was
  compared with the per-lane form only on placement estimates
  (scripts/skew_trial.tcl, runs/clean-rebuild.rst).
- Global route from the same flow files gives other figures than in runs
  `base-access-retry` and `revb-gate-feed` (base SS setup -7.0 against +4.8
  ps, revision B -62.9 against -13.1 ps); the cause is not known.
- The base's sign-off on the previous RTL (run `skew-chain`) once failed
  `rtl` where an `--only rtl` run on the same database passed. The run on
  this RTL passed `rtl`, and the earlier cause is not known
  (runs/skew-chain.rst).
- `make signoff` has not been run to its end at this commit for either
  revision, nor from an empty build folder for either.
