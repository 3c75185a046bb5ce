Top sign-off
============

Each run is ``signoff run signoff/nrt_top.toml -j 4`` on the layout that
``make gds-top`` built just before it, with the shard's routed views and its
GDS from the ECO variant. Runs 2 and 3 were stopped once the layout had to
change, so their later checks did not run.

=====  ==============================================  =========  ========  ========  ==========
Run    Layout                                          Setup SS   Hold      Port      Verdict
                                                                            skew SS
=====  ==============================================  =========  ========  ========  ==========
1      memory clock buffers, reset hold in the flow    -35.3 ps   +12.4 ps  passed    FAIL
2      shard first in each chain, shards balanced      -36.7 ps   met       93 ps     stopped
3      leaf nets evened (15 ps)                        -41.2 ps   met       55 ps     stopped
4      shard views of 19:24, leaves at 10 ps           -8.2 ps    +14.2 ps  38.8 ps   FAIL
=====  ==============================================  =========  ========  ========  ==========

Run 1 failed ``structure`` on the 52 header bits that the RTL ties low, which
are now listed under ``[[allow]]``, and ``equiv`` and ``rtl`` on the shard scan
inputs, which the first chain order rewired. Its crossing entry for the
bridge in shift matched nothing, because sign-off does not search the shift
mode, and was removed. Its setup miss was the reset from ``u_core_reset.second``
to the shard pins, with the shards clocked 100 to 140 ps ahead of the top's
registers (see ``01_layout.rst``).

Run 3 read the shard's abstract as rewritten while the top was being built, so
the shard pins were timed by views newer than the layout's, which cost the
reset paths into the shards another 50 ps against the flow's figure. Run 4 was
built from a copy of the views that sign-off also reads.

Run 4 leaves three misses. Both levels budget the scan inputs at half a period
in the functional mode, so ``scan_in[k]`` to the shard's ``scan_in`` has only
the clock offset for about 150 um of wire::

    fail setup/func/SS: -0.008186 ns (at least 0), scan_in[3] to u_shard1/scan_in[1];
         3 of 4798 endpoints miss, by 0.009337 ns in all

The flow read +6 ps on the same path, so a setup margin above the flow's 10 ps
should close it. ``crossings`` fails because synthesis maps the reset bypass
mux of ``u_core_reset`` as an OA222 with the consensus term
``(rst_core_n | second)``. With ``scan_mode`` at 0 the term is redundant, but the
raw pin still reaches every core register by structure::

    fail reset/rst_core_n: rst_core_n reaches g_pipe[0].u_port.u_index_gate.u_cell.ENA,
         which is no flip-flop ... and 884 more

``record`` has no row for the top in ``runs/signoff.csv`` yet. All three stand
in ``signoff/pending``, which makes the verdict OPEN.

Run 4 in figures (slow corner unless named):

==============================  ====================
Figure                          Value
==============================  ====================
placed cells, cell area         14,406, 1,697 um2
utilization (macros included)   81.1%
setup WNS, TNS (func SS)        -8.2 ps, -9.3 ps
setup WNS (func FF, shift SS)   +139 ps, +267 ps
hold WNS (SS, FF)               +39.0 ps, +14.2 ps
clock latency, skew, port skew  452 ps, 59 ps, 39 ps
clock slew (typical)            52 ps
router violations, DRC          0, 0
wire length, vias               295,155 um, 143,239
power, IR drop                  217 mW, 1.31% (9.2 mV)
lookup rate, latency            1.0604 G/s, 11 cycles
==============================  ====================

Power and drop count each shard at its own run's power. ``lvs``, ``routing``,
``ir``, ``clocks``, ``equiv``, ``rtl``, ``gatesim``, ``mutants``, ``drc`` and
``levels`` pass.

Runs 5 and 6
------------

Two changes came in before run 5. The reset bypass of the synchronizers is now the kit's
AND-OR cell written out in the RTL, so synthesis adds no consensus term through which the
raw pin reached the registers, and the shard keeps a quarter of the period from its scan
input to its first flop (707 ps outside), which gives the top's wire from the north pins
the room it lacked. Run 5 passed ``slack`` and ``crossings``, and failed ``electrical``::

    fail slew/func/SS: 15 pins over; worst _07550_/A1 0.4007 ns (at most 0.32)

The net is the output of the inverter of ``scan_mode``. Case analysis holds ``scan_mode``
in both modes, so the timer in the flow saw no transition on it and repair never buffered
it, while sign-off measures its slew all the same. A repair margin of 20% alone did not
help (0.383 ns). The ECO stage now repairs the limits once with ``scan_mode`` released,
which put one buffer on the net, and holds it again.

Run 6 passed 29 checks, among them ``slack`` (setup +4.9 ps at SS, hold +14.7 ps),
``electrical``, ``crossings``, ``drc``, ``lvs``, ``ir`` (1.31% on VDD, 1.16% on VSS),
``gatesim``, ``mutants`` and ``levels``. Its one failure was ``record``, on the pending
row that had waited for this first recorded run. The row is removed, and a run that shows
the verdict without it has not been made yet. The summary is in ``03_signoff_run6.txt``.
