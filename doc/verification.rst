=========================
Ucluelet-NRT verification
=========================

Ucluelet-NRT is verified at its pins. One self-checking testbench drives the four pipe
ports, the management port and both resets of ``nrt_top`` and compares every output with
a reference model written from the Ucluelet-NRT specification and the interface
specification. The bench never looks inside the design, so the same runs check the RTL,
the synthesized and the final netlists, and the shard partition, whose mutants are placed
in ``u_shard0`` of the top. Two own checks cover what a functional run cannot see, the
four-state behaviour after each reset and the scan chains.


Reference model
===============

The model (``model/nrt_model_pkg.sv``) holds both tables, the registers and the five
counters, and is updated by the bench as it drives the ports. Where the specification
leaves an order free, the model keeps every allowed outcome rather than guessing one.

* Each table row is a list of versions. A command write adds a version that no lookup
  requested some cycles before the command's register write can see, and that every
  lookup requested after the command's done must see. Between the two, a lookup may
  return the old or the new row, and once a response has shown which, the window is
  narrowed for all later lookups.
* A lookup's outcomes are built from the row's visible versions and, for a valid entry
  with good parity, the interface row's visible versions: header, miss flag, neighbor and
  interface error.
* A counter is a range, low and high. Events whose count is certain raise both ends, an
  event that may fall outside the count (near a counter clear, or in the first cycles after
  a reset) raises only the high end. A read must lie in the range, and a read taken with
  nothing in flight pins the counter.
* ``busy`` and ``clear_done`` are known low, known high or either. ``wait`` is checked by
  the runs that need it, not by the model.
* The model takes the table size from the same package as the RTL. In a build of 1,024
  entries per shard it answers every lookup beyond the table with a miss and no error, and
  refuses every neighbor command beyond it with ``index_error``.


Testbench
=========

The bench (``tb/nrt_tb.sv``) checks these rules in every cycle of every run:

* no slot strobe during the core reset or the clear, the first strobe at least 256 and
  fewer than 320 cycles after ``rst_core_n`` rises, then exactly one strobe in every cycle
  in the order 0, 1, 2, 3
* every accepted request answered exactly 11 cycles later, on its own pipe, with a header
  and miss flag that the model allows, and no response without a request
* header and miss unchanged between responses, and zero from the fourth cycle of a core
  reset
* the management handshake: ``mgmt_ack`` only after ``mgmt_req``, ``mgmt_rdata`` steady
  while ``mgmt_ack`` is high and held until the next acknowledge, 0 for a write, and both
  low during and after a management reset.

Every request out of its slot or during the clear is a drop, and the counters are read
back after each phase of traffic. Management accesses are checked for their order, not
their cycle count, because the phase between the clocks is free. A single driver process
performs every access, which keeps the bench's build to about a minute.

Runs
----

design.json lists eleven runs. Each prints ``FIGURE latency_cycles`` and ends with
``BENCH PASS`` or ``BENCH FAIL``. The rules are named by the sections of the
specification (S) and of the interface specification (I). The review rows are those of
the Ucluelet-NRT design review, first (R1) and second (R2).

.. list-table::
   :header-rows: 1
   :widths: 16 44 24 16

   * - Run
     - Covers
     - Rules
     - Review rows
   * - ``test=workload``
     - every pipe requests in every slot for 4,400 cycles over 64 entries, two in every
       memory, and 16 interface rows with all four tag modes, one lookup per cycle, all
       16 pipe-shard pairs, counters. Prints ``FIGURE lookup_rate_gps`` and gives the
       activity for power.
     - S Lookups, S Formats, I Responses, I Counters
     -
   * - ``test=latency``
     - all 16 pipe-shard pairs at exactly 11 cycles, zero rows miss, requests out of slot
       and during the clear dropped and counted, at full and partial load
     - I Slots and acceptance, I Responses, S Clearing
     - R1-9
   * - ``test=commands``
     - write-shadow and commit under traffic, write-shadows of two rows of one memory
       and then their commits, a commit back to the old copy, staging writes and an
       overrun while a command waits, read-back of every register, unlisted addresses,
       read with op 3
     - S Table updates, I Commands, I Registers, I Where requests meet
     - R1-4, R1-7
   * - ``test=hotspot``
     - lookups to one entry of each shard and to one interface row while commands update
       them, lookups alternating between two rows of one memory holding a command and an
       interface write off, the growth and hold of ``wait``, and one free cycle of the
       memory that lets a read finish but not a write-shadow
     - S Memory access rule, S Held row, S Command wait, I Commands
     - R1-1, R2-1
   * - ``test=errors``
     - parity injected into the active copy (miss), the shadow copy (no effect) and an
       interface row (miss), an invalid entry that skips the interface read, an active
       bit flipped each way (hit, counted), exact counters and counter clears under
       traffic
     - S Formats, I Responses, I Counters, I Where requests meet
     - R1-10, R2-5
   * - ``test=core_reset``
     - a row and its complement in every memory of both tables, then a core reset and a
       lookup of all 8,192 indices, resets at the minimum length in mid-traffic and in
       ``scan_mode``, a write to ``STATUS`` pending across the reset, a command issued in
       the first cycle after it, a reset in every cycle of a write-shadow and every other
       cycle of a commit
     - S Clearing, S Resets, I Where requests meet, I Reset values of the outputs
     - R1-5, R1-6, R1-8, R1-9
   * - ``test=mgmt_reset``
     - management resets alone, at the minimum length, in every cycle of a staging
       write and a commit and every other cycle of a read, an access in the first cycle after each,
       ``core_reset_seen`` kept high and low, lookups unaffected
     - S Resets, I Where requests meet
     - R1-8, R2-3, R2-4
   * - ``test=cross_reset``
     - a core reset in every cycle of a staging read and every other cycle of a counter
       read, both resets together at the minimum length from six random states, with
       and without a command held off, then every register and the written rows
     - S Resets, S Clock-domain crossing, I Where requests meet
     - R1-2, R1-8, R2-3, R2-4
   * - ``test=random,seed=1``, ``test=random,seed=2``
     - 160 random steps of neighbor and interface writes over the whole index range,
       commands of every kind, register reads and writes, counter clears and hot
       entries, under changing traffic with drops
     - all of the above
     -
   * - ``test=wait_saturation``
     - a commit held off for more than 65,535 cycles by lookups alternating between two
       other rows of its memory, ``wait`` read a little below the limit and then three
       times at 0xFFFF over some 4,000 cycles, the commit done once the lookups move to
       one row, ``wait`` still 0xFFFF after it and restarted by the next command, lookups
       of the committed copy
     - S Command wait, I Registers, I Where requests meet
     - R1-1, R2-1

The first review's rows 12 to 15 and the second review's row 2 concern the floorplan,
timing and power grid and are covered by sign-off and the floorplan check, not by the
bench. Row 11 of the first review cannot occur at L = 11.

The 1,024-entry build
---------------------

The package takes the table size from the define ``NRT_ENTRIES_PER_SHARD`` when one is
given. ``make bench-1024`` builds the same bench and model with it set to 1,024 in the
simulator and runs the three runs below, each of which must exit cleanly and end with
``BENCH PASS``. It is a landing target of ``make ci``. Sign-off's mutants take the RTL at
the size that design.json builds, so the 1.06 GHz block's configurations cannot run a
bench of another size. The 4K derivative's configurations build the 1,024-entry RTL and run
the bench there in sign-off (section The 4K derivative).

