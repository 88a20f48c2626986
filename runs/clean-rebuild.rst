Both revisions from an empty build folder, runs base-clean-grt and revb-clean
============================================================================

The build folder was empty on a new machine, so every stage below was run by make from the
committed files. Synthesis and both revisions through global route ran at commit ff6d886 (the
flow of commit 16a30b0); revision B's detailed route at commit e73c144 (no flow file changed);
its ECO round at commit 4fbcc8a, with the two changes to the ECO round's clock skew repair
described below.

Synthesis to global route
-------------------------

``make synth VARIANT=base``, then ``make grt`` for both revisions side by side, four threads
each. Synthesis took 1.5 minutes, and each revision took about 23 minutes from floorplan to the
end of global route.

========================  ================================  ================================
Stage                     Base (run ``base-clean-grt``)     Revision B (run ``revb-clean``)
========================  ================================  ================================
synthesis                 82,625 cells                      base netlist
floorplan                 50.36%                            55.39%
placement                 88,216 instances, +92.3 ps        88,020 instances, +31.7 ps
clock tree                293 of 1,507 buffers re-centred   336 of 1,518 buffers re-centred
                          (farthest 69.0 um); SS setup      (farthest 62.9 um); SS setup
                          +7.9 ps, hold +7.0 ps             +12.0 ps, hold +10.0 ps
global route              no overflow; SS setup -7.0 ps,    no overflow; SS setup -62.9 ps,
                          hold -0.2 SS, -8.6 FF ps          hold +5.3 SS, -9.3 FF ps
========================  ================================  ================================

These repeat the figures given for a clean checkout of commit ff6d886 on other machines (base
-7.0 ps and -8.6 ps, revision B -62.9 ps). They differ from the global routes behind runs
``base-access-retry`` (+4.8 ps) and ``revb-gate-feed`` (-13.1 ps), which were built from the
same flow files; the cause was not found. Revision B's worst setup path at global route
(``u_recurrence.history[3][2]`` to ``u_recurrence.product_b[13]`` in lane 0) takes its launch
clock at 449.4 ps and its capture clock at 382.4 ps, so 67 ps of the miss is skew within lane 0,
which the ECO round balances on extracted wires.

The two ``make`` commands started together, and revision B's stopped at once: both computed the
base's synthesis stamp, and one removed the other's temporary file (``rm: cannot remove
'build/base/stamps/synth.hash.new'``). It was started again after the base's synthesis had
ended. Both revisions can be built side by side once the base's synthesis exists.

Revision B's detailed route
---------------------------

``make route VARIANT=revb``, twelve threads, with nothing else running: 0 violations after 7
iterations (23,318, 2,734, 1,739, 73, 10, 10 and 0 markers), 1 h 36 min in the router, 30.8 GB
peak, 624,880 um of wire. The route of run ``revb-gate-feed`` took 3 h 51 min on this kind of
machine from another global route.

The ECO round's clock skew repair
---------------------------------

Before the ECO round ran on this route, the repair was changed (commit 1107fc1): the clk_core
registers outside the lanes form one more group, "shared", and every group is held to one
window below the latest lane's bound, since the port budgets count from the mean arrival of
every clk_core register. scripts/skew_trial.tcl runs the repair alone on placement estimates of
the global-route databases above (clock wires at M5, late rising arrival at SS, ps):

=========================  ======================  ===========  ================  =====  ========  =======
Database, repair           Lanes 0 / 1 / 2         Shared       Port registers    Stages SS setup  FF hold
=========================  ======================  ===========  ================  =====  ========  =======
base, before               149.5 / 194.1 / 133.5   160.0        113.7             -      +59.6     +3.6
base, per-lane bounds      64.4 / 38.0 / 34.2      138.4        90.7              332    +16.8     -46.0
base, one window           36.4 / 27.2 / 33.2      27.8         16.4              531    +37.2     -20.4
revision B, before         116.9 / 86.0 / 78.3     98.9         74.6              -      +48.5     +4.8
revision B, per-lane       46.6 / 25.5 / 28.0      90.1         42.7              320    +55.6     -17.4
revision B, one window     41.9 / 24.3 / 27.4      31.6         17.1              437    +53.2     -11.8
=========================  ======================  ===========  ================  =====  ========  =======

Port registers are given as the farthest one's distance from the mean of every clk_core
register. The estimate leaves out routing detours and only compares the two forms of the
repair.

