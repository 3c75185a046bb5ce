The block's timing model against flat timing
============================================

``make handoff-arcs`` times the block's Liberty model (``handoff/nrt_top_<corner>.lib``) as an
instance in an otherwise empty design, and the flat block with the top's functional constraints,
at SS and FF, on the final layouts (top sign-off run 10, shard run 10). It puts the worst arc of each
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
  lies up to 34.5 ps (SS) and 19.4 ps (FF) from flat timing, on the optimistic side for both setup
  and hold. The Liberty column below, like the chip, derates the block's instance by 5%
  as its own cells. The integration notes say so.
* The budget slack columns differ by more than the arcs, because they place the budget at
  different references. The model's column counts from the mean over the top's own registers, as
  the top's sign-off does; flat timing counts from the mean over every register of the block, the
  shards' included, which lies 11.7 ps later at SS and 5.1 ps later at FF.

Slow corner (SS)
----------------

==================  ======================  ============  =========  =======================  ==========================  =======================
Ports               Check                   Liberty (ps)  Flat (ps)  Largest difference (ps)  Budget slack, Liberty (ps)  Budget slack, flat (ps)
==================  ======================  ============  =========  =======================  ==========================  =======================
pipe 0 inputs       setup                   -218.8        -218.8     +0.0                     61.7                        5.4
pipe 0 inputs       hold                    353.5         353.5      +0.0                     95.5                        81.3
pipe 0 outputs      clock to output, late   695.2         694.8      +1.2                     61.8                        64.9
pipe 0 outputs      clock to output, early  551.6         551.7      -0.6                     86.5                        64.0
pipe 1 inputs       setup                   -232.2        -232.2     +0.0                     75.1                        20.7
pipe 1 inputs       hold                    354.8         354.8      +0.0                     94.2                        81.0
pipe 1 outputs      clock to output, late   734.0         733.5      +1.1                     23.1                        26.3
pipe 1 outputs      clock to output, early  559.9         560.1      -0.6                     94.9                        72.4
pipe 2 inputs       setup                   -217.0        -217.0     +0.0                     59.9                        4.4
pipe 2 inputs       hold                    344.8         344.8      +0.0                     104.2                       94.3
pipe 2 outputs      clock to output, late   710.6         710.1      +1.2                     46.4                        69.3
pipe 2 outputs      clock to output, early  530.9         531.4      -0.7                     65.8                        63.4
pipe 3 inputs       setup                   -220.8        -220.8     +0.0                     63.7                        9.1
pipe 3 inputs       hold                    343.7         343.7      +0.0                     105.4                       93.0
pipe 3 outputs      clock to output, late   697.8         697.6      +1.2                     59.2                        102.7
pipe 3 outputs      clock to output, early  526.8         527.2      -0.7                     61.7                        72.5
management inputs   setup                   211.5         211.5      +0.0                     2672.2                      2659.4
management inputs   hold                    34.4          34.4       +0.0                     45.9                        44.2
management outputs  clock to output, late   302.3         302.0      +0.4                     2758.0                      2735.7
management outputs  clock to output, early  220.2         220.3      -0.4                     123.9                       126.1
==================  ======================  ============  =========  =======================  ==========================  =======================

Mean clock arrival at groups of registers, from the clock pin and with the sign-off's driving cell on it:

========  ==========================================  =================  ==========================
Clock     Registers                                   From the pin (ps)  With the driving cell (ps)
========  ==========================================  =================  ==========================
clk_core  pipe 0 input registers                      486.7              497.6
clk_core  pipe 0 output registers                     460.1              471.0
clk_core  pipe 1 input registers                      493.3              504.2
clk_core  pipe 1 output registers                     480.5              491.4
clk_core  pipe 2 input registers                      472.9              483.8
clk_core  pipe 2 output registers                     447.6              458.5
clk_core  pipe 3 input registers                      468.7              479.6
clk_core  pipe 3 output registers                     447.1              458.0
clk_core  every register, the shards' included        468.8              479.6
clk_core  the top's own registers (budget reference)  457.1              467.9
clk_core  Liberty clock tree path, min and max        432.3 to 638.4
clk_mgmt  management input registers                  78.8               96.8
clk_mgmt  management output registers                 101.3              122.2
clk_mgmt  every register, the shards' included        88.3               107.5
clk_mgmt  the top's own registers (budget reference)  88.3               107.5
clk_mgmt  Liberty clock tree path, min and max        74.8 to 106.3
========  ==========================================  =================  ==========================

