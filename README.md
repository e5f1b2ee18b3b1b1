# avm_bank: converter model bank

`avm_bank` is the average-value converter model bank of a hardware-in-the-loop
plant simulator chip. In every 5 us step it advances up to 128 grid-tied
inverter models (PLL, dq current loops, LCL filter and DC link) and streams
their injected currents back to the network solver. Eight MAC lanes run a
48-term program per channel under a generated static issue table, one channel
every six cycles, with the states, coefficients, sine table and stream buffers
in twelve IHP SG13G2 SRAM macros. The block is hardened flat in IHP SG13G2 for
120 MHz, and a 125 MHz revision is made from it by a timing ECO on the routed
database.

![final database by unit](runs/r31_units.png)

Final database of the base (run R31, bit-identical to R27's and R30's) with the
cells coloured by unit. The twelve macros stand in a wall along the north edge,
flush with the core's west edge, with the memory port registers in the pin
channels between facing pairs. The MAC lanes take the south half and the west
end. The plant, controller, transform and probe lie in the middle under the
state macros, and the sequencer, APB side and stream units lie further east
under the voltage and injection pairs. Gates and repeaters whose names carry
no unit take the unit of their nearest named neighbours
(`flow/lib/unit_map.tcl`, `flow/lib/unit_image.py`).

The documents are in `doc/`: the specification (Converter model bank:
specification), the port and register view (Converter model bank: interface),
the review table (Design review) and the integration notes (Converter model
bank: integration notes). Run records are in `runs/`.

## Release 1.0

Release 1.0 is commit ae98687. At that commit `make signoff
THREADS=8` ran in a fresh clone from an empty build folder (run R31): it built
every stage of both revisions, ran the sign-off command and every own check on
each, and wrote the hand-off views of both. `signoff run --release` then ran on
each revision's databases from R31, each with its own `--out`:

| revision | `make signoff` (R31) | `signoff run --release` |
|---|---|---|
| base, 120 MHz | S20: SIGNOFF PASS, 30 passed | S22: SIGNOFF PASS, 30 passed |
| 125 MHz revision | S21: SIGNOFF PASS, 31 passed | S23: SIGNOFF PASS, 31 passed |

The lock was compared in all four. At a release the sign-off command leaves
out the kit's extra DRC rules on a block of over 10,000 cells; S20 and S21 ran
them and passed. The databases of both revisions in R31 are bit-identical to
R30's, and each GDS differs from R30's only in its date records.
`signoff/pending` is empty.

Open at the release, and why: two notes on the locked limits, which stand as
locked (the cell limit of 66,000 against the requirement's estimate of about
33,000 instances, which the design's 49,726 synthesized cells meet; and the
fast corner at -40 C, for which the kit has SRAM views at -55 C only); the
kit's density deck, run outside sign-off, as a listed miss; the equivalence
with the RTL, in which the lane multiplier products rest on random cycles
rather than a proof; and the other known weaknesses. Later commits change the
flow toward the next release (a buffer at the `pclk` pin, fill to the kit's own
spacing, never-optimistic timing views), so they no longer build release 1.0.
The README at ae98687 predates this section.

A release is named by its commit. To build release 1.0 again, check out its
commit in a clone and run the sign-off flow from an empty build folder:

```
git checkout ae98687
rm -rf build && mkdir build
make signoff THREADS=8
```

## After release 1.0: run R32

R32 builds what the chip's integration run reads from the block, on top of
release 1.0, from the clock tree on (in a copy of R31's folder, at 8 threads;
run record `runs/r32_clock_pin_fill_views.rst`). It is not a clean build and
not a release:

| change | R31 (release 1.0) | R32 |
|---|---|---|
| buffer at every clock pin | `pclk` pin 0.2644 / 0.2390 / 0.2138 pF (slow / typ / fast) | 0.0194 / 0.0202 / 0.0211 pF; `clk` 0.0192 / 0.0200 / 0.0210 pF in both |
| fill to the kit's filler rules | ten 800 um windows under 25% (Metal2 to Metal4) | every window of both revisions passes; base Metal2 35.7%, Metal3 37.9%, Metal4 47.2% |
| early clock-to-output arcs | views up to 48.1 ps later than the block (all 388 output transitions) | views of both revisions at least 5.9 ps earlier than the block on all 388, at every corner |
| repeaters on detoured nets | none needed by chance | three SRAM data inputs at up to 0.718 ns slew (limit 0.595) given one each |
| each routed round proved equal to the one before | not checked | 7 of 7 base pairs and 8 of 8 revision pairs, 31,088 points each |
| base at sign-off | S20 SIGNOFF PASS: setup +0.205, hold +0.044 ns | S25 SIGNOFF PASS (29 checks, figures recorded anew): setup +0.014 ns at slow, hold +0.013 ns at fast (`apb_pwdata[16]`), clock slew 114.51 ps, IR drop 0.115% VDD and 0.136% VSS, 30.32 mW |
| revision at sign-off | S21 SIGNOFF PASS: setup +0.047 ns at 8.0 ns, 0.114% of cells changed | S26 SIGNOFF FAIL (28 passed): setup -0.138 ns at 8.0 ns on 3 endpoints, frozen list out of date, 0.234% of cells changed, hold +0.013 ns |
| the fill's load, as grounded metal (side run) | R31 base +0.205 to +0.171 ns with its squares | base +0.014 to -0.030 ns at slow, +6.5% net capacitance |

R32's figures come from the flow at commit ea2140c (base sign-off S25,
revision sign-off S26; R31's from ae98687, S20 and S21).

The base of R32 closed with less margin than R31's: the new tree changes the
placement around its buffers, the routes then differ, and the final setup
slack came out at +0.014 ns where R31 had +0.205 ns. The revision starts from
it 0.19 ns worse than R31's did, and its three rounds leave -0.138 ns on the
same path as in R28 (lane 6's output stage to lane 2's operand register); a
fourth round of the same kind, tried on its routes, gained nothing. Release
1.1 therefore is not made, and release 1.0 stays the signed-off release.

## Status

**Both revisions are signed off and released as 1.0: the 120 MHz base and the
125 MHz revision, each SIGNOFF PASS from one clean `make signoff` (R31 at
ae98687: S20 and S21) and from `signoff run --release` (S22 and S23).** After
it, R32 rebuilt the base with a buffer at the `pclk` pin, fill that passes
every density window, repeaters on detoured nets and never-optimistic timing
views, and the base passes sign-off (S25). Its 125 MHz revision misses setup
at 8.0 ns by 0.138 ns, so release 1.1 is not made (After release 1.0, above).
The rest of this section describes release 1.0.

R31 is `make signoff THREADS=8` at commit ae98687 in a fresh clone whose build
folder began empty, with the lock beside it. It built every stage of the base
and of the revision, ran the sign-off command on both, every own check and the
hand-off views of both (see `runs/r31_release.rst`). S20 (base) passed 30
checks with setup +0.205 ns at 8.333 ns, hold +0.044 ns, clock slew 109.42 ps,
IR drop 0.123% VDD and 0.140% VSS and power 30.32 mW. S21 (revision) passed 31
checks with setup +0.047 ns at 8.0 ns, hold +0.045 ns, clock slew 118.15 ps,
IR drop 0.128% VDD and 0.146% VSS, power 29.69 mW and 0.114% of cells added or
moved (limit 4%). Both held every recorded figure to `runs/signoff.csv`
(written by S13 and S17), and both final databases are bit-identical to those
of R30 (618d1d2), the clean run before it. The own checks passed on both:
reset structure, floorplan and scan targets, scan shift through all eight
chains, four-state, clock tree, open nets, and for the revision the frozen
clock tree. `signoff/pending` is empty.

