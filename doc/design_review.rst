==========================
Ucluelet-NRT design review
==========================

Before design work started, the plan was reviewed by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed its budgets,
and reported only faults that they could show, each with its failing case. The plan was
then fixed, and the Ucluelet-NRT specification carries every fix below. The last column
names the bench run, check or sign-off step that covers each case.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Every slot's lookup reads one memory (all pipes at index 0x0005, or a table packed
       into memory 0 by a memory field in the high index bits). A write-shadow or commit
       to that memory never gets a cycle. With the interface memory in egress bits
       [9:8], every table of 256 interfaces or fewer reads only memory 0, so no interface
       write lands at line rate.
     - serious
     - The memory is selected by the low index bits in both tables, the interface table
       is not read on a miss, and the status shows busy and the wait. No bound exists
       without delaying a lookup, which the requirements forbid, so the specification
       states the wait.
     - bench run test=hotspot
   * - 2
     - A core reset lands while a read's acknowledge is crossing to ``clk_mgmt``. The
       reset clears the core's read data, and ``mgmt_ack`` rises with zero or mixed data.
     - serious
     - The read data hold register has no reset, its value is captured into a
       ``clk_mgmt`` register before ``mgmt_ack`` rises, and the minimum core reset
       length covers that capture.
     - bench run test=cross_reset
   * - 3
     - At 1,024 entries per shard, a write-shadow to 0x0500 names a memory that does not
       exist. The command waits forever, or the index aliases to 0x0100 and overwrites a
       live entry.
     - serious
     - None needed at the chosen 2,048 entries, where every index is in range. For a
       build of fewer entries the top generates a range check. A command beyond the table
       is refused with the sticky ``index_error`` in the status register and sent to no
       shard, and a lookup beyond it is answered as a miss. At 2,048 neither exists. The
       top's synthesis with the shard as a black box (the landing's recipe) gave the same
       netlist of 5,475 cells before and after the check was added.
     - bench runs test=beyond_table and test=random,seed=3 of the 1,024-entry build
       (``make bench-1024``, in CI)
   * - 4
     - Commit writes a whole row without reading it. Write-shadow 0x010, write-shadow
       0x020, commit 0x010 puts 0x020's copies into row 0x010, served with good parity.
     - serious
     - Commit is a read-modify-write under the same free-cycle rule.
     - bench run test=commands
   * - 5
     - A command pending across a core reset runs during the table clear and leaves rows
       uncleared, or a write-shadow is cut between its read and its write and software
       later sees busy low and no error, as after a success.
     - serious
     - Commands wait until the clear is done. A sticky ``core_reset_seen`` flag, cleared
       by writing one, tells software that the tables were cleared. An access pending
       across the reset is performed after it, on the reset state, with no claim that
       this is harmless to repeat.
     - bench run test=core_reset, ``make xcheck``
   * - 6
     - A clock-gated register whose enable is low during reset keeps its old or unknown
       value, such as the held response header after a reset in mid-traffic.
     - minor
     - Clock gates open while their domain is in reset.
     - ``make xcheck``, bench run test=core_reset
   * - 7
     - Staging registers rewritten while a command waits change that command (stage E1,
       issue write-shadow A, stage E2, and A receives E2).
     - minor
     - The staged entry and index are copied into the command at issue.
     - bench run test=commands
   * - 8
     - No minimum reset length was stated. A pulse shorter than a clock period is missed
       by the synchronizer, and a short core reset lets a repeated read overwrite the
       read data during its capture.
     - minor
     - The specification derives each minimum, 32 ``clk_core`` and 4 ``clk_mgmt`` cycles
       for ``rst_core_n`` and 4 ``clk_mgmt`` cycles for ``rst_mgmt_n``, with both clocks
       running.
     - bench runs test=core_reset, test=mgmt_reset and test=cross_reset
   * - 9
     - A pipe presenting in its slot during the table clear launches a read on a memory
       that the clear is writing.
     - minor
     - Slot strobes start, and requests are taken, only after the clear.
     - bench runs test=latency and test=core_reset
   * - 10
     - One flipped active-copy bit serves the other copy, which has good parity, with no
       miss flag.
     - minor
     - The active bit is stored three times, a lookup takes the majority, and a
       disagreement is counted as a neighbor error.
     - bench run test=errors
   * - 11
     - With a register beside each memory pair (the option for L = 13), a command read
       and a lookup read in one pair in the same cycle lose one of the two results.
     - minor
     - None needed at L = 11, which has no pair register. With the option, a command's
       read data bypasses the pair register, or the free-cycle rule applies to the pair.
     - no test at L = 11, where the case cannot occur. With the option, bench run
       test=hotspot.
   * - 12
     - At 172.8 x 138.24 um the shard cannot reach 52% utilization. Its macros take 47%,
       which leaves 0.066 um2 for each of 18,000 cells, once the hold buffers into the
       memories are counted.
     - serious
     - The outline is sized from the first placement at 52% with macros included, first
       estimate 190.08 x 138.24 um. All memories of a shard share one write data bus, so
       hold delay is added once for each net.
     - the floorplan check (make check-floorplan) in CI
   * - 13
     - An 8 um pin channel between a memory pair has 388 tracks on M3 and M5 for at least
       397 nets, and four pairs with a workable channel do not fit 172.8 um. Widening the
       shard put the die at 1.58:1 with a vertical spine, too close to the 1.6 limit.
     - serious
     - Pin channel of 12.5 um and shard 190.08 um wide. The die is planned with a
       horizontal spine between the north and south pairs, 406.08 x 328.32 um (1.24:1),
       with the request links and header buses along the spine.
     - global route of the shard with its congestion map, and the floorplan check (make
       check-floorplan) in CI
   * - 14
     - A shard height of 138.2 um is off the row and track grid, so the MX and R180
       copies put their pins off the top's tracks.
     - minor
     - Every outline is a multiple of 8.64 um (138.24 um).
     - the floorplan check (make check-floorplan) in CI
   * - 15
     - Fed at single points on 50 um bumps, the top's static drop comes to about 2.9%,
       over its 1.5% share, while the shard's 1.0% is five times what it needs.
     - minor
     - The budget is split 0.5% to the shard and 2.0% to the top, and the bumps are given
       to sign-off as pad-sized areas 50 um apart or closer.
     - signoff ir at both levels and make check-ir

