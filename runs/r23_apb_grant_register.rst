R23: registered APB grant, port buffers at global route, routed repair anew
==========================================================================

A fresh clone of commit 65f5607, thread count 8, ran ``make route`` from
synthesis. The APB core now registers the memory grant before its transfer
sequence reads it (the RTL change after the freeze, with its reason in the
specification's RTL freeze section). The port buffers of the routed repair
(f177ee5) and the new route mode of the routed repair (abc82b6) were pulled
into the clone while placement ran, before the stages that read them started.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - notes
   * - placement, after setup repair
     - -0.353
     - -4.4
     -
     - 302 s (R22: -0.718)
   * - clock tree, after repair
     - -0.466
     - -7.0
     - +0.034
     - 13 leaf buffers moved to their sinks, 584 hold buffers, 511 s (R22:
       -1.273); worst now lane operand registers (``gen_lane[2].u_lane.b_q``)
       and APB read data, no APB core state flop among the first twenty

Global route, first attempt
---------------------------

The first global route stopped on congestion:

::

    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
    Metal4          588679        124901           21.22%             0 /  1 /  3
    Metal5          730739        146775           20.09%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

Three of the four overflowing gcells lie in the pin channel between
``u_state_2`` and ``u_state_3`` near its south end (x 1,015 to 1,051 um,
y 871 to 1,036 um), each one vertical track short (capacity 16 to 23), and
the fourth over ``u_state_3``. Metal4, the channel's second vertical layer,
was 21% used, so its 0.1 reserve was dropped (287638e). A region adjustment
for the channels alone was tried first and given up: a region adjustment only
lowers a gcell's capacity further (Metal2 resources 447,195 with 0.15 in the
channels, against 462,205 without). With Metal4 at 0 the route had no
overflow after 17 congestion iterations; a side trial with Metal2 at 0.25 as
well also had none after 14, and was stopped.

Global and detailed route
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - notes
   * - global route, before repair
     - -0.547
     -
     - -0.213
     - 1,661 nets over the 0.75 ns edge limit or a capacitance limit
   * - global route, after repair, port buffers and antennas
     - -1.056
     - -1.7
     - -0.056
     - 0 overflow, 27 port buffers, 65 hold buffers, 1,513 s (R22: 5,450 s);
       one endpoint below -0.22 ns, ``u_apb.u_core.ack_rdata[29]``
   * - detailed route
     -
     -
     -
     - 44,808 violations after the first pass, 0 after the ninth, 0 markers
       and 0 antenna violations after two antenna rounds, 3,075 s (R22:
       5,635 s), 65% utilization

The worst endpoint after global routing runs from the APB core's one-hot
``target`` register through the select fan-out to every macro's read data
and back to ``ack_rdata``. The target is loaded at decode and the word is
captured in READ_3, four clock edges later, so the functional constraints now
give those paths three cycles (66a7fe1), with an assertion in the APB core that
the target is unchanged in READ_3 and the two cycles before (seen to fail with
the target cleared in READ_2). On the same global routes the endpoint then
reads +0.56 ns and the worst setup -0.221 ns (lane control registers). The
stages up to detailed routing ran with the constraints without this exception;
the clone was brought to the new constraints after routing and the stage
outputs were marked current, so only the extraction and the stages after it
read the exception.

Extracted routes and routed repair
----------------------------------

The extraction at slow (1.12 times nominal capacitance) reads -0.775 ns, TNS
-18.4 ns and hold -0.236 ns (R22: -2.112, -22.0, -0.066 ns). The worst path
runs from ``u_apb.u_core.request_addr[6]`` through the in-flight compare to
``u_state_0.b_din[31]``, through fan-out buffers of size 2 and 4 that drive
0.12 to 0.18 pF.

The routed repair's first attempt reached -0.107 ns setup and +0.052 ns hold
(estimate), with 1,595 new or resized cells, 1,211 added and 20 port buffers,
but counted only 6 nets to route again: the repair takes the wires off the
nets that it changes before the stage compares them. It therefore kept the
incremental route, whose first pass stood at 32,945 violations at 60%, and it
was stopped after 13 minutes of routing. The count now takes every net left
without wires (a2198df), and the stage was run again.

Wire estimates against the extraction
-------------------------------------

``tools/calibrate_rc.py`` fitted resistance and capacitance per um of each
layer to R23's routed DEF and nominal SPEF (26,612 nets of 50 um and more):

::

    layer     length (mm)  C (fF/um)  R (ohm/um)
    Metal2         1308.1     0.1626      0.4386
    Metal3         1875.4     0.1791      0.4406
    Metal4          917.4     0.1803      0.4372
    Metal5          968.1     0.1917      0.4389
    capacitance fit: median error 9.2%, 90th percentile 25.3%

