====================================
Ucluelet-NRT interface specification
====================================

Ucluelet-NRT is seen from outside as four pipe ports that each send a next-hop index in
their own slot and receive a rewrite header a fixed 11 cycles later, a management port
with a register map through which software writes the tables, scan pins, and two clocks
with their resets. This document gives what a testbench needs to check the block at its
pins. How the block works inside, and the formats of entries, rows and headers, are in the
Ucluelet-NRT specification.


Top ports
=========

All pipe ports are timed against ``clk_core`` and the management port against
``clk_mgmt``. A budget is the delay outside the block, as input or output delay, counted
from the mean clock arrival at the port registers. The minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 14 40

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``pipeN_req_valid``
     - 1
     - in
     - ``clk_core``
     - 615 ps
     - pipe N presents a request (N is 0 to 3)
   * - ``pipeN_req_index``
     - 13
     - in
     - ``clk_core``
     - 615 ps
     - next-hop index, with shard ``[12:11]``, row ``[10:3]`` and memory ``[2:0]``
   * - ``pipeN_slot``
     - 1
     - out
     - ``clk_core``
     - 615 ps
     - high in the cycle before pipe N's slot
   * - ``pipeN_rsp_valid``
     - 1
     - out
     - ``clk_core``
     - 615 ps
     - one-cycle response strobe
   * - ``pipeN_rsp_header``
     - 128
     - out
     - ``clk_core``
     - 615 ps
     - rewrite header, zero on a miss
   * - ``pipeN_rsp_miss``
     - 1
     - out
     - ``clk_core``
     - 615 ps
     - the lookup missed or failed a parity check
   * - ``clk_mgmt``
     - 1
     - in
     - clock
     -
     - management clock, 5 ns, asynchronous to ``clk_core``
   * - ``rst_mgmt_n``
     - 1
     - in
     - none
     - asynchronous
     - management reset, active low
   * - ``mgmt_req``
     - 1
     - in
     - ``clk_mgmt``
     - 2.0 ns
     - access request
   * - ``mgmt_write``
     - 1
     - in
     - ``clk_mgmt``
     - 2.0 ns
     - 1 for a write, 0 for a read
   * - ``mgmt_addr``
     - 16
     - in
     - ``clk_mgmt``
     - 2.0 ns
     - word address
   * - ``mgmt_wdata``
     - 32
     - in
     - ``clk_mgmt``
     - 2.0 ns
     - write data
   * - ``mgmt_ack``
     - 1
     - out
     - ``clk_mgmt``
     - 2.0 ns
     - access acknowledge
   * - ``mgmt_rdata``
     - 32
     - out
     - ``clk_mgmt``
     - 2.0 ns
     - read data, valid while ``mgmt_ack`` is high
   * - ``scan_en``
     - 1
     - in
     - shift clocks
     - 50% (5 ns)
     - shift enable, also opens every clock gate
   * - ``scan_mode``
     - 1
     - in
     - static
     - 50% (5 ns)
     - test mode, which bypasses the reset synchronizers and holds memory enables low
   * - ``scan_in``
     - 9
     - in
     - shift clocks
     - 50% (5 ns)
     - chain inputs, chain 8 in ``clk_mgmt``, the others in ``clk_core``
   * - ``scan_out``
     - 9
     - out
     - shift clocks
     - 50% (5 ns)
     - chain outputs, numbered as ``scan_in``
   * - ``clk_core``
     - 1
     - in
     - clock
     -
     - core clock, 943 ps
   * - ``rst_core_n``
     - 1
     - in
     - none
     - asynchronous
     - core reset, active low

In ``shift`` both clocks run at 10 ns, and the scan budgets apply. ``scan_mode`` is 0 in
functional operation. Pipes 0 and 1 are on the west edge (pipe 0 upper, pipe 1 lower),
pipes 2 and 3 on the east edge (pipe 3 upper, pipe 2 lower). The management and scan pins
are on the north edge, ``clk_core`` and ``rst_core_n`` at the south center.


Slots and acceptance
====================

A two-bit slot counter in ``clk_core`` counts 0, 1, 2, 3, 0 and so on, one step every
cycle, and is cleared by the core reset. The rules below define acceptance exactly.

* ``pipeN_slot`` is high in cycle c exactly when the table clear is done (and stays done)
  and the slot counter will equal N in cycle c + 1.
* A request on pipe N in cycle c is accepted exactly when ``pipeN_req_valid`` is high in
  cycle c and ``pipeN_slot`` was high in cycle c - 1.
* Every other cycle in which ``pipeN_req_valid`` is high, outside the core reset, is a
  drop. The request is ignored, gets no response, and counts once in ``DROPS``. Drops
  cover requests out of slot and requests during the table clear.
