Converter model bank: integration notes
========================================

``avm_bank`` is hardened flat in IHP SG13G2 as one rectangular block of
2469.60 x 1648.08 um (core 2429.28 x 1602.72 um), with its twelve SRAM macros
in a wall along the north edge and 316 signal pins on the east, west and south
edges. It has ten MAC lanes, the trapezoidal LCL filter and DC link, and a
six-bit ``PROBE_SEL`` QUANTITY. Two routed revisions are handed over, and the
chip takes one of them:

.. list-table::
   :header-rows: 1

   * - revision
     - clock
     - final database
     - sign-off
   * - base
     - 120 MHz (8.333 ns)
     - run R39, with the flow of commit d7ad087; run R40, release 1.2 at
       commit 237a4aa, the same database
     - S35: SIGNOFF PASS avm_bank, 29 checks passed; S40 (release run):
       SIGNOFF PASS avm_bank, 30 checks passed
   * - 125 MHz revision
     - 125 MHz (8.0 ns)
     - run R39, a timing ECO on the base in three rounds; run R40, the same
       database
     - S36: SIGNOFF PASS avm_bank_eco, 30 checks passed; S41 (release run):
       SIGNOFF PASS avm_bank_eco, 31 checks passed

Both are release 1.2 (commit 237a4aa). R40 built them from an empty build
folder in a fresh clone with the steps of ``make signoff``, and its final
databases, netlists, DEF and hand-off views equal R39's byte for byte, so the
figures of R39, S35 and S36 below hold for release 1.2. Every figure below
names the run that made it.

Release 1.1 (commit 95c0637) is the eight-lane design, on an outline of
2394.72 x 1595.16 um. Its pin names, edges, order and layers are the same as
here, but its pin positions, timing, power and antenna data differ, so a chip
that holds release 1.1 uses the views and the integration notes of that commit
(README, Release 1.1).

The revision adds or moves 0.140% of the cells (87 added and 37 moved, with 69
resized and 28 removed, S36). Its ports, logic, pins, pin order, outline and
macros are the base's (S36's frozen check: 0 changes), and so is its clock tree
but for nine leaf buffers made smaller for useful skew, from ``sg13g2_buf_16``
to ``sg13g2_buf_2``, or to ``sg13g2_buf_4`` for
``clkbuf_leaf_46_clk_regs_root_net`` and ``clkbuf_leaf_400_gclk``:

- ``clkbuf_leaf_24_clk_regs_root_net``, ``clkbuf_leaf_25_clk_regs_root_net``,
  ``clkbuf_leaf_34_clk_regs_root_net``, ``clkbuf_leaf_42_clk_regs_root_net``,
  ``clkbuf_leaf_46_clk_regs_root_net``;
- ``clkbuf_leaf_360_gclk``, ``clkbuf_leaf_363_gclk``, ``clkbuf_leaf_389_gclk``,
  ``clkbuf_leaf_400_gclk``.

The revision's frozen table lists them, and the own frozen-tree check confines
them to a change of size (1,228 clock nets, nothing added, removed or moved).
Every view below exists for both revisions, and the two differ only where the
ECO resized, buffered or unbuffered a data path, moved a repeater, or resized
those clock buffers.

Views
-----

``make handoff`` writes the views of the base into ``build/avm_bank/handoff``
and those of the revision into ``build/avm_bank_eco/handoff``, from each
revision's final database; ``make signoff`` writes them too. R39's views were
written by ``make handoff-base`` and ``make handoff-revision`` from R39's final
databases, after S35 and S36, and each was checked as described below.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``avm_bank.gds``
     - the final GDS of the flow, with the kit's cell and SRAM layouts and metal fill
   * - abstract
     - ``avm_bank.lef``
     - outline, pins, supply pins on TopMetal1, obstructions, antenna data of every pin
   * - timing
     - ``avm_bank_<corner>.lib``
     - functional mode at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, with
       ``VDD`` and ``VSS`` as power and ground pins at the corner's voltage
   * - netlist
     - ``avm_bank.v``
     - every cell but the fill, for STA, simulation and equivalence
   * - physical netlist
     - ``avm_bank_physical.v``
     - every cell with its supply pins, for LVS
   * - parasitics
     - ``avm_bank_<corner>.spef``
     - the nominal extraction for typ, and the same with 12% more (slow) or 12% less
       (fast) capacitance in its unit line
   * - constraints
     - ``avm_bank.func.sdc``, ``avm_bank.shift.sdc``
     - each mode's SDC written back by the timer, with every variable resolved
   * - pin order
     - ``avm_bank_pins.csv``
     - edge, order, layer and centre of every pin
   * - reports
     - ``avm_bank_clock_insertion_<corner>.txt``, ``avm_bank_port_slack.<mode>.txt``,
       ``avm_bank_antenna.txt``, ``avm_bank_scan_chains.txt``
     - figures used below

