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

![final base by unit](runs/r33_units.png)

Final database of the base in release 1.1 (run R33, bit-identical to R32's)
with the cells coloured by unit. The twelve macros stand in a wall along the
north edge, flush with the core's west edge, with the memory port registers in
the pin channels between facing pairs. The MAC lanes take the south half and
the west end. The plant, controller, transform and probe lie in the middle
under the state macros, and the sequencer, APB side and stream units lie
further east under the voltage and injection pairs. Gates and repeaters whose
names carry no unit take the unit of their nearest named neighbours
(`make finish` draws it as `reports/units.png`, with `flow/lib/unit_map.tcl`
and `flow/lib/unit_image.py`).

The documents are in `doc/`: the specification (Converter model bank:
specification), the port and register view (Converter model bank: interface),
the review table (Design review) and the integration notes (Converter model
bank: integration notes). Run records are in `runs/`.

## Release 1.1

Release 1.1 is commit 95c0637. The previous release, 1.0, is commit ae98687.
At 95c0637 `make signoff THREADS=8 SIGNOFF_REVISION_ARGS=--record` ran in a
fresh clone from an empty build folder, with the lock beside it (run R33,
260 minutes, exit 0): it built every stage of both revisions, ran the sign-off
command and every own check on each, wrote the hand-off views of both and ran
the kit's density deck on both GDS files. `signoff run --release` then ran on
each revision's databases from R33, each with its own `--out`:

| revision | `make signoff` (R33) | `signoff run --release` |
|---|---|---|
| base, 120 MHz | S28: SIGNOFF PASS, 30 passed | S30: SIGNOFF PASS, 30 passed |
| 125 MHz revision | S29: SIGNOFF PASS, 30 passed (figures recorded) | S31: SIGNOFF PASS, 31 passed |

The revision's sign-off in R33 recorded its figures anew (`--record`), with
this reason: its base is new (the clock pin buffer changes the tree, and the
routes after it), and its third round is new, so its figures no longer match
release 1.0's (the share of cells changed went from 0.114% to 0.232%). The
base's figures were recorded anew once before, from S25 on R32's base, for the
same first reason; R33's base is bit-identical to R32's, and S28 held them.
The records are committed after 95c0637, so that commit's own `runs/signoff.csv`
holds the revision's figures of release 1.0.

What release 1.1 changes from release 1.0, and why (run records of R32 and R33):

| change | release 1.0 (R31) | release 1.1 (R33) |
|---|---|---|
| a buffer at every clock pin, so that the chip drives one gate and the block owns its tree's slew | `pclk` pin 0.2644 / 0.2390 / 0.2138 pF (slow / typ / fast), 2.06 mm of wire behind it | `pclk` 0.0194 / 0.0202 / 0.0211 pF; `clk` 0.0192 / 0.0200 / 0.0210 pF in both |
| fill cut to the kit's filler rules, so that every 800 um window passes | ten windows under 25% on Metal2 to Metal4; Metal2 26.8%, Metal3 30.7%, Metal4 33.2% | every window of both revisions passes; Metal2 35.7%, Metal3 37.9%, Metal4 47.2% over the base (47.3% on the revision) |
| early clock-to-output arcs, so that the views are never optimistic for chip hold | every one of the 388 output transitions up to 48.1 ps later than the block | every one of the 388 at least 5.9 ps earlier than the block, in both revisions, at every corner |
| repeaters on nets detoured round the macros | none needed by chance | three SRAM data inputs of the base given one each (0.718 ns of slew before, limit 0.595) |
| the revision's third round takes out buffer chains on failing paths and moves a weak driver's repeater to its side | 21 leaf buffers resized for useful skew | 55 chain buffers taken out, one repeater moved, 4 leaf buffers resized |
| each routed round proved equivalent to the one before | not checked | 7 of 7 base pairs and 8 of 8 revision pairs, 31,088 compare points each |
| base at sign-off | S20: setup +0.205 ns, hold +0.044 ns | S28: setup +0.014 ns at slow, hold +0.013 ns at fast |
| revision at sign-off | S21: setup +0.047 ns at 8.0 ns, hold +0.045 ns, 0.114% of cells changed | S29: setup +0.039 ns at 8.0 ns, hold +0.013 ns at fast, 0.232% of cells changed (76 added, 101 moved) |
| the fill's load on timing, as grounded metal (an upper bound; side run) | its squares 1 um from the wires cost 0.034 ns on the base and 0.071 ns on the revision | base +0.014 to -0.030 ns, revision +0.039 to -0.141 ns at slow |
| antenna reading with the kit's diffusion credit edited out | run as a listed miss | removed: not a rule of the process |

Open at the release, and why: two notes on the locked limits, which stand as
locked (the cell limit of 66,000 against the requirement's estimate of about
33,000 instances, which the design's 49,726 synthesized cells meet; and the
fast corner at -40 C, for which the kit has SRAM views at -55 C only); the
equivalence with the RTL, in which the lane multiplier products rest on random
cycles rather than a proof; the fill's load on timing, known only as a
grounded bound that neither revision's setup margin covers; and the other
known weaknesses (Status). At the release the sign-off command leaves out the
kit's extra DRC rules on a block of over 10,000 cells; S28 and S29 ran them
and passed. `signoff/pending` is empty.

The base of R32 and R33 closed with less margin than release 1.0's: the tree
with the pin buffer changes the placement around its buffers, the routes then
differ, and the final setup slack came out at +0.014 ns where release 1.0 had
+0.205 ns. On that base the revision's old third round left -0.138 ns at
8.0 ns (S26, R32); the new one closes it (run record of R33).

A release is named by its commit. To build release 1.1 again, check out its
commit in a clone and run the sign-off flow from an empty build folder, with
the revision's figures recorded as in R33 (or check out the commit after
95c0637 that adds the run record of R33 and its recorded figures, which
changes no build input, and leave the argument out):

