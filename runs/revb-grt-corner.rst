Revision B global route at the lane 0 corner
============================================

Runs of revision B outside make. The first two start from its cached placed database
(build/revb/3_place.odb) with the stage scripts of commit 2f1087d: run ``revb-current-flow``
builds the clock tree and global route with the scripts as committed, and run
``revb-corner-blockage`` tries placement blockages at the corner where the overflow sits. Neither
reaches a clean global route. The three keep-out runs at the end start from the floorplan, and
each reaches global route with no overflow. Figures come from the runs' stage logs.

Recorded overflow was out of date
---------------------------------

The single overflow recorded earlier for revision B (one track at (27.9, 40.5) um) came from a
clock tree built before commit 86ecf55, which turned the placement-estimate clock balance off and
widened the scan order bin. Its CTS log reads ``cts: 951 balance buffers``, and the current
scripts give ``cts: 0 balance buffers``. With the committed scripts the revision B stamps of the
clock tree and global route no longer match, so make builds both again.

Run ``revb-current-flow``:

::

   Total          3691550       1148627           31.12%            16 / 32 / 621
   grt: SS setup_ps -491.1 hold_ps -66.3
   Error: grt.tcl, 54 grt: global route overflows

The 620 tracks of overflow lie in 121 gcells between x 42.75 and 50.73 um and y 33.63 and
50.16 um, where the second particle buffer (``u_front_end.u_buffer_1``) meets the south-west bank
of lane 0.

Cause
-----

The particle buffers hang from the north edge. In revision B the shorter core puts the bottom of
the second buffer at y 40.608 um, below the top of lane 0's south-west bank at y 44.16 um, and the
two macros stand 0.02 um apart. The SRAMs block M1 to M4 over their whole area. In the base
revision a passage of 4.37 um stays open between them (buffer bottom at 48.528 um); in revision B
the west zone and the front-end channel reach the rest of the core only over the macros on M5 to
M7, where M6 is the only horizontal layer and carries straps at y 35.07 and 40.47 um.

About a thousand nets cross that boundary in both revisions (997 in revision B, 950 in the base).
Global placement does not see the closed corner and spreads lane 0's recurrence entries across
it: in the base all 646 entry cells (612 flip-flops and 34 clock gates) sit in the west zone, in
revision B 318 sit there, 228 in the channel and about 100 east of the buffer.

The macros cannot move apart within the floorplan rules. The bank cannot move east, since the
pin ``scan_out[3]`` stands 1.022 um from its east edge against a clearance of 1.0 um and revision
B keeps the base pins. The buffer cannot move west, since the front-end channel is 10.01 um wide
against the 10.0 um minimum of the floorplan check.

Trial with corner blockages
---------------------------

Run ``revb-corner-blockage`` added two placement blockages in the floorplan, for revision B
only: one over the north-east corner of the west zone (8 um west of the corner, 12 um below the
buffer) and one over the west end of the band between lane 0's banks (10 um east of the bank edge,
10 um above the south bank), both stopping short of the fixed row end caps. The base floorplan
written by the edited script was byte-identical to the committed base's (sha256 377c1d49...).

::

   place: worst slack max 43.0
   cts: SS setup_ps 9.7 hold_ps 9.3
   Total          3691735       1128905           30.58%             9 /  7 / 82
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (4, 158) usage=65534 limit=3300

=================================  ==================  ======================
Figure                             revb-current-flow   revb-corner-blockage
=================================  ==================  ======================
Global route overflow (tracks)     620                 82
Gcells over capacity               121                 47
SS setup at global route           -491.1 ps           not reached
Entry cells west of the corner     546                 419
=================================  ==================  ======================

The overflow left sits at the corner itself and in a row of gcells over the M6 strap above the
bank. The repair step then stopped in its incremental route with GRT-0228 on an edge near
(2.3, 90) um over the first buffer, far from the blockages. The value 65534 reads as a usage
count that went below zero; its cause was not found. The change is not committed.

Keep-outs on both sides of the corner
-------------------------------------

Three more runs (``revb-keepout-1`` to ``revb-keepout-3``) rebuilt revision B from the floorplan
with the scripts of commit 73825bc, each with two revision-B-only blockages: one over the west
zone's strip beside the bank, from the row end caps westward, over the whole bank height, and one
over the west end of lane 0's band above the south bank. Run ``revb-keepout-3`` is what the
floorplan script now does: both boxes 10 um deep (x 35.61 to 44.442 um, y 2.16 to 40.608 um, and
x 46.818 to 55.63 um, y 44.16 to 54.16 um), 428 um2 out of 20,694 um2 of free core area. Starting
utilization stays 54.99%. The base floorplan written by the edited script is byte-identical to
the committed base's (sha256 377c1d49...).

=================================  ===============  ===============  ===============
Figure                             revb-keepout-1   revb-keepout-2   revb-keepout-3
=================================  ===============  ===============  ===============
West strip, band box               10.6 um, 10x10   16 um, 8 um      10 um, 10 um
Global route overflow (tracks)     0                0                0
Extra GRT iterations, wire (um)    28, 772,766      36, 788,602      30, 773,837
SS setup / hold at global route    -33.6 / -0.7 ps  -110.7 / -32.0  -47.7 / 2.2 ps
FF hold at global route            -12.9 ps         -41.6 ps         -31.9 ps
Entry cells west of the corner     35               not counted      69
=================================  ===============  ===============  ===============

::

   Total          3691624       1096026           29.69%             0 /  0 /  0
   grt: SS setup_ps -47.7 hold_ps 2.2
   grt: no overflow