Each Liberty view is written by ``write_timing_model`` in a session that loads
only its own corner, because with several corners loaded the fast view took the
slow clock-to-output. The SDC is read for it without its driving cells, so that
the view holds the block alone. The SRAMs have no -40 C view, so the fast view
uses the kit's -55 C SRAM view, as the flow and sign-off do. A typical SRAM view
exists and is used. The shift mode has no Liberty view and is timed from the
netlist, the SPEF and the shift SDC.

Fill cells are the only physical-only cells that the netlist leaves out. The
antenna diodes (102 in R39's netlist of either revision) have no function, but
the SPEF annotates their pins, so they stay in ``avm_bank.v``. With them, the
netlist and the SPEF read without a warning and with no partly annotated
driver. Without them, the same reading of the eight-lane netlist of R27 gave
963 warnings; that reading was not repeated on R39. The tie cells drive
constant nets and are logic.

Outline, pins and layers
------------------------

.. list-table:: R39, both revisions
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span (um)
     - pitch (um)
   * - east
     - solver streams, 56 in and 56 out
     - Metal3
     - y 46.20 to 797.58
     - 6.72 or 7.14
   * - west
     - ``probe_data``, 96
     - Metal3
     - y 46.62 to 797.16
     - 7.56 or 7.98
   * - south
     - clocks, resets, strobe, APB and scan, 108
     - Metal2
     - x 26.88 to 1471.20
     - 13.44 or 13.92

All pins sit on the die edge below the macro wall. ``avm_bank_pins.csv`` gives
every pin and is committed as ``doc/avm_bank_pins.csv``, written from R39's
base. Its generator takes the pin list from the floorplan script itself and
fails if any pin of a final database lies elsewhere. In R39 both revisions'
files equal the committed one (316 pins: south 108, east 112, west 96), and
S36's frozen check found no change of pins, pin order or outline.

- The block routes signals on Metal1 to Metal5 and its grid on Metal5 and
  TopMetal1. The abstract obstructs Metal1 to Metal5 and TopMetal1 over the
  whole outline, so the chip may cross the block on TopMetal2 only.
- Chip wires reach the pins from outside the outline, on the pin's own layer.

Clocks
------

``clk`` is the first pin of the south edge, 26.88 um from the southwest corner,
and the chip's clock from its pad must enter there. ``pclk`` is the third south
pin (53.76 um). The flow puts one ``sg13g2_buf_16`` at each clock pin, 30.1 um
from it (``clk_trunk_0`` and ``pclk_pin_buffer`` in R39), so that the chip's
driver sees one gate's input on both pins and the block owns its trees' slew;
the clock-tree check fails a clock port without it.

.. list-table:: Clock pin capacitance in the Liberty views, pF
   :header-rows: 1

   * - pin
     - R39, both revisions (slow / typ / fast)
   * - ``clk``
     - 0.0192 / 0.0200 / 0.0210
   * - ``pclk``
     - 0.0201 / 0.0208 / 0.0217

The insertion delay from each clock pin to the register and SRAM clock pins was
measured on the extracted routes without derates, from an ideal edge at the
pin, as the Liberty view carries it (``max_clock_tree_path`` and
``min_clock_tree_path``). The mean is over the registers, which the port
budgets refer to.

.. list-table:: Insertion delay, ns (min / mean / max)
   :header-rows: 1

   * - clock, revision
     - slow
     - typ
     - fast
   * - ``clk``, R39 base
     - 2.046 / 2.220 / 2.428
     - 1.324 / 1.439 / 1.603
     - 0.930 / 1.004 / 1.144
   * - ``clk``, R39 revision
     - 2.046 / 2.221 / 2.429
     - 1.324 / 1.439 / 1.603
     - 0.929 / 1.004 / 1.144
   * - ``pclk``, R39 base
     - 1.095 / 1.159 / 1.301
     - 0.753 / 0.795 / 0.897
     - 0.553 / 0.581 / 0.658
   * - ``pclk``, R39 revision
     - 1.095 / 1.159 / 1.301
     - 0.753 / 0.795 / 0.897
     - 0.553 / 0.581 / 0.658

The latest sink of ``clk`` is an SRAM clock pin (``u_state_0.u_macro/A_CLK``).
The clock-tree check (``make check-clock-tree``, among the own checks of S35
and S36) times the clock pins with clock wires estimated on Metal4 and Metal5
rather than extracted. On the base it gives a maximum insertion of 2.215 ns
(slow) and 1.047 ns (fast) for ``clk`` and 1.200 ns and 0.673 ns for ``pclk``,
with the port registers' mean arrival at 2.027 and 0.924 ns (``clk``) and 1.059
and 0.580 ns (``pclk``); on the revision ``clk`` reaches 2.226 ns at slow and
the other figures are the base's.

For balancing, the chip treats ``clk`` as a sink whose own delay is the mean
above at each corner. The port registers lie within 0.163 ns (``clk``) and
0.084 ns (``pclk``) of their mean at slow on the base, and within 0.164 ns and
0.084 ns on the revision (own clock-tree checks of S35 and S36). Sign-off's
port-skew check gives 0.174 ns and 0.142 ns on the base (S35) and
0.175 ns and 0.142 ns on the revision (S36), at slow.

Time the block at chip level with propagated clocks. With ideal clocks OpenSTA
takes the view's clock tree path off every clock-to-output arc (2.05 to 2.49 ns
for ``clk`` at slow in R39's base view) but keeps the setup and hold arcs, which
include it, so the outputs read that much early against the inputs.

Port budgets
------------

Every budget is the time that the chip may use outside the block, counted from
the block's mean register clock arrival. The SDC expresses this with
``-reference_pin`` on the register clock pin nearest that mean at every corner:
in R39's written SDC ``gen_lane[7].u_lane.preload_d[1]`` (base) and
``gen_lane[0].ctl_limit_high[7]`` (revision) for ``clk``, and
``u_apb.u_port.apb_prdata[30]`` for ``pclk`` in both. The minimum external
delay is 0 everywhere.

.. list-table:: Functional mode, worst slack inside the block over the three corners, ns
   :header-rows: 1

   * - ports
     - budget
     - R39 base setup
     - R39 base hold
     - R39 revision setup
     - R39 revision hold
   * - ``step_strobe``
     - input 4.4
     - 2.457
     - 0.162
     - 2.037
     - 0.202
   * - ``sv_*`` (56)
     - input 3.6
     - 3.052
     - 0.076
     - 2.631
     - 0.116
   * - ``inj_*`` (56)
     - output 3.2
     - 3.622
     - 0.185
     - 3.373
     - 0.145
   * - ``probe_data`` (96)
     - output 3.6
     - 2.682
     - 0.416
     - 2.444
     - 0.375
   * - APB inputs (51)
     - input 8.0 of 20
     - 5.256
     - 0.175
     - 5.259
     - 0.175
   * - APB outputs (34)
     - output 8.0 of 20
     - 9.649
     - 0.449
     - 9.649
     - 0.449
   * - ``scan_en``, ``scan_mode``, ``scan_in`` (10)
     - a quarter of the period
     - 0.335
     - 0.110
     - 0.325
     - 0.151
   * - ``scan_out`` (8)
     - a quarter of the period
     - 4.448
     - 0.152
     - 4.285
     - 0.112
   * - ``rst_n``, ``presetn``
     - 8.0 ns to the synchronizers
     - 6.245
     - none
     - 6.246
     - none

These figures come from the SDC of each revision with the three corners'
parasitics and 5% OCV, as sign-off times them (``avm_bank_port_slack.func.txt``
of R39). Each written SDC was read back alone and gave the same worst slack,
total negative slack and hold slack as its source: setup +0.1401 ns in func and
+1.9544 ns in shift on the base, +0.0021 ns in func and +1.9606 ns in shift on
the revision, with no negative slack and hold +0.0504 ns in every case. The
budgets rest on the SDC, which fixes them, and on the Liberty views, whose
setup, hold and clock-to-output arcs are the block's side of the same paths.

Hold at the ports
~~~~~~~~~~~~~~~~~

The block's input hold figures above assume that the chip's data reaches an
input pin no earlier than the block's mean register clock arrival (minimum
external delay 0 against that reference), at each corner. The thinnest are the
``sv_*`` stream (+0.076 ns), ``scan_in`` and the scan controls (+0.110 ns) and
``step_strobe`` (+0.162 ns) on the base, and on the revision the ``sv_*``
stream (+0.116 ns), the scan inputs (+0.151 ns) and the APB inputs
(+0.175 ns), the worst over the three corners (R39). A chip-level hold margin at
these ports therefore rests on:

