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

Routed repair
-------------

The routed repair stage read the extracted routes at each corner (slow at 1.12
and fast at 0.88 times nominal capacitance) and repaired in the functional
mode:

.. list-table::
   :header-rows: 1

   * - database
     - before: setup, TNS, hold (ns)
     - after repair, estimated on the changed nets
     - cells new or resized, added, port buffers
     - detailed route
   * - R21 (trial, 6 threads)
     - -3.137, -172.0, -0.075
     - -0.467, -3.0, +0.055
     - 2,900, 2,327, 54
     - 76,854 violations after the first pass, 2,624 after the sixth
       (80 minutes), 117 after the thirteenth and about 100 in the
       fourteenth, four hours in; not ended when this record was written
   * - R22 (8 threads)
     - -2.112, -22.0, -0.066
     - -0.591, -3.3, +0.050
     - 1,724, 1,383, 59
     - 67,875 violations after the first pass; stopped there, since at the
       pace of the R21 trial it would not have ended in time for sign-off

Without the 0.75 ns edge limit, the first trial on R21 reached only -2.321 ns:
repair_timing cannot size a single-strength cell that has no stronger variant
(o21ai_1, a221oi_1, nand4_1), and did not buffer behind it. That trial then
crashed in insert_buffer on a port net (signal 11 in makeNewInstName), and the
port buffers are now made by database edits.

The router treats the repaired database as a new problem: the first pass of
the incremental detailed route found more violations than the first pass of
the full route of R21 (42,148), and the passes after it converge slowly. The
stage stays in the flow and ``make signoff`` runs it by default; the sign-off
run S06 of R22 was made with ``FINISH_INPUT`` set to the routed database
without repair.

The worst path left after the repair estimate on R22 runs from
``u_seq.phase[1]`` to ``u_apb.u_core.state[7]`` (five more APB core control
flops share it): from the sequencer phase across the die through about twenty
buffers, then a chain of wide gates (nor4_2, nand4_1, or4_2, nor4_2, nand4_1)
into the APB core's state. On the extracted routes before repair it arrived at
12.01 ns against a capture clock at 10.35 ns. Buffering cannot remove that
logic depth; a register on the path in the RTL is the next step, which the
RTL freeze allows with this report as its reason. It is not done yet.

Sign-off S06
------------

``make signoff FINISH_INPUT=build/avm_bank/5_route.odb SIGNOFF_ARGS=--record``
in the clone at 62d2c1d finished the routed database without the routed repair
and ran the whole sign-off and the own checks. Its first attempt stopped
before sign-off, because the committed power feed points no longer matched
their generator; the regenerated list was committed at c3642b4. A second
attempt was stopped seven minutes in, when CI run C05 showed that the early
check wanted a bound on the shift crossings (fixed at 62d2c1d).

::

    OPEN  slack        36 of 39 items passed, 354 s
            fail setup/func/slow_1p08V_125C: -2.1119 ns (at least 0), u_seq.phase[1]$_DFF_PN0_/Q to u_apb.u_core.state[7]$_DFF_PN0_/D; 57 of 17070 endpoints miss, by 22.02 ns in all
            fail hold/func/fast_1p32V_m40C: -0.036906 ns (at least 0), sv_beta[22] to u_stream_in.beta[22]$_DFF_P_/D; 1 of 16966 endpoints miss
    OPEN  electrical   8 of 19 items passed, 350 s
            fail port_buffers: 25 ports meet logic with no buffer or pad between: inj_alpha[18], inj_alpha[22], inj_beta[10], ...
    FAIL  ir           2 of 3 items passed, 1192 s
            fail pending/*: nothing fails under the pending row avm_bank:ir: remove the row
    FAIL  drc          3 of 4 items passed, 4392 s
            fail pending/*: nothing fails under the pending row avm_bank:drc: remove the row
    SIGNOFF FAIL avm_bank (not signed off): 23 passed; failed: ir, drc, clocks, record; open: slack, electrical

Static IR drop read 0.09% on VDD and 0.13% on VSS (S04: 3.49%), at the 630 and
635 feed points of the regenerated list. Power read 31.02 mW. The own clock
check on the final database: clk insertion 2.130 ns and skew 0.280 ns at slow
(1.042 and 0.193 ns at fast), port spread 0.178 ns; pclk insertion 1.165 ns,
skew 0.186 ns. The clock slew limit at typ, which S04 failed on 11 pclk leaf
pins, passed. The final report counts 246 setup endpoints below +0.323 ns.
The rows for ir, drc, clocks and record were then removed from the pending
list, and the slack and electrical rows were rewritten with these figures.