* ``pipeN_req_index`` is sampled only with an accepted request.

After the clear, one strobe is high in every cycle and they rotate 0, 1, 2, 3, so each
pipe can present one request every fourth cycle and the block accepts one per cycle.

Responses
=========

For a request accepted in cycle c, ``pipeN_rsp_valid`` is high in cycle c + 11, for that
one cycle. ``pipeN_rsp_header`` and ``pipeN_rsp_miss`` change only together with a valid
of the same pipe and hold their value in between. The latency is the same for every pipe
and every shard.

The header is built as the Ucluelet-NRT specification, section Formats, describes. The
miss flag is set, and the header is all zero, when the selected copy is not valid, when its
parity fails, or when the interface row read for it fails its parity. A disagreement of
the three active bits alone is not a miss. The majority copy is returned as a hit and the
disagreement is counted in ``NB_ERRORS``.

As an example, with pipe 2 accepted in cycle 100:

======  =================  ===================  ======================================
Cycle   ``pipe2_slot``     ``pipe2_req_valid``  Other pipe 2 outputs
======  =================  ===================  ======================================
99      1                  0
100     0                  1 (accepted)
103     1                  0
104     0                  1 (accepted)
111     0                  0                    ``rsp_valid`` 1, response to cycle 100
115     0                  0                    ``rsp_valid`` 1, response to cycle 104
======  =================  ===================  ======================================


Management port
===============

The port is a four-phase handshake in ``clk_mgmt``.

1. The requester raises ``mgmt_req`` with ``mgmt_write``, ``mgmt_addr`` and
   ``mgmt_wdata`` stable, and holds all four until ``mgmt_ack`` rises.
2. The block raises ``mgmt_ack`` with ``mgmt_rdata`` valid. For a read ``mgmt_rdata`` is
   the register's value, for a write it is 0.
3. The requester lowers ``mgmt_req``.
4. The block lowers ``mgmt_ack``. A new request waits until ``mgmt_ack`` is low.

``mgmt_rdata`` holds its value until the next access's acknowledge. An access is
performed in the ``clk_core`` cycle in which the core sees the synchronized request rise,
and a read returns the register's value in that cycle. Reads have no side effects.

The steps inside the block run as follows. The edge numbers are those at the functional
clock rates, where a ``clk_core`` step takes less than a ``clk_mgmt`` cycle. They depend on
the phase between the clocks. At these rates they are bounds, so ``mgmt_ack`` rises at
edge 4 at the latest and falls at F + 4 at the latest. At other rates only the order of
events holds.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``clk_mgmt`` edge
     - Event
   * - 0
     - With ``mgmt_req`` high, ``mgmt_ack`` low and the synchronized core acknowledge low,
       the bridge captures address, write bit and data and raises its request level.
   * - between 0 and 1
     - The request level passes the two-flop synchronizer into ``clk_core`` (two or three
       ``clk_core`` cycles). The core performs the access, loads the read data hold
       register and then raises its acknowledge.
   * - 1 and 2
     - The acknowledge passes the two-flop synchronizer into ``clk_mgmt``. If the first
       flop misses edge 1, this moves one edge later.
   * - 3 (or 4)
     - The bridge captures the hold register into ``mgmt_rdata`` and raises ``mgmt_ack``.
   * - any later edge F
     - The bridge samples ``mgmt_req`` low and lowers its request level.
   * - F + 1 to F + 3 (or F + 4)
     - The core lowers its acknowledge, the acknowledge passes the synchronizer, and the
       bridge lowers ``mgmt_ack``.
   * - after ``mgmt_ack`` is low
     - The bridge can take the next access.

A whole access therefore takes about ten ``clk_mgmt`` cycles, some 50 ns, when the
requester answers each edge at once (estimate).


Registers
=========

``mgmt_addr`` is a word address. Addresses not listed read 0, and writes to them are
ignored. Writes to read-only registers and fields are ignored. Bits not listed in a
register read 0. Every register is in ``clk_core`` and is cleared by the core reset unless
its table says otherwise. A management reset changes none of them.

=======================  ===============  ==================
Address                  Name             Access
=======================  ===============  ==================
0x0000                   ID               read only
0x0001                   PARAMS           read only
0x0002                   CONTROL          read and write
0x0003                   STATUS           read only, W1C
0x0004                   LOOKUPS          read only
0x0005                   MISSES           read only
0x0006                   NB_ERRORS        read only
0x0007                   IF_ERRORS        read only
0x0008                   DROPS            read only
0x0009                   IF_CAPTURE       read only, W1C
0x0010                   NB_STAGE_LO      read and write
0x0011                   NB_STAGE_HI      read and write
0x0012                   NB_COMMAND       write, reads back
0x0014 to 0x0017         NB_ROW0 to 3     read only
0x0018                   IF_STAGE_LO      read and write
0x0019                   IF_STAGE_HI      read and write
0x001A                   IF_COMMAND       write, reads back
0x001C and 0x001D        IF_ROW0 and 1    read only
=======================  ===============  ==================

