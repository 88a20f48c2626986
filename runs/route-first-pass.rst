First pass through clock tree, routing and GDS
==============================================

This is the first run of the base revision from the placed database to a routed database and
GDS, with the flow at commit 6f8f891 (RTL of commit c47dd76). Its aim was a whole `signoff` run on
a real layout, so the failures below are listed and not yet fixed.

Clock tree
----------

The tree builder split ``clk_core`` into a trunk that feeds the 243 clock-gate inputs and a
register tree for the 2,577 ungated registers, with a subtree of depth 2 below each gate. Its
dummy loads stopped it with CTS-0118 once both corners were loaded, so it runs with
``-dont_use_dummy_load``.

::

   [INFO CTS-0098] Clock net "clk_core"        Sinks 243   Path depth 5 - 5
   [INFO CTS-0098] Clock net "clk_core_regs"   Sinks 2577  Path depth 5 - 6

The SRAMs were first hung directly on the nearest tree net. No net within 60 um of a north SRAM
arrived early enough, since the early nets run along the trunk from the south edge. Each SRAM now
gets a two-buffer branch from a trunk net, and the tap is chosen again twice with the measured
arrival. The leads at FF after placement (cts_sram_lead.txt):

=====================  ===================
SRAMs                  Lead at FF, early
=====================  ===================
lane 0, banks 0 to 3   65.1, 72.0, 73.7, 78.0 ps
lane 1, banks 0 to 3   76.8, 73.4, 70.9, 77.0 ps
lane 2, banks 0 to 3   68.7, 53.8, 72.7, 67.6 ps
particle buffers       52.8, 56.7 ps
=====================  ===================

Before the correction loop the same branches gave 42.7 to 59.4 ps in the lanes and 17.7 and
22.1 ps at the particle buffers, because the fixed estimate of the long wire was too low.

Register arrivals at FF (late, rise) on copies of the placed database, with the tree alone:

======================================  ==========  ==========  ==========  =====================
Tree builder options                    min         mean        max         beyond mean +/- 30 ps
======================================  ==========  ==========  ==========  =====================
defaults                                383.0 ps    429.3 ps    464.9 ps    238
with -balance_levels                    383.0 ps    429.3 ps    464.9 ps    238
clusters of 20 in 40 um, balanced       392.3 ps    432.5 ps    471.0 ps    241
======================================  ==========  ==========  ==========  =====================

``-balance_levels`` changed nothing, and the clusters changed little. About 70 ps of every arrival
is the clock port itself, driven by the ``BUFx2`` that the constraints name into the root net.

Hold
----

With the scan enable free and a hold margin of 15 ps, 10,033 endpoints failed hold after the tree
(worst -92.4 ps), nearly all of them scan inputs of flip-flops clocked later than the previous
flip-flop in their chain. At FF without the margin only 1,481 failed (1,174 SI, 307 D). Repair
inserted 8,832 hold buffers (+3.9% area) and left -23 ps. After global routing another 679 were
inserted.

::

   [INFO RSZ-0046] Found 10033 endpoints with hold violations.
       final |       0 |    8832 |            0 |    +3.9% | -23.499 | -230.668 | tbus_out_data[0]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global and detailed route
-------------------------

Global route with a 0.25 adjustment on M2 to M7 left no congestion report, so it had no
overflow. Note that this OpenROAD prints no routing summary without ``-verbose``. After repair on
global-route parasitics the flow read -30.0 ps of setup at SS and +10.5 ps of hold at SS,
-13.2 ps at FF.
Detailed route took 95 minutes on eight threads (29 GB peak) and converged to no violation in
eight iterations.

::

   Number of violations = 21093, 2458, 1570, 41, 7, 6, 6, 0
   [INFO DRT-0267] cpu time = 11:40:42, elapsed time = 01:34:54, memory = 26118.01 (MB), peak = 29237.07 (MB)

The first final stage stopped on ``[ERROR DPL-0050] No fillers found for SLVTN``: rows that hold
SLVT cells need SLVT fillers, so the stage now places both flavours. It also swapped three SLVT
buffers that wire repair had put on the clock nets back to LVT.

Sign-off
--------

``signoff run signoff/fmm_engine.toml --record`` on the final database, GDS and netlist (all
checks, func and shift at SS, TT and FF) gave SIGNOFF FAIL with 25 checks passed and three
failed. The pending list was empty when it ran, so the three misses were added to it afterwards.

::

   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 296 pins over; worst ...u_entry_gate.u_icg/SE 3.943 ns (at most 0.32)
         fail port_buffers: 26 ports meet logic with no buffer or pad between: ahb_hready, ...
   FAIL  slack        37 of 42 items passed
         fail setup/func/SS: -0.001905 ns, ...term_copy[6] to ...u_mac.product[47]; 5 of 24886 endpoints miss
         fail hold/func/FF: -0.012312 ns, ...record_a[61] to ...q_a_q[7]/SI; 11 of 24881 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 157.68 ps (at most 60), u_front_end.tags[744]$_DFFE_PP_/CLK; 64 of 11742 pins over
   SIGNOFF FAIL fmm_engine-base (not signed off): 25 passed; failed: slack, clocks, electrical

===============================  ====================  =======================================
Figure                           Sign-off              Own scripts
===============================  ====================  =======================================
Setup slack, SS                  -1.9 ps (5 ends)
Hold slack, FF / TT / SS         -12.3 / -5.2 / +8.1 ps
Clock arrival clk_core, SS / FF  385 / 220 ps          mean 242 / 143 ps (midpoint of derates)
Port-register skew               44.6 ps (passes)
Lane skew SS / TT / FF           not judged            69.9 / 52.0 / 41.9 ps worst lane (fail)
SRAM lead at FF                  not judged            53.1 ps least (pass)
Static IR drop                   1.98% (limit 2%)
Power                            86.5 mW (63.1 mW SRAM)
Placed cells                     93,170                98,231 instances with taps, no fill
SLVT share                                             19.1% (pass)
Wire length                      627,021 um
DRC, LVS, routing                pass (no marker)
Gate-level bench, equivalence    pass
===============================  ====================  =======================================

Causes found
------------

- ``test_mode`` runs from its port straight to 259 clock-gate SE and SRAM pins. The flow holds it
  at 0 by case analysis, and repair does not buffer a constant net, so its slew reached 3.9 ns.
  It needs a buffer tree like the one built for ``scan_en``.
- The ports have no buffer of their own (``buffer_ports`` is not run).
- The last timing repair ran on global-route parasitics. The remaining setup and hold misses are a
  few picoseconds and fit an ECO round on the routed database with extracted parasitics.
- Lane skew comes from the gated subtrees, which are two levels deep below their gates, against
  the six levels of the ungated register tree.

Not run in this pass: revision B beyond placement, an ECO stage, and the hand-off views other
than the GDS, DEF, netlist and SPEF.

ECO attempt
-----------

An ECO stage was tried on the routed database: extraction with the kit's rules (its slack,
-1.9 ps setup and -12.3 ps hold, equalled sign-off's), ``buffer_ports``, ``repair_design`` with
``test_mode`` free, setup and hold repair with 5 ps margins, legalization of the 489 new or
resized cells only, and the wires of their 971 nets destroyed before an incremental global
route. The detailed router then reported 10,708 ``checkConnectivity break`` errors on nets that
had kept their wires, and the run ended in its first iteration without a database. The stage is
not committed. The next attempt will destroy the wires of every net whose pin moved or changed
master, as well as the nets of new cells, and will build the ``test_mode`` and port buffers in
the flow before the clock tree instead.
