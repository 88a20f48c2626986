Interface of fmm_engine
=======================

The engine sees five streams on the core clock, one AHB-Lite slave on the
fabric clock, a through bus that only passes it, and the scan ports. Every
output port is driven by a flip-flop, and every input of a valid/ready pair is
taken into a flip-flop before it is used. A transfer on a valid/ready pair
happens at a rising clock edge where both valid and ready are high. Once
asserted, a valid is held with its data until the transfer. The engine follows
this rule on its outputs, and it expects it on its inputs.

The parameter ``LANES`` sets the number of lanes (3 to 5). The design is built
with ``LANES`` = 3, and every number below that depends on it is given for 3.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     -
     - core clock, 1.25 ns
   * - ``clk_fabric``
     - in
     -
     - fabric clock, 2.5 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_fabric_n``
     - in
     - async
     - fabric reset, active low
   * - ``part_valid``, ``part_ready``, ``part_data[127:0]``
     - in, out, in
     - core
     - particle records
   * - ``pot_valid``, ``pot_ready``, ``pot_data[63:0]``
     - out, in, out
     - core
     - potentials (M2P)
   * - ``leaf_done_valid``, ``leaf_done_ready``, ``leaf_done_leaf[6:0]``
     - out, in, out
     - core
     - leaf completion events (P2M)
   * - ``exp_req_valid``, ``exp_req_ready``, ``exp_req_write``,
       ``exp_req_addr[12:0]``, ``exp_req_data[63:0]``
     - in, out, in, in, in
     - core
     - expansion port requests
   * - ``exp_rsp_valid``, ``exp_rsp_ready``, ``exp_rsp_data[63:0]``
     - out, in, out
     - core
     - expansion port read responses
   * - ``tbus_in_valid``, ``tbus_in_data[255:0]``
     - in
     - core
     - through bus from the west neighbor
   * - ``tbus_out_valid``, ``tbus_out_data[255:0]``
     - out
     - core
     - through bus to the east neighbor
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - fabric
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - fabric
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - test controls, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - test
     - scan chains. Chains 0 to 14 are on ``clk_core`` and chain 15 on
       ``clk_fabric``.

``ahb_hburst`` and ``ahb_hprot`` are accepted for bus compatibility and are
not used.

Particle records
----------------

Each record is one particle-leaf interaction. Its coordinates are relative to
the expansion center of its own leaf in P2M and of the source leaf in M2P.
All numeric fields are signed 18-bit fixed point with 16 fraction bits (Q2.16,
range -2 to 2 - 2^-16).

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - ``x``
     - 17:0
     - coordinate, Q2.16
   * - ``y``
     - 35:18
     - coordinate, Q2.16
   * - ``z``
     - 53:36
     - coordinate, Q2.16
   * - ``q``
     - 71:54
     - charge, Q2.16. Not used in M2P.
   * - ``leaf``
     - 78:72
     - leaf index, 0 to 127
   * - ``index``
     - 103:80
     - particle index, returned with the potential in M2P
   * - ``leaf_last``
     - 104
     - last record of its leaf in this batch. Raises leaf-done in P2M.
   * - ``batch_end``
     - 105
     - last record of the batch
   * - reserved
     - 127:106, 79
     - ignored

A record's lane is ``leaf mod LANES``. In P2M its expansion slot is
``p2m_base + leaf div LANES``, and in M2P the slot of the source expansion is
``m2p_base + leaf div LANES``. The slot number is taken modulo 32. A slot
above 20 is not meaningful and aliases other rows of the lane's banks (the
bank row is computed modulo 256).

A batch is a sequence of records ending with one whose ``batch_end`` is set.
Records of one batch all belong to one mode.

Arrival order
~~~~~~~~~~~~~

The stated throughput holds when the tree walk sends records in runs that
rotate over the lanes. Every run holds the same number of records of one
lane, at most 32, and consecutive runs go to different lanes, each lane in
turn. A leaf with more than 32 records is sent as several runs,
and only its final record has ``leaf_last`` set. Any other order is processed
correctly but may leave lanes idle, because a buffer is filled again only
after every lane has taken all of its records.