ID (0x0000)
-----------

========  =======  ======  ============  ======================================
Field     Bits     Access  Reset         Meaning
========  =======  ======  ============  ======================================
id        [31:0]   RO      0x4E52_5403   identifies the block and its version
========  =======  ======  ============  ======================================

Release 1.0 read 0x4E52_5401. Release 1.1 adds ``IF_CAPTURE`` and reads 0x4E52_5402.
Release 1.2 adds ``IF_CAPTURE.overrun`` and reads 0x4E52_5403.

PARAMS (0x0001)
---------------

=========  ========  ======  =======  =====================================================
Field      Bits      Access  Reset    Meaning
=========  ========  ======  =======  =====================================================
entries    [15:0]    RO      0x0800   entries per shard (2,048, or 0x0400 in a 1,024 build)
latency    [23:16]   RO      0x0B     latency L in cycles (11)
shards     [31:24]   RO      0x04     number of shards
=========  ========  ======  =======  =====================================================

CONTROL (0x0002)
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 8 56

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - inject_parity
     - [0]
     - RW
     - 0
     - while set, every write-shadow and every interface write issued stores its parity
       bit inverted
   * - inject_vote
     - [1]
     - RW
     - 0
     - while set, every commit issued writes active bit 124 inverted
   * - clear_counters
     - [8]
     - W
     - 0
     - writing 1 clears all five counters, reads 0. ``IF_CAPTURE`` is left as it is.

STATUS (0x0003)
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 9 8 8 57

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - busy
     - [0]
     - RO
     - 0
     - a neighbor or interface command is in progress, from its issue until its done
   * - clear_done
     - [1]
     - RO
     - 0
     - both tables have been cleared since the last core reset, rises 256 cycles or a
       few more after the reset ends
   * - core_reset_seen
     - [2]
     - W1C
     - 1
     - a core reset has happened since software last cleared this bit. The core reset
       sets it, and a management reset leaves it.
   * - index_error
     - [3]
     - W1C
     - 0
     - a neighbor command with an index beyond the table was refused, see Indices beyond
       the table.
       Only a build with 1,024 entries per shard has this bit. At 2,048 it reads 0 and
       writes to it are ignored.
   * - overrun
     - [4]
     - W1C
     - 0
     - a command register was written while busy, and that command was refused
   * - wait
     - [31:16]
     - RO
     - 0
     - ``clk_core`` cycles that the current or last command has been busy. It restarts
       at 0 at each issue, counts while ``busy`` is 1, holds its value once the command
       is done, and saturates at 0xFFFF.

Counters (0x0004 to 0x0008)
---------------------------

Each counter is a saturating 32-bit count, read only, reset to 0 by the core reset and
by ``CONTROL.clear_counters``.

===========  =======  =====================================================================
Register     Bits     Counts
===========  =======  =====================================================================
LOOKUPS      [31:0]   accepted requests
MISSES       [31:0]   responses with the miss flag
NB_ERRORS    [31:0]   lookups whose selected copy fails parity or whose active bits
                      disagree, at most one count for each lookup
IF_ERRORS    [31:0]   lookups whose interface row fails parity
DROPS        [31:0]   requests not accepted, up to four in one cycle
===========  =======  =====================================================================

For a request at the pins in cycle c, ``LOOKUPS`` or ``DROPS`` counts at the end of cycle
c + 2, and ``MISSES``, ``NB_ERRORS`` and ``IF_ERRORS`` at the end of cycle c + 10.

IF_CAPTURE (0x0009)
-------------------

The first lookup whose interface row fails its parity, so that software can find the row
and write it again. Only a lookup whose selected neighbor copy is valid with good parity
reads its interface row, so only such a lookup can fail here, as for ``IF_ERRORS``. The
register loads on the first failure after it was last cleared, whether or not ``IF_ERRORS``
can count it (a clear in the same cycle, or a saturated counter), and keeps it until
software writes 1 to ``valid``. A later failure, which finds ``valid`` already 1, leaves
``pipe`` and ``interface`` as they are and sets ``overrun``, again whether or not
``IF_ERRORS`` can count it. For a request at the pins in cycle c, the register loads, or
``overrun`` is set, at the end of cycle c + 10, at the same edge as ``IF_ERRORS`` counts the
lookup and as the pipe's response register takes the response with the miss flag. A
failure and a write "in one cycle" below means that this edge is also the edge at which
the register block performs the write. A software read of an interface row (``IF_COMMAND``
with op 1) is not a lookup and loads nothing.

