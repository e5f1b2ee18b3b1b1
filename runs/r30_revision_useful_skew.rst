R30 revision: the lane readout path, and a third round by useful skew
=====================================================================

R28's revision missed setup at 8.0 ns by -0.037 ns on seven endpoints after
two rounds of sizing and buffering (run record of R28). This record explains the
worst path in the specification's terms, gives the three methods tried on it,
and the figures of the round that the flow now runs.

The path
--------

The worst path of R28's final database, on its own extraction at 8.0 ns (slow
corner)::

    gen_lane[6].ctl_out_shift[2]$_DFF_P_/CLK       (887, 480) um   arrival 2.226
    _59455_ (and2), lane 6 readout                 (879, 416)              3.793
    _65676_ .. _80108_, rounding adder             (1506..1587, 416..454)  5.541
    _66660_ (nor2b), limit select                  (1493, 507)             7.030
    wire17737, wire9165, wire17588, wire21956, wire17587 (1495 -> 851)     7.968
    _71020_ (nand2), _71023_ (nand4), operand select  (717, 595)           8.357
    wire24963, wire8892 .. wire17443, 5 repeaters  (763 -> 1981)           9.478
    gen_lane[2].u_lane.b_q[15]$_DFF_P_/D           (1981, 401)             9.481
    slack -0.037 ns (required 9.444)

The start register is lane 6's readout-shift control: synthesis recodes
``ctl_out_shift`` (values 0, 1 and 2 in the issue table) into one flag per
shift, and ``ctl_out_shift[2]`` selects the shift of 16. The path is the
specification's "lane readout to operand register" (plan, Lanes and Timing
budgets): the result of an operation is formed from ACC and is usable as an
operand in the same cycle, through rounding, shift, limit and the destination
lane's operand select. Lane 6's readout here is ``formed`` source of the plant
(``readout[OP_LANE[...]]``), which lane 2 takes as operand B in one phase. The
path is therefore by design and crosses between two lanes.

Its length comes from the placement of lane 2's operand select. The select of
``operand_b[15]`` ORs six phase sources, and the placer put its gates at
x = 717 um between those sources, while lane 6's readout is at x = 1,494 um and
lane 2's operand register at x = 1,981 um. The path runs 780 um west and
1,260 um back east: 0.95 ns in five repeaters to the select and 1.12 ns in five
repeaters after it, 2.07 ns of the 7.26 ns data path. The other endpoints below
zero are of the same kind (``u_inj_beta.b_din[15]`` through
``_66656_``/``_66662_``, and lane 2's ``b_q[4]`` and ``b_q[2]``) or APB
(``u_apb.u_core.granted_q``, -0.025 ns) and lane control registers
(``gen_lane[6].ctl_limit_low[2]``, ``gen_lane[0].ctl_first_low``).

Three methods
-------------

1. Sizing and buffering on the extracted routes (R28, two rounds, and a third
   sizing round as a side trial): -0.037 ns, and -0.01 ns after the side
   trial's extra round. Sizing cannot remove the wire; each round gains a few
   picoseconds and loses 0.05 to 0.09 ns of its estimate to the extraction.
2. Moving the turning cells onto the path's line (``flow/lib/eco_move.tcl``,
   setting ``eco_move_cells``, off in the flow). For each path below the margin
   the group of up to three neighbouring logic cells with the largest detour is
   moved towards the box of its neighbours on the path, as far as the setup
   slack of its other inputs and loads allows at 1 ns per mm of added wire.
   On R28's final database, with its extraction, the select gates of the worst
   path (``_66660_``, ``_71020_``, ``_71023_``, 1,735 um of detour) could not
   move: ``_71023_/A``, another phase's source, has +0.156 ns. Over the paths
   below +0.05 ns, three groups could move 25% of the way (about 140 um) and
   none on the seven failing paths could. The method was judged there, before
   repair and routing, and not run further.
3. Useful skew by resizing leaf clock buffers (``flow/lib/eco_skew.tcl``,
   third revision round). The specification freezes the clock tree's
   structure but lets clock buffers be resized. A probe on R28's extraction,
   one leaf at a time, showed that ``clkbuf_leaf_330_gclk`` (the leaf of
   ``b_q[15]`` and seven other lane 2 operand registers) at ``sg13g2_buf_4``
   instead of ``buf_16`` brought that endpoint to zero or above, with the
   leaf's launch paths at +0.25 ns and its hold at +0.15 ns. The round tries
   each smaller size for the leaf of every endpoint below +0.05 ns and keeps
   the one that raises the worst setup slack at the leaf's register inputs and
   outputs, with hold at or above 0.05 ns there and in the block, and clock
   slew at the leaf's registers at most 0.19 ns at the slow corner (sign-off's
   150 ps at typical, by the 1.41 ratio of R28's worst clock pin, 154.8 ps slow
   against 109.4 ps in S15). It then sizes data-path cells for what is left.

A trial of the third method on R28's final database (4 threads, the flow's
``eco.tcl`` with ``eco_revision3.tcl``, 90fde3c less the slew limit, which
no resize there reached)::

    useful skew: clkbuf_leaf_330_gclk sg13g2_buf_16 -> sg13g2_buf_2, leaf setup -0.037 -> 0.049 ns
    useful skew: clkbuf_leaf_139_clk_regs_root_net sg13g2_buf_16 -> sg13g2_buf_2, leaf setup -0.034 -> 0.076 ns
    useful skew: clkbuf_leaf_217_clk_regs_root_net sg13g2_buf_16 -> sg13g2_buf_2, leaf setup -0.025 -> 0.104 ns
    ...
    useful skew: 21 of 21 leaf buffers resized; setup 0.045 ns, tns 0.000 ns, hold 0.052 ns
    functional mode after repair (estimate): setup 0.051 ns, tns 0.0 ns, hold 0.052 ns
    eco: 25 new or resized cells, 46 nets to route: incremental route
    detailed route (incremental): 0 markers, 0 antenna violations after 0 antenna rounds, routed 1

Its own extraction at 8.0 ns: setup +0.047 ns, TNS 0, hold +0.052 ns. The
clock-tree check passed at both corners (slow: insertion 2.146 ns, skew 0.303
ns, port spread 0.175 ns), and the frozen-tree check found 21 resized buffers
and no other change. The worst slow-corner clock slew at a resized leaf was
188.6 ps (``clkbuf_leaf_290_clk_regs_root_net``, ``buf_2``), against 154.8 ps
for the worst unchanged one.

The flow's third revision round
-------------------------------

``make eco-revision`` now runs, after the second round's open-net stage, an
extraction, the useful-skew round (``5_7_eco``), its extraction, an open-net
stage (``5_8_opens``) and the finish. Sign-off's frozen table keeps the clock
tree and lists the 21 resized buffers under ``except`` with the specification's
allowance; an except that matches no change fails sign-off, so the list must
equal what the round did. ``make check-frozen-tree`` compares the revision's
final database with the base's: every clock net keeps its driver and sinks and
no clock cell is added, removed or moved. It failed on a base database with one
leaf moved by 10 um (``tests/cases/clock_tree/moved_leaf.tcl``, ``make
check-frozen-tree-bad``).

The figures of the round in the clean ``make signoff`` (R30) are in the run
record of R30.
