# avm_bank: converter model bank

`avm_bank` is the average-value converter model bank of a hardware-in-the-loop
plant simulator chip. In every 5 us step it advances up to 128 grid-tied
inverter models (PLL, dq current loops, LCL filter and DC link) and streams
their injected currents back to the network solver. Ten MAC lanes run a
59-term program per channel under a generated static issue table, one channel
every six cycles, and the LCL filter and the DC link are integrated by the
trapezoidal rule.
The states, coefficients, sine table and stream buffers are in twelve IHP
SG13G2 SRAM macros. The block is hardened flat in IHP SG13G2 for 120 MHz, and a
125 MHz revision is made from it by a timing ECO on the routed database.

![base of R39 by unit](runs/r39_units.png)

The picture is the final database of R39's base (ten lanes, 2469.60 x
1648.08 um) with the cells coloured by unit. The twelve macros stand in a wall
along the north edge, with the memory port registers in the pin channels
between facing pairs, and the logic lies south of the wall (`make finish`
draws it as `reports/units.png`, with `flow/lib/unit_map.tcl` and
`flow/lib/unit_image.py`).

The documents are in `doc/`: the specification (Converter model bank:
specification), the port and register view (Converter model bank: interface),
the review table (Design review) and the integration notes (Converter model
bank: integration notes). Run records are in `runs/`.

## Status

**Release 1.2 is commit 237a4aa: both revisions, built from an empty build
folder in a fresh clone, pass `signoff run --release` (run R40: S40 and S41,
below).** Later commits change only records and documents. Release 1.2 mends
four faults of release 1.1, each with a testbench run or a constraint that
shows it:

- the LCL filter was updated by semi-implicit Euler and the DC link by the
  trapezoidal rule half a step late, where the requirements integrate with
  trapezoidal companion models; both now take the trapezoidal rule with the
  states at both ends of the step (specification, LCL filter and DC link),
  which grows the program from 48 to 59 terms and the block from eight lanes
  to ten (50fcf19, cbd7f01; run `trapezoid`);
- a `presetn` that met the grant of an upper-half coefficient write left the
  staging register full after the write was performed; the grant is now
  registered on the core reset alone (f25f7aa; run `reset_apb`);
- the shift constraints timed chain 7, which runs in `pclk`, against `clk`;
  `scan_in[7]` and `scan_out[7]` now have their budget on the `pclk`
  reference (cc733f5).

The outline is sized again for 52% of the ten-lane netlist under the locked
die area (2469.60 x 1648.08 um, cbd7f01), and the floorplan keeps the macro
pins off the global router's cell boundaries (dc3745b), after R38's global
route overflowed at one macro whose pins all lay on such a boundary. Its RTL
passes the function group of sign-off (S34 at cbd7f01, and the bench again at
dc3745b) and CI (C25 at dc3745b).

R39 built the base at d7ad087 through its final database and GDS: no
global-route overflow, a clean detailed route and three routed rounds, after
which the flow's own extraction reads setup +0.140 ns (TNS 0) and hold
+0.050 ns at 8.333 ns (run record of R38 to R39). On the way the second
round's incremental route hit the router's connectivity error on a clock
trunk net, so that round now routes the whole block (cbb5504), and its repair
strung 45 single-strength buffers that the third round now takes out
(d7ad087).

