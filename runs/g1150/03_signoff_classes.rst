Flat timing by class at 870 ps, release 1.2's layouts and the grade's
=====================================================================

Worst slack in ps of each class of flat timing, release 1.2 at 870 ps beside the grade, as make check-flat-timing wrote it for each (written by scripts/compare_classes.py).

.. list-table::
   :header-rows: 1

   * - Class
     - func SS setup, release 1.2 at 870 ps
     - func SS setup, the grade
     - func FF hold, release 1.2 at 870 ps
     - func FF hold, the grade
     - shift SS setup, release 1.2 at 870 ps
     - shift SS setup, the grade
     - shift FF hold, release 1.2 at 870 ps
     - shift FF hold, the grade
   * - clear_done from u_shard0 (R0)
     - none
     -
     - none
     - 55.2
     - none
     -
     - none
     - 55.2
   * - clear_done from u_shard1 (MX)
     - 317.7
     - none
     -
     - none
     -
     - none
     -
     - none
   * - clear_done from u_shard2 (R180)
     - none
     - 490.4
     - none
     -
     - none
     -
     - none
     -
   * - command bus into u_shard0 (R0)
     -
     -
     - 58.6
     - 119.5
     -
     -
     - 58.6
     - 119.5
   * - command bus into u_shard1 (MX)
     -
     -
     - 63.2
     - 116.8
     -
     -
     - 63.2
     - 116.8
   * - command bus into u_shard2 (R180)
     -
     - 372.0
     - 87.5
     - 53.3
     -
     -
     - 87.5
     - 53.3
   * - command bus into u_shard3 (MY)
     -
     -
     - 74.0
     - 68.5
     -
     -
     - 74.0
     - 68.5
   * - command result from u_shard0 (R0)
     - 229.0
     - none
     - 53.7
     - none
     -
     - none
     - 53.7
     - none
   * - command result from u_shard1 (MX)
     -
     - none
     - 59.8
     - none
     -
     - none
     - 59.8
     - none
   * - command result from u_shard2 (R180)
     -
     - 231.0
     - 56.4
     - 46.4
     -
     -
     - 56.4
     - 46.4
   * - command result from u_shard3 (MY)
     -
     -
     - 49.4
     - 41.1
     -
     -
     - 49.4
     - 41.1
   * - home answer from u_shard0 (R0)
     - -54.5 (14 fail, TNS -403.9)
     - 80.4
     -
     - 55.0
     - 9075.5
     - 9221.2
     -
     - 55.0
   * - home answer from u_shard1 (MX)
     - 332.9
     - 263.6
     - 71.1
     - 54.4
     - 9565.1
     - 9592.4
     - 71.1
     - 54.4
   * - home answer from u_shard2 (R180)
     -
     -
     - 29.0
     - 57.9
     -
     -
     - 29.0
     - 57.9
   * - home answer from u_shard3 (MY)
     -
     - 439.2
     - 35.8
     - 55.0
     -
     - 9605.7
     - 35.8
     - 55.0
   * - home request into u_shard0 (R0)
     - 335.7
     - 278.6
     - 111.3
     - 144.7
     - 9465.7
     - 9431.6
     - 111.3
     - 144.8
   * - home request into u_shard1 (MX)
     - 260.2
     - 247.9
     - 125.6
     - 164.3
     - 9434.9
     - 9384.4
     - 125.6
     - 164.3
   * - home request into u_shard2 (R180)
     - 308.4
     - 318.5
     - 121.5
     - 130.4
     - 9451.2
     - 9448.5
     - 121.5
     - 130.4
   * - home request into u_shard3 (MY)
     - 362.5
     - 308.6
     - 111.2
     - 128.6
     - 9492.5
     - 9488.3
     - 111.2
     - 128.6
   * - inside u_shard0 (R0)
     - 13.6
     - 67.2
     - 20.5
     - 23.1
     - 9146.0
     - 9203.4
     - 20.5
     - 23.1
   * - inside u_shard1 (MX)
     - 13.6
     - 67.2
     - 20.5
     - 23.1
     - 9146.0
     - 9203.4
     - 20.5
     - 23.1
   * - inside u_shard2 (R180)
     - 13.6
     - 67.2
     - 20.5
     - 23.1
     - 9146.0
     - 9203.4
     - 20.5
     - 23.1
   * - inside u_shard3 (MY)
     - 13.6
     - 67.2
     - 20.5
     - 23.1
     - 9146.0
     - 9203.4
     - 20.5
     - 23.1
   * - reset into u_shard0 (R0)
     - 74.2
     - 90.1
     -
     - 158.1
     - 4210.5
     - 4177.9
     - 134.4
     -
   * - reset into u_shard1 (MX)
     - 79.7
     - 43.4
     -
     -
     - 4216.0
     - 4131.2
     - 131.6
     -
   * - reset into u_shard2 (R180)
     - 79.6
     - 208.6
     -
     - 111.4
     - 4215.8
     - 4257.0
     - 131.2
     - 123.2
   * - reset into u_shard3 (MY)
     - 74.6
     - 173.4
     -
     - 130.0
     - 4210.9
     - 4218.6
     - 134.2
     -
   * - ring link 0.X-3.X, answer lane A
     -
     -
     - 91.6
     - 58.2
     -
     -
     - 91.6
     - 58.2
   * - ring link 0.X-3.X, answer lane B
     -
     -
     - 69.8
     - 51.0
     -
     -
     - 72.0
     - 51.0
   * - ring link 0.X-3.X, request lane A
     - 544.9
     - 587.1
     - 65.6
     - 47.1
     - 9674.9
     - 9717.1
     - 65.6
     - 47.1
   * - ring link 0.Y-1.Y, answer lane A
     -
     -
     - 78.8
     - 88.4
     -
     -
     - 78.8
     - 88.4
   * - ring link 0.Y-1.Y, request lane A
     - 424.1
     -
     -
     - 87.8
     - 9554.1
     -
     -
     - 87.8
   * - ring link 0.Y-1.Y, request lane B
     - 416.0
     - 421.3
     -
     -
     - 9546.0
     - 9551.3
     -
     -
   * - ring link 1.X-2.X, answer lane A
     -
     -
     - 92.5
     - 48.1
     -
     -
     - 92.5
     - 48.1
   * - ring link 1.X-2.X, answer lane B
     -
     -
     - 71.0
     - 40.7
     -
     -
     -
     - 40.7
   * - ring link 1.X-2.X, request lane A
     - 542.6
     - 580.4
     - 66.7
     - 38.2
     - 9672.6
     - 9710.4
     - 66.7
     - 38.2
   * - ring link 1.Y-0.Y, answer lane A
     -
     -
     - 75.4
     - 92.0
     -
     -
     - 75.4
     - 92.0
   * - ring link 1.Y-0.Y, request lane A
     - 425.0
     -
     -
     - 90.6
     - 9555.0
     -
     -
     - 90.6
   * - ring link 1.Y-0.Y, request lane B
     - 421.9
     - 418.4
     -
     -
     - 9551.9
     - 9548.4
     -
     -
   * - ring link 2.X-1.X, answer lane A
     -
     - none
     - 90.5
     - none
     -
     - none
     - 90.5
     - none
   * - ring link 2.X-1.X, answer lane B
     -
     - none
     - 69.1
     - none
     -
     - none
     - 71.3
     - none
   * - ring link 2.X-1.X, request lane A
     - 546.7
     - 373.3
     - 64.6
     - 107.6
     - 9676.7
     - 9503.3
     - 64.6
     - 107.6
   * - ring link 2.Y-3.Y, answer lane A
     -
     -
     - 73.1
     - 98.1
     -
     -
     - 73.1
     - 98.1
   * - ring link 2.Y-3.Y, request lane A
     - 428.9
     - 390.6
     -
     -
     - 9558.9
     - 9520.6
     -
     -
   * - ring link 2.Y-3.Y, request lane B
     - 425.6
     - 393.3
     -
     -
     - 9555.6
     - 9523.3
     -
     -
   * - ring link 3.X-0.X, answer lane A
     -
     - none
     - 92.0
     - none
     -
     - none
     - 92.0
     - none
   * - ring link 3.X-0.X, answer lane B
     -
     - none
     - 70.2
     - none
     -
     - none
     -
     - none
   * - ring link 3.X-0.X, request lane A
     - 544.2
     - 389.9
     - 65.9
     - 99.0
     - 9674.2
     - 9519.9
     - 65.9
     - 99.0
   * - ring link 3.Y-2.Y, answer lane A
     -
     -
     - 81.1
     - 75.5
     -
     -
     - 81.1
     - 75.5
   * - ring link 3.Y-2.Y, request lane A
     - 424.9
     - 424.5
     -
     -
     - 9554.9
     - 9554.5
     -
     -
   * - ring link 3.Y-2.Y, request lane B
     - 422.0
     - 436.3
     -
     -
     - 9552.0
     - 9566.3
     -
     -
   * - scan chain from u_shard0 into top
     - 549.8
     - 569.5
     - 56.0
     - 56.3
     - 9679.8
     - 9699.5
     - 56.0
     - 56.3
   * - scan chain from u_shard1 into top
     - 526.6
     - 556.8
     - 65.1
     - 57.5
     - 9656.6
     - 9686.8
     - 65.1
     - 57.5
   * - scan chain from u_shard2 into top
     - 549.3
     - 567.3
     - 55.7
     - 57.1
     - 9679.3
     - 9697.3
     - 55.7
     - 57.1
   * - scan chain from u_shard3 into top
     - 538.2
     - 570.1
     - 51.6
     - 57.1
     - 9668.2
     - 9700.1
     - 51.6
     - 57.1
   * - scan in into u_shard0 (R0)
     - 107.1
     - 83.5
     - 52.5
     - 76.8
     - 4672.1
     - 4648.5
     - 52.5
     - 76.8
   * - scan in into u_shard1 (MX)
     - 91.8
     - 50.1
     - 62.7
     - 90.0
     - 4656.8
     - 4615.1
     - 62.7
     - 90.0
   * - scan in into u_shard2 (R180)
     - 84.5
     - 101.4
     - 60.0
     - 61.7
     - 4649.4
     - 4666.4
     - 60.0
     - 61.7
   * - scan in into u_shard3 (MY)
     - 128.0
     - 97.5
     - 44.3
     - 61.4
     - 4693.0
     - 4662.5
     - 44.3
     - 61.4
   * - top internal
     - 29.1
     - 29.3
     - 14.8
     - 14.6
     - 48.2
     - 137.1
     - 14.8
     - 14.6
   * - top, from management port
     - 2657.7
     - 2703.6
     - 18.3
     - 18.2
     - 4657.7
     - 4810.7
     - 18.3
     - 18.2
   * - top, from pipe inputs
     - -18.6 (44 fail, TNS -441.6)
     - 29.9
     - 35.9
     - 15.0
     -
     -
     - 35.9
     - 15.0
   * - top, from reset pins
     - 673.5
     - 693.0
     -
     -
     - 4205.2
     - 4172.5
     - 14.8
     - 19.1
   * - top, from scan ports
     - 2345.6
     - 2325.9
     - 21.6
     - 23.8
     - 4845.6
     - 4825.9
     - 21.6
     - 23.8
   * - top, to management port
     - 2728.0
     - 2756.4
     - 69.2
     - 52.1
     - 4728.0
     - 4756.4
     - 69.2
     - 52.1
   * - top, to pipe outputs
     - 3.0
     - 20.3
     - 11.5
     - 36.3
     - 4698.5
     - 4715.8
     - 11.5
     - 36.3
   * - top, to scan ports
     - 36.2
     - 45.6
     - 35.9
     - 49.8
     - 4601.2
     - 4610.6
     - 35.9
     - 49.8