```
git checkout 95c0637
rm -rf build && mkdir build
make signoff THREADS=8 SIGNOFF_REVISION_ARGS=--record
```

## Release 1.0

Release 1.0 is commit ae98687. At that commit `make signoff THREADS=8` ran in
a fresh clone from an empty build folder (run R31), and `signoff run
--release` then ran on each revision's databases, each with its own `--out`:

| revision | `make signoff` (R31) | `signoff run --release` |
|---|---|---|
| base, 120 MHz | S20: SIGNOFF PASS, 30 passed | S22: SIGNOFF PASS, 30 passed |
| 125 MHz revision | S21: SIGNOFF PASS, 31 passed | S23: SIGNOFF PASS, 31 passed |

Its clock pin `pclk` has no buffer, its GDS fails the kit's density deck in
ten windows, and its timing views give each output's earliest arrival from its
latest path; release 1.1 fixes all three. To build it again: `git checkout
ae98687`, an empty `build/`, and `make signoff THREADS=8` (see
`runs/r31_release.rst`).

## Status

**Both revisions are signed off and released as 1.1 (commit 95c0637): the
120 MHz base and the 125 MHz revision, each SIGNOFF PASS from one clean `make
signoff` (R33: S28 and S29) and from `signoff run --release` (S30 and S31).**
The previous release is 1.0 (commit ae98687).

