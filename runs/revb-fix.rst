Revision B last-repairs stage
=============================

Run ``revb-fix`` is ``make eco-fix VARIANT=revb``: the new stage flow/eco_fix.tcl on the
threshold-swapped database of run ``revb-eco`` (build/revb/5_eco_vt.odb, with the ECO round's
extraction build/revb/5_eco.spef). It mends the four items that the layout checks of run
``revb-eco`` left open without routing the whole design again. Figures come from the stage's
report build/revb/reports/eco_fix.txt and its log.

What the stage finds
--------------------

On the ECO round's extracted wires the stage reads the same items as the sign-off command did in
run ``revb-eco``, which shows that its three searches find what they look for:

::

   before SS setup_ps 5.6 hold_ps -1.6 TT setup_ps 227.2 hold_ps 10.3 FF setup_ps 287.9 hold_ps 5.7
   found: 1 hold endpoints below 0 ps, 1 pins over their slew limit, 1 clock leaf nets over 60.0 ps at TT
     hold gen_lane[0].u_lane.exp_rdata[20]$_DFF_P_/D -1.62 ps
     slew _143192_/A 351.9 ps against 320.0 at SS
     clock slew u_regs.phase_address[4]$_DFF_P_/CLK 62.3 ps on clknet_3_7_0_clk_fabric_regs
     (and six more pins of the same leaf, 60.6 to 62.3 ps)

On the base revision's database (run ``eco-cross``) it finds nothing, and copies the database
unchanged: ``cmp`` shows the copy equal to its input byte for byte, and ``make final
VARIANT=base`` then wrote the same 6_final.odb, .def and .v as before (equal checksums; the GDS
and SPEF differ only in their date fields, 284 bytes of the GDS). The base keeps the database it
was signed off on.

Edits on revision B
-------------------

- Clock-pin slew: a BUFx12 halfway between the leaf driver (150.2, 7.4 um) and its seven
  registers (211 to 216 um); legalized at 166.374, 5.130 um, so it drives 45 um of the 60.
- Slew: a BUFx4 halfway along the 38 um wire from ``exp_rdata[51]`` to ``_143192_``; the half
  way point lies in a full area, and legalization put it at 203.094, 18.090 um, beside the
  driving flip-flop, so it acts as a stronger driver for the long wire.
- Hold: the hold repair, with every other endpoint below 8 ps set aside (16 of them), put one
  HB4xp67 before ``exp_rdata[20]`` (RSZ-0032: 1 hold buffer).
- The two nets of the corner-spacing marker (flow/eco_fix_reroute.txt) lose their wires.
- The nets of the 21 cells beside the three new cells lose their wires too, since a kept wire at
  a pin whose access changed stops the router (DRT-1231).

Router
------

The stage took six runs; the first four did not complete, the fifth left router markers, and the sixth closed the items. In the first, a unit slip set no endpoint
aside (the timer gives slack in ps and the search was given seconds), and the hold repair added
17 buffers. Runs 2 to 4 made the edits above.

=====  =========================================  ==============================================
Run    Wires destroyed                            End
=====  =========================================  ==============================================
1      touched nets and the nets of cells beside  DRT-1231 at ``rec_data[15]$_DFF_P_/SE``,
       the 19 new cells                           26 minutes into iteration 0
2      touched nets and those beside the three    DRT-1231 at the same pin, at the same point
       new cells (70)
3      as 2, and the four nets of                 iteration 0 ended at 1,671 markers, iteration 1
       ``rec_data[15]`` (74)                      at 1,385; DRT-1231 at ``rec_data[69]$_DFF_P_/SE``
                                                  as iteration 2 began
4      as 3, with ``-droute_end_iter 2``          iterations 0 and 1 as in run 3; the router began
                                                  iteration 2 all the same and stopped there with
                                                  DRT-1231 at ``rec_data[69]$_DFF_P_/SE`` and
                                                  ``gen_lane[2].u_lane.gen_result[1].leaf_a_q[1]$_DFF_P_/D``
=====  =========================================  ==============================================

Each run held about 34 GB on eight threads; runs 3 and 4 each took 65 minutes to the failure, so
the router counts iterations from 0 to the number given. Run 5 (flow/eco_fix.tcl of commit 65ad9d8, with
``-droute_end_iter 1``) ran iterations 0 and 1 as in runs 3 and 4 and completed; see below.
``rec_data[15]`` stands at (82.6, 45.1) um, far from every edit, so the failing pins are not
beside an edited cell. A pin-access run of its own on the unedited database gave every core pin
the same preferred access point as the database already held (305,536 pins, none different).
Iteration 1 of run 3 ended with 437 Metal Spacing markers on M1, 932 on M2, 9 end-of-line
keep-out markers on M2 and a few others, spread over the whole die. The router's rule check marks
them on the routed database as read back from disk (the same check marked 8 such stubs in a 14 by
12 um window around the corner-spacing marker of run ``revb-eco``), while the ECO round's route
ended with 0 and the sign-off command's routing check counted one marker in all. Each iteration
rips up nets beside these markers all over the die and reaches untouched pins whose access it
cannot rebuild.

