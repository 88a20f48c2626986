Revision B global route at the lane 0 corner
============================================

Two runs of revision B from its cached placed database (build/revb/3_place.odb), outside make,
with the stage scripts of commit 2f1087d: run ``revb-current-flow``
builds the clock tree and global route with the scripts as committed, and run
``revb-corner-blockage`` tries placement blockages at the corner where the overflow sits. Neither
reaches a clean global route. Figures come from the two runs' 4_cts.log and 5_grt.log.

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

Next
----

- A blockage over the whole strip of the west zone beside the bank (x of about 35 to 44.4 um) so
  that the entry array is placed east of the corner, judged by the entry cells west of the corner
  and the corner's overflow at global route.
- Otherwise the particle buffers of revision B must stand lower or narrower, which moves a
  channel width or pin clearance of the floorplan rules and needs the owner's decision.
