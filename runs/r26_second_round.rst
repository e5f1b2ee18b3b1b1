R26: second routed-repair round on R24's routes, sign-off S11
=============================================================

R26 is a clone of commit ca5ff6a with the flow changes of 0eaaf40, thread
count 8, holding R24's stage databases up to the first routed-repair round
(``5_2_eco.odb``, the database that S10 signed off with fill). Only the new
stages ran: ``make build/avm_bank/5_3_eco.odb``, which extracts
``5_2_eco.odb`` and runs the second round, then the final database, the GDS,
the picture and ``make signoff SIGNOFF_ARGS=--record SIGNOFF_REVISION=0``
(S11). The stages before the second round are R24's: the floorplan of
83b98f4 and the first routed repair of 6d2ae5d, with the stage outputs before
them marked current (run record of R24).

Why a second round
------------------

S10 left three setup endpoints at -0.175 ns and one macro output load at
66.55 fF for 64. The first round judges the 6,860 nets that it routes again by
a placement estimate (+0.096 ns), and the extraction after it read 0.27 ns
worse. A second round on that extraction sees the true figures of all nets
but its own few changed ones.

Second round
------------

From the log of ``5_3_eco``:

::

    functional mode before: setup -0.175 ns, tns -0.4 ns, hold 0.020 ns
    [INFO RSZ-0034] Found 47 slew violations.
    [INFO RSZ-0036] Found 28 capacitance violations.
    [INFO RSZ-0039] Resized 33 instances.
    [INFO RSZ-0038] Inserted 14 buffers in 45 nets.
    [INFO RSZ-0094] Found 11 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    functional mode after repair (estimate): setup 0.166 ns, tns 0.0 ns, hold 0.051 ns
    eco: 101 new or resized cells, 304 nets to route: incremental route
    eco: 37 cells added, 47 cells moved, 267 routed nets lose their wires (incremental route)

(The setup repair works to the base margin of 0.33 ns, so eleven endpoints
count as violations and two were left below the margin.) The incremental
detailed route converged, with one antenna round (one diode) and no marker
left; violations after each pass:

::

    10851 3434 2807 2127 1264 765 489 429 405 338 116 109 103 54 34 18 17 17 7 4 4 0
    antenna round: 64 17 7 1 1 0

The stage took 5,182 s, almost all of it detailed routing, and the finish
384 s. The flow's own extraction of the final database (``final_timing.txt``):

::

    setup worst slack -0.138 ns
    setup total negative slack -0.138 ns
    hold worst slack 0.052 ns
    setup endpoints below +0.323 ns: 6

The one endpoint left is ``u_apb.u_core.granted_q`` again (arrival 9.949 ns,
required 9.811 ns). Its path runs from ``u_seq.phase`` through 19 cells, nine
of them buffers that earlier repairs added, and ends in a chain of weak gates
with slow edges: ``nor3_2`` (0.484 ns edge), ``nand4_1`` (0.668 ns, 0.747 ns
of delay), ``nor4_2`` (0.492 ns) and ``and3_1``. The estimate on the rerouted
nets read this path 0.30 ns better than the extraction.

``A_DOUT[14]`` of ``u_inj_beta`` still carries 66.5 fF (63.9 fF of wire) for
64: its net runs 230 um down the channel from the pin at y 1136 um to the read
register at the channel's mouth (y 906 um), where the floorplan stacks the read
registers in pin order. The electrical repair of both rounds reported
capacitance violations and left this net without a buffer; why it passes over
it was not found in this session.

Why the incremental route is slow
---------------------------------

