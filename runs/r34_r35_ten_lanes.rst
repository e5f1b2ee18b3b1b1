R34 to R37: the ten-lane design through its routed rounds
========================================================

The LCL filter is now integrated by the trapezoidal rule, which takes the
program from 48 to 56 terms and the block from eight lanes to ten (commit
50fcf19, specification, Program and LCL filter). The same change set empties
the coefficient staging register from a registered grant (f25f7aa) and times
chain 7's ports against ``pclk`` in shift (cc733f5). The synthesized netlist
grew from 49,726 to 57,995 cells. The outline stays as fixed at RTL freeze
(10e93a6), so the floorplan starts at 54.9% where the eight-lane netlist
started at 52.0%.

R34 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record
SIGNOFF_REVISION_ARGS=--record`` at f25f7aa in a fresh clone with an empty
build folder and the lock beside it. It stopped in the global route after
1,973 s::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    ...
    Metal3          564208        342762           60.75%             2 /  0 / 694
    Metal4          691401        150887           21.82%             1 /  2 / 430
    Metal5          722291        193081           26.73%             3 /  1 / 442
    Total          2432934        930807           38.26%             6 /  4 / 1582
    [ERROR GRT-0116] Global routing finished with congestion.

Before that, the clock tree stage had left setup at -1.246 ns (TNS
-5.223 ns) and hold at +0.039 ns. The worst endpoints were the APB core's
response register, ``u_apb.u_core.ack_rdata[28]`` at -1.09 ns by placement
estimate with ideal clocks, reached from ``u_state_1``'s read register at
x = 650 um across the wall to x = 2,200 um.

Diagnosis
---------

Every overflow lay in the macro band (y above 900 um), and 1,373 of the 1,551
in the congestion report lay in gcells with no capacity at all, most of them
over the voltage and injection pairs (x = 1,800 to 2,300 um). Over a macro only
Metal5 runs horizontally, and the via stacks from the macros' Metal4 supply
bars to the TopMetal1 straps leave whole gcells of it without a track. Such
gcells overflow only when a net has to cross the wall sideways.

The floorplan had placed the wall flush with the core's west edge, leaving a
strip of rows 74 um wide east of the injection pair. Logic in that strip, and
8,031 cells in the band in all (1,727 long-wire repeaters, 1,427 unnamed logic
cells, 329 of the APB core among them), reached the injection pair's channel
only across a macro. The eight-lane netlist had routed the same floorplan
with no overflow; the ten-lane one has more nets in the same channels.

Two trials, each judged at global route:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - T31
     - R34's clock-tree database, global route with Metal2 0.2, Metal3 0.15,
       Metal4 and Metal5 0 held back (was 0.3, 0.3, 0, 0.1), 40 iterations
     - 1,059 overflows, 956 of them in gcells of no capacity, over the same
       pairs: more capacity elsewhere does not open those gcells
   * - T32
     - the wall ends 30 um from the core's east edge, so that no rows stand
       east of it, and the 64.3 um gained widens the channels of the voltage
       and injection pairs from 80 to 112.16 um (4 threads, from synthesis)
     - after the clock tree: setup -0.399 ns on one endpoint, hold +0.022 ns;
       global route with no overflow after 13 extra iterations

T32's change is commit 168dd77. The floorplan check reads the two widened
channels as such; the power feed points did not change.

R35 and the global route's setup repair
---------------------------------------

R35 is ``make signoff`` at 168dd77 from an empty build folder, 8 threads. Its
stages up to the global route read exactly as T32's at 4 threads. The global
route had no overflow, but the stage's setup repair left::

    setup worst slack -0.817 ns
    setup total negative slack -20.671 ns
    hold worst slack 0.054 ns

where the clock tree had left -0.399 ns on one endpoint. The worst paths ran
into the stream output registers ``u_stream_out.inj_alpha[*]`` from
``u_seq.phase[0]`` through 26 ``sg13g2_buf_1`` in a row (``rebuffer27496`` to
``rebuffer27543``, 4.4 ns), which the repair had strung on that enable; the
stage left 84 such chain links, where the clock tree stage left none. R35 was
stopped by hand in its detailed route.

