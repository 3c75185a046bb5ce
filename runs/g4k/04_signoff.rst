The 4K derivative signed off
============================

Runs: the derivative's whole sign-off runs 4 (shard) and 5 (top), ``make NRT_GRADE=4k signoff-shard-grade`` and
``make NRT_GRADE=4k signoff-top-grade`` with ``SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, 2026-12-27,
on the final layouts of shard run 3 and top run 4 (``02_signoff.rst``), which did not change. The
shard's run took 21 min, the top's 43 min (it started while the shard's was in its last checks, and
its make first wrote the top's hand-off views).

What changed since runs 3 and 4: release 1.2's testbench at 1,024 entries takes the derivative's
correction, ``tb/nrt_tb_4k.patch``, applied to the derivative's copy of the sources only. Its
``test=hotspot`` composes every index from the memory field, so that the target of its last part,
0x0466 before, lies inside the 1,024-entry table, and ``+scan_clear`` adds to the derivative's
``test=core_reset`` a core reset in ``scan_mode`` whose clear must leave every row of both
tables (verification document, section The 4K derivative). The eight rows of
``signoff/pending`` for the derivative were removed before the runs, and the file with them.

=================  =====================================  ==========================================
Level              Verdict                                Open before (runs 3 and 4)
=================  =====================================  ==========================================
``nrt_shard_4k``   SIGNOFF PASS, 29 passed (run 4)        bench, coverage, mutants, gatesim
``nrt_top_4k``     SIGNOFF PASS, 31 passed, faults 5 of   bench, coverage, mutants, gatesim, levels
                   5 (run 5)
=================  =====================================  ==========================================

=============================  ======================  ======================
Figure                         Shard (run 4)           Top (run 5)
=============================  ======================  ======================
bench runs                     12 of 12 (15 items)     12 of 12 (16 items)
gate simulation                24 of 24 items          24 of 24 items
lines, branches covered        192 of 192, 74 of 74    555 of 555, 223 of 223
mutants caught, all            26 of 30 (bar 26)       29 of 30
mutants caught, control        18 of 20 (bar 14)       19 of 20
setup, hold (ps)               +41.0, +22.3            +33.1, +9.4
power                          24.55 mW                120.98 mW
=============================  ======================  ======================

Both runs wrote the same figures to ``runs/signoff.csv`` as runs 3 and 4, so the file did not
change. The survivors and why no stimulus at the pins can show them are in the verification
document, section The 4K derivative. The excerpts of both runs are in
``04_signoff_shard_run4.txt`` and ``04_signoff_top_run5.txt``.