- the chip's own clock skew between its launching registers and the block's
  ``clk`` or ``pclk`` pin, balanced to the mean insertion delay given above;
- the block's port registers staying near that mean (within 0.073 ns for
  ``clk`` and 0.062 ns for ``pclk`` at the fast corner, own clock-tree checks
  of S35 and S36);
- the fast corner's cell views, with the SRAMs at their -55 C view, which
  stands in for -40 C (it affects the macro inputs inside the block, not the
  port registers);
- the Liberty hold arcs, which are scalars without OCV, so the chip applies its
  own derates.

On the outputs the chip's hold rests on the block's earliest clock-to-output.
The views carry early arcs that are never later than the block (see below).

Liberty views against the block
-------------------------------

For three inputs and three outputs the hand-off check
(``flow/lib/handoff_check.tcl``) compares each view with the block's own STA
of the same paths at the same corner. The block side is the final database
with that corner's SPEF and the SDC without driving cells. An input's figure is
what the view's arc holds: the setup margin (data delay less clock delay plus
setup time, the largest over the port's endpoints) and the hold margin. An
output's figure is the arrival after the clock edge at the clock pin, with the
SDC's 0.020 pF load. The view is read with the abstract under a one-instance
top and timed from propagated clocks at its pins.

.. list-table:: R39 base, ns (block without derates / view)
   :header-rows: 1

   * - port, figure
     - slow
     - typ
     - fast
     - slow, block as signed off
   * - ``step_strobe`` setup
     - -1.374 / -1.374
     - -0.916 / -0.916
     - -0.667 / -0.667
     - -1.239
   * - ``step_strobe`` hold
     - 1.491 / 1.491
     - 0.979 / 0.979
     - 0.709 / 0.709
     - 1.625
   * - ``sv_valid`` setup
     - -1.347 / -1.347
     - -0.890 / -0.890
     - -0.654 / -0.654
     - -1.213
   * - ``sv_valid`` hold
     - 1.456 / 1.456
     - 0.960 / 0.960
     - 0.691 / 0.691
     - 1.591
   * - ``apb_psel`` setup
     - 4.347 / 4.347
     - 2.575 / 2.575
     - 1.552 / 1.552
     - 4.664
   * - ``apb_psel`` hold
     - -0.481 / -0.481
     - -0.235 / -0.235
     - -0.098 / -0.098
     - -0.357
   * - ``inj_valid`` latest
     - 3.280 / 3.292
     - 2.075 / 2.082
     - 1.411 / 1.416
     - 3.443
   * - ``inj_valid`` earliest
     - 3.186 / 3.179
     - 2.016 / 2.010
     - 1.379 / 1.369
     - 3.026
   * - ``probe_data[95]`` latest
     - 3.730 / 3.743
     - 2.363 / 2.371
     - 1.609 / 1.614
     - 3.917
   * - ``probe_data[95]`` earliest
     - 3.636 / 3.629
     - 2.310 / 2.303
     - 1.579 / 1.572
     - 3.455
   * - ``apb_pready`` latest
     - 2.566 / 2.578
     - 1.654 / 1.662
     - 1.139 / 1.145
     - 2.694
   * - ``apb_pready`` earliest
     - 2.512 / 2.505
     - 1.631 / 1.625
     - 1.123 / 1.117
     - 2.386

