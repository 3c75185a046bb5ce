==========================
Ucluelet-NRT specification
==========================

Ucluelet-NRT is the neighbor rewrite table of a four-pipe router. A packet pipe sends a
13-bit next-hop index, and 11 cycles later it gets back a 128-bit rewrite header
(destination MAC, source MAC and 802.1Q tag) with a miss flag. The block is built in ASAP7
and runs its core at 1.06 GHz, a period of 943 ps.

What is seen at the pins and registers, cycle by cycle, is in the Ucluelet-NRT interface
specification. This document explains how the block works and where its sizes and margins
come from.


Design
======

The four pipes share one lookup per cycle. A slot counter gives each pipe every fourth
cycle, staggered, so the block resolves one lookup in every cycle (1.06 G lookups/s). The neighbor table is split over four shards by the top two index bits. Every
shard is an instance of one partition, ``nrt_shard``, which holds 2,048 entries in eight
256x128 memories and a ring station. The stations form a bidirectional ring, and no packet
travels more than two hops each way.

The top level, ``nrt_top``, holds what the shards share:

* the pipe port registers, in strips along the west and east edges, and their links to the
  shards
* the egress interface table of 1,024 entries (source MAC, VLAN ID and tag mode) in four
  256x64 memories, read once per cycle for the pipe that owns the slot
* header assembly, which checks parity, sets the miss flag and builds the header
* the management path, a register port in its own 200 MHz clock through which software
  writes both tables.

===============  =============  ===================================================
Level            Module         Instances
===============  =============  ===================================================
top              ``nrt_top``    one
shard partition  ``nrt_shard``  ``u_shard0`` to ``u_shard3``, one abstract for all
===============  =============  ===================================================

Pipe N's home shard is shard N, and its port registers sit in the edge strip beside
``u_shardN``. A lookup of pipe N enters the ring at its home station, travels to the shard
that holds the entry, reads one memory there and comes back the same way. The top then
reads the interface table with the egress index of the entry and builds the header.

The two clocks are ``clk_core`` (943 ps) and ``clk_mgmt`` (5 ns), asynchronous to each
other, with the resets ``rst_core_n`` and ``rst_mgmt_n``. The modes are ``func`` and
``shift``. In ``shift`` both clocks run at 10 ns with ``scan_en`` high.


Lookups
=======

Slots
-----

A two-bit slot counter in ``clk_core`` counts 0, 1, 2, 3 and wraps. Pipe N owns the
cycles in which the counter equals N. The registered output ``pipeN_slot`` is high in the
cycle before the slot, so the pipe's forwarding stage can register it and drive its
request in the slot itself. A request in any other cycle is dropped and counted. Since
exactly one pipe owns each cycle, at most one lookup enters the block per cycle. The
exact acceptance rule is in the interface specification, section Slots and acceptance.

Pipeline
--------

A lookup passes one register per stage. Every route through the ring takes the same
number of stages, because requests and answers that travel fewer than two hops wait in
delay registers.

.. list-table::
   :header-rows: 1
   :widths: 8 80 12

   * - Stage
     - Register loaded at the end of the cycle
     - Level
   * - 0
     - pipe port registers in the edge strip (valid, index)
     - top
   * - 1
     - home station, request lane A out with its route, or local delay 1
     - shard
   * - 2
     - first hop, into the target's one-hop delay, the intermediate's lane B out of Y, or
       local delay 2
     - shard
   * - 3
     - target alignment
     - shard
   * - 4
     - address latched by the one selected memory, or the held row chosen
     - shard
   * - 5
     - answer out of the target station, after the vote, copy select and memory select
     - shard
   * - 6
     - first hop back, into the home's one-hop delay, the intermediate's lane B out of X,
       or local delay 2
     - shard
   * - 7
     - source alignment, answer to the top
     - shard
   * - 8
     - answers merged, interface memory address latched, entry registered
     - top
   * - 9
     - parity checks, miss, header assembly
     - top
   * - 10
     - pipe output registers in the edge strip
     - top

The top computes the route between stage 0 and stage 1 from the home shard and the two
shard bits of the index. A request present at the pins in cycle c is taken into stage 0 at
the end of cycle c, and stage k is loaded at the end of cycle c + k. The output registers
are loaded at the end of cycle c + 10, so the response is seen at the pins in cycle c + 11.
This gives the latency L = 11, within the 14 that the requirements allow.

The longest stage is stage 9, where the interface memory's read data goes through the
parity check and into the header. It was estimated at about 730 ps of the 943 ps at the
slow corner with derates. Both memory models have a typical view only (read access 218 ps,
address setup 50 ps), so every timing figure that involves a memory is an estimate until
it is timed on the layout with the sign-off derate for such views.

Two stages can be added if placed timing shows the need:

* a register beside each memory pair after stage 4. It shortens the read path from the
  farthest memory at the outer edge to the station at the inner corner, up to about 250 um
  of wire (estimate). It costs 128 flops for each pair, 512 in a shard and 2,048 in the
  block. It also changes the command rule, because a command's read data must then bypass
  the pair register, or a command must wait for a cycle in which no lookup reads either
  memory of the pair.
* a register after the interface memory read, which splits stage 9. It costs about 120
  flops at the top, for the 64-bit interface row and the neighbor fields carried beside it
  (estimate).

Each one adds a cycle to every lookup, not only to the slow path, because the latency is
the same for every pipe and shard. With both, L = 13. We fix L when the first placed
netlist meets timing, and the ``PARAMS`` register reports it.

Formats
-------

The 13-bit index is split into shard ``[12:11]``, row ``[10:3]`` and memory ``[2:0]``. We
put the memory in the low bits so that consecutive indices fall in different memories. A
small or densely packed table then spreads its lookups over all eight memories of a shard,
which leaves most cycles of every memory free for table commands. For example, index
0x1A2B is shard 3, row 0x45, memory 3.

A neighbor entry has 61 bits.

==========  ========  =====================================================
Field       Bits      Meaning
==========  ========  =====================================================
dmac        [60:13]   destination MAC
egress      [12:3]    egress L3 interface, index into the interface table
DEI         [2]       drop eligible bit of the tag
untagged    [1]       send this neighbor without a tag
valid       [0]       entry in use
==========  ========  =====================================================

A row of a shard memory holds two copies of the entry and the active-copy bit.

==========  ===========  ========================================================
Field       Bits         Meaning
==========  ===========  ========================================================
copy 0      [61:0]       entry 0 in [60:0], its parity in [61]
copy 1      [123:62]     entry 1 in [122:62], its parity in [123]
active      [126:124]    number of the active copy, stored three times
            [127]        always 0
==========  ===========  ========================================================

A parity bit is the XOR of the 61 entry bits, so a copy of 62 bits has even parity. A
lookup takes the majority of the three active bits and returns that copy. If the three
bits disagree, the lookup still returns the majority copy as a normal hit and counts a
neighbor error. With a single active bit, one flipped bit would quietly serve the other
copy, whose parity is good. A row of zeros has good parity and two entries that are not
valid, so a lookup of a cleared row misses.

The 10-bit egress index is split into interface memory ``[1:0]`` and row ``[9:2]``, for the
same reason as the neighbor index. An interface row has 64 bits.

==========  ========  ============================================
Field       Bits      Meaning
==========  ========  ============================================
smac        [47:0]    source MAC
vlan        [59:48]   VLAN ID
tagmode     [61:60]   tag mode, see below
parity      [62]      XOR of bits [61:0]
            [63]      always 0
==========  ========  ============================================

=======  ============  ====================================
Mode     Tag           Contents
=======  ============  ====================================
0        untagged      no tag
1        C-tag         TPID 0x8100, VID from the row
2        S-tag         TPID 0x88A8, VID from the row
3        priority tag  TPID 0x8100, VID 0
=======  ============  ====================================

The header is the destination MAC in ``[127:80]``, the source MAC in ``[79:32]`` and the
802.1Q tag in ``[31:0]``. The tag is TPID ``[31:16]``, PCP ``[15:13]`` (always 0), DEI
``[12]`` from the entry and VID ``[11:0]``. The whole tag is zero when the tag mode is 0 or
the entry's untagged flag is set.

A lookup misses when the selected entry is not valid, when the selected copy's parity
fails, or when the interface row's parity fails. The interface table is read only for a
valid entry with good parity, so an invalid entry costs no interface read. On a miss the
header is all zero.

As an example, take a neighbor with destination MAC 00:11:22:33:44:55, egress 5, DEI 1,
tagged and valid. Its entry is 0x0002_2446_688A_A02D (61 bits), which has an even number
of ones, so its parity bit is 0. Egress 5 is interface memory 1, row 1. If that row holds
source MAC 02:00:00:00:00:05, VLAN 100 and tag mode 1, the header is
0x0011_2233_4455_0200_0000_0005_8100_1064.

Ring
----

The ring order is 0, 1, 2, 3. Every station has two ring ports, X and Y, and the four
instances are oriented so that the ports face these neighbors:

========  ===========  ===========
Shard     X faces      Y faces
========  ===========  ===========
0         3            1
1         2            0
2         1            3
3         0            2
========  ===========  ===========

A local request stays in its home station. A one-hop request leaves by the port that faces
the target. A two-hop request always leaves by X, and the intermediate station forwards it
out of its Y. Answers retrace the request's path. Every hop takes one cycle, register to
register.

Each link direction has a lane A, which carries a packet's first hop, and a lane B, which
carries a forwarded packet. Because two-hop requests always go X then Y, a request lane B
is needed only on Y, and an answer lane B only on X. The flag ``last`` tells the receiving
station that it is the packet's destination (target for a request, home for an answer).

