Design review
=============

The plan was reviewed twice against the requirements before the RTL was
written. Each row below is a case that was worked through with numbers and
failed the plan as it then stood. The plan and the specification were fixed,
and each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Leaves arrive grouped and an in-order dispatcher blocks on the first
       lane's full queue, so three lanes idle (1.3 interactions per 90 cycles
       instead of 4).
     - high
     - Lane tag per buffer row and a read pointer per lane. A buffer is
       released when every lane has left it.
     - bench ``workload`` (``p2m_lane_cycles``, ``m2p_lane_cycles``)
   * - R2
     - r^2 of (-2, -2, -2) is 12 and saturates in Q2.16, so P2M's B factor
       and M2P's 1/r are wrong.
     - high
     - r^2 at full width in U4.16, r^2/8 into the factor unit, 1/r and its
       products only in M2P, smallest M2P radius and r = 0 specified.
     - ``model/check_model.py`` range analysis, bench ``corners``
   * - R3
     - A lane holds a last single record waiting for a partner that never
       comes. Leaf-done is never raised and the engine never goes idle.
     - high
     - End-of-batch marker into every lane's queue. A single record before it
       runs alone with its partner masked.
     - bench ``pairs``
   * - R4
     - Slots laid out by the high word bits put slots 0 to 4 in bank 0, and a
       port drain waits up to 11,520 cycles behind a running lane.
     - medium
     - Words interleaved over the lane's banks. A request waits at most one
       six-cycle reservation, and the interface states the bound.
     - bench ``expansion``
   * - R5
     - Ports take or drop transfers while their logic is in reset (through
       bus beats cleared, an AHB write lost, a record taken at the first
       edge of reset).
     - high
     - Through-bus stages without reset, AHB ``hreadyout`` low in reset,
       ready and valid outputs gated by the internal reset.
     - bench ``core_reset``, ``fabric_reset``
   * - R6
     - Particle buffer pins face macro backs, and revision B moves a buffer
       over fixed west pins.
     - high
     - West buffer mirrored and east buffer unmirrored around a shared
       channel, through-bus pins on M6, particle pins below the buffers as
       revision B places them.
     - own floorplan check (``make check`` in CI for the base revision,
       ``make own-checks`` in ``make signoff`` for both revisions), revision
       B's own pin check in ``make own-checks VARIANT=revb``, sign-off
       ``routing`` check in ``make signoff``
   * - R7
     - After a fabric reset alone the core's configuration depends on the
       parity of earlier writes.
     - medium
     - A fabric reset marks the reset word as written, so it is sent as an
       ordinary transfer after the release.
     - bench ``fabric_reset``
   * - R8
     - An SRAM clock offset set at SS shrinks to about 29 ps at FF, against a
       50 ps hold that does not scale, and 1,460 inputs need hold buffers.
     - medium
     - The offset is specified at FF, at least 50 ps.
     - SRAM lead at FF in the own clock check (``make own-checks`` in
       ``make signoff``), hold at FF in the sign-off ``slack`` check
   * - S1
     - A configuration word waits for an idle engine while records keep
       being accepted, so it is never applied (a hang), or a new batch runs
       with the old mode.
     - high
     - ``part_ready`` low in idle mode and, after a batch's end, until a word
       marked final is in force. Each word crosses a second time, marked
       final, once no further write has followed. ``STATUS.cfg_pending`` must
       read 0 before records for new settings are sent.
     - bench ``config``
   * - S2
     - The asynchronously asserted synchronizer output reaches thousands of
       synchronous resets and the port gates around a clock edge.
     - high
     - Two plain register stages after the synchronizer. Every synchronous
       reset and port gate uses their output.
     - bench ``core_reset``, ``fabric_reset``, ``resets``; sign-off
       ``crossings`` check in ``make signoff``
   * - S3
     - A port write to a word is accepted between a read-modify-write's read
       and its write, and vanishes.
     - high
     - The bank of a term is reserved for six cycles from its first access.
     - bench ``expansion`` (a write at every cycle offset)
   * - S4
     - An AHB transfer whose address phase falls in a fabric reset is
       acknowledged after the reset but never performed.
     - medium
     - Address-phase registers keep capturing during the reset, and a held
       transfer is performed after release before ``hreadyout`` rises.
     - bench ``fabric_reset`` with a second slave on the bus
   * - S5
     - After a core reset alone the configuration returns or not, depending
       on the parity of earlier writes.
     - medium
     - The fabric sees the core reset through a synchronizer and sends the
       current word again once it ends. ``part_ready`` stays low until it is
       applied.
     - bench ``core_reset`` (odd and even write counts)
   * - S6
     - Leaves of 256 records fill each buffer with one lane's records, so two
       lanes idle for 23,040 cycles.
     - medium
     - The arrival order is specified: runs of one length, at most 32
       records of one lane, rotating over the lanes, large leaves split into
       runs.
     - bench ``workload`` with large leaves sent in runs

The second review also checked the loop's cycle count, the MAC's product
rate, forwarding for a same-leaf pair, consecutive pairs at order 8, the macro
area, the port budgets, the bus tracks over the south bank row and the static
drop estimate, and found them sound.
