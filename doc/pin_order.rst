Pipe pin orders
===============

Each pipe's 145 pins lie on M4 along the edge of the die that faces its forwarding stage, beside
its home shard and starting next to the spine. The pin script places them in the orders below,
and this page is written from the placed floorplan (``make pin-order-top``), so the two agree.
Coordinates are pin centres in micrometres, with the origin at the south-west corner of the die.
Position 1 is nearest the spine.

Pipe 0 (west edge, upper half)
------------------------------

========  ==========================  ========  ========
position  pin                         x         y
========  ==========================  ========  ========
1         ``pipe0_slot``              0.042     174.972
2         ``pipe0_req_valid``         0.042     175.404
3         ``pipe0_req_index[0]``      0.042     175.836
4         ``pipe0_req_index[1]``      0.042     176.268
5         ``pipe0_req_index[2]``      0.042     176.700
6         ``pipe0_req_index[3]``      0.042     177.132
7         ``pipe0_req_index[4]``      0.042     177.564
8         ``pipe0_req_index[5]``      0.042     177.996
9         ``pipe0_req_index[6]``      0.042     178.428
10        ``pipe0_req_index[7]``      0.042     178.860
11        ``pipe0_req_index[8]``      0.042     179.292
12        ``pipe0_req_index[9]``      0.042     179.724
13        ``pipe0_req_index[10]``     0.042     180.156
14        ``pipe0_req_index[11]``     0.042     180.588
15        ``pipe0_req_index[12]``     0.042     181.020
16        ``pipe0_rsp_valid``         0.042     181.452
17        ``pipe0_rsp_miss``          0.042     181.884
18        ``pipe0_rsp_header[0]``     0.042     182.316
19        ``pipe0_rsp_header[1]``     0.042     182.748
20        ``pipe0_rsp_header[2]``     0.042     183.180
21        ``pipe0_rsp_header[3]``     0.042     183.612
22        ``pipe0_rsp_header[4]``     0.042     184.044
23        ``pipe0_rsp_header[5]``     0.042     184.476
24        ``pipe0_rsp_header[6]``     0.042     184.908
25        ``pipe0_rsp_header[7]``     0.042     185.340
26        ``pipe0_rsp_header[8]``     0.042     185.772
27        ``pipe0_rsp_header[9]``     0.042     186.204
28        ``pipe0_rsp_header[10]``    0.042     186.636
29        ``pipe0_rsp_header[11]``    0.042     187.068
30        ``pipe0_rsp_header[12]``    0.042     187.500
31        ``pipe0_rsp_header[13]``    0.042     187.932
32        ``pipe0_rsp_header[14]``    0.042     188.364
33        ``pipe0_rsp_header[15]``    0.042     188.796
34        ``pipe0_rsp_header[16]``    0.042     189.228
35        ``pipe0_rsp_header[17]``    0.042     189.660
36        ``pipe0_rsp_header[18]``    0.042     190.092
37        ``pipe0_rsp_header[19]``    0.042     190.524
38        ``pipe0_rsp_header[20]``    0.042     190.956
39        ``pipe0_rsp_header[21]``    0.042     191.388
40        ``pipe0_rsp_header[22]``    0.042     191.820
41        ``pipe0_rsp_header[23]``    0.042     192.252
42        ``pipe0_rsp_header[24]``    0.042     192.684
43        ``pipe0_rsp_header[25]``    0.042     193.116
44        ``pipe0_rsp_header[26]``    0.042     193.548
45        ``pipe0_rsp_header[27]``    0.042     193.980
46        ``pipe0_rsp_header[28]``    0.042     194.412
47        ``pipe0_rsp_header[29]``    0.042     194.844
48        ``pipe0_rsp_header[30]``    0.042     195.276
49        ``pipe0_rsp_header[31]``    0.042     195.708
50        ``pipe0_rsp_header[32]``    0.042     196.140
51        ``pipe0_rsp_header[33]``    0.042     196.572
52        ``pipe0_rsp_header[34]``    0.042     197.004
53        ``pipe0_rsp_header[35]``    0.042     197.436
54        ``pipe0_rsp_header[36]``    0.042     197.868
55        ``pipe0_rsp_header[37]``    0.042     198.300
56        ``pipe0_rsp_header[38]``    0.042     198.732
57        ``pipe0_rsp_header[39]``    0.042     199.164
58        ``pipe0_rsp_header[40]``    0.042     199.596
59        ``pipe0_rsp_header[41]``    0.042     200.028
60        ``pipe0_rsp_header[42]``    0.042     200.460
61        ``pipe0_rsp_header[43]``    0.042     200.892
62        ``pipe0_rsp_header[44]``    0.042     201.324
63        ``pipe0_rsp_header[45]``    0.042     201.756
64        ``pipe0_rsp_header[46]``    0.042     202.188
65        ``pipe0_rsp_header[47]``    0.042     202.620
66        ``pipe0_rsp_header[48]``    0.042     203.052
67        ``pipe0_rsp_header[49]``    0.042     203.484
68        ``pipe0_rsp_header[50]``    0.042     203.916
69        ``pipe0_rsp_header[51]``    0.042     204.348
70        ``pipe0_rsp_header[52]``    0.042     204.780
71        ``pipe0_rsp_header[53]``    0.042     205.212
72        ``pipe0_rsp_header[54]``    0.042     205.644
73        ``pipe0_rsp_header[55]``    0.042     206.076
74        ``pipe0_rsp_header[56]``    0.042     206.508
75        ``pipe0_rsp_header[57]``    0.042     206.940
76        ``pipe0_rsp_header[58]``    0.042     207.372
77        ``pipe0_rsp_header[59]``    0.042     207.804
78        ``pipe0_rsp_header[60]``    0.042     208.236
79        ``pipe0_rsp_header[61]``    0.042     208.668
80        ``pipe0_rsp_header[62]``    0.042     209.100
81        ``pipe0_rsp_header[63]``    0.042     209.532
82        ``pipe0_rsp_header[64]``    0.042     209.964
83        ``pipe0_rsp_header[65]``    0.042     210.396
84        ``pipe0_rsp_header[66]``    0.042     210.828
85        ``pipe0_rsp_header[67]``    0.042     211.260
86        ``pipe0_rsp_header[68]``    0.042     211.692
87        ``pipe0_rsp_header[69]``    0.042     212.124
88        ``pipe0_rsp_header[70]``    0.042     212.556
89        ``pipe0_rsp_header[71]``    0.042     212.988
90        ``pipe0_rsp_header[72]``    0.042     213.420
91        ``pipe0_rsp_header[73]``    0.042     213.852
92        ``pipe0_rsp_header[74]``    0.042     214.284
93        ``pipe0_rsp_header[75]``    0.042     214.716
94        ``pipe0_rsp_header[76]``    0.042     215.148
95        ``pipe0_rsp_header[77]``    0.042     215.580
96        ``pipe0_rsp_header[78]``    0.042     216.012
97        ``pipe0_rsp_header[79]``    0.042     216.444
98        ``pipe0_rsp_header[80]``    0.042     216.876
99        ``pipe0_rsp_header[81]``    0.042     217.308
100       ``pipe0_rsp_header[82]``    0.042     217.740
101       ``pipe0_rsp_header[83]``    0.042     218.172
102       ``pipe0_rsp_header[84]``    0.042     218.604
103       ``pipe0_rsp_header[85]``    0.042     219.036
104       ``pipe0_rsp_header[86]``    0.042     219.468
105       ``pipe0_rsp_header[87]``    0.042     219.900
106       ``pipe0_rsp_header[88]``    0.042     220.332
107       ``pipe0_rsp_header[89]``    0.042     220.764
108       ``pipe0_rsp_header[90]``    0.042     221.196
109       ``pipe0_rsp_header[91]``    0.042     221.628
110       ``pipe0_rsp_header[92]``    0.042     222.060
111       ``pipe0_rsp_header[93]``    0.042     222.492
112       ``pipe0_rsp_header[94]``    0.042     222.924
113       ``pipe0_rsp_header[95]``    0.042     223.356
114       ``pipe0_rsp_header[96]``    0.042     223.788
115       ``pipe0_rsp_header[97]``    0.042     224.220
116       ``pipe0_rsp_header[98]``    0.042     224.652
117       ``pipe0_rsp_header[99]``    0.042     225.084
118       ``pipe0_rsp_header[100]``   0.042     225.516
119       ``pipe0_rsp_header[101]``   0.042     225.948
120       ``pipe0_rsp_header[102]``   0.042     226.380
121       ``pipe0_rsp_header[103]``   0.042     226.812
122       ``pipe0_rsp_header[104]``   0.042     227.244
123       ``pipe0_rsp_header[105]``   0.042     227.676
124       ``pipe0_rsp_header[106]``   0.042     228.108
125       ``pipe0_rsp_header[107]``   0.042     228.540
126       ``pipe0_rsp_header[108]``   0.042     228.972
127       ``pipe0_rsp_header[109]``   0.042     229.404
128       ``pipe0_rsp_header[110]``   0.042     229.836
129       ``pipe0_rsp_header[111]``   0.042     230.268
130       ``pipe0_rsp_header[112]``   0.042     230.700
131       ``pipe0_rsp_header[113]``   0.042     231.132
132       ``pipe0_rsp_header[114]``   0.042     231.564
133       ``pipe0_rsp_header[115]``   0.042     231.996
134       ``pipe0_rsp_header[116]``   0.042     232.428
135       ``pipe0_rsp_header[117]``   0.042     232.860
136       ``pipe0_rsp_header[118]``   0.042     233.292
137       ``pipe0_rsp_header[119]``   0.042     233.724
138       ``pipe0_rsp_header[120]``   0.042     234.156
139       ``pipe0_rsp_header[121]``   0.042     234.588
140       ``pipe0_rsp_header[122]``   0.042     235.020
141       ``pipe0_rsp_header[123]``   0.042     235.452
142       ``pipe0_rsp_header[124]``   0.042     235.884
143       ``pipe0_rsp_header[125]``   0.042     236.316
144       ``pipe0_rsp_header[126]``   0.042     236.748
145       ``pipe0_rsp_header[127]``   0.042     237.180
========  ==========================  ========  ========