=============  ===================  ==============================================  =====
Lane           Ports                Fields                                          Bits
=============  ===================  ==============================================  =====
request A      X and Y, in and out  valid, last, index ``[10:0]``                   13
request B      Y, in and out        valid, index ``[10:0]``                         12
answer A       X and Y, in and out  valid, last, copy ``[61:0]``, vote error        65
answer B       X, in and out        valid, copy ``[61:0]``, vote error              64
=============  ===================  ==============================================  =====

The twelve routes between different shards follow.

====  ======  ====  ============  ====================  =====================================
Home  Target  Out   Intermediate  Arrives at target on  Answer path
====  ======  ====  ============  ====================  =====================================
0     1       Y                   Y, lane A             1.Y lane A to 0.Y
0     2       X     3             Y, lane B             2.Y lane A to 3.Y, 3.X lane B to 0.X
0     3       X                   X, lane A             3.X lane A to 0.X
1     0       Y                   Y, lane A             0.Y lane A to 1.Y
1     2       X                   X, lane A             2.X lane A to 1.X
1     3       X     2             Y, lane B             3.Y lane A to 2.Y, 2.X lane B to 1.X
2     0       X     1             Y, lane B             0.Y lane A to 1.Y, 1.X lane B to 2.X
2     1       X                   X, lane A             1.X lane A to 2.X
2     3       Y                   Y, lane A             3.Y lane A to 2.Y
3     0       X                   X, lane A             0.X lane A to 3.X
3     1       X     0             Y, lane B             1.Y lane A to 0.Y, 0.X lane B to 3.X
3     2       Y                   Y, lane A             2.Y lane A to 3.Y
====  ======  ====  ============  ====================  =====================================

A two-hop request reaches the intermediate on its X lane A with ``last`` low. The target
of a two-hop request sends its answer on lane A of the port it came in by, with ``last``
low, and the intermediate forwards it on answer lane B out of its X. A one-hop answer goes
back on lane A with ``last`` high. For example, pipe 0 reading an entry in shard 2 sends
its request out of 0.X in stage 1. Shard 3 forwards it out of 3.Y in stage 2, and shard 2
takes it into its target alignment register in stage 3.

Every request reaches its target alignment register at the end of stage 3, whatever its
route, and the block accepts at most one request per cycle, because one pipe owns each
cycle. Two requests accepted in different cycles therefore reach alignment in
different cycles, so at most one target alignment register in the whole block is valid in
any cycle. The same holds for every other stage. Each ring register belongs to exactly one
stage (request lane A out to stage 1, request lane B out to stage 2, answer lane A out to
stage 5, answer lane B out to stage 6), so no register is ever asked to hold two packets,
at most one memory of the block is read for lookups in any cycle, and the top can merge
the four answers at stage 8 with an OR. The RTL asserts that at most one target alignment
register is valid and that at most one memory is enabled for lookups in any cycle.


Table updates
=============

Software writes the tables through the management port, a four-phase handshake in
``clk_mgmt``. A bridge captures each access and carries it into ``clk_core``, where a
register block holds staging registers and a command register for each table. The port is
never held waiting for a table. A command sets ``busy`` in the status register and runs in
the background, and software polls ``busy`` before it issues the next command.

A neighbor is updated in two phases, so no lookup ever sees a half-written entry.

Write-shadow
  reads the row, replaces the copy that is not active (the inverse of the majority of the
  active bits) with the staged entry and its parity, and writes the row back. The active
  copy does not change, so lookups keep returning the old entry.

Commit
  reads the row, sets the three active bits to the copy that the command names, and
  writes the row back. Lookups switch to the new copy at that write.

Commit reads the row first because the memory has no bit mask. A commit that wrote back
the row held from the last write-shadow would, after write-shadows to indices 0x010 and
then 0x020 (two rows of memory 0), put the copies of 0x020 into the row of 0x010, with
good parity. At issue the staged
entry, the index, the operation, the copy and the error-injection bits are copied into the
command, so staging writes made while a command waits change only the next command.

As an example, say the entry at index 0x0010 is active in copy 0. Software stages the new
entry, issues write-shadow for 0x0010 (copy 1 receives it), polls until ``busy`` is low,
then issues commit 0x0010 with copy 1. Lookups return the old entry until the commit's
write and the new one afterwards. A commit back to copy 0 undoes the change.

The top sends each shard command over a bus in ``clk_core`` with a valid for the addressed
shard only, and the shard returns a done pulse with the row as it read it. An interface
write is one whole-row write, and an interface read returns the row. Command formats and
the register map are in the interface specification, section Registers.

Interface error capture
=======================

``IF_ERRORS`` counts the lookups whose interface row fails its parity, but software also
needs the row to write it again. Release 1.1 adds ``IF_CAPTURE``, which keeps the pipe and
the egress interface of the first such lookup until software clears it. The interface
specification gives the register and its outcomes (section IF_CAPTURE).

The failure is known in stage 9, where the row's parity is checked, and counted at the end of
stage 10, when the pipe's response register loads. The stage 8 register keeps the destination
MAC and flags of the entry, but its egress index goes only into the interface memory's address
latch. We therefore take the egress index from the merged answer before that latch (bits
[12:3] of the selected copy in stage 8) and carry it through two registers, loaded at the ends
of stages 8 and 9, so that it sits beside the error flag in the cycle of the count. Those registers load in every cycle and need no enable, since only
the cycle of a failure reads them. In that cycle the slot counter reads the pipe plus 2, as it
does for the response register, so the pipe needs no register of its own. The capture adds 33
registers (20 for the egress, 13 in the register block) and some 20 gates, and puts nothing on
the interface memory's read path, which stays the longest stage. ``ID`` moves to 0x4E52_5402.

Release 1.1 is built as an ECO on release 1.0's routed top, so the shard and every cell of the
top outside the change keep their place (section Release 1.1 below).


Memory access rule
------------------

Every memory is single ported. A command takes a memory cycle, for its read or its write,
only in a cycle in which no lookup enables that memory, so a command never delays a
lookup. A row is written whole in one cycle, so a lookup sees it either before or after a
write and never a mix.

Held row
--------

Each shard's target station keeps a tag (the lookup's index within the shard, and valid)
for the last lookup issued in that shard, and a register with the row that the lookup
read. A lookup whose index within the shard equals the valid tag does not enable the
memory and is answered from the held row. A command write to that memory and row clears
the tag, even when a lookup matches the tag in the same cycle, and so does the table
clear. The top keeps the same kind of tag (egress, valid) and held row for the interface
table.

The held row matters for a hot entry. Without it, a line-rate flow to one neighbor reads
the same memory in every cycle and holds every command to that memory off for as long as
the flow lasts. With it, a run of lookups to one entry reads its memory only once, and the
memory is free for commands in every following cycle of the run.

Command wait
------------

One case still makes a command wait. Lookups that alternate between two rows of one
memory, in every cycle, miss the tag each time and enable that memory in every cycle. A
command to that memory then waits until the first cycle without such a read. The same
holds for any pattern in which every cycle's lookup enables the command's memory with a
row other than the tag's. No bound on the wait is possible without delaying a lookup,
which the requirements forbid. The low-bit interleave and the skipped interface read on a
miss make the case rare, and the ``wait`` field of the status register shows how long the
current command has been outstanding.


Special cases
=============

Clearing
--------

After a core reset every row of every memory in both tables is written to zero. All 36
memories are written at once, one row per cycle, so the clear takes 256 cycles. Each shard
then raises ``clear_done``, and the top raises its own status bit once all four shards and
the interface table are done. Slot strobes start only then, so no lookup is ever taken
during the clear, and table commands are sent only after it. A request during the clear is
dropped and counted. The clear is the one time when every memory is active in every cycle,
which is what the power grid is sized for anyway.

Resets
------

Both reset pins are active low and asynchronous. Each is synchronized into its own clock
by two flops and then acts synchronously, so every flop can be a scan flop. Clock gates are
open while their domain is in reset, so every gated register is cleared. While a domain is
in reset its ports accept nothing. No slot strobe is given, and ``mgmt_ack`` does not rise
for an access that has not yet been performed.

A core reset alone clears every core register except the read data hold register of the
management bridge, and ends every lookup in flight without a response. The response
outputs go to zero and the slot strobes stop. After the reset both tables are cleared (256
cycles), the status bit ``core_reset_seen`` is set, and slots start again. The management
side of the bridge is not touched. An access that the core has not yet performed waits and
is performed after the reset, on the reset state. The core's acknowledge is cleared by the
reset only once the request has fallen, so an access that was performed before the reset
is never performed again, and every access is performed exactly once. The write of 1 to
``core_reset_seen`` of a write that is pending when ``rst_core_n`` rises is ignored, and
that of a write that the bridge takes less than 4 ns after the rise (less than one
``clk_mgmt`` cycle) may be ignored too. The bridge's request level and the reset's release
each pass two flops, and either first flop may resolve a cycle late, so the register block
treats every write performed in the first three cycles after the reset as pending too. The
interface specification, section Where requests meet, gives the outcome for each phase of
a transfer.

A management reset alone clears the bridge's ``clk_mgmt`` side (its state, its request
level, ``mgmt_ack`` and the captured read data) but not the captured address, data and
write bit. Lookups, commands, counters and ``core_reset_seen`` go on as before. The core
sees the request level fall and drops its acknowledge, and the bridge takes no new access
until the synchronized acknowledge is low. An access in progress is performed once or not
at all, and software gets no acknowledge for it.

