Release runs for release 1.0
============================

Two runs of the sign-off command with the release bars, one for each revision, on the final
databases that were signed off: run ``base-release-2`` on the base revision's database (the one of
run ``eco-cross``, which ``make final VARIANT=base`` rewrote byte for byte with the last-repairs
stage in the chain) and run ``revb-release`` on revision B's database of run ``revb-signoff``.
Each is the command of ``make release``, run directly with ``-j 6`` so that both fit on the
machine beside each other and beside the other steps of ``make signoff VARIANT=revb``:

- ``signoff run signoff/fmm_engine.toml --release -j 6 --out build/signoff/base-release``, started
  at commit a59ccdb, 55 minutes;
- ``signoff run signoff/fmm_engine_revb.toml --release -j 6 --out build/signoff/revb-release``,
  started at commit a9f0aab (which records revision B's figures in runs/signoff.csv),
  59 minutes.

Under the release bars the mutant bars rise to 85% of every mutant and 70% of the control
mutants, counted for the bench alone (without the extra runs that catch the last survivors), any
open item of the command fails, and the figures are compared with runs/signoff.csv (``record``)
instead of being written.

Base revision
-------------

::

   PASS  mutants      2 of 2 items passed, 3298 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fmm_engine-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants: 27 of 30 (90%, bar 85%) and 18 of 20 in control (90%, bar 70%) for the bench alone, the
same survivors as in run ``base-release`` (runs/base-release.rst), which the extra runs catch in
the sign-off run. Every recorded figure equals its row in runs/signoff.csv within its tolerance.

Revision B
----------

::

   PASS  bench        14 of 14 items passed, 2730 s
   PASS  coverage     3 of 3 items passed, 2850 s
   PASS  mutants      2 of 2 items passed, 3154 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fmm_engine-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Mutants: 27 of 30 (90%) and 18 of 20 in control (90%) for the bench alone, with the same five
survivors as the base (the same RTL and draw). Every recorded figure equals its row in
runs/signoff.csv within its tolerance, and ``frozen`` passes against the base layout.

Lane skew, an own check of the plan, stays open in signoff/pending for both revisions. It is not
an item of the sign-off command, so it does not stop either release run.

