# avm_bank: converter model bank

`avm_bank` is the average-value converter model bank of a hardware-in-the-loop
plant simulator chip. In every 5 us step it advances up to 128 grid-tied
inverter models (PLL, dq current loops, LCL filter and DC link) and streams
their injected currents back to the network solver. Eight MAC lanes run a
48-term program per channel under a generated static issue table, one channel
every six cycles, with the states, coefficients, sine table and stream buffers
in twelve IHP SG13G2 SRAM macros. The block is hardened flat in IHP SG13G2 for
120 MHz, and a 125 MHz revision is planned as a timing ECO on the routed
database.

![routed database](runs/r24_final.png)

Run R24 (from a clean checkout of afe46c0, with the floorplan of 83b98f4 and the
routed repair of 6d2ae5d), final database: the twelve macros in a wall along
the north edge, flush with the core's west edge, with their pin channels
between facing pairs, and the logic below.

The documents are in `doc/`: the specification (Converter model bank:
specification), the port and register view (Converter model bank: interface),
the review table (Design review) and the integration notes (Converter model
bank: integration notes). Run records are in `runs/`.

## Status

**Not signed off.** The last whole sign-off run, S10 (`make signoff` on run
R24 with the routed repair, from a clean checkout of afe46c0 with the
floorplan of 83b98f4 and the routed repair of 6d2ae5d, recorded in
`runs/signoff.csv`), ended SIGNOFF FAIL with 26 checks passed and two failed,
slack and electrical, which ran without pending rows. Functional setup at slow
is -0.175 ns on 3 of 17,045 endpoints (TNS -0.43 ns): `u_seq.phase[1]` to
`u_apb.u_core.granted_q`, and `u_state_1.rdata[29]` and `[31]` to
`u_apb.u_core.ack_rdata` (-0.159 and -0.098 ns). One macro output,
`u_inj_beta.u_macro/A_DOUT[14]`, carries 66.55 fF for 64 at slow. Shift mode,
hold at every corner, clocks, IR drop (0.116% VDD, 0.141% VSS), DRC, LVS,
equivalence, crossings, structure, gate-level simulation, power (30.40 mW),
mutants, coverage and every other check passed, and so did all own checks
(reset structure, floorplan, scan shift through all eight chains, four-state,
clock tree). Both misses are in `signoff/pending`.

The routed repair of R24 took the extracted routes from -0.257 ns setup and
-0.001 ns hold, and S09's shift-mode miss of 3.77 ns, to the figures above: it
routed the whole block again (1,011 cells added, 8,002 s) and converged with no
marker. The 125 MHz revision was built from R24's final database up to its
detailed route: at 8.0 ns its repair read -0.508 ns before and +0.032 ns after
(estimate), with 51 cells added and 70 moved, but the incremental route was at
464 violations after nine passes when the session ended, so it has no final
database and no sign-off run (run record of R24).

