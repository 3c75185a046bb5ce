The block's timing model against flat timing
============================================

``make handoff-arcs`` times the block's Liberty model (``handoff/nrt_top_<corner>.lib``) as an
instance in an otherwise empty design, and the flat block with the top's functional constraints,
at SS and FF, on the final layouts (top sign-off run 7, shard run 8). It puts the worst arc of each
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
pipe 0 inputs       setup                   -236.4        -236.4     +0.0                     73.7                        19.6
pipe 0 inputs       hold                    352.8         352.8      +0.0                     101.9                       87.0
pipe 0 outputs      clock to output, late   710.3         709.9      +1.2                     52.4                        56.1
pipe 0 outputs      clock to output, early  523.1         523.3      -0.7                     52.4                        36.2
pipe 1 inputs       setup                   -236.4        -236.4     +0.0                     73.8                        21.5
pipe 1 inputs       hold                    360.5         360.5      +0.0                     94.2                        79.5
pipe 1 outputs      clock to output, late   685.9         685.5      +1.0                     76.8                        80.5
pipe 1 outputs      clock to output, early  529.6         529.8      -0.6                     58.9                        42.7
pipe 2 inputs       setup                   -229.8        -229.8     +0.0                     67.2                        15.9
pipe 2 inputs       hold                    354.7         354.7      +0.0                     100.0                       82.7
pipe 2 outputs      clock to output, late   718.0         717.2      +1.2                     44.7                        40.9
pipe 2 outputs      clock to output, early  543.7         543.9      -0.8                     73.0                        48.9
pipe 3 inputs       setup                   -233.3        -233.3     +0.0                     70.6                        17.9
pipe 3 inputs       hold                    356.6         356.6      +0.0                     98.1                        81.7
pipe 3 outputs      clock to output, late   693.5         693.1      +1.2                     69.2                        65.0
pipe 3 outputs      clock to output, early  536.3         536.4      -0.8                     65.6                        41.5
management inputs   setup                   214.4         214.4      +0.0                     2649.5                      2637.2
management inputs   hold                    55.7          55.7       +0.0                     44.4                        42.4
management outputs  clock to output, late   328.2         327.9      +0.3                     2751.9                      2726.6
management outputs  clock to output, early  231.0         231.1      -0.4                     114.9                       119.1
==================  ======================  ============  =========  =======================  ==========================  =======================

Mean clock arrival at groups of registers, from the clock pin and with the sign-off's driving cell on it:

========  ==========================================  =================  ==========================
Clock     Registers                                   From the pin (ps)  With the driving cell (ps)
========  ==========================================  =================  ==========================
clk_core  pipe 0 input registers                      438.6              448.4
clk_core  pipe 0 output registers                     441.2              451.0
clk_core  pipe 1 input registers                      439.1              448.9
clk_core  pipe 1 output registers                     440.4              450.2
clk_core  pipe 2 input registers                      469.2              479.1
clk_core  pipe 2 output registers                     470.8              480.6
clk_core  pipe 3 input registers                      456.9              466.8
clk_core  pipe 3 output registers                     456.4              466.2
clk_core  every register, the shards' included        471.7              481.5
clk_core  the top's own registers (budget reference)  462.7              472.5
clk_core  Liberty clock tree path, min and max        425.7 to 653.8
clk_mgmt  management input registers                  96.2               114.7
clk_mgmt  management output registers                 124.3              146.2
clk_mgmt  every register, the shards' included        108.1              128.0
clk_mgmt  the top's own registers (budget reference)  108.1              128.0
clk_mgmt  Liberty clock tree path, min and max        91.7 to 128.3
========  ==========================================  =================  ==========================

0 port arcs differ from flat by more than 3 ps.

The Liberty column times the model with the constraints' cell derates on the instance, as the chip must: the model's clock to output arcs carry no derate of their own, and without it they lie up to 33.8 ps from flat timing. Its setup and hold arcs already hold the derates.