=========  ========  ======  =====  ============================================================
Field      Bits      Access  Reset  Meaning
=========  ========  ======  =====  ============================================================
interface  [9:0]     RO      0      egress interface of the failing lookup, the index of the
                                    interface entry that failed, as ``IF_COMMAND.egress`` takes it
pipe       [17:16]   RO      0      pipe that made the failing lookup
overrun    [30]      RO      0      a failing lookup found ``valid`` already 1 since the last
                                    clear, so it was not captured
valid      [31]      W1C     0      a failing lookup has been captured since the last clear
=========  ========  ======  =====  ============================================================

Writing 1 to ``valid`` clears ``valid`` and ``overrun`` together, whatever bit 30 of the
write data is. ``overrun`` is read only, so a write of 1 to bit 30 alone changes nothing.
``pipe`` and ``interface`` keep the last capture after a clear and are meaningful only
while ``valid`` is 1. ``overrun`` is set only while ``valid`` is 1 and is cleared with it,
so it never reads 1 while ``valid`` reads 0. It says only that at least one failure was
lost since the last clear and does not count them. ``IF_ERRORS`` counts every failing
lookup.

The core reset clears all four fields, and a management reset leaves them.
``CONTROL.clear_counters`` does not touch the register, so a capture and its ``overrun``
survive the clearing of the counters. For example, after a failing lookup of pipe 2 on
interface 0x155 and then one of pipe 1, the register reads 0xC002_0155, and after a write
of 0x8000_0000 it reads 0x0002_0155.

NB_STAGE_LO and NB_STAGE_HI (0x0010, 0x0011)
--------------------------------------------

The staged neighbor entry. A write-shadow copies it at issue.

=============  ==========  ========  ======  =====  ================================
Register       Field       Bits      Access  Reset  Meaning
=============  ==========  ========  ======  =====  ================================
NB_STAGE_LO    dmac_low    [31:0]    RW      0      destination MAC bits [31:0]
NB_STAGE_HI    dmac_high   [15:0]    RW      0      destination MAC bits [47:32]
NB_STAGE_HI    egress      [25:16]   RW      0      egress interface
NB_STAGE_HI    valid       [26]      RW      0      entry flag valid
NB_STAGE_HI    untagged    [27]      RW      0      entry flag untagged
NB_STAGE_HI    dei         [28]      RW      0      entry flag DEI
=============  ==========  ========  ======  =====  ================================

NB_COMMAND (0x0012)
-------------------

A write issues a neighbor command. A read returns the fields of the last command issued.

========  ========  ==============  =====  ================================================
Field     Bits      Access          Reset  Meaning
========  ========  ==============  =====  ================================================
index     [12:0]    W, reads back   0      neighbor index, shard in ``[12:11]``
op        [17:16]   W, reads back   0      0 write-shadow, 1 commit, 2 or 3 read row
copy      [20]      W, reads back   0      for a commit, the copy to make active
========  ========  ==============  =====  ================================================

NB_ROW0 to NB_ROW3 (0x0014 to 0x0017)
-------------------------------------

The row as the last neighbor command read it, before any change that the command made.
Every neighbor command loads it when it is done.

==========  =======  ======  =====  ========================
Register    Bits     Access  Reset  Meaning
==========  =======  ======  =====  ========================
NB_ROW0     [31:0]   RO      0      row bits [31:0]
NB_ROW1     [31:0]   RO      0      row bits [63:32]
NB_ROW2     [31:0]   RO      0      row bits [95:64]
NB_ROW3     [31:0]   RO      0      row bits [127:96]
==========  =======  ======  =====  ========================

IF_STAGE_LO and IF_STAGE_HI (0x0018, 0x0019)
--------------------------------------------

The staged interface row. An interface write copies it at issue and adds the parity bit.

=============  ==========  ========  ======  =====  ===========================
Register       Field       Bits      Access  Reset  Meaning
=============  ==========  ========  ======  =====  ===========================
IF_STAGE_LO    smac_low    [31:0]    RW      0      source MAC bits [31:0]
IF_STAGE_HI    smac_high   [15:0]    RW      0      source MAC bits [47:32]
IF_STAGE_HI    vlan        [27:16]   RW      0      VLAN ID
IF_STAGE_HI    tagmode     [29:28]   RW      0      tag mode, 0 to 3
=============  ==========  ========  ======  =====  ===========================

IF_COMMAND (0x001A)
-------------------

A write issues an interface command. A read returns the fields of the last command issued.