The minimum lengths hold with both clocks running.

``rst_mgmt_n`` low for at least 4 ``clk_mgmt`` cycles
  The pin must be low across two clock edges to be caught by the synchronizer, whose first
  flop may go metastable at the first edge. The synchronized reset then stays low for at
  least two more cycles. In the first the bridge state is cleared, and over both the
  acknowledge synchronizer, which has no reset, fills with the true level of the core's
  acknowledge. That adds up to 4 cycles.

``rst_core_n`` low for at least 32 ``clk_core`` cycles and 4 ``clk_mgmt`` cycles
  The core needs two or three cycles for its synchronizer and one cycle in which every
  register clears. Were a stage cleared only by its valid bit flushing through, the full
  depth of 11 stages would come on top, 14 cycles in all. We fix 32 cycles, more than
  twice that, so the bound holds however a stage is cleared. The handshake needs the
  ``clk_mgmt`` part. When the reset lands while the core's acknowledge is crossing to
  ``clk_mgmt``, the management side may still catch it and capture the read data. That
  takes two synchronizer edges, one capture edge and one edge for the unknown phase
  between the clocks, so 4 ``clk_mgmt`` cycles. The read data hold register has no reset,
  and the core reloads it only after its reset ends, so the captured data are those of the
  access performed before the reset. At the functional clocks 32 ``clk_core`` cycles are
  30.2 ns, longer than the 20 ns of 4 ``clk_mgmt`` cycles, so the ``clk_core`` part
  governs there. In ``shift`` both clocks run at 10 ns and the ``clk_core`` part governs
  too.

Both resets together, each at its minimum length and from any start state, leave the
bridge idle with ``mgmt_ack`` and ``mgmt_rdata`` low, no access pending, both tables
cleared and ``core_reset_seen`` set. An access in progress was performed once before the
resets or not at all. If ``rst_mgmt_n`` ends first, an access taken after it is
acknowledged only after the core reset and its performance.

In ``scan_mode`` the reset synchronizers are bypassed and the reset pins act directly, so
the tester controls reset.

Clock-domain crossing
---------------------

The management bridge is the only crossing. It passes an access from ``clk_mgmt`` to
``clk_core`` and the reply back with two levels, a request and an acknowledge, each
through a two-flop synchronizer (the ``nrt_sync`` wrapper). The data cross as held
registers that the synchronized level qualifies.

* The bridge captures address, write bit and data in ``clk_mgmt`` registers when it takes
  an access, then raises the request level. These registers have no reset and change only
  when the bridge takes the next access, which it does only after the core's acknowledge
  has fallen, so they are stable whenever the core uses them.
