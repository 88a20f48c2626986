fmm_engine specification
========================

fmm_engine is the fast-multipole expansion engine of one octree tile in the
far-field cluster of a molecular-dynamics accelerator. In P2M mode it turns
particle records into the multipole expansions of their leaves, and in M2P
mode it evaluates stored expansions at particles and streams out partial
potentials. It runs on an 800 MHz core clock in ASAP7 and is signed off flat
as one level in two outlines, the base revision and revision B.

The ports, registers and the behaviour seen from outside are specified in
the interface specification, and the datapath's formats and operations in the
arithmetic specification. This document gives the structure, the
floorplan and the clocking, and derives the main sizes and budgets.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Particle front end
     - ``fmm_front_end``
     - skid register, two 256x128 buffers, lane tags, per-lane dispatch,
       end-of-batch markers
   * - Lane (``LANES`` copies)
     - ``fmm_lane``
     - setup unit, factor unit, recurrence, MAC, bank controller and four
       256x64 expansion banks
   * - Potential merge
     - ``fmm_pot_merge``
     - round-robin merge of the lanes' potentials onto ``pot_``
   * - Leaf-done merge
     - ``fmm_done_merge``
     - round-robin merge of leaf-done events onto ``leaf_done_``
   * - Expansion port
     - ``fmm_exp_port``
     - loads and drains the banks through the lanes' bank controllers
   * - Register file
     - ``fmm_regs``
     - AHB-Lite slave on the fabric clock
   * - Crossings
     - ``fmm_config_cdc``, ``fmm_status_cdc``
     - configuration to the core, status and counters to the fabric
   * - Through bus
     - ``fmm_tbus``
     - two register stages of the neighbor's 256-bit bus
   * - Resets
     - ``fmm_reset_sync``
     - one synchronizer per clock

SRAMs, clock gates and synchronizers sit behind the wrappers
``fmm_sram_256x64``, ``fmm_sram_256x128``, ``fmm_clock_gate`` and
``fmm_sync``.

Data flow
---------

Records enter on the west edge and are written into the buffer that is
filling. Each row keeps a lane tag (``leaf mod LANES``) in flip-flops beside
the buffer, and each lane has its own read pointer, so a lane takes its own
oldest record while a busy lane never holds up the others. One buffer read
per cycle serves the lanes in turn. A lane needs a record every 90 cycles, so
the read port is far from busy.

A lane runs records in pairs. The setup unit forms r^2, the M2P
reciprocals and the diagonal start terms of both particles while the
previous pair is still in the loop, so pairs follow each other without a gap.
The factor unit reads two constants per term and scales them by the
particle's z' and r2'. The recurrence then runs four interleaved chains
(particle a real and imaginary, particle b real and imaginary) through a loop
of exactly four stages:

1. radix-4 Booth partial products of ``A T(n-1)`` and ``B T(n-2)``,
2. one carry-save tree for ``A T(n-1) - B T(n-2)``,
3. carry-propagate add with rounding and saturation,
4. stream select, which injects the diagonal term at each chain start.

Every chain thus gets one new term every four cycles, and a pair takes
45 x 4 = 180 cycles. That is 90 cycles per interaction per lane. The block is
built with ``LANES`` = 3, which gives three interactions per 90 cycles
(26.7 million per second at 800 MHz). The plan's four lanes would give four,
but the first synthesis counted 118,587 cells at four lanes against the
planned 50,000 instances, and three lanes come nearest that figure.

The planned size of about 50,000 instances was an estimate, and it is
corrected here from the synthesis of the RTL (its hierarchy report, before
the lanes are flattened): 21,847 to 23,386 cells for each lane and 14,509 for
the shared logic, 82,625 cells in all after flattening. Placement
adds the taps, port buffers and repair buffers, and the clock tree and hold
repair add more, so the block is planned at about 90,000 to 100,000 placed
instances at three lanes.

The MAC stage has one 32x18 multiplier and takes one product per cycle, which
is exactly the loop's output rate. In P2M it adds ``q conj(T)`` into the
leaf's coefficient word by read-modify-write. In M2P it multiplies the stored
coefficients by the terms into a 40-bit accumulator per particle.

The loop and the MAC follow the ROM-sequenced multiply-accumulate evaluation
of *Backpropagation Learning of a Self-Adjusting Neural Network in an FPGA
for Servo-Motor Control* (Chapter III, the activation-function block, where a
state machine steps a coefficient ROM and a multiplier-accumulator, one
coefficient per cycle), and its 2:16 product rescaling (Chapter IV,
section 4.1).

Expansion banks
---------------