The base's sign-off S35 (`make signoff THREADS=8 SIGNOFF_REVISION=0
SIGNOFF_ARGS=--record` in this checkout, on R39's databases at d7ad087's
flow) ended **SIGNOFF PASS avm_bank: 29 passed** (not applicable: frozen,
rebuilt, levels, faults, record), with setup +0.140 ns at slow and hold
+0.050 ns at fast, and every own check of the target passed (reset
structure, floorplan and scan targets, shift simulation, four-state
simulation, clock tree, open nets). The 125 MHz revision was built on that
base in R39 (three rounds, final database +0.002 ns setup and +0.050 ns hold
at 8.0 ns by the flow's extraction), and its sign-off S36 (`make
signoff-revision THREADS=8 SIGNOFF_REVISION_ARGS=--record`) ended **SIGNOFF
PASS avm_bank_eco: 30 passed**, with setup +0.002 ns, hold +0.050 ns, goals 8
of 8 and 0.140% of cells added or moved; its frozen-tree, clock-tree and
open-net checks passed, and each routed round was proved equivalent to the
one before it in full (seven base and eight revision steps). The hand-off
views of both revisions are written and checked, and the kit's density deck
passes on both GDS (every window of the block; the chip's global TopMetal2
minimum is the chip's), and the integration notes give R39's figures.
`signoff run --release` then passed on R39's databases (S38 and S39 at
237a4aa, with every stage current with that commit's keys).

R40 ran the steps of `make signoff THREADS=8 SIGNOFF_ARGS=--release` at
237a4aa in a fresh clone from an empty build folder, side by side where they
do not depend on each other (run record of R40): the base to GDS in 173
minutes, its sign-off S40 (**SIGNOFF PASS avm_bank: 30 passed**, held to the
recorded figures) and own checks, the revision in 50 minutes beside them, its
sign-off S41 (**SIGNOFF PASS avm_bank_eco: 31 passed**, goals 8 of 8, record
23 of 23) and own checks, the hand-off views of both revisions and the
density deck; every step exited 0. Its final databases, netlists, DEF and
hand-off views equal R39's byte for byte, so every figure of R39, S35 and S36
stands for release 1.2. `signoff/pending` is empty.

Deviations from the requirements at the head, each stated where it is
decided:

- The program has 59 multiply-accumulates on ten lanes, where the
  requirements state 48 on eight. The trapezoidal rule takes 20 terms for the
  filter (12 explicit) and 8 for the DC link (5 explicit); no shorter form was
  found. Ten lanes are within the accepted range of 6 to 10 and keep II at 6,
  so 92 channels fit in 600 cycles and 96 in 625 (specification, Sizes;
  Design review, A5).
- The filter holds the inverter voltage at its value at the start of the step
  while the DC link moves, so the converter as a whole is integrated to first
  order in that coupling (specification, DC link; Design review, A9).
- The coefficient ranges, the sign of `G_BLEED` and the rewrite of kdc after
  a `G_BLEED` change are stated for software and not checked by the block
  (Design review, A3 and A10).

Two notes on the locked limits stand as before: the cell limit of 66,000
against the requirement's estimate of about 33,000 instances (59,272
synthesized cells at the head), and the fast corner at -40 C, for which the kit
has SRAM views at -55 C only.

## Release 1.2

Release 1.2 is commit 237a4aa, the ten-lane design with the trapezoidal LCL
filter and DC link. At that commit the steps of `make signoff THREADS=8
SIGNOFF_ARGS=--release` ran in a fresh clone from an empty build folder (run
R40, exit 0 for each step), with both sign-off runs as release runs:

| revision | `make` from an empty build folder (R40) | `signoff run --release` |
|---|---|---|
| base, 120 MHz | to GDS in 173 minutes; own checks passed | S40: SIGNOFF PASS, 30 passed; setup +0.140 ns, hold +0.050 ns |
| 125 MHz revision | 50 minutes on the base; own checks and every round's equivalence passed | S41: SIGNOFF PASS, 31 passed; setup +0.002 ns, hold +0.050 ns, 0.140% of cells |

Its run record (`runs/r40_release_1_2.rst`) gives the steps and their times,
and the run record of R38 to R39 what changed from release 1.1. To build it
again: `git checkout 237a4aa`, an empty `build/`, and `make signoff THREADS=8
SIGNOFF_ARGS=--release` (about six hours in one command: the sum of R40's
step times is 349 minutes).

## Release 1.1

Release 1.1 is commit 95c0637, the eight-lane design with the semi-implicit
filter and the two other faults above. At that commit `make signoff THREADS=8
SIGNOFF_REVISION_ARGS=--record` ran in a fresh clone from an empty build
folder (run R33, 260 minutes, exit 0), and `signoff run --release` then ran on
each revision's databases:

| revision | `make signoff` (R33) | `signoff run --release` |
|---|---|---|
| base, 120 MHz | S28: SIGNOFF PASS, 30 passed | S30: SIGNOFF PASS, 30 passed |
| 125 MHz revision | S29: SIGNOFF PASS, 30 passed (figures recorded) | S31: SIGNOFF PASS, 31 passed |

Its run record (`runs/r33_release_1_1.rst`) gives what it changed from release
1.0 (commit ae98687, run R31): a buffer at every clock pin, fill to the kit's
density rules, early clock-to-output arcs in the views, repeaters on detoured
nets, and a third revision round that takes out buffer chains and moves a weak
driver's repeater. To build it again: `git checkout 95c0637`, an empty
`build/`, and `make signoff THREADS=8 SIGNOFF_REVISION_ARGS=--record`.

## Targets and results

The head column gives release 1.2, the ten-lane design with the trapezoidal
DC link: the function runs S34 (cbd7f01) and C25 (dc3745b), the base's layout
R39 at d7ad087 and its sign-off S35, and the 125 MHz revision built on it in
R39 and signed off in S36. R40 built the same databases again at 237a4aa from
an empty build folder, and its release runs S40 and S41 gave the same
figures. The release 1.1 column gives R33 and its sign-offs S28
(base) and S29 (revision), at 95c0637, unless a cell names another run.

| target | specification | head (ten lanes) | release 1.1 (eight lanes) | state at the head |
|---|---|---|---|---|
| channels per step at 120 MHz | >= 92 in <= 600 cycles | 92 in 590: a strobe at edge 589 is refused and one at 590 starts the next step (run `edges`, S37); the stream ends at edge 587 (`bench_step_cycles`, S34, S35) | 92 in 587 by the issue table's busy length; the stream ends at edge 588 | met, 10 cycles to spare |
| 96 channels at 125 MHz | >= 96 in <= 625 cycles | 96 in 614, by the busy length B + II (`NCHAN` - 1) with B = 44 (issue table report), which run `edges` checks at 1, 2, 92 and 128 channels (S37); the stream ends at edge 611 (`bench_step96_cycles`, S34, S35) | 96 in 611 by the issue table's busy length; the stream ends at edge 612 | met, 11 cycles to spare |
| drain, strobe to channel 0 | <= 48 cycles | 41 (S34, S35) | 42 | met |
| multiply-accumulates per channel, lanes | 48 on 8 (6 to 10 accepted) | 59 on 10, II 6, 1 idle slot | 48 on 8 | deviation (Status) |
| integration of the LCL filter and DC link | trapezoidal companion models | trapezoidal rule for both, to the LSB of the program and within 1 LSB (filter) and 2 LSB (DC link) of the exact step (run `trapezoid`); filter-to-DC-link coupling first order | semi-implicit filter, DC link half a step late | met, with the coupling listed (Deviations) |
| coverage, lines and branches | >= 90% | 98.8% lines, 98.3% branches (S34) | 98.8%, 98.2% | met |
| mutants caught | 26 of 30 and 14 of 20 | 26 of 30, control 18 of 20 (S34); survivors 5, 15, 17, 32, 90 and 93 change no port behaviour that the documents fix (specification, Test) | 26 of 30, control 19 of 20 (S07) | met |
| size | about 33,000 instances (plan) | 59,272 synthesized cells with the 12 macros (59,260 in the sign-off record), 88,685 in the base's final netlist | 49,726 synthesized, 76,416 placed | planned size corrected |
| outline and starting utilization | 1.5:1, 52%, die area <= 4,100,000 um2 | 2469.60 x 1648.08 um (4,070,098 um2), 52.0% at floorplan (R39) | 2394.72 x 1595.16 um, 52.0% | met |
| global route overflow | none | 172 (R38); 0 with the macro pins off the cell boundaries (R39) | 0 | met |
| core clock at global route (estimate) | WNS >= 0 | -0.155 ns, TNS -0.628 ns, hold +0.004 ns (R39) | -0.283 ns, TNS -0.314 ns | missed before routing, as in release 1.1 |
| core clock, setup and hold at sign-off, base | WNS >= 0, hold >= 0 | S35: setup +0.140 ns at slow, hold +0.050 ns at fast | S28: setup +0.014 ns at slow, hold +0.013 ns at fast | met |
| core clock at 8.0 ns, 125 MHz revision by ECO | WNS >= 0, hold >= 0, within 4% of cells | S36: setup +0.002 ns at slow, hold +0.050 ns at fast, 0.140% of cells added or moved; frozen clock tree with nine leaf buffers resized | S29: setup +0.039 ns, hold +0.013 ns, 0.232% of cells added or moved | met, with 2 ps of margin |
| each ECO round proved equivalent to the frozen RTL | proof | base sign-off's RTL check: not a full proof, 340 of 21,845 compare points (lane products) on 20,000 random cycles (S35) | rounds proved pairwise (15 of 15); against the RTL 272 of 19,769 points on random cycles | partly (Known weaknesses) |
| shift timing of chain 7 | against `pclk`, quarter-period budget | S35: `scan_out[7]` setup +27.46 ns at slow, hold +0.401 ns at fast; `scan_in[7]` +27.35 ns and +0.337 ns | timed against `clk` (fault) | met in the base |
| clock insertion and skew | <= 3.0 ns, <= 0.6 ns | base: clk 2.215 ns and 0.246 ns at slow (S35's own clock-tree check) | clk 2.144 ns, 0.302 ns at slow | met in the base |
| port registers against mean arrival | <= 0.5 ns | base: 0.163 ns (clk), 0.084 ns (pclk) at slow | 0.268 ns | met in the base |
| scan chains | 8 (7 clk, 1 pclk) | base: 870 or 871 flops in each clk chain, 95 in pclk, shift simulation through all eight (S35's own checks) | 768 or 769 flops in each clk chain, 95 in pclk | met in the base |
| static IR drop, LVS, routing, antennas, DRC | <= 3% per rail; clean | S35: 0.14% VDD, 0.18% VSS; LVS, routing, antennas and DRC passed | base 0.115% VDD, 0.136% VSS; all passed (S28) | met in the base |
| density | every window of the kit's deck | both revisions: 0 markers of the block (`make density`; base Metal2 35.34%, Metal5 35.47% against a 35% minimum) | every density window passes | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | written and checked for both revisions (`make handoff-base`, `make handoff-revision`): each Liberty view against the block's own timing, each SDC read back alone to the same slack (func +0.1401 ns base, +0.0021 ns revision; hold +0.0504 ns), the pin order equal to the committed one, whose positions follow the larger outline | written and checked for both revisions | met |
| make signoff from a clean checkout | rebuilds all and runs every check | R40 at 237a4aa: the steps of `make signoff SIGNOFF_ARGS=--release` from an empty build folder, side by side, exit 0 each; S40 and S41 SIGNOFF PASS as release runs | R33, 260 minutes, exit 0 | met |

Known weaknesses (of the head unless marked):

- The faults of release 1.1 above remain in release 1.1's databases and
  views; a chip that holds release 1.1 keeps them.
- Six mutants of the sign-off draw survive (specification, Test).
- The figures that sign-off compares with 600 and 625 cycles
  (`bench_step_cycles`, `bench_step96_cycles`) are the edge of a step's last
  beat, the end of its stream. A step stays busy three edges longer (590
  cycles for 92 channels, 614 for 96), so the length of a step is held to its
  limit by run `edges` and the issue table's busy length, not by a sign-off
  goal.
- The 125 MHz revision passes with 2 ps of setup margin and both revisions
  with hold +0.050 ns, the repair's own floor. With the fill taken as
  grounded metal (`make fill-timing`, R39's databases) the base keeps
  +0.070 ns of setup and +0.056 ns of hold, but the revision reads -0.159 ns
  of setup on a lane multiplier (`gen_lane[4].u_lane.product[39]`, 30 fF more
  on its data-path nets); sign-off extracts without fill, as in release 1.1,
  where the same measurement took the base to -0.030 ns.
- A few figures of the integration notes were not measured again on R39 and
  are marked there as release 1.1's (early-arc sampling range, the fill-shape
  test of the extractor, detour lengths).
- The coefficient ranges, the sign of `G_BLEED` and the kdc rewrite are not
  checked, and the filter's coupling to the moving DC link is first order
  (Deviations).
- The routed repair's buffering strings single-strength buffers on failing
  paths (31 in R36's first round, 45 in R39's second); the second and third
  rounds take such links out and repair again, and the second round's own
  buffering can string a new chain, which only the third round's estimate
  and the extraction after it show.
- The router's incremental route stopped once on a net that the round had
  not changed (DRT-0206 on a clock trunk net in R39), so the base's second
  round routes the whole block, which takes about 40 minutes.
- `global_route -grid_origin` is reported in the log but changed nothing in
  two trials (R38's database): the floorplan therefore keeps macro pins off
  the router's cell boundaries itself.
- Equivalence with the RTL is not a full proof: at the head 340 of 21,845
  compare points (S35), in release 1.1 272 of 19,769, the lane multiplier
  products, rest on random cycles. The routed rounds are proved equivalent
  pairwise in full (7 base and 8 revision steps at the head).
- Release 1.1's margins are thin (setup +0.014 ns base, hold +0.013 ns), and
  the fill's load on timing, as grounded metal, takes them to -0.030 ns and
  -0.141 ns (integration notes, Fill and timing).
- The installed `repair_timing` cannot remove buffers here (a segmentation
  fault with its buffer removal on), so the flow removes chain buffers with
  its own step; that step puts a buffer that fails its test back under a new
  name, and `duplicates` finds its failing-endpoint loop written twice.
- The revision's stage keys hold the build folders' paths in their settings,
  so the same folder reached by another name reads as changed; give BUILD the
  same spelling every time.
- The shift-mode paths between the two clocks' registers are bounded rather
  than hold-timed, with the reason in the shift constraints.
- The router can leave an open on a net without a marker; the open-net stages
  route such nets again, and the finish stage and `make check-opens` fail on
  one.
- Slack before routing rests on placement and global-route estimates, which
  read 0.12 to 0.56 ns better than the extraction in release 1.1's routed
  rounds (run record of R30).

## Scripts outside the build

`flow/lib/eco_resume.tcl` resumes a routed repair that stopped on
detailed-route markers, from `5_2_eco_failed.odb`; it was written for run
R24 and runs at ba64285, whose repair stage had no marker rounds. No make
target or CI step uses it, because every routed round now routes its marker
nets again itself. `scripts/area_by_stage.tcl` is a report of cell area by
stage, run by hand (runs table, R30).

## Layout

```
rtl/          SystemVerilog, one module per file (avm_issue_pkg.sv is generated)
tools/        issue-table generator and its report
model/        bit-exact reference model and the case generator
tb/           self-checking testbench
tests/        check inputs (cases/) and the stage-key test
constraints/  SDC per mode (func, shift)
flow/         Tcl flow library (lib/), this block's settings (avm_bank/) and flow.mk
scripts/      own checks and the CI steps
signoff/      sign-off configuration, locked limits and the pending list
runs/         run table, run records and pictures
doc/          specification, interface, review table, integration notes, pin order
```

## Tools

The project needs the `signoff` command of this machine (the project's
sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog,
Python 3 and GNU make, KLayout's Python module (`$PYTHON_EXE`) for the GDS,
and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`.
CI installs Icarus Verilog, make and Python 3 from Debian when it runs as
root; the other tools come with the machine.