Buffering and dispatch
~~~~~~~~~~~~~~~~~~~~~~

Accepted records are written into one of two 256-record buffers. A buffer
closes when it holds 256 records or when a record with ``batch_end`` is
written, and filling moves to the other buffer. Each lane takes its own
records from a closed buffer in arrival order, independently of the other
lanes. A buffer is filled again only after every lane has taken all of its
records. With the input register, 513 records are accepted before
``part_ready`` falls for full buffers.

Records of one lane are processed in arrival order. Records of different
lanes are processed independently, so potentials and leaf-done events of
different lanes may leave in any order.

``part_ready`` is low:

- while the core is in reset (see Resets),
- while the mode in force in the core is idle,
- when both buffers are full or waiting for lanes,
- after a record with ``batch_end`` has been accepted, while a configuration
  word is pending in the core, until the engine is idle and the word is
  applied.

Lanes and pairs
---------------

Each lane runs its records in pairs, particle a and particle b. A pair takes
180 core cycles, so a lane finishes one interaction per 90 cycles in steady
state. A lane starts a pair when it holds two records, or one record followed
by the end of the batch. A record run alone has its second particle masked: it
writes nothing and produces no potential. The two records of a pair may
belong to the same leaf or to different leaves.

In P2M each record adds its charge times the 45 regular harmonic terms into
its leaf's expansion, read-modify-write. When both records of a pair belong
to the same leaf, both contributions are added. In M2P each record evaluates
the source leaf's expansion at the particle and produces one potential.

The configuration register ``order`` limits the degree: terms of degree above
``order`` are not added (P2M) or not accumulated (M2P). The cycle count of a
pair does not depend on ``order``.

The arithmetic, the term order and the expansion format are given in the
arithmetic specification of this design.

Potential output
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - ``potential``
     - 39:0
     - signed, 24 integer and 16 fraction bits (Q24.16)
   * - ``index``
     - 63:40
     - the record's particle index

A lane keeps the results of its last two pairs until they are sent. The
place of a pair is freed once both of its results have moved on to the lane's
output register, so with the stream stalled one lane can hold the results of
three pairs. When the potential stream is stalled and both places are taken,
the lane stops at the start of its next pair and counts a stall cycle for
every cycle it waits. Potentials of one lane leave in record order. Lanes are
served round robin, and a lane with nothing to send takes no turn. While
potentials wait and ``pot_ready`` is high, one is sent every second core
cycle.

Leaf-done events
----------------

In P2M, a record with ``leaf_last`` set raises one event with its ``leaf``
index once its pair's last write to the expansion banks has been performed.
A read of that leaf through the expansion port accepted after the event
returns the complete sum. Events of one lane leave in record order. Leaf-done
events are held with the results of their pair, and a stalled ``leaf_done_``
stream stops the lane in the same way. Places are taken and freed in pair
order, so a P2M pair without events also waits behind an earlier pair's
unsent event. No event is raised in M2P.
The lanes are merged as for potentials, with one event sent every second core
cycle while events wait and ``leaf_done_ready`` is high.

Expansion port
--------------

The port loads and drains the expansion banks. The address selects a lane,
slot and word as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Meaning
   * - ``word``
     - 5:0
     - term index 0 to 44 (45 to 47 exist and are not used by the lanes).
       Words 48 to 63 follow the row formula and reach words 0 to 15 of the
       next slot.
   * - ``leaf``
     - 12:6
     - lane ``leaf mod LANES``, slot ``(leaf div LANES) mod 32``

There is no slot base on this port: address leaf ``a`` with ``p2m_base`` = 0
is the expansion that P2M builds for record leaf ``a``. A word holds one
complex coefficient, the real part in bits 31:0 and the imaginary part in bits
63:32, each signed with 16 integer and 16 fraction bits (Q16.16).