========  =======  ==============  =====  =================================
Field     Bits     Access          Reset  Meaning
========  =======  ==============  =====  =================================
egress    [9:0]    W, reads back   0      interface index
op        [16]     W, reads back   0      0 write row, 1 read row
========  =======  ==============  =====  =================================

IF_ROW0 and IF_ROW1 (0x001C, 0x001D)
------------------------------------

The interface row as the last interface read command read it. Interface writes leave it.

==========  =======  ======  =====  ========================
Register    Bits     Access  Reset  Meaning
==========  =======  ======  =====  ========================
IF_ROW0     [31:0]   RO      0      row bits [31:0]
IF_ROW1     [31:0]   RO      0      row bits [63:32]
==========  =======  ======  =====  ========================


Commands
========

One command runs at a time for both tables together. Writing ``NB_COMMAND`` or
``IF_COMMAND`` while ``busy`` is 0 issues a command. At issue the block copies the staged
entry or row, the index, the operation, the copy and the two injection bits of ``CONTROL``
into the command, sets ``busy``, and restarts ``wait`` at 0. ``busy`` falls when the
command is done. When no lookup enables its memory, a neighbor command is done in 6 cycles
and an interface command in 2 (``wait`` reads 6 or 2). A command issued before
``clear_done`` waits until the clear is done. Software polls ``busy`` and then reads
``NB_ROW`` or ``IF_ROW`` where it needs them.

Neighbor commands go to the shard given by index bits ``[12:11]`` and act on the row and
memory given by the rest of the index. In every case the row is read first and its value
is loaded into ``NB_ROW`` when the command is done.

Write-shadow (op 0)
  Reads the row, replaces the copy that is not active, which is the inverse of the
  majority of bits ``[126:124]``, with the staged entry and its parity (inverted when
  ``inject_parity`` was set at issue), and writes the row back. Everything else in the
  row is kept. Lookups go on returning the active copy.

Commit (op 1)
  Reads the row and writes it back with bits ``[126:124]`` all set to the command's copy,
  with bit 124 inverted when ``inject_vote`` was set at issue. The copies are kept.
  Lookups return the new copy from the write on.

Read row (op 2 or 3)
  Reads the row only.

Interface write (op 0)
  Writes the staged row with its parity (inverted when ``inject_parity`` was set at issue)
  and bit 63 zero to the interface row given by the egress index.

Interface read (op 1)
  Reads the interface row into ``IF_ROW``.

A command uses a memory only in a cycle in which no lookup enables that memory, so no
command ever delays or changes a lookup. A command therefore waits while lookups enable
its memory in every cycle. Repeated lookups of one row do not cause this, because after
the first read they are answered from a held copy of the row. Lookups that read two or more
different rows of the command's memory in turn, one in every cycle, hold the command off
until the first cycle in which that memory is not read. ``wait`` shows how long a command
has been outstanding.

For example, with the neighbor at 0x0010 active in copy 0, software writes the new entry
to ``NB_STAGE_LO`` and ``NB_STAGE_HI``, writes 0x0000_0010 to ``NB_COMMAND`` (write-shadow),
polls ``STATUS`` until ``busy`` is 0, then writes 0x0011_0010 (commit, copy 1). ``NB_ROW``
then holds the row with the new entry in copy 1 and the active bits still 000.

Indices beyond the table
------------------------

A build with 1,024 entries per shard holds indices 0 to 1,023 of each shard, with the
memory in index bits ``[1:0]`` and the row in ``[9:2]``. An index whose bit 10 is set
(0x0400, 0x0500 or 0x1FFF, for example) is beyond the table. At 2,048 entries no index is,
and none of the following applies.

* A write of ``NB_COMMAND`` with such an index issues nothing, whatever its operation. It
  sets ``index_error``, and while ``busy`` is 1 it sets ``overrun`` as well. ``busy``,
  ``wait``, the read-back of ``NB_COMMAND``, ``NB_ROW`` and every row stay as they were,
  and no shard sees the command.
* ``index_error`` stays set until software writes 1 to bit 3 of ``STATUS`` or a core reset
  clears it. Commands with indices in the table run as usual meanwhile.
* A lookup beyond the table is answered at the usual latency with the miss flag and an
  all-zero header, as a cleared row is. It counts in ``LOOKUPS`` and ``MISSES`` and in
  neither error counter. It still travels the ring and reads the memory that its low index
  bits select, so it holds a command off like any other lookup of that memory. Its held-row
  tag keeps bit 10, so lookups that alternate between an index and its alias beyond the
  table read the memory in every cycle and hold a command off as two rows do.


Shard partition ports
=====================

All four shards use one abstract, so chip integration sees these ports in the LEF and
timing views of the partition. Every output is driven by a register. The pins are timed
against ``clk_core``, with the budgets of the specification, section Port budgets. The
stage column gives the
lookup stage, as in the specification's stage table, of the register that drives an output
or that an input feeds.