The reviewers also checked the twelve home-to-target routes and their answers, the use of
the lanes, the fixed alignment and latency, the data widths and the 802.1Q tag, the zero
rows, the slot strobe timing against the 615 ps budgets, a management reset while the core
acknowledges, the scan chains and the stage timing at the slow corner, and found them
sound.

Second review
=============

The fixed plan was reviewed again in the same way. Five cases came out of it, and the
specification carries their fixes too.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A flow at line rate to one neighbor reads that entry's memory in every cycle. A
       command to that memory, even the update of that very neighbor, then waits for as
       long as the flow lasts.
     - serious
     - Each shard's target station, and the interface table, keep the row of the last
       lookup and answer a repeat from it without enabling the memory. What remains is
       lookups alternating between two rows of one memory in every cycle. They hold a
       command off until the first cycle without such a read, and the specification
       states it.
     - bench run test=hotspot
   * - 2
     - The 615 ps pipe budgets did not say what clock arrival they count from. Counted
       from the clock pin, the output paths would lose the insertion delay to the edge
       strips out of the 300 ps left inside the block.
     - serious
     - The budgets count from the mean clock arrival at the pipe port registers, as
       sign-off measures them. The block's Liberty model carries the insertion delay to
       those registers, and the clock report gives it.
     - sign-off timing of the top (port budgets and skew at the port registers)
   * - 3
     - The core-reset flag sat on the ``clk_mgmt`` side, so a management reset, alone or
       with a core reset, cleared it, and software no longer learned that the tables had
       been cleared.
     - serious
     - ``core_reset_seen`` lives in ``clk_core`` with reset value 1, is cleared only by
       software, and a management reset leaves it.
     - bench runs test=mgmt_reset and test=cross_reset
   * - 4
     - A reset could change the crossing registers under a transfer. A management reset
       cleared the captured address and data while the core was performing the access,
       and a clock gate opened by the core reset could load the read data hold register
       while the management side captured it.
     - serious
     - The captured address, data and write bit, and the read data hold register, have
       no reset and change only on their own load enable, never through a clock gate
       that a reset opens.
     - bench runs test=mgmt_reset and test=cross_reset, ``make xcheck``
   * - 5
     - A disagreement of the active bits was found at the target station, but no lane
       carried it to the top, so it could not be counted, and whether it meant a miss was
       not stated.
     - minor
     - The vote error travels on answer lanes A and B and on the local answer. The
       majority copy is returned as a hit, and the disagreement is counted in
       ``NB_ERRORS``.
     - bench run test=errors