* The core performs the access when it sees the synchronized request rise, loads the read
  data hold register (the register's value for a read, zero for a write) and raises its
  acknowledge. The hold register has no reset, is not behind a clock gate that a reset
  opens, and changes only on its own load enable.
* The management side synchronizes the acknowledge, captures the hold register into a
  ``clk_mgmt`` register and raises ``mgmt_ack``. The hold register has then been stable
  for at least two ``clk_mgmt`` edges.
* When ``mgmt_req`` falls the bridge lowers its request level, the core lowers its
  acknowledge, and once the synchronized acknowledge is low the bridge lowers ``mgmt_ack``.

We bound each crossing data path by a maximum delay of one ``clk_core`` period, which is
less than the two synchronizer stages that its qualifying level passes, and cut its hold
check. The flag ``core_reset_seen`` lives in ``clk_core``, so a management reset cannot
lose it, and it is read through the bridge like any other register.


Sizing
======

The sizing parameter is the number of entries per shard, ``ENTRIES_PER_SHARD``. The
requirements accept 1,024 to 2,048, and we chose 2,048. With 256 rows per memory that is
eight 256x128 memories per shard, 32 in the block, and 8,192 neighbors in all.

At 2,048 every 13-bit index is in range (four shards of 2,048 make 2^13), and every
10-bit egress index is in range (four memories of 256 rows make 2^10). No index error can
therefore occur. Capacity follows the parameter, and throughput does not.

At 1,024 the memory field becomes ``[1:0]`` and the row ``[9:2]``, and an index with bit 10
set is beyond the table. The shard ignores that bit, except in its held-row tag, so the
top deals with it in two places, both generated only when the parameter is below 2,048:

* The register block compares the index of every ``NB_COMMAND`` write with the table
  size. A command beyond the table is not issued, so it reaches no shard, and it sets the
  sticky ``index_error`` bit of the status register.
* A lookup beyond the table still goes through the ring and reads the memory of its low
  index bits. The top carries a one-bit flag beside it in a shift register of seven flops,
  from stage 1 to stage 7, and at the merge it replaces the shard's answer with a zero
  row. The lookup then misses like a cleared row, at the same
  latency and without an error count.

That adds eight flops to the top. At 2,048 the elaborated design has neither part, and
bit 3 of the status register reads 0. The package takes the size from the define
``NRT_ENTRIES_PER_SHARD`` when one is given, which the simulation runs of the 1,024 build
and every step of the 4K derivative do (section Release 1.4).


Floorplan
=========

The four shards form a two by two array. A horizontal spine of top logic runs between the
north and south pairs, from the west strip to the east strip, and a plain channel
separates the two shards of each pair.

.. code-block:: text

    north edge: clk_mgmt, management and scan pins
    +----+--------------------------+---+--------------------------+----+
    |    | u_shard0 (R0)            |   |            u_shard3 (MY) |    |
    | p0 |  memory pairs            | c |            memory pairs  | p3 |
    |    |  logic band     station  | h |  station     logic band  |    |
    |    +--------------------------+---+--------------------------+    |
    |    |  spine: interface memories, header assembly, management |    |
    |    +--------------------------+---+--------------------------+    |
    |    |  logic band     station  | c |  station     logic band  |    |
    | p1 |  memory pairs            | h |            memory pairs  | p2 |
    |    | u_shard1 (MX)            |   |          u_shard2 (R180) |    |
    +----+--------------------------+---+--------------------------+----+
    south edge: clk_core and rst_core_n at the center

Outlines
--------

Every outline is a multiple of 8.64 um. That is the least common multiple of the row
height (0.27 um), the placement site (0.054 um) and the pitch of every routing layer from
M1 to M9 (0.036 to 0.08 um), so an outline edge falls on the grid of every layer in every
orientation, and the mirrored copies keep their pins on the top's tracks once they are moved
by half a track (section Placement and links).

=================================  ========================  ==============================
Region                             Size (um)                 Grid units of 8.64 um
=================================  ========================  ==============================
die                                406.08 x 293.76           47 x 34
shard                              190.08 x 120.96           22 x 14
west and east strips               8.64 x 293.76             1 x 34
channel between a pair             8.64 x 120.96             1 x 14
spine                              388.80 x 51.84            45 x 6
=================================  ========================  ==============================

Across, the die is a strip, a shard, a channel, a shard and a strip, 2 x 8.64 + 2 x 190.08
+ 8.64 = 406.08 um. Down, it is a shard, the spine and a shard, 2 x 120.96 + 51.84 =
293.76 um. The aspect ratio is 406.08 / 293.76 = 1.38, inside the 1.2 to 1.6 that the
requirements allow, and the die covers 119,290 um2.

These are the built outlines. The first estimate had a shard of 190.08 x 138.24 um and a die
of 406.08 x 328.32 um (1.24:1). The first placement filled only 45.4% of that shard, so its
height came down by two grid units to 120.96 um, where the shard placed at 51.8% (run record
Shard placement and outline). The top was then placed around the placed shard's abstract,
whose size sets the die (run record Top placement). The Makefile sets the shard's outline
(``SHARD_WIDTH`` and ``SHARD_HEIGHT``).

The shard is sized from its memories and the utilization target. A 256x128 memory is
16.72 x 84.0 um with its signal pins on the west edge on M4, read data at the lower end.
The eight memories stand in four mirrored pairs along the shard's outer edge, flush with
the north and west edges, the two memories of a pair facing a shared pin channel. The first
estimate took 12.5 um for the channel. Two memories that abut break the M4 spacing rule, so the pairs
stand 0.272 um apart and the channels take the rest of the width, 13.808 um each (run record
Shard routing). A pair is then 2 x 16.72 + 13.808 = 47.248 um wide, and the four pairs with
their gaps take 189.808 um of the 190.08 um. A channel offers about 670 vertical tracks on M3
and M5 for the roughly 400 nets of a pair (estimate). Below the memories a logic band of
120.96 - 84.0 = 36.96 um runs along the spine side, and the station sits at the inner
corner, next to the ring pins. All memories of a shard share one write data bus, so the hold
delay that the memories need is added once for each bit rather than once for each memory.

The memories fill 8 x 16.72 x 84.0 = 11,236 um2, 48.9% of the shard's 22,992 um2 (43% of
the first estimate's 26,277 um2). Utilization counts cells, taps and memories over the
outline, as the floorplan check does. The placed shard fills 51.8%, with 674 um2 of cells and
taps, and the routed shard 52.8%, with 904 um2, since routing adds hold buffers and
repeaters. The floorplan check holds the placed shard between 48 and 52%.

The interface memories are 16.72 x 42.0 um. They stand in the spine in two mirrored pairs
at the center, with the header assembly beside them, and the spine's 51.84 um leave
9.84 um of rows above and below them. The strips are one grid unit wide. A strip holds the
port registers of two pipes, about 300 flops (estimate), which fill a small part of its
2,538 um2. The width is set by the grid, not by the contents.

The channel between the shards of a pair is 8.64 um, below the 12 um that the requirements
allow for a plain channel, and 8.66 um as placed, because the mirrored copies move 0.024 um
(section Placement and links). The spine holds logic and memories and is not a plain channel.

Placement and links
-------------------

All four instances use the same abstract. In the abstract, which is ``u_shard0`` in
orientation R0, the ring X pins are on the east side and the ring Y pins, the home request
and answer, the command bus, clock, reset and scan pins are on the south side, all near
the south-east corner where the station sits.

==========  ===========  ===================  ===============  ========  =========
Instance    Orientation  Lower left (um)      Station corner   X side    Y side
==========  ===========  ===================  ===============  ========  =========
u_shard0    R0           (8.64, 172.80)       south-east       east      south
u_shard1    MX           (8.64, 0.024)        north-east       east      north
u_shard2    R180         (207.384, 0.024)     north-west       west      north
u_shard3    MY           (207.384, 172.80)    south-west       west      south
==========  ===========  ===================  ===============  ========  =========

Every station therefore faces the die center. The links are 0.Y to 1.Y and 2.Y to 3.Y,
which cross the spine (51.84 um), and 1.X to 2.X and 3.X to 0.X, which cross a channel
(8.64 um). Because the ring is folded into the two by two array, the wrap link from shard
3 to shard 0 is as short as any other link.

The shard's pins lie on its own M4 and M5 tracks, which start 0.012 um in from its edges at
a pitch of 0.048 um. In a mirrored copy a pin would land half a pitch off the top's tracks,
so each copy that is flipped about an axis is placed 0.024 um farther along that axis.

A mirror maps an output pin onto the position of the same output pin in the facing shard,
not onto its input. We therefore place each output bit of a lane next to the matching
input bit, so that every link is a straight wire with a jog of one or two tracks. The
abstract has 758 pins, 284 on the east side (the X lanes) and 474 on the south side.
They start 1.2 um from the corner, two tracks apart on M4 (east) and three on M5 (south),
so they take about 28 um and 69 um of edge next to the corner.

The top routes over a partition only on M7, which is vertical, so every east-west top
signal runs in the spine. The pipe request links run from the strips along the spine to
the home shard's pins near the center, about 200 um (estimate), and the header buses run from the center back out to the strips. The
management and scan wires come down the north channel from the north pins, and the clock
and reset come up the south channel.

The top's pins are placed as the requirements ask. Pipe 0 is on the west edge beside
``u_shard0``, pipe 1 on the west edge beside ``u_shard1``, pipe 2 on the east edge beside
``u_shard2`` and pipe 3 on the east edge beside ``u_shard3``, each in the pin order that is
handed off with the block. The management port and the scan pins are on the north edge,
and ``clk_core`` and ``rst_core_n`` at the south center.


Clocking
========

``clk_core`` enters at the south center and rises up the south channel to the die center,
where the four shard clock pins lie at the inner corners. From there, branches serve the
spine registers and the interface memories, and two trunks run along the spine to the west
and east strips. Each shard has its own tree from its clock pin. The top's tree takes the
shard's insertion delay from the shard's timing view and drives the shard clock pins
early by that amount, so that the shard's registers and the top's registers see about the
same clock arrival. The clock report gives the insertion delay at the pipe port
registers.

``clk_mgmt`` enters with the management port at the north and runs down the north channel
to the management logic in the spine. It clocks only the bridge's management side.

Clock gates are the ``nrt_clock_gate`` wrapper around the library's integrated clock gate.
Each gate passes the clock whenever ``scan_en`` is high or its domain is in reset. The
registers that must keep their value through a reset, the read data hold register and the
bridge's captured access, are not behind such a gate.

Port budgets
------------

A port budget is the part of the cycle spent outside the block. Every budget counts from
the mean clock arrival at the registers behind the ports, as sign-off measures it. The
block's Liberty timing model carries the insertion delay to the pipe port registers, so
the chip clocks its forwarding stages against the model, and the 615 ps are measured from
where our registers are actually clocked.

The pipe ports have 615 ps outside in each direction, 65% of the period, because the
forwarding stages use the header in the same cycle. That leaves 943 - 615 = 328 ps inside,
or 300 ps after the 28 ps setup uncertainty, for the input buffer and the wire to the port
register, or for the register's clock-to-output and the wire to the pin. This is why the
port registers stand in the edge strips right behind their pins, and why the slot strobe
is a register there too.

The management port has 2.0 ns outside in each direction out of 5 ns, which leaves about
3 ns for the wire of some 140 um from the north pins to the bridge in the spine. The scan
ports have 50% of the 10 ns shift period outside.

A shard's pins have budgets of their own. They must hold in all four positions, so each
group is set for its worst context in the floorplan. Every shard pin is one register away
from the station or the memories' command logic, near the inner corner. The table splits
the 915 ps that remain after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 52

   * - Pins
     - Outside (ps)
     - Inside (ps)
     - Worst context outside
   * - ring lanes, in and out
     - 566
     - 349
     - the neighbor's 349 ps and a crossing of 217 ps over a channel (8.64 um) or the
       spine (51.84 um)
   * - home request in
     - 613
     - 302
     - the top's port register in the edge strip, the route decode and up to about
       200 um of wire along the spine
   * - home answer out
     - 472
     - 443
     - the top's merge and the interface memory address, about 40 um from the pins
   * - command bus in, command result and ``clear_done`` out
     - 472
     - 443
     - the management logic in the spine, up to about 150 um away
   * - ``rst_core_n`` and ``scan_en`` in
     - 283
     - 632
     - the top's reset synchronizer and test controls near the die center, with most of
       the cycle left for the fan-out to every register of the shard
   * - ``scan_in`` in
     - 707
     - 208
     - the top's north scan pins, whose own budget in ``func`` is already half the period,
       and up to about 300 um of the top to the inner corner
   * - ``scan_out`` out
     - 472
     - 443
     - the neighboring part of the chain at the top

A ring link is therefore 349 ps in the sending shard, 217 ps across and 349 ps in the
receiving shard, 915 ps in all. The minimum delays are 0 ps at every shard pin, so each
side fixes its own hold. In ``shift`` the shard's scan ports have half the 10 ns period
outside.


Power grid
==========

The shard uses M1 to M6. Its cells take the M1 and M2 rails of the rows, M5 straps run
over the memories and connect to their M4 power pins, and M6 straps form the shard's power
pins. The top uses M1 to M7 for signals and M8 and M9 for a mesh that is fed from bump
points on M9. The top reaches the shard's M6 straps through via stacks, and its own rows
in the spine, strips and channels are strapped up to the mesh. Each bump is given to
sign-off as a pad-sized area on the M9 straps, at a pitch of 50 um or less for each rail.

The static drop budget is 2.5% for each rail, and the two levels share it because their
drops add on the way from a bump to a shard cell. The shard gets 0.5% and the top 2.0%. At
the nominal 0.7 V that is 3.5 mV and 14.0 mV. The shard's own drop, from its M6 pins over
a short span, is estimated at about 0.2%. The top's drop across the die is the larger
share, and fed at single points on bumps 50 um apart it was estimated at about 2.9%. Fed
as areas, as above, it is expected to fit the 2.0%. Sign-off takes the requirements'
powers for the memories, 3.0 mW for each 256x128 (24 mW in a shard) and 2.0 mW for each
256x64 (8 mW at the top), all active in every cycle. These powers are estimates. In
operation only one memory reads for lookups in a cycle, so the figure is pessimistic
except during the clear.


Scan
====

The block has full scan with nine chains, so no chain mixes clocks.

========  ============  =========================================================
Chain     Clock         Flops
========  ============  =========================================================
0 and 1   ``clk_core``  a share of the top's core flops, and ``u_shard0``'s two chains
2 and 3   ``clk_core``  a share of the top's core flops, and ``u_shard1``'s two chains
4 and 5   ``clk_core``  a share of the top's core flops, and ``u_shard2``'s two chains
6 and 7   ``clk_core``  a share of the top's core flops, and ``u_shard3``'s two chains
8         ``clk_mgmt``  the bridge's management side
========  ============  =========================================================

Chain k enters at ``scan_in[k]`` and leaves at ``scan_out[k]``. Inside shard s, chain k
uses the shard's ``scan_in[k - 2s]`` and ``scan_out[k - 2s]``. The chains are stitched by
location after the first global placement, so the RTL ties the scan outputs to zero.

Full scan covers every flop that holds state. The 32 spare flops of release 1.1 hold none
(clock and inputs tied low, no load), so no chain passes through them, and the scan check
holds them off every chain by their names.

``scan_en`` selects shift and opens every clock gate. ``scan_mode`` bypasses the reset
synchronizers, so the reset pins act directly, and holds every memory chip enable low, so
shifting never writes a memory. The memories are outside the chains. Both clocks run at
10 ns in ``shift``.


Release 1.1
===========

Release 1.1 changes the top only, as an ECO on release 1.0's routed database. The RTL and
testbench changes stand as patches beside the released sources, which stay as they are, so
that the build still makes release 1.0's layouts first. The patched RTL is synthesized again,
and the ECO copies into the routed top the cones of the registers that differ (the new ones
and the read data register's bits 0 to 9, 16, 17 and 31), cut where the routed netlist
already has the same signal. The new cells are placed in free sites beside the cells they
connect to, every other cell is held in place, the new registers join the nearest leaf of
the ungated ``clk_core`` tree (the RTL clocks them without a gate) and one of the ``clk_core``
chains 0 to 7 beside them, and only the changed nets are routed again. The ECO has no hold
repair of its own: sign-off's hold at SS and FF and flat timing cover the new paths, and none
missed (the closest, a new scan link, kept 18 ps at FF).

Release 1.0 had no spare cells, so release 1.1 changes every layer. It also places spare
cells, so that a later change of a small kind can be made in metal only. The scan flop
(``SDFHx1``) has only an inverted output and no reset, so each bit of a register field needs
its flop and about three gates: a load and clear multiplexer (an ``AO22``), the inverted hold
value and a term of the read-back multiplexer. The address decode adds about four gates. A
two-bit field therefore needs two flops and about ten gates, and a changed rule in header
assembly needs a few gates on the tag or miss logic and perhaps a flop to align it. We size one
group for one such change: four scan flops and twelve gates (two each of ``INVx2``,
``NAND2x1``, ``NOR2x1``, ``AO22x1`` and ``OAI21x1``, one ``XOR2x1``, and a ``BUFx4`` for a
longer wire), with a tie cell for their inputs. Two groups sit beside the register block and
two beside header assembly on the spine, so each place can take two such changes, or together
a four-bit field (four flops and about sixteen gates, some ``AO22`` built from ``NAND2`` pairs),
and one group sits in each of the four edge strips, for a fix at a pipe port. That makes 8 groups
and 136 cells, 128 spare and 8 ties. A change of the size of release 1.1 itself (33 flops)
would not fit, and would again be an all-layer ECO.

Every spare input is tied low and the spares are marked ``dont_touch``, so repair leaves them
alone. The spare flops' clock pins are tied too, so they are no sinks of the tree and do not
change its balance, and no scan chain passes through them.


Release 1.2
===========

``IF_CAPTURE`` keeps only the first failing lookup after a clear. When software finds it
valid, the register does not tell whether that lookup was the only failure or whether more
lookups failed behind it and were dropped, of the same interface row or of others, and so
whether rewriting the captured row is enough or the table must be read back row by row.
Release 1.2 adds ``IF_CAPTURE.overrun`` (bit 30) for this. A failing lookup that finds
``valid`` already 1 sets it, and the write of 1 to ``valid`` clears both. With ``overrun``
0 the captured lookup is the only failure since the clear took effect, and with
``overrun`` 1 at least one more was lost. The bit does not count the lost ones, which
``IF_ERRORS`` still does. ``ID`` moves to 0x4E52_5403. The interface specification
gives the bit and its outcomes against a clear, a counter clear, a read and each reset
(section IF_CAPTURE and Where requests meet).

Release 1.2 is made in metal only on release 1.1's routed top. Every cell of release 1.1,
fill and spares included, keeps its master and its place, and only wires and vias change.
The patched RTL is synthesized again, and the ECO compares the routed netlist with it
register by register, as release 1.1 did. Three endpoints change: the new register's input
and the read data register's bits 0 and 30. Where the routed top already drives an endpoint,
only the difference is added: a product of at most four existing nets, proved equal to the
change and taken as few gates behind a register as possible, joined to the old net. Bit 0's
old last gate lay 37 um beyond the read data register, on the far side from the spares, so
that gate is made again on the spares. Its old copy then drives nothing, and its inputs move
to a spare group's tie net, which makes it a spare and takes its 70 um of wire off the read
path. The patch is then synthesized with every cell but the spare kinds barred: twelve gates
(four ``INVx2``, three ``NAND2x1``, one ``NOR2x1`` and four ``OAI21x1``) and one ``SDFHx1``. Each takes the nearest free spare of its kind to the cells on its nets, from the
two groups beside the register block, and the register's clock, scan enable and scan input
move to the nearest ungated ``clk_core`` leaf, enable leaf and chain link, as for release
1.1's registers.

The router takes up only the nets that the change touches, 31 of them, and every other net
is held as it is. The new wires run on M2 to M4, with M1 for the cells' pins: the spares lie
within about 40 um of the cells they connect to, which three layers reach without crowding.
The router routes a touched net again whole, so the old segments of such nets on M5 to M7
are removed, as is the wire of bit 0's old last gate. Those layers and their vias change
too, with no new shape above M4. Letting a touched net take again the upper layers that its
old wire reached was tried and made the read path 12 ps slower, so every touched net keeps to
M2 to M4. M8, M9 and the vias up to them
do not, and no layer below M1 changes. A larger change than two groups of spares can take
would be an all-layer ECO again.


Release 1.3: the 1.15 GHz speed grade
=====================================

Release 1.3 adds a faster speed grade of the block: release 1.2's function, one lookup per
cycle at ``clk_core`` 870 ps (1.149 G lookups/s). The grade is built beside the 1.06 GHz block
from the same sources, release 1.0's RTL with the patches of releases 1.1 and 1.2, through its
own synthesis, scan, floorplan, grid, placement, clock tree, routing and ECO stages, and is
signed off as two levels of its own, ``nrt_shard_1150`` and ``nrt_top_1150`` (the modules are
still ``nrt_shard`` and ``nrt_top``). ``make NRT_GRADE=1150`` runs the same rules and scripts
as the base with the grade's settings (``flow/grade_1150.mk``) into ``build/g1150``. The
1.06 GHz block and its releases are built and signed off as before, and rebuild the same
databases.

The grade drops into the 1.06 GHz block's place on the chip, so everything that the chip sees
apart from timing and power stays:

===================================  ====================================================
Item                                 Both grades
===================================  ====================================================
die                                  406.08 x 293.76 um, the same block LEF
shard outline                        190.08 x 120.96 um, four instances as in Placement
channels, strips, spine              8.66 um channels, 8.64 um strips, 51.84 um spine
ports and pipe pin orders            as in release 1.0, byte for byte
register map, latency                release 1.2's, 11 cycles for every pipe and shard
scan                                 the same ports, nine chains, eight in ``clk_core``
management, scan and test timing     2.0 ns, 50% of 10 ns, the same modes
uncertainty and OCV                  28 ps setup, 8 ps hold, 5%
===================================  ====================================================

Inside the outlines the shard's pin budgets, the placement, the trees, the sizing and the
repairs may change. No timing exception is added: the grade's constraints hold release 1.2's
exceptions, with the one-period crossing bounds at 870 ps.

The pipe ports keep 65% of the period outside, 565.5 ps, which leaves 304.5 ps inside, 24 ps
less than at 943 ps. A register-to-register path loses 73 ps.

Shard budgets at 870 ps
-----------------------

The shard's budgets are derived again from flat timing of the four instances in the top's
floorplan. ``make budgets-1150`` cuts the worst setup path through every shard pin of every
instance at the pin and measures the part inside the shard (from the launching register's
clock, or to the capturing register) and the part outside. Each group takes its worst
instance, so the budgets hold in R0, MX, R180 and MY. On release 1.2's layouts timed at
870 ps, a home answer spent at most 152 ps inside the shard but up to 768 ps outside it, in
the merge, the copy's parity and the interface memory's address multiplexer. The shard's
share of that path is therefore cut from 443 ps to 180 ps, and the top takes the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Pins
     - Outside (ps)
     - Inside (ps)
     - Measured on release 1.2 at 870 ps, worst instance (inside, outside)
   * - ring lanes, in and out
     - 522
     - 320
     - inputs 272 and 285, outputs 235 and 312
   * - home request in
     - 560
     - 282
     - 210 and 388
   * - home answer out
     - 662
     - 180
     - 152 and 768
   * - command bus in
     - 500
     - 342
     - 214 and 330
   * - command result and ``clear_done`` out
     - 510
     - 332
     - 311 and 490
   * - ``rst_core_n`` and ``scan_en`` in
     - 300
     - 542
     - 503 and 265
   * - ``scan_in`` in
     - 650
     - 192
     - 160 and 600
   * - ``scan_out`` out
     - 500
     - 342
     - not on a functional path

The 842 ps after uncertainty split as 320 ps in each shard and 202 ps for the crossing of a
ring link. In ``shift`` the shard keeps the 1.06 GHz block's budgets of its 10 ns period.

The shard outline holds 10,737 um2 of rows outside the memories and their halos. Release
1.2's shard cells take 799 um2 of it, and every 230 um2 of cells adds one point to the
shard's utilization (51.8% placed in release 1.2, memories included). The placer's target
density of 0.50 is reached at about 5,400 um2, so the outline leaves about 4,500 um2, some 20
points of utilization, for cells that timing adds.

Closing at 870 ps
-----------------

Flat timing of release 1.2's layouts at 870 ps missed by 54.6 ps on the home answers and by
18.6 ps at the pipe inputs (``make retime-1.2-1150``). The grade closes these by their causes,
in this order.

Clock. In the 1.06 GHz block each shard's clock-pin delay chain steps in 25 ps buffers and
brings the shard's registers to the top's mean arrival. The grade sets each instance's chain
from its own paths across the boundary on the routed top (``flow/nrt_top/shard_clock.tcl``):
an earlier shard clock gives the paths out of the shard (home answers, command results)
what it takes from the paths into it (home requests, commands, ring links). The chain moves
the worse side to 30 ps of slack where the other side can give it, and no further than
evening the two, within 60 ps of the mean and bounded by hold at FF on both sides. Its
buffers are SLVT ``BUFx2``, about 15 ps each at SS. A shard that launches early onto its
worst answer path so keeps that skew. Every shard moves its own amount, and all four keep one
abstract, since the chains are in the top's netlist.

The answer path. At the top, repair keeps 25 ps of setup in hand instead of 10, so the merge,
the parity tree and the memory address multiplexer are sized for 870 ps.

Placement and sizing. Release 1.1's spare cells are placed with the logic. The tree builder's
wire buffers on clock nets are sized to at least ``BUFx6f``, since a ``BUFx3`` in the strip of
pipe 2 took the clock slew over its limit at the typical corner.

No path needed a change of the RTL, so the grade has no patch of its own. The pipe port
registers keep the tree's balanced arrival, since the port paths closed without the skew that
sign-off's window would allow them.

Spares and scan
---------------

The grade carries release 1.1's spare kinds and counts: eight groups of four ``SDFHx1`` and
twelve gates, 128 cells. Two groups serve the register block, two header assembly and one
each edge strip. They are placed after global placement, spread over their block's region
rather than on one point: the box of the block's placed cells, shrunk by a tenth on each
side, or the strip's placement region, is cut into a grid of as many points as its groups
have cells, and the groups' cells are interleaved over it. Each spare has its own tie cell
beside it, since one tie for a spread group gave its far pins a slew of 0.37 ns.

The nine chains are stitched as in the 1.06 GHz block. Chains 0 to 7 hold 493 to 495 flops
each, within 1% of each other. Chain 8 holds the 87 ``clk_mgmt`` flops alone, since no chain
mixes clocks.

The bench runs the grade at 870 ps through its own period setting (``+period_ns=0.87``), so
the workload measures exactly one lookup per cycle and gives power and IR the activity of the
faster clock.


Release 1.4: the 4K derivative
==============================

Release 1.4 adds a derivative of the block for a smaller chip: release 1.2's function with
1,024 entries per shard, 4,096 neighbors in all, and one lookup per cycle at ``clk_core``
943 ps (1.06 G lookups/s). Each shard holds four 256x128 memories, so the block holds 16 of
them and, with the four 256x64 interface memories, 20 in all. The requirements accept 1,024
to 2,048 entries per shard, and capacity follows the size while throughput does not.

The derivative is built from release 1.2's sources (release 1.0's RTL with the patches of
releases 1.1 and 1.2) with the define ``NRT_ENTRIES_PER_SHARD=1024`` in synthesis,
simulation, equivalence and sign-off's design descriptions, and with no other change of the
RTL. ``make NRT_GRADE=4k`` runs the same rules and scripts as the base with the derivative's
settings (``flow/derivative_4k.mk``) into ``build/g4k``, through its own synthesis, scan,
floorplan, grid, placement, clock tree, routing and ECO stages. It is signed off as two
levels of its own, ``nrt_shard_4k`` and ``nrt_top_4k`` (the modules are still ``nrt_shard``
and ``nrt_top``), whose limits are the 1.06 GHz block's with outline goals of their own: at
most 13,200 um2 for the shard and 76,000 um2 for the die, and an aspect between 1.2 and 1.6.
Both levels are signed off: whole sign-off runs 4 and 5 (2026-12-27, on the sources of commit
264e467) and the release run of release 1.4 on commit 6cea2d1 gave SIGNOFF PASS (``runs/g4k/04_signoff.rst``,
``runs/release_1.4.rst``). Releases 1.0 to 1.3 are built and signed off as before, and rebuild the
same databases.

What the pipes and software see stays as in release 1.2. The outline, the pin positions and
the power are the derivative's own.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 1.06 GHz block (release 1.2)
     - 4K derivative
   * - entries per shard, neighbors
     - 2,048, 8,192
     - 1,024, 4,096
   * - memories
     - eight 256x128 in each shard and four 256x64, 36 in all
     - four 256x128 in each shard and four 256x64, 20 in all
   * - index fields
     - shard ``[12:11]``, row ``[10:3]``, memory ``[2:0]``
     - shard ``[12:11]``, row ``[9:2]``, memory ``[1:0]``, bit 10 beyond the table
   * - ``PARAMS.entries``, ``index_error``, lookups beyond the table
     - 0x0800, and no index is beyond the table
     - 0x0400, with both parts of section Sizing
   * - ports, register map, latency, pipeline, ring, scan ports
     - release 1.2's, L = 11
     - the same
   * - clocks, port budgets, uncertainty, OCV
     - 943 ps and 5 ns, pipes 615 ps, management 2.0 ns, scan 50%, 28 and 8 ps, 5%
     - the same
   * - shard outline
     - 190.08 x 120.96 um, 51.8% placed
     - 129.6 x 95.04 um, 50.0% placed
   * - die
     - 406.08 x 293.76 um, 1.38:1
     - 302.4 x 241.92 um, 1.25:1
   * - strips, channels, spine
     - 8.64, 8.64 and 51.84 um
     - 17.28, 8.64 and 51.84 um
   * - pipe pins on each edge
     - release 1.0's order, from 2.16 um beside the spine, 0.432 um apart
     - the same order, spread over the whole edge from its middle, 0.816 um apart
   * - memory power (estimates)
     - 24 mW in each shard, 104 mW in the block
     - 12 mW in each shard, 56 mW in the block
   * - static drop budget
     - 0.5% shard, 2.0% top, bumps 43.2 um apart for each rail
     - the same
   * - block LEF, Liberty, pin orders
     - release 1.0's outline and positions
     - the derivative's own

Function at 1,024 entries
-------------------------

At 1,024 entries the memory field is ``[1:0]`` and the row ``[9:2]``, and an index with bit
10 set is beyond the table. Both parts of the top's range check (section Sizing) exist in the
derivative. A neighbor command beyond the table is refused, sets the sticky ``index_error``
and reaches no shard. A lookup beyond the table travels the ring as usual and is answered as
a miss at the same latency, without an error count. The two parts add eight flops to the top.
``PARAMS.entries`` reads 0x0400, and the interface specification, section Indices beyond the
table, gives every outcome. The clear still takes 256 cycles, with all 20 memories written
at once. Release 1.2's testbench runs on the 1,024-entry build, with ``test=beyond_table``
among its runs and the derivative's correction applied (``tb/nrt_tb_4k.patch``): release
1.2's ``test=hotspot`` wrote one of its indices for the 2,048-entry layout, beyond a
1,024-entry table, and the correction composes every index of that test from the memory field
and adds a check that a core reset in ``scan_mode`` leaves the memories' rows (verification
document, section The 4K derivative). At 2,048 entries the corrected bench runs release 1.2's
runs as before, line for line (``make bench-4k-correction``). The shard synthesizes to 2,329
cells with 603 registers.