RTL freeze is declared at commit ef45ad5. Three changes followed it, each with
its reason in the specification (RTL freeze): the registered APB grant
(65f5607), an assertion on the APB read target that backs a multicycle
constraint (66a7fe1), and port B registers of the two-port memories that load
in every cycle (afe46c0). Open items are in `signoff/pending`.

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| core clock, setup at slow with OCV, after the tree | 8.333 ns, WNS >= 0 | WNS +0.240 ns, TNS 0, hold +0.043 ns (placement parasitics; R23: -0.466 ns) | afe46c0, R24 | met |
| core clock, setup and hold at sign-off (extracted) | WNS >= 0, hold >= 0 | func setup -0.175 ns (3 endpoints, TNS -0.43 ns), hold +0.005 ns; shift met (S09 before the routed repair: -0.257 ns, shift -3.77 ns; S08: -0.775 ns) | afe46c0 with 83b98f4 and 6d2ae5d, R24 and S10 | open |
| core clock, setup at global route (estimate, slow at 1.12 x capacitance) | WNS >= 0 | +0.128 ns after repair, TNS 0, hold +0.020 ns (R23: -0.221 ns with the read-target exception) | afe46c0, R24 | met |
| core clock, setup and hold on the extracted routes before routed repair | WNS >= 0, hold >= 0 | setup -0.257 ns, TNS -0.3 ns, hold -0.001 ns; routed repair estimate +0.096 ns and +0.051 ns, extracted after it -0.175 ns and +0.020 ns (R23: -0.775, -18.4, -0.236 ns) | afe46c0 and 6d2ae5d, R24 | open |
| trial placement WNS (first-pass target) | no worse than -0.42 ns | -0.310 ns after setup repair | d9df0e9, R18 and R19 | met |
| hold at fast, after the tree | >= 0 | +0.050 ns (placement parasitics) | d9df0e9, R19 | met before routing |
| channels per step at 120 MHz | >= 92 | 92 | a9d01db, S02 | met (RTL bench) |
| step length at 92 channels | <= 600 cycles | 588 | a9d01db, S02 | met (RTL bench) |
| drain, strobe to channel 0 | <= 48 cycles | 42 | a9d01db, S02 | met (RTL bench) |
| 96 channels at 125 MHz | >= 96 in <= 625 cycles | 96 in 612 | a9d01db, S02 | met (RTL bench) |
| coverage, lines and branches | >= 90% | pass | a9d01db, S02 | met |
| mutants caught | 26 of 30 and 14 of 20 | 26 of 30, control 19 of 20 | 66a7fe1, S07 | met; survivors 5, 9, 15, 17 and control 92 change no port behaviour that the specification fixes (specification, Test), so they stay without a test |
| size | about 33,000 instances (plan) | 49,726 synthesized cells (sign-off count), cell area 736,536 um2 at synthesis | afe46c0, R24 and S09 | planned size corrected |
| die aspect, utilization at floorplan | 1.5:1, 52% | 1.501 (2394.72 x 1595.16 um), 52.0% | afe46c0, R24 | met |
| clock insertion and skew (own check) | <= 3.0 ns, <= 0.6 ns | clk 2.144 ns, 0.302 ns slow; 1.047 ns, 0.211 ns fast; pclk 1.191 ns, 0.220 ns slow (final database) | afe46c0 with 83b98f4, R24 and S09 | met |
| clock slew at typ (sign-off) | <= 150 ps | clocks check passed every item (S09: 131.5 ps; S08: 229.4 ps) | afe46c0 with 83b98f4 and 6d2ae5d, S10 | met |
| port registers against mean arrival (own check) | <= 0.5 ns, aim 0.3 ns | clk 0.174 ns slow; pclk 0.175 ns slow, 0.142 ns fast | afe46c0 with 83b98f4, R24 and S09 | met |
| scan chains | 8 (7 clk, 1 pclk) | 7 of 769 or 770 flops, 1 of 95 | d9df0e9, R18 | met |
| static IR drop | <= 3% per rail | 0.116% VDD, 0.141% VSS (S08: 0.10%, S04: 3.49%) | afe46c0 with 83b98f4 and 6d2ae5d, S10 | met |
| global route overflow | none | 0 after 13 extra iterations | afe46c0, R24 | met |
| routing, DRC, LVS, GDS | clean | router 0 markers, 0 antenna violations, LVS pass, DRC deck 0 markers | afe46c0 with 83b98f4 and 6d2ae5d, R24 and S10 | met |
| 125 MHz revision by ECO | sign-off within 4% | repair at 8.0 ns: -0.508 ns to +0.032 ns (estimate), 51 cells added and 70 moved (0.15%); route not converged (464 violations after nine passes), not signed off | e36d86e, R24 | open |
| RTL freeze | declared | at ef45ad5, changes 65f5607, 66a7fe1 and afe46c0 with reasons | a16ad8b | met |
| make signoff from a clean checkout | rebuilds all and runs every check | ran in the R24 clone with the routed repair and SIGNOFF_REVISION=0; own checks passed | afe46c0 with 83b98f4 and 6d2ae5d, S10 | revision not in that run |
| setup endpoints below +0.323 ns (review R7) | count recorded | 11 after the routed repair, 33 before (R23: 435) | afe46c0 with 83b98f4 and 6d2ae5d, S10 and S09 | recorded |
| electrical (slew, capacitance, port buffers) | none over | 1 macro output at 66.55 fF for 64 (S09: 64 slew pins, a fanout of 60, 7 macro outputs); edges, fanout and port buffers met | afe46c0 with 83b98f4 and 6d2ae5d, S10 | open |
| power on the workload | figure | 30.40 mW | afe46c0 with 83b98f4 and 6d2ae5d, S10 | recorded |

