R33: release 1.1 (buffer chains and weak drivers in the revision's third round)
==============================================================================

R32 (run record: clock pin buffer, fill to the kit's rules, detour repeaters
and early output arcs) rebuilt the base with a buffer at the ``pclk`` pin, fill
that passes every density window, repeaters on detoured nets and early output
arcs; the base passed sign-off (S25), but its 125 MHz revision missed setup at
8.0 ns by 0.138 ns (S26). This record gives the change that closes the
revision, the trials on R32 that chose it, and R33, the clean ``make
signoff`` at commit 95c0637 that is release 1.1.

Why the revision missed
-----------------------

The worst path of R32's revision at 8.0 ns, slow corner, extracted::

    gen_lane[6].ctl_out_shift[2]$_DFF_P_/Q   (lane 6 output stage, x = 902 um)
    ... _62280_ (sg13g2_xnor2_1)                       4.350 ns
    rebuffer25208 rebuffer25196 rebuffer25195 rebuffer25193 (sg13g2_buf_1)
    rebuffer25080 (sg13g2_buf_2)                       5.021 ns
    ... _71020_ (sg13g2_nand2_2, x = 717 um)           7.973 ns
    _71023_/Y (sg13g2_nand4_1)  slew 0.661 ns, 0.599 ns, 0.035 pF
    wire8892 (sg13g2_buf_8, 116 um away)               0.367 ns
    ... gen_lane[2].u_lane.b_q[15]$_DFF_P_/D           9.656 ns, slack -0.138 ns

Two things on it are not the path's logic: a chain of single-strength
buffers, each driving the next and nothing else, made by the base's second
round (its buffering at 10 ns, where the path had room), and lane 2's operand
select gate, a ``sg13g2_nand4_1`` (the kit has no larger NAND4), driving its
repeater across 116 um of wire. The path to ``u_inj_beta.b_din[15]`` ran
through eight ``sg13g2_buf_1`` in a row. Sizing could reach neither: the
chain's buffers are already as small as they come, and the gate has no larger
size.

The change
----------

``flow/lib/eco_unbuffer.tcl``, used by the revision's third round
(``flow/avm_bank/eco_revision3.tcl``), does two things before the round's
useful skew and sizing:

- It takes out the links of such chains on every path below the round's setup
  margin: a ``sg13g2_buf_1`` or ``sg13g2_buf_2`` whose input net drives it
  alone and whose output net drives one pin. Each is kept out only when the
  path's endpoint gains, the block's worst setup slack does not fall and its
  worst hold slack stays at or above the hold margin; otherwise it is put back
  with its name, master, place and load. It works outside the incremental
  global route (inside it, the second removal stopped with GRT-0703), marks
  the joined nets for the round's incremental global route, and the joined
  nets are estimated again after the extraction is read back, since their
  extraction ends at the removed buffer.
- It moves the repeater of a weak driver to the driver's side: on a path below
  the margin, a logic cell whose output edge is slower than 0.4 ns at slow and
  that drives one ``sg13g2_buf_4`` to ``buf_16`` farther than 50 um gets that
  repeater 5 um from it, under the same test. The moved repeater counts as a
  moved cell.

The installed ``repair_timing`` has a buffer removal of its own, which the flow
skips. Tried first on R32's second-round routes, with ``-sequence
unbuffer,sizeup,swap``, it stopped with a segmentation fault in
``Resizer::stitchTrees``, called from ``estimateSlewsAfterBufferRemoval``
(OpenROAD pull request 10904 fixes a crash of that form in a later version).

Trials on R32
-------------

Each trial ran the third round's stage script on R32's revision after its
second round (``5_6_opens``, the same input as R32's own third round) at
8 threads, then its extraction; the last also ran the stages after it.

.. list-table:: Third revision round on R32's second-round routes, 8.0 ns, slow
   :header-rows: 1

   * - trial
     - before the repair (estimate)
     - after the repair (estimate)
     - after the round, extracted
   * - R32's round (useful skew, sizing)
     - -0.136 ns, 25 leaves resized
     - -0.127 ns
     - -0.136 ns; final -0.138 ns
   * - the repair's own buffer removal
     - stopped with a segmentation fault
     -
     -
   * - chains taken out (55 buffers, 5 put back), useful skew (4 leaves)
     - -0.089 ns
     - +0.011 ns
     - -0.083 ns
   * - the same, with buffering in the repair (5 buffers)
     - -0.089 ns
     - +0.011 ns
     - -0.026 ns
   * - chains, useful skew and the weak driver's repeater (the flow's)
     - -0.012 ns
     - +0.055 ns
     - +0.039 ns

In the last, the chains took the worst path from -0.219 to -0.172 ns, the
skew round resized 4 leaf buffers (R32's round had resized 25), and moving
``wire8892`` 131.7 um to ``_71023_`` took that endpoint from -0.089 to
+0.402 ns by estimate. Its final database (after the open-net, detour and
finish stages) read setup +0.039 ns and hold +0.051 ns at 8.0 ns in the flow's
report. S27, sign-off on it in a scratch clone (no lock beside it, 4 jobs),
passed every check but record, whose ``eco_changed_pct`` (0.232%, limit 4%)
no longer matched the 0.114% recorded from release 1.0; setup read
+0.0389 ns and hold +0.0131 ns. The frozen table now names the 4 resized
leaves, and S27's frozen check passed with them. The fill bound of ``make
fill-timing`` on it is in Fill and timing below.

R33: the clean run
------------------

At commit 95c0637, in a fresh clone whose ``build/`` was a link to an empty
folder, with the lock beside it::

    make signoff THREADS=8 SIGNOFF_REVISION_ARGS=--record

It ran 260 minutes and exited 0. Every stage of the base's database is
bit-identical to R32's (``5_route``, each round, ``6_final.odb`` and
``6_final.v`` compared; the GDS differs only in its date records), and every
stage of the revision from its second round on is bit-identical to the trial
above (``5_6_opens``, ``5_7_eco``, ``6_final.odb``, ``6_final.v``).

The revision's sign-off recorded its figures anew. The reason: its base is new
(the pin buffer changes the clock tree and every route after it), and its
third round is new, so release 1.0's revision figures (S17) no longer describe
it; S27 had shown that only ``eco_changed_pct`` fell outside its tolerance.

.. list-table:: R33's sign-off runs and the release runs on its databases
   :header-rows: 1

   * - run
     - what
     - verdict
   * - S28
     - base, in ``make signoff`` (8 jobs), held to the figures recorded from S25
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - S29
     - revision, in ``make signoff`` (8 jobs), ``--record``
     - SIGNOFF PASS, 30 passed; not applicable: rebuilt, levels, faults, record (21 figures written)
   * - S30
     - base, ``signoff run --release`` (4 jobs, its own ``--out``), during R33
     - SIGNOFF PASS, 30 passed, 1,258 s
   * - S31
     - revision, ``signoff run --release`` (4 jobs, its own ``--out``), after S29
     - SIGNOFF PASS, 31 passed (record held to S29's figures, 23 of 23), 1,258 s

Base (S28 and S30, equal figures): setup +0.0137 ns at slow
(``gen_lane[6].ctl_out_shift[2]`` to ``u_inj_beta.b_din[15]``), shift
+1.642 ns; hold +0.0127 ns at fast (``apb_pwdata[16]``), clock slew
114.51 ps at typ, IR drop 0.115% VDD and 0.136% VSS, 30.32 mW.

Revision (S29): setup +0.0389 ns at slow (``gen_lane[6].ctl_out_shift[2]`` to
``gen_lane[5].u_lane.b_q[15]``), shift +1.625 ns; hold +0.0131 ns at fast
(``apb_pwdata[16]``), clock slew 114.51 ps at typ, IR drop 0.120% VDD and
0.141% VSS, 29.87 mW; 76 cells added, 101 moved, 129 resized and 60 removed,
0.232% added or moved (limit 4%). Its frozen check passed with the 4 listed
leaves. The figures equal S27's.

The own checks in R33, as ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - revision
   * - reset structure
     - PASS, 1,909 macro inputs and output bits driven by registers without reset or by constants
     - not run on the revision
   * - floorplan and scan targets
     - PASS
     - not run on the revision
   * - scan shift through all eight chains (final netlist), four-state (synthesized netlist)
     - PASS: chains of 768 or 769 flops and 95 (pclk); four-state PASS
     - not run on the revision
   * - clock tree (insertion, skew, port spread, fanout, pin buffers), slow and fast
     - PASS: clk 2.144 ns and 0.302 ns at slow; pclk 1.152 ns and 0.176 ns; both pin buffers 30.1 um from their pins
     - PASS, the same figures
   * - open nets
     - PASS, 76,827 nets annotated whole
     - PASS, 76,843 nets
   * - frozen clock tree
     -
     - PASS: 4 buffers resized, 1,034 clock nets keep their drivers and sinks
   * - each routed round against the one before
     - 7 of 7 pairs, 31,088 of 31,088 points each
     - 8 of 8 pairs, 31,088 of 31,088 points each
   * - hand-off views
     - PASS: all 388 output transitions, worst view against block -5.9 / -6.0 / -6.1 ps (slow / typ / fast); pin order equal to the committed view
     - PASS: all 388 output transitions, worst view against block -5.9 / -6.0 / -6.0 ps (slow / typ / fast); pin order equal to the committed view
   * - density deck
     - PASS: 0 markers of the block; Metal1 45.60%, Metal2 35.67%, Metal3 37.90%, Metal4 47.24%, Metal5 36.15%; the chip's TopMetal2 rule listed (0%)
     - PASS: 0 markers of the block; Metal1 45.59%, Metal2 35.68%, Metal3 37.89%, Metal4 47.29%, Metal5 36.15%; the chip's TopMetal2 rule listed (0%)

Before and after: release 1.0 and release 1.1
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (R31)
     - release 1.1 (R33)
   * - ``pclk`` pin capacitance, slow / typ / fast
     - 0.2644 / 0.2390 / 0.2138 pF
     - 0.0194 / 0.0202 / 0.0211 pF
   * - ``clk`` pin capacitance, slow / typ / fast
     - 0.0192 / 0.0200 / 0.0210 pF
     - 0.0192 / 0.0200 / 0.0210 pF
   * - density windows under the kit's 25% (Metal1 to Metal5)
     - ten (Metal2 five, Metal3 three, Metal4 two)
     - none, in both revisions
   * - coverage over the block, Metal2 / Metal3 / Metal4 (base)
     - 26.8% / 30.7% / 33.2%
     - 35.7% / 37.9% / 47.2%
   * - earliest clock-to-output in the views against the block
     - up to 48.1 ps later (optimistic), all 388 transitions over 1 ps
     - every one at least 5.9 ps earlier than the block, in both revisions (the check fails at 1 ps late)
   * - base setup / hold at sign-off
     - +0.205 / +0.044 ns (S20)
     - +0.014 / +0.013 ns (S28)
   * - revision setup / hold at sign-off, 8.0 ns
     - +0.047 / +0.045 ns (S21)
     - +0.039 / +0.013 ns (S29)
   * - revision: cells added or moved (limit 4%)
     - 0.114% (32 added, 55 moved, 92 resized)
     - 0.232% (76 added, 101 moved, 129 resized, 60 removed)
   * - revision: leaf clock buffers resized
     - 21
     - 4
   * - fill's load as grounded metal, worst setup at slow
     - base -0.034 ns, revision -0.071 ns (squares 1 um from the wires)
     - base +0.014 to -0.030 ns, revision +0.039 to -0.141 ns
   * - power, base / revision
     - 30.32 / 29.69 mW
     - 30.32 / 29.87 mW

Hold fell from +0.044 to +0.013 ns with the new base: its worst hold endpoint
is now a ``pclk`` port register fed by an APB input (``apb_pwdata[16]`` into
``u_apb.u_port.req_wdata[16]``), on the new ``pclk`` tree; how the tree's
arrivals at that register and at the SDC's reference pin moved was not taken
apart.

Fill and timing
---------------

``make fill-timing`` is not part of ``make signoff``. It was run on R32's
base (S25's record: +0.014 to -0.030 ns) and on the revision's trial database
above, which is bit-identical to R33's revision::

    corner  check   without     with   change (ns)
    slow    setup     0.039   -0.141   -0.179
    slow    hold      0.127    0.133    0.006
    fast    setup     2.906    2.892   -0.013
    fast    hold      0.051    0.050   -0.001
    nets: 76518, 1027.4 pF without fill, 1094.4 pF with (+6.5%)

With fill as grounded metal, the revision's worst setup endpoint is a lane
multiplier product (``gen_lane[5].u_lane.product[39]``, -0.141 ns); its worst
path without fill reads -0.004 ns with it (+29.1 fF over 39 nets). Grounded
fill is an upper bound, and neither revision's margin covers it.

Not run or open
---------------

- The fill's effect on timing is known only as a grounded bound, which
  neither revision's setup margin covers.
- The early arcs are checked at the SDC's 0.020 pF only.
- A chain buffer that the revision's third round puts back gets a new name
  (five in R33), not its old one as the step's comment says.
- The two locked-limit notes of release 1.0 stand (the cell limit against the
  estimate of about 33,000 instances; SRAM fast views at -55 C).
