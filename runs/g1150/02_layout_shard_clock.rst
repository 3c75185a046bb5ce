Flat timing of the grade by class, shard clocks at the top's mean and from their own paths
==========================================================================================

Worst slack in ps of each class of flat timing, shard clocks at the mean beside shard clocks from their paths, as make check-flat-timing wrote it for each (written by scripts/compare_classes.py).

.. list-table::
   :header-rows: 1

   * - Class
     - func SS setup, at the mean
     - func SS setup, from their paths
     - func FF hold, at the mean
     - func FF hold, from their paths
     - shift SS setup, at the mean
     - shift SS setup, from their paths
     - shift FF hold, at the mean
     - shift FF hold, from their paths
   * - clear_done from u_shard0 (R0)
     - 479.8
     -
     -
     - 55.2
     -
     -
     -
     - 55.2
   * - clear_done from u_shard2 (R180)
     -
     - 490.4
     -
     -
     -
     -
     - 69.9
     -
   * - command bus into u_shard0 (R0)
     - 411.9
     -
     - 43.0
     - 119.5
     -
     -
     - 43.0
     - 119.5
   * - command bus into u_shard1 (MX)
     -
     -
     - 54.2
     - 116.8
     -
     -
     - 54.2
     - 116.8
   * - command bus into u_shard2 (R180)
     - 385.2
     - 372.0
     - 43.9
     - 53.3
     -
     -
     - 43.9
     - 53.3
   * - command bus into u_shard3 (MY)
     - 410.6
     -
     - 40.1
     - 68.5
     -
     -
     - 40.1
     - 68.5
   * - command result from u_shard0 (R0)
     -
     - none
     -
     - none
     -
     - none
     -
     - none
   * - command result from u_shard1 (MX)
     - 211.4
     - none
     -
     - none
     -
     - none
     -
     - none
   * - command result from u_shard2 (R180)
     -
     - 231.0
     - 46.8
     - 46.4
     -
     -
     - 46.8
     - 46.4
   * - command result from u_shard3 (MY)
     -
     -
     - 54.0
     - 41.1
     -
     -
     - 54.0
     - 41.1
   * - home answer from u_shard0 (R0)
     - -10.9 (2 fail, TNS -12.2)
     - 80.4
     -
     - 55.0
     - 9128.6
     - 9221.2
     -
     - 55.0
   * - home answer from u_shard1 (MX)
     - 187.8
     - 263.6
     - 81.7
     - 54.4
     -
     - 9592.4
     - 81.7
     - 54.4
   * - home answer from u_shard2 (R180)
     -
     -
     - 65.7
     - 57.9
     -
     -
     - 65.7
     - 57.9
   * - home answer from u_shard3 (MY)
     - none
     - 439.2
     - none
     - 55.0
     - none
     - 9605.7
     - none
     - 55.0
   * - home request into u_shard0 (R0)
     - 361.6
     - 278.6
     - 87.9
     - 144.7
     - 9514.5
     - 9431.6
     - 87.9
     - 144.8
   * - home request into u_shard1 (MX)
     - 316.5
     - 247.9
     - 116.8
     - 164.3
     - 9453.2
     - 9384.4
     - 116.8
     - 164.3
   * - home request into u_shard2 (R180)
     - 332.7
     - 318.5
     - 121.2
     - 130.4
     - 9462.7
     - 9448.5
     - 119.9
     - 130.4
   * - home request into u_shard3 (MY)
     - 350.1
     - 308.6
     - 99.8
     - 128.6
     - 9529.4
     - 9488.3
     - 99.8
     - 128.6
   * - inside u_shard0 (R0)
     - 67.2
     - 67.2
     - 23.1
     - 23.1
     - 9203.4
     - 9203.4
     - 23.1
     - 23.1
   * - inside u_shard1 (MX)
     - 67.2
     - 67.2
     - 23.1
     - 23.1
     - 9203.4
     - 9203.4
     - 23.1
     - 23.1
   * - inside u_shard2 (R180)
     - 67.2
     - 67.2
     - 23.1
     - 23.1
     - 9203.4
     - 9203.4
     - 23.1
     - 23.1
   * - inside u_shard3 (MY)
     - 67.2
     - 67.2
     - 23.1
     - 23.1
     - 9203.4
     - 9203.4
     - 23.1
     - 23.1
   * - reset into u_shard0 (R0)
     - 225.3
     - 90.1
     - 93.6
     - 158.1
     - 4235.1
     - 4177.9
     -
     -
   * - reset into u_shard1 (MX)
     - 76.2
     - 43.4
     -
     -
     - 4126.2
     - 4131.2
     -
     -
   * - reset into u_shard2 (R180)
     - 209.2
     - 208.6
     - 102.3
     - 111.4
     - 4217.2
     - 4257.0
     -
     - 123.2
   * - reset into u_shard3 (MY)
     - 224.5
     - 173.4
     - 93.9
     - 130.0
     - 4234.2
     - 4218.6
     -
     -
   * - ring link 0.X-3.X, answer lane A
     -
     -
     - 94.2
     - 58.2
     -
     -
     - 94.2
     - 58.2
   * - ring link 0.X-3.X, answer lane B
     - none
     -
     - none
     - 51.0
     - none
     -
     - none
     - 51.0
   * - ring link 0.X-3.X, request lane A
     - 534.2
     - 587.1
     - 69.1
     - 47.1
     - 9664.2
     - 9717.1
     - 69.1
     - 47.1
   * - ring link 0.Y-1.Y, answer lane A
     -
     -
     - 91.6
     - 88.4
     -
     -
     - 91.6
     - 88.4
   * - ring link 0.Y-1.Y, request lane A
     - 396.3
     -
     -
     - 87.8
     - 9526.3
     -
     -
     - 87.8
   * - ring link 0.Y-1.Y, request lane B
     - 395.4
     - 421.3
     -
     -
     - 9525.4
     - 9551.3
     -
     -
   * - ring link 1.X-2.X, answer lane A
     -
     -
     - 84.7
     - 48.1
     -
     -
     - 87.6
     - 48.1
   * - ring link 1.X-2.X, answer lane B
     - none
     -
     - none
     - 40.7
     - none
     -
     - none
     - 40.7
   * - ring link 1.X-2.X, request lane A
     - 536.5
     - 580.4
     - 69.6
     - 38.2
     - 9666.5
     - 9710.4
     - 69.6
     - 38.2
   * - ring link 1.Y-0.Y, answer lane A
     -
     -
     - 76.9
     - 92.0
     -
     -
     - 77.0
     - 92.0
   * - ring link 1.Y-0.Y, request lane A
     - 423.0
     -
     -
     - 90.6
     - 9553.0
     -
     -
     - 90.6
   * - ring link 1.Y-0.Y, request lane B
     - 422.2
     - 418.4
     -
     -
     - 9552.2
     - 9548.4
     -
     -
   * - ring link 2.X-1.X, answer lane A
     -
     - none
     - 84.3
     - none
     -
     - none
     - 87.2
     - none
   * - ring link 2.X-1.X, request lane A
     - 538.2
     - 373.3
     - 68.8
     - 107.6
     - 9668.2
     - 9503.3
     - 68.8
     - 107.6
   * - ring link 2.Y-3.Y, answer lane A
     -
     -
     - 78.0
     - 98.1
     -
     -
     - 78.0
     - 98.1
   * - ring link 2.Y-3.Y, request lane A
     - 416.6
     - 390.6
     -
     -
     - 9546.6
     - 9520.6
     -
     -
   * - ring link 2.Y-3.Y, request lane B
     - 419.1
     - 393.3
     -
     -
     - 9549.0
     - 9523.3
     -
     -
   * - ring link 3.X-0.X, answer lane A
     -
     - none
     - 83.2
     - none
     -
     - none
     - 92.7
     - none
   * - ring link 3.X-0.X, request lane A
     - 537.4
     - 389.9
     - 67.3
     - 99.0
     - 9667.4
     - 9519.9
     - 67.3
     - 99.0
   * - ring link 3.Y-2.Y, answer lane A
     -
     -
     - 91.2
     - 75.5
     -
     -
     - 91.2
     - 75.5
   * - ring link 3.Y-2.Y, request lane A
     - 391.2
     - 424.5
     -
     -
     - 9521.2
     - 9554.5
     -
     -
   * - ring link 3.Y-2.Y, request lane B
     - 401.2
     - 436.3
     -
     -
     - 9531.2
     - 9566.3
     -
     -
   * - scan chain from u_shard0 into top
     - 541.2
     - 569.5
     - 61.5
     - 56.3
     - 9671.2
     - 9699.5
     - 61.5
     - 56.3
   * - scan chain from u_shard1 into top
     - 567.2
     - 556.8
     - 55.1
     - 57.5
     - 9697.2
     - 9686.8
     - 55.1
     - 57.5
   * - scan chain from u_shard2 into top
     - 551.8
     - 567.3
     - 52.8
     - 57.1
     - 9681.8
     - 9697.3
     - 52.8
     - 57.1
   * - scan chain from u_shard3 into top
     - 544.5
     - 570.1
     - 66.7
     - 57.1
     - 9674.5
     - 9700.1
     - 66.7
     - 57.1
   * - scan in into u_shard0 (R0)
     - 77.2
     - 83.5
     - 62.5
     - 76.8
     - 4642.1
     - 4648.5
     - 62.5
     - 76.8
   * - scan in into u_shard1 (MX)
     - 81.9
     - 50.1
     - 62.2
     - 90.0
     - 4646.9
     - 4615.1
     - 62.2
     - 90.0
   * - scan in into u_shard2 (R180)
     - 77.4
     - 101.4
     - 71.4
     - 61.7
     - 4642.4
     - 4666.4
     - 71.4
     - 61.7
   * - scan in into u_shard3 (MY)
     - 81.8
     - 97.5
     - 61.5
     - 61.4
     - 4646.8
     - 4662.5
     - 61.5
     - 61.4
   * - top internal
     - 27.0
     - 29.3
     - 14.8
     - 14.6
     - 136.4
     - 137.1
     - 14.8
     - 14.6
   * - top, from management port
     - 2703.6
     - 2703.6
     - 17.4
     - 18.2
     - 4810.7
     - 4810.7
     - 17.4
     - 18.2
   * - top, from pipe inputs
     - -7.2 (17 fail, TNS -55.1)
     - 29.9
     - 33.6
     - 15.0
     -
     -
     - 33.6
     - 15.0
   * - top, from reset pins
     - 686.1
     - 693.0
     -
     -
     - 4171.4
     - 4172.5
     - 28.9
     - 19.1
   * - top, from scan ports
     - 2325.9
     - 2325.9
     - 23.8
     - 23.8
     - 4825.9
     - 4825.9
     - 23.8
     - 23.8
   * - top, to management port
     - 2756.3
     - 2756.4
     - 52.1
     - 52.1
     - 4756.4
     - 4756.4
     - 52.1
     - 52.1
   * - top, to pipe outputs
     - 40.5
     - 20.3
     - 18.7
     - 36.3
     - 4736.0
     - 4715.8
     - 18.7
     - 36.3
   * - top, to scan ports
     - 69.2
     - 45.6
     - 49.8
     - 49.8
     - 4634.2
     - 4610.6
     - 49.8
     - 49.8