Pipe 1 (west edge, lower half)
------------------------------

========  ==========================  ========  ========
position  pin                         x         y
========  ==========================  ========  ========
1         ``pipe1_slot``              0.042     118.812
2         ``pipe1_req_valid``         0.042     118.380
3         ``pipe1_req_index[0]``      0.042     117.948
4         ``pipe1_req_index[1]``      0.042     117.516
5         ``pipe1_req_index[2]``      0.042     117.084
6         ``pipe1_req_index[3]``      0.042     116.652
7         ``pipe1_req_index[4]``      0.042     116.220
8         ``pipe1_req_index[5]``      0.042     115.788
9         ``pipe1_req_index[6]``      0.042     115.356
10        ``pipe1_req_index[7]``      0.042     114.924
11        ``pipe1_req_index[8]``      0.042     114.492
12        ``pipe1_req_index[9]``      0.042     114.060
13        ``pipe1_req_index[10]``     0.042     113.628
14        ``pipe1_req_index[11]``     0.042     113.196
15        ``pipe1_req_index[12]``     0.042     112.764
16        ``pipe1_rsp_valid``         0.042     112.332
17        ``pipe1_rsp_miss``          0.042     111.900
18        ``pipe1_rsp_header[0]``     0.042     111.468
19        ``pipe1_rsp_header[1]``     0.042     111.036
20        ``pipe1_rsp_header[2]``     0.042     110.604
21        ``pipe1_rsp_header[3]``     0.042     110.172
22        ``pipe1_rsp_header[4]``     0.042     109.740
23        ``pipe1_rsp_header[5]``     0.042     109.308
24        ``pipe1_rsp_header[6]``     0.042     108.876
25        ``pipe1_rsp_header[7]``     0.042     108.444
26        ``pipe1_rsp_header[8]``     0.042     108.012
27        ``pipe1_rsp_header[9]``     0.042     107.580
28        ``pipe1_rsp_header[10]``    0.042     107.148
29        ``pipe1_rsp_header[11]``    0.042     106.716
30        ``pipe1_rsp_header[12]``    0.042     106.284
31        ``pipe1_rsp_header[13]``    0.042     105.852
32        ``pipe1_rsp_header[14]``    0.042     105.420
33        ``pipe1_rsp_header[15]``    0.042     104.988
34        ``pipe1_rsp_header[16]``    0.042     104.556
35        ``pipe1_rsp_header[17]``    0.042     104.124
36        ``pipe1_rsp_header[18]``    0.042     103.692
37        ``pipe1_rsp_header[19]``    0.042     103.260
38        ``pipe1_rsp_header[20]``    0.042     102.828
39        ``pipe1_rsp_header[21]``    0.042     102.396
40        ``pipe1_rsp_header[22]``    0.042     101.964
41        ``pipe1_rsp_header[23]``    0.042     101.532
42        ``pipe1_rsp_header[24]``    0.042     101.100
43        ``pipe1_rsp_header[25]``    0.042     100.668
44        ``pipe1_rsp_header[26]``    0.042     100.236
45        ``pipe1_rsp_header[27]``    0.042     99.804
46        ``pipe1_rsp_header[28]``    0.042     99.372
47        ``pipe1_rsp_header[29]``    0.042     98.940
48        ``pipe1_rsp_header[30]``    0.042     98.508
49        ``pipe1_rsp_header[31]``    0.042     98.076
50        ``pipe1_rsp_header[32]``    0.042     97.644
51        ``pipe1_rsp_header[33]``    0.042     97.212
52        ``pipe1_rsp_header[34]``    0.042     96.780
53        ``pipe1_rsp_header[35]``    0.042     96.348
54        ``pipe1_rsp_header[36]``    0.042     95.916
55        ``pipe1_rsp_header[37]``    0.042     95.484
56        ``pipe1_rsp_header[38]``    0.042     95.052
57        ``pipe1_rsp_header[39]``    0.042     94.620
58        ``pipe1_rsp_header[40]``    0.042     94.188
59        ``pipe1_rsp_header[41]``    0.042     93.756
60        ``pipe1_rsp_header[42]``    0.042     93.324
61        ``pipe1_rsp_header[43]``    0.042     92.892
62        ``pipe1_rsp_header[44]``    0.042     92.460
63        ``pipe1_rsp_header[45]``    0.042     92.028
64        ``pipe1_rsp_header[46]``    0.042     91.596
65        ``pipe1_rsp_header[47]``    0.042     91.164
66        ``pipe1_rsp_header[48]``    0.042     90.732
67        ``pipe1_rsp_header[49]``    0.042     90.300
68        ``pipe1_rsp_header[50]``    0.042     89.868
69        ``pipe1_rsp_header[51]``    0.042     89.436
70        ``pipe1_rsp_header[52]``    0.042     89.004
71        ``pipe1_rsp_header[53]``    0.042     88.572
72        ``pipe1_rsp_header[54]``    0.042     88.140
73        ``pipe1_rsp_header[55]``    0.042     87.708
74        ``pipe1_rsp_header[56]``    0.042     87.276
75        ``pipe1_rsp_header[57]``    0.042     86.844
76        ``pipe1_rsp_header[58]``    0.042     86.412
77        ``pipe1_rsp_header[59]``    0.042     85.980
78        ``pipe1_rsp_header[60]``    0.042     85.548
79        ``pipe1_rsp_header[61]``    0.042     85.116
80        ``pipe1_rsp_header[62]``    0.042     84.684
81        ``pipe1_rsp_header[63]``    0.042     84.252
82        ``pipe1_rsp_header[64]``    0.042     83.820
83        ``pipe1_rsp_header[65]``    0.042     83.388
84        ``pipe1_rsp_header[66]``    0.042     82.956
85        ``pipe1_rsp_header[67]``    0.042     82.524
86        ``pipe1_rsp_header[68]``    0.042     82.092
87        ``pipe1_rsp_header[69]``    0.042     81.660
88        ``pipe1_rsp_header[70]``    0.042     81.228
89        ``pipe1_rsp_header[71]``    0.042     80.796
90        ``pipe1_rsp_header[72]``    0.042     80.364
91        ``pipe1_rsp_header[73]``    0.042     79.932
92        ``pipe1_rsp_header[74]``    0.042     79.500
93        ``pipe1_rsp_header[75]``    0.042     79.068
94        ``pipe1_rsp_header[76]``    0.042     78.636
95        ``pipe1_rsp_header[77]``    0.042     78.204
96        ``pipe1_rsp_header[78]``    0.042     77.772
97        ``pipe1_rsp_header[79]``    0.042     77.340
98        ``pipe1_rsp_header[80]``    0.042     76.908
99        ``pipe1_rsp_header[81]``    0.042     76.476
100       ``pipe1_rsp_header[82]``    0.042     76.044
101       ``pipe1_rsp_header[83]``    0.042     75.612
102       ``pipe1_rsp_header[84]``    0.042     75.180
103       ``pipe1_rsp_header[85]``    0.042     74.748
104       ``pipe1_rsp_header[86]``    0.042     74.316
105       ``pipe1_rsp_header[87]``    0.042     73.884
106       ``pipe1_rsp_header[88]``    0.042     73.452
107       ``pipe1_rsp_header[89]``    0.042     73.020
108       ``pipe1_rsp_header[90]``    0.042     72.588
109       ``pipe1_rsp_header[91]``    0.042     72.156
110       ``pipe1_rsp_header[92]``    0.042     71.724
111       ``pipe1_rsp_header[93]``    0.042     71.292
112       ``pipe1_rsp_header[94]``    0.042     70.860
113       ``pipe1_rsp_header[95]``    0.042     70.428
114       ``pipe1_rsp_header[96]``    0.042     69.996
115       ``pipe1_rsp_header[97]``    0.042     69.564
116       ``pipe1_rsp_header[98]``    0.042     69.132
117       ``pipe1_rsp_header[99]``    0.042     68.700
118       ``pipe1_rsp_header[100]``   0.042     68.268
119       ``pipe1_rsp_header[101]``   0.042     67.836
120       ``pipe1_rsp_header[102]``   0.042     67.404
121       ``pipe1_rsp_header[103]``   0.042     66.972
122       ``pipe1_rsp_header[104]``   0.042     66.540
123       ``pipe1_rsp_header[105]``   0.042     66.108
124       ``pipe1_rsp_header[106]``   0.042     65.676
125       ``pipe1_rsp_header[107]``   0.042     65.244
126       ``pipe1_rsp_header[108]``   0.042     64.812
127       ``pipe1_rsp_header[109]``   0.042     64.380
128       ``pipe1_rsp_header[110]``   0.042     63.948
129       ``pipe1_rsp_header[111]``   0.042     63.516
130       ``pipe1_rsp_header[112]``   0.042     63.084
131       ``pipe1_rsp_header[113]``   0.042     62.652
132       ``pipe1_rsp_header[114]``   0.042     62.220
133       ``pipe1_rsp_header[115]``   0.042     61.788
134       ``pipe1_rsp_header[116]``   0.042     61.356
135       ``pipe1_rsp_header[117]``   0.042     60.924
136       ``pipe1_rsp_header[118]``   0.042     60.492
137       ``pipe1_rsp_header[119]``   0.042     60.060
138       ``pipe1_rsp_header[120]``   0.042     59.628
139       ``pipe1_rsp_header[121]``   0.042     59.196
140       ``pipe1_rsp_header[122]``   0.042     58.764
141       ``pipe1_rsp_header[123]``   0.042     58.332
142       ``pipe1_rsp_header[124]``   0.042     57.900
143       ``pipe1_rsp_header[125]``   0.042     57.468
144       ``pipe1_rsp_header[126]``   0.042     57.036
145       ``pipe1_rsp_header[127]``   0.042     56.604
========  ==========================  ========  ========