The revision closes by a third ECO round that uses the one freedom the frozen
clock tree keeps, the size of its buffers: 21 leaf buffers of registers that
capture failing paths are made smaller, which delays their clock where their
launch paths, hold and clock slew leave room. Its worst path before that round
was a lane readout to another lane's operand register that crossed the block
twice (2.07 ns in repeaters), which sizing (R28, -0.037 ns) and cell moves
(held back by the select gates' other inputs) could not reach. See
`runs/r30_revision_useful_skew.rst`.

Stages are redone by the content of what they read, never by file dates
(stage keys, `flow/flow.mk`): a checkout laid anew over R30's folder redid
nothing, and a one-line change to the third round's settings redid that round
and the stages after it alone.

RTL freeze is declared at commit ef45ad5. Three changes followed it, each with
its reason in the specification (RTL freeze): the registered APB grant
(65f5607), an assertion on the APB read target that backs a multicycle
constraint (66a7fe1), and port B registers of the two-port memories that load
in every cycle (afe46c0). Neither revision has changed RTL since.

Every figure below comes from R31 (`make signoff` at ae98687 from an empty
build folder, the release) and its sign-offs S20 (base) and S21 (revision),
unless the row names another run. R31's databases, reports and sign-off
figures equal R30's (618d1d2, S16 and S17).

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| core clock, setup and hold at sign-off (extracted, both modes, three corners), base | WNS >= 0, hold >= 0 | S20: func setup +0.205 ns at slow, shift +1.734 ns; hold +0.044 ns (shift, fast), func +0.052 ns (fast); equal to S13 and S16 | ae98687, R31, S20 | met |
| core clock at 8.0 ns, 125 MHz revision by ECO | WNS >= 0, hold >= 0, within 4% of cells | S21: setup +0.047 ns at 8.0 ns (func, slow), TNS 0; hold +0.045 ns (shift, fast), +0.052 ns func; 0.114% of cells added or moved (32 added, 55 moved, 92 resized); R28 before the useful-skew round: -0.037 ns on 7 endpoints | ae98687, R31, S21 | met |
| each ECO round proved equivalent to the frozen RTL | proof | final netlist of each revision against the synthesized netlist: every compare point proved (186 outputs, 5,474 registers, 3,518 macro inputs, functional mode); against the RTL: 272 of 19,769 compare points (lane multiplier products) rest on 64 random runs of 20,000 cycles without a difference; the databases between rounds are not compared | ae98687, R31, S20, S21 | not met as a proof |
| revision, frozen items | RTL, pins, macro placement, clock-tree structure (buffers may be resized) | S21 frozen: ports, logic, clock tree (21 leaf buffers resized, listed), pins, pin order, outline; own check: no clock cell added, removed or moved | ae98687, R31, S21 | met |
| core clock, extracted before and after each routed-repair round | WNS >= 0 | -0.421 ns before; -0.455 ns after round one (estimate +0.108 ns); -0.088 ns after round two (estimate +0.254 ns); +0.205 ns after round three (estimate +0.322 ns); revision at 8.0 ns: -0.128 ns before, +0.040 ns by estimate and -0.202 ns extracted after round one, +0.055 and -0.037 ns after round two, +0.051 and +0.047 ns after round three (useful skew) | 618d1d2, R30 | met after round three |
| core clock, setup at global route (estimate, slow at 1.12 x capacitance) | WNS >= 0 | -0.082 ns after repair, TNS -0.085 ns, hold +0.034 ns | ae98687, R31 (as R27 and R30) | missed before routing, closed by the routed repair |
| channels per step at 120 MHz | >= 92 | 92 | S20 | met (RTL bench) |
| step length at 92 channels | <= 600 cycles | 588 | S20 | met (RTL bench) |
| drain, strobe to channel 0 | <= 48 cycles | 42 | S20 | met (RTL bench) |
| 96 channels at 125 MHz | >= 96 in <= 625 cycles | 96 in 612 | S20, S21 | met (RTL bench) |
| coverage, lines and branches | >= 90% | pass | S20 | met |
| mutants caught | 26 of 30 and 14 of 20 | 26 of 30, control 19 of 20 (S07); mutants passed in S20 | 66a7fe1, S07; S20 | met; survivors 5, 9, 15, 17 and control 92 change no port behaviour that the specification fixes (specification, Test) |
| size | about 33,000 instances (plan) | 49,726 synthesized cells (sign-off count); 76,394 standard cells and 1,175,225 um2 in the final database (area by stage below) | S20; area by stage R30 | planned size corrected |
| outline (goal at RTL freeze) | die area <= 3,820,000 um2 | 3,819,962 um2 (2394.72 x 1595.16 um, 1.501:1), 52.0% at floorplan | S20 goals | met |
| clock insertion and skew (own check) | <= 3.0 ns, <= 0.6 ns | base clk 2.144 ns, 0.302 ns slow; 1.049 ns, 0.212 ns fast; pclk 1.192 ns, 0.220 ns slow; revision clk 2.146 ns, 0.303 ns slow | R31 | met |
| clock slew at typ (sign-off) | <= 150 ps | base 109.42 ps (S20); revision 118.15 ps (S21) | S20, S21 | met |
| port registers against mean arrival (sign-off and own check) | <= 0.5 ns, aim 0.3 ns | base sign-off port skew 0.239 ns; own check clk 0.174 ns, pclk 0.174 ns at slow; revision sign-off 0.245 ns, own check clk 0.175 ns at slow | S20, S21, R31 | met |
| scan chains | 8 (7 clk, 1 pclk) | 768 or 769 flops in each clk chain, 95 in pclk; shift simulation through all eight on the final database | R31 | met |
| static IR drop | <= 3% per rail | base 0.123% VDD, 0.140% VSS; revision 0.128% VDD, 0.146% VSS | S20, S21 | met |
| power on the workload | figure | base 30.32 mW at 8.333 ns; revision 29.69 mW at 8.0 ns | S20, S21 | recorded |
| global route overflow | none | 0 | R31 | met |
| routing, DRC, LVS, GDS | clean | router 0 markers in every round, open-net stages found none; sign-off routing, DRC and LVS passed for both revisions | R31, S20, S21 | met |
| electrical (slew, capacitance, fanout, port buffers) | none over | none over | S20, S21 | met |
| setup endpoints below +0.323 ns (review R7) | count recorded | 36 on the base's final database | R30 | recorded |
| make signoff from a clean checkout | rebuilds all and runs every check | R31: one commit, empty build folder, every stage of both revisions, both sign-offs, every own check and the hand-off views; R30 before it the same without the views; stage keys redo a stage only when its inputs' content changes | ae98687, R31; 618d1d2, R30 | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order of both revisions | every view of both revisions written by `make handoff` within R31's `make signoff`; pin order equal to the committed view | ae98687, R31 | met |
| release 1.0 | `signoff run --release` on both revisions, nothing open | S22 base SIGNOFF PASS (30 passed), S23 revision SIGNOFF PASS (31 passed), on R31's databases | ae98687, R31, S22, S23 | met |
| metal density, the kit's deck (outside sign-off) | kit's minima | Metal2 26.8%, Metal3 30.7%, Metal4 33.2% global against 35%, ten windows under 25%, no TopMetal2; the rest pass | R31 | listed miss |
| RTL freeze | declared | at ef45ad5, changes 65f5607, 66a7fe1 and afe46c0 with reasons | a16ad8b | met |

Standard-cell area by stage (R30; `runs/README.rst` has the table): 736,536 um2
synthesized, 815,992 with scan flops, 985,203 after placement, 1,066,796 after
its setup repair, 1,147,191 after the clock tree, 1,170,239 after global route,
1,175,225 final, 64.1% of the core with the macros. Of the 59.6% added,
repeaters on long nets and setup paths are 30.8% of the synthesized area,
scan flops 10.8%, tie cells 8.8%, the clock tree 7.0% and hold buffers 1.4%
(run record of R30).

Known weaknesses:

- Five mutants of the sign-off draw survive (specification, Test).
- Slack figures before routing rest on placement and global-route estimates.
  The routed repair judges the nets that it changes by a placement estimate,
  which read 0.12 to 0.56 ns better than the extraction in the three rounds.
  Most of it (0.42 ns in round one, 0.18 ns in round two) is the setup repair
  stacking chains of `sg13g2_buf_1` at one spot, which legalization then
  spreads; the rest is the estimate's lack of via resistance (about 20 ohm a
  via in the extraction) and of via and coupling capacitance (run record of
  R30). The estimate's RC settings are not corrected for this.