The route began with 10,851 violations for 267 nets. Two trials on R24's
``5_2_eco.odb`` at 4 threads separated the causes: a detailed route straight
after loading left 1 violation after its first pass, and so did a detailed
route after an incremental global route with no change between its start and
end (no net's guide count changed). The violations therefore come from the
changed cells and nets themselves. The markers after the fifth pass lay in one
band just below the macro wall (x 1,400 to 1,600 um, y 780 to 830 um), where
cells cover 91% of the area (11,443 of 12,600 um2) and every unchanged cell is
locked. The ECO no longer routes a final database globally anew before its
repair (0eaaf40): that step had been added for the diodes of the detailed
route, and the second round, whose input carries such diodes, repaired on the
placement estimate without the RSZ-0074 stop.

S11
---

``make signoff BUILD=build/avm_bank SIGNOFF_ARGS=--record SIGNOFF_REVISION=0
THREADS=8`` in the clone, recorded in ``runs/signoff.csv``. It ended:

::

    SIGNOFF FAIL avm_bank (not signed off): 21 passed; failed: routing, drc, lvs, parasitics, clocks; open: slack, electrical

The sign-off's own lines for the misses:

::

    fail slow_1p08V_125C: 1 of 77614 loaded nets have no or partial parasitics (unrouted or open?): clk_trunk_4_net
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_inj_beta.u_macro/A_DOUT[14] 66.55 fF (at most 64)
    fail setup/func/slow_1p08V_125C: -0.13817 ns (at least 0), u_seq.phase[1]$_DFF_PN0_/Q to u_apb.u_core.granted_q$_DFF_PN0_/D; 1 of 17045 endpoints miss, by 0.1382 ns in all
    fail slew/func/typ_1p20V_25C: 155.41 ps (at most 150), u_state_3.b_din[30]$_DFF_P_/CLK; 1 of 5474 pins over
    fail opens: 1 of 77936 signal nets open: clk_trunk_4_net (clk_trunk_5/A on Metal1 at 1253.090 689.645 um does not reach clk_trunk_4/X)
    fail rules/Min_Area/Metal4: 2 in build/signoff/avm_bank/routing/violations.txt: clk_trunk_4_net at 990.240 644.280 um, clk_trunk_4_net at 990.240 675.360 um
    fail opens: 1 opens: clk_trunk_4_net is in 2 pieces, the smallest with clk_trunk_4/X (995.76, 549.99)
    fail rule/M4.d: 2 of 'Min. Metal4 area (µm²) = 0.144' at (990.24, 675.36) in avm_bank, (990.24, 644.28) in avm_bank

The rest passed, with the same figures as S10 where they overlap: hold
+0.026 ns at its worst (shift, fast; func fast +0.053 ns), IR drop 0.116%
VDD and 0.141% VSS, power 30.40 mW, cell area 1,197,600 um2. The own checks
all passed: reset structure (1,909 bits), floorplan (111 items), scan shift
through all eight chains (768 to 769 flops, and 95), four-state, and the clock
tree check, which reads the tree stage's database rather than the final one
(see below).

The open trunk net
------------------

In the final DEF of R24 the trunk net from ``clk_trunk_4`` (x 990 um, y 548 um)
to ``clk_trunk_5`` runs up Metal4 at x 990.72 um, jogs to x 990.24 um at
y 643.02 um and goes on up to y 675.36 um, where it turns onto Metal5. In R26
the Metal4 run stops at y 641.34 um, a Metal3 and Metal2 jog leads to x 990.24
um at y 644.28 um, and from there only a zero-length Metal4 segment stands: the
piece up to the Metal5 via at y 675.36 um is missing. Neither trunk buffer
moved or changed and the net kept its two pins, so the repair did not take its
wires off; the router changed them during the stage (in a pass, the antenna
round or a marker round: which one was not traced) and reported 0 markers and a
routed design at the end of it. The revision's detailed route on this database stopped with:

::

    [INFO DRT-0180] Post processing.
    [ERROR DRT-0206] checkConnectivity error.

naming ``clk_trunk_4_net``. Until then no own check looked for opens. The
extraction shows such a net in pieces, so its driver is only partly annotated;
``make check-opens`` (``scripts/check_opens.tcl``, one of the own checks of
``make signoff``) and the finish stage now fail on any partly annotated
driver. Run by hand with 2 threads, the check failed on R26's final database
and passed on R24's:

::

    FAIL opens: 1 partly annotated drivers: clk_trunk_4/X
    PASS opens: every driven net is annotated whole (77901 nets)

A side trial (a script outside the flow, 4 threads) loaded R26's
``5_3_eco.odb``, took the wires off ``clk_trunk_4_net`` alone and ran the
detailed router: 1 violation after the first pass and none after the second,
0 markers, routed, 0 antenna violations, in about 12 minutes. Its extraction
then passed the open-net check:

::

    PASS opens: every driven net of 77938 is annotated whole at every corner

(The message of that copy of the check claimed every corner; the committed
check names no corner, since the report it reads does not say which SPEF it
covers.) That database was not finished or signed off.

Clock-tree check on the final database
--------------------------------------

``make check-clock-tree`` takes its database from its prerequisite, the tree
stage's ``4_cts.odb``, so the ``CHECK_DB`` that ``make signoff`` passes has no
effect there: S09, S10 and S11 all show the tree stage's figures (clk 2.144 ns
insertion and 0.302 ns skew at slow). ``make signoff`` now passes
``CLOCK_DB``, which the target reads. Run by hand on R26's final database
(``CHECK_DB=build/avm_bank/6_final.odb``, 4 threads), every item passed with
nearly the same figures: clk 2.144 ns and 0.302 ns at slow, 1.047 ns and 0.211
ns at fast; pclk 1.192 ns and 0.220 ns at slow, 0.712 ns and 0.187 ns at fast;
port-register spread 0.174 ns (clk) and 0.174 ns (pclk) at slow. The check
times the tree on estimated wires, so it does not see the open trunk net.