Each lane holds 21 slots of 48 words. Word ``w`` of slot ``s`` lies in bank
``w mod 4`` at row ``12 s + w div 4``, so 21 slots take 252 of the 256 rows
and consecutive terms fall in consecutive banks. The banks are single-port:
read data comes after the clock edge that takes the address, and a read and
a write never share a cycle.

In P2M a term's two read-modify-writes go to one bank. Particle a reads at
cycle t and writes at t+3, particle b reads at t+2 and writes at t+5, and the
next term starts in the next bank at t+4. A read is captured at t+1, summed
at t+2 and written at t+3. When both particles belong to one leaf, b's read
returns the old word, so b takes a's sum from the write pipeline instead.

A bank is therefore reserved for six cycles out of every sixteen. The
expansion port gets any other cycle, and it never enters a reserved window,
so a port write cannot fall between a read and its write.

Clocks and resets
-----------------

``clk_core`` (1.25 ns) clocks everything except the register file and the
fabric half of the crossings, which run on ``clk_fabric`` (2.5 ns). The two
are asynchronous.

Each reset passes a three-stage synchronizer that asserts at once and
releases on the clock, and then two plain register stages, so the reset that
the logic sees both asserts and releases on an edge. The synchronizer stages
are the only flip-flops with an asynchronous reset and are kept out of the
scan chains. All other flip-flops reset synchronously.

Crossings:

- Configuration, fabric to core: a toggle request with a qualified data
  word. The core applies the word only when idle. The word and its final
  flag change only when a word is sent, which waits for an idle channel, so
  an open transfer keeps its data in either reset until the core has loaded
  it. A fabric reset marks the reset word as written, so it goes out as an
  ordinary transfer after the release. While the fabric sees a core reset
  the request follows the synchronized acknowledge, and afterwards the
  current word is sent again. The core's configuration therefore never
  depends on the number of earlier writes.
- Counters, status and events, core to fabric: a request and acknowledge
  snapshot. The core clears its sticky event bits as it takes each snapshot,
  so no event is counted twice, and none is lost away from a reset. A core reset
  takes no snapshot and does not clear the one held. It clears the
  acknowledge only after the fabric has seen the reset, and the fabric takes
  no copy while it sees one, so the cleared acknowledge is never taken as an
  answer. The copies are refreshed from the first snapshot after the
  release.
- Each crossing path is bounded by ``set_max_delay`` of 1.25 ns with
  ``set_false_path -hold``. No clock groups are used.

Clock trees
~~~~~~~~~~~

Both clocks enter on the south edge. The tree builder makes one tree for each
clock on M4 to M7 from LVT buffers (``BUFx4`` to ``BUFx12``), with sink
clusters of at most 20 registers within 40 um, and a subtree below every clock
gate. Clock wires are estimated with M5's resistance, since the platform's
default is M2's.

The builder balances gated against ungated branches only coarsely, and a
gate's subtree is two levels deep against the six of the ungated tree. A leaf
net with more than 20 registers, or whose registers span more than 60 um
(half perimeter), is cut after the tree into clusters that fit, one ``BUFx4``
each. Once the tree is built, each scan chain is ordered between its two fixed
ends from the latest leaf to the earliest, in bins of 25 ps at SS, so that a
shift path rarely steps to a later clock and needs few hold buffers.

Skew within a lane is not yet met: 106.4, 70.0 and 79.3 ps at SS on the
routed base before its ECO round, and 44.3, 33.6 and 32.9 ps at SS after it
(run ``eco-route``), against 30 ps. The routed clock wires follow their
Steiner trees; the spread comes from gated subtrees of a few registers that
sit two cells nearer the port than the ungated leaves, and from entry-gate
subtrees and split leaves that sit one or two cells further. Delaying early
leaves on the placement estimate does not survive routing, so the flow keeps
the leaf balance (flow/clock_balance.tcl) with no rounds, and the ECO stage
repairs the skew on extracted parasitics instead (flow/clock_skew_eco.tcl):
stronger buffers for late leaves and BUFx2 stages ahead of early ones. Its
slew repair then moves split leaf drivers to the centre of their registers
and leaves those stages behind, so in lane 0 of both revisions a BUFx2 drives
a 22 to 50 um wire and its leaf arrives 50 to 60 ps late. A clock skew stage
after the ECO round (flow/eco_skew.tcl, ahead of the last repairs in the
chain to the final database) gives such stages a stronger buffer and
rebalances the leaves on extracted wires (runs/eco-skew.rst). It moves a
register to another leaf only where that leaf carries the same clock source
(the same clock gate, or the ungated root), and it stops if any register's
clock source differs after its edits.

