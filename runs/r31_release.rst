R31: release 1.0, clean make signoff and release sign-off of both revisions
===========================================================================

R31 is ``make signoff THREADS=8`` in a fresh clone at ae98687, with ``build/``
a link to a folder that began empty and with the lock beside the clone, so
that every sign-off run compared it. At that commit ``make signoff`` builds
every stage of the base and of the 125 MHz revision, runs the sign-off command
on both (S20 for the base, S21 for the revision), the own checks of both, and
writes the hand-off views of both (``make handoff``). It ran without
``SIGNOFF_ARGS`` or ``SIGNOFF_REVISION_ARGS``, so both sign-offs held their
figures to ``runs/signoff.csv`` (base rows from S13, revision rows from S17).
``signoff run --release`` then ran on each revision's R31 databases in the same
clone, each with its own ``--out`` (S22 base, S23 revision). Commit ae98687 is
tagged ``v1.0``.

Before R31, the same release runs were tried on R30's folders at 618d1d2 (S18
base, S19 revision, 4 jobs each): both SIGNOFF PASS, 30 and 31 passed, with
the lock compared. They showed what a release run adds and leaves out before
the release commit ran.

Stages
------

Stage times at 8 threads, base::

    1_synth: 41 s           3_repair: 238 s        5_2_eco: 806 s           5_4_opens_extract: 35 s
    2_1_floorplan: 11 s     4_cts: 311 s           5_2_eco_extract: 46 s    5_5_eco: 414 s
    2_2_pdn: 22 s           5_1_grt: 843 s         5_3_eco: 468 s           5_5_eco_extract: 37 s
    3_1_global_place: 22 s  5_route: 2232 s        5_3_eco_extract: 38 s    5_6_opens: 28 s
    3_2_scan: 4 s           5_route_extract: 33 s  5_4_opens: 34 s          6_finish: 313 s
    3_place: 121 s

Revision::

    5_2_eco: 727 s            5_5_eco: 380 s             5_7_eco: 412 s
    5_2_eco_extract: 32 s     5_5_eco_extract: 34 s      5_7_eco_extract: 34 s
    5_4_opens: 25 s           5_6_opens: 27 s            5_8_opens: 26 s
    5_4_opens_extract: 33 s   5_6_opens_extract: 34 s    6_finish: 271 s

The databases are bit-identical to R30's: for the base ``5_route.odb``,
``5_2_eco.odb``, ``5_3_eco.odb``, ``5_4_opens.odb`` and ``6_final.odb``, for
the revision ``6_final.odb``, compared byte for byte; so are the timing reports
of global route, of the base's first and third rounds and of both final
databases. Each GDS has the same size as R30's, and a record-by-record reading
of both files found the differences only in the date fields of the library
header (one record) and of the structure headers (568 records).

Sign-off
--------

S20, the base (``signoff/avm_bank.toml``, 8 jobs)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2041 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS avm_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals S16's (setup +0.205382 ns, hold +0.044471 ns, power
30.32 mW, cell area 1,175,225 um2), and every item text too, but for the
build folder's name in paths, the lock's items (not applicable in S16, whose
clone had no lock beside it) and the RTL simulation time. Own checks of the
base, all passed: reset structure (1,909 bits), floorplan and scan targets,
scan shift through all eight chains (768, 768, 769, 768, 769, 768, 769 and 95
flops), four-state, clock tree at both corners (clk insertion 2.144 ns, skew
0.302 ns and port spread 0.174 ns at slow), open nets (76,784 nets).

S21, the revision (``signoff/avm_bank_eco.toml``, 8 jobs)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 345 s
    PASS  drc          3 of 3 items passed, 2122 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS avm_bank_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals S17's (setup +0.046507 ns at 8.0 ns, hold +0.044961 ns,
power 29.686 mW, 0.11383% of cells added or moved), now held to the record
that S17 wrote. Own checks of the revision, all passed: the frozen tree (1,033
clock nets, 1,031 clock cells, the same 21 resized leaf buffers), the clock
tree at both corners (clk insertion 2.146 ns, skew 0.303 ns and port spread
0.175 ns at slow), open nets.

Hand-off
--------