Fast corner (FF)
----------------

==================  ======================  ============  =========  =======================  ==========================  =======================
Ports               Check                   Liberty (ps)  Flat (ps)  Largest difference (ps)  Budget slack, Liberty (ps)  Budget slack, flat (ps)
==================  ======================  ============  =========  =======================  ==========================  =======================
pipe 0 inputs       setup                   -146.1        -146.1     +0.0                     181.8                       152.2
pipe 0 inputs       hold                    213.3         213.3      +0.0                     42.9                        35.0
pipe 0 outputs      clock to output, late   403.0         402.9      +0.6                     161.2                       157.7
pipe 0 outputs      clock to output, early  298.6         298.8      -0.3                     26.4                        10.4
pipe 1 inputs       setup                   -139.7        -139.7     +0.0                     175.5                       147.4
pipe 1 inputs       hold                    214.9         214.9      +0.0                     41.3                        33.8
pipe 1 outputs      clock to output, late   391.5         391.4      +0.6                     172.7                       169.2
pipe 1 outputs      clock to output, early  300.8         301.1      -0.3                     28.6                        12.7
pipe 2 inputs       setup                   -135.4        -135.4     +0.0                     171.2                       143.1
pipe 2 inputs       hold                    213.8         213.8      +0.0                     42.5                        34.0
pipe 2 outputs      clock to output, late   408.4         408.0      +0.6                     155.9                       152.6
pipe 2 outputs      clock to output, early  306.6         306.8      -0.3                     34.4                        18.5
pipe 3 inputs       setup                   -142.1        -142.1     +0.0                     177.9                       149.4
pipe 3 inputs       hold                    211.5         211.5      +0.0                     44.7                        36.6
pipe 3 outputs      clock to output, late   392.9         392.8      +0.6                     171.3                       167.8
pipe 3 outputs      clock to output, early  301.3         301.6      -0.3                     29.1                        13.2
management inputs   setup                   113.2         113.2      +0.0                     2793.6                      2786.5
management inputs   hold                    37.6          37.6       +0.0                     19.7                        17.1
management outputs  clock to output, late   183.1         182.8      +0.3                     2854.2                      2843.0
management outputs  clock to output, early  132.9         133.0      -0.1                     59.7                        60.0
==================  ======================  ============  =========  =======================  ==========================  =======================

Mean clock arrival at groups of registers, from the clock pin and with the sign-off's driving cell on it:

========  ==========================================  =================  ==========================
Clock     Registers                                   From the pin (ps)  With the driving cell (ps)
========  ==========================================  =================  ==========================
clk_core  pipe 0 input registers                      255.3              259.8
clk_core  pipe 0 output registers                     256.7              261.2
clk_core  pipe 1 input registers                      253.7              258.2
clk_core  pipe 1 output registers                     256.4              260.9
clk_core  pipe 2 input registers                      267.2              271.7
clk_core  pipe 2 output registers                     269.0              273.5
clk_core  pipe 3 input registers                      261.2              265.7
clk_core  pipe 3 output registers                     260.6              265.1
clk_core  every register, the shards' included        269.9              274.4
clk_core  the top's own registers (budget reference)  264.2              268.7
clk_core  Liberty clock tree path, min and max        247.1 to 373.4
clk_mgmt  management input registers                  59.3               66.8
clk_mgmt  management output registers                 73.3               81.9
clk_mgmt  every register, the shards' included        65.2               73.2
clk_mgmt  the top's own registers (budget reference)  65.2               73.2
clk_mgmt  Liberty clock tree path, min and max        56.4 to 75.5
========  ==========================================  =================  ==========================

0 port arcs differ from flat by more than 3 ps.

The Liberty column times the model with the constraints' cell derates on the instance, as the chip must: the model's clock to output arcs carry no derate of their own, and without it they lie up to 19.3 ps from flat timing. Its setup and hold arcs already hold the derates.