With cells held back on both sides, global placement moves lane 0's entry array east of the
corner, and the nets that cross the wall of the two macros spread along it: 813 nets' guides
cross x = 45.62 um in run ``revb-keepout-1``, against 942 before. A second run of
``revb-keepout-1`` gave byte-identical 4_cts.odb and 5_grt.odb. GRT-0228 did not come back in
four runs. The floorplan check and the pin check against the base pass on run
``revb-keepout-3``. Stage times on four threads: global placement 8 min, clock tree 6 min,
global route 14 min, 2.9 GB peak.

Run ``revb-make`` is ``make grt VARIANT=revb`` with the floorplan of commit f556f45 in the
build cache. Its floorplan and placed database are byte-identical to run ``revb-keepout-3``'s,
but the detailed placement after the clock tree mirrored one instance more (``Mirrored 27217
instances`` against 27216), and its global route ended differently:

::

   Total          3691623       1096180           29.69%             0 /  0 /  0
   grt: SS setup_ps -102.8 hold_ps -35.7
   Error: grt.tcl, 54 grt: global route overflows, see build/revb/reports/grt_congestion.rpt
   comment: capacity:27 usage:28 overflow:1
   bbox = (27.9300, 40.4700) - (28.5000, 41.0400) on Layer -

The first global route is clean, and the incremental route after repair leaves one track of
vertical overflow in one gcell at the south-west corner of the second particle buffer, the same
gcell as the overflow recorded before commit 86ecf55. The keep-outs therefore clear the corner
beside the bank but leave revision B one track from a clean route, and a one-instance difference
in legalization decides it. That difference between two runs of the same scripts on the same
database was not explained.

Not checked: detailed route, the ECO round and sign-off of revision B, and shift timing of the
scan ports at x 44.4 to 44.6 um, whose port buffers now sit west of the strip. Zero overflow
came after about 30 of the 50 extra iterations, so the margin of the route is not measured.

The one track of run revb-make was a stale report
--------------------------------------------------

The overflow that run ``revb-make`` reported was never routed. The router of this OpenROAD build
writes its congestion report only when a route overflows and leaves the file alone otherwise,
and the global route stage fails when the file exists and is not empty. The revision B build
folder still held ``reports/grt_congestion.rpt`` from 2026-12-24 04:40, a run older than commit
86ecf55, and run ``revb-make`` did not write it again: its log shows a clean first route and no
congestion warning after repair, ahead of the stage's error.

::

   Total          3691623       1096180           29.69%             0 /  0 /  0
   grt: SS setup_ps -102.8 hold_ps -35.7
   Error: grt.tcl, 54 grt: global route overflows, see build/revb/reports/grt_congestion.rpt

The same global route of make's own clock-tree database, in a new folder, ends ``grt: no
overflow`` with the same Total line and slack, and with the old report copied in beside a script
that removes it first the route passes as well. The Makefile now removes the report before the
stage runs, so an overflow in either route still stops the flow. Run ``revb-grt`` is ``make grt
VARIANT=revb`` with that Makefile (commit 8995263) on the cached clock-tree database of run
``revb-make``; it redid only the global route stage:

::

   Total          3691623       1096180           29.69%             0 /  0 /  0
   grt: SS setup_ps -102.8 hold_ps -35.7
   grt: no overflow

Run-to-run variation. The placed databases of all these runs are byte-identical, and the mirror
optimization at the end of the clock tree stage leaves two flip-flops in either orientation from
one run to the next on four threads (a lane 0 recurrence entry at (63.18, 55.08) um and a lane 2
result register). The lane 0 flip-flop alone splits the global routes into two families, both
with no overflow: SS setup -103 ps with 18 extra iterations, or -47.7 ps with 30 (run
``revb-keepout-3``). The cause inside the tool was not found.

Margin at the corner. With vertical capacity cut by about a third on M3, M5 and M7 in the 3 x 3
gcells around (28.2, 40.8) um, both families still route with no overflow. The floorplan check
and the pin check against the base pass on both families.

Detailed route
--------------

Run ``revb-route`` is ``make route VARIANT=revb`` on run ``revb-grt``'s database at commit
8995263, alone on the machine apart from short probes, on eight threads. It ends with no
violation after eight iterations:

::

   [INFO DRT-0199]   Number of violations = 23243.    (iteration 0, 31 min)
   [INFO DRT-0199]   Number of violations = 3095.     (48 min)
   [INFO DRT-0199]   Number of violations = 1897.     (33 min)
   [INFO DRT-0199]   Number of violations = 61.       (16 min)
   ... 10, 9, 9, then 0 after the stubborn tiles iteration
   route: 0 violations left
   Total wire length = 633969 um.
   elapsed time = 02:33:30, peak = 30185.48 (MB)

The base revision's route of run ``closure-pass`` took 1 h 52 min with 21,428, 2,596, 1,399 and
44 violations in its first four iterations; the shorter core makes the first iterations of
revision B about a third slower.

The routed wires were extracted in a scratch session with the kit's rules, as the ECO round
does, and timed in the functional mode (scan_en free) at each corner. Counts are endpoints with
a path below zero:

::

   probe: SS setup_ps -116.2 (31 endpoints below 0) hold_ps -31.2 (1 endpoints below 0)
   probe: TT setup_ps 214.5 (0 endpoints below 0) hold_ps -32.6 (6 endpoints below 0)
   probe: FF setup_ps 285.0 (0 endpoints below 0) hold_ps -32.1 (43 endpoints below 0)

The base revision entered its ECO round at SS setup -86.2 ps on 55 endpoints and FF hold
-15.6 ps, so revision B leaves its ECO round more to repair. Its ECO round, threshold swaps,
fill and sign-off have not been run.