Outline
-------

The derivative keeps the 1.06 GHz block's floorplan in everything but its sizes: the two by
two array around a horizontal spine, the four orientations of section Placement and links
with every station at an inner corner, ring X links across the channels and Y links across
the spine, memory pairs facing their pin channels, the interface memories and header
assembly at the spine's center, the pipe port registers in the edge strips, the management
and scan pins on the north edge, and ``clk_core`` and ``rst_core_n`` at the south center.
The sizes follow from the memories, the 52% utilization and the 1.2 to 1.6 aspect.

Utilization is counted as the floorplan check counts it: cells, taps and memories over the
outline, on the shard after detailed placement. The 1.06 GHz shard was sized there (51.8%
placed), and routing later added 230 um2 of hold buffers and repeaters (52.8% routed). The
check holds the placed shard between 48 and 52%, the range that it holds for the 1.06 GHz
block.

Four memories fill 4 x 16.72 x 84.0 = 5,618 um2. Before the first placement we took the cells
and taps at about 620 um2, a little under release 1.2's 674 um2, because the station, the
lookup with its vote, the command engine and the held row do not depend on the size, and only
the read select and the write data bus shrink. The first placement (``make NRT_GRADE=4k
place-shard``) measured 541 um2, 475 um2 in 3,311 cells and 65 um2 in 2,241 taps. To place
between 48 and 52%, the shard must therefore cover from (5,618 + 541) / 0.52 = 11,844 um2 to
(5,618 + 541) / 0.48 = 12,831 um2.