.. list-table::
   :header-rows: 1
   :widths: 34 12 6 8 40

   * - Port
     - Width
     - Dir
     - Stage
     - Meaning
   * - ``clk_core``
     - 1
     - in
     -
     - core clock
   * - ``rst_core_n``
     - 1
     - in
     -
     - core reset, already synchronized by the top, acts synchronously
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     -
     - the shard's two chains, outputs tied 0 until stitching
   * - ``home_req_valid``, ``home_req_route``, ``home_req_index``
     - 1, 2, 11
     - in
     - 1
     - request of the home pipe, with route 0 local, 1 one hop by X, 2 one hop by Y and
       3 two hops by X
   * - ``home_ans_valid``, ``home_ans_copy``, ``home_ans_vote_error``
     - 1, 62, 1
     - out
     - 7
     - answer to the top, the selected copy with its parity and the active-bit
       disagreement
   * - ``x_req_a_out_valid``, ``x_req_a_out_last``, ``x_req_a_out_index``
     - 1, 1, 11
     - out
     - 1
     - request lane A out of X
   * - ``x_req_a_in_valid``, ``x_req_a_in_last``, ``x_req_a_in_index``
     - 1, 1, 11
     - in
     - 2
     - request lane A into X
   * - ``y_req_a_out_valid``, ``y_req_a_out_last``, ``y_req_a_out_index``
     - 1, 1, 11
     - out
     - 1
     - request lane A out of Y
   * - ``y_req_a_in_valid``, ``y_req_a_in_last``, ``y_req_a_in_index``
     - 1, 1, 11
     - in
     - 2
     - request lane A into Y
   * - ``y_req_b_out_valid``, ``y_req_b_out_index``
     - 1, 11
     - out
     - 2
     - request lane B out of Y, a forwarded request
   * - ``y_req_b_in_valid``, ``y_req_b_in_index``
     - 1, 11
     - in
     - 3
     - request lane B into Y
   * - ``x_ans_a_out_valid``, ``x_ans_a_out_last``, ``x_ans_a_out_copy``,
       ``x_ans_a_out_vote_error``
     - 1, 1, 62, 1
     - out
     - 5
     - answer lane A out of X
   * - ``x_ans_a_in_valid``, ``x_ans_a_in_last``, ``x_ans_a_in_copy``,
       ``x_ans_a_in_vote_error``
     - 1, 1, 62, 1
     - in
     - 6
     - answer lane A into X
   * - ``y_ans_a_out_valid``, ``y_ans_a_out_last``, ``y_ans_a_out_copy``,
       ``y_ans_a_out_vote_error``
     - 1, 1, 62, 1
     - out
     - 5
     - answer lane A out of Y
   * - ``y_ans_a_in_valid``, ``y_ans_a_in_last``, ``y_ans_a_in_copy``,
       ``y_ans_a_in_vote_error``
     - 1, 1, 62, 1
     - in
     - 6
     - answer lane A into Y
   * - ``x_ans_b_out_valid``, ``x_ans_b_out_copy``, ``x_ans_b_out_vote_error``
     - 1, 62, 1
     - out
     - 6
     - answer lane B out of X, a forwarded answer
   * - ``x_ans_b_in_valid``, ``x_ans_b_in_copy``, ``x_ans_b_in_vote_error``
     - 1, 62, 1
     - in
     - 7
     - answer lane B into X
   * - ``cmd_valid``
     - 1
     - in
     -
     - one-cycle command strobe, sent only to the addressed shard
   * - ``cmd_op``, ``cmd_index``, ``cmd_copy``
     - 2, 11, 1
     - in
     -
     - operation (0 write-shadow, 1 commit, 2 read row), index within the shard, copy
       for a commit
   * - ``cmd_entry``, ``cmd_inject_parity``, ``cmd_inject_vote``
     - 61, 1, 1
     - in
     -
     - entry for a write-shadow and the two injection bits
   * - ``cmd_done``
     - 1
     - out
     -
     - one-cycle pulse when the command's write (or read, for a read row) is done
   * - ``cmd_row``
     - 128
     - out
     -
     - the row as the command read it, before any change, held until the next done
   * - ``clear_done``
     - 1
     - out
     -
     - high once the shard has cleared all its rows after reset

``last`` is high when the receiving station is the packet's destination, the target for a
request and the home for an answer. The lanes are connected 0.Y to 1.Y, 1.X to 2.X, 2.Y to
3.Y and 3.X to 0.X, each output to the facing input.


Where requests meet
===================

