The block's timing model against flat timing
============================================

``make handoff-arcs`` times the block's Liberty model (``handoff/nrt_top_<corner>.lib``) as an
instance in an otherwise empty design, and the flat block with the top's functional constraints,
at SS and FF, on the final layouts (top sign-off run 9, shard run 10, layouts of commit 82d1d5c). It puts the worst arc of each
port group beside the flat figure, and fails where an arc lies more than 3 ps from flat timing.

The model is written one router session a corner, from the flat block (both netlists, the shard's
parasitics read into each instance) with the constraints less ``set_driving_cell``. Every port
arc now lies within 1.2 ps of flat timing at SS and 0.6 ps at FF::

    ARCS PASS: every port arc of the Liberty models lies within 3 ps of flat timing

Where they differed, and why
----------------------------

* A first build took its parasitics from the router's own extraction of each level. Its arcs lay
  up to 9.8 ps from flat timing at SS (741 port arcs over 3 ps), clock to output later in the model
  at every pipe. That extraction gives the nets 11% more capacitance on average than sign-off's
  (mean of 12,692 nets of the top). The model is therefore built from the netlists and parasitics
  that sign-off's own ``parasitics`` check writes for each level, the same that flat timing reads.
* The model's clock to output arcs carry no on-chip variation, while its setup and hold arcs
  already hold the constraints' derates. Timed without a derate on the instance, clock to output
  lies up to 33.8 ps (SS) and 19.3 ps (FF) from flat timing, on the optimistic side for both setup
  and hold. The Liberty column below, like the chip, derates the block's instance by 5%
  as its own cells. The integration notes say so.
* The budget slack columns differ by more than the arcs, because they place the budget at
  different references. The model's column counts from the mean over the top's own registers, as
  the top's sign-off does; flat timing counts from the mean over every register of the block, the
  shards' included, which lies 9 ps later at SS and 6 ps later at FF.

Slow corner (SS)
----------------

==================  ======================  ============  =========  =======================  ==========================  =======================
Ports               Check                   Liberty (ps)  Flat (ps)  Largest difference (ps)  Budget slack, Liberty (ps)  Budget slack, flat (ps)
==================  ======================  ============  =========  =======================  ==========================  =======================
pipe 0 inputs       setup                   -220.5        -220.5     +0.0                     63.3                        6.4
pipe 0 inputs       hold                    356.8         356.8      +0.0                     92.3                        79.3
pipe 0 outputs      clock to output, late   694.7         694.2      +1.2                     62.5                        56.7
pipe 0 outputs      clock to output, early  550.2         550.6      -0.7                     85.1                        54.0
pipe 1 inputs       setup                   -229.0        -229.0     +0.0                     71.8                        15.8
pipe 1 inputs       hold                    354.4         354.4      +0.0                     94.7                        82.3
pipe 1 outputs      clock to output, late   729.9         729.3      +1.2                     27.2                        21.7
pipe 1 outputs      clock to output, early  558.0         558.2      -0.7                     92.9                        61.6
pipe 2 inputs       setup                   -217.0        -217.0     +0.0                     59.9                        3.6
pipe 2 inputs       hold                    342.5         342.5      +0.0                     106.6                       94.0
pipe 2 outputs      clock to output, late   708.6         708.1      +1.1                     48.6                        42.8
pipe 2 outputs      clock to output, early  531.0         531.1      -0.6                     65.9                        34.5
pipe 3 inputs       setup                   -219.7        -219.7     +0.0                     62.6                        7.7
pipe 3 inputs       hold                    349.0         349.0      +0.0                     100.2                       87.4
pipe 3 outputs      clock to output, late   699.3         698.9      +0.9                     57.9                        52.0
pipe 3 outputs      clock to output, early  531.7         531.7      -0.7                     66.5                        35.1
management inputs   setup                   214.3         214.3      +0.0                     2669.8                      2656.7
management inputs   hold                    30.7          30.7       +0.0                     49.2                        44.4
management outputs  clock to output, late   299.2         299.0      +0.3                     2760.7                      2738.6
management outputs  clock to output, early  221.1         221.3      -0.3                     125.2                       127.5
==================  ======================  ============  =========  =======================  ==========================  =======================

Mean clock arrival at groups of registers, from the clock pin and with the sign-off's driving cell on it:

========  ==========================================  =================  ==========================
Clock     Registers                                   From the pin (ps)  With the driving cell (ps)
========  ==========================================  =================  ==========================
clk_core  pipe 0 input registers                      484.4              495.3
clk_core  pipe 0 output registers                     459.1              470.0
clk_core  pipe 1 input registers                      491.8              502.7
clk_core  pipe 1 output registers                     478.9              489.8
clk_core  pipe 2 input registers                      470.2              481.1
clk_core  pipe 2 output registers                     447.7              458.6
clk_core  pipe 3 input registers                      464.9              475.7
clk_core  pipe 3 output registers                     447.4              458.3
clk_core  every register, the shards' included        468.8              479.7
clk_core  the top's own registers (budget reference)  457.1              468.0
clk_core  Liberty clock tree path, min and max        432.8 to 639.0
clk_mgmt  management input registers                  78.5               96.5
clk_mgmt  management output registers                 100.7              121.6
clk_mgmt  every register, the shards' included        87.9               107.1
clk_mgmt  the top's own registers (budget reference)  87.9               107.1
clk_mgmt  Liberty clock tree path, min and max        74.5 to 105.7
========  ==========================================  =================  ==========================

0 port arcs differ from flat by more than 3 ps.

The Liberty column times the model with the constraints' cell derates on the instance, as the chip must: the model's clock to output arcs carry no derate of their own, and without it they lie up to 34.3 ps from flat timing. Its setup and hold arcs already hold the derates.

Fast corner (FF)
----------------

==================  ======================  ============  =========  =======================  ==========================  =======================
Ports               Check                   Liberty (ps)  Flat (ps)  Largest difference (ps)  Budget slack, Liberty (ps)  Budget slack, flat (ps)
==================  ======================  ============  =========  =======================  ==========================  =======================
pipe 0 inputs       setup                   -132.8        -132.8     +0.0                     170.4                       141.9
pipe 0 inputs       hold                    210.4         210.4      +0.0                     44.0                        36.0
pipe 0 outputs      clock to output, late   388.2         388.0      +0.6                     174.2                       181.7
pipe 0 outputs      clock to output, early  309.1         309.2      -0.3                     38.7                        34.7
pipe 1 inputs       setup                   -129.8        -129.8     +0.0                     167.5                       140.3
pipe 1 inputs       hold                    203.1         203.1      +0.0                     51.3                        43.0
pipe 1 outputs      clock to output, late   411.3         410.9      +0.6                     151.1                       170.1
pipe 1 outputs      clock to output, early  309.8         309.9      -0.3                     39.5                        45.8
pipe 2 inputs       setup                   -133.8        -133.8     +0.0                     171.5                       143.7
pipe 2 inputs       hold                    205.4         205.4      +0.0                     49.0                        41.3
pipe 2 outputs      clock to output, late   404.3         403.9      +0.6                     158.1                       159.1
pipe 2 outputs      clock to output, early  302.9         303.1      -0.3                     32.5                        21.9
pipe 3 inputs       setup                   -136.7        -136.7     +0.0                     174.3                       146.9
pipe 3 inputs       hold                    209.2         209.2      +0.0                     45.2                        37.3
pipe 3 outputs      clock to output, late   395.0         394.9      +0.6                     167.4                       168.1
pipe 3 outputs      clock to output, early  301.2         301.4      -0.3                     30.9                        20.1
management inputs   setup                   108.8         108.8      +0.0                     2810.7                      2805.5
management inputs   hold                    21.9          21.9       +0.0                     22.6                        18.1
management outputs  clock to output, late   161.6         161.4      +0.1                     2862.9                      2851.4
management outputs  clock to output, early  126.9         126.9      -0.2                     66.4                        68.3
==================  ======================  ============  =========  =======================  ==========================  =======================

Mean clock arrival at groups of registers, from the clock pin and with the sign-off's driving cell on it:

========  ==========================================  =================  ==========================
Clock     Registers                                   From the pin (ps)  With the driving cell (ps)
========  ==========================================  =================  ==========================
clk_core  pipe 0 input registers                      271.9              276.8
clk_core  pipe 0 output registers                     260.2              265.2
clk_core  pipe 1 input registers                      274.0              278.9
clk_core  pipe 1 output registers                     270.0              274.9
clk_core  pipe 2 input registers                      270.0              274.9
clk_core  pipe 2 output registers                     258.7              263.7
clk_core  pipe 3 input registers                      267.0              272.0
clk_core  pipe 3 output registers                     257.1              262.1
clk_core  every register, the shards' included        267.5              272.5
clk_core  the top's own registers (budget reference)  262.4              267.3
clk_core  Liberty clock tree path, min and max        248.4 to 365.7
clk_mgmt  management input registers                  46.6               54.2
clk_mgmt  management output registers                 60.4               69.2
clk_mgmt  every register, the shards' included        52.5               60.6
clk_mgmt  the top's own registers (budget reference)  52.5               60.6
clk_mgmt  Liberty clock tree path, min and max        43.7 to 62.8
========  ==========================================  =================  ==========================

0 port arcs differ from flat by more than 3 ps.

The Liberty column times the model with the constraints' cell derates on the instance, as the chip must: the model's clock to output arcs carry no derate of their own, and without it they lie up to 19.2 ps from flat timing. Its setup and hold arcs already hold the derates.