.. list-table::
   :header-rows: 1

   * - layer
     - platform R (ohm/um)
     - fitted R
     - platform C (fF/um)
     - fitted C
   * - Metal2
     - 2.535
     - 0.439
     - 0.169
     - 0.163
   * - Metal3
     - 1.543
     - 0.441
     - 0.183
     - 0.179
   * - Metal4
     - 0.631
     - 0.437
     - 0.166
     - 0.180
   * - Metal5
     - 0.684
     - 0.439
     - 0.086
     - 0.192

The fitted values replace the platform's in the estimates from the next run
(b100290). On R23's routed database they move the global-route estimate at
slow from -0.221 to -0.301 ns, against -0.775 ns extracted, so most of the gap
is elsewhere; the worst extracted paths are weak fan-out buffers on heavily
loaded nets, which the estimate loads less. This is not resolved.

The second attempt counted 11,831 nets to route and took every signal and
clock wire off (67,297 nets). Its repair reached -0.117 ns setup (TNS
-0.5 ns) and +0.051 ns hold on the estimate, with 1,795 new or resized cells
and 1,427 added. The full re-route, at 14 threads, did not converge:

::

    violations after each pass: 79379 40267 36324 8488 6634 6001 5631 5381

The first route of the same block had 44,808 after its first pass and none
after its ninth. The 1,427 new cells were legalized with every other cell
locked, into the sites that were left at 65% utilization, which is the likely
cause; it was not examined further. The stage was stopped after eight passes
(about 2 hours 20 minutes) and the sign-off below used the routed database
without it.

Sign-off S08
------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_REVISION=0
FINISH_INPUT=build/avm_bank/5_route.odb THREADS=4``, in a copy of the clone at
a2198df, finished the routed database (336 s) and ran the whole sign-off and
the own checks:

::

    OPEN  slack        32 of 39 items passed, 166 s
            fail setup/func/slow_1p08V_125C: -0.77451 ns (at least 0), u_apb.u_core.request_addr[6]$_DFFE_PP_/Q to u_state_0.b_din[31]$_DFFE_PP_/D; 83 of 17069 endpoints miss, by 18.35 ns in all
            fail hold/func/fast_1p32V_m40C: -0.13825 ns (at least 0), u_vin_alpha.b_din[26]$_DFFE_PP_/Q to u_vin_alpha.u_macro/B_DIN[26]; 13 of 16966 endpoints miss, by 0.6591 ns in all
    OPEN  electrical   13 of 19 items passed, 165 s
    FAIL  clocks       14 of 16 items passed, 282 s
            fail slew/func/typ_1p20V_25C: 229.37 ps (at most 150), u_apb.u_port.req_wdata[20]$_DFFE_PP_/CLK; 3 of 5482 pins over
    PASS  drc          3 of 3 items passed, 2326 s
    SIGNOFF FAIL avm_bank (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Hold also misses at slow (-0.236 ns) on the same macro write data path. Port
buffers passed, which S06 failed on 25 ports. Static IR drop read 0.10% on VDD
and 0.12% on VSS, power 30.95 mW, cell area 1,203,559 um2 and 77,659 placed
cells. The clock slew miss is one ``pclk`` flop, ``u_apb.u_port.req_wdata[20]``
at x = 779 um, on a leaf net whose buffer and five other sinks stand near
x = 1,800 to 2,030 um.

Of the own checks, reset structure, scan shift through all eight chains,
four-state and clock tree passed (clk insertion 2.300 ns and skew 0.421 ns at
slow, 1.154 and 0.292 ns at fast; port spread 0.214 ns; pclk insertion
1.247 ns, skew 0.268 ns). The floorplan check stopped on the routed database
with ``invalid command name "odb::dbWire_getShapes"``, a crash counted as a
failure. It was rewritten to walk the wires with ``odb::dbWireDecoder``
(6de07dc) and then passed on the same final database, with 0 signal wire
shapes above Metal5; that item has not yet been seen to fail on a bad input.
The final report counts 435 setup endpoints below +0.323 ns.

After S08
---------

The tree stage was run again on R23's repaired placement at commit 0ebc50a,
with the block's wire values and the new step that moves a sink far from its
leaf to a nearer leaf of the same root: 7 ``pclk`` sinks moved (``req_wdata[20]``
from 1,046 to 158 um), setup read -0.255 ns and hold +0.029 ns (R23: -0.466
and +0.034 ns), and the own clock check passed with ``pclk`` skew 0.165 ns at
slow and at most 8 loads on every clock net. That tree has not been routed.

Next steps from this run: find why the full re-route after the routed repair
converges so slowly (the repair's new cells were legalized around locked
cells), bring the global-route estimate nearer the extraction on heavily
loaded fan-out nets, repair the macro write-data hold paths of ``u_vin_alpha``
before routing, then build the 125 MHz revision from a repaired base.