Every place where two requests can meet on one address or resource is listed here, with
its outcome. Where the order is free, a testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A command and a lookup on one memory in one cycle
     - The lookup reads. The command takes the next cycle in which no lookup enables that
       memory, and no lookup is delayed or changed. A lookup answered from the held row
       does not enable the memory, so a command can use the memory in that cycle. Lookups
       of other memories never hold a command off. The interface table follows the same
       rule.
   * - A command and a lookup on one row
     - The row is written whole in one cycle. A lookup sees it either before or after the
       write, never a mix, and every lookup accepted after the command's done sees the
       new row. A write-shadow never changes the active copy, so lookups during it return
       the old entry. A commit switches lookups to the new copy at its write.
   * - A lookup hitting the held row while a write to that row lands
     - The lookup is answered from the held row, the row before the write. The write
       clears the held-row tag in that same cycle, so the next lookup of that row reads
       the memory and sees the written row.
   * - A command during the clear
     - It waits with ``busy`` high until the clear is done, then runs.
   * - A command register written while ``busy`` is 1
     - The write is refused and sets ``overrun``. The command in progress, the read-back
       of the command registers and the staging registers are unchanged.
   * - A neighbor command beyond the table written while ``busy`` is 1 (1,024-entry build)
     - Refused, and both ``overrun`` and ``index_error`` are set. The command in progress
       is unchanged.
   * - A command register written in the cycle in which the previous command is done
     - The order is free. The new command is either issued or refused with ``overrun``.
   * - Staging writes while a command waits
     - They change only the staging registers. The waiting command keeps what it copied
       at issue, and the next command uses the new values.
   * - A core reset during a management transfer
     - See the table below for each phase.
   * - A management reset during a transfer
     - The access is performed once or not at all, and the order is free. Software gets
       no acknowledge for it, and ``mgmt_rdata`` is 0 until the next acknowledge. A
       request that is high after ``rst_mgmt_n`` rises is a new access. The requester is
       expected to be in the same reset and to lower ``mgmt_req`` in it, since one that
       holds a cut write through the reset can have it performed twice.
   * - Both resets together
     - Each reset does what it does alone. After both, the bridge is idle, no access is
       pending, and ``core_reset_seen`` is 1. An access in progress was performed once
       before the resets or not at all. If ``rst_mgmt_n`` ends first, an access taken
       then is acknowledged only after the core reset has ended and the core has
       performed it.
   * - A request during the clear or out of its slot
     - Dropped with no response, and counted once in ``DROPS``.
   * - Four pipes out of slot in one cycle
     - ``DROPS`` counts each, four in that cycle. This happens only while no slot is
       given, during the clear. Otherwise one pipe owns the cycle and at most three drop.
   * - A counter at its maximum
     - It stays at 0xFFFF_FFFF. ``DROPS`` adds up to four in a cycle and stops at the
       maximum too. ``wait`` stops at 0xFFFF.
   * - A counter cleared in a cycle with an event
     - The clear wins. The counter reads 0, and that cycle's events are not counted.
   * - A counter read while lookups are in flight
     - The order is free between the read and the counts of lookups still in the
       pipeline. A count is exact once every lookup accepted before the read has
       responded.
   * - A W1C write and a set of the same bit in one cycle
     - The set wins, and the bit stays 1. This applies to the W1C bits of ``STATUS`` and
       to ``IF_CAPTURE.valid``. ``IF_CAPTURE.overrun`` is cleared by the write of 1 to
       ``valid`` and follows the rows on ``IF_CAPTURE`` below.
   * - A failing lookup while ``IF_CAPTURE.valid`` is 1
     - ``pipe`` and ``interface`` are unchanged, and ``overrun`` is set, or stays 1.
       ``IF_ERRORS`` still counts the lookup.
   * - A failing lookup in the cycle of a write of 1 to ``IF_CAPTURE.valid``
     - The write clears the old capture and ``overrun``, and the failing lookup is
       captured in the same cycle as the first failure after the clear. ``valid`` stays 1,
       ``pipe`` and ``interface`` name the new failure, and ``overrun`` reads 0, whatever
       it was before.
   * - A failing lookup one cycle before a write of 1 to ``IF_CAPTURE.valid``
     - At its own edge the lookup is captured if ``valid`` was 0, or sets ``overrun`` if
       ``valid`` was 1. At the next edge the write clears ``valid`` and ``overrun``. After
       the write both read 0, and that failure is in neither field, although
       ``IF_ERRORS`` counts it. ``pipe`` and ``interface`` hold the last capture.
   * - A failing lookup one cycle after a write of 1 to ``IF_CAPTURE.valid``
     - It is the first failure after the clear and is captured. ``valid`` reads 1 and
       ``overrun`` 0.
   * - A write to ``IF_CAPTURE`` with bit 30 set
     - Bit 30 is read only. A write of 1 to bit 30 alone (0x4000_0000) changes neither
       ``valid`` nor ``overrun``, also in the cycle of a failure. A write with bits 31 and
       30 set (0xC000_0000) clears both, because bit 31 does.
   * - A failing lookup in the cycle of a ``CONTROL.clear_counters`` write
     - ``IF_ERRORS`` is cleared and does not count the lookup, since the clear wins.
       ``IF_CAPTURE`` captures it all the same if ``valid`` was 0, so it can read valid
       while ``IF_ERRORS`` reads 0. If ``valid`` was 1, the lookup sets ``overrun``
       although ``IF_ERRORS`` does not count it. The clear itself leaves ``valid``,
       ``overrun``, ``pipe`` and ``interface`` as they are.
   * - A read of ``IF_CAPTURE`` in the cycle in which ``valid`` or ``overrun`` changes
     - The read returns the register as it was before that edge, all four fields from
       the same cycle. Software does not choose the ``clk_core`` edge at which its access
       is performed, so a read near a change returns the value before or after it, and
       either is exact. ``valid`` 0 with ``overrun`` 1 is never read.
   * - A software read of an interface row whose parity fails
     - Nothing is captured or counted. Only lookups load ``IF_CAPTURE``.
   * - A read of ``IF_CAPTURE``, a write of 1 to ``valid`` or a ``CONTROL.clear_counters``
       write while a failing lookup is in flight
     - The order is free, because software does not choose the ``clk_core`` edge at which
       its access is performed. A read returns the register before or after the capture,
       or before or after the failure sets ``overrun``. A write of 1 to ``valid`` performed
       at or before the failure's edge leaves the new failure captured with ``overrun``
       0. One performed after it clears ``valid`` and ``overrun``, so the failure is lost
       from ``IF_CAPTURE`` while ``IF_ERRORS`` counts it. A ``clear_counters`` write leaves
       ``IF_ERRORS`` at 1 or 0 and ``IF_CAPTURE`` the same either way. Every outcome is
       exact for lookups that responded before ``mgmt_req`` rose and for lookups accepted
       after ``mgmt_ack`` rose.