- Ties are 8,888 cells and 64,506 um2 (5.5% of the standard-cell area): one
  `sg13g2_tiehi` per register without reset, because the kit's scan flop has a
  reset pin (5,095), and one per constant SRAM test or mask pin and logic
  constant.
- The revision's useful skew leaves 21 leaf clock buffers at `sg13g2_buf_2` to
  `buf_8`; their clock-pin slew reads up to 188.6 ps at the slow corner
  (trial on R28), within the round's 0.19 ns bound, which rests on the
  slow-to-typical ratio of one pin, and 118.15 ps at typical in sign-off
  (S21).
- The SRAM fast views are at -55 C where the fast corner is -40 C.
- Hold margins at the fast corner are small: +0.044 ns in shift at
  `scan_out[7]` and +0.052 ns in func at a macro data input.
- The shift-mode paths between the two clocks' registers are bounded rather
  than hold-timed, with the reason in the shift constraints.
- Until 6d2ae5d every electrical repair left the shift-mode reset bypass net
  alone, since the functional constraints fix its value; other nets that only
  shift mode uses may have been missed the same way, and only the shift-mode
  sign-off shows them.
- The router can leave an open on a net without a marker (R26's clock trunk
  net); the open-net stages route such nets again and the finish stage and
  `make check-opens` fail on one.
