R30: clean make signoff of both revisions at one commit
=======================================================

R30 is ``make signoff THREADS=8 SIGNOFF_REVISION_ARGS=--record`` in a fresh
clone at 618d1d2, with ``build/`` a link to a folder that began empty. It built
every stage of the base and of the 125 MHz revision at that commit, ran the
sign-off command on both (S16 for the base, S17 for the revision) and the own
checks of both. The base's figures are held to ``runs/signoff.csv`` (S13); the
revision's were recorded anew, because its third round (useful skew, run record
"R30 revision") moves them.

Two earlier starts were stopped and are not part of R30: R29, the same command
at 9dbb420, stopped in the detailed route when the revision's third round was
ready, and a start at 90fde3c stopped after synthesis to add
``SIGNOFF_REVISION_ARGS`` and to remove the revision's pending row. R30 began
again from an empty folder.

Stage keys
----------

From 9dbb420 on, a stage's output depends only on its key file
(``build/<folder>/keys/<stage>.key``), which holds the settings that make gives
the stage, the hash of the key of the stage whose database it reads, and the
content hash of every script, settings file, constraint and RTL file that it
reads. ``flow/lib/stage_key.sh`` rewrites the key only when that text changes,
so a checkout laid anew, which renews every date, redoes nothing. The ECO
settings are split per round (``flow/avm_bank/eco_round1.tcl`` to
``eco_round3.tcl``, ``eco_revision1.tcl`` to ``eco_revision3.tcl``, with
``eco.tcl`` for what they share), so a change to one round redoes that round
and what follows it. CI's ``stage_keys`` step shows both on the first stages
(renewed dates: nothing redone; a line added to ``flow/lib/pdn.tcl``: only
``2_2_pdn``).

On R30's base folder, copied whole, with a fresh clone at fd5ab73 laid over it:

``make stage-status``: all 21 base stages ``current``. ``make finish
THREADS=4`` redid no stage; it wrote ``reports/final.png``, which ``make
signoff`` does not build and so was missing. Then one line was added to
``flow/avm_bank/eco_round3.tcl``::

    stage key changed: 5_5_eco
      now file: bcf1310e... flow/avm_bank/eco_round3.tcl
    stage key changed: 5_5_eco_extract
    stage key changed: 5_6_opens
    stage key changed: 6_finish
    ...
    build/avm_bank       5_5_eco            stale
    build/avm_bank       5_5_eco_extract    stale
    build/avm_bank       5_6_opens          stale
    build/avm_bank       6_finish           stale