A core reset does not touch the management side of the bridge. The core performs an
access whenever it sees the synchronized request level high with its own acknowledge low.
The core reset clears that acknowledge only once the synchronized request is low, so an
access that was performed before the reset keeps its acknowledge up and is not performed
again, while an access whose request arrived but was not yet performed is performed once
after the reset, on the reset state. This gives the following outcomes for the phase of a
transfer in which the core reset asserts.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Phase when the core reset asserts
     - Outcome
   * - ``mgmt_req`` high, access not yet taken by the bridge
     - The bridge takes it during the reset. It is performed once, after the reset, and
       ``mgmt_ack`` rises after that.
   * - Request level raised, access not yet performed
     - Performed once, after the reset, on the reset state. ``mgmt_ack`` does not rise
       during the reset.
   * - Access performed, its acknowledge crossing to ``clk_mgmt``
     - The acknowledge stays up through the reset. ``mgmt_ack`` rises, possibly during
       the reset, with the read data of the access performed before the reset, which the
       reset does not clear. The access is not performed again.
   * - ``mgmt_ack`` high, waiting for ``mgmt_req`` to fall
     - The handshake completes normally. Nothing is performed again.
   * - Request level low, acknowledge not yet fallen
     - The reset drops the acknowledge and the handshake completes. Nothing is performed
       again.

Every access is therefore performed exactly once. An access is pending from the
``clk_mgmt`` edge at which the bridge takes it (edge 0 of the steps table) until the core
performs it, and a write that is pending when ``rst_core_n`` rises is performed after the
reset with its write of 1 to ``core_reset_seen`` ignored, as that write of 1 may also be
for a write that the bridge takes less than 4 ns after the rise (less than one
``clk_mgmt`` cycle), so software always learns of the reset. Its other fields take effect.
An access in the first cycle after a core reset ends is performed normally, apart from
that write of 1, and a command it issues waits for the clear. An access in the first cycle
after a management reset of at least the minimum length is taken normally.


Reset values of the outputs
===========================

====================  ====================  ==============================================
Output                Value                 Set by, and after the reset
====================  ====================  ==============================================
``pipeN_slot``        0                     core reset, stays 0 until the clear is done
``pipeN_rsp_valid``   0                     core reset
``pipeN_rsp_header``  0                     core reset, then changes only with a response
``pipeN_rsp_miss``    0                     core reset, then changes only with a response
``mgmt_ack``          0                     management reset only
``mgmt_rdata``        0                     management reset only
``scan_out``          no functional value   the last flop of its chain
====================  ====================  ==============================================

The minimum reset lengths are those of the specification, section Resets.