The first ``make eco VARIANT=revb`` stopped three minutes in: the clock-gate edit moved every
gate off ``delaynet_35_clk_core``, its buffer was left without a load, and the wire estimate of
the edited nets had nothing to write for it (``spef_merge: 1 chosen nets not in the estimate,
first delaynet_35_clk_core``). The gate edit is the same in both forms of the repair, but the
leaves resized ahead of it differ, so whether the per-lane repair meets the same case on this
route was not checked. Since commit 4fbcc8a a net left without a load goes with its buffer.

The repair's report on the extracted wires of this route (edited nets estimated)::

  before lane0 375.7-492.7 (117.1) lane1 390.4-480.9 (90.5) lane2 380.3-454.8 (74.5) shared 398.0-489.2 (91.2)
  clock gates given a nearer leaf: 8
    delaynet_35_clk_core: left without a load, its drivers removed: delaybuf_35_clk_core
  upper bounds: shared 480.374176 lane0 480.374176 lane1 480.374176 lane2 480.374176
  after 371 stages and 0 registers moved (edited nets estimated) lane0 442.2-508.5 (66.3) lane1 448.9-510.0 (61.0) lane2 452.5-509.8 (57.4) shared 451.2-510.0 (58.8)
  after the second pass (edited nets estimated) lane0 449.5-508.5 (59.0) lane1 458.2-510.0 (51.7) lane2 453.3-509.8 (56.6) shared 453.6-510.0 (56.4)

The groups now share one window, but every group's latest registers end about 30 ps above the
bound that the stages aimed at (480.4 ps). The per-lane repair showed the same overshoot, 20 to
23 ps, on the route of run ``revb-gate-feed``. Its cause has not been traced; the clock skew
stage, which can take stages away again, judges the lanes afterwards on the routed wires.

The ECO round on revision B
---------------------------

``make eco-skew VARIANT=revb`` at commit 4fbcc8a ran the extraction, the ECO round and the
threshold swap, and was stopped at the start of the clock skew stage, for which the session had
no time left. The ECO round routed every wire again: 23,258, 2,809, 1,984, 44, 2, 2 and 0
markers, 41.5 GB peak (the machine's memory, sampled each minute). From its report::

  before SS setup_ps -15.8 hold_ps 10.6 TT setup_ps 206.9 hold_ps 1.2 FF setup_ps 278.5 hold_ps -3.0
  after hold repair SS setup_ps 9.3 hold_ps 10.3 TT setup_ps 246.0 hold_ps 10.3 FF setup_ps 301.0 hold_ps -1.8
  violations 0
  after SS setup_ps 39.4 hold_ps -24.8 TT setup_ps 241.8 hold_ps -15.0 FF setup_ps 294.5 hold_ps -19.1
  clock arrival routed minus as repaired, early (FF): 11761 registers, mean -6.3 ps, from -41.0 to 34.6 ps

The threshold swap made 12 swaps and left hold at -24.8 ps (SS), -15.0 ps (TT) and -19.1 ps
(FF), which the clock skew and last-repairs stages repair in the flow. The own clock check on the
ECO round's database (scripts/check_clocks.tcl, one session a corner):

==========================  ================  ================  ================
Figure                      SS                TT                FF
==========================  ================  ================  ================
port registers, clk_core    26.5 ps, pass     18.0 ps, pass     13.9 ps, pass
port registers, clk_fabric  13.4 ps, pass     15.7 ps, pass     16.9 ps, pass
skew, lanes 0 / 1 / 2       99.4 / 30.2 /     83.1 / 25.9 /     73.9 / 23.9 /
                            39.4 ps, fail     31.2 ps, fail     26.4 ps, fail
SRAM clock lead, least      -                 -                 102.4 ps, pass
==========================  ================  ================  ================

The port registers meet 30 ps at every corner on this database, against clk_core 80.8 / 66.8 /
58.8 ps on the routed database of run ``revb-gate-feed`` before any ECO stage. Lanes 1 and 2 are
near 30 ps. Lane 0 is not: its registers came out of the route up to 35 ps later than the repair
had estimated (``gen_lane[0].u_lane.record_a[30]``, ``u_factor`` registers), and its spread
stays above the bar of 67.9 ps at SS. The clock skew stage, the last repairs, the setup stage,
the final stage, the sign-off and the views have not run on revision B, and no stage after global
route has run on the base with this flow.