and every other base stage stayed ``current`` (the revision's keys follow the
base's finish, so its stages are stale too).

``make finish THREADS=4`` then redid exactly those stages and the picture
(``5_5_eco: 825 s``, ``5_5_eco_extract: 41 s``, ``5_6_opens: 37 s``,
``6_finish: 341 s``, ``final_image: 4 s``, 20 min 50 s in all). The added line
repeated a setting, and the round's database came out bit-identical to R30's,
at 4 threads against R30's 8.

Stages
------

Stage times at 8 threads, base::

    1_synth: 44 s           3_repair: 231 s        5_2_eco: 931 s           5_4_opens_extract: 41 s
    2_1_floorplan: 15 s     4_cts: 282 s           5_2_eco_extract: 45 s    5_5_eco: 497 s
    2_2_pdn: 27 s           5_1_grt: 884 s         5_3_eco: 535 s           5_5_eco_extract: 40 s
    3_1_global_place: 24 s  5_route: 2498 s        5_3_eco_extract: 35 s    5_6_opens: 31 s
    3_2_scan: 4 s           5_route_extract: 39 s  5_4_opens: 33 s          6_finish: 328 s
    3_place: 115 s

Revision::

    5_2_eco: 969 s            5_5_eco: 562 s             5_7_eco: 610 s
    5_2_eco_extract: 41 s     5_5_eco_extract: 49 s      5_7_eco_extract: 38 s
    5_4_opens: 28 s           5_6_opens: 38 s            5_8_opens: 31 s
    5_4_opens_extract: 42 s   5_6_opens_extract: 52 s    6_finish: 320 s

Every database of the base up to the final one is bit-identical to R27's
(``5_route.odb``, ``5_2_eco.odb``, ``5_5_eco.odb``, ``6_final.odb`` and
``6_final.v`` compared); the SPEF files differ only in their date line, and
the GDS has the same size with 4,552 differing bytes in its first 2 MB, which
we take to be the structures' date records (not checked further).

Base rounds (each round's own report, then its extraction):

.. list-table::
   :header-rows: 1

   * - round
     - before (extracted)
     - after repair (estimate)
     - changed cells
     - nets routed again
   * - one
     - -0.421 ns
     - +0.108 ns
     - 374 (240 added, 34 port buffers)
     - 888
   * - two
     - -0.455 ns
     - +0.254 ns
     - 96 (34 added, 1 port buffer)
     - 201
   * - three (sizing)
     - -0.088 ns
     - +0.322 ns
     - 58 (none added)
     - 106
   * - final (extracted)
     - +0.205 ns, TNS 0, hold +0.052 ns
     -
     -
     -

Revision rounds at 8.0 ns:

.. list-table::
   :header-rows: 1

   * - round
     - before (extracted)
     - after repair (estimate)
     - changed cells
     - nets routed again
   * - one (672 path nets routed globally again, buffering)
     - -0.128 ns
     - +0.040 ns
     - 56 (30 added)
     - 738
   * - two (sizing)
     - -0.202 ns
     - +0.055 ns
     - 44 (1 added)
     - 82
   * - three (useful skew, then sizing)
     - -0.037 ns
     - +0.051 ns
     - 25 (21 leaf buffers, 1 added)
     - 46
   * - final (extracted)
     - +0.047 ns, TNS 0, hold +0.052 ns
     -
     -
     -

The third round resized the same 21 leaf buffers to the same sizes as the
trial on R28 (run record "R30 revision"), so the frozen table's list matched
(``clock_tree: frozen.except allows 21 changes``). Every open-net stage found
no open net.

Sign-off
--------

S16, the base (``signoff/avm_bank.toml``, 8 jobs)::

    PASS  drc          3 of 3 items passed, 2428 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS avm_bank: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable because the clone has no lock beside it (as in S01);
the lock check passed in the working tree (below). Setup +0.205382 ns, hold
+0.044471 ns, clock slew 109.42 ps, power 30.32 mW, cell area 1,175,225 um2,
die area 3,819,962 um2: every recorded figure equal to S13's, and ``record``
held them to ``runs/signoff.csv`` without a new recording. Own checks of the
base, all passed: reset structure (1,909 bits), floorplan (111 items,
utilization 52.0%), scan shift through all eight chains (768, 768, 769, 768,
769, 768, 769 and 95 flops), four-state, clock tree at both corners (clk
insertion 2.144 ns and skew 0.302 ns at slow), open nets (76,784 nets).

S17, the revision (``signoff/avm_bank_eco.toml``, 8 jobs, ``--record``)::

    PASS  frozen       7 of 7 items passed, 316 s
    PASS  drc          3 of 3 items passed, 2291 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS avm_bank_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Setup +0.046507 ns at 8.0 ns (func, slow: ``gen_lane[2].ctl_out_shift[0]`` to
``gen_lane[7].u_lane.a_q[5]``), hold +0.044961 ns (shift, fast, to
``scan_out[7]``) and +0.05172 ns in func at a macro data input, clock slew
118.15 ps at typ (``gen_lane[6].ctl_limit_low[14]``, limit 150 ps, S16 109.42
ps), port skew 0.245 ns, IR drop 0.128% VDD and 0.146% VSS, power 29.69 mW on
``test=workload96 +period_ns=8.0``, cell area 1,175,639 um2. Frozen against
the base: 32 cells added, 55 moved and 92 resized, 0.114% of cells added or
moved (limit 4%), the 21 listed clock buffers resized and nothing else in the
tree. The record was written anew, because the third round moved setup from
-0.037 ns to +0.047 ns and the changed-cell share from 0.109% to 0.114%; the
new rows replace S15's in ``runs/signoff.csv``.

Own checks of the revision, all passed: the frozen tree (1,033 clock nets,
1,031 clock cells, 21 resized buffers, ``PASS frozen clock tree``), the clock
tree at both corners (clk insertion 2.146 ns, skew 0.303 ns and port spread
0.175 ns at slow), and open nets (76,816 nets). ``make signoff`` ended with
exit 0 after 240 min 53 s.

Outline goal
------------

The lock's goal on ``die_area_um2`` (at most 3,820,000 um2) was copied in at
9dbb420. ``signoff run signoff/avm_bank.toml --only lock,bench,placement,goals``
on R27's final database, in the working tree::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    3 of 3 items passed, 39 s
    PASS  goals        4 of 4 items passed, 0 s

with ``die_area_um2`` 3,819,961.56 um2. A run with ``lock,goals`` alone failed
``goals`` because those checks measure no figure, and is not counted. S16 and
S17 passed ``goals`` with the same die area.

Area by stage
-------------

The floorplan is sized from the synthesized cells, 736,536 um2 by footprint
(``reports/floorplan_size.txt``), with the macros (1,162,257 um2) at 52.0% of
the core. The final database holds 1,175,225 um2 of standard cells, 59.6%
more, and the core is at 64.1% with the macros (32.2% in standard cells
alone). By kind of cell, from synthesis to the final database:

.. list-table::
   :header-rows: 1

   * - added by
     - um2
     - of the synthesized area
   * - repeaters (buffers and inverters from electrical, setup and routed repair)
     - 227,030
     - 30.8%
   * - scan flops in place of plain flops (floorplan stage)
     - 79,456
     - 10.8%
   * - tie cells
     - 64,491
     - 8.8%
   * - clock tree (buffers and gates)
     - 51,901
     - 7.0%
   * - hold buffers
     - 10,494
     - 1.4%
   * - sizing of logic and registers
     - 4,461
     - 0.6%
   * - antenna diodes
     - 855
     - 0.1%

By stage (``scripts/area_by_stage.tcl``): floorplan +79,456 um2, scan
stitching +73, placement +169,138 (8,375 repeaters from the electrical repair,
104,421 um2, and 8,886 ties), placement setup repair +81,593, clock tree stage
+80,395 (tree 51,901, hold 9,292, setup repair to the 0.33 ns margin 18,309),
global route +23,048, detailed route +169, rounds one to three +3,449, +816
and +552. The per-stage table is in the runs table.

The repeaters are far beyond the usual share. The block is 2.4 mm wide with
its macros along the north edge, and the lane readout paths (the
specification's "lane readout to operand register") and the source bus run
between all eight lanes' operand selects across it, so the electrical repair at
placement buffers long nets and fanouts, and the setup repair buffers the
cross-block paths (the worst revision path had 2.07 ns in repeaters, run record
"R30 revision"). The base also repairs setup to a 0.33 ns margin for the
revision (plan, Timing budgets). The ties are one cell per pin: 5,095
``sg13g2_tiehi`` on the reset pins of registers without reset, because the
kit's scan flop has one, about 2,900 on constant SRAM test and mask pins, and
about 900 logic constants (counted on R27's netlist).
Why the routed repair needs three rounds
----------------------------------------

Each round times the nets that it changes by a placement estimate and keeps
the input extraction on the others. R27's rounds read, by estimate and then on
their own extraction (slow corner, 8.333 ns): +0.108 and -0.455 ns, +0.254 and
-0.088 ns, +0.322 and +0.205 ns. The 20 worst endpoints of each round's output
database were timed again in four views: as the repair saw them, with the
changed nets estimated at the places that the repair gave them, with the same
estimate at the legalized places, and extracted. The gap splits as follows
(ns of WNS):

.. list-table::
   :header-rows: 1

   * - round
     - gap
     - stale estimates
     - legalization
     - estimate against extraction
   * - 1 (``5_2_eco``)
     - 0.563
     - 0.000
     - 0.423
     - 0.140
   * - 2 (``5_3_eco``)
     - 0.342
     - 0.032
     - 0.176
     - 0.134
   * - 3 (``5_5_eco``)
     - 0.117
     - -0.018
     - 0.056
     - 0.078

- Legalization. The setup repair strings ``sg13g2_buf_1`` in series and puts
  them at one spot, where each chain net reads 0.3 fF and each stage 93 ps.
  Legalization, with every unchanged cell locked, spreads them over the free
  sites nearby. Round one's worst path (``u_seq.phase[1]`` to
  ``u_apb.u_core.step_count[1]``) runs through 33 such buffers
  (``rebuffer25078`` to ``rebuffer25110``), placed between x = 1,837.9 and
  1,842.2 um on one row and spread over 31 x 38 um: those stages gain 651 ps
  from legalization and 119 ps from extraction (nets ``net24931`` to
  ``net24942``, 6 to 10 fF extracted against 0.3 fF in the repair). Round two's
  worst path (``u_inj_beta.b_din[15]``) has nine (``rebuffer25192`` to
  ``rebuffer25200``), 300 ps and 50 ps.
- Estimate against extraction. On long nets the estimate lacks via
  resistance: a fit of the extraction gives 0.44 ohm/um on Metal2 to Metal5 and
  20 ohm a via, where the estimate uses the wire term alone and the platform's
  2 ohm vias, and routed nets carry 0.076 vias/um. Extracted resistance is 2.8
  to 7 times the estimate on the long nets of the paths (``net9569``, buf_8,
  612 um routed: 3.0 ps estimated, 21.9 ps extracted to its load on the path).
  On short nets via, pin-access and coupling capacitance make 1.2 to 1.6 times
  the estimated capacitance.
- Layer assignment and detour. Round three's rerouted nets partly moved from
  Metal5 to Metal3 with more vias (``net17479``: 8 to 20 vias, 247 to 499 ohm;
  ``net9569``: 730 to 1,195 ohm). Layers alone differ little in this
  extraction (12% more capacitance per um on Metal5 than on Metal2, the same
  resistance); the vias that a reroute adds cost. Few path nets are routed more
  than 20% longer than their Steiner length (6 of 76, 10 of 159, 17 of 177),
  most of them short chain nets.
- Stale estimates. Round two kept placement estimates on three nets of round
  one's chain whose pins and wires had not changed (0.032 ns). Round three, a
  sizing round, replaced valid extractions with lower estimates on the nets of
  resized cells (``net23522``: 34.6 fF estimated, 49.6 fF in the input
  extraction); with the input extraction kept, its output reads +0.243 ns
  rather than +0.284 ns before extraction.

So round one repairs the detailed route's misses and loses most of its gain to
the spreading of its buffer chains; round two repairs what round one's
extraction shows and loses the same way on a smaller scale; round three, by
sizing alone, adds no chain and keeps 0.205 of its 0.322 ns. Not measured: hold
and the fast corner, the global-route guides, and the repair view of round
three, which did not reproduce in a single-thread rerun (68 cells resized and
+0.306 ns against the logged 60 and +0.322 ns). The analysis ran on R27's
databases, which R30 repeats bit for bit (above).
