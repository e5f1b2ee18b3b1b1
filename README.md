# avm_bank: converter model bank

`avm_bank` is the average-value converter model bank of a hardware-in-the-loop
plant simulator chip. In every 5 us step it advances up to 128 grid-tied
inverter models (PLL, dq current loops, LCL filter and DC link) and streams
their injected currents back to the network solver. Ten MAC lanes run a
56-term program per channel under a generated static issue table, one channel
every six cycles, and the LCL filter is integrated by the trapezoidal rule.
The states, coefficients, sine table and stream buffers are in twelve IHP
SG13G2 SRAM macros. The block is hardened flat in IHP SG13G2 for 120 MHz, and a
125 MHz revision is made from it by a timing ECO on the routed database.

![release 1.1 base by unit](runs/r33_units.png)

The picture is the final database of release 1.1's base (eight lanes, run R33)
with the cells coloured by unit; the ten-lane design has no routed database
yet (Status). The twelve macros stand in a wall along the north edge, with the
memory port registers in the pin channels between facing pairs, and the logic
lies south of the wall (`make finish` draws it as `reports/units.png`, with
`flow/lib/unit_map.tcl` and `flow/lib/unit_image.py`).

The documents are in `doc/`: the specification (Converter model bank:
specification), the port and register view (Converter model bank: interface),
the review table (Design review) and the integration notes (Converter model
bank: integration notes). Run records are in `runs/`.

## Status

**The design at the head of this repository is not signed off.** It mends
three faults of release 1.1, each with a testbench run or a constraint that
shows it:

- the LCL filter was updated by semi-implicit Euler, where the requirements
  integrate with trapezoidal companion models; it now takes the trapezoidal
  rule in three stages (specification, LCL filter), which grows the program
  from 48 to 56 terms and the block from eight lanes to ten (50fcf19; run
  `trapezoid`);
- a `presetn` that met the grant of an upper-half coefficient write left the
  staging register full after the write was performed; the grant is now
  registered on the core reset alone (f25f7aa; run `reset_apb`);
- the shift constraints timed chain 7, which runs in `pclk`, against `clk`;
  `scan_in[7]` and `scan_out[7]` now have their budget on the `pclk`
  reference (cc733f5).

Its RTL passes the function group of sign-off (S32 at f25f7aa: bench 16 of 16,
coverage, mutants) and CI (C23 at 7506cdd, C24 at e506629). Its first layout run, R34 (`make
signoff` at f25f7aa from an empty folder), stopped in global route with 1,582
overflows over the east macro pairs. The floorplan now ends the wall at the
core's east edge and widens the east pairs' channels (168dd77), which routed
globally with no overflow (T32, R35), and the global route stage now repairs
setup by sizing only (b396194), after its buffering strung 26 single-strength
buffers on one path in R35, and the base's second routed round takes out such
chains on failing paths first (9dcc4d8), after the first round strung 31 on
the same path in R36. In R37 the base's second round read -0.078 ns extracted
and its third round -0.061 ns by estimate, on lane 8's control register fed
from the sequencer's phase across the block (run record of R34 to R37). A
`make signoff` that builds the base, the 125 MHz revision and their ECO rounds
and signs both off has not completed on the ten-lane design. R37's base final
database reads setup -0.103 ns (TNS -2.218 ns) and hold +0.051 ns at 8.333 ns
in the flow's own extraction, so the base's setup is not closed. Its sign-off
(S33) had not ended when this was written; of its checks, 25 had passed and
two had failed: setup (-0.103 ns on 49 endpoints, lane control registers fed
from the sequencer's phase) and clock slew (one pin at 159.85 ps at typical,
limit 150 ps). LVS, IR drop, equivalence with the RTL and the synthesized
netlist, routing and antennas passed. Until it has,
the layout, ECO, sign-off and hand-off figures below are release 1.1's, of the
eight-lane design, and say nothing of the head. `signoff/pending` is empty
because no sign-off run of the head's layout has failed a check; the layout
rows are open.

Deviations from the requirements at the head, each stated where it is
decided:

- The program has 56 multiply-accumulates on ten lanes, where the
  requirements state 48 on eight. No form of the trapezoidal filter with
  fewer than 10 terms per axis was found, against 6 for the explicit one; ten
  lanes are within the accepted range of 6 to 10, and keep II at 6, so 92
  channels fit in 600 cycles and 96 in 625 (specification, Sizes; Design
  review, A5).
- The outline was fixed at RTL freeze for the eight-lane netlist at 52%
  utilization and is a locked limit, so the ten-lane netlist starts at 54.9%
  in it (Design review, A1).
- The DC link takes the mean of the DC-side currents of the last two steps,
  both from the old states: the trapezoidal rule half a step late (Design
  review, A4).
- The filter's coefficients have a range (specification, LCL filter) that
  the block does not check (Design review, A3).

Two notes on the locked limits stand as before: the cell limit of 66,000
against the requirement's estimate of about 33,000 instances (57,995
synthesized cells at the head), and the fast corner at -40 C, for which the kit
has SRAM views at -55 C only.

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