.. list-table::
   :header-rows: 1
   :widths: 16 44 24 16

   * - Run
     - Covers
     - Rules
     - Review rows
   * - ``test=beyond_table``
     - ``PARAMS`` at 0x0400. Four indices beyond the table in every shard (0x0400,
       0x0500, one at random and 0x07FF above the shard's base), each with a valid entry
       at the in-range index of the same low bits, one of them with bad parity. Lookups of
       both and random ones from every pipe, each one beyond the table a miss at 11 cycles
       with no error counted, on all 16 pipe-shard pairs. Each operation beyond the table
       under traffic, refused with ``index_error`` and without ``busy``, with
       ``NB_COMMAND``, ``NB_ROW`` and the rows of the same low bits unchanged. The error
       kept through the other W1C bits, a write of 0 and in-range commands, and cleared by
       a write of 1 or a core reset. A command beyond the table while another waits, and
       a lookup of every index.
     - S Sizing, I Indices beyond the table, I Registers
     - R1-3
   * - ``test=random,seed=1``, ``test=random,seed=3``
     - the random run above, in which about half of the random lookups and commands fall
       beyond the table; seed 1 is the run that the derivative's sign-off list leaves out
     - all of the above
     - R1-3

At 2,048 entries ``test=beyond_table`` fails at once, since there is nothing beyond the
table to test. ``make bench-1024-selftest`` runs it on two copies of the RTL without the
range check, one that passes the shards' answers on and one that issues commands beyond
the table, and requires each to fail, on a hit beyond the table and on the read-back of
``NB_COMMAND``.

To run the bench alone, build it with Verilator from the RTL files of design.json, the
memory models in ``tb/models``, the clock gate model ``checks/icg_model.sv``, the model and
the bench, and give the run and the clock period::

   verilator --binary --timing --assert --top-module nrt_tb -o Vnrt_tb rtl/nrt_pkg.sv \
     <the other RTL files> tb/models/*.sv checks/icg_model.sv model/nrt_model_pkg.sv tb/nrt_tb.sv
   obj_dir/Vnrt_tb +test=hotspot +period_ns=0.943

``+seed=N`` seeds the random choices and ``+verbose`` prints every management access.
For the 1,024-entry build add ``+define+NRT_ENTRIES_PER_SHARD=1024`` to the build and run
``+test=beyond_table``.


Sign-off runs
=============

Sign-off builds the bench itself and runs the runs of design.json in four ways. The shard
configuration lists the first ten, without ``test=wait_saturation``, whose counter is in
the top. The figures are those of the runs named in the last section.

Bench
  The runs on the RTL of the top (``signoff/nrt_top.toml``) and again with the shard
  configuration (``signoff/nrt_shard.toml``), which is the same bench on the same top.

Gate simulation
  Every run on the synthesized and on the final netlist, from three random start states
  and from all ones, with zero-delay cells and the memory models of ``tb/models``. The
  start state fills the memories too, so the runs judge no output before a reset has
  acted, which the bench already respects.

Coverage
  Lines and branches of the RTL over all runs together, at least 90% each.

Mutants
  Single-bit changes of the RTL (an operator, condition, constant or register inverted
  or stuck, or a lost reset), 30 drawn over all modules and 20 more in control logic,
  each run against the ten runs. A mutant is caught when a run fails or hangs. A mutant
  proved to change no output, or one that changes only a memory's pins while it is idle,
  is replaced and does not count.


Own checks
==========

``make xcheck``
  A four-state simulation of the RTL from an unknown start state through each reset,
  the core reset, the management reset and both together. Once a reset has acted, no
  control output (slot strobes, response valids and miss flags, ``mgmt_ack``) may be
  unknown, while requests and accesses run. The RTL's own assertions are left out, since
  they fire on the unknown state before the first reset.

``make scan-shift``
  Traces each scan chain in the shard's and the top's netlists and shifts patterns
  through it with ``scan_mode`` and ``scan_en`` high. Every bit must reach its
  ``scan_out`` after exactly the traced chain length. The functional bench holds
  ``scan_en`` low and uses ``scan_mode`` only for a reset.


Release 1.1
===========

Release 1.1 adds ``IF_CAPTURE`` (0x0009), which holds the pipe and interface of the first
lookup whose interface row fails parity, and changes ``ID`` to 0x4E52_5402. The release 1.0
bench and model stay as they are, and ``eco/nrt_top_eco1/tb.patch`` changes their copies,
which ``make eco1-src`` makes in ``build/eco1/src`` together with the RTL patch.
``designs/nrt_top_eco1.json`` lists the eleven runs above and ``test=if_capture``.

The model reads ``IF_CAPTURE`` as it reads any other register. It keeps ``valid`` as known
low, known high or either, and the two fields wherever the responses seen so far fix them.
A response whose interface row failed parity loads the register while ``valid`` is known
low. A write of 1 to ``valid`` takes effect at some cycle between the raise of its request
and its acknowledge, so a failure in that window leaves ``valid`` and the fields unknown
until the next clear. A lookup that met an interface write of its row may or may not have
failed, and while ``valid`` is low it leaves the register unknown in the same way. Three
release 1.0 runs change slightly.
``test=commands`` no longer writes 0x0009 as an unlisted address (it writes 0x000A
instead), and ``test=errors`` and the random runs read ``IF_CAPTURE`` once at their end.
The ``ID`` check expects 0x4E52_5402.

The run test=if_capture
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 24 16

   * - Run
     - Covers
     - Rules
     - Review rows
   * - ``test=if_capture``
     - a failing lookup on each pipe in traffic of good lookups, each after a clear, with
       egress numbers that give every field bit both values (pipe 2 on 0x155 reads
       0x8002_0155, then 0x0002_0155 after a write of 0x8000_0000), later failures left
       out but counted in ``IF_ERRORS``, a read with bit 31 of the write data set, a write
       of 0x7FFF_FFFF, writes of 0xFFFF_FFFF to ``STATUS`` and to the 16 addresses one bit
       away from 0x0009, lookups that fail neighbor parity or name an invalid entry, and
       interface read commands of failing rows. Then the eight timed cases below, a
       management reset alone and a core reset alone, both in mid-traffic, each followed
       by a read of ``IF_CAPTURE`` at the first ``clk_mgmt`` edge after the reset ends, and
       a read raised during a core reset and performed after it
     - I IF_CAPTURE, I Where requests meet, I Registers, I Management port
     -

The interface specification puts a failure and a write "in one cycle" when the failure
loads at the edge at which the register block performs the write. The pins do not show
that edge directly, but the run works it out from them without looking inside the design.
A counter clear is raised in a stream of failing lookups, one in every cycle. Because
``IF_ERRORS`` counts at the same edge as ``IF_CAPTURE`` loads and the clear wins in its own
cycle, the count read afterwards is the number of failures loaded after the performed
cycle. An access raised at the same phase between the two clocks is performed the same
number of cycles after its raise. At 0.943 ns the clocks come back to the same phase every
4,715 ns (943 ``clk_mgmt`` and 5,000 ``clk_core`` cycles), so each timed access is raised
a whole number of those periods after the measured one. The measurement is taken twice,
and the two results must agree. In sign-off's run the clear raised in cycle 12,954 was
performed in cycle 12,959, and the one raised in cycle 17,954 in cycle 17,959. The seed
chooses the phase. Over seeds 0 to 24 the access was performed 5 or 6 cycles after its
raise, and every seed passed.

.. list-table::
   :header-rows: 1
   :widths: 22 20 26 32

   * - Access
     - ``IF_CAPTURE`` before
     - Failure loaded
     - Read afterwards
   * - write of 1 to ``valid``
     - valid (old failure)
     - in the performed cycle
     - valid, the new failure
   * - write of 1 to ``valid``
     - cleared
     - in the performed cycle
     - valid, the new failure
   * - write of 1 to ``valid``
     - valid (old failure)
     - one cycle before
     - not valid, the old failure
   * - write of 1 to ``valid``
     - cleared
     - one cycle before
     - not valid, the new failure
   * - write of 1 to ``valid``
     - valid (old failure)
     - one cycle after
     - valid, the new failure
   * - write of 1 to ``valid``
     - cleared
     - one cycle after
     - valid, the new failure
   * - ``CONTROL.clear_counters``
     - cleared
     - in the performed cycle
     - valid, the new failure, and ``IF_ERRORS`` 0
   * - ``CONTROL.clear_counters``
     - valid (old failure)
     - in the performed cycle
     - unchanged, and ``IF_ERRORS`` 0

Faulty RTL
----------

Three faults of the new logic stand in the ECO's sign-off configuration as ``[[fault]]``
entries, each a patch of ``eco/nrt_top_eco1/rtl.patch`` in ``tests/faults/``: the clear
taking priority over a failure in the same cycle, a capture on every failure, and the pipe
taken one slot off. Sign-off's ``faults`` check plants each in a copy of the project and
requires the bench to fail. The patched bench was also run, outside make, on more faulty
copies of the RTL. Release 1.0's
RTL with only ``ID`` changed to 0x4E52_5402 fails ``test=if_capture`` (at the first
failure, on pipe 0) and ``test=errors`` (the read of ``IF_CAPTURE`` at its end). The
patched RTL with the clear taking priority over a failure in the same cycle passes the
eleven release 1.0 runs and fails ``test=if_capture`` in the two same-cycle cases of
the table above. Sixteen more faults of the new logic all fail ``test=if_capture``, and
four of them (the pipe offset, the egress bits, ``interface`` bit 9 and the read address)
fail ``test=errors`` too:

* a capture on every failure, fields loaded on every failure, and the clear ignored in the
  load
* a clear on any write to 0x0009, on a read, on a write to 0x0008, and never
* no reset of ``valid``, of ``pipe`` and of ``interface``
* the pipe taken one slot off, and the egress taken one stage early or from bits
  ``[13:4]``
* ``pipe`` bit 1 or ``interface`` bit 9 read as 0, and ``IF_CAPTURE`` read at 0x000B

Results
-------

The figures come from the ECO's whole sign-off run 1 (``make signoff-eco1``), which also
ran the three faults, and agree with the function checks run while the bench was written.

==============================  ============
Figure                          Release 1.1
==============================  ============
bench runs passed               12 of 12
lookup rate (test=workload)     1.0604 G/s
latency, every run              11 cycles
lines covered                   539 of 539
branches covered                213 of 213
mutants caught, all modules     29 of 30
mutants caught, control logic   19 of 20
survivors                       20, 103
==============================  ============

``test=if_capture`` ran 67,196 cycles with 8,979 lookups in 0.45 s. The two survivors are
release 1.0's mutants top 20 and top 103, described above. None of the 50 drawn mutants
falls in the capture logic, its read-back or the pipe and egress fed to it, so the
faults listed under Faulty RTL stand in for them.

Not covered in release 1.1
--------------------------

* Sign-off's mutants do not reach the new logic, as noted above. Of the faulty copies,
  the three sign-off faults are repeated by every whole sign-off run of release 1.1. The
  others were run once by hand and are not repeated.
* Each run places the timed cases at one phase between the clocks. The phase comes from
  the seed, and sign-off runs one seed. The run fails when the core period shares no
  common period with ``clk_mgmt`` of 20,000 ``clk_mgmt`` cycles or fewer.
* No run lets a management reset cut off a write of 1 to ``valid``. The model accepts
  either outcome there.
* The random runs never clear ``IF_CAPTURE``. After a lookup that may or may not have
  failed, they check nothing of the register, and with seeds 1 and 2 no interface row
  fails at all, so they read 0 at their end.
* Gate simulation of release 1.1 runs in sign-off's ``gatesim`` check of the ECO's
  configuration, on its synthesized and final netlists.
* ``make bench-1024`` builds release 1.0's bench and RTL. The patched bench and RTL at
  1,024 entries passed ``test=beyond_table``, ``test=random,seed=3``,
  ``test=if_capture``, ``test=commands`` and ``test=errors`` in Verilator outside make.


Release 1.2
===========

Release 1.2 adds ``IF_CAPTURE.overrun`` (bit 30), which a failing lookup sets when it finds
``valid`` already 1 and which is cleared with ``valid``, and changes ``ID`` to 0x4E52_5403.
``eco/nrt_top_eco2/tb.patch`` changes the bench and model as release 1.1's patches leave
them, and ``make eco2-src`` applies it in ``build/eco2/src`` after release 1.1's patches and
release 1.2's RTL patch. ``designs/nrt_top_eco2.json`` lists the runs of release 1.1 but
``test=random +seed=2`` and adds ``test=if_overrun``, since sign-off takes at most twelve runs
of one bench. The second random seed passed on release 1.2's sources when all thirteen runs
were made in the simulator (2026-12-26), and release 1.1's configuration still runs it on
release 1.1's sources. It is not part of release 1.2's sign-off.

The model keeps ``overrun`` as it keeps ``valid``, known low, known high or either. A
failure that finds ``valid`` known high sets it, and one that finds ``valid`` unknown leaves
it unknown. A write of 1 to ``valid`` clears both. While that write is in flight, a single
failure leaves ``overrun`` 0 on whichever side of the write it falls, and a second one
leaves it unknown. The package also gives the register after one ``clk_core`` edge
(``capture_edge``), which the timed cases of the new run follow edge by edge. Every read of
``IF_CAPTURE`` in every run fails when ``overrun`` reads 1 with ``valid`` 0. The model's
``ID`` is 0x4E52_5403, which the release 1.0 runs read. In ``test=if_capture`` the three
reads after later failures expect 0xC002_0155 instead of 0x8002_0155, and the failure in
the cycle of a counter clear with ``valid`` 1 now sets ``overrun``.

The run test=if_overrun
-----------------------

The review rows are those of the release 1.2 review in the Ucluelet-NRT design review.

.. list-table::
   :header-rows: 1
   :widths: 16 44 24 16

   * - Run
     - Covers
     - Rules
     - Review rows
   * - ``test=if_overrun``
     - ``ID``, a first failure that sets ``valid`` only, a second that sets ``overrun``,
       later ones and a stream of failures that change neither, the example of the
       interface specification (0xC002_0155, then 0x0002_0155 after 0x8000_0000), writes of
       0x4000_0000 with ``overrun`` 1 and 0, of 0x7FFF_FFFF, 0, 0xC000_0000 and
       0xFFFF_FFFF, a read with bits 31 and 30 of its write data set, a counter clear. Then
       the twenty timed cases below under full traffic, each followed by a read of
       ``IF_ERRORS``, and each reset alone in mid-traffic with failing lookups, followed
       by a read of ``IF_CAPTURE`` at the first ``clk_mgmt`` edge after it ends
     - I IF_CAPTURE, I ID, I Where requests meet, I Registers
     - 1 to 7

The timed accesses are placed from the pins as in ``test=if_capture``, and a failure
"at" n is loaded n cycles after the edge at which the access is performed. Before each
case the register is cleared and then holds no failure, one (``valid``) or two
(``overrun``), on entries other than the timed ones, so that the fields tell the failures
apart. The expected values are those of the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Access
     - Before
     - Failures at
     - Result
   * - write of 0x8000_0000
     - ``overrun``
     - 0
     - ``valid``, the new failure, ``overrun`` 0
   * - write of 0x8000_0000
     - ``valid``
     - 0
     - ``valid``, the new failure, ``overrun`` 0
   * - write of 0x8000_0000
     - ``valid``
     - -1
     - 0 in both bits, the old fields
   * - write of 0x8000_0000
     - ``overrun``
     - -1
     - 0 in both bits, the old fields
   * - write of 0x8000_0000
     - cleared
     - -1
     - 0 in both bits, the fields of the new failure
   * - write of 0x8000_0000
     - ``overrun``
     - 1
     - ``valid``, the new failure, ``overrun`` 0
   * - write of 0x8000_0000
     - ``valid``
     - 0 and 1
     - ``valid``, the failure at 0, ``overrun`` 1
   * - write of 0x8000_0000
     - ``overrun``
     - -1 and 0
     - ``valid``, the failure at 0, ``overrun`` 0
   * - write of 0x8000_0000
     - cleared
     - -1 and 1
     - ``valid``, the failure at 1, ``overrun`` 0
   * - write of 0xC000_0000
     - ``overrun``
     - 0
     - ``valid``, the new failure, ``overrun`` 0
   * - write of 0xC000_0000
     - ``valid``
     - -1
     - 0 in both bits, the old fields
   * - write of 0x4000_0000
     - ``valid``
     - 0
     - unchanged, and ``overrun`` 1
   * - write of 0x4000_0000
     - ``overrun``
     - -1 and 1
     - unchanged
   * - ``CONTROL.clear_counters``
     - ``valid``
     - 0
     - unchanged, and ``overrun`` 1, ``IF_ERRORS`` 0
   * - ``CONTROL.clear_counters``
     - cleared
     - 0 and 1
     - ``valid``, the failure at 0, ``overrun`` 1, ``IF_ERRORS`` 1
   * - ``CONTROL.clear_counters``
     - ``overrun``
     - -1, 0 and 1
     - unchanged, ``IF_ERRORS`` 1
   * - read
     - ``valid``
     - 0
     - the read returns ``overrun`` 0, and ``overrun`` is 1 afterwards
   * - read
     - ``valid``
     - -1
     - the read returns ``overrun`` 1
   * - read
     - cleared
     - 0
     - the read returns 0 in both bits, and ``valid`` is 1 afterwards
   * - read
     - cleared
     - -1 and 0
     - the read returns the failure at -1 with ``overrun`` 0, and ``overrun`` is 1
       afterwards

Outside sign-off, ``test=if_overrun`` passed in the simulator with seeds 0 to 24
(2026-12-26). The access was performed 5 cycles after its raise for 22 seeds and 6 cycles
for 3.

Faulty RTL of release 1.2
-------------------------

Three faults of the new logic stand in ``tests/faults/`` as ``eco2_*.patch``, each a patch
of ``eco/nrt_top_eco2/rtl.patch`` as release 1.1's faults are of its RTL patch: ``overrun``
set by the first failure as well (``eco2_first_failure``), ``overrun`` not cleared by the
write of 1 to ``valid`` (``eco2_clear_kept``), and ``overrun`` cleared by a write of 1 to
bit 30 (``eco2_bit30_clears``). Each was planted in a copy of the sources made as ``make
eco2-src`` makes it, and all thirteen runs were run on it in the simulator. Each fails
``test=if_overrun`` and ``test=if_capture``, and the other runs pass. The first messages
were these::

   eco2_first_failure  IF_CAPTURE c00100c3 after the first failure, expected 800100c3
   eco2_clear_kept     IF_CAPTURE read 400100c3, overrun without valid
   eco2_bit30_clears   IF_CAPTURE 80020155 after a write of 0x4000_0000, expected c0020155

Eight more faulty copies were run once in the same way, and each fails ``test=if_overrun``:
``overrun`` set by a failure in the cycle of the clearing write (only the timed cases with
a failure at 0 and ``valid`` 1 show it), cleared by ``CONTROL.clear_counters``, set one
cycle after ``valid`` without a second failure, never set, without a reset, read at bit
29, cleared by any write to 0x0009, and ``ID`` left at 0x4E52_5402. All but the last fail
``test=if_capture`` too.

Results of release 1.2
----------------------

The figures come from the ECO's whole sign-off run 1 (``make signoff-eco2``, recorded in
``runs/top/13_signoff_eco2_run1.txt``), which also ran the three faults and caught all three,
and ran every run on the synthesized and the final netlist (gate
simulation, 24 of 24 items).

==============================  ============
Figure                          Release 1.2
==============================  ============
bench runs passed               12 of 12
lookup rate (test=workload)     1.0604 G/s
latency, every run              11 cycles
lines covered                   541 of 541
branches covered                213 of 213
mutants caught, all modules     29 of 30
mutants caught, control logic   19 of 20
survivors                       20, 103
gate simulation                 24 of 24
faults caught                   3 of 3
==============================  ============

Before the configuration left out the second random seed, the function checks (``signoff
run signoff/nrt_top_eco2.toml --only lock,design,bench,mutants,coverage -j 4`` on
2026-12-26, on ``build/eco2/src`` made by ``make eco2-src``) ran all thirteen runs: they
passed, with the same coverage and mutant figures, and ``test=if_overrun`` ran 122,238
cycles with 98,851 lookups in 0.96 s. That run's ``design`` check failed, because sign-off
takes at most twelve runs of one bench. The two survivors are release 1.0's mutants top 20
and top 103. None of the 50 drawn mutants falls in the ``overrun`` logic or its read-back,
so the faults above stand in for them.

Not covered in release 1.2
--------------------------

* Sign-off's mutants do not reach the new logic. The three faults in ``tests/faults/``
  are repeated by every whole sign-off run of release 1.2; the eight other faulty copies
  were run once in the simulator and are not repeated.
* As in release 1.1, each run places the timed cases at one phase between the clocks, no
  run lets a management reset cut off a write of 1 to ``valid``, and the random runs never
  clear ``IF_CAPTURE``. With seed 1 no interface row fails, so it reads ``overrun`` 0
  only.
* The patched bench and RTL at 1,024 entries passed ``test=beyond_table``,
  ``test=random,seed=3``, ``test=if_capture``, ``test=if_overrun``, ``test=commands`` and
  ``test=errors`` in the simulator outside make (2026-12-26).


The 1.15 GHz grade
==================

The grade runs release 1.2's RTL and testbench unchanged. Its configurations take release 1.2's
twelve bench runs at the shard level and at the top, and sign-off adds the first clock's period
to every run (``+period_ns=0.87``), so the bench drives ``clk_core`` at 870 ps and the workload
measures one lookup per cycle at that clock. The three faults of release 1.2's ``overrun`` logic
are listed in the grade's top configuration too, and were caught at 870 ps.

==============================  ==================  ==================
Figure (sign-off run 1)         ``nrt_shard_1150``  ``nrt_top_1150``
==============================  ==================  ==================
bench runs passed               12 of 12            12 of 12
lookup rate (test=workload)     1.1494 G/s          1.1494 G/s
latency, every run              11 cycles           11 cycles
lines and branches covered      100%, 100%          100%, 100%
mutants caught, all modules     26 of 30            29 of 30
mutants caught, control logic   18 of 20            19 of 20
gate simulation                 passed              passed
faults of release 1.2 caught    not listed          3 of 3
==============================  ==================  ==================

The grade's function runs are not in CI, which runs the same bench at 943 ps on release 1.2's
sources; CI runs the grade's ``lock`` and ``design`` groups only. Scan shift through every chain
and the four-state reset runs on the grade's routed netlists are in ``make own-checks-1150``.


What is not covered
===================

Counter saturation
  The five 32-bit counters saturate after 2\ :sup:`32` - 1 events, over four seconds of
  lookups at line rate, or about 4.3 billion cycles. The bench simulates about 200,000
  cycles a second (``test=wait_saturation`` ran 76,157 cycles in 0.34 s in sign-off's
  bench), so such a run would take some six hours, and no register loads a counter to
  start it near its maximum. Only counting below saturation is checked for them. The
  saturation of ``wait`` at 0xFFFF is covered by ``test=wait_saturation``.

Clock gates that only save power
  Several gate enables can be stuck open with no change at any output. A proof replaces
  most such mutants, and the rest are listed below.

The 1,024-entry build
  The 1.06 GHz block's configurations take the 2,048 build. The 4K derivative's
  configurations run the bench, gate simulation, coverage and mutants at 1,024 entries,
  with the derivative's correction of ``test=hotspot`` (section The 4K derivative), and
  ``make bench-1024`` runs three runs in the simulator.

The following mutants survive, and no stimulus at the block's pins can show them.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant
     - Change
     - Why no port shows it
   * - top 20
     - ``target_return[0]`` of ``u_shard2``'s station stuck at 0, the choice of the answer
       path at a target
     - The answer then leaves by the other port and reaches the home shard through
       another shard's register, with the same copy in the same cycle.
   * - top 103
     - ``y_ans_a_out_last`` of ``u_shard1`` stuck at 1
     - The two-hop answers that it marks as last are taken by the receiving station as
       home answers, which deliver the same copy in the same cycle through that
       station's register instead of the forwarding lane.
   * - shard 5
     - the test input of the gate of ``cmd_row`` inverted, so the register loads in
       every cycle
     - ``cmd_row`` takes each command's read row before the done pulse instead of with
       it. The top copies ``cmd_row`` into ``NB_ROW`` only with the done pulse, when both
       hold the same row.
   * - shard 13
     - enable of the gate of ``home_ans_copy`` stuck at 1
     - The register loads in every cycle, but the top takes a shard's answer only with its
       valid, and with a valid both load the same value.
   * - shard 19
     - reset of the target alignment valid lost
     - The register is loaded from the reset stage before it in every cycle, so it is
       clear one cycle into the reset. A lookup it launches in that cycle ends in stages
       that the reset clears, and its memory read is overwritten by the clear. Every
       core reset lasts at least 32 cycles.
   * - shard 25
     - the majority vote of the active bits without the term of bits 124 and 125
     - It differs from the majority only for active bits 126 to 124 equal to 011. A
       commit writes ``{c, c, c}`` with at most bit 124 inverted, a write-shadow keeps
       them, and the clear writes 000, so that pattern is never stored.
   * - shard 96
     - bit 5 of the clear's row counter inverted
     - The clear then visits the rows in another order, but still every one of the 256
       rows in 256 cycles, and ends in the same cycle.
   * - shard 98
     - the held-row tag dropped at a command's read as well as at its write
     - The next lookup of that row reads the memory again and gets the same row, which
       the read did not change. The extra read falls in the cycle after the command's
       read, when the command does not need the memory, so no command is delayed.

Shard 5 and 13 change the shard's own outputs, ``cmd_row`` and ``home_ans_copy`` between
valids, which a partition-level bench could see. The interface specification defines the
partition's ports but not their values between valids.


Results
=======

Sign-off's function checks, ``signoff run --only bench,mutants,coverage`` for each level
and ``--only lock,design,bench`` for the top, ran on a tree at commit abffec1 with the
range check, ``test=wait_saturation`` and the 1,024-entry runs added but not yet
committed:

==============================  ============  =====================
Figure                          Top           Shard partition
==============================  ============  =====================
bench runs passed               11 of 11      10 of 10
lookup rate (test=workload)     1.0604 G/s    1.0604 G/s
latency, every run              11 cycles     11 cycles
lines covered                   525 of 525    192 of 192
branches covered                208 of 208    74 of 74
mutants caught, all modules     29 of 30      26 of 30
mutants caught, control logic   19 of 20      18 of 20
survivors                       20, 103       5, 13, 19, 25, 96, 98
==============================  ============  =====================

The eleven runs took 1.9 s of simulation together in the top's run with mutants and
coverage. In the top's bench run ``test=core_reset`` is the longest, with 133,262 cycles
and 68,263 lookups, 8,192 of them in the sweep after the reset, and
``test=wait_saturation`` the next, with 76,157 cycles. On the same tree ``make
bench-1024`` passed both of its runs (38,405 and 39,296 cycles) and ``make
bench-1024-selftest`` saw both faulty copies fail. Gate simulation needs the synthesized
and final netlists and was not part of these runs. It runs in every whole sign-off run of
the top: in run 10 (``runs/top/09_signoff_run10.txt``) all eleven runs, ``test=wait_saturation``
included, passed on both netlists (22 of 22 items).


The 4K derivative
=================

The derivative runs release 1.2's RTL, bench and model, as ``make NRT_GRADE=4k eco2-src``
copies and patches them into ``build/g4k/eco2/src``, with ``NRT_ENTRIES_PER_SHARD=1024``
defined. After release 1.1's and release 1.2's patches, that copy alone also takes the
derivative's correction of release 1.2's testbench, ``tb/nrt_tb_4k.patch`` (section The
derivative's correction). ``designs/nrt_top_4k.json`` and ``designs/nrt_shard_4k.json`` give
the define to sign-off twice, under ``defines`` for the RTL and under the bench's
``defines``, so every function check builds the table at 1,024 entries. The shard's
configuration runs the same bench on the same top and names ``dut.u_shard0`` as its
instance. Releases 1.0 to 1.3 keep release 1.2's testbench as it is.

Runs
----

Sign-off takes at most twelve runs of one bench, and release 1.2 already lists twelve. Both
levels of the derivative therefore list release 1.2's runs without ``test=random,seed=1``
and add ``test=beyond_table``. The random run is the one left out because at 1,024 entries
it adds nothing that the others miss. Two scratch configurations that differed only in it
(both without ``test=hotspot``) covered the same 555 of 555 lines and 223 of 223 branches
and caught the same mutants, 28 of 30 and 17 of 20. Every rule it checks is also checked by
a directed run, and release 1.2 left out the second seed for the same reason. It still runs
at 1,024 entries in ``make bench-1024``, on every landing, together with
``test=beyond_table`` and seed 3. That target runs in the simulator, whose seeds pick other
steps than sign-off's Verilator runs (seed 1 gave 36,104 cycles and 18,079 lookups there,
against 36,406 and 14,958 in sign-off's bench). The derivative's ``test=core_reset`` runs
with ``+scan_clear``, which adds the part described below.

The figures are those of the top's bench in ``signoff run signoff/nrt_top_4k.toml --only
lock,design,bench,mutants,coverage -j 7`` on the corrected bench (2026-12-27); the recorded
whole sign-offs (section Sign-off at 1,024 entries) ran the same twelve runs. Every run
measured a latency of 11 cycles.

=================================  ========  ===========  ========================
Run                                Cycles    Lookups      Result
=================================  ========  ===========  ========================
``test=workload``                  17,276    4,500        pass, 1.0604 G lookups/s
``test=latency``                   9,020     2,610        pass
``test=commands``                  20,982    11,036       pass
``test=hotspot``                   19,078    9,978        pass
``test=errors``                    12,806    2,672        pass
``test=core_reset,scan_clear``     150,749   69,545       pass
``test=mgmt_reset``                33,256    28,499       pass
``test=cross_reset``               69,566    2,231        pass
``test=wait_saturation``           76,157    71,350       pass
``test=if_capture``                67,196    8,979        pass
``test=if_overrun``                122,238   98,851       pass
``test=beyond_table``              38,405    21,426       pass
=================================  ========  ===========  ========================

Release 1.2's testbench at 1,024 entries
----------------------------------------

With release 1.2's testbench unchanged, ``test=hotspot`` failed in its last part, which
checks that one free cycle of a memory lets a read command finish but not a write-shadow.
That part put its target row at index 0x0466 (``(140 << 3) | 6``, row 140 of memory 6 at
2,048 entries). Bit 10 is set, so at 1,024 entries the index is beyond the table. The block
refused every command to it with ``index_error``, as the interface specification requires
(section Indices beyond the table): the write-shadow and commit that fill the row, then the
timed read and write-shadow. The run expected ``busy`` to be high for the timed ones::

   ERROR cycle 17753 (16741337): read of 0003 returned 0006000e, expected 0000000f (bits 0000ffff)
   ERROR cycle 18373 (17326337): read of 0003 returned 0006000e, expected 0000000f (bits 0000ffff)
   ERROR cycle 18479 (17426337): read of 0003 returned 0006000e, expected 0000000f (bits 0000ffff)

``STATUS`` read 0x000E, with ``index_error`` set and ``busy`` low. The simulator gave the same
three errors. The fault was in the bench, which chose its index for the 2,048-entry layout,
not in the block. Sign-off's ``coverage`` and ``mutants`` need every run to pass with no
mutant on, so both ended in ERROR on this run, and gate simulation failed on it as well.

The derivative's correction
---------------------------

``tb/nrt_tb_4k.patch`` opens with what it corrects and why. It changes two things:

* ``test=hotspot`` composes every index from ``MEMORY_SELECT_BITS`` and
  ``MEMORIES_PER_SHARD``, as ``test=beyond_table`` and the other tests do: a row is shifted
  by ``MEMORY_SELECT_BITS`` and memory *m* is written ``m % MEMORIES_PER_SHARD``. At 2,048
  entries every index equals the one before. At 1,024 entries every index lies inside the
  table, and the rows that the test holds against each other share one memory.
* ``+scan_clear`` adds a part at the end of ``test=core_reset`` (task
  ``check_scan_clear``), for two survivors of the 1,024-entry draw (section Mutants and
  coverage). It writes a row and its complement in every memory of both tables, each with
  an entry of its own, raises ``scan_mode``, resets the core through the pin and keeps
  ``scan_mode`` high until the clear after the reset is over. Since ``scan_mode`` holds
  every memory chip enable low (the specification's section Scan), the clear writes no row:
  every row must read back as before, by read commands and by lookups of the entries
  through the pipes, and ``STATUS`` and the counters must read as after any core reset.
  The bench's ``assert_core_reset`` keeps ``scan_mode`` high while the part asks it to
  (``scan_hold``); otherwise it drives ``scan_mode`` as before. Release 1.2's list does not
  give ``+scan_clear``.

The correction removes and loosens no check, run, watchdog or tolerance.

Every place in release 1.2's testbench that writes an index or a memory number for eight
memories (a shift by 3, or a memory number above 3; there is no ``& 7`` on an index) is
below, with what it does at 1,024 entries. At 1,024 entries the memory is the index's bits
1:0 and the row bits 9:2. Indices are within their shard.

.. list-table::
   :header-rows: 1
   :widths: 22 26 34 18

   * - Place
     - At 2,048 entries
     - At 1,024 entries
     - Corrected
   * - ``test=hotspot``, the hot entry's neighbor row, ``hot ^ (1 << 3)``
     - another row of the hot entry's memory
     - another row of the same memory (row bit 1 flipped), inside the table
     - yes, ``1 << MEMORY_SELECT_BITS``: the same index at 2,048
   * - ``test=hotspot``, a commit held off by two rows of its memory: held rows
       ``(40 << 3) | 6`` and ``(41 << 3) | 6`` of shard 1, target ``held_a ^ (100 << 3)``
     - rows 40, 41 and 76 of memory 6
     - 0x146, 0x14E and 0x266: rows 81, 83 and 153 of memory 2, inside the table, one
       memory; the part passed
     - yes, composed: rows 40, 41 and 76 of memory 2 (0x0A2, 0x0A6, 0x132)
   * - ``test=hotspot``, one free cycle lets a read finish but not a write-shadow: held rows
       ``(40 << 3) | 6``, ``(41 << 3) | 6`` and target ``(140 << 3) | 6`` of shard 0, and
       the single request elsewhere ``(7 << 3) | 5`` of shard 1
     - rows 40, 41 and 140 of memory 6; row 7 of memory 5
     - target 0x0466 beyond the table: the part failed, as above
     - yes, composed: rows 40, 41 and 140 of memory 2 (0x0A2, 0x0A6, 0x232); row 7 of
       memory 1 in shard 1
   * - ``test=hotspot``, the interface part's second entry ``held_b ^ 1``
     - memory 7, beside held_a's memory 6
     - memory 3, beside memory 2
     - no: only its interface row matters
   * - ``test=commands``, a write-shadow behind lookups of two rows of its memory: rows
       ``(5 << 3) | 3``, ``(9 << 3) | 3`` and target ``(17 << 3) | 3`` of shard 2
     - rows 5, 9 and 17 of memory 3
     - 0x02B, 0x04B and 0x08B: rows 10, 18 and 34 of memory 3, inside the table, one memory
     - no
   * - ``test=errors``, one entry for each error kind: ``(77 << 3) | 1`` to
       ``(81 << 3) | 7`` in shards 0 to 3
     - rows 77 to 81 of memories 1, 2, 4, 5 and 7
     - rows 154 to 163 of memories 1, 2, 0, 1 and 3, inside the table, all distinct
     - no: the test needs distinct entries, not memories
   * - ``core_reset_in_command`` (``test=core_reset``), ``(33 << 3) | 2`` of shard 1; the
       excluded index of the later part, the same
     - row 33 of memory 2
     - 0x10A: row 66 of memory 2, inside the table
     - no
   * - ``test=core_reset``, a command in the first cycle after the release,
       ``(12 << 3) | 4`` of shard 3
     - row 12 of memory 4
     - 0x064: row 25 of memory 0, inside the table
     - no
   * - ``test=cross_reset``, a command held off behind two rows of one memory:
       ``index_pool[0] ^ (7 << 3)`` and target ``index_pool[0] ^ (9 << 3)``
     - rows of the pool entry's memory, row bits 0 to 2 and 0, 3 flipped
     - rows of the same memory, row bits 1 to 3 and 1, 4 flipped, inside the table
     - no

The rest composes its indices from the parameters already (``pool_index``, ``populate``,
``fill_complement_rows``, ``build_capture_tables``, ``test=if_overrun``'s held rows and
``test=beyond_table``), and ``% 8`` in ``set_up_capture`` counts the eight failing entries
of the capture tests, not memories.

Nothing at 2,048 entries
------------------------

``make bench-4k-correction`` shows that the correction changes nothing at 2,048 entries. It
runs release 1.2's sources at 2,048 entries (``build/eco2/src``, no define) with release
1.2's testbench and with the corrected one, in the simulator, for each of release 1.2's
twelve runs (``test=beyond_table`` stops at once at 2,048 entries with either bench). With
``+verbose`` the bench prints every management access with its cycle, address, data and read
data, so every command's index is in the log. The bench's output of each pair, from its
first line to the end, must be equal line for line, and the corrected bench's
``test=core_reset +scan_clear`` must pass at 2,048 entries too.
``make bench-4k-correction-selftest`` moves the target of ``test=hotspot``'s last part to
memory 5 and must see the logs differ. Both are landing targets of ``make ci``. Run on
2026-12-27 (``make -j6 bench-4k-correction bench-4k-correction-selftest``):

.. code-block:: text

   < cycle 17345 access write 0012 data 00000466 read 00000000, raised in cycle 17302
   > cycle 17345 access write 0012 data 00000465 read 00000000, raised in cycle 17302
   the comparison fails on a correction that moves an index at 2,048 entries, as it must
   equal workload: 458 lines, both BENCH PASS
   equal latency: 123 lines, both BENCH PASS
   equal commands: 434 lines, both BENCH PASS
   equal hotspot: 361 lines, both BENCH PASS
   equal errors: 213 lines, both BENCH PASS
   equal core_reset: 2099 lines, both BENCH PASS
   equal mgmt_reset: 621 lines, both BENCH PASS
   equal cross_reset: 981 lines, both BENCH PASS
   equal random_seed1: 724 lines, both BENCH PASS
   equal wait_saturation: 109 lines, both BENCH PASS
   equal if_capture: 476 lines, both BENCH PASS
   equal if_overrun: 461 lines, both BENCH PASS
   PASS  test=core_reset +scan_clear at 2,048 entries

At 2,048 entries ``test=core_reset +scan_clear`` ran 174,004 cycles and 68,665 lookups.

Faulty RTL at 1,024 entries
---------------------------

The top's configuration lists release 1.2's three faults and two of the range check, each
planted before ``make NRT_GRADE=4k eco2-src``. The two new ones are patches of the committed
RTL (``rtl/nrt_top.sv`` and ``rtl/nrt_registers.sv``), over which the patches of releases
1.1 and 1.2 apply without offset. They make the same changes as the two faulty copies of
``make bench-1024-selftest``. In ``signoff run signoff/nrt_top_4k.toml --only
lock,design,bench,faults -j 4`` (2026-12-27, release 1.2's testbench) each fault failed
these runs:

==============================  ==========================================  ================================================
Fault                           Change                                      Runs that failed, besides ``test=hotspot``
==============================  ==========================================  ================================================
``eco2_first_failure``          ``overrun`` set by the first failure        ``test=if_capture``, ``test=if_overrun``
``eco2_clear_kept``             ``overrun`` kept by the clear of ``valid``  ``test=if_capture``, ``test=if_overrun``
``eco2_bit30_clears``           ``overrun`` cleared by bit 30               ``test=if_capture``, ``test=if_overrun``
``4k_beyond_lookups_passed``    answers beyond the table passed on          ``test=latency``, ``test=commands``,
                                                                            ``test=core_reset``, ``test=mgmt_reset``,
                                                                            ``test=beyond_table``
``4k_beyond_commands_issued``   commands beyond the table issued            ``test=beyond_table``
==============================  ==========================================  ================================================

The first messages of the two new faults were these::

   4k_beyond_lookups_passed   pipe 0 index 00000d80 (cycle 6590): header a9cc7ca8... miss 0, expected 00000000... miss 1
   4k_beyond_commands_issued  read of 0012 returned 00000400, expected 00010900

The recorded whole sign-off of the top on the corrected bench caught all five (section
Sign-off at 1,024 entries).

Mutants and coverage
--------------------

The figures come from the function groups on the corrected bench (``signoff run --only
lock,design,bench,mutants,coverage``, 2026-12-27, the top at ``-j 7``, the shard at ``-j 6``)
and equal those of the recorded whole sign-offs. The draw is sign-off's own for the
1,024-entry RTL, so the mutants differ in number and place from release 1.2's. The top
counts 555 lines against release 1.2's 541, because the range check is built at 1,024
entries.

==============================  ===============  =====================
Figure                          Top              Shard partition
==============================  ===============  =====================
bench runs passed               12 of 12         12 of 12
lines covered                   555 of 555       192 of 192
branches covered                223 of 223       74 of 74
mutants caught, all modules     29 of 30         26 of 30 (bar 26)
mutants caught, control logic   19 of 20         18 of 20 (bar 14)
survivors, all modules          20               4, 12, 22, 27
survivors, control logic        102              95, 97
==============================  ===============  =====================

With release 1.2's testbench, the shard's draw caught only 24 of 30: the survivors were also
shard 5, 25 and 104. Shard 104 (a read command taken as a write, ``command_reads_only`` never
set) is the change that ``test=hotspot``'s last part is written for, and the corrected part
catches it. Shard 5 (the chip enable of memory 2 stuck at 1) and shard 25 (memory 1 enabled
in scan mode, ``!scan_mode`` stuck at 1) let a memory be written while ``scan_mode`` is high.
Release 1.2's bench raises ``scan_mode`` only in the first eight cycles of a core reset, and
the clear after the reset writes every row anyway, so the rows ended the same. The part that
``+scan_clear`` adds keeps ``scan_mode`` high through the clear and catches both: sign-off
names ``test=core_reset,scan_clear`` as the catching run. Made by hand in a scratch copy of
the RTL, each of the two changes passed ``test=core_reset`` without ``+scan_clear`` and
failed it with ``+scan_clear`` in the simulator, on the first read-back of a cleared row::

   ERROR cycle 138962 (131041337): read of 0015 returned 00000000, expected 40000000 (bits ffffffff)

At the top, the corrected ``test=hotspot`` also catches top 27, 109 and 110, which release
1.2's testbench showed only in that run's earlier parts, before its failing last part.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant
     - Change
     - Why it survives
   * - top 20
     - ``target_return[0]`` of ``u_shard2``'s station stuck at 0
     - Release 1.2's top 20: the answer reaches the home shard by the other way, with the
       same copy in the same cycle.
   * - top 102
     - ``y_ans_a_out_last`` of ``u_shard1`` stuck at 1
     - Release 1.2's top 103: the receiving station takes the answers as home answers and
       delivers the same copy in the same cycle.
   * - shard 4
     - test input of the gate of ``cmd_row`` inverted
     - Release 1.0's shard 5: the top copies ``cmd_row`` only with the done pulse.
   * - shard 12
     - enable of the gate of ``home_ans_copy`` stuck at 1
     - Release 1.0's shard 13: the top takes an answer only with its valid.
   * - shard 22
     - reset of ``target_valid`` lost
     - Release 1.0's shard 19: the register is clear one cycle into every reset.
   * - shard 27
     - majority vote without the term of bits 124 and 125
     - Release 1.0's shard 25: the pattern 011 in bits 126 to 124 is never stored.
   * - shard 95
     - bit 5 of the clear's row counter inverted
     - Release 1.0's shard 96: the clear visits every row in another order.
   * - shard 97
     - held-row tag dropped at a command's read as well as at its write
     - Release 1.0's shard 98: the next lookup reads the same row again.

Sign-off at 1,024 entries
-------------------------

The derivative's recorded whole sign-offs on the corrected bench, shard run 4 and top run 5
(``runs/g4k/04_signoff.rst``, 2026-12-27), gave SIGNOFF PASS at both levels: the shard with
29 passed, the top with 31 passed and its five faults caught. Each level's ``bench`` passed all
twelve runs, ``gatesim`` 24 of 24 items (each run on the synthesized and on the routed netlist, from four
start states each),
``coverage`` and ``mutants`` the figures above. The release run of release 1.4
(``runs/release_1.4.rst``) repeats them from a clean checkout.

Not covered in the derivative
-----------------------------

* ``+scan_clear`` checks the memories in ``scan_mode`` with ``scan_en`` low only. No run of
  the bench shifts; ``make scan-shift`` flushes the chains of the netlists and does not look
  at the memories.
* The random run at seed 1 runs at 1,024 entries only in the simulator (``make
  bench-1024``), not in sign-off, which takes twelve runs at most.


Release 1.5: the bridge mend
============================

Release 1.5 holds ``core_reset_seen`` set through the first three ``clk_core`` cycles after a
core reset, so that a write of 1 to it that the bridge took before ``rst_core_n`` rose never
clears it (specification, section Release 1.5). ``eco/nrt_top_eco3/tb.patch`` adds one
directed run to the bench, and ``make eco3-src`` applies it after release 1.2's patches and
the RTL patch of the mend, in each configuration's own ``build`` folder. The derivative's
copy takes its correction (``tb/nrt_tb_4k.patch``) after it. Without the plusarg below no
other run changes.

The run test=reset_release
--------------------------

Each trial clears ``core_reset_seen`` with no reset, holds the core in reset for at least 41
``clk_core`` and 5 ``clk_mgmt`` cycles, lets the bridge take a write of 0x0000_0004 to
``STATUS`` at a chosen ``clk_mgmt`` edge (edge 0 of the steps table) and raises ``rst_core_n``
at a planned time against it. Delta, the time of edge 0 less that of the rise, runs from
-3 ns to +3 ns in steps of 100 ps, and four more points lie 0.1, 0.5, 1.0 and 2.0 ns beyond
four ``clk_core`` periods. Every point is tried with the rise in each quarter of the
``clk_core`` period, kept 20 ps from the quarter's ends, and where edge 0 lies less than a
period before the rise once more with the rise 10 to 35 ps before a ``clk_core`` edge, where
one edge can catch both. The bench measures the clock edges first, so every time follows
``+period_ns``. After the clear, ``STATUS`` must read 0x0000_0006 for a write taken before
the rise and 0x0000_0002 for one taken four periods or more after it, either value in
between, and nothing else. Four periods are the window of the RTL, which has no lag between
the request and the pin; the interface specification gives 4 ns, which holds the layouts'
lag too. ``mgmt_ack`` must rise exactly once for the write, after the rise.

Sign-off takes at most twelve runs of one bench, and each configuration already lists
twelve. ``+release_sweep`` therefore runs the same sweep inside ``test=core_reset``, after its
part on a ``STATUS`` write across a core reset, and the three configurations of release 1.5
list ``test=core_reset +release_sweep`` (the derivative ``test=core_reset +scan_clear
+release_sweep``) in place of ``test=core_reset``. The run alone is ``make
bench-reset-release``, a landing target, at 943 and 870 ps.

==============================  ===========  ===========
make bench-reset-release        943 ps       870 ps
==============================  ===========  ===========
trials                          269          268
edge 0 before the rise          129          128
four periods or more after it   16           16
inside, flag kept / cleared     94 / 30      88 / 36
cycles                          129,375      136,593
==============================  ===========  ===========

On release 1.2's register block the run fails (``make bench-reset-release-selftest``, a
landing target): 28 trials read 0x0000_0002 where 0x0000_0006 was due, at every delta from
-0.9 to -0.1 ns, each where edge 0 and the rise fall between the same two ``clk_core``
edges. The first message is::

   ERROR cycle 44953 (42391337): delta -0.900 ns, end of period, phase 916 ps: STATUS 00000002, expected 00000006 (write taken before the rise)

The fault ``tests/faults/eco3_no_reset_tail.patch`` takes ``reset_tail`` out of the flag's
reset term in the mend's RTL patch, and all three configurations of release 1.5 list it, so
every whole sign-off repeats that failure.

Late synchronizers
------------------

The RTL runs have no delays, so a request taken before the rise always reaches the core in the
first cycle after the reset, and a hold of one cycle would pass them. ``make
bench-reset-release-late`` runs ``test=reset_release`` with two synchronizer models in place of
the RTL's (``checks/sync_late_model.sv`` and ``checks/reset_sync_late_model.sv``): the request
synchronizer's first flop keeps its old value when its input changed less than
``+request_late_ps`` before the edge, the request level reaches it ``+request_lag_ps`` after it
leaves the bridge's register, and the core reset synchronizer's first flop keeps the reset
when the pin rose less than ``+reset_late_ps`` before the edge. With a late window of 900 ps
nearly every change resolves a cycle late. Four cases run at 943 and 870 ps, and the mend
passes all eight. The table gives the trials inside the window that kept the flag and that
cleared it:

=============================  ===========  ===========
Case                           943 ps       870 ps
=============================  ===========  ===========
request late                   58 / 66      52 / 72
reset late                     123 / 1      119 / 5
both late                      96 / 28      90 / 34
request late, 0.8 ns behind    27 / 97      19 / 105
=============================  ===========  ===========

``make bench-reset-release-late-selftest`` makes the hold shorter or longer and needs each to
fail: a hold of one cycle fails with the late request (24 trials), one of two cycles with the
late request 0.8 ns behind (20 trials), and one of four cycles the check that a write taken
four periods after the rise clears the flag, with the late reset (3 trials). Both are landing
targets.

The mend covers a request lag from 0 to one ``clk_core`` period. ``make check-reset-lag`` (an
own check, in ``make own-checks`` and each grade's) measures it on the routed top with the
sign-off parasitics, at the slow and the fast corner.

Sign-off of release 1.5
-----------------------

The recorded whole sign-offs of the three mended tops (``runs/release_1.5.rst``) ran each
configuration's twelve runs with the sweep inside ``test=core_reset``: ``bench`` passed 16 of 16
items, ``gatesim`` 24 of 24, ``coverage`` every line and branch, and ``mutants`` 29 of 30 and 19 of 20
in each top, with the survivors of the earlier releases (top 20 and 103 in the 1.06 GHz block and
top 20 and 103 in the grade, top 20 and 102 in the derivative). The mend's fault was caught in each, by
``test=core_reset +release_sweep``, together with release 1.2's three faults and the derivative's two::

   eco3_no_reset_tail  caught by bench:run/test=core_reset,release_sweep: BENCH FAIL, after: ERROR cycle 93760 (88416337): delta -0.900 ns, end of period, phase 915 ps: STATUS 00000002, expected 00000006

Not covered by the bridge mend's run
------------------------------------

* Sign-off's bench and gate simulations have no delays. The late synchronizers run in the
  project's own simulator only, on the RTL, and their late windows and lag are chosen, not
  taken from the layout. The layout's lag is measured by ``make check-reset-lag``.
* Each trial takes the first ``clk_mgmt`` edge that puts the rise in its quarter, so the
  phases inside a quarter are not swept. At 870 ps the two clocks line up on a 10 ps grid,
  and each quarter sees a few phases only. No delta between -0.943 and -0.9 ns is tried.
* The fall of ``rst_core_n`` always comes at a ``clk_core`` falling edge, no lookups run
  during the trials, and the bench's model takes the flag from the value read rather than
  predicting it, so the run's own checks alone cover the flag.
* That the bridge is idle at edge 0 is checked at the pins only (``mgmt_req`` high and
  ``mgmt_ack`` low 1 ps before the edge).