Pipe 2 (east edge, lower half)
------------------------------

========  ==========================  ========  ========
position  pin                         x         y
========  ==========================  ========  ========
1         ``pipe2_slot``              406.038   118.812
2         ``pipe2_req_valid``         406.038   118.380
3         ``pipe2_req_index[0]``      406.038   117.948
4         ``pipe2_req_index[1]``      406.038   117.516
5         ``pipe2_req_index[2]``      406.038   117.084
6         ``pipe2_req_index[3]``      406.038   116.652
7         ``pipe2_req_index[4]``      406.038   116.220
8         ``pipe2_req_index[5]``      406.038   115.788
9         ``pipe2_req_index[6]``      406.038   115.356
10        ``pipe2_req_index[7]``      406.038   114.924
11        ``pipe2_req_index[8]``      406.038   114.492
12        ``pipe2_req_index[9]``      406.038   114.060
13        ``pipe2_req_index[10]``     406.038   113.628
14        ``pipe2_req_index[11]``     406.038   113.196
15        ``pipe2_req_index[12]``     406.038   112.764
16        ``pipe2_rsp_valid``         406.038   112.332
17        ``pipe2_rsp_miss``          406.038   111.900
18        ``pipe2_rsp_header[0]``     406.038   111.468
19        ``pipe2_rsp_header[1]``     406.038   111.036
20        ``pipe2_rsp_header[2]``     406.038   110.604
21        ``pipe2_rsp_header[3]``     406.038   110.172
22        ``pipe2_rsp_header[4]``     406.038   109.740
23        ``pipe2_rsp_header[5]``     406.038   109.308
24        ``pipe2_rsp_header[6]``     406.038   108.876
25        ``pipe2_rsp_header[7]``     406.038   108.444
26        ``pipe2_rsp_header[8]``     406.038   108.012
27        ``pipe2_rsp_header[9]``     406.038   107.580
28        ``pipe2_rsp_header[10]``    406.038   107.148
29        ``pipe2_rsp_header[11]``    406.038   106.716
30        ``pipe2_rsp_header[12]``    406.038   106.284
31        ``pipe2_rsp_header[13]``    406.038   105.852
32        ``pipe2_rsp_header[14]``    406.038   105.420
33        ``pipe2_rsp_header[15]``    406.038   104.988
34        ``pipe2_rsp_header[16]``    406.038   104.556
35        ``pipe2_rsp_header[17]``    406.038   104.124
36        ``pipe2_rsp_header[18]``    406.038   103.692
37        ``pipe2_rsp_header[19]``    406.038   103.260
38        ``pipe2_rsp_header[20]``    406.038   102.828
39        ``pipe2_rsp_header[21]``    406.038   102.396
40        ``pipe2_rsp_header[22]``    406.038   101.964
41        ``pipe2_rsp_header[23]``    406.038   101.532
42        ``pipe2_rsp_header[24]``    406.038   101.100
43        ``pipe2_rsp_header[25]``    406.038   100.668
44        ``pipe2_rsp_header[26]``    406.038   100.236
45        ``pipe2_rsp_header[27]``    406.038   99.804
46        ``pipe2_rsp_header[28]``    406.038   99.372
47        ``pipe2_rsp_header[29]``    406.038   98.940
48        ``pipe2_rsp_header[30]``    406.038   98.508
49        ``pipe2_rsp_header[31]``    406.038   98.076
50        ``pipe2_rsp_header[32]``    406.038   97.644
51        ``pipe2_rsp_header[33]``    406.038   97.212
52        ``pipe2_rsp_header[34]``    406.038   96.780
53        ``pipe2_rsp_header[35]``    406.038   96.348
54        ``pipe2_rsp_header[36]``    406.038   95.916
55        ``pipe2_rsp_header[37]``    406.038   95.484
56        ``pipe2_rsp_header[38]``    406.038   95.052
57        ``pipe2_rsp_header[39]``    406.038   94.620
58        ``pipe2_rsp_header[40]``    406.038   94.188
59        ``pipe2_rsp_header[41]``    406.038   93.756
60        ``pipe2_rsp_header[42]``    406.038   93.324
61        ``pipe2_rsp_header[43]``    406.038   92.892
62        ``pipe2_rsp_header[44]``    406.038   92.460
63        ``pipe2_rsp_header[45]``    406.038   92.028
64        ``pipe2_rsp_header[46]``    406.038   91.596
65        ``pipe2_rsp_header[47]``    406.038   91.164
66        ``pipe2_rsp_header[48]``    406.038   90.732
67        ``pipe2_rsp_header[49]``    406.038   90.300
68        ``pipe2_rsp_header[50]``    406.038   89.868
69        ``pipe2_rsp_header[51]``    406.038   89.436
70        ``pipe2_rsp_header[52]``    406.038   89.004
71        ``pipe2_rsp_header[53]``    406.038   88.572
72        ``pipe2_rsp_header[54]``    406.038   88.140
73        ``pipe2_rsp_header[55]``    406.038   87.708
74        ``pipe2_rsp_header[56]``    406.038   87.276
75        ``pipe2_rsp_header[57]``    406.038   86.844
76        ``pipe2_rsp_header[58]``    406.038   86.412
77        ``pipe2_rsp_header[59]``    406.038   85.980
78        ``pipe2_rsp_header[60]``    406.038   85.548
79        ``pipe2_rsp_header[61]``    406.038   85.116
80        ``pipe2_rsp_header[62]``    406.038   84.684
81        ``pipe2_rsp_header[63]``    406.038   84.252
82        ``pipe2_rsp_header[64]``    406.038   83.820
83        ``pipe2_rsp_header[65]``    406.038   83.388
84        ``pipe2_rsp_header[66]``    406.038   82.956
85        ``pipe2_rsp_header[67]``    406.038   82.524
86        ``pipe2_rsp_header[68]``    406.038   82.092
87        ``pipe2_rsp_header[69]``    406.038   81.660
88        ``pipe2_rsp_header[70]``    406.038   81.228
89        ``pipe2_rsp_header[71]``    406.038   80.796
90        ``pipe2_rsp_header[72]``    406.038   80.364
91        ``pipe2_rsp_header[73]``    406.038   79.932
92        ``pipe2_rsp_header[74]``    406.038   79.500
93        ``pipe2_rsp_header[75]``    406.038   79.068
94        ``pipe2_rsp_header[76]``    406.038   78.636
95        ``pipe2_rsp_header[77]``    406.038   78.204
96        ``pipe2_rsp_header[78]``    406.038   77.772
97        ``pipe2_rsp_header[79]``    406.038   77.340
98        ``pipe2_rsp_header[80]``    406.038   76.908
99        ``pipe2_rsp_header[81]``    406.038   76.476
100       ``pipe2_rsp_header[82]``    406.038   76.044
101       ``pipe2_rsp_header[83]``    406.038   75.612
102       ``pipe2_rsp_header[84]``    406.038   75.180
103       ``pipe2_rsp_header[85]``    406.038   74.748
104       ``pipe2_rsp_header[86]``    406.038   74.316
105       ``pipe2_rsp_header[87]``    406.038   73.884
106       ``pipe2_rsp_header[88]``    406.038   73.452
107       ``pipe2_rsp_header[89]``    406.038   73.020
108       ``pipe2_rsp_header[90]``    406.038   72.588
109       ``pipe2_rsp_header[91]``    406.038   72.156
110       ``pipe2_rsp_header[92]``    406.038   71.724
111       ``pipe2_rsp_header[93]``    406.038   71.292
112       ``pipe2_rsp_header[94]``    406.038   70.860
113       ``pipe2_rsp_header[95]``    406.038   70.428
114       ``pipe2_rsp_header[96]``    406.038   69.996
115       ``pipe2_rsp_header[97]``    406.038   69.564
116       ``pipe2_rsp_header[98]``    406.038   69.132
117       ``pipe2_rsp_header[99]``    406.038   68.700
118       ``pipe2_rsp_header[100]``   406.038   68.268
119       ``pipe2_rsp_header[101]``   406.038   67.836
120       ``pipe2_rsp_header[102]``   406.038   67.404
121       ``pipe2_rsp_header[103]``   406.038   66.972
122       ``pipe2_rsp_header[104]``   406.038   66.540
123       ``pipe2_rsp_header[105]``   406.038   66.108
124       ``pipe2_rsp_header[106]``   406.038   65.676
125       ``pipe2_rsp_header[107]``   406.038   65.244
126       ``pipe2_rsp_header[108]``   406.038   64.812
127       ``pipe2_rsp_header[109]``   406.038   64.380
128       ``pipe2_rsp_header[110]``   406.038   63.948
129       ``pipe2_rsp_header[111]``   406.038   63.516
130       ``pipe2_rsp_header[112]``   406.038   63.084
131       ``pipe2_rsp_header[113]``   406.038   62.652
132       ``pipe2_rsp_header[114]``   406.038   62.220
133       ``pipe2_rsp_header[115]``   406.038   61.788
134       ``pipe2_rsp_header[116]``   406.038   61.356
135       ``pipe2_rsp_header[117]``   406.038   60.924
136       ``pipe2_rsp_header[118]``   406.038   60.492
137       ``pipe2_rsp_header[119]``   406.038   60.060
138       ``pipe2_rsp_header[120]``   406.038   59.628
139       ``pipe2_rsp_header[121]``   406.038   59.196
140       ``pipe2_rsp_header[122]``   406.038   58.764
141       ``pipe2_rsp_header[123]``   406.038   58.332
142       ``pipe2_rsp_header[124]``   406.038   57.900
143       ``pipe2_rsp_header[125]``   406.038   57.468
144       ``pipe2_rsp_header[126]``   406.038   57.036
145       ``pipe2_rsp_header[127]``   406.038   56.604
========  ==========================  ========  ========