.. list-table::
   :header-rows: 1

   * - trial
     - change to the global route stage (4 threads, on T32's clock tree)
     - result
   * - T33
     - after the repair, take out the chain links with ``remove_buffers`` and
       repair again by sizing, as the clock tree stage does
     - ``remove_buffers`` stopped with a segmentation fault in
       ``grt::GlobalRouter::removeNet``, called from ``odb::dbNet::mergeNet``
   * - T34
     - setup repair by sizing and pin swaps only (``-skip_buffering``)
     - setup -0.246 ns, TNS -2.097 ns, hold +0.037 ns

T34's change is commit b396194. Release 1.1's base read -0.283 ns and TNS
-0.314 ns at this stage, with buffering.

R36 and the first routed round
------------------------------

R36 is ``make signoff`` at b396194 in a fresh clone whose build folder held
R35's stages through the clock tree, whose keys were unchanged. Its global
route stage read exactly as T34, and its detailed route ended with no
violation after 2,879 s. The base's first routed round then read::

    functional mode before: setup -0.506 ns, tns -17.7 ns, hold 0.021 ns
    functional mode after repair (estimate): setup 0.163 ns, tns 0.0 ns, hold 0.052 ns

and the second round, on the first round's extraction::

    functional mode before: setup -2.198 ns, tns -94.3 ns, hold 0.049 ns

The first round's buffering had strung 31 ``sg13g2_buf_1`` in a row
(``rebuffer27401`` to ``rebuffer27445``, 5.3 ns) on the same enable of the
stream output registers. Release 1.1's base had read -0.537 ns at the same
point. R36 was stopped by hand in the second round, and the second round now
takes the links of buffer chains on failing paths out before its repair
(commit 9dcc4d8), with the step that the revision's third round uses.

The outline check
-----------------

The floorplan check now holds the die to the outline fixed at RTL freeze. On
the first trial floorplan, which the flow still sized for 52% (2458.08 x
1636.74 um, above the locked die area), it failed as it must::

    FAIL die_outline: 2458.08 x 1636.74 um against 2394.72 x 1595.16
    INFO utilization at the floorplan: 52.1 % of 3847575 um2 (the outline was fixed at 52 %)

R37: the base's second and third rounds
---------------------------------------

R37 is ``make signoff`` at 9dcc4d8 in a fresh clone whose build folder held
R36's stages through the first routed round, whose keys were unchanged. The
second round took the chain links out first and then repaired::

    buffer chains: setup -2.198 ns, hold 0.049 ns before
    buffer chains: 42 buffers taken out, 6 put back; setup -0.171 ns, hold 0.049 ns
    functional mode after repair (estimate): setup 0.076 ns, tns 0.0 ns, hold 0.051 ns

Its detailed route took 3,983 s for the stage, most of it in late passes that
held two to 28 markers, and ended with none. The third round (sizing) then
read on the second round's extraction::

    functional mode before: setup -0.078 ns, tns -0.9 ns, hold 0.051 ns
    functional mode after repair (estimate): setup -0.061 ns, tns -0.3 ns, hold 0.051 ns

against -0.094 ns before and +0.215 ns after in release 1.1's base. The worst
endpoint is lane 8's control register ``gen_lane[8].ctl_subtract_low``,
reached from ``u_seq.phase[2]`` through the phase decode and about 15 wire
repeaters across the block (7.6 ns of data path at slow, extracted on the
second round's routes): the lanes register their controls from the next
phase, and the sequencer's phase reaches the tenth lane's corner of the block
only just in time. Sizing cannot take much from a path of ``sg13g2_buf_16``
repeaters. A copy of the phase register nearer the lanes, or more margin for
these paths before routing, would be the next change; neither is made.

The third round's routes, extracted, and the finish stage left the base's
final database (flow's own extraction, slow corner, 8.333 ns)::

    setup worst slack -0.103 ns
    setup total negative slack -2.218 ns
    hold worst slack 0.051 ns
    setup endpoints below +0.323 ns: 192

The base's final database and GDS were written (``6_finish`` 83 s, ``6_gds``
234 s), and R37 went on to the base's sign-off.

S33 is that sign-off (8 jobs, ``--record``). When this record was written it
had not finished: the DRC and record checks were still running, so it has no
verdict. Of the checks that had ended, 25 passed (lock, design, size, bench,
structure, placement, grid, antenna, crossings, coverage, parasitics, equiv,
electrical, corners, constrained, exceptions, sdc, macros, gatesim, power,
routing, mutants, ir, lvs, rtl) and two failed::

    FAIL  slack        38 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.10315 ns (at least 0), u_seq.phase[2]$_DFF_PN0_/Q
      to gen_lane[0].ctl_limit_high[7]$_SDFFE_PP1P_/D; 49 of 18638 endpoints miss, by 2.218 ns in all
    FAIL  clocks       14 of 16 items passed
      fail slew/func/typ_1p20V_25C: 159.85 ps (at most 150), u_coef.din[44]$_DFFE_PP_/CLK; 1 of 6005 pins over

The setup miss is the lane control path above. The clock slew miss is one
register of the coefficient macro's write data at typical; release 1.1's
worst clock pin read 114.51 ps.

Not run
-------

R34 ran nothing after the global route, R35 nothing after its detailed route
began, and R36 nothing after the base's second round began. R37 had written
the base's final database and started its sign-off when this record was
written: no revision of the ten-lane design has been built, and no sign-off
of its layout or hand-off views has completed. The
function group of sign-off ran on the RTL of f25f7aa by itself (S32).
