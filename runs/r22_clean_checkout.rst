R22: full run from a clean checkout with the S04 fixes
=======================================================

A fresh clone of commit 88b5de2, thread count 8, ran ``make route`` from
synthesis. The clock-tree leaf move (62abf69) and the 0.75 ns data edge limit
(cb6a5f7) were pulled into the clone while placement ran, before the stages
that read them started, and the clone was brought to a16ad8b (port buffers of
the routed repair, sign-off record option, documents) after routing; make
then rebuilt only what those changes touched. ``make signoff
SIGNOFF_ARGS=--record`` followed in the same clone.

Estimates before routing now carry the corner capacitance factors, so the
figures of the placement and tree stages read lower than in R21 for the same
netlist.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - notes
   * - placement, after setup repair
     - -0.718
     - -10.0
     -
     - 581 s
   * - clock tree, after repair
     - -1.273
     - -12.4
     - +0.031
     - 14 leaf buffers moved to their sinks (all on ``pclk``), 4 pad buffers, 755 s
   * - global route, before repair
     - -0.551
     -
     - -0.152
     - 1,556 nets over the 0.75 ns edge limit or a capacitance limit
   * - global route, after repair and antennas
     - -0.604
     - -3.3
     - -0.009
     - 0 overflow, 1,052 buffers, 1,097 resized, 5,450 s; six APB core state
       flops at -0.51 to -0.60 ns
   * - detailed route
     -
     -
     -
     - 0 markers, 0 antenna violations after two rounds, 5,635 s, 64% utilization

The grid stage repeated 1,891 rail stacks (7,564 vias) under the Metal5 straps.
