Runs
====

S01 is a sign-off run of the function group at commit 6c874ff, from a fresh
clone: lock (no lock beside the clone, so not applicable), design, bench (11
runs), coverage and mutants. It ended SIGNOFF PARTIAL with mutants open at 25
of 30 caught (see ``signoff/pending``), and gave bench_step_channels 92,
bench_step_cycles 588, bench_drain_cycles 42, bench_step96_channels 96,
bench_step96_cycles 612 and bench_drain96_cycles 42. Runs of the same checks at
a510a88 in the working tree (lock, design and bench, then coverage and
mutants) gave the same figures and verdicts, with lock passing against the
locked limits.

S02 is the function group of sign-off (lock, design, bench, coverage,
mutants) at commit a9d01db, in the working tree: lock, design, bench and
coverage passed with bench_step_channels 92, bench_step_cycles 588,
bench_drain_cycles 42, bench_step96_channels 96, bench_step96_cycles 612 and
bench_drain96_cycles 42; mutants caught 26 of 30 (control 18 of 20), and the
check failed only because the pending row for mutants no longer had anything
to hold, which was removed at 2b0edf9.

S03 is the mutant check of sign-off at commit d28a300 in the working tree
(``--only mutants``, 3 jobs): 26 of 30 caught and control 19 of 20, where the
new probe sweep of the bench catches control mutant 109. Mutants 5, 9, 15 and
17 survive, and a port trace of every run showed no difference at the ports
for 5, 9 and 15.

S04 is the first whole sign-off run, on the routed database of run R21 at
commit 309b904; see the run record of R21 and S04.

S05 is ``--only structure,crossings`` on the R21 database at commit cb6a5f7,
with the [[allow]] entry for the unread low address bits and the [[crossing]]
entries: both checks passed every item and failed only on their pending rows,
which were then removed. The reports of S04 were read again for the causes of
its misses; see the record "S04 read again".

S06 is ``make signoff FINISH_INPUT=build/avm_bank/5_route.odb
SIGNOFF_ARGS=--record`` in the clean clone of run R22 at commit 62d2c1d: the
whole sign-off run with 8 jobs (74 minutes) and then the own checks. It ended
SIGNOFF FAIL with 23 checks passed; ir (0.09% VDD, 0.13% VSS), drc (0
markers), clocks and record failed only on pending rows that had nothing left
to hold, and slack and electrical stayed open. The own checks (reset
structure, floorplan, scan shift through all eight chains, four-state,
clock tree) all passed. See the run record of R22.

S07 is the function group of sign-off (lock, design, bench, coverage,
mutants) in the working tree with the APB read-target assertion, before commit
66a7fe1, with 3 jobs: every check passed, with the same figures as S02 and the
same survivors (5, 9, 15, 17 and control 92).

S08 is ``make signoff`` on the routed database of run R23 without the routed
repair, recorded; see the run record of R23.

S09 is ``make signoff`` on the routed database of run R24 without the routed
repair, in a copy of the clone; see the run record of R24.

S10 is ``make signoff`` on run R24 with the routed repair, recorded; see the
run record of R24.

S11 is ``make signoff`` on run R26 (R24 with a second routed-repair round),
recorded; see the run record of R26.

S12 and S13 are ``make signoff`` on run R27, a fresh ``make`` of the committed
flow, after two and after three routed-repair rounds, both recorded; S13 is the
first SIGNOFF PASS of the base. See the run record of R27.

S14 and S15 are ``make signoff-revision`` on run R28, the 125 MHz revision of
R27, before and after the revision's workload period was corrected, both
recorded; see the run record of R28.