Run 5
-----

With the route stopped after iteration 1 (1,385 router markers over the die, not judged), the
stage wrote build/revb/5_eco_fix.odb, extracted it, and read:

::

   after SS setup_ps 5.5 hold_ps 1.3 TT setup_ps 227.3 hold_ps 10.2 FF setup_ps 287.9 hold_ps 5.7
   after the route: 0 hold endpoints below 0 ps, 0 pins over their slew limit, 0 clock leaf nets over 60.0 ps at TT

So on the flow's own extraction the three timing items are mended, and hold at SS went from
-1.6 to +1.3 ps with setup unchanged (+5.5 ps). The router's rule check, run again around the
74 routed nets, names 22 markers on them, among them a Short between ``scan_enable_9_0_out`` and
``exp_rdata[81]``, end-of-line and spacing markers on ``net6014``, ``net6016`` and ``net5789``,
and a cut-spacing marker on the new clock leaf ``clknet_3_7_0_clk_fabric_regs``. Two router
iterations do not finish these nets, and the short alone would fail the sign-off command's
routing check. Neither fill, GDS nor the sign-off command was run on this database.

Run 6: the clock tree's rule set aside
---------------------------------------

The router's markers of run 5 were read one by one (build/revb/reports/eco_fix_drc.rpt of that
run): 1,369 of the 1,385 name a clock net, and 476 of the 508 nets that carry the clock tree's
non-default rule (twice the spacing on M2 to M5, written by the clock tree builder) are named in
them; the rest name the nets this stage routes again. So the markers come from that rule applied
to wires and pin stubs that were routed before and are read back from disk. The stage was changed
(commit 9ed9e9b): while the router runs, the rule is taken off the nets that keep their wires
(508 nets; none of the 74 nets routed again carries it) and put back before the database is
written, and the router gets the main route's 64 iterations. The wires of those nets do not
change.

Run 6 is ``make eco-fix VARIANT=revb`` with that stage, on the same input. It made the same three
edits and routed the same 74 nets again:

::

   clock non-default rule set aside during the route on 508 nets that keep their wires
   router markers after iterations 0 to 64: 0
   markers naming a routed net: 8
   after SS setup_ps 5.6 hold_ps 1.2 TT setup_ps 227.2 hold_ps 10.1 FF setup_ps 287.8 hold_ps 5.8
   after the route: 0 hold endpoints below 0 ps, 0 pins over their slew limit, 0 clock leaf nets over 60.0 ps at TT

The router ended iteration 0 at 483 markers, iteration 1 at 23 and iteration 2 at 0, and stopped
there: 18 minutes of detailed route on eight threads, 32.4 GB peak (build/revb/logs/5_eco_fix.log).
The 8 markers that the router's rule check names afterwards, on ``net6014`` and ``net6016`` (one
spacing and three end-of-line keep-out markers each), are of the kind it also marks around
untouched wires read back from disk, and are left to the sign-off command's routing check.
On the base revision the stage still finds nothing and copies its input (``cmp``: equal).

Result
------

Run 6's database is the input of the final stage (the Makefile's ``FINAL_INPUT``, commit
a59ccdb). ``make final VARIANT=revb`` wrote revision B's final database from it, and the sign-off
command's whole run on that database ends in SIGNOFF PASS (run ``revb-signoff``,
runs/revb-signoff.rst), with hold at SS +1.21 ps and setup +5.607 ps. On the base revision the
stage copies its input, and ``make final VARIANT=base`` with the new input wrote the same
6_final.odb, .def and .v as before (equal checksums), so the base keeps the database it was
signed off on.

Not tried, since run 6 closed the items: the same edits with every wire routed again, and a
threshold swap to RVT for the hold item alone.

After run 6, flow/eco_fix.tcl changed in one comment only (it named run 3 where the marker count
it quotes was read from run 5's report). Stamps hash the content of a stage's inputs, so ``make final
VARIANT=revb`` at commit dd4607e ran the stage again, from the same input at eight threads: the
router ended at 0 markers after the same three iterations (23 after iteration 1), and the stage
wrote a 5_eco_fix.odb equal byte for byte to run 6's (equal checksums), so the final stage, whose
stamp hashes that content, did not run and the signed-off final database stands. ``make final
VARIANT=base`` ran the base's stage again too, which copied its input byte for byte.
