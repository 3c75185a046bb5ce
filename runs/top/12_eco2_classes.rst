Flat timing by class, release 1.1 against release 1.2
=====================================================

Worst slack in ps of each class of flat timing, release 1.1 beside release 1.2, as make check-flat-timing wrote it for each (written by scripts/compare_classes.py).

.. list-table::
   :header-rows: 1

   * - Class
     - func SS setup, 1.1
     - func SS setup, 1.2
     - func FF hold, 1.1
     - func FF hold, 1.2
     - shift SS setup, 1.1
     - shift SS setup, 1.2
     - shift FF hold, 1.1
     - shift FF hold, 1.2
   * - clear_done from u_shard1 (MX)
     - 390.5
     - 390.7
     -
     -
     -
     -
     -
     -
   * - command bus into u_shard0 (R0)
     -
     -
     - 58.4
     - 58.6
     -
     -
     - 58.4
     - 58.6
   * - command bus into u_shard1 (MX)
     -
     -
     - 63.2
     - 63.2
     -
     -
     - 63.2
     - 63.2
   * - command bus into u_shard2 (R180)
     -
     -
     - 87.2
     - 87.5
     -
     -
     - 87.2
     - 87.5
   * - command bus into u_shard3 (MY)
     -
     -
     - 73.3
     - 74.0
     -
     -
     - 73.3
     - 74.0
   * - command result from u_shard0 (R0)
     - 301.9
     - 302.0
     - 53.8
     - 53.7
     -
     -
     - 53.8
     - 53.7
   * - command result from u_shard1 (MX)
     -
     -
     - 59.8
     - 59.8
     -
     -
     - 59.8
     - 59.8
   * - command result from u_shard2 (R180)
     -
     -
     - 56.4
     - 56.4
     -
     -
     - 56.4
     - 56.4
   * - command result from u_shard3 (MY)
     -
     -
     - 49.5
     - 49.4
     -
     -
     - 49.5
     - 49.4
   * - home answer from u_shard0 (R0)
     - 18.4
     - 18.4
     -
     -
     - 9075.4
     - 9075.5
     -
     -
   * - home answer from u_shard1 (MX)
     - 405.9
     - 405.9
     - 71.1
     - 71.1
     - 9565.1
     - 9565.1
     - 71.1
     - 71.1
   * - home answer from u_shard2 (R180)
     -
     -
     - 28.9
     - 29.0
     -
     -
     - 28.9
     - 29.0
   * - home answer from u_shard3 (MY)
     -
     -
     - 35.8
     - 35.8
     -
     -
     - 35.8
     - 35.8
   * - home request into u_shard0 (R0)
     - 408.8
     - 408.7
     - 111.2
     - 111.3
     - 9465.8
     - 9465.7
     - 111.2
     - 111.3
   * - home request into u_shard1 (MX)
     - 333.2
     - 333.2
     - 125.6
     - 125.6
     - 9434.9
     - 9434.9
     - 125.6
     - 125.6
   * - home request into u_shard2 (R180)
     - 381.4
     - 381.4
     - 121.5
     - 121.5
     - 9451.2
     - 9451.2
     - 121.5
     - 121.5
   * - home request into u_shard3 (MY)
     - 435.6
     - 435.5
     - 111.1
     - 111.2
     - 9492.6
     - 9492.5
     - 111.1
     - 111.2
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
     - 147.4
     - 147.2
     -
     -
     - 4210.6
     - 4210.5
     - 134.3
     - 134.4
   * - reset into u_shard1 (MX)
     - 152.8
     - 152.7
     -
     -
     - 4216.0
     - 4216.0
     - 131.6
     - 131.6
   * - reset into u_shard2 (R180)
     - 152.6
     - 152.6
     -
     -
     - 4215.8
     - 4215.8
     - 131.2
     - 131.2
   * - reset into u_shard3 (MY)
     - 147.7
     - 147.6
     -
     -
     - 4210.9
     - 4210.9
     - 134.2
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
     - 72.0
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
     - 78.9
     - 78.8
     -
     -
     - 78.9
     - 78.8
   * - ring link 0.Y-1.Y, request lane A
     - 497.0
     - 497.1
     -
     -
     - 9554.0
     - 9554.1
     -
     -
   * - ring link 0.Y-1.Y, request lane B
     - 488.9
     - 489.0
     -
     -
     - 9545.9
     - 9546.0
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
     - 75.3
     - 75.4
     -
     -
     - 75.3
     - 75.4
   * - ring link 1.Y-0.Y, request lane A
     - 498.1
     - 498.0
     -
     -
     - 9555.1
     - 9555.0
     -
     -
   * - ring link 1.Y-0.Y, request lane B
     - 494.9
     - 494.9
     -
     -
     - 9551.9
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
     - 73.0
     - 73.1
     -
     -
     - 73.0
     - 73.1
   * - ring link 2.Y-3.Y, request lane A
     - 501.9
     - 501.9
     -
     -
     - 9558.9
     - 9558.9
     -
     -
   * - ring link 2.Y-3.Y, request lane B
     - 498.7
     - 498.6
     -
     -
     - 9555.7
     - 9555.6
     -
     -
   * - ring link 3.X-0.X, answer lane A
     -
     -
     - 91.9
     - 92.0
     -
     -
     - 92.0
     - 92.0
   * - ring link 3.X-0.X, answer lane B
     -
     -
     - 70.2
     - 70.2
     -
     -
     -
     -
   * - ring link 3.X-0.X, request lane A
     - 617.2
     - 617.2
     - 65.9
     - 65.9
     - 9674.2
     - 9674.2
     - 65.9
     - 65.9
   * - ring link 3.Y-2.Y, answer lane A
     -
     -
     - 81.2
     - 81.1
     -
     -
     - 81.2
     - 81.1
   * - ring link 3.Y-2.Y, request lane A
     - 497.8
     - 497.9
     -
     -
     - 9554.8
     - 9554.9
     -
     -
   * - ring link 3.Y-2.Y, request lane B
     - 495.0
     - 495.0
     -
     -
     - 9552.0
     - 9552.0
     -
     -
   * - scan chain from u_shard0 into top
     - 622.5
     - 622.8
     - 56.2
     - 56.0
     - 9679.5
     - 9679.8
     - 56.2
     - 56.0
   * - scan chain from u_shard1 into top
     - 599.6
     - 599.6
     - 65.1
     - 65.1
     - 9656.6
     - 9656.6
     - 65.1
     - 65.1
   * - scan chain from u_shard2 into top
     - 622.3
     - 622.3
     - 55.7
     - 55.7
     - 9679.3
     - 9679.3
     - 55.7
     - 55.7
   * - scan chain from u_shard3 into top
     - 611.1
     - 611.2
     - 51.8
     - 51.6
     - 9668.1
     - 9668.2
     - 51.8
     - 51.6
   * - scan in into u_shard0 (R0)
     - 144.3
     - 144.1
     - 52.4
     - 52.5
     - 4672.3
     - 4672.1
     - 52.4
     - 52.5
   * - scan in into u_shard1 (MX)
     - 128.7
     - 128.8
     - 62.8
     - 62.7
     - 4656.7
     - 4656.8
     - 62.8
     - 62.7
   * - scan in into u_shard2 (R180)
     - 121.5
     - 121.5
     - 60.0
     - 60.0
     - 4649.5
     - 4649.4
     - 60.0
     - 60.0
   * - scan in into u_shard3 (MY)
     - 165.1
     - 165.0
     - 44.2
     - 44.3
     - 4693.1
     - 4693.0
     - 44.2
     - 44.3
   * - top internal
     - 101.8
     - 102.1
     - 14.8
     - 14.8
     - 150.2
     - 121.2
     - 14.8
     - 14.8
   * - top, from management port
     - 2657.7
     - 2657.7
     - 18.3
     - 18.3
     - 4657.7
     - 4657.7
     - 18.3
     - 18.3
   * - top, from pipe inputs
     - 4.9
     - 4.9
     - 36.0
     - 35.9
     -
     -
     - 36.0
     - 35.9
   * - top, from reset pins
     - 746.5
     - 746.5
     -
     -
     - 4205.3
     - 4205.2
     - 14.8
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
     - 2728.0
     - 2728.0
     - 69.1
     - 69.2
     - 4728.0
     - 4728.0
     - 69.1
     - 69.2
   * - top, to pipe outputs
     - 26.4
     - 26.5
     - 11.5
     - 11.5
     - 4698.4
     - 4698.5
     - 11.5
     - 11.5
   * - top, to scan ports
     - 73.1
     - 73.2
     - 35.7
     - 35.9
     - 4601.1
     - 4601.2
     - 35.7
     - 35.9