S16 and S17 are the two sign-off runs of ``make signoff`` in run R30, a clean
build of both revisions at commit 618d1d2 from an empty build folder: S16 on
the base (held to S13's recorded figures), S17 on the 125 MHz revision with its
third, useful-skew round (recorded anew); see the run records of R30 and of
the R30 revision.

S18 and S19 are ``signoff run --release`` on the base and on the revision, on
R30's folders at 618d1d2 (4 jobs each), run before the release commit was built
again, to see what a release run adds.

S20 and S21 are the two sign-off runs of ``make signoff`` in run R31, a clean
build of both revisions at commit ae98687 (release 1.0) from an empty build
folder, both held to the recorded figures; S22 and S23 are ``signoff run
--release`` on R31's databases of the base and of the revision. See the run
record of R31.

S24 and S25 are sign-off runs on the base of run R32 (built after release 1.0
from the clock tree on, in a copy of R31's folder), before and after its
detour stage; S26 is sign-off on R32's revision. See the run record of R32.

S27 is sign-off on a trial database of the revision's new third round on R32,
in a scratch clone with no lock beside it. R33 is ``make signoff`` at commit
95c0637 (release 1.1) from an empty build folder; S28 (base) and S29
(revision, recorded) are its sign-off runs, and S30 and S31 are ``signoff run
--release`` on its databases. See the run record of R33.

S32 is the function group of sign-off on the ten-lane RTL at f25f7aa. R34 is
``make signoff`` at f25f7aa, which stopped in global route; T31 and T32 are
trials at global route that followed it, R35 the run at T32's floorplan, and
T33 and T34 trials of the global route stage's repair; R36 is ``make
signoff`` at b396194 on R35's stages through the clock tree, and R37 at 9dcc4d8 on R36's stages through the first routed round.
See the run record of R34 to R37.

S34 is the function group of sign-off on the trapezoidal DC link at cbd7f01.
R38 is the base at that commit through global route, T35 a trial on its
clock-tree database, and R39 the base at dc3745b and its routed rounds at
cbb5504 and d7ad087, with the 125 MHz revision on it; S35 is the base's
sign-off and S36 the revision's, S37 the function group again at ce0a2f0;
C25 and C26 are CI at dc3745b and 14f7b7a. S38 and S39 are ``signoff run
--release`` on R39's base and revision at 237a4aa, in the checkout where every
stage of both revisions was current with that commit's keys (``make
stage-status``). See the run record of R38 to R39.

R40 is release 1.2: the steps of ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` at 237a4aa in a fresh clone from an empty build
folder, side by side where they do not depend on each other; S40 and S41 are
its release runs on the base and on the revision, and C28 is CI at fa33a37.
See the run record of R40.

The target ``make antenna-strict``, whose results the run record of R31 gives,
was removed later. It ran the kit's antenna deck with the diffusion credit
edited out. That is not a rule of the process, so its markers do not judge the
block. Sign-off's own antenna check passed on both revisions in S20 and S21.

One row per run that decided something. Slack is at the slow corner
(slow_1p08V_125C, 5% derates, 0.25 ns setup uncertainty, ideal clocks before
the tree), hold at the fast corner. Overflow and DRC are empty until global
and detailed routing run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R01
     - a510a88
     - synthesis
     -
     -
     -
     -
     -
     - 628,441
     - r01_trial_synthesis.rst
   * - R02
     - a510a88
     - detailed placement
     - -11.212
     - -11,951.5
     - -0.458
     -
     -
     - 628,441 before repair
     - r02_first_placement.rst
   * - R03
     - a3a639b
     - detailed placement
     - -6.744
     - -6,342.4
     - -0.481
     -
     -
     - 628,441 before repair
     - r02_first_placement.rst
   * - R04
     - 07d2026
     - setup repair, stopped
     - -13.409
     - -6,825.4
     -
     -
     -
     -
     - r04_readout_in_accumulate.rst
   * - R05
     - 6c874ff
     - setup repair, detailed placement
     - -3.536
     - -1,591.2
     - -0.481
     -
     -
     - 872,197 after repair
     - r05_setup_repair_at_placement.rst
   * - R06
     - 4a5cda3
     - separate setup-repair stage after detailed placement
     - -3.657
     - -1,662.7
     - -0.481
     -
     -
     -
     - r05_setup_repair_at_placement.rst
   * - R07
     - e521c2c
     - setup repair, rebuffer chains stripped, repair again (rejected)
     - -4.298
     - -972.5
     - -0.481
     -
     -
     -
     - r05_setup_repair_at_placement.rst
   * - R13
     - 3075c8d
     - detailed placement, three mapping scripts
     - -6.782 (best)
     - -5,694 (best)
     -
     -
     -
     - 41,790 to 47,844 logic cells
     - r08_lane_controls_and_repair.rst
   * - R08
     - ef45ad5
     - setup repair, detailed placement
     - -1.944
     - -574.4
     - -0.462
     -
     -
     -
     - r08_lane_controls_and_repair.rst
   * - R09
     - e5af820
     - setup repair with rebuffer chains stripped
     - -1.503
     - -278.2
     - -0.432
     -
     -
     -
     - r08_lane_controls_and_repair.rst
   * - R10
     - e5af820 with &nf -F 1 -p
     - setup repair, mapping with one area-flow round
     - -1.441
     - -186.0
     - -0.448
     -
     -
     -
     - r08_lane_controls_and_repair.rst
   * - R11
     - e5af820 with the platform's speed script
     - setup repair
     - -1.686
     - -718.2
     - -0.425
     -
     -
     -
     - r08_lane_controls_and_repair.rst
   * - R12
     - 1455268 (repair), R09 netlist
     - setup repair, repeaters after the strip
     - -1.281
     - -207.0
     - -0.432
     -
     -
     -
     - r08_lane_controls_and_repair.rst
   * - R14
     - f4d4a02
     - clock tree with setup and hold repair; global route trial
     - -1.134 (propagated clocks)
     - -143.4
     - +0.047
     - 46,214 (trial, walls of grid vias)
     -
     - 656,566 at synthesis
     - r14_first_clock_tree_and_global_route.rst
   * - R15
     - d0cc4f9
     - clock tree with setup and hold repair, grid vias capped; global route stopped with overflow
     - -1.134 (propagated clocks)
     - -143.4
     - +0.047
     - 565 after 68 iterations
     -
     - 656,566 at synthesis
     - r14_first_clock_tree_and_global_route.rst
   * - R16
     - b3d86ef, R15 netlist
     - setup repair, every macro register beside its pin
     - -1.718
     - -246.9
     - -0.598
     -
     -
     - 656,566 at synthesis
     - r16_channel_registers_and_carry_cells.rst
   * - R16P
     - b3d86ef and a trial lane, not committed
     - setup repair (4 threads), dropped
     - -1.887
     - -665.4
     - -0.603
     -
     -
     - 682,702 at synthesis
     - r16_channel_registers_and_carry_cells.rst
   * - R17
     - d9df0e9 floorplan, R15 netlist
     - setup repair, read registers stacked at the channel mouths
     - -1.717
     - -193.2
     - -0.453
     -
     -
     - 656,566 at synthesis
     - r16_channel_registers_and_carry_cells.rst
   * - R18
     - d9df0e9
     - setup repair (4 threads), carry networks of library cells
     - -0.310
     - -3.2
     - -0.495
     -
     -
     - 741,460 at synthesis
     - r16_channel_registers_and_carry_cells.rst
   * - R19
     - d9df0e9, 293dd30 (global route)
     - clock tree with setup and hold repair; global route with no overflow, estimate before repair
     - -0.691 (tree), -2.088 (global route)
     - -14.9 (tree)
     - +0.050 (tree)
     - 0 after 21 iterations
     -
     - 741,460 at synthesis
     - r19_tree_and_global_route.rst
   * - R20
     - e886381 and a trial floorplan, not committed
     - input registers under the channel mouths, macro clock buffers beside the pins; stopped at global route
     - -1.117 (tree)
     - -27.4 (tree)
     - +0.050 (tree)
     -
     -
     - 741,460 at synthesis
     - r19_tree_and_global_route.rst
   * - C01
     - 4a5cda3
     - CI from a fresh clone, through detailed placement
     - -6.744 (before repair)
     -
     -
     -
     -
     -
     - 14 passed, 0 failed, about 13 minutes
   * - C02
     - 88a0589
     - CI from a fresh clone with an empty HOME
     - -6.744 (before repair)
     -
     -
     -
     -
     -
     - 14 passed, 0 failed, about 13 minutes
   * - C03
     - 4f5667f
     - CI from a fresh clone with an empty HOME, with scan and four-state checks
     - -11.388 (before repair)
     -
     -
     -
     -
     -
     - 19 passed, 0 failed, about 14 minutes
   * - C04
     - e886381
     - CI from a fresh clone with an empty HOME, with the carry cells and the channel read registers
     - -9.277 (before repair)
     -
     -
     -
     -
     -
     - 19 passed, 0 failed, about 17 minutes
   * - R21
     - 309b904
     - final database and GDS
     - -2.388
     - -81.9
     - -0.063
     - 0
     - 0 (router)
     -
     - r21_routed_base.rst
   * - C05
     - 3207f36
     - CI from a fresh clone: early sign-off failed on the shift crossings
     -
     -
     -
     -
     -
     -
     - 18 passed, 1 failed
   * - C06
     - 62d2c1d
     - CI from a fresh clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - 19 passed, 0 failed, 17 minutes
   * - R23
     - 65f5607 to 287638e
     - detailed route from a clean checkout (APB grant register, port buffers at global route, no Metal4 reserve)
     - -0.775 (extracted, with the read-target exception)
     - -18.4
     - -0.236
     - 0
     - 0 (router)
     -
     - r23_apb_grant_register.rst
   * - S08
     - a2198df
     - whole sign-off on R23 (make signoff, recorded)
     - -0.775
     - -18.35
     - -0.236
     -
     - 0
     - 1,203,559
     - r23_apb_grant_register.rst
   * - R24
     - afe46c0, floorplan and grid of 83b98f4
     - detailed route from a clean checkout (port B registers without the grant, wall flush west)
     - -0.257 (extracted)
     - -0.3
     - -0.001
     - 0
     - 0 (router)
     -
     - r24_port_b_registers.rst
   * - R25
     - a097dc0
     - global route (edge limit from placement, reverted)
     - -0.567 (estimate)
     - -9.4
     - +0.051
     - 0
     -
     -
     - r24_port_b_registers.rst
   * - S09
     - afe46c0 with 83b98f4
     - whole sign-off on R24 without the routed repair (make signoff, recorded in the clone)
     - -0.257 func; -3.767 shift (rst_n bound)
     - -0.29 func
     - met
     -
     - 0
     - 1,176,400
     - r24_port_b_registers.rst
   * - S10
     - afe46c0 with 83b98f4 and 6d2ae5d
     - whole sign-off on R24 with the routed repair (make signoff, recorded)
     - -0.175
     - -0.43
     - +0.005
     -
     - 0
     - 1,196,900
     - r24_port_b_registers.rst
   * - R26
     - 0eaaf40 on R24's databases
     - second routed-repair round, final database
     - -0.138
     - -0.138
     - +0.052
     -
     - 0 (router); trunk net open
     - 1,197,600
     - r26_second_round.rst
   * - S11
     - 0eaaf40 on R24's databases
     - whole sign-off on R26 (make signoff, recorded)
     - -0.138
     - -0.14
     - +0.026
     -
     - 2 (M4.d on the open trunk net)
     - 1,197,600
     - r26_second_round.rst
   * - C09
     - 6d2ae5d
     - CI from a fresh clone with an empty HOME, after the floorplan, grid and repair changes
     -
     -
     -
     -
     -
     -
     - 19 passed, 0 failed, 13 minutes
   * - R27
     - 99a9412
     - fresh make to detailed route; slack at global route after repair (extracted before routed repair: -0.421, -1.472, -0.013)
     - -0.082
     - -0.085
     - +0.034
     - 0
     - 0
     -
     - r26_second_round.rst
   * - R27
     - c3f92bd
     - two routed-repair rounds, open-net stage, final database (flow's own extraction)
     - -0.088
     - -0.088
     - +0.052
     -
     - 0 (router)
     - 1,174,670
     - r27_fresh_build.rst
   * - S12
     - c3f92bd
     - whole sign-off on R27 after two rounds (make signoff, recorded): only slack open, the rest failed on pending rows with nothing to hold
     - -0.088
     - -0.09
     - +0.047
     -
     - 0
     - 1,174,670
     - r27_fresh_build.rst
   * - R27
     - 9dcd822
     - third routed-repair round (sizing alone), second open-net stage, final database (flow's own extraction)
     - +0.205
     - 0
     - +0.052
     -
     - 0 (router)
     - 1,175,220
     - r27_fresh_build.rst
   * - S13
     - 9dcd822
     - whole sign-off on R27 after three rounds (make signoff, recorded): SIGNOFF PASS, 29 passed
     - +0.205
     - 0
     - +0.044
     -
     - 0
     - 1,175,220
     - r27_fresh_build.rst
   * - C12
     - 1713ba4
     - CI from a fresh clone with an empty HOME, at the session's last flow change
     -
     -
     -
     -
     -
     -
     - 19 passed, 0 failed, 11 minutes
   * - C11
     - 92a6d5e
     - CI from a fresh clone with an empty HOME, after S11
     -
     -
     -
     -
     -
     -
     - 19 passed, 0 failed, 11 minutes
   * - R28
     - 07a9426
     - 125 MHz revision on R27's final database: two rounds, open-net stages, final database (flow's own extraction at 8.0 ns)
     - -0.037
     - -0.147
     - +0.052
     -
     - 0 (router)
     - 1,176,320
     - r28_revision.rst
   * - S14
     - 07a9426
     - sign-off of the revision on R28 (make signoff-revision, recorded): slack open, power and IR on the base's workload period
     - -0.037
     - -0.15
     - +0.045
     -
     - 0
     - 1,176,320
     - r28_revision.rst
   * - S15
     - 17be848
     - sign-off of the revision on R28 with its workload at 8.0 ns (make signoff-revision, recorded): SIGNOFF OPEN, 29 passed, slack open
     - -0.037
     - -0.15
     - +0.045
     -
     - 0
     - 1,176,320
     - r28_revision.rst
   * - C14
     - b51d1db
     - CI from a fresh clone with an empty HOME, at the session's last change
     -
     -
     -
     -
     -
     -
     - 19 passed, 0 failed, 12 minutes
   * - T30
     - 90fde3c less the slew bound
     - trial of the revision's useful-skew round on R28's final database (4 threads, own extraction at 8.0 ns)
     - +0.047
     - 0
     - +0.052
     -
     - 0 (router)
     -
     - r30_revision_useful_skew.rst
   * - R29
     - 9dbb420
     - make signoff from an empty folder, stopped in the detailed route for the revision's third round
     -
     -
     -
     -
     -
     -
     - r30_clean_signoff.rst
   * - R30
     - 618d1d2
     - make signoff from an empty folder: base final database (flow's own extraction), bit-identical to R27's
     - +0.205
     - 0
     - +0.052
     - 0
     - 0 (router)
     - 1,175,225
     - r30_clean_signoff.rst
   * - S16
     - 618d1d2
     - sign-off of the base in R30 (held to S13's figures): SIGNOFF PASS, 29 passed; all own checks passed
     - +0.205
     - 0
     - +0.044
     -
     - 0
     - 1,175,225
     - r30_clean_signoff.rst
   * - R30
     - 618d1d2
     - 125 MHz revision in R30: three rounds, the third by useful skew (21 leaf buffers resized), final database at 8.0 ns (flow's own extraction)
     - +0.047
     - 0
     - +0.052
     -
     - 0 (router)
     - 1,175,639
     - r30_revision_useful_skew.rst, r30_clean_signoff.rst
   * - S17
     - 618d1d2
     - sign-off of the revision in R30 (recorded anew): SIGNOFF PASS, 29 passed; 0.114% of cells changed; all own checks passed
     - +0.047
     - 0
     - +0.045
     -
     - 0
     - 1,175,639
     - r30_clean_signoff.rst
   * - C16
     - f73d8b4
     - CI from a fresh clone with an empty HOME, after R30's records
     -
     -
     -
     -
     -
     -
     - 20 passed, 0 failed, 11 minutes
   * - S18
     - 618d1d2 (R30's folders)
     - release sign-off of the base: SIGNOFF PASS, 30 passed, lock compared
     - +0.205
     - 0
     - +0.044
     -
     - 0
     - 1,175,225
     - r31_release.rst
   * - S19
     - 618d1d2 (R30's folders)
     - release sign-off of the revision: SIGNOFF PASS, 31 passed, lock compared
     - +0.047
     - 0
     - +0.045
     -
     - 0
     - 1,175,639
     - r31_release.rst
   * - R31
     - ae98687
     - make signoff from an empty folder (release 1.0): base final database, bit-identical to R30's
     - +0.205
     - 0
     - +0.052
     - 0
     - 0 (router)
     - 1,175,225
     - r31_release.rst
   * - S20
     - ae98687
     - sign-off of the base in R31: SIGNOFF PASS, 30 passed; all own checks passed
     - +0.205
     - 0
     - +0.044
     -
     - 0
     - 1,175,225
     - r31_release.rst
   * - R31
     - ae98687
     - 125 MHz revision in R31, bit-identical to R30's
     - +0.047
     - 0
     - +0.052
     -
     - 0 (router)
     - 1,175,639
     - r31_release.rst
   * - S21
     - ae98687
     - sign-off of the revision in R31: SIGNOFF PASS, 31 passed; all own checks passed
     - +0.047
     - 0
     - +0.045
     -
     - 0
     - 1,175,639
     - r31_release.rst
   * - S22
     - ae98687
     - release sign-off of the base on R31: SIGNOFF PASS, 30 passed
     - +0.205
     - 0
     - +0.044
     -
     - 0
     - 1,175,225
     - r31_release.rst
   * - S23
     - ae98687
     - release sign-off of the revision on R31: SIGNOFF PASS, 31 passed
     - +0.047
     - 0
     - +0.045
     -
     - 0
     - 1,175,639
     - r31_release.rst
   * - S24
     - dcada62
     - sign-off of R32's base before the detour stage: SIGNOFF FAIL, 28 passed; electrical (three SRAM data inputs over the slew limit, worst 0.718 ns of 0.595) and record (setup moved from the recorded +0.205 ns)
     - +0.014
     - 0
     - +0.013
     -
     - 0
     - 1,176,172
     - r32_clock_pin_fill_views.rst
   * - R32
     - dcada62 to ea2140c
     - base from the clock tree on, in a copy of R31's folder: buffer at the pclk pin, detour repeaters, fill to the kit's filler rules, early output arcs
     - +0.014
     - 0
     - +0.050
     - 0
     - 0 (router)
     - 1,176,243
     - r32_clock_pin_fill_views.rst
   * - S25
     - ea2140c
     - sign-off of R32's base, recorded: SIGNOFF PASS, 29 passed; own checks, round equivalence (7 pairs), density and hand-off views passed
     - +0.014
     - 0
     - +0.013
     -
     - 0
     - 1,176,243
     - r32_clock_pin_fill_views.rst
   * - R32
     - ea2140c
     - 125 MHz revision on R32's base, three rounds and the detour stage
     - -0.138
     - -0.290
     - +0.052
     -
     - 0 (router)
     -
     - r32_clock_pin_fill_views.rst
   * - S26
     - ea2140c
     - sign-off of R32's revision: SIGNOFF FAIL, 28 passed; slack (-0.138 ns at 8.0 ns), frozen (the except list names R31's resized leaves) and record failed; own checks and round equivalence (8 pairs) passed
     - -0.138
     - -0.290
     - +0.013
     -
     - 0
     - 1,177,977
     - r32_clock_pin_fill_views.rst
   * - S27
     - 95c0637
     - sign-off of a trial of the revision's new third round on R32 (scratch clone, no lock): SIGNOFF FAIL, 29 passed; only record failed (eco_changed_pct 0.232% against release 1.0's 0.114%)
     - +0.039
     - 0
     - +0.013
     -
     - 0
     - 1,178,155
     - r33_release_1_1.rst
   * - R33
     - 95c0637
     - release 1.1: make signoff from an empty build folder, both revisions, sign-off, own checks, views and density; base bit-identical to R32's
     - +0.014
     - 0
     - +0.050
     - 0
     - 0 (router)
     - 1,176,243
     - r33_release_1_1.rst
   * - S28
     - 95c0637
     - sign-off of R33's base in make signoff: SIGNOFF PASS, 30 passed
     - +0.014
     - 0
     - +0.013
     -
     - 0
     - 1,176,243
     - r33_release_1_1.rst
   * - R33
     - 95c0637
     - 125 MHz revision in R33: third round with buffer chains taken out, useful skew and a weak driver's repeater moved
     - +0.039
     - 0
     - +0.051
     -
     - 0 (router)
     - 1,178,155
     - r33_release_1_1.rst
   * - S29
     - 95c0637
     - sign-off of R33's revision in make signoff, recorded: SIGNOFF PASS, 30 passed; record not applicable (21 figures written to runs/signoff.csv); own checks and round equivalence (8 pairs) passed
     - +0.039
     - 0
     - +0.013
     -
     - 0
     - 1,178,155
     - r33_release_1_1.rst
   * - S30
     - 95c0637
     - signoff run --release on R33's base: SIGNOFF PASS, 30 passed
     - +0.014
     - 0
     - +0.013
     -
     - 0
     - 1,176,243
     - r33_release_1_1.rst
   * - S31
     - 95c0637
     - signoff run --release on R33's revision: SIGNOFF PASS, 31 passed
     - +0.039
     - 0
     - +0.013
     -
     - 0
     - 1,178,155
     - r33_release_1_1.rst
   * - S32
     - f25f7aa
     - sign-off function group (lock, design, bench, coverage, mutants) of the ten-lane RTL: 5 passed; bench 16 of 16, 92 channels in 587 cycles, drain 41, 96 in 611; lines 98.8%, branches 98.2%; mutants 26 of 30, control 17 of 20
     -
     -
     -
     -
     -
     -
     - r34_r35_ten_lanes.rst
   * - R34
     - f25f7aa
     - make signoff from an empty folder, ten lanes: stopped in global route (GRT-0116) after 100 extra iterations; clock tree stage setup -1.246 ns
     - -1.246
     - -5.223
     - +0.039
     - 1,582
     -
     -
     - r34_r35_ten_lanes.rst
   * - T31
     - f25f7aa
     - global route of R34's clock-tree database with less held back on Metal2, Metal3 and Metal5 (40 iterations)
     -
     -
     -
     - 1,059
     -
     -
     - r34_r35_ten_lanes.rst
   * - T32
     - 168dd77
     - wall to the east edge, east channels widened, 4 threads, through global route
     - -0.399 (tree)
     - -0.399 (tree)
     - +0.022 (tree)
     - 0
     -
     -
     - r34_r35_ten_lanes.rst
   * - R35
     - 168dd77
     - make signoff from an empty folder: global route with no overflow, then stopped by hand in the detailed route
     - -0.817
     - -20.671
     - +0.054
     - 0
     -
     -
     - r34_r35_ten_lanes.rst
   * - T33
     - 168dd77
     - global route stage with the repair's buffer chains taken out: segmentation fault in remove_buffers
     -
     -
     -
     -
     -
     -
     - r34_r35_ten_lanes.rst
   * - T34
     - 168dd77
     - global route stage with setup repair by sizing only (4 threads)
     - -0.246
     - -2.097
     - +0.037
     - 0
     -
     -
     - r34_r35_ten_lanes.rst
   * - R36
     - b396194
     - make signoff on R35's stages through the clock tree: detailed route clean, base round one -0.506 ns before and -2.198 ns after (extracted), stopped by hand in round two
     - -2.198
     - -94.3
     - +0.049
     - 0
     - 0
     -
     - r34_r35_ten_lanes.rst
   * - R37
     - 9dcc4d8
     - make signoff on R36's stages through round one: round two took out 42 chain buffers (-2.198 to -0.171 ns) and read -0.078 ns extracted; round three estimated -0.061 ns (gen_lane[8].ctl_subtract_low)
     - -0.078
     - -0.9
     - +0.051
     - 0
     - 0
     -
     - r34_r35_ten_lanes.rst
   * - S33
     - 9dcc4d8
     - sign-off of R37's base, unfinished when recorded: 25 checks passed, slack failed (setup -0.103 ns, 49 endpoints, TNS -2.218 ns), clocks failed (one clock pin at 159.85 ps at typ); DRC and record not ended
     - -0.103
     - -2.218
     -
     -
     -
     -
     - r34_r35_ten_lanes.rst
   * - S34
     - cbd7f01
     - function group of sign-off (lock, design, bench, coverage, mutants), 4 jobs, working tree: bench 16 of 16, 98.812% lines, 98.258% branches, mutants 26 of 30 and control 18 of 20
     -
     -
     -
     -
     -
     -
     - r38_dc_link.rst
   * - R38
     - cbd7f01
     - base with the trapezoidal DC link and the 52% outline through global route: 172 overflows at u_inj_beta, whose pins straddle a global-route cell boundary
     - -0.192 (tree)
     - -0.509 (tree)
     - +0.045 (tree)
     - 172
     -
     -
     - r38_dc_link.rst
   * - T35
     - cbd7f01
     - R38's clock-tree database with u_inj_beta 2.88 um west, global route only
     -
     -
     -
     - 0
     -
     -
     - r38_dc_link.rst
   * - R39
     - dc3745b
     - base with macro pins off the cell boundaries: global route stage
     - -0.155
     - -0.628
     - +0.004
     - 0
     -
     -
     - r38_dc_link.rst
   * - R39
     - cbb5504
     - base round two: chain removal, repair, incremental route stopped by DRT-0206 on clk_trunk_4_net; then the whole block routed again, -1.740 ns extracted (45 sg13g2_buf_1 strung by its repair)
     - -1.740
     - -32.2
     - +0.042
     - 0
     - 0
     -
     - r38_dc_link.rst
   * - R39
     - d7ad087
     - base round three with chain removal (70 out, 33 back), sizing, incremental route; final database (flow's extraction)
     - +0.140
     - 0.0
     - +0.050
     - 0
     - 0
     - 1,352,790
     - r38_dc_link.rst
   * - S35
     - d7ad087
     - sign-off of R39's base with the own checks: SIGNOFF PASS, 29 passed; setup +0.140 ns at slow, hold +0.050 ns at fast; every own check passed
     - +0.140
     - 0.0
     - +0.050
     -
     - 0
     - 1,352,790
     - r38_dc_link.rst
   * - S36
     - d7ad087
     - sign-off of R39's 125 MHz revision: SIGNOFF PASS, 30 passed; goals 8 of 8, 0.13975% of cells added or moved; frozen tree, clock tree and open nets passed
     - +0.002
     - 0.0
     - +0.050
     -
     - 0
     - 1,353,800
     - r38_dc_link.rst
   * - R39
     - d7ad087
     - 125 MHz revision on R39's base, three rounds (chains, useful skew on 9 leaves, sizing); final database at 8.0 ns (flow's extraction)
     - +0.002
     - 0.0
     - +0.050
     - 0
     - 0
     -
     - r38_dc_link.rst
   * - C27
     - b4a65c3
     - CI from a fresh clone with an empty HOME, with the integration notes and records of R39
     -
     -
     -
     -
     -
     -
     - 21 passed, 0 failed, 13 minutes
   * - S37
     - ce0a2f0
     - function group of sign-off (lock, design, bench, coverage, mutants) after the testbench's shared setup task: bench 16 of 16, coverage and mutants passed, survivors 5, 15, 17, 32, 90 and 93
     -
     -
     -
     -
     -
     -
     - r38_dc_link.rst
   * - S38
     - 237a4aa
     - signoff run --release on R39's base (4 jobs, its own --out), every stage current with 237a4aa's keys: SIGNOFF PASS, 30 passed, record 22 of 22, 1,643 s; the kit's extra DRC rules are left out at a release of over 10,000 cells
     - +0.140
     - 0.0
     - +0.050
     -
     - 0
     - 1,352,790
     - r38_dc_link.rst
   * - S39
     - 237a4aa
     - signoff run --release on R39's 125 MHz revision (4 jobs, its own --out): SIGNOFF PASS, 31 passed, goals 8 of 8, frozen 7 of 7, record 23 of 23, 1,798 s
     - +0.002
     - 0.0
     - +0.050
     -
     - 0
     - 1,353,800
     - r38_dc_link.rst
   * - R40
     - 237a4aa
     - release 1.2: both revisions from an empty build folder in a fresh clone (base to GDS 173 minutes, revision 50); final databases, netlists, DEF and hand-off views equal R39's byte for byte
     - +0.140
     - 0.0
     - +0.050
     - 0
     - 0
     - 1,352,790
     - r40_release_1_2.rst
   * - S40
     - 237a4aa
     - make signoff SIGNOFF_REVISION=0 SIGNOFF_ARGS=--release in R40: SIGNOFF PASS, 30 passed, record 22 of 22, 1,260 s; every own check passed
     - +0.140
     - 0.0
     - +0.050
     -
     - 0
     - 1,352,790
     - r40_release_1_2.rst
   * - S41
     - 237a4aa
     - make signoff-revision SIGNOFF_ARGS=--release in R40: SIGNOFF PASS, 31 passed, goals 8 of 8, frozen 7 of 7, record 23 of 23, 1,307 s; frozen tree, clock tree, open nets and 15 round equivalences passed
     - +0.002
     - 0.0
     - +0.050
     -
     - 0
     - 1,353,800
     - r40_release_1_2.rst
   * - C28
     - fa33a37
     - CI from a fresh clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - 21 passed, 0 failed, 16 minutes
   * - C26
     - 14f7b7a
     - CI from a fresh clone with an empty HOME, with R39's sign-off records
     -
     -
     -
     -
     -
     -
     - 21 passed, 0 failed, 13 minutes
   * - C25
     - dc3745b
     - CI from a fresh clone with an empty HOME, trapezoidal DC link and the pin-boundary floorplan check
     -
     -
     -
     -
     -
     -
     - 21 passed, 0 failed, 9 minutes
   * - C24
     - e506629
     - CI from a fresh clone with an empty HOME, with the widened east channels and the outline check
     -
     -
     -
     -
     -
     -
     - 21 passed, 0 failed, 10 minutes
   * - C23
     - 7506cdd
     - CI from a fresh clone with an empty HOME, ten-lane RTL
     -
     -
     -
     -
     -
     -
     - 21 passed, 0 failed, 12 minutes
   * - C22
     - 4c3d58e
     - CI from a fresh clone with an empty HOME, with release 1.1's records and documents
     -
     -
     -
     -
     -
     -
     - 21 passed, 0 failed, 9 minutes
   * - C21
     - 95c0637
     - CI from a fresh clone with an empty HOME, at the release 1.1 commit
     -
     -
     -
     -
     -
     -
     - 21 passed, 0 failed, 10 minutes
   * - C20
     - ea2140c
     - CI from a fresh clone with an empty HOME, with the clock-pin, detour, fill, view and round-equivalence changes
     -
     -
     -
     -
     -
     -
     - 21 passed, 0 failed, 10 minutes
   * - C17
     - 423c53e
     - CI from a fresh clone with an empty HOME, after the release records, with the kit-deck cases
     -
     -
     -
     -
     -
     -
     - 21 passed, 0 failed, 11 minutes
   * - C18
     - 18ef906
     - CI from a fresh clone with an empty HOME, after the fill trials' records
     -
     -
     -
     -
     -
     -
     - 21 passed, 0 failed, 12 minutes
   * - C19
     - 2996cc6
     - CI from a fresh clone with an empty HOME, after the third fill trial
     -
     -
     -
     -
     -
     -
     - 21 passed, 0 failed, 19 minutes
   * - C15
     - fd5ab73
     - CI from a fresh clone with an empty HOME, with the stage-key step
     -
     -
     -
     -
     -
     -
     - 20 passed, 0 failed, 12 minutes
   * - C13
     - 9dcd822
     - CI from a fresh clone with an empty HOME, after S13
     -
     -
     -
     -
     -
     -
     - 19 passed, 0 failed, 12 minutes
   * - C10
     - 47fbb9d
     - CI from a fresh clone with an empty HOME, after S10
     -
     -
     -
     -
     -
     -
     - 19 passed, 0 failed, 10 minutes
   * - C08
     - 6de07dc
     - CI from a fresh clone with an empty HOME, after S08 and the floorplan check fix
     -
     -
     -
     -
     -
     -
     - 19 passed, 0 failed, 10 minutes
   * - C07
     - 60fb5e8
     - CI from a fresh clone with an empty HOME, after the APB grant register
     -
     -
     -
     -
     -
     -
     - 19 passed, 0 failed, 10 minutes
   * - R22
     - 88b5de2 to 3207f36
     - final database and GDS from a clean checkout, without the routed repair
     - -2.112
     - -22.0
     - -0.066
     - 0
     - 0 (router), 0 (deck, S06)
     - 1,192,500
     - r22_clean_checkout.rst
   * - S06
     - 62d2c1d
     - whole sign-off on R22 (make signoff, recorded)
     - -2.112
     - -22.02
     - -0.037
     -
     - 0
     -
     - r22_clean_checkout.rst

Area by stage
-------------

Standard cells of each stage's database in run R30, counted by kind with
``scripts/area_by_stage.tcl`` (antenna diodes included, fill left out, as in
the sign-off cell area). The synthesized netlist, before scan flops replace the
plain ones in the floorplan stage, is 49,726 cells and 736,536 um2, at which the
floorplan puts the core at 52.0% with the macros. The columns give cells and
um2; see the run record of R30 for what each stage added.

.. list-table:: R30, standard cells by stage (um2; utilization counts the macros, 1,162,257 um2, over the 3,648,849 um2 core)
   :header-rows: 1

   * - stage
     - cells
     - area
     - repeaters
     - clock
     - hold
     - ties
     - utilization
   * - floorplan (synthesized cells, scan flops in)
     - 49,726
     - 815,992
     - 0 / 0
     - 2 / 62
     - 0 / 0
     - 2 / 15
     - 54.2%
   * - scan chains stitched
     - 49,734
     - 816,065
     - 8 / 73
     - 2 / 62
     - 0 / 0
     - 2 / 15
     - 54.2%
   * - placement (electrical repair, tie cells)
     - 66,987
     - 985,203
     - 8,375 / 104,421
     - 2 / 62
     - 0 / 0
     - 8,888 / 64,506
     - 58.9%
   * - setup repair at placement
     - 70,828
     - 1,066,796
     - 12,216 / 184,617
     - 2 / 62
     - 0 / 0
     - 8,888 / 64,506
     - 61.1%
   * - clock tree, setup and hold repair
     - 73,941
     - 1,147,191
     - 13,430 / 202,926
     - 1,332 / 51,963
     - 569 / 9,292
     - 8,888 / 64,506
     - 63.3%
   * - repair at global route
     - 76,088
     - 1,170,239
     - 15,410 / 223,400
     - 1,332 / 51,963
     - 611 / 9,669
     - 8,888 / 64,506
     - 63.9%
   * - detailed route (antenna diodes)
     - 76,119
     - 1,170,408
     - 15,410 / 223,400
     - 1,332 / 51,963
     - 611 / 9,669
     - 8,888 / 64,506
     - 63.9%
   * - routed repair, round one
     - 76,360
     - 1,173,857
     - 15,600 / 225,802
     - 1,332 / 51,963
     - 661 / 10,462
     - 8,888 / 64,506
     - 64.0%
   * - round two
     - 76,394
     - 1,174,673
     - 15,632 / 226,499
     - 1,332 / 51,963
     - 663 / 10,494
     - 8,888 / 64,506
     - 64.0%
   * - round three (sizing)
     - 76,394
     - 1,175,225
     - 15,632 / 227,030
     - 1,332 / 51,963
     - 663 / 10,494
     - 8,888 / 64,506
     - 64.1%
   * - final (fill not counted)
     - 76,394
     - 1,175,225
     - 15,632 / 227,030
     - 1,332 / 51,963
     - 663 / 10,494
     - 8,888 / 64,506
     - 64.1%