Half the 1.06 GHz shard's memories in the same arrangement do not make a usable die. Two
pairs of standing memories take 2 x 47.488 + 0.272 = 95.248 um, so with the logic band under
them, about 37 um as in the 1.06 GHz shard, the shard is 103.68 x 120.96 um. Its utilization
would be in range (49.1%), but the die is then 2 x 8.64 + 2 x 103.68 + 8.64 = 233.28 um across
and 2 x 120.96 + 51.84 = 293.76 um down, taller than wide (0.79:1), which the requirements
forbid. Strips wide enough for 1.2:1, about 68 um each, would make the die 103,554 um2, far
over the 76,000 um2 goal.

The logic band therefore stands beside the memories, on the channel side where the station
sits, and the shard becomes wide and low. Its height is the memories' 84.0 um and 11.04 um of
rows under them, 95.04 um or 11 grid units. The memory pins leave the pin channels at their
south ends, and those rows take them east to the band, below the 5.4 um that the placer keeps
clear under each channel, together with the wires of the south pins. One grid unit less would
leave 2.4 um under the memories, less than that keep-out. At 95.04 um the utilization range
asks for a width of 124.6 to 135.0 um, and one width on the grid falls in it. The table gives
it beside its neighbors, with the first placement's cells and taps in proportion to the rows:

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 8 18 8 22

   * - Shard (um)
     - Area (um2)
     - Placed utilization
     - Strips (um)
     - Die (um)
     - Aspect
     - Result
   * - 103.68 x 120.96, band under the memories
     - 12,541
     - 49.1%
     - 8.64
     - 233.28 x 293.76
     - 0.79
     - taller than wide
   * - 120.96 x 95.04
     - 11,496
     - 53.5%
     - 25.92
     - 302.40 x 241.92
     - 1.25
     - over 52%
   * - 129.60 x 95.04
     - 12,317
     - 50.0% (measured)
     - 17.28
     - 302.40 x 241.92
     - 1.25
     - chosen
   * - 138.24 x 95.04
     - 13,138
     - 46.9% (47.6% estimated before the first placement)
     - 8.64
     - 302.40 x 241.92
     - 1.25
     - under 48%

