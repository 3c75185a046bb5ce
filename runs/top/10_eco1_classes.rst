Flat timing by class, release 1.0 and release 1.1
=================================================

Worst slack in ps of each class of flat timing, release 1.0 beside release 1.1, as make check-flat-timing wrote it for each (written by scripts/compare_classes.py).

.. list-table::
   :header-rows: 1

   * - Class
     - func SS setup, 1.0
     - func SS setup, 1.1
     - func FF hold, 1.0
     - func FF hold, 1.1
     - shift SS setup, 1.0
     - shift SS setup, 1.1
     - shift FF hold, 1.0
     - shift FF hold, 1.1
   * - clear_done from u_shard1 (MX)
     - 389.1
     - 390.5
     -
     -
     -
     -
     -
     -
   * - command bus into u_shard0 (R0)
     -
     -
     - 58.3
     - 58.4
     -
     -
     - 58.3
     - 58.4
   * - command bus into u_shard1 (MX)
     -
     -
     - 62.6
     - 63.2
     -
     -
     - 62.6
     - 63.2
   * - command bus into u_shard2 (R180)
     -
     -
     - 86.9
     - 87.2
     -
     -
     - 86.9
     - 87.2
   * - command bus into u_shard3 (MY)
     -
     -
     - 73.2
     - 73.3
     -
     -
     - 73.2
     - 73.3
   * - command result from u_shard0 (R0)
     - 301.8
     - 301.9
     - 54.1
     - 53.8
     -
     -
     - 54.1
     - 53.8
   * - command result from u_shard1 (MX)
     -
     -
     - 60.2
     - 59.8
     -
     -
     - 60.2
     - 59.8
   * - command result from u_shard2 (R180)
     -
     -
     - 56.8
     - 56.4
     -
     -
     - 56.8
     - 56.4
   * - command result from u_shard3 (MY)
     -
     -
     - 49.7
     - 49.5
     -
     -
     - 49.7
     - 49.5
   * - home answer from u_shard0 (R0)
     - 19.0
     - 18.4
     -
     -
     - 9076.0
     - 9075.4
     -
     -
   * - home answer from u_shard1 (MX)
     - 405.4
     - 405.9
     - 71.3
     - 71.1
     -
     - 9565.1
     - 71.3
     - 71.1
   * - home answer from u_shard2 (R180)
     -
     -
     - 55.9
     - 28.9
     -
     -
     - 55.9
     - 28.9
   * - home answer from u_shard3 (MY)
     -
     -
     - 72.0
     - 35.8
     -
     -
     - 72.0
     - 35.8
   * - home request into u_shard0 (R0)
     - 409.5
     - 408.8
     - 111.1
     - 111.2
     - 9466.5
     - 9465.8
     - 111.1
     - 111.2
   * - home request into u_shard1 (MX)
     - 333.9
     - 333.2
     - 125.2
     - 125.6
     - 9435.5
     - 9434.9
     - 125.2
     - 125.6
   * - home request into u_shard2 (R180)
     - 381.7
     - 381.4
     - 121.4
     - 121.5
     - 9451.5
     - 9451.2
     - 121.4
     - 121.5
   * - home request into u_shard3 (MY)
     - 435.7
     - 435.6
     - 111.1
     - 111.1
     - 9492.7
     - 9492.6
     - 111.1
     - 111.1
   * - inside u_shard0 (R0)
     - 86.6
     - 86.6
     - 20.5
     - 20.5
     - 9146.0
     - 9146.0
     - 20.5
     - 20.5
   * - inside u_shard1 (MX)
     - 86.6
     - 86.6
     - 20.5
     - 20.5
     - 9146.0
     - 9146.0
     - 20.5
     - 20.5
   * - inside u_shard2 (R180)
     - 86.6
     - 86.6
     - 20.5
     - 20.5
     - 9146.0
     - 9146.0
     - 20.5
     - 20.5
   * - inside u_shard3 (MY)
     - 86.6
     - 86.6
     - 20.5
     - 20.5
     - 9146.0
     - 9146.0
     - 20.5
     - 20.5
   * - reset into u_shard0 (R0)
     - 163.3
     - 147.4
     -
     -
     - 4209.9
     - 4210.6
     - 134.4
     - 134.3
   * - reset into u_shard1 (MX)
     - 169.3
     - 152.8
     - 135.6
     -
     - 4215.9
     - 4216.0
     - 131.4
     - 131.6
   * - reset into u_shard2 (R180)
     - 169.1
     - 152.6
     - 135.3
     -
     - 4215.7
     - 4215.8
     - 131.0
     - 131.2
   * - reset into u_shard3 (MY)
     - 163.6
     - 147.7
     -
     -
     - 4210.2
     - 4210.9
     - 134.3
     - 134.2
   * - ring link 0.X-3.X, answer lane A
     -
     -
     - 91.6
     - 91.6
     -
     -
     - 91.6
     - 91.6
   * - ring link 0.X-3.X, answer lane B
     -
     -
     - 69.8
     - 69.8
     -
     -
     - 72.1
     - 72.1
   * - ring link 0.X-3.X, request lane A
     - 617.9
     - 617.9
     - 65.6
     - 65.6
     - 9674.9
     - 9674.9
     - 65.6
     - 65.6
   * - ring link 0.Y-1.Y, answer lane A
     -
     -
     - 78.8
     - 78.9
     -
     -
     - 78.8
     - 78.9
   * - ring link 0.Y-1.Y, request lane A
     - 497.2
     - 497.0
     -
     -
     - 9554.2
     - 9554.0
     -
     -
   * - ring link 0.Y-1.Y, request lane B
     - 489.2
     - 488.9
     -
     -
     - 9546.2
     - 9545.9
     -
     -
   * - ring link 1.X-2.X, answer lane A
     -
     -
     - 92.5
     - 92.5
     -
     -
     - 92.5
     - 92.5
   * - ring link 1.X-2.X, answer lane B
     -
     -
     - 71.0
     - 71.0
     -
     -
     -
     -
   * - ring link 1.X-2.X, request lane A
     - 615.6
     - 615.6
     - 66.7
     - 66.7
     - 9672.6
     - 9672.6
     - 66.7
     - 66.7
   * - ring link 1.Y-0.Y, answer lane A
     -
     -
     - 75.5
     - 75.3
     -
     -
     - 75.5
     - 75.3
   * - ring link 1.Y-0.Y, request lane A
     - 497.9
     - 498.1
     -
     -
     - 9554.9
     - 9555.1
     -
     -
   * - ring link 1.Y-0.Y, request lane B
     - 494.7
     - 494.9
     -
     -
     - 9551.7
     - 9551.9
     -
     -
   * - ring link 2.X-1.X, answer lane A
     -
     -
     - 90.5
     - 90.5
     -
     -
     - 90.5
     - 90.5
   * - ring link 2.X-1.X, answer lane B
     -
     -
     - 69.1
     - 69.1
     -
     -
     - 71.3
     - 71.3
   * - ring link 2.X-1.X, request lane A
     - 619.7
     - 619.7
     - 64.6
     - 64.6
     - 9676.7
     - 9676.7
     - 64.6
     - 64.6
   * - ring link 2.Y-3.Y, answer lane A
     -
     -
     - 73.2
     - 73.0
     -
     -
     - 73.2
     - 73.0
   * - ring link 2.Y-3.Y, request lane A
     - 501.7
     - 501.9
     -
     -
     - 9558.7
     - 9558.9
     -
     -
   * - ring link 2.Y-3.Y, request lane B
     - 498.5
     - 498.7
     -
     -
     - 9555.5
     - 9555.7
     -
     -
   * - ring link 3.X-0.X, answer lane A
     -
     -
     - 91.9
     - 91.9
     -
     -
     - 91.9
     - 92.0
   * - ring link 3.X-0.X, answer lane B
     -
     -
     - 70.1
     - 70.2
     -
     -
     -
     -
   * - ring link 3.X-0.X, request lane A
     - 617.3
     - 617.2
     - 65.9
     - 65.9
     - 9674.3
     - 9674.2
     - 65.9
     - 65.9
   * - ring link 3.Y-2.Y, answer lane A
     -
     -
     - 80.9
     - 81.2
     -
     -
     - 80.9
     - 81.2
   * - ring link 3.Y-2.Y, request lane A
     - 498.1
     - 497.8
     -
     -
     - 9555.1
     - 9554.8
     -
     -
   * - ring link 3.Y-2.Y, request lane B
     - 495.3
     - 495.0
     -
     -
     - 9552.3
     - 9552.0
     -
     -
   * - scan chain from u_shard0 into top
     - 621.0
     - 622.5
     - 56.4
     - 56.2
     - 9678.0
     - 9679.5
     - 56.4
     - 56.2
   * - scan chain from u_shard1 into top
     - 597.8
     - 599.6
     - 65.4
     - 65.1
     - 9654.8
     - 9656.6
     - 65.4
     - 65.1
   * - scan chain from u_shard2 into top
     - 615.8
     - 622.3
     - 56.6
     - 55.7
     - 9672.8
     - 9679.3
     - 56.6
     - 55.7
   * - scan chain from u_shard3 into top
     - 610.8
     - 611.1
     - 52.0
     - 51.8
     - 9667.8
     - 9668.1
     - 52.0
     - 51.8
   * - scan in into u_shard0 (R0)
     - 142.0
     - 144.3
     - 52.3
     - 52.4
     - 4670.0
     - 4672.3
     - 52.3
     - 52.4
   * - scan in into u_shard1 (MX)
     - 143.7
     - 128.7
     - 58.2
     - 62.8
     - 4671.7
     - 4656.7
     - 58.2
     - 62.8
   * - scan in into u_shard2 (R180)
     - 121.3
     - 121.5
     - 59.6
     - 60.0
     - 4649.3
     - 4649.5
     - 59.6
     - 60.0
   * - scan in into u_shard3 (MY)
     - 164.7
     - 165.1
     - 44.2
     - 44.2
     - 4692.7
     - 4693.1
     - 44.2
     - 44.2
   * - top internal
     - 121.1
     - 101.8
     - 14.8
     - 14.8
     - 247.8
     - 150.2
     - 14.8
     - 14.8
   * - top, from management port
     - 2659.4
     - 2657.7
     - 18.3
     - 18.3
     - 4659.4
     - 4657.7
     - 18.3
     - 18.3
   * - top, from pipe inputs
     - 4.4
     - 4.9
     - 36.2
     - 36.0
     -
     -
     - 36.2
     - 36.0
   * - top, from reset pins
     - 746.5
     - 746.5
     -
     -
     - 4203.9
     - 4205.3
     - 15.1
     - 14.8
   * - top, from scan ports
     - 2345.6
     - 2345.6
     - 21.6
     - 21.6
     - 4845.6
     - 4845.6
     - 21.6
     - 21.6
   * - top, to management port
     - 2735.7
     - 2728.0
     - 67.6
     - 69.1
     - 4735.7
     - 4728.0
     - 67.6
     - 69.1
   * - top, to pipe outputs
     - 26.3
     - 26.4
     - 11.6
     - 11.5
     - 4698.3
     - 4698.4
     - 11.6
     - 11.5
   * - top, to scan ports
     - 72.8
     - 73.1
     - 35.7
     - 35.7
     - 4600.8
     - 4601.1
     - 35.7
     - 35.7
