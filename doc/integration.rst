Converter model bank: integration notes
========================================

``avm_bank`` is hardened flat in IHP SG13G2 as one rectangular block of
2394.72 x 1595.16 um, with its twelve SRAM macros in a wall along the north edge
and 316 signal pins on the east, west and south edges. Two routed revisions are
handed over, and the chip takes one of them:

.. list-table::
   :header-rows: 1

   * - revision
     - clock
     - final database
     - sign-off
   * - base
     - 120 MHz (8.333 ns)
     - run R33, release 1.1 at 95c0637 (bit-identical to R32)
     - S28 and, at release, S30: SIGNOFF PASS, 30 checks passed
   * - 125 MHz revision
     - 125 MHz (8.0 ns)
     - run R33, a timing ECO on the base in three rounds
     - S29 (its figures recorded): SIGNOFF PASS, 30 checks passed; at release, S31: SIGNOFF PASS, 31 checks passed

These notes describe release 1.1, the eight-lane design. The head of the
repository has ten lanes, the trapezoidal LCL filter and DC link, a six-bit
``PROBE_SEL`` QUANTITY, empties the coefficient staging register from a
registered grant, and times chain 7 against ``pclk`` in shift. Its outline is
2469.60 x 1648.08 um, sized for 52% of its netlist; its pin names and their
order along each edge are release 1.1's, but their positions follow the larger
outline, and it has no signed-off database or views yet, so none of the
layout figures below is its own (README, Status).

