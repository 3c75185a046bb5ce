1.15 GHz grade: release 1.2's layouts timed at 870 ps
=====================================================

The 1.15 GHz grade starts from release 1.2's layouts as they stand: the shard of ``build/shard`` and
the top of release 1.2's ECO (``build/top/orfs/results/asap7/nrt_top/eco2``). We timed both levels
against the grade's limits (``clk_core`` at 870 ps, pipe budgets of 565.5 ps, the shard's 870 ps
port budgets of ``constraints/nrt_shard_1150.func.sdc``) and ran the static drop with the grade's
memory power, 3.26 mW for each 256x128 and 2.17 mW for each 256x64 memory. No cell was placed, moved
or routed. The figures below replace the estimates in the specification's section on the 1.15 GHz
speed grade. Every run is of 2026-12-26, times in UTC.

Runs
----

The record's figures come from ``make retime-1.2-1150 SIGNOFF_JOBS=4``, started at 14:48, and
``make budgets-1150``. The target runs ``signoff run signoff/nrt_shard_1150.toml --only
timing,power,ir -D build=build`` into ``build/signoff/retime_1.2_shard``, then the top's timing and
ir into ``build/signoff/retime_1.2_top`` with ``top_layout``, ``shard_views``, ``shard_lef`` and
``shard_gds`` set to release 1.2's, then flat timing at 870 ps into
``build/g1150_retime/flat_timing``. The shard's run is ``SIGNOFF PARTIAL`` (10 passed), the top's
``SIGNOFF FAIL`` on slack, as 870 ps is expected to give, and the flat check fails at func SS.

The target's first form, at 13:46, failed in three ways, and each was fixed before the run above:

* The top's sign-off exits 1 on the slack failure, and make stopped before flat timing. The target
  now takes a verdict of FAIL from these runs but not an error or a missing report.
* The top's ir took each shard's power from the report of the grade's shard run, which a concurrent
  run had emptied (``error run: macro.report: there is no file``). Run again later, ir passed at
  0.87786% and 0.92057% with ``u_shard0`` to ``u_shard3`` at 0.0 W: sign-off takes a block's power
  from its run only where that run read the same GDS, and the grade's shard run read the grade's.
  The target now runs the power group on release 1.2's shard too, and times the top with a
  configuration that it writes, ``build/signoff/retime_1.2_top.toml``, which includes the grade's
  and states ``macro_mw.nrt_shard`` as that run measured it (52.736 mW; the grade's shard run gives
  52.769 mW).
* ``budgets-1150`` passed its output folder with a leading space from a line continuation, and the
  shell ran the path as a command (``No such file or directory``).

Flat timing at 870 ps
---------------------

The check's lines (``build/g1150_retime/flat_timing``)::

    FAIL  func slow: setup -54.6 ps, hold 39.7 ps, 13487 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (229 outputs that drive nothing have no wire)
    pass  func fast: setup 116.7 ps, hold 11.5 ps, 13487 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (229 outputs that drive nothing have no wire)
    pass  shift slow: setup 48.2 ps, hold 34.1 ps, 13510 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (229 outputs that drive nothing have no wire)
    pass  shift fast: setup 425.2 ps, hold 11.5 ps, 13510 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (229 outputs that drive nothing have no wire)

==========  ===============  ===============  ==============  ==============
Session     Setup at 943 ps  Setup at 870 ps  Hold at 943 ps  Hold at 870 ps
==========  ===============  ===============  ==============  ==============
func SS     +4.9             -54.6            +39.7           +39.7
func FF     +140.2           +116.7           +11.5           +11.5
shift SS    +121.2           +48.2            +34.1           +34.1
shift FF    +498.2           +425.2           +11.5           +11.5
==========  ===============  ===============  ==============  ==============

The 943 ps figures are release 1.2's (``release_1.2.rst``). At func SS 58 endpoints miss, with a TNS
of -845.5 ps, in two classes. No hold figure moved, because no hold check depends on the period and
the grade keeps every minimum delay. The shift SS figure is the read data crossing bound, which the
grade's constraints set to one period (870 ps).

Setup at func SS by class, from ``classes.rst`` at 870 ps and ``../top/12_eco2_classes.rst`` at
943 ps, beside the specification's estimates:

