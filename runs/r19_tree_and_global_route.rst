R19: clock tree and global route with the carry cells and the channel read registers
====================================================================================

Commit d9df0e9 from synthesis to the tree, 293dd30 for global routing. Thread
count 8. Synthesis, placement, repair and the tree gave the same figures as
run R18 at 4 threads, to the picosecond.

Synthesis gave 50,194 logic cells and 5,482 flops (741,460 um2 of cells). The
die came out at 2397.60 x 1598.94 um (aspect 1.499) with 52.0% utilization at
the floorplan.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - run time
   * - detailed placement, before repair
     - -9.277
     - -3,796.8
     - -0.495
     - 175 s
   * - setup repair
     - -0.310
     - -3.2
     - -0.495
     - 700 s
   * - clock tree, setup and hold repair (propagated clocks)
     - -0.691
     - -14.9
     - +0.050
     - 1,033 s
   * - global route estimate, before repair
     - -2.088
     -
     -
     -

After the tree, 48 endpoints miss setup. The worst are lane operand
registers fed by another lane's readout in the same cycle (gen_lane[2] b_q
from gen_lane[6], -0.674 ns, about 2.6 ns of it in repeaters between the
lanes) and the APB read capture from the read registers across the wall
(ack_rdata, -0.668 ns).

Own clock-tree check on the tree database (placement parasitics):

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - fast
     - limit
   * - clk insertion
     - 2.124 ns
     - 1.029 ns
     - 3.0 ns
   * - clk skew, registers and macro clock pins
     - 0.273 ns
     - 0.182 ns
     - 0.6 ns
   * - clk port-register spread against the mean
     - 0.169 ns
     - 0.097 ns
     - 0.5 ns
   * - pclk insertion, skew, spread
     - 1.108, 0.154, 0.098 ns
     - 0.636, 0.146, 0.093 ns
     - 3.0, 0.6, 0.5 ns

Global routing
--------------

With the earlier layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15
above), three congestion iterations on this tree database left 4,543
overflows, most of them in gcells of no capacity over the south ends of the
macros. The nets there were mostly those from the freely placed macro input
registers (B_DIN, A_ADDR, B_ADDR) into the channels. Trials of the global
router alone on the same database:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4, Metal5 adjustment
     - iterations
     - overflow
   * - 0.65, 0.5, 0.15, 0.15
     - 3
     - 4,543
   * - 0.4, 0.35, 0.15, 0.15
     - 3
     - 1,580
   * - 0.3, 0.3, 0.1, 0.1
     - 3
     - 1,003
   * - 0.3, 0.3, 0.1, 0.1
     - 16
     - 0
   * - 0.2, 0.2, 0.05, 0.05
     - 13
     - 0

The flow took 0.3, 0.3, 0.1 and 0.1. The stage itself routed with no overflow
after 21 iterations::

  Metal2          464902        233843           50.30%             0 /  0 /  0
  Metal3          568736        308572           54.26%             0 /  0 /  0
  Total          2357756        788537           33.44%             0 /  0 /  0

The routed estimate then missed setup by far more than the repair window, and
hold at a macro enable by 1.6 ns::

  setup repair skipped: -2.088 ns is more than 1.50 ns below the margin
  [INFO RSZ-0046] Found 336 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -1.593 | -136.045 | u_state_2.u_macro/A_MEN

With placement parasitics the same enable path met hold by +0.077 ns and
setup by +6.6 ns, so the routed estimate moved the macro's clock or data by
more than a nanosecond. The hold repair was still running when this record
was written, after 1 h 45 min in the stage, and no global-route database has
been kept. Not run: detailed routing, GDS, IR and the whole sign-off.

Two faults of the flow showed up. A killed make left its openroad.bin behind
(the stop matched only the wrapper), so two old global routes ran beside this
one for 40 minutes and wrote into the same log, which lost the repair's
progress lines. The macro input registers stay with the logic, so their nets
cross the channel mouths from far away, and the overflow above and this
estimate both come from them.
