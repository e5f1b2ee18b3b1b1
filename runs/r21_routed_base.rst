R21 and S04: first routed database and first whole sign-off run
=================================================================

Commit 309b904 (macro clock buffer beside the clock pins) from the clock tree
on, thread count 8. The tree gave -0.655 ns of setup and +0.049 ns of hold
with placement parasitics. The own clock-tree check passed (clk insertion
2.132 ns slow, 1.043 ns fast, skew 0.281 and 0.195 ns, port spread 0.170 and
0.108 ns).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - notes
   * - global route, before repair
     - -2.033
     -
     - -0.008
     - 0 overflow, 100 congestion iterations allowed
   * - global route, after electrical and setup repair
     - -0.216
     - -0.776
     - -0.002
     - 895 buffers, 577 resized, 3,110 s
   * - detailed route
     -
     -
     -
     - 0 markers, 0 antenna violations after one round, 3,478 s
   * - final, own extraction
     - -2.388
     - -81.9
     - -0.063
     - 291 endpoints below +0.323 ns
   * - sign-off S04, func slow
     - -3.137
     - 172 in all
     - -0.075 (fast)
     - 300 of 17,070 endpoints miss setup

The global-route estimate hid the worst nets. On the extracted routes
single-strength gates (o21ai_1, a221oi_1, nand4_1) drive 0.08 to 0.14 pF with
edges of 1.2 to 2.1 ns, for example on the APB read capture::

    1    0.141    2.111    1.720    6.939 ^ _72213_/Y (sg13g2_o21ai_1)
    1    0.048    0.893    1.265    8.204 v _72215_/Y (sg13g2_a221oi_1)

Sign-off S04 (whole run, 6 jobs) ended SIGNOFF FAIL with 22 checks passed.
lvs, routing, antenna, grid, placement, equiv, rtl, power (30.74 mW), bench,
coverage and mutants passed. Failed: slack, electrical, clocks, ir (3.49%),
drc (32 metal filler spacing markers), structure and crossings (missing
configuration entries, added since and not run), and record. The items are
in ``signoff/pending``.

The routed repair stage (``make eco``) was written after this run. Its first
attempt stopped in detailed routing with DRT-1010 (non-orthogonal wires),
because extraction in the same session had altered the wires, so extraction
now runs in a session of its own. The second attempt stopped on reading the
functional SDC after the shift mode (an input delay with a reference pin
cannot be replaced in OpenSTA). Neither produced a database, and the base
revision is not repaired after routing.