Release 1.1 is commit 95c0637; the release before it, 1.0, is commit ae98687.
To build a release again, check out its commit in a clone, empty ``build/`` and
run ``make signoff THREADS=8``; for 1.1 add ``SIGNOFF_REVISION_ARGS=--record``,
as its run did, since the revision's recorded figures were renewed in it and
committed after 95c0637 (the README's release sections say more).

The revision adds or moves 0.232% of the cells (76 added and 101 moved, with
129 resized and 60 removed, S29). Its ports, logic, pins, outline and macros are
the base's, and so is its clock tree but for 4 leaf buffers made smaller for
useful skew, which the revision's frozen table lists and the own frozen-tree
check confines to a change of size. Every view below exists for both
revisions, and the two differ only where the ECO resized, buffered or
unbuffered a data path, moved a repeater, or resized those clock buffers.

Views
-----

``make handoff`` writes the views of the base into ``build/avm_bank/handoff``
and those of the revision into ``build/avm_bank_eco/handoff``, from each
revision's final database; ``make signoff`` writes them too, and R33 (release
1.1) built every view of both revisions that way. Figures that name no run
come from the views of R27 and R28 and from the reports written beside them,
and from the views of R30's revision where noted: release 1.0's blocks (R31
is bit-identical to R30, and R30's base to R27). Where release 1.1 changed a
figure (clock pins, output arcs, density, fill, the revision's own figures),
the section gives R32's or R33's; R33's base is bit-identical to R32's.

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
antenna diodes (157 in R27, 160 in R28) have no function, but the SPEF
annotates their pins, so they stay in ``avm_bank.v``. With them, the netlist
and the SPEF read without a warning and with no partly annotated driver.
Without them, the same reading gave 963 warnings. The tie cells drive constant
nets and are logic.

Outline, pins and layers
------------------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span (um)
     - pitch (um)
   * - east
     - solver streams, 56 in and 56 out
     - Metal3
     - y 45.78 to 744.66
     - 6.30
   * - west
     - ``probe_data``, 96
     - Metal3
     - y 46.20 to 744.24
     - 7.14 or 7.56
   * - south
     - clocks, resets, strobe, APB and scan, 108
     - Metal2
     - x 26.88 to 1426.08
     - 12.96 or 13.44

All pins sit on the die edge below the macro wall. ``avm_bank_pins.csv`` gives
every pin and is committed as ``doc/avm_bank_pins.csv``. Its generator takes the
pin list from the floorplan script itself and fails if any pin of a final
database lies elsewhere. The same view was checked against R27, R28 and R30's revision (the
revision froze the pins).

- The block routes signals on Metal1 to Metal5 and its grid on Metal5 and
  TopMetal1. The abstract obstructs Metal1 to Metal5 and TopMetal1 over the
  whole outline, so the chip may cross the block on TopMetal2 only.
- Chip wires reach the pins from outside the outline, on the pin's own layer.

Clocks
------

``clk`` is the first pin of the south edge, 26.88 um from the southwest corner,
and 35 um of wire lead it to the first trunk buffer. The chip's clock from its pad
must enter there. ``pclk`` is the third south pin (52.80 um). In release 1.1 the
flow puts one ``sg13g2_buf_16`` at each clock pin, 30.1 um from it, so that the
chip's driver sees one gate's input on both pins and the block owns its trees'
slew; the clock-tree check fails a clock port without it. In release 1.0
``pclk`` has no buffer at the pin: 2.06 mm of wire run to the root of its tree
near the block's centre, which the chip's driver sees as 0.26 pF at slow.

.. list-table:: Clock pin capacitance in the Liberty views, pF (slow / typ / fast)
   :header-rows: 1

   * - pin
     - release 1.0 (R31)
     - release 1.1 (R32, R33)
   * - ``clk``
     - 0.0192 / 0.0200 / 0.0210
     - 0.0192 / 0.0200 / 0.0210
   * - ``pclk``
     - 0.2644 / 0.2390 / 0.2138
     - 0.0194 / 0.0202 / 0.0211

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
   * - ``clk``, R27
     - 1.861 / 2.082 / 2.235
     - 1.203 / 1.352 / 1.477
     - 0.831 / 0.946 / 1.060
   * - ``clk``, R30 revision
     - 1.861 / 2.083 / 2.261
     - 1.203 / 1.353 / 1.477
     - 0.831 / 0.946 / 1.060
   * - ``pclk``, R27
     - 0.869 / 0.944 / 1.183
     - 0.614 / 0.669 / 0.851
     - 0.459 / 0.502 / 0.644
   * - ``pclk``, R30 revision
     - 0.862 / 0.941 / 1.186
     - 0.609 / 0.668 / 0.853
     - 0.456 / 0.500 / 0.646

The table is release 1.0's. In release 1.1 the clock-tree check on R33's
final base (``make check-clock-tree``) gives a maximum insertion of 2.144 ns
(slow) and 1.044 ns (fast) for ``clk`` and 1.152 ns and 0.681 ns for ``pclk``,
whose tree now starts at the pin's buffer, with the port registers' mean
arrival at 1.914 and 0.877 ns (``clk``) and 0.973 and 0.546 ns (``pclk``); the
minimum and mean over all registers were not tabulated for release 1.1.

For balancing, the chip treats ``clk`` as a sink
whose own delay is the mean above at each corner. The port registers lie within
0.221 ns (``clk``) and 0.239 ns (``pclk``) of that mean at slow (S13); in
release 1.1 within 0.174 ns and 0.124 ns (R33's clock-tree check).

Time the block at chip level with propagated clocks. With ideal clocks OpenSTA
takes the view's clock tree path off every clock-to-output arc (2.2 ns at slow)
but keeps the setup and hold arcs, which include it, so the outputs read 2.2 ns
early against the inputs.

Port budgets
------------

Every budget is given in the specification (Targets) and is the time that the
chip may use outside the block, counted from the block's mean register clock
arrival. The SDC expresses this with ``-reference_pin`` on the register clock
pin nearest that mean at every corner (``u_apb.u_regs.probe_sel[18]`` for
``clk``, ``u_apb.u_port.apb_prdata[10]`` for ``pclk``). The minimum external
delay is 0 everywhere.

.. list-table:: Functional mode, worst slack inside the block over the three corners, ns
   :header-rows: 1

   * - ports
     - budget
     - R27 setup
     - R27 hold
     - revision setup
     - revision hold
   * - ``step_strobe``
     - input 4.4
     - 2.563
     - 0.120
     - 2.223
     - 0.124
   * - ``sv_*`` (56)
     - input 3.6
     - 2.595
     - 0.076
     - 2.256
     - 0.076
   * - ``inj_*`` (56)
     - output 3.2
     - 3.651
     - 0.291
     - 3.317
     - 0.291
   * - ``probe_data`` (96)
     - output 3.6
     - 2.518
     - 0.420
     - 2.190
     - 0.419
   * - APB inputs (51)
     - input 8.0 of 20
     - 6.889
     - 0.059
     - 6.891
     - 0.058
   * - APB outputs (34)
     - output 8.0 of 20
     - 9.708
     - 0.439
     - 9.715
     - 0.435
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - a quarter of the period
     - 0.359
     - 0.057
     - 0.443
     - 0.058
   * - ``scan_out``
     - a quarter of the period
     - 4.280
     - 0.234
     - 4.031
     - 0.233
   * - ``rst_n``, ``presetn``
     - 8.0 ns to the synchronizers
     - 6.275
     - none
     - 6.273
     - none

These figures come from the SDC of each revision with the three corners'
parasitics and 5% OCV, as sign-off times them (``avm_bank_port_slack.func.txt``).
Each written SDC was read back alone and gave the same worst slack, total
negative slack and hold slack as its source. Its worst setup slack is +0.2054 ns
in func and +1.7337 ns in shift on R27, and +0.0465 ns in func and
+1.7475 ns in shift on R30's revision. The budgets rest on the SDC, which
fixes them, and on the Liberty views, whose setup, hold and clock-to-output arcs
are the block's side of the same paths.

Hold at the ports
~~~~~~~~~~~~~~~~~

The block's input hold figures above assume that the chip's data reaches an
input pin no earlier than the block's mean register clock arrival (minimum
external delay 0 against that reference), at each corner. The thinnest are the
APB inputs (+0.059 ns), ``scan_in`` and the scan controls (+0.057 ns) and the
``sv_*`` stream (+0.076 ns), the worst over the three corners (R27). A
chip-level hold margin at these ports therefore rests on:

- the chip's own clock skew between its launching registers and the block's
  ``clk`` or ``pclk`` pin, balanced to the mean insertion delay given above;
- the block's port registers staying near that mean (within 0.122 ns for
  ``clk`` and 0.142 ns for ``pclk`` at the fast corner, own clock-tree check);