Known weaknesses: five mutants of the sign-off draw survive (specification,
Test). Slack figures before routing rest on placement and global-route
estimates; on R24 the extraction read 0.39 ns worse than the global-route
estimate (-0.257 against +0.128 ns). The routed repair routes the whole block
again once it touches more than 300 nets, which took R24 about two hours, and
its antenna round then stayed on one Metal2 short for many passes; the stage
now routes the nets of the last markers anew (flow/lib/markers.tcl), not yet
run in full. The revision's incremental route with every unchanged cell locked
fell by about a third a pass (13,539 to 464 in nine passes). The base still
misses setup on three APB core endpoints and one macro output load after its
routed repair, which repairs once only; a second round is not in the flow. Until 6d2ae5d every electrical repair left the shift-mode reset
bypass net alone, since the functional constraints fix its value; other nets
that only shift mode uses may have been missed the same way, and only the
shift-mode sign-off shows them. The SRAM fast views are at -55 C where the
fast corner is -40 C. The shift-mode paths between the two clocks' registers
are bounded rather than hold-timed, with the reason in the shift constraints.
The floorplan of R24 came from 83b98f4 pulled into the clone after its first
floorplan failed, and its routed repair from 6d2ae5d with the stage outputs
before it marked current, so a fresh `make` rebuilds every stage with the
electrical repair in both modes.

## Layout

```
rtl/          SystemVerilog, one module per file (avm_issue_pkg.sv is generated)
tools/        issue-table generator and its report
model/        bit-exact reference model and the case generator
tb/           self-checking testbench
tests/cases/  inputs and expected results written by model/gen_cases.py, and check inputs
constraints/  SDC per mode (func, shift)
flow/         Tcl flow library (lib/) and this block's settings (avm_bank/)
scripts/      own checks (floorplan targets, reset structure) and the CI steps
signoff/      sign-off configuration, locked limits and the pending list
runs/         run table, run records and pictures
doc/          specification, interface, review table, integration notes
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
make repair                    # setup repair on the placement (about 15 minutes)
make cts                       # clock tree, setup and hold repair (about 17 minutes)
make global-route route eco finish  # routing, routed repair, final database and GDS
                               # (FINISH_INPUT=build/avm_bank/5_route.odb finishes without the repair)
make eco-revision              # 125 MHz revision: timing ECO on the final database, in build/avm_bank_eco/
make signoff-revision          # sign-off of the 125 MHz revision (signoff/avm_bank_eco.toml)
make signoff                   # everything from the checkout, the sign-off command, the own checks and the revision
make check-clock-tree          # insertion, skew and port-register spread per corner
make check-floorplan           # floorplan and scan targets on the placed database
make check-reset-structure     # no macro input or output port driven by a flop with its reset in use
make signoff-function          # signoff: lock, design, bench, coverage, mutants
python3 tools/gen_issue_table.py    # regenerate rtl/avm_issue_pkg.sv and tools/issue_table.txt
python3 model/gen_cases.py          # regenerate tests/cases
```

`build/` is a plain folder (or a link to a cache) and is never committed.

## Test

The test command, which CI runs, is `bash .ci/run`. It runs the steps of
`scripts/ci.sh`: the issue-table check and its negative case, the model's
self-check, the committed cases against the model, `signoff run --only
lock,design,bench,coverage,mutants`, the reset-structure check on its good and
bad inputs and on the synthesized netlist, the flow through detailed placement
with the scan chains stitched, the floorplan and scan-target check and its
negative case, the scan stage's negative cases, the shift simulation through
every chain and the four-state simulation, each with its negative case, and
`signoff run --early` on the placed database. It closes with a line
`ci: N passed, N failed`. From a fresh clone with an empty HOME it took 10
minutes at commit 6de07dc (run C08, 19 passed, 0 failed); the commits after it
change documents, run records and the clock-tree stage, which CI does not run.