- The stored global routes of a routed database miss pins of cells that a round
  moved, which stops buffering with RSZ-0074 in a later round; the base's third
  round sizes only, and the revision routes the nets of its repaired paths
  globally again first.
- Hand-off views: the Liberty views carry no OCV and scalar setup and hold
  arcs. Release 1.0's views have one clock-to-output table per output, whose
  earliest arrival is up to 48.1 ps later than the block's (every one of the
  388 output transitions over 1 ps late, R31), and its `pclk` pin has no
  buffer (0.26 pF at slow). Both are fixed in the flow from R32 on (early
  arcs on every output, a buffer at each clock pin), but no release carries
  them yet. The early arcs are checked at the SDC's 0.020 pF load only. 119
  inputs have no diode inside, and the worst already reaches a cumulative
  antenna ratio of 162 of 200 (`apb_paddr[6]`). See the integration notes.
- Equivalence with the RTL is not a full proof. Sign-off compares each
  revision's final netlist, in functional mode and without the eight
  `scan_out` outputs, with the synthesized netlist and with the RTL (S20 for
  the base, S21 for the revision, with the same result). Against the
  synthesized netlist every compare point is proved: 186 outputs, the next
  state, clock and reset of 5,474 registers, and 3,518 macro inputs. Against
  the RTL, 272 of 19,769 compare points are left undecided by the proof (bits
  6 to 39 of the product register in each of the eight MAC lanes) and rest on
  64 random runs of 20,000 cycles, which found no difference. The revision is
  proved equal to the base only through the synthesized netlist, because no
  check compares the two final netlists and the frozen check compares their
  structure alone. From R32 on, `make check-eco-rounds` proves each routed
  round of both revisions equivalent to the one before it (every register,
  clock-gate and macro input, 31,088 compare points, scan logic included, no
  constant set), which with sign-off's proof of each final netlist against
  the synthesized netlist ties every round to that netlist; R32's
  base and revision chains passed all 15 pairs. Registers are matched by name, not proved
  sequentially. The requirement that each ECO round be proved equivalent to
  the frozen RTL is still not met as a proof, because of the 272 points.
- Metal density: release 1.0's GDS fails the kit's density deck (`make
  density`, which sign-off's configuration does not run) in ten 800 um windows
  over the logic on Metal2 to Metal4 (under 25%), so a chip with it inside
  cannot pass density over the block. The fill of the flow from R32 on passes
  every window (R32 base: Metal2 35.7%, Metal3 37.9%, Metal4 47.2% over the
  block), but no release carries it yet.
- Fill and timing: sign-off's extraction cannot see fill (OpenRCX ignores
  fill shapes and cannot extract floating metal), so every sign-off figure is
  without fill. Taken as grounded metal, an upper bound, R32's fill takes the
  base's worst setup slack from +0.014 to -0.030 ns at slow (`make
  fill-timing`; integration notes, Fill and timing).
- Routes into the SRAM pin channels: the channels' mouths are full, and nets
  into them are routed up a neighbouring channel and over the macros, up to
  1.6 mm beyond their pins' span, in every build. From R32 on a repeater goes
  at the middle of any such net whose load breaks the slew limit (three in
  R32's base); the floorplan's channels are not widened.
- The 125 MHz revision built on R32's base misses setup at 8.0 ns (Status);
  release 1.1 is not made.
- The revision's stage keys hold the build folders' paths in their settings,
  so the same folder reached by another name (a link) reads as changed and
  make starts the revision again; give BUILD the same spelling every time.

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
                               # two repair rounds and a useful-skew round, each with an open-net
                               # stage, then repeaters on detoured nets
make signoff                   # everything from the checkout: sign-off and own checks of both
                               # revisions, then the hand-off views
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
(runs C17 to C19, 21 passed, 0 failed). CI does not run the stages
from the clock tree on; `make signoff` does, in about four hours at 8 threads.
