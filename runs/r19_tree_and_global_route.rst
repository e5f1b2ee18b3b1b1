R19 and R20: clock tree and global route with the carry cells and the channel read registers
===========================================================================================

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
more than a nanosecond. The stage's hold repair was still running when this record
was written, after more than three hours in the stage, and no global-route
database has been kept. Not run: detailed routing, GDS, IR and the whole sign-off.

A separate session of the global router alone on the same tree database
(30 congestion iterations, no pin access, then repair_design) showed that the
stage had judged setup before its electrical repair, with one o21ai_1 driving
0.18 pF at a 2.7 ns slew into u_state_1.b_din[31]::

  EVAL before repair: setup -1.924 ns, tns -16.9, hold -0.942 ns
  EVAL after electrical repair: setup -1.070 ns, tns -16.1, hold -0.942 ns

After the electrical repair the worst setup endpoints are that write-data
register (-1.07 ns), the lane operand registers fed across lanes (-0.47 ns)
and the lane products (-0.42 ns). Commit e886381 measures setup again after
the electrical repair, so that setup repair runs at this stage. The hold
misses are all at macro inputs (A_MEN, A_ADDR, B_ADDR, down to -0.94 ns):
with the routed clock wire the library hold time of A_MEN rose from 0.194 to
0.764 ns at the fast corner, because the macro's clock buffer stands 10 um
below the macro and its wire runs 370 um up the channel to the clock pins.

R20, a trial in a separate checkout (not committed)
---------------------------------------------------

R20 placed the input registers of each macro (address, enables, write data)
FIRM in the rows right under its channel mouth, and put each macro's clock
buffer in the channel beside its clock pins. On the R19 netlist:

.. list-table::
   :header-rows: 1

   * - stage
     - R19 WNS, TNS (ns)
     - R20 WNS, TNS (ns)
   * - setup repair
     - -0.310, -3.2
     - -0.779, -9.4
   * - clock tree (propagated clocks)
     - -0.691, -14.9
     - -1.117, -27.4
   * - global route, before electrical repair
     - -1.924
     - -10.806

After R20's repair the worst endpoints were the APB core's state (-0.78 ns),
because the grant logic of every macro wrapper now stands at the far mouths,
and the lane operands and products (-0.52 ns and -0.49 ns). The write-data
registers went from -1.07 ns to -0.02 ns. R20's global-route session was
stopped in repair_design after 30 minutes, so its routed estimate is unknown,
and the change is not taken.

Two faults of the flow showed up. A killed make left its openroad.bin behind
(the stop matched only the wrapper), so two old global routes ran beside this
one for 40 minutes and wrote into the same log, which lost the repair's
progress lines. The macro input registers stay with the logic, so their nets
cross the channel mouths from far away, and the overflow above and this
estimate both come from them.