- the fast corner's cell views, with the SRAMs at their -55 C view, which
  stands in for -40 C (it affects the macro inputs inside the block, not the
  port registers);
- the Liberty hold arcs, which are scalars without OCV, so the chip applies its
  own derates.

On the outputs the chip's hold rests on the block's earliest clock-to-output.
Release 1.1's views carry early arcs that are never later than the block
(see below). Release 1.0's views give it 5 to 48 ps late, so a chip that holds
release 1.0 must keep that much more hold margin at its capturing registers
than those views show.

Liberty views against the block
-------------------------------

For three inputs and three outputs we compared each view with the block's own
STA of the same paths at the same corner. The block side is the final database
with that corner's SPEF and the SDC without driving cells. An input's figure is
what the view's arc holds: the setup margin (data delay less clock delay plus
setup time, the largest over the port's endpoints) and the hold margin. An
output's figure is the arrival after the clock edge at the clock pin, with the
SDC's 0.020 pF load. The view was read with the abstract under a one-instance
top and timed from propagated clocks at its pins.

.. list-table:: R27, ns (block without derates / view)
   :header-rows: 1

   * - port, figure
     - slow
     - typ
     - fast
     - slow, block as signed off
   * - ``step_strobe`` setup
     - -1.231 / -1.231
     - -0.822 / -0.822
     - -0.596 / -0.596
     - -1.098
   * - ``step_strobe`` hold
     - 1.352 / 1.352
     - 0.885 / 0.885
     - 0.640 / 0.640
     - 1.483
   * - ``sv_valid`` setup
     - -0.421 / -0.421
     - -0.342 / -0.342
     - -0.291 / -0.291
     - -0.251
   * - ``apb_psel`` setup
     - 3.123 / 3.123
     - 1.829 / 1.829
     - 1.092 / 1.092
     - 3.374
   * - ``inj_valid`` latest
     - 2.976 / 3.003
     - 1.888 / 1.905
     - 1.288 / 1.299
     - 3.125
   * - ``inj_valid`` earliest
     - 2.890 / 2.913
     - 1.834 / 1.848
     - 1.257 / 1.267
     - 2.745
   * - ``probe_data[95]`` latest
     - 3.525 / 3.537
     - 2.226 / 2.234
     - 1.514 / 1.519
     - 3.701
   * - ``apb_pready`` latest
     - 2.343 / 2.355
     - 1.521 / 1.529
     - 1.047 / 1.052
     - 2.460