0 port arcs differ from flat by more than 3 ps.

The Liberty column times the model with the constraints' cell derates on the instance, as the chip must: the model's clock to output arcs carry no derate of their own, and without it they lie up to 34.5 ps from flat timing. Its setup and hold arcs already hold the derates.

Fast corner (FF)
----------------

==================  ======================  ============  =========  =======================  ==========================  =======================
Ports               Check                   Liberty (ps)  Flat (ps)  Largest difference (ps)  Budget slack, Liberty (ps)  Budget slack, flat (ps)
==================  ======================  ============  =========  =======================  ==========================  =======================
pipe 0 inputs       setup                   -131.5        -131.5     +0.0                     168.9                       140.2
pipe 0 inputs       hold                    209.4         209.4      +0.0                     45.1                        36.2
pipe 0 outputs      clock to output, late   389.8         389.8      +0.6                     172.8                       168.0
pipe 0 outputs      clock to output, early  309.0         309.1      -0.3                     38.5                        22.4
pipe 1 inputs       setup                   -134.3        -134.3     +0.0                     171.8                       143.6
pipe 1 inputs       hold                    203.4         203.4      -0.0                     51.1                        41.9
pipe 1 outputs      clock to output, late   414.8         414.4      +0.6                     147.8                       143.4
pipe 1 outputs      clock to output, early  311.0         311.1      -0.3                     40.5                        24.5
pipe 2 inputs       setup                   -134.3        -134.3     +0.0                     171.8                       142.9
pipe 2 inputs       hold                    206.0         206.0      +0.0                     48.5                        39.9
pipe 2 outputs      clock to output, late   405.7         405.3      +0.6                     156.8                       152.4
pipe 2 outputs      clock to output, early  302.4         302.7      -0.3                     31.9                        16.0
pipe 3 inputs       setup                   -135.6        -135.6     +0.0                     173.1                       144.2
pipe 3 inputs       hold                    206.5         206.5      +0.0                     48.0                        39.0
pipe 3 outputs      clock to output, late   395.0         394.9      +0.6                     167.5                       162.8
pipe 3 outputs      clock to output, early  298.1         298.2      -0.3                     27.6                        11.6
management inputs   setup                   107.3         107.3      +0.0                     2811.9                      2806.9
management inputs   hold                    21.8          21.8       +0.0                     22.9                        18.3
management outputs  clock to output, late   169.2         169.0      +0.2                     2855.5                      2843.9
management outputs  clock to output, early  126.3         126.4      -0.2                     65.5                        67.6
==================  ======================  ============  =========  =======================  ==========================  =======================

Mean clock arrival at groups of registers, from the clock pin and with the sign-off's driving cell on it:

========  ==========================================  =================  ==========================
Clock     Registers                                   From the pin (ps)  With the driving cell (ps)
========  ==========================================  =================  ==========================
clk_core  pipe 0 input registers                      273.2              278.1
clk_core  pipe 0 output registers                     261.0              266.0
clk_core  pipe 1 input registers                      274.6              279.5
clk_core  pipe 1 output registers                     271.1              276.0
clk_core  pipe 2 input registers                      271.3              276.2
clk_core  pipe 2 output registers                     258.9              263.8
clk_core  pipe 3 input registers                      269.1              274.1
clk_core  pipe 3 output registers                     257.1              262.1
clk_core  every register, the shards' included        267.6              272.6
clk_core  the top's own registers (budget reference)  262.5              267.5
clk_core  Liberty clock tree path, min and max        248.7 to 365.9
clk_mgmt  management input registers                  46.8               54.4
clk_mgmt  management output registers                 60.7               69.6
clk_mgmt  every register, the shards' included        52.7               60.9
clk_mgmt  the top's own registers (budget reference)  52.7               60.9
clk_mgmt  Liberty clock tree path, min and max        43.8 to 63.2
========  ==========================================  =================  ==========================

0 port arcs differ from flat by more than 3 ps.

The Liberty column times the model with the constraints' cell derates on the instance, as the chip must: the model's clock to output arcs carry no derate of their own, and without it they lie up to 19.4 ps from flat timing. Its setup and hold arcs already hold the derates.