- The input arcs match the block to the picosecond at every corner, for setup
  and for hold.
- The latest clock-to-output arcs read 5 to 12 ps late (12 ps at slow). The
  view indexes its output tables by the total load, the wire inside the block
  included, where the block's STA sees that wire's resistance.
- The early clock-to-output arcs read 6 to 9 ps early at these ports.
- A view carries no derate. The last column is the block with the SDC's 5% OCV,
  as signed off, so the chip applies its own derates to the views.
- The revision's views give the same differences to 1 ps, and its figures
  differ from the base's by at most 2 ps at these ports (``apb_psel`` at slow).

``flow/lib/handoff_timing.tcl`` adds an early clock-to-output arc (a second
``rising_edge`` arc of one transition) to every output transition, because
``write_timing_model`` gives each output one arc from its latest path, whose
earliest arrival is later than the block's earliest path and so optimistic for
a chip hold check. The early arc's table is measured on the block at every load
point of the tool's own table and midway between them, with the SPEF read again
at each load, then lowered to cover the bend between points and by a further
6 ps, and never put above the tool's arc. The view check
(``flow/lib/handoff_check.tcl``) compares the earliest arrival of every output
transition with the block's, without derates, and fails at more than 1 ps
late; ``make check-handoff-views-bad`` raises one pin's early arcs by 10 ps and
must see it fail. On R39's views of both revisions every early arc is 5.8 to
9.4 ps earlier than the block, on all 388 output transitions at every corner.
Between load points the arcs were sampled only on the eight-lane databases of
R31, at quarter points up to 0.84 pF, where they were at most 2.9 ps late above
0.6 pF, which the 6 ps margin covers; that sampling was not repeated on R39.
The early arcs and the check use the block without derates, as the rest of the
view does, so the chip's derates apply to them.

