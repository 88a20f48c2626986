Runs skew-chain and revb-skew-chain: the clock skew stage in the chain to the final database
==========================================================================================

From commit 65dcc36 the last-repairs stage reads the clock skew stage's database and extraction
(runs/eco-skew.rst, section "In the chain"), so each final database carries the stage's edits.
The first databases built that way failed ``equiv`` in the sign-off command (14 registers per
revision moved onto gated clock leaves); the stage was mended at commit aad04fe, and both
revisions were rebuilt from the threshold-swapped database of the ECO round and signed off again.
Both runs are on eight threads for routing, with one detailed route at a time.

Base revision, run ``skew-chain``
---------------------------------

- ``make eco-fix VARIANT=base`` at commit aad04fe: the clock skew stage resized the four far delay
  stages to BUFx6f, moved 4 registers to another leaf behind the same clock source, added 33
  BUFx2 stages and removed 7 at 40 tree nodes, added 1 hold buffer, compared 11,742 registers'
  clock sources (0 changed), and routed 879 nets again (38 changed cells, 353 beside them, the 4
  listed nets): 23 minutes of detailed route, 34.6 GB peak, 0 router markers, every net routed.
  The last-repairs stage found nothing (setup +2.7 ps at SS, hold +3.4 ps at FF on the stage's
  extraction) and copied the database.
- ``make final VARIANT=base`` at commit aad04fe (fill, GDS).
- ``signoff run signoff/fmm_engine.toml -j 4 --record`` at commit aad04fe, beside revision B's
  detailed route (hence four cores): SIGNOFF FAIL, 27 passed, failed ``rtl``; 8,777 s.
  ``rtl`` left 20 registers of the final netlist and 74 of the RTL without a partner (each
  lane's ``tag[8]``, ``u_mac.select_q[0..1][0..1]`` and lane 2's ``done_pending[1]``, and three
  unnamed registers), with 634 points unmatched, 455 undecided and one reported as differing
  (``gen_lane[2].u_lane.done_pending[1]``, whose bits are among the unpartnered registers).
  ``equiv`` (the final netlist against the synthesized netlist, every register) and ``gatesim``
  passed in the same run. ``signoff run signoff/fmm_engine.toml -j 14 --only rtl`` on the same database afterwards, with
  the machine otherwise idle, passed ``rtl`` in 829 s: every register matched (11,820 read, against
  11,756 in the whole run), 11,346 next states proved, the other 474 compare points on 20,000
  random cycles of 64 runs with 0 differences. The item's outcome thus differed between two runs
  on the same files; an ``--only`` run is no sign-off, and the whole run has not been repeated.
- ``make own-checks``, ``make scan-sim`` and ``make four-state`` (``VARIANT=base``) on the final
  database: lane 0 misses skew within a lane at SS (below); every other own check passes, scan
  shift passes on 16 chains and four-state on 9 outputs.

Timing in the sign-off run's reports (worst slack, ps):

=======  ================  ================
Corner   setup (func)      hold
=======  ================  ================
SS       +2.7              +22.1
TT       +216.4            +10.3
FF       +297.1            +3.4
=======  ================  ================

Shift mode: setup +520.8 ps at SS, hold as func. Slew 0.3013 ns worst at SS (limit 0.32),
capacitance 17.67 fF worst at FF (limit 23.04). IR drop 1.34% VDD and 1.28% VSS; power 86.8 mW
at TT.

Revision B, run ``revb-skew-chain``
-----------------------------------

- ``make eco-fix VARIANT=revb`` at commit aad04fe: the clock skew stage resized the eight far
  delay stages, moved no register (none of the 17 candidates had a leaf of its lane behind the
  same clock source within 30 um), added 40 stages and removed 21 at 50 nodes, and four late
  leaves take their clock one level up; 0 clock sources changed; 1,043 nets routed again (48
  changed cells, 434 beside them, the 6 listed nets): 23 minutes of detailed route, 35.0 GB peak,
  0 router markers. The last-repairs stage then mended one slow pin (``_143192_/A``, 351.9 ps
  against 320 at SS) with a BUFx4 and one clock leaf (``clknet_3_7_0_clk_fabric_regs``, clock
  pins over 60 ps at TT) with a BUFx12, and routed 33 nets again with 0 router markers in three
  iterations (21 minutes, 32.4 GB peak).
- ``make final VARIANT=revb`` at commit aad04fe, then the steps of ``make signoff VARIANT=revb``
  side by side: ``signoff run signoff/fmm_engine_revb.toml -j 8 --record`` (SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record; 4,369 s), ``make
  own-checks``, ``make scan-sim``, ``make four-state`` (both pass) and ``make views``.

=======  ================  ================
Corner   setup (func)      hold
=======  ================  ================
SS       +10.0             +2.0
TT       +227.3            +9.2
FF       +289.1            +4.3
=======  ================  ================

Shift mode: setup +498.2 ps at SS. Slew 0.3065 ns worst at SS, capacitance 18.46 fF worst at FF.

Skew within a lane
------------------

Own clock check (``make own-checks``) on each final database, lanes 0 / 1 / 2, ps:

======  ============================  ============================  ============================
Corner  base, run ``skew-chain``      revision B, ``revb-skew-chain``  revision B, ``revb-signoff``
======  ============================  ============================  ============================
SS      34.4 / 24.8 / 29.2                  67.9 / 34.1 / 26.7            112.8 / 35.8 / 31.4
TT      26.7 / 21.3 / 22.4                  48.9 / 25.0 / 19.9            81.9 / 26.6 / 23.3
FF      25.4 / 19.8 / 18.6                  41.7 / 22.1 / 17.0            65.8 / 22.9 / 19.0
======  ============================  ============================  ============================

Revision B's lane 0 reads worse than on the stage's run 5 database (53.2 ps at SS), because the
registers that run 5 moved onto gated leaves of their own lane now stay where they are: the
clock-source condition leaves no leaf of their lane within 30 um. SRAM lead at FF: 68.8 ps least
(front end) on revision B.