The 138.24 um shard fits the area goal (13,138 of 13,200 um2) and the die, but places under
the range. To reach 52% there, the shard would need 0.52 x 13,138 - 5,618 = 1,214 um2 of cells
and taps, 2.2 times what its function places, and we add no logic to reach a size.

Only the height must stay on the 8.64 um grid. A copy flipped about the horizontal axis (MX
and R180) puts each pin at the shard's height less its own, so the height must stay on the
grid of the rows and the horizontal layers, the 8.64 um of section Outlines. A copy flipped
about the vertical axis (MY and R180) needs the width only on the site and the pitches of the
vertical layers that the shard uses (0.054, 0.036 and 0.048 um), a step of 0.432 um. A width
on that finer grid could bring the shard nearer 52% (125.712 um would place at about 51.5%),
provided that the specification states the grid and the floorplan check holds the mirrored
pins on the top's tracks in all four orientations. At 129.6 um the shard already places at
50.0%, inside the range, so no finer step was needed. Both sides of the shard and of the die
stay on the 8.64 um grid, as the check's outline rule holds them.

Across, the die is a strip, a shard, a channel, a shard and a strip, 2 x 17.28 + 2 x 129.6 +
8.64 = 302.4 um. Down, it is a shard, the spine and a shard, 2 x 95.04 + 51.84 = 241.92 um.
The aspect is 302.4 / 241.92 = 1.25, and the die covers 73,157 um2 of its 76,000 um2 goal,
the shard 12,317 of 13,200 um2. Strips of one grid unit would make the die 285.12 um across
(1.18:1), under the 1.2 that the requirements allow, and three units would make it 319.68 um
across and 77,337 um2, over the goal, so the strips take two units. A strip holds the port
registers of two pipes and their spare groups, and only partitions have a utilization target.
The channel stays 8.64 um, the one grid width under 12 um, and the spine stays 51.84 um for
the interface memories.

=================================  ========================  ==============================
Region                             Size (um)                 Grid units of 8.64 um
=================================  ========================  ==============================
die                                302.40 x 241.92           35 x 28
shard                              129.60 x 95.04            15 x 11
west and east strips               17.28 x 241.92            2 x 28
channel between a pair             8.64 x 95.04              1 x 11
spine                              267.84 x 51.84            31 x 6
=================================  ========================  ==============================

The first placement of the shard bears the plan out. The memories stand flush with the north
and west edges in two mirrored pairs, pair 0 at x = 0 (MY) and 30.768 um (R0) and pair 1 at
47.76 um (MY) and 78.528 um (R0), with pin channels of 14.048 um, so the pairs end at
95.248 um. The logic band, 34.35 um wide, stands east of them with the station at the
south-east corner, and 11.04 um of rows run under the memories. The shard's pins keep release
1.0's sides and order: ring X on the east edge on M4, going north from the south-east corner,
and everything else on the south edge on M5, going west from it. The 474 south pins reach
from x = 128.36 um to 60.25 um, past the band and under pair 1. Placed, the shard fills 50.0%
(5,618 um2 of memories and 541 um2 of cells and taps), and its worst setup path keeps
+140.1 ps at SS with ideal clocks and the memories' typical-only view (estimate).

At the top the instances are placed as in the 1.06 GHz block, at the derivative's sizes, with
the mirrored copies moved by half a track as in section Placement and links:

==========  ===========  ===================
Instance    Orientation  Lower left (um)
==========  ===========  ===================
u_shard0    R0           (17.28, 146.88)
u_shard1    MX           (17.28, 0.024)
u_shard2    R180         (155.544, 0.024)
u_shard3    MY           (155.544, 146.88)
==========  ===========  ===================

The interface memories and header assembly stand at the spine's center, x = 151.2 um. Each
edge holds release 1.0's pipe pins in release 1.0's order on M4, spread over the whole edge:
the two pipes of an edge start half a pitch either side of its middle and run outward 0.816 um
(17 M4 tracks) apart, so that a pipe's 145 pins fill 118 um of its 120.96 um half edge. The
port registers follow their pins. Each pipe's registers stand in bands of the strip's outer
half, one band for every 16 pins, and the inverters and port buffers between them and their
pins take the inner half. The management and scan pins stay on the north edge, and
``clk_core`` and ``rst_core_n`` at the south center. The first placement of the top with the
pins 0.432 um apart beside the spine kept +48.5 ps of setup, the spread pins with the registers
left by the spine +18.1 ps, and the bands +100.5 ps (run record 4K derivative layout runs 1 to
5). The placed top measures 302.4 x 241.92 um with 8.66 um channels.

The floorplan check covers the outline on the derivative's placed shard (outline multiple,
utilization between 48 and 52%, memory pairs and orientation, pin sides) and placed top (die
aspect, channels of at most 12 um, shard orientations, pins on the top's tracks in all four
orientations), in ``make own-checks-4k``, and sign-off's goals hold the shard's and the die's
area and the die's aspect.

Timing at 943 ps
----------------

The derivative's timing limits are the 1.06 GHz block's: ``clk_core`` at 943 ps, 615 ps
outside the block on every pipe port, 28 ps of setup and 8 ps of hold uncertainty and 5% OCV,
with setup at SS and hold at SS and FF in ``func`` and ``shift``. No timing exception is added
beyond release 1.2's, and no RTL change beyond the define. SLVT stays at most 32% of the cells
at each level and over the block.

The smaller die does not shorten the two classes that were tightest in release 1.2's flat
timing (run record Flat timing by class, release 1.1 against release 1.2). Setup at func SS,
in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - Class
     - Release 1.2
     - 4K derivative, first re-timing
     - 4K derivative, final layouts
   * - top, from pipe inputs
     - +4.9
     - +20.1
     - +22.7
   * - home answer from ``u_shard0`` (R0)
     - +18.4
     - +34.4
     - +502.3

A pipe input path ends at its port register in the strip, within the 943 - 615 = 328 ps left
inside the block, whatever the size of the die. A home answer runs from the station at the
inner corner to the merge and the interface memories at the spine's center, and the inner
corners stand 4.32 um from the die's center line in both dies, so it keeps its length. What
changes is the clock. The spine trunks from the die center to the strips shrink from about
194 um to about 134 um, and the rise from the south pin to the center from about 147 um to
about 121 um, so the port registers are clocked earlier. The first re-timing, flat timing of
the first routed shard in the first routed top with the bands, therefore reports both classes
by instance before anything is tuned. It found the pipe inputs at +20.1 ps of setup at SS and
+34.1 ps of hold at FF, with six hold buffers in each input path, and every register on a port
path within 39.4 ps of the mean, inside sign-off's window of 47.2 ps (5% of the period). The
pipe input registers' clock arrival is therefore set 15 ps after the mean, one step of an SLVT
``BUFx2`` on each clock leaf net whose registers all start at a pipe input
(``TOP_PORT_INPUT_LATE``), which moves about 15 ps of setup onto those paths and takes about
9 ps of their hold at FF. The output registers keep the tree's arrival, since the pipe
outputs had +108.3 ps. On the final layouts the top's own sign-off gives the pipe inputs
+33.1 ps (+28.8 ps on the first), and flat timing +22.7 ps. Flat timing counts the pipe budgets
from the whole block's mean arrival, which the shards' registers move, and the top's sign-off from
the top's own registers. The tightest home answers are now ``u_shard3``'s at +69.5 ps. Each shard instance's clock-pin chain is set from its own paths across the
boundary, as in the 1.15 GHz grade (section Closing at 870 ps), and repair at the top keeps
25 ps of setup in hand. Flat timing by class of the final layouts at SS and FF in both modes,
in ``make own-checks-4k``, and the top's sign-off, with its port budgets and the skew at the
port registers, cover both classes.

Shard budgets
-------------

The shard's budgets must hold in R0, MX, R180 and MY, so each group is set for its worst
instance in the derivative's own floorplan. The first build places the shard with release
1.2's budgets (section Port budgets), because no context grows in the smaller die. A ring link
still crosses an 8.64 um channel or the 51.84 um spine, a home answer still runs about 40 um
to the merge, and the home requests, the command bus and the scan inputs come over shorter
wires, since the spine is 120.96 um shorter and each shard 25.92 um lower.

The derivative's own budgets are then derived from the first re-timing, as the 1.15 GHz
grade's were (section Shard budgets at 870 ps, ``make NRT_GRADE=4k budgets-4k``). The worst
setup path through every shard pin of every instance is cut at the pin, the part inside the
shard and the part outside are measured, and each group takes its worst instance, so the
budgets hold in all four positions. Only the home answer and the command outputs spent more
outside the shard than release 1.2's budgets give them. Those two groups take the measured
outside part with a few picoseconds in hand and leave the shard the rest of the 915 ps, and
every other group keeps release 1.2's budget (``constraints/nrt_shard_4k.func.sdc``):