``make handoff`` repeats this check for both revisions at every corner and fails
when a view is more than 5 ps optimistic or 50 ps pessimistic on a setup, hold
or latest figure. The check does not cover the other 310 ports, input slew
dependence (the setup and hold arcs are scalars), the shift mode, or any
combinational arc (the views have none).

``rst_n`` and ``presetn`` enter two-flop synchronizers in both domains, and the
SDC bounds them to 8.0 ns without clock latency and no hold. The views turn
this into setup arcs to ``clk`` and ``pclk``. The chip treats both as
asynchronous inputs with the same bound.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide, vertical, over
the whole core height (y 22.46 to 1625.62 um for ``VDD``, from 22.05 um for
``VSS``), 72 of ``VDD`` and 73 of ``VSS`` at a pitch of 33.6 um, with ``VDD``
and ``VSS`` alternating every 16.8 um (R39's abstract). They pass over the
macros and reach every SRAM supply bar.

The chip's TopMetal2 straps must cross them east to west, one net every 90 um:
``VDD`` at y = 58.835 + 180 k um and ``VSS`` at y = 148.835 + 180 k um
(k = 0 to 8), with vias at every crossing of their own net. This is a
requirement on the chip's grid, because the IR analysis of sign-off fed the
block at exactly those crossings, 648 of ``VDD`` and 657 of ``VSS``, and at
nothing else.

.. list-table:: Static IR drop of the block, from the crossings down
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - power on the workload
   * - S35 (R39 base, 8.333 ns)
     - 1.73 mV, 0.144%
     - 2.14 mV, 0.178%
     - 32.16 mW
   * - S36 (R39 revision, 8.0 ns)
     - 1.79 mV, 0.150%
     - 2.23 mV, 0.186%
     - 31.39 mW

The specification's limit is 3% per rail. The block's drop and the chip's drop
down to the crossings add, so the chip grid may use what the block leaves of it
(2.85% of VDD and 2.81% of VSS on the revision's figures). A coarser TopMetal2
pitch or fewer vias raise the block's drop beyond these figures, which then no
longer apply.

Antennas at the block edge
--------------------------

``write_abstract_lef`` writes no antenna data. The hand-off adds it to every
pin from the final database: ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` summed
from the LEF data of the cell pins on the pin's net, and
``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` per layer from the
net's routed shapes and the pin. Shapes that overlap at bends count twice,
which errs on the safe side. The abstract gives no ``ANTENNAMAXAREACAR``,
because the partial areas already cover every layer of the net inside the
block. The figures below are R39's and the same in both revisions.

- Every output is driven by a buffer (0.71 to 2.83 um2 of diffusion), which
  protects the chip's wire.
- 120 of the 122 inputs, ``clk`` and ``pclk`` among them, drive gates only
  (0.3146 to 1.4508 um2 of gate, the largest on ``clk`` and ``pclk``) with no
  diode, through up to 84 um2 of metal inside the block. The antenna checker
  on the final database puts their worst cumulative ratio at up to 187.9 of the
  200 allowed (``apb_pwdata[16]``, Metal4). 40 pins are above 100 and 10 above
  150.
- ``apb_paddr[1:0]`` connect to nothing inside.

The chip must run its antenna check with these partial areas. Where its checker
does not read them, or a chip wire to one of these inputs would pass the limit,
the chip places an antenna diode (``sg13g2_antennanp``) on its own net next to
the pin. ``avm_bank_antenna.txt`` lists every pin with its areas and its worst
ratio inside the block.

Inside the block, sign-off's antenna check runs OpenROAD's checker on the
final database of each revision against the antenna rules of the kit's
technology LEF. It found 0 net and 0 pin violations in both revisions (S35,
S36). Its report lists violations only and gives no ratio per pin, so the
margins at the inputs above come from ``avm_bank_antenna.txt``.

Metal density
-------------

The GDS carries the block's own fill on every layer from Activ to TopMetal1 on
the kit's filler purpose (``flow/lib/gds.py``). Metal1 to Metal4 fill is cut
from the free region to the kit's filler rules: pieces 1.0 to 5.0 um wide and
0.42 um apart, 0.6 um from every wire (the rule allows 0.42 um), none over the
SRAMs, which hold their own density, and 3.5 um boxes where the free area is
wide open, since filling those at the limits takes Metal4 near its 60% maximum.
Metal5 and TopMetal1 keep squares between their straps, 1 um from the wires.
Sign-off's drc runs the kit's main deck and extra rules, filler rules included,
on every build's GDS; on R39 it ran 862 rules on both revisions and found no
marker (S35, S36).

``make density`` runs the kit's density deck, which sign-off's configuration
does not run, on both final GDS files. It fails on any windowed rule (800 um
windows for the metals) and on any maximum, and lists the global minima and
the TopMetal2 rules, which the chip sums over its whole die, as the chip's.

.. list-table:: Coverage over the block, the kit's deck on R39's GDS
   :header-rows: 1

   * - layer
     - kit's range
     - base
     - revision
   * - Activ
     - 35 to 55%
     - 36.75%
     - 36.75%
   * - GatPoly
     - at least 15%
     - 21.22%
     - 21.22%
   * - Metal1
     - 35 to 60%
     - 45.49%
     - 45.48%
   * - Metal2
     - 35 to 60%
     - 35.34%
     - 35.33%
   * - Metal3
     - 35 to 60%
     - 36.45%
     - 36.45%
   * - Metal4
     - 35 to 60%
     - 47.44%
     - 47.42%
   * - Metal5
     - 35 to 60%
     - 35.47%
     - 35.46%
   * - TopMetal1
     - 25 to 70%
     - 47.25%
     - 47.25%
   * - TopMetal2
     - 25 to 70%
     - 0%, no shapes drawn
     - 0%, no shapes drawn

Every 800 um window of both revisions passes, with no marker of the block, and
the block brings Metal1 to Metal5 above the kit's global 35% on its own area,
Metal2 and Metal5 by less than half a point; these are the coverages that the
chip's global sums receive from the block's area. The deck's one marker is the
global TopMetal2 minimum: TopMetal2 is the layer of the chip's grid, and the
chip fills it.

Fill and timing
~~~~~~~~~~~~~~~

Sign-off's extraction reads the database, which holds no fill, and OpenRCX
does not see fill shapes (``dbFill``) at all: 86 fill boxes beside three nets
of a scratch copy of R31's eight-lane base changed no net's capacitance. So
every sign-off figure is without fill. ``make fill-timing`` gives the fill's
effect from a side run: it adds the GDS's fill to a scratch database as
grounded metal (special wires of ``VSS``, cut into strips along each layer's
direction, since OpenRCX couples a wire only to shapes that run its way),
extracts it and times it against the same extraction without fill. Grounded
fill is an upper bound: the real fill floats, and OpenRCX cannot extract
floating metal.

.. list-table:: Fill as grounded metal, functional mode, worst slack without and with fill, ns
   :header-rows: 1

   * - build, fill
     - slow setup
     - slow hold
     - fast setup
     - fast hold
     - net capacitance added
   * - R39 base, fill at 0.6 um
     - 0.140 / 0.070
     - 0.174 / 0.195
     - 3.197 / 3.179
     - 0.050 / 0.056
     - 6.3%
   * - R39 revision at 8.0 ns, fill at 0.6 um
     - 0.002 / -0.159
     - 0.174 / 0.195
     - 2.836 / 2.821
     - 0.050 / 0.056
     - 6.3%

On R39's base the worst setup path (to ``gen_lane[0].ctl_limit_low[3]``) gains
57.6 fF over its 47 nets and reads +0.070 ns with fill; the next endpoint with
fill is a lane multiplier product (``gen_lane[9].u_lane.product[39]``,
+0.076 ns). Hold moves up, by 6 ps at fast and 21 ps at slow. So under the grounded bound the
base keeps +0.070 ns of setup margin; the real, floating fill couples less, by
an amount that no tool here extracts. The bound is the figure the chip team
should hold the block's setup margin against.

On R39's revision, which signs off with +0.002 ns of setup margin, the bound
takes 0.161 ns, mostly on the lane multiplier products, whose many short nets
each take a little of the fill's load: ``gen_lane[4].u_lane.product[39]``
gains 30.0 fF over its 29 nets and reads -0.159 ns with fill. Under the
grounded bound the revision misses setup at 8.0 ns; the real, floating fill
couples less, by an amount that no tool here extracts.

Resets
------

Both resets enter two-flop synchronizers in the ``clk`` and the ``pclk``
domain, for assertion and release alike (*Converter model bank: interface*,
Resets). Each must stay low for at least four ``clk`` cycles and three ``pclk``
cycles, with both clocks running. A reset with a stopped clock takes effect
only once that clock runs. Either reset may be asserted and released at any
time, and the SDC bounds each one from its pin to the synchronizers (8.0 ns, no
hold), so no phase relation to either clock is needed.

- ``rst_n`` alone stops the engine, abandons the step in progress and returns
  the registers to their reset values. What it does to APB transfers is given
  in the interface document (Resets).
- ``presetn`` alone returns the APB side and both ends of the handshake to
  idle, while the engine keeps stepping and the registers and the coefficient
  staging register keep their values. After release, the first transfer is
  served normally.
- Neither reset touches the memories.

Scan
----

``scan_mode`` and ``scan_en`` must be 0 in functional use. Shift runs at
25 MHz (40 ns) on both clocks, at the same period and phase. The chains were
traced on each final database from ``scan_in`` to ``scan_out`` and are the same
in both revisions (R39):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 5
     - ``clk``
     - 870
   * - 6
     - ``clk``
     - 871
   * - 7
     - ``pclk``
     - 95

The scan ports have a quarter of the period as their budget in both modes,
against the clock of their chain's registers: ``clk`` for chains 0 to 6 and
``pclk`` for chain 7, whose ports the shift constraints put on the ``pclk``
reference. In shift on that reference, ``scan_out[7]`` keeps +27.46 ns of
setup slack at slow and +0.401 ns of hold slack at fast, and ``scan_in[7]``
+27.35 ns and +0.337 ns (S35); the revision gives the same to 1 ps
(``scan_out[7]`` hold +0.402 ns, S36). Over all scan ports, shift keeps at
least 27.03 ns of setup slack and 0.110 ns of hold slack in both revisions
(``avm_bank_port_slack.shift.txt`` of R39). Release 1.1's shift constraints
time chain 7's ports against ``clk``, so its views give other shift figures for
``scan_in[7]`` and ``scan_out[7]``. S35 ran the shift simulation through all
eight chains on R39's base.

Equivalence
-----------

Sign-off compares the final netlist of each revision with two references, in
functional mode (``scan_en`` and ``scan_mode`` at 0) and without the eight
``scan_out`` outputs. The figures are the same for the base (S35) and the
revision (S36).

.. list-table::
   :header-rows: 1

   * - reference
     - proved
     - not proved
   * - synthesized netlist (``1_synth.v`` of the base)
     - 186 of 186 outputs, next state, clock and reset of 6,186 of 6,186
       registers, 3,518 of 3,518 macro inputs
     - none
   * - RTL
     - 186 of 186 outputs, next state of 5,707 of 6,047 registers, clock and
       reset of all 6,047, 3,518 of 3,518 macro inputs
     - 340 of 21,845 compare points: bits 6 to 39 of the product register in
       each of the ten MAC lanes, checked instead by 64 random runs of 20,000
       cycles with no difference

The comparison with the synthesized netlist is a full proof in both revisions,
so the revision is proved equal to the base in functional mode through that
netlist. S36's frozen check compares the two final netlists' structure only (no
logic change other than sizing, buffering and buffer removal). The comparison
with the RTL is not a full proof, because the lane multiplier products rest on
random cycles. Sign-off judges only the final database of each revision.
``make check-eco-rounds`` proves each routed round of both revisions equivalent
to the one before it, from the base's ``5_route`` through its ``6_final`` and
on through the revision's rounds to its ``6_final``. It models each netlist's
gates from the kit's Liberty, cuts every register, clock gate and SRAM, matches
them by name (a register may change only its drive strength) and proves every
cut input (34,648 compare points, scan logic included, no constant set) by a
miter that ABC sweeps to zero. On R39 all 15 pairs passed (seven of the base,
eight of the revision), and a netlist with one AND turned into an OR fails it.
So the revision's final netlist is proved equal to the base's through the chain
of its rounds, with registers matched by name. With sign-off's proof of each
final netlist against the synthesized netlist, this ties every round to the
synthesized netlist. The requirement that each ECO round be proved equivalent
to the frozen RTL is still not met as a proof, because the comparison with the
RTL leaves the 340 lane product points to random cycles.

Known weaknesses
----------------

- The 125 MHz revision resizes nine leaf clock buffers; its worst clock-pin
  slew at typical is 101.88 ps, against the base's 90.32 ps (S36, S35; limit
  150 ps).
- The fast views use the SRAMs' -55 C view, not -40 C.
- Margins are thin: setup +0.140 ns (base) and +0.002 ns (revision) at slow,
  hold +0.050 ns at fast in both, at the SRAM input
  ``u_vin_beta.u_macro/B_DIN[2]`` (S35, S36).
- The Liberty views carry no OCV and no dependence on input slew in their
  setup and hold arcs. The early arcs are checked at 0.020 pF only.
- No input has a diode inside, and several already use most of their antenna
  ratio within the block (up to 187.9 of 200).
- Equivalence with the RTL is not a full proof: 340 of 21,845 compare points,
  the lane multiplier products, rest on random cycles (S35, S36). The
  revision's netlist against the base's is a full proof through its rounds,
  with registers matched by name (Equivalence).
- The fill's load on the wires is known only as a grounded bound, which takes
  the base from +0.140 ns to +0.070 ns at slow and the revision from
  +0.002 ns to -0.159 ns at 8.0 ns (Fill and timing).
- Nets into the SRAM pin channels can be routed over the macros; in release
  1.1 they ran 1.1 to 1.6 mm beyond their span, which was not measured again.
  A repeater is added where one breaks the slew limit, and R39's detour stage
  added none in either revision.
- Shift-mode paths between the registers of the two clocks are bounded rather
  than hold-timed, with the reason in the shift constraints.