At most one request is in progress. ``exp_req_ready`` is low from the
acceptance of a request until it has been performed and, for a read, until its
response has been taken on ``exp_rsp_*``. A write produces no response. A
read produces exactly one response. A read returns the data of every write
accepted before it.

A request waits for its bank. While a lane works on a term, the bank of that
term is reserved for six cycles for the term's reads and writes, so a port
write to a word can never fall between a read-modify-write's read and its
write. With ``exp_rsp_ready`` held high, a read's response is valid at most
16 core cycles after the request's acceptance, and ``exp_req_ready`` is high
again at most 16 cycles after a write's acceptance. The worst case is a
request that arrives as a lane's bank 0 starts the reservation of a pair's
last term, which the next pair's first term follows at once.

A port write to a word that P2M is accumulating into lands either before the
pair's read of that word or after the pair's last write to it. A port read
returns the word either before or after the pair's contribution. Which of the
two happens is not specified.

Through bus
-----------

``tbus_out_valid`` and ``tbus_out_data`` equal ``tbus_in_valid`` and
``tbus_in_data`` delayed by exactly two ``clk_core`` cycles. The two register
stages have no reset and pass a beat in every cycle, in either reset too. The
west neighbor must hold ``tbus_in_valid`` low while it is itself in reset.

Registers
---------

The register file is an AHB-Lite slave with a 4 KB window. Transfers are
32-bit. A narrower write writes the whole register from ``ahb_hwdata``.
``ahb_hresp`` is always OKAY. Reads of unused addresses return zero and writes
to them are ignored. Outside resets the slave inserts no wait state.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x464D0301
     - bits 31:16 0x464D, bits 15:8 ``LANES``, bits 7:0 version 1
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bits 1:0 ``mode`` (0 idle, 1 P2M, 2 M2P, 3 idle), bits 7:4 ``order``
       (0 to 8, a larger value is stored as 8)
   * - 0x008
     - ``SLOTS``
     - RW
     - 0
     - bits 4:0 ``p2m_base``, bits 12:8 ``m2p_base``
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x1
     - bit 0 ``cfg_pending``, bit 1 ``busy`` (1 while the engine is not idle
       as defined under Configuration changes, so an open batch with no
       record left reads 0), bits 3:2 mode in force in the core, coded as
       ``CTRL`` mode (a written 3 reads 3)
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 ``batch_done``, bit 1 ``saturated``, bit 2 ``near``
   * - 0x014
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 ``batch_done``, bit 1 ``saturated``, bit 2 ``near``
   * - 0x020
     - ``RECORDS``
     - RO
     - 0
     - records accepted on ``part_``
   * - 0x024
     - ``INTERACTIONS``
     - RO
     - 0
     - records whose pair has finished. Near records are counted, and the
       masked partner of a lone record is not.
   * - 0x028
     - ``POTENTIALS``
     - RO
     - 0
     - potentials sent on ``pot_``
   * - 0x02C
     - ``STALLS``
     - RO
     - 0
     - lane-cycles spent waiting for an output slot
   * - 0x030
     - ``SATURATIONS``
     - RO
     - 0
     - records with at least one saturated result

Reserved fields read zero. The counters are 32 bits wide, count in the core,
wrap, and are cleared only by the core reset. ``STATUS`` bits 1 to 3 and the
counters are copies that the fabric side refreshes continuously. Outside a
core reset a copy is at most 40 fabric cycles old. While the fabric side sees
a core reset the copies keep their last values, and the first snapshot after
the release brings the cleared counters.

``irq`` is high while any bit of ``IRQ_STATUS`` and the same bit of
``IRQ_ENABLE`` are both set. ``IRQ_STATUS`` bits are set by events in the core
and cleared by writing 1. A bit is set at most 40 fabric cycles after its
event. Events raised while the fabric side is in reset can be lost, and so can
be events raised in the core less than 40 fabric cycles before a core reset.
The events are:

- ``batch_done``: the engine became idle after a record with ``batch_end``,
  with every potential and leaf-done event sent. A core reset ends the batch
  in progress, so the bit is also set once after every core reset, power-up
  included.