- The input arcs match the block to the picosecond at every corner, for setup
  and for hold (``sv_valid`` and ``apb_psel`` hold agree in the same way).
- The clock-to-output arcs read 5 to 27 ps late. The view indexes its output
  tables by the total load, the wire inside the block included, where the
  block's STA sees that wire's resistance.
- A view carries no derate. The last column is the block with the SDC's 5% OCV,
  as signed off, so the chip applies its own derates to the views.
- In release 1.0 the view holds one clock-to-output table per output. Its
  earliest arrival is the other edge of the latest path, later than the
  block's earliest path, so a chip hold check on these outputs is optimistic.
  Compared on all 388 output transitions of R31's views at 0.020 pF, every one
  was over 1 ps late, by up to 48.1 ps at slow, 31.3 ps at typ and 20.3 ps at
  fast (``scan_out[4]``).

In release 1.1 ``flow/lib/handoff_timing.tcl`` adds an early clock-to-output arc
(a second ``rising_edge`` arc of one transition) to every output transition.
Its table is measured on the block at every load point of the tool's own
table and midway between them, with the SPEF read again at each load, then
lowered to cover the bend between points and by a further 6 ps, and never put
above the tool's arc. The view check (``flow/lib/handoff_check.tcl``) compares
the earliest arrival of every output transition with the block's, without
derates, and fails at more than 1 ps late; ``make check-handoff-views-bad``
raises one pin's early arcs by 10 ps and must see it fail. On R31's databases
the early arcs came out 1.9 to 5.7 ps earlier than the block with a 2 ps
margin, and sampled at quarter points up to 0.84 pF they were at most 2.9 ps
late above 0.6 pF, which the 6 ps margin covers. On R33's views of both
revisions (release 1.1) every early arc is at least 5.9 ps earlier than the block,
on all 388 output transitions at every corner. The early arcs and the check
use the block without derates, as the rest of the view does, so the chip's
derates apply to them.
- The views of R28 and of R30's revision gave the same differences to 1 ps.
  The revision's figures differ from R27's
  by at most 8 ps at these ports (``apb_psel`` hold and ``apb_pready``).

``make handoff`` repeats this check for both revisions at every corner and fails
when a view is more than 5 ps optimistic or 50 ps pessimistic on a setup, hold
or latest figure. We did not compare the other 310 ports, input slew
dependence (the setup and hold arcs are scalars), the shift mode, or any
combinational arc (the views have none).

``rst_n`` and ``presetn`` enter two-flop synchronizers in both domains, and the
SDC bounds them to 8.0 ns without clock latency and no hold. The views turn
this into setup arcs to ``clk`` and ``pclk``. The chip treats both as
asynchronous inputs with the same bound.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide, vertical, over
the whole core height (y 22.46 to 1572.70 um), 70 of each net at a pitch of
33.6 um, with ``VDD`` and ``VSS`` alternating every 16.8 um. They pass over the
macros and reach every SRAM supply bar.

The chip's TopMetal2 straps must cross them east to west, one net every 90 um:
``VDD`` at y = 32.58 + 180 k um and ``VSS`` at y = 122.58 + 180 k um (k = 0 to 8),
with vias at every crossing of their own net. This is a requirement on the
chip's grid, because the IR analysis of sign-off fed the block at exactly those
630 crossings per net and at nothing else.

.. list-table:: Static IR drop of the block, from the crossings down
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - power on the workload
   * - S13 (R27, 8.333 ns)
     - 0.123%
     - 0.140%
     - 30.32 mW
   * - S17 (R30 revision, 8.0 ns)
     - 0.128%
     - 0.146%
     - 29.69 mW
   * - S28 (R33 base, release 1.1, 8.333 ns)
     - 0.115%
     - 0.136%
     - 30.32 mW
   * - S29 (R33 revision, release 1.1, 8.0 ns)
     - 0.120%
     - 0.141%
     - 29.87 mW

