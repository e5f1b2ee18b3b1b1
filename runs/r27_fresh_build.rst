R27: fresh make of the committed flow to the final database, sign-off S12
=======================================================================

R27 is ``make`` of the committed flow in ``build/avm_bank``, begun empty, at
thread count 8. Synthesis to the detailed route ran first, at 99a9412 (figures
in the run table). The routed repair,
the open-net stage, the final database and S12 ran at c3f92bd, whose changes
after 99a9412 touch only the stages from the open-net stage on (the open-net
stage itself, the finish stage's open-net check and the clock-tree check of
``make signoff``), so the earlier databases stayed current by content.

Stage times (``logs/runtimes.txt``)::

    1_synth: 41 s            5_route: 2491 s
    2_1_floorplan: 13 s      5_route_extract: 42 s
    2_2_pdn: 23 s            5_2_eco: 993 s
    3_1_global_place: 19 s   5_2_eco_extract: 37 s
    3_2_scan: 3 s            5_3_eco: 546 s
    3_place: 104 s           5_3_eco_extract: 47 s
    3_repair: 269 s          5_4_opens: 40 s
    4_cts: 309 s             6_finish: 347 s
    5_1_grt: 828 s

Routed repair, first round
--------------------------

From the log of ``5_2_eco``::

    functional mode before: setup -0.421 ns, tns -1.5 ns, hold -0.013 ns
    [INFO RSZ-0034] Found 124 slew violations.
    [INFO RSZ-0036] Found 35 capacitance violations.
    [INFO RSZ-0039] Resized 84 instances.
    [INFO RSZ-0038] Inserted 38 buffers in 98 nets.
    macro outputs buffered: 34
    [INFO RSZ-0094] Found 98 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 84 buffers.
    [INFO RSZ-0051] Resized 51 instances: 51 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 50 hold buffers.
    functional mode after repair (estimate): setup 0.108 ns, tns 0.0 ns, hold 0.050 ns
    port buffers added: 34
    eco: 374 new or resized cells, 888 nets to route: incremental route
    eco: 240 cells added, 82 cells moved, 648 routed nets lose their wires (incremental route)

The 34 macro outputs within 10% of the 64 fF limit (57.7 to 69.1 fF) were
buffered, the first time this step ran through a route. With 888 nets the
round stayed below the 1,500 of a full route (R24's first round, which still
buffered long wires, routed 6,860 nets anew in 8,002 s). Violations after each
detailed-route pass: 4891 906 838 21 0; one antenna round (one diode) then
2 0. No marker was left.

Second round
------------

From the log of ``5_3_eco``::

    functional mode before: setup -0.455 ns, tns -6.8 ns, hold 0.045 ns
    macro output u_state_3.u_macro/A_DOUT[14]: 60.6 fF, buffered
    [INFO RSZ-0094] Found 65 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 28 buffers.
    [INFO RSZ-0051] Resized 56 instances: 56 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    functional mode after repair (estimate): setup 0.254 ns, tns 0.0 ns, hold 0.052 ns
    eco: 96 new or resized cells, 201 nets to route: incremental route
    eco: 34 cells added, 44 cells moved, 167 routed nets lose their wires (incremental route)

The first round's estimate (+0.108 ns) extracted at -0.455 ns, 0.56 ns worse.
Violations after each pass of the second round's route: 1540 243 177 0. The
open-net stage found no net open (40 s).

Final database of two rounds
----------------------------

The flow's own extraction (``final_timing.txt``)::

    setup worst slack -0.088 ns
    setup total negative slack -0.088 ns
    hold worst slack 0.052 ns
    setup endpoints below +0.323 ns: 93

``final_electrical.txt`` lists no violator. The one setup miss is
``gen_lane[6].ctl_out_shift[0]`` to ``u_inj_beta.b_din[15]``; ``granted_q``,
the miss of S10 and S11, now reads +0.23 ns. The path runs through an
``o21ai_1`` and then nine ``sg13g2_buf_1`` in series (``rebuffer25192`` to
``rebuffer25200``, 1.24 ns in all, each loaded with 3 to 10 fF), which the
second round's setup repair had added within 20 um (x 1488 to 1506 um,
y 499 to 510 um): a check of the three databases found none of them in
``5_2_eco.odb``. The estimate on placement read that chain 0.34 ns better than
the extraction.

S12
---

``make signoff BUILD=build/avm_bank THREADS=8 SIGNOFF_ARGS=--record
SIGNOFF_REVISION=0``, recorded in ``runs/signoff.csv``. It ended::

    SIGNOFF FAIL avm_bank (not signed off): 22 passed; failed: routing, drc, lvs, parasitics, clocks, electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Routing, DRC, LVS, parasitics, clocks and electrical each failed on one item