- ``saturated``: an arithmetic result saturated (also counted in
  ``SATURATIONS``).
- ``near``: an M2P record lay inside the smallest radius that the arithmetic
  serves. Its potential is sent as zero.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

``CTRL`` and ``SLOTS`` read back what was written at once. The core takes a
copy of both as one word, and applies it only when it is idle: no record is
held in the front end or a lane, and every potential and leaf-done event has
been sent. ``cfg_pending`` is set by a write to either register and clears when
the core has applied a word equal to both registers' contents. When several
writes follow each other quickly, the core may skip intermediate words and
apply the last one.

Each word crosses twice: once when it is written, and once more, marked
final, when no further write has followed. After a batch end the core takes
records again only under a final word, so two writes in a row never let
records in under the first. Software must not send records for new settings
before ``cfg_pending`` reads 0. A batch that is already running is finished with the settings it started
with. Once its ``batch_end`` record is accepted, ``part_ready`` stays low
until the pending word is applied. In idle mode ``part_ready`` is low, so a
record sent too early is held at the port and not lost.

Around a reset, ``cfg_pending`` reads 1 from the point where the fabric side
sees a core reset, two or three fabric cycles after the internal core reset
asserts, so in those first fabric cycles it can still read 0. After a fabric
reset it reads 1 from the release (``STATUS`` cannot be read during the
reset). In both cases it stays 1 until the core has applied the contents of
``CTRL`` and ``SLOTS`` as a word marked final and two status refreshes have
followed.

Resets
------

Each reset is asserted asynchronously at the port. Inside, each goes through
a three-stage synchronizer followed by two plain register stages, so the
internal reset both asserts and releases on a clock edge. It asserts at the
second edge after the port falls and releases at the fifth or sixth edge after
the port rises. Below, "in reset" means that the internal reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Clears
     - Keeps
   * - ``rst_core_n``
     - front end, buffered records, lanes, bank controllers, potential and
       leaf-done outputs, expansion port, counters, the core's copy of the
       configuration (idle)
     - expansion bank contents, register file, through bus
   * - ``rst_fabric_n``
     - registers (to their reset values), the fabric's copies of status and
       counters
     - everything in the core, through bus

Minimum lengths, with both clocks running: ``rst_core_n`` must be low for at
least 16 ``clk_core`` cycles and 8 ``clk_fabric`` cycles (20 ns at the
nominal clocks), and ``rst_fabric_n`` for at least 8 ``clk_fabric`` cycles and
16 ``clk_core`` cycles (20 ns). These cover the synchronizers, the pipelines
that each reset clears and the crossing handshakes that must see it.

While the core is in reset, ``part_ready`` and ``exp_req_ready`` are low
and ``pot_valid``, ``leaf_done_valid`` and ``exp_rsp_valid`` are low. Records,
requests and results in flight are dropped. ``exp_req_ready`` rises at the
edge after the internal reset releases. A read-modify-write in flight
either completed its write or left the word unchanged. After the core reset
the fabric side sends the current configuration again, so the core returns to
the mode in ``CTRL``. ``part_ready`` stays low until it has been applied.

While the fabric side is in reset, ``ahb_hreadyout`` is low. The address phase
of a transfer is still taken while the fabric side is in reset, and a transfer
whose data phase is under way when the reset is asserted is kept. Such a
transfer is performed after the release, on the reset values, before
``ahb_hreadyout`` goes high. After the release of a fabric reset the fabric
sends the reset configuration (idle) to the core as an ordinary word, so the
core cannot apply it before the fabric reset ends. The core applies it once
idle, so a running batch is finished first.

``irq`` is low while the fabric side is in reset.

Test mode
---------

In scan shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. ``test_mode`` enables every clock gate and holds the SRAM chip enables
low. Each chain shifts from ``scan_in[i]`` to ``scan_out[i]``. The reset
synchronizers' flip-flops are not in the chains.
