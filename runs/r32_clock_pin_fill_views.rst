R32: clock pin buffer, fill to the kit's rules, detour repeaters and early output arcs
=====================================================================================

R32 is the first build after release 1.0 (commit ae98687) of what the chip's
integration run reads from the block: its metal density, its clock pins and
its timing views. It was made in a copy of R31's build folder, so stages up to
the clock tree's input (``3_repair``) are R31's and every stage from
``4_cts`` on was built again, at 8 threads. It is not a clean build from an
empty folder and not a release.

What changed, and why
---------------------

- ``pclk`` drove 2.06 mm of wire from its pin to the root of its tree near the
  block's centre (0.26 pF at slow in R31's view). ``flow/lib/cts.tcl`` now puts
  one buffer at the pin, found from the port's own shape, and the tree grows
  from its output. The tree builder moved that buffer to the tree's centre
  (first R32 attempt: 2,064.8 um from the pin), so the script puts it back
  after the builder. The clock-tree check gained an item for every clock port
  (one load, a buffer, within 50 um of the pin) and a negative case that wires
  the port past its buffer.
- Fill was squares kept 1 um from the wires, which left ten 800 um windows
  under the kit's 25% minimum. ``flow/lib/gds.py`` now cuts Metal1 to Metal4
  fill from the free region to the kit's filler rules (1.0 to 5.0 um wide,
  0.42 um apart), 0.6 um from the wires, with 3.5 um boxes in open areas. The
  GDS is a stage of its own (``6_gds``), so a fill change leaves the databases.
- The routed repair cannot shorten a net that the router takes round the
  macros. Such nets exist in every build of this floorplan (1.1 to 1.6 mm
  beyond their pins' span into the SRAM pin channels, R31 and R32 alike), and
  in R32 three of them broke the slew limit at an SRAM data input. A new stage
  (``5_7_detour``, and ``5_9_detour`` in the revision) gives such a net a
  repeater at the middle of its path.
- The Liberty views took each output's earliest arrival from its latest path.
  ``flow/lib/handoff_timing.tcl`` now adds an early clock-to-output arc to every
  output transition, and the view check compares all 388 of them.
- Each routed round of both revisions is proved equivalent to the one before it
  (``make check-eco-rounds``).

Clock tree
----------

The clock-tree check on R32's ``4_cts.odb``::

    PASS clk/pin_buffer/slow: 1 loads, the first clk_trunk_0 (sg13g2_buf_16) at 30.1 um from the pin, limit one buffer within 50 um
    PASS pclk/pin_buffer/slow: 1 loads, the first pclk_pin_buffer (sg13g2_buf_16) at 30.1 um from the pin, limit one buffer within 50 um
    PASS pclk/insertion/slow: 1.152 ns, limit 3.00, at u_apb.u_port.req_wdata[30]$_DFFE_PP_/CLK, 95 sinks
    PASS pclk/skew/slow: 0.177 ns, limit 0.60, ...

and on the database without the buffer (negative case)::

    FAIL pclk/pin_buffer/slow: 1 loads, the first clkbuf_0_pclk_pin_buffer_net (sg13g2_buf_16) at 2056.8 um from the pin, limit one buffer within 50 um

Clock pin capacitance in the Liberty views, pF (slow / typ / fast):

.. list-table::
   :header-rows: 1

   * - pin
     - R31 (release 1.0)
     - R32
   * - ``clk``
     - 0.0192 / 0.0200 / 0.0210
     - 0.0192 / 0.0200 / 0.0210
   * - ``pclk``
     - 0.2644 / 0.2390 / 0.2138
     - 0.0194 / 0.0202 / 0.0211

Base
----

.. image:: r32_units.png

R32's final base by unit (``make finish`` writes it as
``reports/units.png``); the floorplan is R31's.

The tree stage's timing equals R31's (setup +0.240 ns, hold +0.043 ns by
estimate). From there the routes differ, and the base closed with less
margin than R31:

.. list-table:: Base, functional mode, slow, ns
   :header-rows: 1

   * - stage
     - R31
     - R32
   * - global route, after repair (estimate)
     - -0.082
     - -0.283
   * - detailed route, extracted
     - -0.421
     - -0.533
   * - after round one, extracted
     - -0.455
     - -0.537
   * - after round two, extracted
     - -0.088
     - -0.094
   * - final, extracted
     - +0.205
     - +0.014

