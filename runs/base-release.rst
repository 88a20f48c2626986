Release run of the base revision
================================

Run ``base-release`` is the sign-off command with the release bars on the final database of run
``eco-cross`` (runs/base-eco-cross.rst), unchanged since that run: ``signoff run
signoff/fmm_engine.toml --release -j 4 --out build/signoff/base-release`` at commit b1354e0. It
ran on four cores beside the detailed route and ECO round of revision B and took 99 minutes.

A release run checks the same items as a sign-off run, with two differences that matter here.
The mutant bars rise to 85% of every mutant and 70% of the control mutants, and the bench's
extra runs (``records``, ``test_mode``, ``leaf_done``, ``merge_rate``,
``pair_end_reset`` and ``open_batch``, which catch the last survivors) are not
counted, so the bench alone must meet them. The run also compares its figures with
runs/signoff.csv (``record``) instead of writing them.

::

   PASS  mutants      2 of 2 items passed, 5922 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fmm_engine-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================  ==============================  =======================
Figure                     eco-cross (sign-off run)        base-release
=========================  ==============================  =======================
Mutants, every draw        30 of 30 (extra runs in)        27 of 30, 90% (bar 85%)
Mutants, control           20 of 20 (extra runs in)        18 of 20, 90% (bar 70%)
Setup, func, SS            +3.391 ps                       +3.391 ps
Hold, FF / TT / SS         +7.645 / +15.605 / +27.052 ps   the same
IR drop VDD / VSS          1.3399% / 1.2807%               the same
Coverage, lines/branches   99.822% / 99.749%               the same
=========================  ==============================  =======================

The five survivors of the bench alone are caught in the sign-off run of run ``eco-cross``, from
the same draw, by the extra runs:

======  =======  ===========================================================  ==================
Mutant  Draw     Change                                                       Caught by
======  =======  ===========================================================  ==================
2       every    RECORDS counter carry past 16 bits held at 0                 ``records``
10      every    leaf-done merge pick with lane 1 always valid                ``merge_rate``
16      every    particle buffer chip-enable gate with test mode ignored      ``test_mode``
101     control  tag pipeline reset held off in lane 1's MAC                  ``pair_end_reset``
102     control  front end's empty flag true on any count                     ``open_batch``
======  =======  ===========================================================  ==================

Lane skew, an own check of the plan, stays open in signoff/pending. A release run fails on an
open item of the sign-off command, and that row is none, so it does not stop the release. The DRC
deck ran on 76 of the die's 378 windows, as in every sign-off run of this size. Other windows
(``--seed``) were not drawn.