Release 1.1 review
==================

The plan and the interface specification of release 1.1 (``IF_CAPTURE``, the new ``ID``, the
ECO and its spare cells) were reviewed in the same way, without the RTL or the testbench. Nine
cases came out of it. None needed a change of the design, and the specification carries the
fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Read as "the stage 8 register holds the egress", two registers after it capture the
       egress of the next lookup (pipe 1 good at cycle 101, pipe 2 failing at 102 reads
       0x8002_00AA).
     - serious if so
     - The stage 8 register does not hold the egress, which goes only into the memory's
       address latch. The capture takes it from the merged answer and carries it through
       two registers. The plan now names the tap.
     - bench run test=if_capture (failures among good lookups in the next slots), and a
       fault with the egress one stage early, which it catches
   * - 2
     - An access performed one cycle before or after a capture gives another outcome than
       on the same edge, and the specification gave only the same-edge outcome, so a
       testbench could not tell a correct result from a wrong one.
     - moderate
     - A new row of Where requests meet says the order is free there and lists both
       outcomes of each access.
     - bench run test=if_capture, which places the performed cycle from the pins and
       checks one cycle before, on and after the edge
   * - 3
     - "The same lookups that IF_ERRORS counts" conflicts with a clear in the capture's
       cycle and with a saturated counter.
     - minor
     - The register now loads on every failing lookup whether or not the counter can count
       it.
     - bench run test=if_capture (clear_counters in the capture's cycle)
   * - 4
     - The interface specification did not say which lookups read the interface table, so
       a lookup of an invalid entry whose egress points at a bad row was undefined.
     - minor
     - Only a lookup whose selected copy is valid with good parity reads it, as the plan
       says. The interface specification now says so too.
     - bench run test=if_capture (invalid entries and neighbor parity failures capture
       nothing)
   * - 5
     - A spare group of 12 gates cannot build the four-bit field it was sized for (about
       sixteen gates, eight of them AO22-class).
     - moderate
     - The sizing is restated: a group takes a two-bit field or a small header rule, and the
       two groups at one place together a four-bit field. The set is unchanged.
     - the specification, section Release 1.1
   * - 6
     - "The nearest leaf" could be a gated one, which would lose captures, and "a chain
       beside them" could be chain 8 in ``clk_mgmt``.
     - moderate
     - The ECO takes leaves of the ungated ``clk_core`` tree only, and a chain link only
       between registers on such leaves. The plan now says so.
     - ECO log (every new register's leaf), ``make scan-shift`` (chain 3, 522 flops),
       sign-off ``clocks`` and ``crossings``
   * - 7
     - The ECO has no hold repair, and new scan links between leaves may miss hold at FF.
     - minor
     - No new path missed. The closest, a new scan link, keeps 18 ps at FF.
     - sign-off hold of ``nrt_top_eco1`` at SS and FF, ``make check-flat-timing``
   * - 8
     - "Full scan" conflicts with 32 spare flops on no chain.
     - minor
     - The plan states the exemption, and the scan check holds the spares off every chain.
     - ``make scan-shift`` and its bad-input case
   * - 9
     - The ``interface`` field was called "the interface table row", while the plan uses
       "row" for a memory row.
     - minor
     - It now reads as the index of the interface entry, as ``IF_COMMAND.egress`` takes it.
     - the interface specification, section IF_CAPTURE


Release 1.2 review
==================

Release 1.2 adds ``IF_CAPTURE.overrun`` and changes ``ID``. The cases below were worked
through the interface specification before the testbench was written. Each is a place where
the new bit meets a clear, a counter clear, a read or a reset, and where the release 1.1
text allowed more than one outcome or none. None needed a change of the design,
and the specification now fixes each outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``IF_CAPTURE`` reads 0xC002_0155 and software writes 0x8000_0000. A failure of
       pipe 1 on interface 0x2AA loads at the edge of the write. Taken after ``valid`` is
       tested, it both loads the fields and sets ``overrun`` (0xC001_02AA), and software
       believes a failure was lost after its clear.
     - moderate
     - The failure is the first after the clear. It is captured and ``overrun`` reads 0
       (0x8001_02AA), whatever it was before.
     - bench run test=if_overrun (a failure in the performed cycle with ``overrun`` 0 and
       1 before, and with a second failure one cycle later, which sets it)
   * - 2
     - A failure one cycle before the clearing write sets ``overrun`` (or is captured), and
       the write clears it at the next edge. Software reads 0 in both bits and has no sign
       of that failure in ``IF_CAPTURE``.
     - minor
     - None in the design, since the write and the failure are ordered by their edges. The
       specification states the outcome and that only ``IF_ERRORS`` shows the failure.
     - bench run test=if_overrun (a failure one cycle before the performed write with
       ``valid`` 0, with ``valid`` 1 and with ``overrun`` 1, ``IF_ERRORS`` read after each)
   * - 3
     - ``STATUS.overrun`` is W1C, so software clears ``IF_CAPTURE.overrun`` the same way with
       0x4000_0000 and expects it to read 0.
     - minor
     - Bit 30 is read only and a write of 1 to it alone changes nothing. A write with bits
       31 and 30 set clears both, through bit 31. The specification names the bit
       ``IF_CAPTURE.overrun`` where the two could be confused.
     - bench run test=if_overrun (0x4000_0000 with ``overrun`` 1 and 0, in the cycle of a
       failure, 0x7FFF_FFFF and 0xC000_0000) and test=if_capture (0x7FFF_FFFF)
   * - 4
     - A counter clear in the cycle of a failure while ``valid`` is 1. The failure is not
       counted, and ``overrun`` could follow the counter and stay 0.
     - minor
     - ``overrun`` is set whether or not ``IF_ERRORS`` counts the failure, as the capture
       itself is. A counter clear leaves all four fields.
     - bench runs test=if_overrun and test=if_capture (a failure in the performed cycle of
       the counter clear, ``IF_ERRORS`` read after it)
   * - 5
     - A read in the cycle in which ``overrun`` or ``valid`` changes. Fields taken from two
       cycles could read 0x4000_0000 (``overrun`` without ``valid``) or a new ``valid``
       with old fields.
     - moderate
     - A read returns the register before the edge of its cycle, all four fields from that
       cycle, so a read near a change is exact before or after it, and ``overrun`` 1 with
       ``valid`` 0 is never read.
     - bench run test=if_overrun (reads placed in the cycle of a first capture and of a
       setting of ``overrun``, and one cycle after), and every read of ``IF_CAPTURE`` in
       every run checked for ``overrun`` without ``valid``
   * - 6
     - The release 1.1 text said that the core reset clears "all three fields", which left
       ``overrun`` across either reset undefined.
     - minor
     - The core reset clears all four fields, and a management reset leaves them.
     - bench run test=if_overrun (each reset alone in mid-traffic with failing lookups,
       with a read in the first cycle after it ends)
   * - 7
     - Release 1.1 software reads 0x4E52_5402 and cannot tell a block with bit 30 from one
       without it.
     - minor
     - ``ID`` reads 0x4E52_5403.
     - bench run test=if_overrun, and the ``ID`` reads of test=commands, test=mgmt_reset
       and test=cross_reset


Release 1.3 review
==================

The 1.15 GHz grade's section of the specification was reviewed against its budgets by a
reviewer who had only the requirements, the specification and the grade's limits. Five cases
came out of it, and the specification carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The grade's workload run on the bench at its default period of 943 ps prints 1.060 G
       lookups/s against the goal of 1.149, and gives power and IR 7.8% too little activity.
       At 870 ps the goal leaves 0.04%, so one idle slot in 2,500 cycles fails it.
     - serious
     - The grade's bench runs at 870 ps through the bench's own period setting, with no
       change of the bench, and the workload keeps one lookup in every cycle of its measured
       window.
     - the grade's ``bench`` with the workload run and the goal ``bench_lookup_rate_gps``
       (1.1494 G lookups/s in the shard's and the top's runs)
   * - 2
     - The floorplan section gives the first estimate, a 406.08 x 328.32 um die and a 190.08
       x 138.24 um shard, while the grade keeps the built 406.08 x 293.76 um die. Read against
       the estimate, the grade either loses the drop-in or has no area for repeaters.
     - serious
     - The grade's section states the built outlines (die 406.08 x 293.76 um, shard 190.08 x
       120.96 um) and how much room the shard's outline leaves for cells that timing adds.
     - the floorplan check on the grade (``make own-checks-1150``) and the shard's
       utilization beside release 1.2's
   * - 3
     - A shard of 207.36 x 103.68 um passes the area goal but does not fit two shards, two
       strips and a channel in the 406.08 um die, and a side off the 8.64 um grid puts the
       mirrored pins off the top's tracks.
     - minor
     - The grade keeps the shard's outline side for side.
     - the floorplan check on the grade (outline, channels, pins on track in all four
       orientations), and the block LEF and pin orders equal to release 1.0's
   * - 4
     - Static drop scales with current: memory power rises 8.7% and logic power 8.4%, so a
       level within 9% of its share on release 1.2's grid fails at 870 ps.
     - minor
     - The drop is run first on release 1.2's layouts with the grade's power, and the grid
       may change. Release 1.2's margins (0.14% of 0.5%, 1.31% of 2.0%) made a change
       unlikely, and none was needed.
     - ``make retime-1.2-1150``, the grade's ``ir`` at both levels and the summed drop of
       ``make own-checks-1150``
   * - 5
     - Bringing each shard's delay chain to the top's mean in finer steps can cost the worst
       path: a shard that launches early onto its answer path (-54.6 ps estimated at 870 ps)
       loses up to 12.5 ps when brought to the mean.
     - minor
     - Each instance's chain is set from its own paths across the boundary (answers and
       command results out, requests, commands and ring links in, hold at FF), not from the
       mean.
     - flat timing by class and instance at SS and FF before and after the chain step
       (``runs/g1150/``)