## Use

```
make synth floorplan place     # flow to detailed placement with scan chains, databases in build/avm_bank/
make repair cts                # setup repair on the placement, clock tree with setup and hold repair
make global-route route eco finish  # routing, three routed-repair rounds (the second and third take
                               # buffer chains out first, the second routes the block again, the
                               # third sizes only),
                               # each of the last two followed by a reroute of nets that the
                               # extraction shows open, repeaters on detoured nets, final database,
                               # GDS with fill (its own stage) and pictures
make eco-revision              # 125 MHz revision on the base's final database, in build/avm_bank_eco/:
                               # two repair rounds and a third (buffer chains taken out, useful
                               # skew, weak drivers' repeaters moved, sizing), each with an
                               # open-net stage, then repeaters on detoured nets
make signoff                   # everything from the checkout: sign-off and own checks of both
                               # revisions, then the hand-off views and the density deck
make signoff-revision          # sign-off and own checks of the 125 MHz revision alone
make handoff                   # GDS, LEF, Liberty (3 corners), netlists, SPEF, SDC, pin order of both
make stage-status              # which stages of both revisions are current with their keys
make check-clock-tree          # insertion, skew, port-register spread and pin buffers per corner
make check-eco-rounds          # each routed round of both revisions proved equivalent to the one before
make check-frozen-tree         # the revision's clock tree against the base's: only buffer sizes differ
make check-opens               # no net of the final database extracted in pieces
make check-floorplan           # floorplan and scan targets on the placed database
make check-reset-structure     # no macro input or output port driven by a flop with its reset in use
make signoff-function          # signoff: lock, design, bench, coverage, mutants
make density                   # the kit's density deck on both final GDS: windows and maxima are
                               # the block's, global minima the chip's; kit-deck-cases tests it
make fill-timing FILL_BUILD=build/avm_bank  # the fill's effect on timing, as grounded metal
make check-clock-tree-bad check-eco-rounds-bad check-handoff-views-bad
                               # each of those checks on a bad input, where it must fail
python3 tools/gen_issue_table.py    # regenerate rtl/avm_issue_pkg.sv and tools/issue_table.txt
python3 model/gen_cases.py          # regenerate tests/cases
```