only, its pending row from S11, which had nothing left to hold::

    fail pending/*: nothing fails under the pending row avm_bank:drc: remove the row

The one miss of the design::

    fail setup/func/slow_1p08V_125C: -0.088124 ns (at least 0), gen_lane[6].ctl_out_shift[0]$_DFF_P_/Q to u_inj_beta.b_din[15]$_DFF_P_/D; 1 of 17045 endpoints miss, by 0.08812 ns in all

Figures written: hold +0.0467 ns, power 30.32 mW, cell area 1,174,670 um2,
wire length 5,615,470 um; DRC took 2,592 s. The own checks all passed: reset
structure (1,909 bits), floorplan (111 items), scan shift through all eight
chains (768 to 769 flops, and 95), four-state, the clock tree on the final
database (clk 2.144 ns insertion and 0.302 ns skew at slow, pclk 1.192 ns and
0.220 ns) and the open-net check (76,784 nets). The six pending rows of S11
that held nothing were removed and the slack row took S12's figure.

Third round: sizing alone
-------------------------

The chain of S12 came from the buffering moves of a repair judged on placement
estimates. A third round that only resizes cells keeps the netlist, so its
changed nets are the few on resized cells, and it needs no global route of a
new net. A trial in a clone (4 threads) on ``5_4_opens.odb`` first ran the
round with buffering left out but buffer removal and load splitting allowed;
it stopped in its first repair iteration with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout10391/X' and net 'net10390' at grid (1832400, 766800): found route to 1 pins, expected 2

``net10390`` has three pins; the second round had moved its load ``_44613_``
from x 1826.88 to 1819.20 um, and the stored global route does not reach the
pin's new GCell. A check of the stored guides against pin boxes found 0 nets
without a guide over a pin in ``5_route.odb``, 13 in ``5_2_eco.odb`` and 28 in
``5_3_eco.odb`` (``net10390`` not among them, since its pin box touches the
old GCell: a check by pin centre flags 9,958 nets and so tells nothing). The
round was then run with ``-sequence sizeup`` (c3f92bd plus the third-round
stage), in the trial and again by ``make`` at 8 threads in ``build/avm_bank``:
the stage outputs before it were current by content (the new branch of the
block's ECO settings is read only in the third round; the file's date was set
back so that ``make`` did not rerun rounds one and two). From the log of
``5_5_eco``::

    functional mode before: setup -0.088 ns, tns -0.1 ns, hold 0.052 ns
    [INFO RSZ-0094] Found 100 endpoints with setup violations.
    [INFO RSZ-0051] Resized 60 instances: 60 up, 0 up match, 0 down, 0 VT
    functional mode after repair (estimate): setup 0.322 ns, tns 0.0 ns, hold 0.052 ns
    eco: 58 new or resized cells, 106 nets to route: incremental route
    eco: 0 cells added, 45 cells moved, 0 routed nets lose their wires (incremental route)

(Resizing took the wires off the nets of the resized cells itself, so the
stage's own count of nets whose wires it removed is 0; the 106 nets without
wires were routed.) Violations after each pass: 694 138 111 0; 537 s. The
extraction of its database matched the extraction of the second round's
byte for byte after the date line, so the trial and the stage started from
the same parasitics. The open-net stage found none (35 s), and the finish took
371 s. The flow's own extraction of the final database::

    setup worst slack 0.205 ns
    setup total negative slack 0.000 ns
    hold worst slack 0.052 ns
    setup endpoints below +0.323 ns: 36

The worst endpoints are ``u_apb.u_core.step_count[1]`` (+0.21 ns) and
``granted_q`` (+0.23 ns); ``final_electrical.txt`` lists no violator.

S13: sign-off passed
--------------------

``make signoff BUILD=build/avm_bank THREADS=8 SIGNOFF_ARGS=--record
SIGNOFF_REVISION=0`` on the final database of the third round, with
``signoff/pending`` empty (S12's one row, slack, taken out after the flow's own
extraction read +0.205 ns), recorded in ``runs/signoff.csv``. It ended::

    SIGNOFF PASS avm_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures, from the sign-off's own lines::

    setup/func/slow_1p08V_125C: 0.20538 ns (at least 0), u_seq.phase[1]$_DFF_PN0_/Q to u_apb.u_core.step_count[1]$_DFFE_PN0P_/D
    hold/func/fast_1p32V_m40C: 0.051742 ns (at least 0), u_state_0.b_din[5]$_DFF_P_/Q to u_state_0.u_macro/B_DIN[5]
    output_hold/shift/fast_1p32V_m40C: 0.044471 ns (at least 0), u_apb.u_port.apb_prdata[6]$_SDFFCE_PP0P_/Q to scan_out[7]
    setup/shift/slow_1p08V_125C: 1.7337 ns (at least 0), rst_n to u_state_1.b_men$_SDFF_PN0_/D
    slew/func/typ_1p20V_25C: 109.42 ps (at most 150), u_state_3.b_din[30]$_DFF_P_/CLK; 0 of 5474 pins over
    drop/VDD: 0.12325 % (at most 3), 1.48 mV at wire22246 (981.58, 970.968)
    drop/VSS: 0.14 % (at most 3), 1.68 mV at wire22174 (998.764, 975.617)
    total: 30.32 mW on the run test=workload, mode func, corner typ_1p20V_25C

Cell area 1,175,220 um2, wire length 5,616,140 um; DRC took 2,709 s. The
clock slew of S11 (155.41 ps on the same pin) is 109.42 ps here, in a tree
whose trunk is whole; S11's figure was read on the open trunk and was not
traced further. The own checks all passed: reset structure (1,909 bits),
floorplan (111 items, utilization 91.8% of the checked rows with fill), scan
shift through all eight chains, four-state, clock tree on the final database,
and the open-net check (76,784 nets).

What S13 rests on: synthesis to the detailed route at 99a9412, rounds one and
two and the first open-net stage at c3f92bd, and the third round, the second
open-net stage and the finish with the third-round stage of 9dcd822,
all by ``make`` in one build folder that began empty. The 125 MHz revision
was left out of this run (``SIGNOFF_REVISION=0``); see run R28.

Later note
----------

The date handling described above is gone: since 9dbb420 every stage is redone
when the content of what it reads changes (stage keys, ``flow/flow.mk``), and no
file date is set by hand. Run R30, a ``make signoff`` at 618d1d2 in a build
folder that began empty, rebuilt every stage of this run at one commit; its
databases up to the detailed route are bit-identical to R27's, and its figures
replace these (run record of R30).