Release 1.4 review
==================

The 4K derivative's section of the specification was reviewed against its budgets by a
reviewer who had only the requirements, the specification and the derivative's limits. Three
cases came out of it, and the specification carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Two pairs of standing memories with the logic band under them give a shard of
       103.68 x 120.96 um and a die of 233.28 x 293.76 um, taller than wide (0.79:1), and
       strips wide enough for 1.2:1 put the die at about 103,554 um2, over its 76,000 um2
       goal. A shard of 138.24 x 95.04 um fits the area goals but places at about 47.6%
       (46.9% with the first placement's cells), under the 48% floor, and would need
       1,214 um2 of cells and taps to reach 52%.
     - serious
     - The logic band stands beside the memories on the channel side, where the station
       sits. The shard is 129.6 x 95.04 um (50.0% placed) and the die 302.4 x 241.92 um
       (1.25:1, 73,157 um2) with strips of 17.28 um, since one grid unit gives 1.18:1 and
       three exceed the area goal. The 138.24 um width is dropped.
     - the floorplan check on the derivative's placed shard and top (``make own-checks-4k``),
       and sign-off's goals ``die_area_um2`` of both levels and ``die_aspect`` of the top
   * - 2
     - The outline was sized on routed cell area (904 um2 in release 1.2) while the
       floorplan check counts the placed shard (674 um2), so 129.6 x 95.04 um places at
       about 50.6%, not 52.5%. A width off the 8.64 um grid was ruled out, although only the
       height must stay on it for the MX copies.
     - minor
     - Utilization is stated as the floorplan check counts it, on the placed shard, and the
       check holds it between 48 and 52%, as for the 1.06 GHz block. The specification
       states the grid: the height on 8.64 um, and the width could take 0.432 um steps in
       the copies flipped about the vertical axis if the check held the mirrored pins on the
       top's tracks. At 129.6 um the shard places at 50.0%, so no finer step was needed and
       both sides stay on the 8.64 um grid.
     - the floorplan check (``make own-checks-4k``): utilization of the placed shard,
       outline multiple, and pins on the top's tracks in all four orientations
   * - 3
     - The smaller die was read as relief for the two classes that were tightest in release
       1.2's flat timing at 943 ps, pipe inputs (+4.9 ps) and home answers from
       ``u_shard0`` (+18.4 ps). Neither path gets shorter. The pipe input paths end in the
       strips within 328 ps, and the home answers keep their length from the inner corner
       to the spine's center, while the shorter spine trunks (134 against 194 um) and south
       rise (121 against 147 um) clock the port registers earlier.
     - minor
     - The specification claims no relief. The first re-timing reports both classes
       by instance, the port registers' clock arrival is set from the port paths inside
       sign-off's window, and each shard instance's clock-pin chain is set from its own
       paths across the boundary.
     - flat timing by class of the first re-timing (pipe inputs +20.1 ps, home answers from
       ``u_shard0`` +34.4 ps) and of the final layouts (+22.7 ps and +502.3 ps) at SS and FF
       in both modes (``make own-checks-4k``), and the top's sign-off (pipe inputs +33.1 ps,
       port registers within 28.1 ps of the mean)


