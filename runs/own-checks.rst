Own scripts seen failing on bad inputs
======================================

Each of the project's own measurement and simulation scripts was run once on a good input and
once on a deliberately broken copy, made in a scratch folder of build/. The good inputs were the
placed database (3_place.odb), the database after the clock tree (4_cts.odb), the netlist written
from the placed database and the synthesized netlist. The routed database was checked afterwards
(route-first-pass.rst).

Measurements (scripts/check_vt.tcl, check_clocks.tcl, check_floorplan.tcl)
----------------------------------------------------------------------------

==============================================================  ====================  ==============================
Bad input                                                       Good result           Bad result
==============================================================  ====================  ==============================
6,000 LVT cells swapped to SLVT                                 21.35% PASS           vt_slvt_share 28.26% FAIL
One INVx2 and one tap swapped to RVT                            0 PASS                vt_other_flavours 2 FAIL
The same on the final database of run eco-rvt (RVT allowed)     0 PASS                vt_rvt_cells 1 FAIL (the tap)
A clock tree with SLVT dummy loads                              0 PASS                vt_clock_tree_not_lvt 374 FAIL
tbus_out_data[5] moved up 0.128 um                              0 PASS                through_bus_heights 1 FAIL
East core edge moved 5 um west                                  50.00% PASS           utilization 51.48% FAIL
A lane 0 register moved from x 88.5 to 255.1 um (4_cts)         54.3 ps (fails)       99.2 ps FAIL
Lane 0 bank 0 clock pin moved onto a register leaf net (4_cts)  lead 71.5 ps PASS     lead -54.6 ps FAIL
SRAM clock pins left open                                       14 of 14 PASS         sram_clocked_FF 0 of 14 FAIL
Missing database                                                                      database FAIL
==============================================================  ====================  ==============================

The lane skew already failed on the good database, so its row shows the figure rising, not a pass
turning into a failure.

The first RVT row predates the threshold-swap stage's RVT step. Since then RVT counts as a flavour
of its own on buffers, inverters and hold buffers, and any other RVT cell fails
``vt_rvt_cells``. The second row was run on a copy of the final database of run ``eco-rvt``,
which already holds 15 RVT cells: the inverter's swap passes and the tap's fails. An instance
with no known flavour still fails ``vt_other_flavours``; no kit cell has one, so that rule was
not probed again.

Scan shift (scripts/scan_shift.sh)
----------------------------------

=================================================================  ===========================================
Bad input                                                          Result
=================================================================  ===========================================
Chain 5, position 400: SI taken from position 398                  chain 5 FAIL, 392 mismatches
Chain 9, position 200: inverter in front of SI                     chain 9 FAIL, 774 of 774 mismatches
Chains file with chain 3 marked inverted instead of true           chain 3 FAIL, 775 of 775
Chain 12, position 300: SI left open (Icarus, four states)         774 mismatches, all X or Z
One SRAM's chip enable tied to scan_en                             FAIL, 1562 clock edges with the enable high
Missing netlist                                                    FAIL, exit 1
=================================================================  ===========================================

Four-state simulation (scripts/four_state.sh)
---------------------------------------------

A copy of the potential merge without the reset of its output valid, synthesized in a scratch
folder (81,642 cells), failed with ``pot_valid`` unknown in 1,209 samples from 26.25 ns, just after
the reset released. The good netlist passes with none of the nine control outputs unknown.

Icarus 13 cannot compile the RTL (unpacked array parameters in the constants package, named
struct patterns in the MAC and the lane), so the four-state run uses the synthesized netlist.

SPEF merge of the ECO stage (flow/spef_merge.py)
------------------------------------------------

``tests/spef_merge/check.py`` (a CI step) merges two small SPEF files: an extraction with a name
map and an estimate with plain names. It passes on the committed script. A copy of the script
that also kept the extracted block of a replaced net failed it
(``AssertionError: ['*1', '*2', 'gen\\[0\\].net_b', 'new_net']``), and a chosen net missing from
the estimate makes the script exit 1, which the check asserts.