The SRAM clock pins are taken off before the tree is built, because the
builder would otherwise put the SRAMs on a macro tree of their own, far from
their lane's registers. Each SRAM is then fed by a branch of two buffers
(``BUFx12`` at a net of the ``clk_core`` tree, ``BUFx4`` at the SRAM's clock
pin). The tap net is chosen so that the SRAM's early arrival at FF lies 75 ps
before the mean arrival of its lane's registers (the front-end SRAMs use the
registers outside the lanes). The estimate of the branch delay is corrected
twice by the measured arrival. The requirement is a lead of at least 50 ps.

After the tree the constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the registers' mean arrival, and setup
and hold are repaired with the SS and FF corners loaded together. The scan
enable is left free during repair, so that hold on the shift paths is
repaired too.

The block is one flat netlist and one flat layout with no hardened partition.
Sign-off timing is therefore already flat, and there is no timing across a
hierarchy to check separately.

Test
----

Scan is full in both domains. Scan flip-flops (``SDFH``) replace the plain
ones after floorplan and are stitched by location after global placement
into 15 chains on ``clk_core`` and one on ``clk_fabric``. Chains never mix
domains. ``test_mode`` enables every clock gate and holds the SRAM chip
enables low.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Budget
     - Figure
   * - Stage logic at SS
     - 1,250 ps less 40 ps uncertainty, 5% OCV, setup and clock-to-output:
       about 1,050 ps
   * - Port paths
     - interface registers at the block edge; the smallest budget (0.5 ns
       for ``part_``) leaves 750 ps less uncertainty
   * - Crossings
     - ``set_max_delay`` 1.25 ns, no hold check
   * - Clock
     - insertion about 300 ps, skew within a lane 30 ps, port registers
       within 30 ps of the mean arrival
   * - SRAM hold
     - 50 ps at every input (typical-only view); SRAM clocks are set early by
       at least 50 ps at FF
   * - Vt
     - LVT for flip-flops and the clock tree, SLVT at most 28% of instances

Floorplan
---------

With three lanes the 14 macros take 11,236 um^2 (12 x 16.72 x 42.0 um and
2 x 16.72 x 84.0 um). The core is sized so that the standard-cell area of the
netlist entering floorplan, after scan substitution and before taps and
repair, is 50% of the core area less the macro outlines, in a rectangle of
about 2:1 with the long side east-west.

- West zone: the two particle buffers against the north edge, the west one
  mirrored against the west edge and the east one unmirrored, so that their
  pins face one shared channel that holds the front end.
- The outline was fixed at RTL freeze for 11,380 um^2 of cells entering
  floorplan, where 50% gave a core of 260.8 x 130.4 um in the base revision
  and a north edge 7.9 um lower in revision B (55%). The current netlist
  enters with 11,463 um^2 (82,625 cells after scan substitution), which is
  50.4% and 55.4% in that outline.
- Lanes as columns from west to east, each with two banks against the north
  edge and two against the south edge, each pair mirrored so that its pins
  face the lane's middle channel.
- East zone, free of macros: the second through-bus stage, the potential
  merge and the ``pot_`` registers.
- Pins: particle input and through bus in on the west edge, potential output
  and through bus out on the east, expansion port, AHB-Lite, clocks, resets
  and test on the south, leaf-done and interrupt on the north. Through-bus
  pins are on M6 at equal heights west and east, bit 0 lowest. Other west and
  east pins are on M4, north and south pins on M5.
- Signals route on M1 to M7. M8 and M9 carry power only.

Revision B moves the north edge south until the starting utilization is 55%.
Everything north moves with it. West, east and south pins do not move, so
every one of them is placed clear of every macro in both outlines, and the
particle pins lie below the particle buffers as revision B places them.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps
at 10.8 um, an M8 and M9 mesh of 1.6 um straps at 5.4 um for each rail, and M5
straps over each SRAM that join its M4 supply pins. M9's sheet resistance is
high, so the strap that takes a feed point carries that point's whole current
to the next M8 crossing. The 5.4 um mesh halves that distance: the first
routed pass with a 10.8 um mesh read 1.98% of drop, and the 5.4 um mesh reads
1.35% on VDD and 1.27% on VSS (run ``ir-mesh``), and 1.34% and 1.27% after
the ECO round (run ``eco-route``). For the static drop the
block is fed at points on its M9 straps at a 40 um pitch for each rail, and
each 256x64 macro is counted at 2.0 mW and each 256x128 macro at 3.5 mW. The
limit is 2% of the supply per rail. The block is signed off flat, so the
whole limit is the block's own. At chip level the drop of the chip grid above
the block adds to it, and the chip's budget must leave the block its 2%.