Release 1.5 review
==================

The bridge mend (the specification's section Release 1.5, the RTL patch and ``test=reset_release``)
was reviewed against the rule of the interface specification, edge by edge, by a reviewer who had
only the documents and the sources. Three cases came out of it.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The run has no delays, so a request taken before the rise always reaches the core in the
       first cycle after the reset. Holds of one, two and four cycles pass it as well as three,
       and on a layout where the request lags the pin by about 0.1 ns a hold of one cycle clears
       the flag.
     - serious (verification)
     - Synchronizer models whose first flops resolve a cycle late and whose request level lags the
       pin take the RTL's place in a run of their own, and the mend must pass four cases at both
       periods while holds of one, two and four cycles must each fail one.
     - ``make bench-reset-release-late`` and its self-test, landing targets
   * - 2
     - Three cycles cover the late cases only while the request's lag behind the pin lies between 0
       and one ``clk_core`` period, and the window's end of four periods needs a lag of at least 0.
       Neither document stated it, the constraints bound only the request's data path, and the
       specification said that the pin reaches the reset synchronizer directly, where it passes
       hold buffers.
     - minor
     - The specification states the range and the pin's path. The lag is measured on each routed
       top.
     - ``make check-reset-lag`` in each configuration's own checks, with a self-test
   * - 3
     - In ``scan_mode`` the reset synchronizer is bypassed and the core leaves reset one edge
       earlier, so a request caught one edge late clears the flag.
     - minor
     - The rule is stated for functional mode, where it is needed. No test.
     - the specification, section Release 1.5