The specification's limit is 3% per rail. The block's drop and the chip's drop
down to the crossings add, so the chip grid may use what the block leaves of it
(2.87% of VDD and 2.85% of VSS on the revision's figures). A coarser TopMetal2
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
block.

- Every output is driven by a buffer (0.71 to 2.83 um2 of diffusion), which
  protects the chip's wire.
- ``pclk`` carries an antenna diode inside.
- The other 119 inputs drive one buffer gate each (0.3146 um2, 1.4508 um2 on
  ``clk``) with no diode, through up to 72 um2 of metal inside the block. The
  antenna checker on the final database puts their worst cumulative ratio
  at up to 162 of the 200 allowed (``apb_paddr[6]``, Metal3). 26 pins are above
  100 and 7 above 150.
- ``apb_paddr[1:0]`` connect to nothing inside.

The chip must run its antenna check with these partial areas. Where its checker
does not read them, or a chip wire to one of these inputs would pass the limit,
the chip places an antenna diode (``sg13g2_antennanp``) on its own net next to
the pin. ``avm_bank_antenna.txt`` lists every pin with its areas and its worst
ratio inside the block.

Inside the block, sign-off's antenna check runs OpenROAD's checker on the
final database of each revision against the antenna rules of the kit's
technology LEF. In R31 it found 0 net and 0 pin violations in both revisions
(S20, S21). Its report lists violations only and gives no ratio per pin, so
the margins at the inputs above come from ``avm_bank_antenna.txt``.

Metal density
-------------

The GDS carries the block's own fill on every layer from Activ to TopMetal1 on
the kit's filler purpose (``flow/lib/gds.py``). In release 1.1 (from R32 on), Metal1 to Metal4
fill is cut from the free region to the kit's filler rules: pieces 1.0 to
5.0 um wide and 0.42 um apart, 0.6 um from every wire (the rule allows
0.42 um), none over the SRAMs, which hold their own density, and 3.5 um boxes
where the free area is wide open, since filling those at the limits takes
Metal4 near its 60% maximum. Metal5 and TopMetal1 keep squares between their
straps, 1 um from the wires. Sign-off's drc ran the kit's main deck and extra
rules, filler rules included, on this fill at 0.42 um clearance on both
revisions of R31 and found no marker, and it runs on every build's GDS.

``make density`` runs the kit's density deck, which sign-off's configuration
does not run, on both final GDS files. It fails on any windowed rule (800 um
windows for the metals) and on any maximum, and lists the global minima and
the TopMetal2 rules, which the chip sums over its whole die, as the chip's.

.. list-table:: Coverage over the block, the kit's deck
   :header-rows: 1

   * - layer
     - kit's range
     - release 1.0 (R31)
     - release 1.1 base (R33)
     - release 1.1 revision (R33)
   * - Activ
     - 35 to 55%
     - 36.2%
     - 36.2%
     - 36.2%
   * - GatPoly
     - at least 15%
     - 21.2%
     - 21.2%
     - 21.2%
   * - Metal1
     - 35 to 60%
     - 35.1%
     - 45.6%
     - 45.6%
   * - Metal2
     - 35 to 60%
     - 26.8%, 5 windows under 25%
     - 35.7%, no window under 25%
     - 35.7%, no window under 25%
   * - Metal3
     - 35 to 60%
     - 30.7%, 3 windows under 25%
     - 37.9%, no window under 25%
     - 37.9%, no window under 25%
   * - Metal4
     - 35 to 60%
     - 33.2%, 2 windows under 25%
     - 47.2%, no window under 25%
     - 47.3%, no window under 25%
   * - Metal5
     - 35 to 60%
     - 36.2%
     - 36.2%
     - 36.2%
   * - TopMetal1
     - 25 to 70%
     - 47.1%
     - 47.1%
     - 47.1%
   * - TopMetal2
     - 25 to 70%
     - 0%, no shapes drawn
     - 0%, no shapes drawn
     - 0%, no shapes drawn

In release 1.1 every 800 um window of both revisions passes (``make density``
within R33's ``make signoff``), and the block brings Metal1 to Metal5 above
the kit's global 35% on its own area; these are the coverages that the chip's
global sums receive from the block's area. TopMetal2 is the layer of the
chip's grid, and the chip fills it. In release 1.0 the windows over the logic,
along the south half, fail the kit's 25% minimum on Metal2 to Metal4, so a
chip with that release inside cannot pass its density check over the block.

Fill and timing
~~~~~~~~~~~~~~~

Sign-off's extraction reads the database, which holds no fill, and OpenRCX
does not see fill shapes (``dbFill``) at all: 86 fill boxes beside three nets
of a scratch copy of R31's base changed no net's capacitance. So every
sign-off figure is without fill. ``make fill-timing`` gives the fill's effect
from a side run: it adds the GDS's fill to a scratch database as grounded
metal (special wires of ``VSS``, cut into strips along each layer's direction,
since OpenRCX couples a wire only to shapes that run its way), extracts it and
times it against the same extraction without fill. Grounded fill is an upper
bound: the real fill floats, and OpenRCX cannot extract floating metal.

.. list-table:: Fill as grounded metal, functional mode, worst slack without and with fill, ns
   :header-rows: 1

   * - build, fill
     - slow setup
     - slow hold
     - fast setup
     - fast hold
     - net capacitance added
   * - R31 base, fill at 0.42 um
     - 0.205 / 0.085
     - 0.136 / 0.138
     - 3.252 / 3.233
     - 0.052 / 0.050
     - 8.3%
   * - R31 revision at 8.0 ns, fill at 0.42 um
     - 0.046 / -0.181
     - 0.128 / 0.131
     - 2.915 / 2.897
     - 0.052 / 0.050
     - 8.3%
   * - R32 base, fill at 0.6 um (release 1.1's base, bit-identical in R33)
     - 0.014 / -0.030
     - 0.128 / 0.133
     - 3.238 / 3.225
     - 0.050 / 0.050
     - 6.5%
   * - release 1.1 revision at 8.0 ns (its trial database on R32, bit-identical to R33's)
     - 0.039 / -0.141
     - 0.127 / 0.133
     - 2.906 / 2.892
     - 0.051 / 0.050
     - 6.5%

On R32's base the worst setup path (``gen_lane[6].ctl_out_shift[2]`` to
``u_inj_beta.b_din[15]``) gains 20.7 fF over its 46 nets and reads -0.030 ns
with fill; the next ones keep +0.042 ns and more. Release 1.0's own fill (squares
1 um from the wires) cost 0.034 ns on R31's base and 0.071 ns on its revision
by the same bound. Hold moves by a few picoseconds either way. So under the
grounded bound the base's setup margin does not cover the fill; the real,
floating fill couples less, by an amount that no tool here extracts. The bound
is the figure the chip team should hold the block's setup margin against.

On release 1.1's revision the bound is larger: its worst setup path with fill
is a lane multiplier product (``gen_lane[5].u_lane.product[39]``, -0.141 ns),
which without fill is not among the five worst, and the worst path without
fill (``gen_lane[6].ctl_out_shift[2]`` to ``gen_lane[5].u_lane.b_q[15]``)
gains 29.1 fF over its 39 nets and reads -0.004 ns with fill. The
multiplier's many short nets each take a little of the fill's load. Neither
revision's setup margin covers the grounded bound.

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
in both revisions:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0, 1, 3, 5
     - ``clk``
     - 768
   * - 2, 4, 6
     - ``clk``
     - 769
   * - 7
     - ``pclk``
     - 95

The scan ports have a quarter of the period as their budget in both modes,
against the clock of their chain's registers: ``clk`` for chains 0 to 6 and
``pclk`` for chain 7. Release 1.1's shift constraints put chain 7's ports on
the ``clk`` reference as well, so its shift figures for ``scan_in[7]`` and
``scan_out[7]`` are measured against the wrong clock (with release 1.1's mean
arrivals, the setup requirement of ``scan_out[7]`` 0.94 ns too loose at slow
and the hold requirements of both 0.33 ns off at fast); the head's constraints
time them against ``pclk``. In shift release 1.1 keeps at least 26.5 ns of
setup slack and 0.057 ns of hold slack (``scan_in``) in both revisions. S13 ran the shift simulation through all eight
chains on R27.

Equivalence
-----------

Sign-off compares the final netlist of each revision with two references, in
functional mode (``scan_en`` and ``scan_mode`` at 0) and without the eight
``scan_out`` outputs. The figures are those of R33 (release 1.1), the same for
the base (S28) and the revision (S29), and the release runs S30 and S31 repeat
them; release 1.0's runs (S20 to S23) gave the same.

.. list-table::
   :header-rows: 1

   * - reference
     - proved
     - not proved
   * - synthesized netlist (``1_synth.v`` of the base)
     - 186 of 186 outputs, next state, clock and reset of 5,474 of 5,474
       registers, 3,518 of 3,518 macro inputs
     - none
   * - RTL
     - 186 of 186 outputs, next state of 5,083 of 5,355 registers, clock and
       reset of all 5,355, 3,518 of 3,518 macro inputs
     - 272 of 19,769 compare points: bits 6 to 39 of the product register in
       each of the eight MAC lanes, checked instead by 64 random runs of 20,000
       cycles with no difference

The comparison with the synthesized netlist is a full proof in both revisions,
so the revision is proved equal to the base in functional mode through that
netlist. The frozen check of S29 compares the two final netlists' structure
only (no logic change other than sizing, buffering and buffer removal). The
comparison with the RTL is not a full proof, because the lane multiplier
products rest on random cycles. Sign-off judges only the final database of
each revision. ``make check-eco-rounds`` proves each
routed round of both revisions equivalent to the one before it, from the
base's ``5_route`` through its ``6_final`` and on through the revision's
rounds to its ``6_final``. It models each netlist's gates from the kit's
Liberty, cuts every register, clock gate and SRAM, matches them by name (a
register may change only its drive strength) and proves every cut input
(31,088 compare points, scan logic included, no constant set) by a miter that
ABC sweeps to zero. On R31 all 13 pairs passed, on R32 all 15 (seven of the
base, eight of the revision), and on R33 (release 1.1) all 15; a netlist with
one AND turned into an OR fails it. So in release 1.1 the revision's final
netlist is proved equal to the base's through the chain of its rounds, with
registers matched by name. With sign-off's
proof of each final netlist against the synthesized netlist, this ties every
round to the synthesized netlist. The requirement that each ECO round be
proved equivalent to the frozen RTL is still not met as a proof, because the
comparison with the RTL leaves the 272 lane product points to random cycles.

Known weaknesses
----------------

- In release 1.1 the 125 MHz revision resizes 4 leaf clock buffers; its worst
  clock-pin slew at typical stays 114.51 ps, as in the base (S29, limit
  150 ps).
- The fast views use the SRAMs' -55 C view, not -40 C.
- Margins are thin: setup +0.014 ns (base) and +0.039 ns (revision) at slow,
  hold +0.013 ns at fast in both, at the APB input ``apb_pwdata[16]`` (S28,
  S29).
- The Liberty views carry no OCV and no dependence on input slew in their
  setup and hold arcs. Release 1.1's early arcs are checked at 0.020 pF only.
  Release 1.0's views have only the latest clock-to-output per output, up to
  48.1 ps optimistic for chip hold, and its ``pclk`` has 0.26 pF and 2.06 mm
  of wire behind its pin; release 1.1 has a buffer at the pin (0.019 to
  0.021 pF).
- 119 inputs have no diode inside, and several already use most of their
  antenna ratio within the block.
- Equivalence with the RTL is not a full proof: 272 of 19,769 compare points,
  the lane multiplier products, rest on random cycles (S28, S29). The
  revision's netlist against the base's is a full proof through its rounds,
  with registers matched by name (Equivalence).
- The fill's load on the wires is known only as a grounded bound, which takes
  the base to -0.030 ns and the revision to -0.141 ns at slow (Fill and
  timing). Release 1.0's Metal2 to Metal4 are under the kit's density minima
  in ten windows.
- Nets into the SRAM pin channels can be routed over the macros, 1.1 to
  1.6 mm beyond their span, because the channels' mouths are full; from R32
  on a repeater is added where one breaks the slew limit.
- Shift-mode paths between the registers of the two clocks are bounded rather
  than hold-timed, with the reason in the shift constraints.