Pipe 3 (east edge, upper half)
------------------------------

========  ==========================  ========  ========
position  pin                         x         y
========  ==========================  ========  ========
1         ``pipe3_slot``              406.038   174.972
2         ``pipe3_req_valid``         406.038   175.404
3         ``pipe3_req_index[0]``      406.038   175.836
4         ``pipe3_req_index[1]``      406.038   176.268
5         ``pipe3_req_index[2]``      406.038   176.700
6         ``pipe3_req_index[3]``      406.038   177.132
7         ``pipe3_req_index[4]``      406.038   177.564
8         ``pipe3_req_index[5]``      406.038   177.996
9         ``pipe3_req_index[6]``      406.038   178.428
10        ``pipe3_req_index[7]``      406.038   178.860
11        ``pipe3_req_index[8]``      406.038   179.292
12        ``pipe3_req_index[9]``      406.038   179.724
13        ``pipe3_req_index[10]``     406.038   180.156
14        ``pipe3_req_index[11]``     406.038   180.588
15        ``pipe3_req_index[12]``     406.038   181.020
16        ``pipe3_rsp_valid``         406.038   181.452
17        ``pipe3_rsp_miss``          406.038   181.884
18        ``pipe3_rsp_header[0]``     406.038   182.316
19        ``pipe3_rsp_header[1]``     406.038   182.748
20        ``pipe3_rsp_header[2]``     406.038   183.180
21        ``pipe3_rsp_header[3]``     406.038   183.612
22        ``pipe3_rsp_header[4]``     406.038   184.044
23        ``pipe3_rsp_header[5]``     406.038   184.476
24        ``pipe3_rsp_header[6]``     406.038   184.908
25        ``pipe3_rsp_header[7]``     406.038   185.340
26        ``pipe3_rsp_header[8]``     406.038   185.772
27        ``pipe3_rsp_header[9]``     406.038   186.204
28        ``pipe3_rsp_header[10]``    406.038   186.636
29        ``pipe3_rsp_header[11]``    406.038   187.068
30        ``pipe3_rsp_header[12]``    406.038   187.500
31        ``pipe3_rsp_header[13]``    406.038   187.932
32        ``pipe3_rsp_header[14]``    406.038   188.364
33        ``pipe3_rsp_header[15]``    406.038   188.796
34        ``pipe3_rsp_header[16]``    406.038   189.228
35        ``pipe3_rsp_header[17]``    406.038   189.660
36        ``pipe3_rsp_header[18]``    406.038   190.092
37        ``pipe3_rsp_header[19]``    406.038   190.524
38        ``pipe3_rsp_header[20]``    406.038   190.956
39        ``pipe3_rsp_header[21]``    406.038   191.388
40        ``pipe3_rsp_header[22]``    406.038   191.820
41        ``pipe3_rsp_header[23]``    406.038   192.252
42        ``pipe3_rsp_header[24]``    406.038   192.684
43        ``pipe3_rsp_header[25]``    406.038   193.116
44        ``pipe3_rsp_header[26]``    406.038   193.548
45        ``pipe3_rsp_header[27]``    406.038   193.980
46        ``pipe3_rsp_header[28]``    406.038   194.412
47        ``pipe3_rsp_header[29]``    406.038   194.844
48        ``pipe3_rsp_header[30]``    406.038   195.276
49        ``pipe3_rsp_header[31]``    406.038   195.708
50        ``pipe3_rsp_header[32]``    406.038   196.140
51        ``pipe3_rsp_header[33]``    406.038   196.572
52        ``pipe3_rsp_header[34]``    406.038   197.004
53        ``pipe3_rsp_header[35]``    406.038   197.436
54        ``pipe3_rsp_header[36]``    406.038   197.868
55        ``pipe3_rsp_header[37]``    406.038   198.300
56        ``pipe3_rsp_header[38]``    406.038   198.732
57        ``pipe3_rsp_header[39]``    406.038   199.164
58        ``pipe3_rsp_header[40]``    406.038   199.596
59        ``pipe3_rsp_header[41]``    406.038   200.028
60        ``pipe3_rsp_header[42]``    406.038   200.460
61        ``pipe3_rsp_header[43]``    406.038   200.892
62        ``pipe3_rsp_header[44]``    406.038   201.324
63        ``pipe3_rsp_header[45]``    406.038   201.756
64        ``pipe3_rsp_header[46]``    406.038   202.188
65        ``pipe3_rsp_header[47]``    406.038   202.620
66        ``pipe3_rsp_header[48]``    406.038   203.052
67        ``pipe3_rsp_header[49]``    406.038   203.484
68        ``pipe3_rsp_header[50]``    406.038   203.916
69        ``pipe3_rsp_header[51]``    406.038   204.348
70        ``pipe3_rsp_header[52]``    406.038   204.780
71        ``pipe3_rsp_header[53]``    406.038   205.212
72        ``pipe3_rsp_header[54]``    406.038   205.644
73        ``pipe3_rsp_header[55]``    406.038   206.076
74        ``pipe3_rsp_header[56]``    406.038   206.508
75        ``pipe3_rsp_header[57]``    406.038   206.940
76        ``pipe3_rsp_header[58]``    406.038   207.372
77        ``pipe3_rsp_header[59]``    406.038   207.804
78        ``pipe3_rsp_header[60]``    406.038   208.236
79        ``pipe3_rsp_header[61]``    406.038   208.668
80        ``pipe3_rsp_header[62]``    406.038   209.100
81        ``pipe3_rsp_header[63]``    406.038   209.532
82        ``pipe3_rsp_header[64]``    406.038   209.964
83        ``pipe3_rsp_header[65]``    406.038   210.396
84        ``pipe3_rsp_header[66]``    406.038   210.828
85        ``pipe3_rsp_header[67]``    406.038   211.260
86        ``pipe3_rsp_header[68]``    406.038   211.692
87        ``pipe3_rsp_header[69]``    406.038   212.124
88        ``pipe3_rsp_header[70]``    406.038   212.556
89        ``pipe3_rsp_header[71]``    406.038   212.988
90        ``pipe3_rsp_header[72]``    406.038   213.420
91        ``pipe3_rsp_header[73]``    406.038   213.852
92        ``pipe3_rsp_header[74]``    406.038   214.284
93        ``pipe3_rsp_header[75]``    406.038   214.716
94        ``pipe3_rsp_header[76]``    406.038   215.148
95        ``pipe3_rsp_header[77]``    406.038   215.580
96        ``pipe3_rsp_header[78]``    406.038   216.012
97        ``pipe3_rsp_header[79]``    406.038   216.444
98        ``pipe3_rsp_header[80]``    406.038   216.876
99        ``pipe3_rsp_header[81]``    406.038   217.308
100       ``pipe3_rsp_header[82]``    406.038   217.740
101       ``pipe3_rsp_header[83]``    406.038   218.172
102       ``pipe3_rsp_header[84]``    406.038   218.604
103       ``pipe3_rsp_header[85]``    406.038   219.036
104       ``pipe3_rsp_header[86]``    406.038   219.468
105       ``pipe3_rsp_header[87]``    406.038   219.900
106       ``pipe3_rsp_header[88]``    406.038   220.332
107       ``pipe3_rsp_header[89]``    406.038   220.764
108       ``pipe3_rsp_header[90]``    406.038   221.196
109       ``pipe3_rsp_header[91]``    406.038   221.628
110       ``pipe3_rsp_header[92]``    406.038   222.060
111       ``pipe3_rsp_header[93]``    406.038   222.492
112       ``pipe3_rsp_header[94]``    406.038   222.924
113       ``pipe3_rsp_header[95]``    406.038   223.356
114       ``pipe3_rsp_header[96]``    406.038   223.788
115       ``pipe3_rsp_header[97]``    406.038   224.220
116       ``pipe3_rsp_header[98]``    406.038   224.652
117       ``pipe3_rsp_header[99]``    406.038   225.084
118       ``pipe3_rsp_header[100]``   406.038   225.516
119       ``pipe3_rsp_header[101]``   406.038   225.948
120       ``pipe3_rsp_header[102]``   406.038   226.380
121       ``pipe3_rsp_header[103]``   406.038   226.812
122       ``pipe3_rsp_header[104]``   406.038   227.244
123       ``pipe3_rsp_header[105]``   406.038   227.676
124       ``pipe3_rsp_header[106]``   406.038   228.108
125       ``pipe3_rsp_header[107]``   406.038   228.540
126       ``pipe3_rsp_header[108]``   406.038   228.972
127       ``pipe3_rsp_header[109]``   406.038   229.404
128       ``pipe3_rsp_header[110]``   406.038   229.836
129       ``pipe3_rsp_header[111]``   406.038   230.268
130       ``pipe3_rsp_header[112]``   406.038   230.700
131       ``pipe3_rsp_header[113]``   406.038   231.132
132       ``pipe3_rsp_header[114]``   406.038   231.564
133       ``pipe3_rsp_header[115]``   406.038   231.996
134       ``pipe3_rsp_header[116]``   406.038   232.428
135       ``pipe3_rsp_header[117]``   406.038   232.860
136       ``pipe3_rsp_header[118]``   406.038   233.292
137       ``pipe3_rsp_header[119]``   406.038   233.724
138       ``pipe3_rsp_header[120]``   406.038   234.156
139       ``pipe3_rsp_header[121]``   406.038   234.588
140       ``pipe3_rsp_header[122]``   406.038   235.020
141       ``pipe3_rsp_header[123]``   406.038   235.452
142       ``pipe3_rsp_header[124]``   406.038   235.884
143       ``pipe3_rsp_header[125]``   406.038   236.316
144       ``pipe3_rsp_header[126]``   406.038   236.748
145       ``pipe3_rsp_header[127]``   406.038   237.180
========  ==========================  ========  ========