125 MHz revision on R26
-----------------------

``make eco-revision`` in the clone read -0.471 ns setup (TNS -1.0 ns) and
+0.052 ns hold at 8.0 ns before repair and +0.051 ns after it (estimate), with
101 new or resized cells, 44 added, 43 moved and 143 routed nets losing their
wires. Its detailed route fell 7,293, 2,604 and 2,154 in its first three
passes and then stopped with DRT-0206 on the open trunk net (above). Since
every revision of this base inherits the open, no further revision ran.

Next steps
----------

- Reroute the nets that the open-net check names, as a scripted stage after
  the routed repair (the side trial above cleared ``clk_trunk_4_net`` so in
  about 12 minutes); the finish stage now stops on such an open.
- Close ``granted_q``: its cone ORs the grants of all twelve memories across
  the die, and two routed rounds left it at -0.175 and -0.138 ns.
- Route the macro-output buffering of 99a9412.

R27: fresh make of the committed flow
-------------------------------------

``make route THREADS=8`` in the checkout at 99a9412 (the later commits of
the session change no stage up to the detailed route), from an empty build
folder: synthesis 41 s, floorplan 13 s, grid 23 s, global placement 19 s,
scan 3 s, placement 104 s, repair 269 s, tree 309 s, global route 828 s. The
tree stage read +0.240 ns setup and +0.043 ns hold, as R24 did; the global
route, whose repair now works in both modes, read -1.692 ns before its repair
and -0.082 ns (TNS -0.085 ns) and +0.034 ns hold after it, against R24's
+0.128 ns and +0.020 ns, with no overflow (Metal2 48.9%, Metal3 53.5%). The detailed route took
2,491 s and ended with 0 markers and 0 antenna violations after one antenna
round; violations after each pass:

::

    36444 16391 15360 358 24 2 2 0
    antenna round: 630 93 73 0

On its extraction (``make build/avm_bank/5_route.spef``, read by a short
script outside the flow) R27 reads -0.421 ns setup, TNS -1.472 ns and
-0.013 ns hold before the routed repair, against R24's -0.257 ns, -0.3 ns and
-0.001 ns. The routed-repair rounds did not run in the session.