The detour stage on R32's third-round routes::

    u_state_4.u_macro/B_DIN[8] (-0.1228 ns): routed 1341 um beyond its span; repeater detour57_repeater_0 at (1447.2, 1580.4) um, 940 of 1634 um along its guides
    u_state_5.u_macro/B_DIN[8] (-0.0029 ns): routed 1339 um beyond its span; repeater detour57_repeater_1 ...
    u_state_1.u_macro/B_DIN[9] (-0.0009 ns): routed 1145 um beyond its span; repeater detour57_repeater_2 ...
    detailed route: 0 markers, 0 antenna violations, routed 1

A trial of the stage on the same routes took the three inputs to 0.180,
0.193 and 0.151 ns at slow (limit 0.595 ns) and left setup and hold as they
were. Sign-off S24, on R32's base before the stage, had failed electrical on
exactly these three pins and record on setup (+0.0137 ns against the recorded
+0.205 ns, allowed within 0.167 ns); every other check passed.

S25 is sign-off on the base's final database after the detour stage, with
``--record`` (4 jobs)::

    PASS  electrical   19 of 19 items passed, 352 s
    PASS  slack        39 of 39 items passed, 354 s
    PASS  lvs          12 of 12 items passed, 639 s
    PASS  drc          3 of 3 items passed, 2195 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS avm_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.0137 ns at slow (``gen_lane[6].ctl_out_shift[2]`` to
``u_inj_beta.b_din[15]``), hold +0.0127 ns at fast (``apb_pwdata[16]`` to
``u_apb.u_port.req_wdata[16]``, an APB input), clock slew 114.51 ps at typ,
IR drop 0.115% VDD and 0.136% VSS, 30.32 mW. The worst data slew is now
0.589 ns at ``u_state_0.u_macro/B_DIN[9]`` against 0.595 ns. The figures were
recorded anew, since the rebuilt tree moved them (setup from +0.205 ns, hold
from +0.044 ns). The own checks on the same database passed: reset
structure, floorplan, scan shift through all eight chains, four-state, clock
tree (with the new pin-buffer items) and open nets. ``make check-eco-rounds``
proved the base's seven pairs (``5_route`` to ``6_final``, 31,088 compare
points each), and its negative case failed as it must (31,051 of 31,088 with
one AND turned into an OR).

Revision
--------

The revision was built again on the new base. Its rounds, functional mode at
8.0 ns, slow::

    round one: before -0.319 ns, after repair (estimate) -0.137 ns; 66 cells added, 54 moved
    round two: before -0.217 ns, after repair (estimate) -0.204 ns; 5 cells added, 51 moved
    round three (useful skew): before -0.219 ns; 25 of 25 leaf buffers resized; -0.136 ns; after sizing (estimate) -0.127 ns
    final, extracted: setup -0.138 ns, TNS -0.290 ns, hold +0.052 ns

R31's revision started at -0.128 ns and ended at +0.047 ns. The worst paths
of R32's revision run from lane 6's output stage to lane 2's operand register
``b_q`` and to ``u_inj_beta.b_din``, the same kind of path as in R28, with a
``sg13g2_nand4_1`` at 0.66 ns of slew and five long-wire repeaters before the
capturing register. The worst leaf buffer is already at ``sg13g2_buf_2``, the
smallest size the useful-skew round allows. A fourth round with the third
round's settings, tried on the routes of an earlier revision build of R32
(the same base but for three repeater names), read -0.136 ns before and after
its repair. The detour stage of the revision found no slew violation.

S26 is sign-off on the revision (4 jobs), held to the revision's recorded
figures (S17)::

    FAIL  slack        38 of 39 items passed, 285 s
            fail setup/func/slow_1p08V_125C: -0.13787 ns (at least 0), gen_lane[6].ctl_out_shift[2]$_DFF_P_/Q to gen_lane[2].u_lane.b_q[15]$_DFF_P_/D; 3 of 17045 endpoints miss, by 0.2898 ns in all
    FAIL  frozen       5 of 7 items passed, 294 s
            fail clock_tree: 12 changes: clkbuf_6_17__f_gclk (was sg13g2_buf_16 ..., is sg13g2_buf_8 ...), ...
            fail listed: 8 frozen.except names that match no change: clkbuf_leaf_221_clk_regs_root_net, ...
    PASS  electrical   19 of 19 items passed, 284 s
    PASS  lvs          12 of 12 items passed, 752 s

The frozen table lists the 21 leaf buffers that R31's useful-skew round
resized; R32's round resized 25, partly others, so the table no longer
matches. It follows the build, and is to be written again once the revision
closes. The revision's own checks on R32 passed: each of its eight rounds
proved equivalent to the one before, the density deck (Metal2 35.68%, Metal3
37.90%, Metal4 47.29%), the frozen clock tree (buffers resized only), the
clock tree (both pin buffers at 30.1 um) and open nets.