=================================  ================  ===========  ============================
Class                              943 ps (1.2)      Estimate     870 ps
=================================  ================  ===========  ============================
top, from pipe inputs              +4.9              -18.6        -18.6 (44 fail, TNS -441.6)
home answer from u_shard0 (R0)     +18.4             -54.6        -54.5 (14 fail, TNS -403.9)
top, to pipe outputs               +26.5             +2.9         +3.0
inside a shard (each instance)     +86.6             +13.6        +13.6
top internal                       +102.1            +28.8        +29.1
top, to scan ports                 +73.2                          +36.2
reset into a shard (u_shard0)      +147.2                         +74.2
scan in into a shard (u_shard2)    +121.5                         +84.5
every other class                  at least +302.0                at least +229.0
=================================  ================  ===========  ============================

The layouts lost what the specification predicted, because no delay depends on the period: 73 ps on
every register path (the reset's bound is one period too) and 23.5 ps on the pipe port paths, whose
budgets fell by 49.5 ps. The scan ports and the shards' scan inputs lost 37 ps, since their func
budget fell from 471 to 435 ps. The estimates for top internal and pipe outputs started from
release 1.1's +101.8 and +26.4 ps, hence the 0.1 ps. The class table rounds the path list's
-54.55 ps to -54.5, where the session's own report prints -54.6.

Each level's own sign-off
-------------------------

The timing groups of ``retime_1.2_shard`` and ``retime_1.2_top`` (the top's second run gave the same
figures as its first), beside release 1.2's runs at 943 ps (``signoff.csv``). The shard is timed
against the grade's budgets, and the top against its limits with release 1.2's shard timing view.
Setup is the worst of register and output setup, in ps:

================  ==============  ==============  ==============  ==============
Check             Shard, 943 ps   Shard, 870 ps   Top, 943 ps     Top, 870 ps
================  ==============  ==============  ==============  ==============
setup, func SS    +62.4           +10.7           +12.6           -60.4
hold, func SS     +49.6           +49.6           +39.7           +39.7
setup, func FF    +128.5          +95.8           +146.3          +122.8
hold, func FF     +20.5           +20.5           +14.8           +14.8
setup, shift SS   +3,269.9        +3,269.9        +137.8          +64.8
hold, shift SS    +49.6           +49.6           +21.9           +21.9
setup, shift FF   +3,363.4        +3,363.4        +508.4          +435.4
hold, shift FF    +20.5           +20.5           +10.3           +10.3
================  ==============  ==============  ==============  ==============

The shard passes every slack item at 870 ps. Its worst path is now inside it, the memory read into
the answer register (``g_memory[0].u_memory.u_macro/rd_out[125]`` to ``u_lookup.answer_copy[36]``),
which lost the whole 73 ps from +83.7 ps and rests on the memory's typical-only view. Next comes the
home answer output ``home_ans_copy[46]`` at +12.4 ps. At 943 ps the worst was the scan input
``scan_in[1]`` at +62.4 ps, and the estimate of about -10 ps took that path down by the whole 73 ps.
The grade's budgets, derived again from flat timing at 870 ps, move time between the levels instead.
Scan in leaves 650 ps outside instead of 707, so ``scan_in[1]`` lost only 16 ps (+46.4 ps), while
the home answer outputs leave 662 ps outside instead of 472, and ``home_ans_copy[46]`` fell from
+275.4 to +12.4 ps.

The top misses setup at func SS on the same path as flat timing, here through the shard's view::

    FAIL  slack        34 of 36 items passed, 67 s
            fail setup/func/SS: -0.060372 ns (at least 0), u_shard0/home_ans_valid to u_header.u_interface_table.g_memory[3].u_ram.u_macro/addr_in[3]; 35 of 4865 endpoints miss, by 0.5478 ns in all
            fail min_period/func/SS: -0.000194 ns (at least 0), u_shard0/clk_core; 4 of 4 endpoints miss, by 0.000776 ns in all

The 35 endpoints are 18 interface memory pins and 17 pipe input registers. The top's own timing
puts the worst pipe input at -7.0 ps, 11.6 ps better than flat timing, and we have not traced that
difference. The second item is the minimum period that release 1.2's shard view states for
``clk_core`` (870.19421 ps in ``build/shard/abstract/nrt_shard_slow.lib``), 0.19 ps above the
grade's period. The shard's own run at 870 ps passes, so this is a figure of the view written at
943 ps, and a view written from the grade's shard will state its own.

Static drop
-----------

Each level's drop with the grade's memory power, from the ir items of ``retime_1.2_shard`` and
``retime_1.2_top``, beside release 1.2's at 943 ps:

=========================  =============  =============  =============  =============
Level                      VDD, 943 ps    VDD, 870 ps    VSS, 943 ps    VSS, 870 ps
=========================  =============  =============  =============  =============
shard (at most 0.5%)       0.13857%       0.15029%       0.12843%       0.13914%
top (at most 2.0%)         1.3079%        1.4167%        1.1566%        1.2529%
sum (at most 2.5%)         1.446%         1.567%         1.285%         1.392%
=========================  =============  =============  =============  =============

The sums at 870 ps are those of ``make check-ir`` on the two runs::

    pass  VDD: shard 0.150% + top 1.417% = 1.567% (at most 2.5%)
    pass  VSS: shard 0.139% + top 1.253% = 1.392% (at most 2.5%)

Both levels rose by about 8% with their power (the top's drop counts 235.0 mW against release 1.2's
217.0 mW), and the worst points stay where they were, at ``u_shard1`` for VDD and ``u_shard2`` for
VSS. Release 1.2's grid holds at 870 ps with 0.58% of the top's share and 0.35% of the shard's
left on VDD.

Budget split
------------

``summary.txt`` of ``budgets-1150``, in ps. For each group of shard pins it gives the worst slack
over the four instances, the largest part inside and outside the shard, and the grade's budgets
(inside is the period less 28 ps of uncertainty and the outside budget)::

    group              dir    pins   slack  inside  outside budget in budget out  worst
    clear_done         output    4   317.7   311.0    213.3     332.0      510.0  u_shard1 clear_done
    command bus        input   312   333.0   214.3    330.2     342.0      500.0  u_shard1 cmd_index[4]
    command result     output  516   229.0   148.7    489.6     332.0      510.0  u_shard0 cmd_done
    home answer        output  256   -54.6   152.1    768.1     180.0      662.0  u_shard0 home_ans_valid
    home request       input    56   260.2   210.3    387.7     282.0      560.0  u_shard1 home_req_route[1]
    reset              input     4    74.2   503.3    264.5     542.0      300.0  u_shard0 rst_core_n
    ring X answer      input   516   387.8   271.8    272.4     320.0      522.0  u_shard2 x_ans_a_in_copy[34]
    ring X answer      output  516   387.8   232.7    303.9     320.0      522.0  u_shard1 x_ans_a_out_copy[34]
    ring X request     input    52   443.7   249.7    168.1     320.0      522.0  u_shard2 x_req_a_in_valid
    ring X request     output   52   443.7   136.5    283.9     320.0      522.0  u_shard1 x_req_a_out_valid
    ring Y answer      input   260   348.3   271.4    285.3     320.0      522.0  u_shard0 y_ans_a_in_copy[55]
    ring Y answer      output  260   348.3   235.3    312.2     320.0      522.0  u_shard1 y_ans_a_out_copy[55]
    ring Y request     input   100   416.0   262.3    186.0     320.0      522.0  u_shard1 y_req_b_in_valid
    ring Y request     output  100   416.0   148.3    300.4     320.0      522.0  u_shard0 y_req_b_out_valid
    scan in            input     8    84.4   160.3    600.4     192.0      650.0  u_shard2 scan_in[1]

Every group keeps both of its parts within budget but the home answer. There the shard's part is at
most 152.1 ps of its 180, and the top's part takes up to 768.1 ps of its 662, so the miss lies in
the top. It is not a ``u_shard0`` matter alone: ``home_ans_valid`` misses in all four instances
(-54.6, -41.8, -19.5 and -15.5 ps from ``u_shard0`` to ``u_shard3``), and 56 home answer pins miss
in all, 47 of them ``u_shard0``'s. Flat timing's class table keeps each endpoint's worst path only,
and for every failing memory pin that is ``u_shard0``'s, so the other instances do not show there.

The failing classes
-------------------

The home answer path runs from ``home_ans_valid`` of the answering shard to the address, chip enable
and write enable pins of the interface memories. The worst, from the session's report (lines left
out are marked)::

                   516.1  516.1   clock network delay (propagated)
     2.0   38.4   75.1  591.2 ^ u_shard0/u_station.home_ans_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     9.2   48.9   39.7  644.5 v u_shard0/output521/Y (BUFx2_ASAP7_75t_L)
     7.8   19.0   37.9  682.4 v rebuffer716/Y (BUFx6f_ASAP7_75t_SL)
    33.0   31.3   29.7  712.1 v rebuffer2571/Y (BUFx12f_ASAP7_75t_SL)
     7.3   37.6   46.7  758.8 v remap5822/Y (AO22x2_ASAP7_75t_SL)
     (...)
     3.3   26.3   47.4  842.9 v _07456_/Y (AO221x2_ASAP7_75t_SL)
     1.8   23.7   28.4  871.4 v _07481_/Y (XOR2x1_ASAP7_75t_SL)
     (five more XOR and XNOR levels)
    11.6   67.2   58.3 1054.7 ^ remap2686/Y (XOR2x2_ASAP7_75t_SL)
     (...)
     0.9   17.3   36.0 1148.7 v _07744_/Y (AO32x1_ASAP7_75t_SL)
     0.5   12.6   31.7 1180.4 v hold2929/Y (BUFx4_ASAP7_75t_L)
     (four more hold buffers)
     1.0   10.4   22.1 1304.2 v hold6343/Y (BUFx2_ASAP7_75t_L)
     5.9   74.1   37.4 1341.6 ^ _07745_/Y (INVx1_ASAP7_75t_L)
           55.6    1.0 1342.6 ^ u_header.u_interface_table.g_memory[3].u_ram.u_macro/addr_in[3] (fakeram_256x64)
                 480.9 1350.9   clock network delay (propagated)
                 -28.0 1322.9   clock uncertainty
                  15.1 1338.0   clock reconvergence pessimism
                 -50.0 1288.0   library setup time
                        -54.6   slack (VIOLATED)