.. list-table::
   :header-rows: 1
   :widths: 28 16 20 36

   * - Pins
     - Release 1.2, outside and inside (ps)
     - 4K derivative, outside and inside (ps)
     - Measured on the first re-timing, worst instance (inside, outside)
   * - ring lanes, in and out
     - 566, 349
     - 566, 349
     - inputs 269.4 and 275.3, outputs 161.0 and 334.4
   * - home request in
     - 613, 302
     - 613, 302
     - 175.3 and 308.0
   * - home answer out
     - 472, 443
     - 736, 179
     - 156.1 and 734.4
   * - command bus in
     - 472, 443
     - 472, 443
     - 240.6 and 436.0
   * - command result and ``clear_done`` out
     - 472, 443
     - 645, 270
     - 206.1 and 643.1
   * - ``rst_core_n`` and ``scan_en`` in
     - 283, 632
     - 283, 632
     - 493.5 and 197.7
   * - ``scan_in`` in
     - 707, 208
     - 707, 208
     - 160.5 and 697.6
   * - ``scan_out`` out
     - 472, 443
     - 472, 443
     - not on a functional path

The shard built against these budgets kept +41.0 ps of setup and +22.3 ps of hold in its own
sign-off. In ``shift`` the shard keeps the 1.06 GHz block's budgets of its 10 ns period.

Power, scan and spares
----------------------

The shard's memories take 4 x 3.0 = 12 mW in place of 24 mW, and the block's 16 x 3.0 +
4 x 2.0 = 56 mW in place of 104 mW, with every memory active in every cycle as the
requirements estimate. The drop budget stays 0.5% in the shard and 2.0% at the top for each
rail. The top's grid is the 1.06 GHz block's on the new die, fed from bumps 43.2 um apart for
each rail, given to sign-off as pad-sized areas. With less power over a shorter span the
summed drop stays well inside 2.5%: sign-off's ``ir`` gave the shard 0.31% (VDD) and 0.23%
(VSS) and the top 0.96% and 0.91%, 1.27% and 1.14% summed (``make NRT_GRADE=4k check-ir``). The
shard's drop is larger than the 1.06 GHz shard's 0.14%, since its straps feed the same memory
power over a narrower outline, and stays inside its 0.5%.

Scan has nine chains as before, two through each shard with a share of the top's core flops,
and chain 8 with the ``clk_mgmt`` flops alone. The eight ``clk_core`` chains are held within 1%
of each other: they hold 493 to 495 flops, 0.41% apart (``make NRT_GRADE=4k
check-scan-balance``). The top carries
release 1.1's spare kinds and counts, eight groups of four ``SDFHx1`` and twelve gates, placed
as in the 1.15 GHz grade and spread over each group's region (section Spares and scan).


Release 1.5: the bridge mend
============================

Software clears ``core_reset_seen`` by writing 1 to bit 2 of ``STATUS``, and a core reset sets
it again. A write that the bridge took before ``rst_core_n`` rose was sent before software
could know of the reset, so it must not clear the flag, or software would find both tables
empty with the flag at 0. The bridge marks such a write with ``access_deferred`` when its
request has been seen during the reset. Releases 1.0 to 1.4 did only that. The request level
and the reset's release each pass two flops, so a request taken less than a ``clk_core``
period before the pin rose reached ``request_seen`` only after the reset had ended, and its
write cleared the flag.

Release 1.5 holds ``core_reset_seen`` set through the first three ``clk_core`` cycles
after the core reset, with a three-flop shift register (``reset_tail``) in the register
block that the reset fills with ones. Let the pin rise between ``clk_core`` edges a - 1
and a. The reset synchronizer releases the core at edge a + 1, or at a + 2 when its first
flop resolves late, and the first edge with the core out of reset is then a + 2. A request
taken before the rise is caught by the request synchronizer's first flop at edge a and
performed at edge a + 2 at the latest. It comes one edge later when that first flop
resolves late, and one more when the request level reaches its synchronizer after the pin
reaches the reset synchronizer. That lag is the ``clk_mgmt`` tree's delay to the bridge's
request register and the register's clock-to-output, less the pin's path through its input
and hold buffers. Three cycles cover all three cases as long as the lag is less than one
``clk_core`` period. The window then ends four periods less the lag after the rise, which
must stay under the 4 ns that the interface specification gives, so that a write taken 4
ns or more after the rise is an ordinary write. The constraints bound the request's data
path to one period but not the lag itself, so the lag is a property of the layout. ``make
check-reset-lag`` measures it on each routed top with sign-off's parasitics, from the
earliest request against the latest reset to the other way round. On the three mended tops
it lies between -40.3 ps (the derivative) and 160.3 ps (the 1.06 GHz block) at the slow
and the fast corner, so the window ends at most 3.81 ns after the rise. In ``scan_mode``
the reset synchronizer is bypassed and the core leaves reset one edge earlier, so the rule
is kept in functional mode only. The interface specification states the rule in section
Where requests meet.

The mend is made in metal only on the routed top of each configuration delivered, as
release 1.2 was made on release 1.1's: release 1.2's top (``nrt_top_eco3``), the 1.15 GHz
grade's and the 4K derivative's own tops, which keep their names. The mended RTL is
synthesized again for each, and the ECO compares it with the routed netlist endpoint by
endpoint. One endpoint changes, the flag's input, and three registers are new. The flag's
input takes the old net OR'ed with ``reset_tail[2]``, and the first register's input is a
buffered net of the synchronized reset that the routed top already has. The patch is five
gates (two ``INVx2`` and three ``NAND2x1``) and three ``SDFHx1``, each on the nearest free
spare of its kind. Each new register goes into a different ``clk_core`` scan chain, before
its nearest link, so that no chain grows by more than one flop, and takes the clock leaf
of the register before it on the chain, which must be on the ungated tree. The scan path
into it then shares its whole clock path, and the path out of it is the link's old path
with one register more. The nearest leaf of a spare in the grade came through another
branch of the tree, 44 ps after the register before it, and that scan path missed hold by
5 ps. The router takes up only the touched nets: the new nets on M2 to M4, and the clock
leaves that gain a register on M2 to M7, the tree's own layers, since a leaf routed again
on M2 to M4 alone rose from under 60 to 68.7 ps of slew at TT. The ECO stops if a shard's
clock pin moves by more than 5 ps.

In the grade the top's own synthesis of the mended RTL built header assembly's cones behind
the interface row's parity check otherwise than the routed top has them, and the solver did
not end on them. Each proof of an unchanged endpoint is given 20 s, and the 117 that ran out
(96 MAC, 13 VLAN and 6 TPID bits of the header register, the miss flag and the interface
error register) are listed in the patch report, equal in the ECO's simulation of both
netlists, and left to sign-off's equivalence check of the final netlist against the
synthesized one.


Threshold voltages
==================

Cells are LVT by default. SLVT is used only where timing needs it, on at most 32% of the
cells. We hold each level to that share, so the whole block meets it too.


Size
====

The requirements estimated the cells. Synthesis and layout measured them, and the table gives
both. Synthesized cells are sign-off's ``size`` figure of each level's final whole run (shard run
10, and for the top release 1.2's run 1, 2026-12-26), which for an ECO counts the patched RTL
synthesized again. Placed cells are those of the routed layouts without taps and fill, as
``make check-slvt`` counts them on the same layouts. Release 1.0's top had 5,129 synthesized and
11,562 placed cells. Release 1.1's ECO added 182 cells and 136 spares to it and took out 114
(5,256 synthesized), and release 1.2 changed no cell.

===============  ===========  ===========  ===========  =================  ======================
Level            Estimate     Synthesized  Placed       Memories           Utilization
===============  ===========  ===========  ===========  =================  ======================
shard            18,000       2,915        6,522        8 x 256x128        51.8% placed, 52.8%
                                                                           routed, macros in
top, own logic   10,000       5,158        11,766       4 x 256x64
whole block      82,000       16,818       37,854       36
===============  ===========  ===========  ===========  =================  ======================

The 4K derivative synthesized 2,330 cells in the shard and 5,246 at the top, and placed 5,794 and
14,621, 37,797 in the block (its shard's run 3 and its top's run 4, and ``make NRT_GRADE=4k
check-slvt``), with four 256x128 memories in each shard and 20 memories in all. The shard places at
50.0% and routes at 51.7% of its 12,317 um2, memories included. Against release 1.2 the shard has
728 fewer placed cells, since it has half the memories to feed and hold-buffer, and the top has
2,855 more, most of them repair buffers on the pipe wires that now run the length of each strip.

The 1.15 GHz grade synthesized 2,897 cells in the shard and 5,306 at the top, and placed 6,967 and
12,273, 40,141 in the block (sign-off run 1 of each of its levels, and ``make check-slvt``). Against
release 1.2 that is 445 more placed cells in the shard and 507 more at the top, where the grade's
128 spares have a tie cell each (release 1.2's eight groups had one tie each). The shard's
utilization went from 52.8% to 52.9% routed.

The function is complete at 2,048 entries per shard, the largest size that the requirements
allow, and still comes to less than half the estimate. The top's synthesis times the paths into the
shards by the shard's view, so its count moves a little with the shard's layout (5,084 cells
against an earlier shard layout). The table lives in the memories, so the
size does not add logic: a shard's logic is its ring station, the lookup with its vote over three
copies, the command engine and the held row, about 600 registers, and the top's is the pipe
ports, the header assembly, the interface table's logic, the register block and the bridge,
about 1,600 registers. Layout more than doubles the synthesized count with hold buffers (into the
memories, which need about 50 ps at every corner, and on the scan paths), repeaters and the clock
trees. Nothing was added to reach the estimate.