``make handoff`` ran as the last part of ``make signoff`` and wrote every view
of both revisions into ``build/avm_bank/handoff`` and
``build/avm_bank_eco/handoff``: GDS, abstract LEF with the pins' antenna data,
Liberty at slow, typ and fast (each in a session of its own corner, each
checked against the block's own timing of the same port paths), the netlist
with and without fill, SPEF at the three corners, the SDC of both modes (each
read back), the port slack, clock insertion, antenna and scan-chain reports,
and the pin order, which equalled the committed ``doc/avm_bank_pins.csv`` for
both revisions (``cmp``). Against the views built at 31206f2 on copies of R30's
folders, every file is byte-identical but for the date fields of the GDS and
the date line of each SPEF.

Release sign-off
----------------

S22, the base, ``signoff run signoff/avm_bank.toml --release -j 4 --out
build/signoff_release/avm_bank``, 19 min 17 s::

    PASS  drc          3 of 3 items passed, 947 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS avm_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

S23, the revision, ``signoff run signoff/avm_bank_eco.toml --release -j 4
--out build/signoff_release/avm_bank_eco``, 20 min 40 s, run beside the last
part of R31::

    SIGNOFF PASS avm_bank_eco: 31 passed; not applicable: rebuilt, levels, faults

The figures of both equal those of S20 and S21. A release run leaves out the
kit's extra DRC rules on a block of over 10,000 cells, as its note says; S20
and S21 ran them and passed. Both release reports have ``release`` true and
nothing in ``not_run``. Neither configuration lists a ``[[fault]]`` or an
extra bench, so a release run adds no check here.

Sign-off's own notes, as printed in S20 to S23 and not judged by it: its drc
check notes that density was not checked (the configuration does not ask for
the kit's density rules; see below), and that the kit's SRAMs are black boxes;
its equivalence of RTL and netlist notes that 272 of 19,769 compare points rest
on 20,000 random cycles rather than a proof.

The kit's decks outside sign-off
--------------------------------

Two of the kit's decks were run on R31's final GDS of both revisions with
``scripts/kit_deck.sh`` (``make antenna-strict``, ``make density``), and both
fail. They are listed misses, not part of ``make signoff``.

Stricter antenna reading, 2 threads, about 20 minutes a revision (on R30's GDS
of both revisions too, with the same result)::

      at (1031.21, 897.05) um: ratio 206.0; Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
      at (1033.02, 897.05) um: ratio 206.0; Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
      at (2051.18, 1038.49) um: ratio 202.1; Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
      at (2052.99, 1038.49) um: ratio 202.1; Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
    antenna-strict: 16 markers at 4 places

The four gates lie inside two SRAMs, 10 to 12 um from their nearest signal
pins: ``B_DIN[1]`` of ``u_state_3.u_macro`` (net ``net14660``, driven by the
repeater ``wire14661``, ``sg13g2_buf_8``) and ``B_DIN[9]`` of
``u_inj_alpha.u_macro`` (``net15193``, driven by ``wire15266``). The other pins
near them are tied to constants. Each pair of gates, 0.2 um2 together, matches
the pin's ``ANTENNAGATEAREA`` of 0.20085 um2 in the kit's LEF. The ratio
passes 200 from Metal4 up, where the net reaches its driver. The kit's deck,
which sign-off's antenna check runs, and the router's antenna check (0 net
violations after the last round) pass them.

Density, the kit's deck as it stands, 2 threads, 6.5 minutes a revision, the
same for both::

    Activ      Density % = 36.23%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 21.20%  [Min = 15.00%]
    Metal1     Density % = 35.05%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 26.84%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 30.68%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 33.19%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 36.19%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 47.14%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

with 14 markers: M2.j, M3.j, M4.j and TM2.c (global minima), and M2Fil.h (5),
M3Fil.h (3) and M4Fil.h (2), windows of 800 x 800 um under 25% coverage, all
with their lower edge at y = 0, over the logic south of the SRAM wall. The
block's fill keeps 1 um from every wire (``flow/lib/gds.py``), which leaves
little room on the lower metals among the logic's wires; the flow's own fill
report put Metal2 at 27.4%, Metal3 at 31.1% and Metal4 at 34.2% after fill.
TopMetal2 carries the chip's grid and the block draws none.

Two fill trials on R31's base (``scripts/fill_trial.sh``, which patches a
copy of ``flow/lib/gds.py`` at run time and streams R31's final DEF again;
no stage and no sign-off reads the result) judged the density deck before the
flow's fill is changed:

.. list-table::
   :header-rows: 1

   * - fill on Metal2 to Metal4
     - Metal2
     - Metal3
     - Metal4
     - markers
   * - flow (1 um from wires; squares of 3.5 and 1.0 um)
     - 26.8%
     - 30.7%
     - 33.2%
     - 14
   * - 0.5 um from wires
     - 29.1%
     - 32.1%
     - 35.6%
     - 8 (M2.j, M3.j, TM2.c, M2Fil.h 5)
   * - 0.45 um from wires, and squares of 0.5 um at 0.6 um
     - 30.3%
     - 33.5%
     - 36.5%
     - 6 (M2.j, M3.j, TM2.c, M2Fil.h 3)
   * - 0.45 um from wires, and strips of 0.3 x 2.0 um at 0.6 um along the routing direction
     - 30.7%
     - 33.5%
     - 36.7%
     - 6 (M2.j, M3.j, TM2.c, M2Fil.h 3)

Metal4 then meets the kit's minimum and Metal3's windows pass, but Metal2 and
Metal3 stay under 35%, and three Metal2 windows over the logic under 25%: the
lower metals' free room among the logic's wires is too small for square fill.
In the second trial's windows of 800 um along the south edge, Metal2 is 15.1%
and 14.6% drawn and gains only 8.7% and 9.5% of fill (23.8% and 24.1% in
all), against 28.5% and 30.6% drawn in the windows above them that take in
the SRAM wall. The logic's Metal2 wires are spread over most of its tracks,
and a fill square there needs a free gap of 1.4 um both ways. Strips along
the routing direction (third trial), which fit between wires where squares do
not, added only 0.4 points on Metal2. Fill alone, at a clearance that the
extraction can still leave out, does not bring Metal2 and Metal3 to 35%; the
next block build has to give the lower metals more metal or a different
routing spread over the logic, and judge that on its extraction.
The kit's main DRC deck and the extraction were not run on the trial GDS files,
so neither the fill's own rules nor its coupling to the wires is judged there.

``make kit-deck-cases`` runs both decks on the kit's ``sg13g2_inv_1``: the
antenna reading passes there, and the density deck fails (9 markers), as each
must. A missing GDS, an unknown deck, a deck whose text no longer matches the
edits of the stricter reading, a klayout failure or a report without rules end
the script with exit 2.

Run
---

``make signoff`` ended with exit 0 after 220 min 6 s (3 h 40 min), 20 min
shorter than R30, most of it in the detailed route (2,232 s against 2,498 s)
and in the first routed-repair rounds; the results are the same. S22 ran beside
the revision's stages and S23 beside the revision's sign-off, at 4 jobs each,
and the two kit decks at 2 threads beside those. The clone's working tree was
clean after the run (``git status``): the power sources and the record were
left as committed.