The valid leaves the shard (128.4 ps from its clock, in the split) and crosses the spine through two
repeaters to the merge of the four home answers (``remap5822``, ``_07456_``). From there the path is
the parity of the selected copy, seven levels of XOR from ``_07481_`` to ``remap2686`` (212 ps). A
lookup reads the interface table only for a valid entry with good parity, so the parity picks
between the lookup's and the command's address (``_07744_``). Six hold buffers for the memory follow
(155.5 ps, ``hold2929`` to ``hold6343``). The launching registers of ``u_shard0`` see the clock at
516.1 ps, after its chain of twelve delay buffers, and the memory at 480.9 ps, so 35.2 ps of skew
stand against this path.

The pipe input class is the port registers of the pipes. 44 of them miss: 13 index registers each of
pipes 2 and 3 and 12 of pipe 0, the valid register of those three, the drop flags of pipes 2 and 3,
and ``index[2]`` of pipe 1. The worst by pipe, from the path list, are -18.63 ps (pipe 2), -17.35
(pipe 0), -13.95 (pipe 3) and -2.01 (pipe 1). The worst, reported again in a
session with flat timing's netlists, parasitics and constraints::

           50.6    4.5  513.3 ^ u_header.interface_used$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                 565.5 1078.8 v input external delay
     3.0   17.4    4.7 1083.5 v pipe2_req_index[1] (in)
     0.6    9.1   24.4 1107.8 v input145/Y (BUFx2_ASAP7_75t_L)
     3.5   20.6   23.9 1131.7 v _09429_/Y (AND2x2_ASAP7_75t_SL)
     0.6    9.2   26.1 1157.9 v hold3446/Y (BUFx2_ASAP7_75t_L)
     (five more hold buffers)
     0.6    8.9   22.1 1302.8 v hold6170/Y (BUFx2_ASAP7_75t_L)
           43.8    3.2 1322.9 ^ g_pipe[2].u_port.index[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                 -28.0 1294.9   clock uncertainty
                 -10.7 1284.2   library setup time
                        -18.6   slack (VIOLATED)

The budget counts from the clock of the constraints' reference register
(``u_header.interface_used``, 513.3 ps). After the input buffer and the synchronous reset's AND,
seven hold buffers against the 0 ps minimum input delay take 171.1 ps. The index registers are
loaded in the slot through their clock gate, and their clock arrives at 452.9 ps, 60.4 ps before the
reference.

Not checked
-----------

* The difference between the top's own timing and flat timing on the pipe input paths (-7.0
  against -18.6 ps) is not traced. The flat check counts the pipe budgets from the whole block's
  mean arrival, and the top's sign-off from the top's own registers' mean.
* The memory paths rest on typical-only memory views and are estimates.