A ``make check-frozen-tree`` given ``BUILD=build/avm_bank``, a link to R32's
folder, found the revision's stage keys changed, because their settings hold
the folder's path, and started the revision again; it was stopped in its
first round before it wrote anything, and the checks were run with ``make
-o`` on the built databases.

The rest of S26::

    FAIL  record       21 of 23 items passed, 0 s
            fail eco_changed_pct: 0.23402, recorded as 0.11383 (within 0.00228)
            fail setup_slack_ns: -0.13787, recorded as 0.046507 (within 0.16)
    SIGNOFF FAIL avm_bank_eco (not signed off): 28 passed; failed: frozen, slack, record; not applicable: rebuilt, levels, faults

The revision changes 0.234% of the cells (limit 4%), hold is +0.013 ns and
power 29.77 mW; drc, lvs, ir, electrical and the rest passed. The figures
were not recorded anew, since the revision does not close.

Fill and density
----------------

The kit's density deck on the base's final GDS (``scripts/kit_deck.sh``)::

    Metal1     Density % = 45.60%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 35.67%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 37.90%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 47.24%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 36.15%  [Min = 35.00%,  Max = 60.00%]
    chip's TM2.c: 0.00% over the die, limit 25.000 (min)
    density: 0 markers of the block, 1 of the chip's rules
    density: PASS

R31's GDS gave 26.8%, 30.7% and 33.2% on Metal2 to Metal4 with ten windows
under 25%. The fill was designed on R31 with three attempts: the cut at the
rule's limits everywhere (Metal4 went to 58.4% over the die, one window to
70%), the cut with 3.5 um boxes in open areas at 0.42 um from the wires
(worst Metal2 window 35.0%; sign-off drc passed on both revisions of R31,
main deck and extra rules, 0 markers, 82 and 83 minutes at 2 jobs) and the
same at 0.6 um (worst Metal2 window 29.1%), which the flow keeps for its
smaller load on the wires. S25's drc ran on R32's GDS at 0.6 um and passed.

``make fill-timing`` on the base (fill as grounded metal)::

    corner  check   without     with   change (ns)
    slow    setup     0.014   -0.030   -0.044
    slow    hold      0.128    0.133    0.006
    fast    setup     3.238    3.225   -0.013
    fast    hold      0.050    0.050   -0.001
    nets: 76502, 1027.0 pF without fill, 1094.1 pF with (+6.5%)

On R31 the same bound gave -0.121 ns on the base and -0.227 ns on the
revision with fill at 0.42 um, -0.170 ns on the revision at 0.6 um, and
-0.034 and -0.071 ns with release 1.0's squares. A check of OpenRCX on a
scratch database showed that it does not see ``dbFill`` shapes at all and
couples a wire only to shapes running its own way, so the script cuts the
fill into strips along each layer's direction.

Timing views
------------

``make handoff-base`` on R32's base wrote every view, and the view check
compared all 388 output transitions at each corner::

    388 output transitions, worst view against block -5.9 ps (scan_out[4] clk fall)   slow
    388 output transitions, worst view against block -6.0 ps (scan_out[4] clk fall)   typ
    388 output transitions, worst view against block -6.1 ps (scan_out[4] clk fall)   fast

Every early arc lies 5.9 to 8.9 ps before the block's earliest arrival.
``make handoff-revision`` on the revision wrote every view too, with the same
worst figures (-5.9, -6.0 and -6.1 ps), the same clock pin capacitance and the
pin order equal to the committed view. The
sampled input and latest-output rows are as in R31 (input arcs to the
picosecond, latest outputs 5 to 27 ps late). ``make check-handoff-views-bad``
raised ``apb_prdata[7]``'s early arcs by 10 ps and the check failed::

    FAIL apb_prdata[7] pclk rise early: view 2.5713 ns, block 2.5680 ns, 3.3 ps late
    FAIL apb_prdata[7] pclk fall early: view 2.4973 ns, block 2.4939 ns, 3.4 ps late

On R31's views, before the change, every one of the 388 was over 1 ps late,
by up to 48.1 ps at slow, 31.3 ps at typ and 20.3 ps at fast.

Not run or open
---------------

- The revision misses setup at 8.0 ns (-0.138 ns), so release 1.1 is not
  made.
- R32 is not a clean build: its stages up to ``3_repair`` are R31's, copied.
  ``make signoff`` from an empty folder has not run at any commit after
  ae98687.
- The fill's effect on timing is known only as a grounded bound, which the
  base's +0.014 ns does not cover.
- The early arcs are checked at the SDC's 0.020 pF only.
- ``signoff run --release`` was not run on R32.