Each stage is redone when the content of what it reads changes (its scripts,
its round's settings, constraints, RTL and the key of the stage before it),
never because of a file date: the keys are in `build/<folder>/keys/` and
`flow/flow.mk` says how each is formed. Results repeat exactly at a fixed
thread count; every recorded run used `THREADS=8`. `build/` is a plain folder
(or a link to a cache) and is never committed.

## Test

The test command, which CI runs, is `bash .ci/run`. It runs the steps of
`scripts/ci.sh`: the issue-table check and its negative case, the model's
self-check, the committed cases against the model, `signoff run --only
lock,design,bench,coverage,mutants`, the reset-structure check on its good and
bad inputs and on the synthesized netlist, the kit-deck case (the density deck
on one kit cell), the flow through detailed placement with the scan chains
stitched, the stage-key test (renewed dates redo nothing,
a changed script redoes its stage alone), the floorplan and scan-target check
and its negative case, the scan stage's negative cases, the shift simulation
through every chain and the four-state simulation, each with its negative
case, and `signoff run --early` on the placed database. It closes with a line
`ci: N passed, N failed`. From a fresh clone with an empty HOME it took 12
minutes at fd5ab73 and f73d8b4 (runs C15 and C16, 20 passed, 0 failed),
and 11 to 19 minutes at 423c53e, 18ef906 and 2996cc6 with the kit-deck cases
(runs C17 to C19, 21 passed, 0 failed), 10 minutes at ea2140c and at
95c0637, the release 1.1 commit (C20 and C21), 9 minutes at 4c3d58e with
its records (C22), 12 minutes at 7506cdd with the ten-lane RTL (C23), 10
minutes at e506629 with the widened east channels (C24), 9 minutes at dc3745b
with the trapezoidal DC link (C25), and 13 minutes at 14f7b7a and at
b4a65c3 with R39's records (C26 and C27; 21 passed, 0 failed in each), and 16
minutes at fa33a37, after release 1.2 (C28, 21 passed, 0 failed). CI does
not run the stages from the clock tree on; `make signoff` does, in about
four hours and twenty minutes at 8 threads for release 1.1 (R33), and in
about six hours for release 1.2 (R40's steps, 349 minutes in all).
