R24 and R25: port B registers without the grant, wall flush west, routed repair
===============================================================================

R24 is a fresh clone of commit afe46c0, thread count 8, built with ``make
global-route``, ``make build/avm_bank/5_route.spef`` and the routed repair. The
port B address and data registers of the two-port memories now load in every
cycle (the RTL change after the freeze, with its reason in the specification's
RTL freeze section). The stages read the wire calibration, the read-target
exception and the sink move of the tree stage from their first run, which R23
did not. The floorplan and grid changes of 83b98f4 were pulled into the clone
after its first floorplan failed (below), and the routed repair of 83b98f4 and
6d2ae5d before the repair ran.

First floorplan
---------------

The smaller netlist (cell area 736,536 um2 against 744,338) gave a core 4.8 um
narrower, and the grid check stopped the flow:

::

    [WARNING PSM-0038] Unconnected shape on net VSS at (2347.680um, 854.060um) - (2374.560um, 854.500um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The centred macro wall left a row segment of 26.9 um east of ``u_inj_beta``
and one of 27.4 um west of ``u_coef``, each narrower than the TopMetal1 pitch of
33.6 um. The last VSS strap stood at x 2346.96 um, 0.7 um short of the east
segment, and the next one lay outside the core. No single strap offset serves
both end segments at this core width (the window for both nets in both
segments is 0.2 um wide), so the wall now starts at the core's west edge, which
leaves one east segment of about 74 um, and the grid takes the TopMetal1 offset
nearest a quarter pitch that puts a strap of each net inside every row segment
(8.16 um here), and stops if none does (83b98f4). The grid then passed its
connectivity check on both nets.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - notes
   * - placement, after setup repair
     - -0.505
     - -6.7
     -
     - 198 s (R23: -0.353, with the platform's wire values)
   * - clock tree, after repair
     - +0.240
     - 0.0
     - +0.043
     - 9 leaf buffers moved to their sinks, 10 sinks moved to a nearer leaf,
       569 hold buffers, 63% utilization, 258 s (R23: -0.466)
   * - global route, before repair
     - -1.991
     -
     - -0.006
     - 2,442 nets over the 0.75 ns edge limit or a capacitance limit
   * - global route, after electrical repair
     - -0.481
     -
     -
     - 1,444 buffers in 929 nets, 252 cells resized
   * - global route, after repair, port buffers and antennas
     - +0.128
     - 0.0
     - +0.020
     - 891 buffers, 763 cells resized, 46 hold buffers, 39 port buffers, 128
       diodes, 0 overflow after 13 extra iterations, 64% utilization, 1,275 s
       (R23: -0.221 with the read-target exception)
   * - detailed route
     -
     -
     -
     - 35,537 violations after the first pass, 0 after the seventh; two
       antenna rounds (17 diodes), 0 markers, 0 antenna violations, 2,978 s
   * - extracted routes (slow at 1.12 times nominal capacitance)
     - -0.257
     - -0.3
     - -0.001
     - R23: -0.775, -18.4 and -0.236 ns

The worst endpoints after global routing are the lane multiplier and operand
registers (``gen_lane[3].u_lane.product[39]``, ``gen_lane[5].u_lane.b_q[5]``)
and the engine side of a state memory's data register
(``u_state_3.b_din[30]``). No APB core request address path is among the
first twenty.

R25: edge limit from placement
------------------------------

R25 is a fresh clone of a097dc0, thread count 6, to global route only. It
applied the flow's 0.75 ns data edge limit from placement on instead of from
global routing. Placement repair then added 13,006 buffers (R24: 8,356; area
+10.6% against +5.1%, 3,592 edges repaired), setup after placement repair read
-0.148 ns, after the tree -0.222 ns at 66% utilization (R24: +0.240 ns at 63%),
and after global-route repair -0.567 ns (TNS -9.4 ns) on ``gen_lane[2]``
operand registers, against +0.128 ns in R24. The placement estimate overstates
edges on nets that later stages buffer anyway, and the extra buffers cost
more than they gave, so the change was reverted (2637971).

Sign-off S09, before the routed repair
--------------------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_REVISION=0
FINISH_INPUT=build/avm_bank/5_route.odb THREADS=4``, in a copy of the clone,
finished R24's routed database without the routed repair and ran the whole
sign-off (8 jobs) and the own checks, while the routed repair ran in the clone:

::

    OPEN  electrical   5 of 19 items passed, 206 s
            fail slew/func/slow_1p08V_125C: 64 pins over; worst _76969_/A1 6.506 ns (at most 2.507), _78009_/A1 6.506 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_state_2.u_macro/A_DOUT[23] 70.56 fF (at most 64), u_state_2.u_macro/A_DOUT[15] 69.55 fF (at most 64)
            fail fanout/shift/slow_1p08V_125C: 1 pins over; worst _70862_/Y 60 (at most 8)
    OPEN  slack        36 of 39 items passed, 214 s
            fail setup/func/slow_1p08V_125C: -0.25723 ns (at least 0), u_seq.phase[1]$_DFF_PN0_/Q to u_apb.u_core.granted_q$_DFF_PN0_/D; 2 of 17045 endpoints miss, by 0.2932 ns in all
            fail setup/shift/slow_1p08V_125C: -3.7672 ns (at least 0), rst_n to u_state_1.b_men$_SDFF_PN0_/D; 118 of 11569 endpoints miss, by 199.2 ns in all
            fail recovery/shift/slow_1p08V_125C: -2.8962 ns (at least 0), rst_n to u_apb.u_regs.lim_current[0]$_DFFE_PN0P_/RESET_B; 373 of 379 endpoints miss, by 845.1 ns in all
    FAIL  clocks       16 of 17 items passed, 323 s
            fail pending/*: nothing fails under the pending row avm_bank:clocks: remove the row
    PASS  drc          3 of 3 items passed, 2506 s
    SIGNOFF FAIL avm_bank (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Clocks now pass every item: the sink move of the tree stage removed S08's
229 ps clock edge, and the check failed only on its pending row, which was
removed. Functional setup misses on two endpoints (TNS -0.29 ns), 33 setup
endpoints lie below +0.323 ns (review R7; R23: 435), and hold is met in both
modes at every corner. IR drop is 0.116% on VDD and 0.136% on VSS, power on the
workload 30.33 mW, cell area 1,176,400 um2; DRC, LVS, equivalence, gate-level
simulation and every other check passed. The own checks (reset structure,
floorplan 111 items, scan shift through all eight chains, four-state, clock
tree) passed.

The shift-mode misses and most of the electrical ones come from one net: in
shift mode ``scan_mode`` bypasses the reset synchronizers, and a
``sg13g2_nand2_1`` of ``rst_n`` and ``scan_mode`` drives 60 pins (695 fF,
6.4 ns edges) on the path from ``rst_n`` to the reset and synchronous-reset
pins:

::

     60  693.2797    6.4314    4.6612    6.0035 v _70862_/Y (sg13g2_nand2_1)
      2   56.9255    0.3531    1.1520    7.1555 v _71145_/X (sg13g2_and2_1)

The functional constraints hold ``scan_mode`` at 0, which fixes the gate's
output, so every electrical repair from placement on left the net alone (the
placement, repair and tree reports list its 61 pins over the Liberty limit).
Every electrical repair now runs with ``scan_mode`` free and sets the case
analysis again after it (6d2ae5d). The routed repair's first attempt, started
before this was seen, was stopped in its detailed route, and the stage was
run again with the change.

Routed repair
-------------

The routed repair (flow of 6d2ae5d, pulled into the clone with the stage
outputs before it marked current) read the extracted routes at -0.257 ns
setup, TNS -0.3 ns and -0.001 ns hold. The electrical repair, now with
``scan_mode`` free, found the reset bypass net (2 fanout violations, 122 edges,
32 capacitance pins) and 573 wires over the length limit, and inserted 903
buffers in 653 nets; setup repair took 27 endpoints and hold repair 52. The
estimate after repair was +0.096 ns setup and +0.051 ns hold, with 1,159 new or
resized cells (1,011 added, 29 port buffers) on 6,860 nets, so the block was
routed again in full. With the legalizer free to move neighbours (83b98f4),
3,759 cells moved, and the full route converged:

::

    violations after each pass: 52797 23449 22034 2487 775 428 213 154 115 47 26 26 3 3 1 1 0
    antenna round 1 (26 violations): 1166 334 227 146 143 130 74 73 73 10 10 2 2, then 1 for 16 passes, 0
    antenna round 2: 3 0
    detailed route (full): 0 markers, 0 antenna violations after 2 antenna rounds, routed 1

The first antenna round stayed on one Metal2 short between VSS and a signal net
(``net15060`` at x 1,574.8 um, y 801.2 um) from its 14th to its 29th pass,
clear after the 30th, and the stage took 8,002 s in all (R23's attempt: 5,381 violations after eight
passes). Two changes to the stage followed (ba64285): its electrical repair no
longer takes the wire length limit, which had buffered 573 wires that met every
limit, and the nets of markers left at the end are routed anew, twice at most.

A side trial in a copy of the clone ran the stage without the wire length
limit and with the full-route threshold at 1,500 nets: 264 new or resized cells
(148 added), the same estimate (+0.091 ns setup, +0.051 ns hold) and 1,494 nets,
routed incrementally. Its first pass stood at 102 violations at 70% when it was
stopped to leave the cores to the finish and sign-off of the full repair, so
whether it converges is not known. The committed threshold stays at 300 nets.

Sign-off S10, with the routed repair
------------------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_REVISION=0 THREADS=4`` in the
clone finished the repaired database and ran the whole sign-off (8 jobs) and
the own checks. It ran without pending rows, so its two misses read as
failures:

::

    FAIL  electrical   17 of 19 items passed, 211 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_inj_beta.u_macro/A_DOUT[14] 66.55 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_inj_beta.u_macro/A_DOUT[14] 66.55 fF (at most 64)
    FAIL  slack        38 of 39 items passed, 212 s
            fail setup/func/slow_1p08V_125C: -0.17467 ns (at least 0), u_seq.phase[1]$_DFF_PN0_/Q to u_apb.u_core.granted_q$_DFF_PN0_/D; 3 of 17045 endpoints miss, by 0.4319 ns in all
    PASS  clocks       16 of 16 items passed, 296 s
    PASS  drc          3 of 3 items passed, 2293 s
    SIGNOFF FAIL avm_bank (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The three setup endpoints are ``u_apb.u_core.granted_q`` (-0.175 ns) and
``u_apb.u_core.ack_rdata[29]`` and ``[31]`` from ``u_state_1.rdata`` (-0.159 and
-0.098 ns); 11 endpoints lie below +0.323 ns (review R7). The repair estimate
had read +0.096 ns on its changed nets, and the flow's own extraction of the
final database read -0.175 ns and +0.020 ns hold. Shift mode passes now, hold
is +0.005 ns at its worst, IR drop 0.116% VDD and 0.141% VSS, power 30.40 mW,
cell area 1,196,900 um2. The own checks passed: reset structure, floorplan
(111 items), scan shift through all eight chains, four-state and clock tree.
The pending rows now hold S10's two misses.

125 MHz revision
----------------

``make eco-revision THREADS=8`` in the clone starts from R24's final database
and its extracted routes at 8.0 ns. Three attempts stopped before routing,
each on a fault of the stage that this revision met first:

- RSZ-0074 in setup repair (route to 2 pins, expected 3): the diodes added on
  the detailed routes have no global route. A final database is now routed
  globally anew before the repair, and changed nets are estimated from
  placement (f6d4d31).
- ``invalid command name "NULL"`` in the port buffers: the routed repair had
  already made ``eco_port_buffer_0`` and on (15c7aff).
- DPL-0033: five resized read registers, FIRM in their channels, overlapped
  locked neighbours. A resized FIRM cell may now move (e36d86e).

The fourth attempt read -0.508 ns setup (TNS -1.9 ns) and +0.020 ns hold at
8.0 ns before repair, and +0.032 ns and +0.051 ns after it (estimate), with
143 new or resized cells, 51 added, 70 moved, 1 port buffer and 385 nets to
route, incrementally. The incremental route converged slowly:

::

    violations after each pass: 13539 4711 3580 2367 1827 1087 846 544 464

(R24's first route: 35,537 after the first pass and none after the seventh).
With about 70 minutes of sign-off still to follow its route, finish and
antenna rounds, the stage was stopped after the ninth pass at the end of the
session, so the revision has no final database and no sign-off run. Every
unchanged cell stays locked in the revision, so its 51 new cells sit in the
sites left between them; whether that or the incremental mode itself slows
the router was not examined.
