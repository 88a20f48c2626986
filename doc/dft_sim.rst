Scan shift and four-state simulation
====================================

Scan is inserted by the layout flow, so we check the chains on the final
netlist. ``make scan-sim`` runs scripts/scan_shift.sh in Verilator on ``NETLIST``
(build/<variant>/6_final.v) with ``scan_en`` and ``test_mode`` at 1 and both
clocks at 10 ns, after one reset pulse. Each chain shifts its own pattern (0011
twice, then an LFSR) for twice the longest chain plus 8 cycles. Every
``scan_out`` bit must equal ``scan_in`` delayed by the length in ``CHAINS`` and
inverted where that file says so, and every SRAM chip enable must stay low.
Cells are modelled by yosys ``read_liberty`` and the clock gates by
tests/scan/icg_cells.v. Verilator has two states, so flops start random and an
X shows up as mismatches. ``SCAN_SIM=icarus`` runs four states in about 6 minutes.

``make four-state`` runs scripts/four_state.sh in Icarus on
build/<variant>/1_synth.v from all X. Both resets are held for their minimum
length, then each alone, with idle inputs. The nine control outputs must read 0
in reset (except ``tbus_out_valid``) and never X or Z from the third edge after
the first reset. Icarus 13 cannot compile the RTL (array parameters, named
struct patterns), so the netlist is the default.

Neither run covers capture cycles, timing, data outputs or SRAM contents.