The head column gives what has run on the ten-lane design; the release 1.1
column gives R33 and its sign-offs S28 (base) and S29 (revision), at 95c0637,
unless a cell names another run.

| target | specification | head (ten lanes) | release 1.1 (eight lanes) | state at the head |
|---|---|---|---|---|
| channels per step at 120 MHz | >= 92 in <= 600 cycles | 92 in 587 (S32) | 92 in 588 | met (RTL bench) |
| 96 channels at 125 MHz | >= 96 in <= 625 cycles | 96 in 611 (S32) | 96 in 612 | met (RTL bench) |
| drain, strobe to channel 0 | <= 48 cycles | 41 (S32) | 42 | met (RTL bench) |
| multiply-accumulates per channel, lanes | 48 on 8 (6 to 10 accepted) | 56 on 10, II 6, 4 idle slots | 48 on 8 | deviation (Status) |
| LCL filter integration | trapezoidal companion models | trapezoidal rule, within 1 LSB of the exact step (run `trapezoid`) | semi-implicit Euler | met |
| coverage, lines and branches | >= 90% | 98.8% lines, 98.2% branches (S32) | 98.8%, 98.2% | met |
| mutants caught | 26 of 30 and 14 of 20 | 26 of 30, control 17 of 20 (S32); survivors 5, 15, 17, 30, 90, 92 and 93 change no port behaviour that the documents fix (specification, Test) | 26 of 30, control 19 of 20 (S07) | met |
| size | about 33,000 instances (plan) | 57,995 synthesized cells | 49,726 synthesized, 76,416 placed | planned size corrected |
| outline (goal at RTL freeze) | die area <= 3,820,000 um2 | 2394.72 x 1595.16 um, 54.9% at floorplan (R34) | the same outline, 52.0% | outline met; 52% start missed (Status) |
| global route overflow | none | 1,582 (R34); 0 with the east channels widened (T32, R35) | 0 | met at global route (R35) |
| core clock at global route (estimate) | WNS >= 0 | -0.246 ns, TNS -2.097 ns, hold +0.037 ns (T34) | -0.283 ns, TNS -0.314 ns | missed before routing, as in release 1.1 |
| core clock, setup and hold at sign-off, base | WNS >= 0, hold >= 0 | no sign-off yet; R37 final database (flow's extraction): setup -0.103 ns, TNS -2.218 ns, hold +0.051 ns | S28: setup +0.014 ns at slow, hold +0.013 ns at fast | open |
| core clock at 8.0 ns, 125 MHz revision by ECO | WNS >= 0, hold >= 0, within 4% of cells | no routed database | S29: setup +0.039 ns, hold +0.013 ns, 0.232% of cells added or moved | open |
| each ECO round proved equivalent to the frozen RTL | proof | not run | rounds proved pairwise (15 of 15); against the RTL 272 of 19,769 points on random cycles | open |
| clock insertion and skew | <= 3.0 ns, <= 0.6 ns | not run | clk 2.144 ns, 0.302 ns at slow | open |
| port registers against mean arrival | <= 0.5 ns | not run | 0.268 ns | open |
| scan chains | 8 (7 clk, 1 pclk) | stitched on the placed database in CI (C23); shift simulation through all eight | 768 or 769 flops in each clk chain, 95 in pclk | met at placement; final database open |
| shift timing of chain 7 | against `pclk`, quarter-period budget | constrained so (cc733f5), not yet timed on a layout | timed against `clk` (fault) | open |
| static IR drop | <= 3% per rail | not run | base 0.115% VDD, 0.136% VSS | open |
| routing, DRC, LVS, density | clean | not run | clean in both revisions; every density window passes | open |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | not written | written and checked for both revisions | open |
| make signoff from a clean checkout | rebuilds all and runs every check | R34 stopped in global route | R33, 260 minutes, exit 0 | open |

Known weaknesses (of the head unless marked):

- The three release 1.1 faults above remain in release 1.1's databases and
  views; a chip that holds release 1.1 keeps them.
- Seven mutants of the sign-off draw survive (specification, Test).
- The filter's coefficient range is not checked, and the DC link lags half a
  step (Status).
- In R34 the APB core's response register ended -1.09 ns by placement
  estimate after the clock tree, reached from a state macro's read register
  1.5 mm west; T32 left -0.399 ns on one endpoint there. The routed repair
  closed such paths in release 1.1; for the ten-lane design it has not run.
- Equivalence with the RTL is not a full proof in release 1.1: 272 of 19,769
  compare points, the lane multiplier products, rest on random cycles.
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
make global-route route eco finish  # routing, three routed-repair rounds (the third by sizing alone),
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
its records (C22), 12 minutes at 7506cdd with the ten-lane RTL (C23), and 10
minutes at e506629 with the widened east channels (C24; 21 passed, 0 failed in
each). CI does
not run the stages from the clock tree on; `make signoff` does, in about
four hours and twenty minutes at 8 threads for release 1.1 (R33).