R33 is `make signoff THREADS=8 SIGNOFF_REVISION_ARGS=--record` at commit
95c0637 in a fresh clone whose build folder began empty, with the lock beside
it (run record `runs/r33_release_1_1.rst`). It built every stage of the base
and of the revision, ran the sign-off command on both, every own check, the
hand-off views of both and the kit's density deck on both GDS files. S28
(base) passed 30 checks with setup +0.014 ns at 8.333 ns, hold +0.013 ns, clock
slew 114.51 ps, IR drop 0.115% VDD and 0.136% VSS and power 30.32 mW, held to
the figures recorded from S25. S29 (revision) passed 30 checks with setup
+0.039 ns at 8.0 ns (func, slow), hold +0.013 ns (fast, the same APB input as
the base), clock slew 114.51 ps, IR drop 0.120% VDD and 0.141% VSS, power
29.87 mW and 0.232% of cells added or moved (76 added, 101 moved, 129 resized,
60 removed; limit 4%), recorded anew (Release 1.1). The own checks passed: on
the base reset structure, floorplan and scan targets, scan shift through all
eight chains, four-state, clock tree (with each clock pin's buffer) and open
nets; on the revision the clock tree, open nets and the frozen clock tree; on
both the equivalence of each routed round with the one before it. The density
deck passed on both GDS files, and the view check found every early output
arc of both revisions no later than the block.
R33's base database is bit-identical to R32's, and its revision's to the
trial of the new third round on R32 (run record of R33). `signoff/pending` is
empty.

The revision closes by its third ECO round. It takes out chains of
single-strength buffers that the base's buffering left on paths which the
faster clock makes critical (55 buffers), moves the repeater of one weak gate
(lane 2's operand select `sg13g2_nand4_1`) to its side, resizes 4 leaf clock
buffers for useful skew (the one freedom the frozen tree keeps), and sizes
what is left. On R32's base the older third round, skew and sizing alone, left
-0.138 ns (S26).

Stages are redone by the content of what they read, never by file dates
(stage keys, `flow/flow.mk`): a checkout laid anew over R30's folder redid
nothing, and a one-line change to the third round's settings redid that round
and the stages after it alone.

RTL freeze is declared at commit ef45ad5. Three changes followed it, each with
its reason in the specification (RTL freeze): the registered APB grant
(65f5607), an assertion on the APB read target that backs a multicycle
constraint (66a7fe1), and port B registers of the two-port memories that load
in every cycle (afe46c0). Neither revision has changed RTL since.

Every figure below comes from R33 (`make signoff` at 95c0637 from an empty
build folder, release 1.1) and its sign-offs S28 (base) and S29 (revision),
unless the row names another run. R33's base is bit-identical to R32's, so
R32's figures of the base's stages hold for it.

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| core clock, setup and hold at sign-off (extracted, both modes, three corners), base | WNS >= 0, hold >= 0 | S28: func setup +0.014 ns at slow, shift +1.642 ns; hold +0.013 ns at fast in both modes (APB input `apb_pwdata[16]`); equal to S25 and S30 | 95c0637, R33, S28 | met |
| core clock at 8.0 ns, 125 MHz revision by ECO | WNS >= 0, hold >= 0, within 4% of cells | S29: setup +0.039 ns at 8.0 ns (func, slow), TNS 0; hold +0.013 ns (fast); 0.232% of cells added or moved (76 added, 101 moved, 129 resized, 60 removed); the older third round on the same base: -0.138 ns on 3 endpoints (R32, S26) | 95c0637, R33, S29 | met |
| each ECO round proved equivalent to the frozen RTL | proof | final netlist of each revision against the synthesized netlist: every compare point proved (186 outputs, 5,474 registers, 3,518 macro inputs, functional mode); each routed round against the one before it: 15 of 15 pairs proved (7 base, 8 revision, 31,088 compare points each, `make check-eco-rounds`); against the RTL: 272 of 19,769 compare points (lane multiplier products) rest on 64 random runs of 20,000 cycles without a difference | 95c0637, R33, S28, S29 | not met as a proof |
| revision, frozen items | RTL, pins, macro placement, clock-tree structure (buffers may be resized) | S29 frozen: ports, logic, clock tree (4 leaf buffers resized, listed), pins, pin order, outline; own check: 4 leaf buffers resized, no clock cell added, removed or moved (1,034 clock nets) | 95c0637, R33, S29 | met |
| core clock, extracted before and after each routed-repair round | WNS >= 0 | base: -0.533 ns before; -0.537 ns after round one (estimate +0.125 ns); -0.094 ns after round two (estimate +0.297 ns); +0.014 ns after round three (estimate +0.215 ns); revision at 8.0 ns: -0.319 ns before, -0.217 ns after round one (estimate -0.137 ns), -0.219 ns after round two (estimate -0.204 ns), +0.039 ns after round three (estimate +0.055 ns) | 95c0637, R33 | met after round three |
| core clock, setup at global route (estimate, slow at 1.12 x capacitance) | WNS >= 0 | -0.283 ns after repair, TNS -0.314 ns, hold +0.003 ns | 95c0637, R33 (as R32) | missed before routing, closed by the routed repair |
| channels per step at 120 MHz | >= 92 | 92 | S28 | met (RTL bench) |
| step length at 92 channels | <= 600 cycles | 588 | S28 | met (RTL bench) |
| drain, strobe to channel 0 | <= 48 cycles | 42 | S28 | met (RTL bench) |
| 96 channels at 125 MHz | >= 96 in <= 625 cycles | 96 in 612 | S28, S29 | met (RTL bench) |
| coverage, lines and branches | >= 90% | 98.8% lines, 98.2% branches | S28 | met |
| mutants caught | 26 of 30 and 14 of 20 | 26 of 30, control 19 of 20 (S07); mutants passed in S28 | 66a7fe1, S07; S28 | met; survivors 5, 9, 15, 17 and control 92 change no port behaviour that the specification fixes (specification, Test) |
| size | about 33,000 instances (plan) | 49,726 synthesized cells (sign-off count); 76,416 placed cells and 1,176,243 um2 in the base's final database | S28 | planned size corrected |
| outline (goal at RTL freeze) | die area <= 3,820,000 um2 | 3,819,962 um2 (2394.72 x 1595.16 um, 1.501:1), 52.0% at floorplan | S28 goals | met |
| clock pins | one root buffer at each clock pin | `clk` and `pclk` each drive one `sg13g2_buf_16` 30.1 um from the pin; pin capacitance `clk` 0.0192 / 0.0200 / 0.0210 pF, `pclk` 0.0194 / 0.0202 / 0.0211 pF (slow / typ / fast) | R33 (own check), R32 (views) | met |
| clock insertion and skew (own check) | <= 3.0 ns, <= 0.6 ns | base clk 2.144 ns, 0.302 ns slow; 1.044 ns, 0.208 ns fast; pclk 1.152 ns, 0.176 ns slow; revision the same to the picosecond (clk 2.144 ns, 0.302 ns slow; pclk 1.152 ns, 0.176 ns slow) | R33 | met |
| clock slew at typ (sign-off) | <= 150 ps | base 114.51 ps (S28); revision 114.51 ps (S29) | S28, S29 | met |
| port registers against mean arrival (sign-off and own check) | <= 0.5 ns, aim 0.3 ns | base sign-off port skew 0.268 ns; own check clk 0.174 ns, pclk 0.124 ns at slow; revision sign-off 0.268 ns | S28, S29, R33 | met |
| scan chains | 8 (7 clk, 1 pclk) | 768 or 769 flops in each clk chain, 95 in pclk; shift simulation through all eight on the final database | R33 | met |
| static IR drop | <= 3% per rail | base 0.115% VDD, 0.136% VSS; revision 0.120% VDD, 0.141% VSS | S28, S29 | met |
| power on the workload | figure | base 30.32 mW at 8.333 ns; revision 29.87 mW at 8.0 ns | S28, S29 | recorded |
| global route overflow | none | 0 | R33 | met |
| routing, DRC, LVS, GDS | clean | router 0 markers in every round, open-net stages found none; sign-off routing, DRC (fill included) and LVS passed for both revisions | R33, S28, S29 | met |
| electrical (slew, capacitance, fanout, port buffers) | none over | none over | S28, S29 | met |
| setup endpoints below +0.323 ns (review R7) | count recorded | 39 on the base's final database | R33 | recorded |
| make signoff from a clean checkout | rebuilds all and runs every check | R33: one commit, empty build folder, every stage of both revisions, both sign-offs, every own check, the hand-off views and the density deck; stage keys redo a stage only when its inputs' content changes | 95c0637, R33 | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order of both revisions; never optimistic | every view of both revisions written by `make handoff` within R33's `make signoff`; pin order equal to the committed view; the view check compares the earliest clock-to-output of all 388 output transitions at every corner with the block: every early arc at least 5.9 ps earlier, in both revisions; clock pins 0.0192 to 0.0211 pF | 95c0637, R33 | met |
| release 1.1 | `signoff run --release` on both revisions, nothing open | S30 base SIGNOFF PASS (30 passed), S31 revision SIGNOFF PASS (31 passed), on R33's databases | 95c0637, R33, S30, S31 | met |
| metal density, the kit's deck | every 800 um window of the block; global minima are the chip's | every window of both revisions passes; over the block Metal1 45.6%, Metal2 35.7%, Metal3 37.9%, Metal4 47.2%, Metal5 36.2% (base); TopMetal2 0%, the chip's grid layer | R33 | met (windows); the chip's global TopMetal2 listed |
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
- The revision's useful skew leaves 4 leaf clock buffers smaller (three at
  `sg13g2_buf_2`, one at `buf_8`), within the round's 0.19 ns bound on clock
  slew at slow, which rests on the slow-to-typical ratio of one pin; the worst
  clock slew at typical stays 114.51 ps, as in the base (S29).
- The revision's third round judges each chain buffer that it takes out and
  the repeater that it moves on the placement estimate of the nets that it
  changes; the round's estimate read +0.055 ns and the extraction +0.039 ns
  (R33). A chain buffer that fails its test is put back under a new name
  (its old name with a number added; five in R33, so S29 counts 60 removed
  where 55 stay out), not under its own name as the comment in
  `flow/lib/eco_unbuffer.tcl` says. The base's buffering still builds such
  chains; they cost the base nothing at 8.333 ns, and the base keeps them.
- The installed `repair_timing` cannot remove buffers here: with its buffer
  removal on, it stopped with a segmentation fault (R33 run record), so the
  flow keeps it off and removes chain buffers with its own step.
- `duplicates` finds the failing-endpoint loop written twice in
  `flow/lib/eco_unbuffer.tcl` (its two steps); it is left as built in release
  1.1, since a change to that file redoes the revision.
- The SRAM fast views are at -55 C where the fast corner is -40 C.
- Setup and hold margins are thin: the base closes at +0.014 ns setup (slow)
  and +0.013 ns hold (fast, at the APB input `apb_pwdata[16]`, against the
  chip's data arriving no earlier than the block's mean clock), the revision
  at +0.039 ns and +0.013 ns (S28, S29).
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
  arcs. Release 1.1's early clock-to-output arcs are checked on every output
  at the SDC's 0.020 pF load only. Release 1.0's views are optimistic for chip
  hold by up to 48.1 ps, and its `pclk` pin has no buffer (0.26 pF at slow);
  a chip that still holds release 1.0 keeps those. 119 inputs have no diode
  inside, and the worst already reaches a cumulative antenna ratio of 162 of
  200 (`apb_paddr[6]`). See the integration notes.
- Equivalence with the RTL is not a full proof. Sign-off compares each
  revision's final netlist, in functional mode and without the eight
  `scan_out` outputs, with the synthesized netlist and with the RTL (S28 for
  the base, S29 for the revision, with the same result). Against the
  synthesized netlist every compare point is proved: 186 outputs, the next
  state, clock and reset of 5,474 registers, and 3,518 macro inputs. Against
  the RTL, 272 of 19,769 compare points are left undecided by the proof (bits
  6 to 39 of the product register in each of the eight MAC lanes) and rest on
  64 random runs of 20,000 cycles, which found no difference. What is a full
  proof for the revision: its final netlist against the base's, through
  `make check-eco-rounds`, which proves each routed round of both revisions
  equivalent to the one before it (every register, clock-gate and macro
  input, 31,088 compare points, scan logic included, no constant set;
  in R33 all 15 pairs passed, seven of the base and eight of the revision), and through sign-off's proof of both final netlists against
  the synthesized netlist. In both, registers are matched by name, not proved
  sequentially. What is not: the revision, like the base, against the RTL,
  because of the 272 points, so the requirement that each ECO round be proved
  equivalent to the frozen RTL is not met as a proof.
- Metal density: sign-off's configuration does not run the kit's density
  deck; `make density` runs it on both GDS files, and release 1.1 passes every
  window. Release 1.0's GDS fails it in ten 800 um windows over the logic on
  Metal2 to Metal4.
- Fill and timing: sign-off's extraction cannot see fill (OpenRCX ignores
  fill shapes and cannot extract floating metal), so every sign-off figure is
  without fill. Taken as grounded metal, an upper bound, the fill takes the
  base's worst setup slack from +0.014 to -0.030 ns and the revision's from
  +0.039 to -0.141 ns at slow (`make fill-timing`, on R32's base and on the
  revision's trial database, both bit-identical to R33's; integration notes,
  Fill and timing). Neither margin covers that bound; the real, floating fill
  couples less, by an amount that no tool here extracts.
- Routes into the SRAM pin channels: the channels' mouths are full, and nets
  into them are routed up a neighbouring channel and over the macros, up to
  1.6 mm beyond their pins' span, in every build. From R32 on a repeater goes
  at the middle of any such net whose load breaks the slew limit (three in
  R32's base); the floorplan's channels are not widened.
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
95c0637, the release 1.1 commit (C20 and C21), and 9 minutes at 4c3d58e with
its records (C22; 21 passed, 0 failed in each). CI does
not run the stages from the clock tree on; `make signoff` does, in about
four hours and twenty minutes at 8 threads (R33).
