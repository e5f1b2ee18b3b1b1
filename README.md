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

![routed database](runs/r23_final.png)

Run R23 (from a clean checkout, commits 65f5607 to a2198df), final database
without the routed repair: the twelve macros in a wall along the north edge
with their pin channels between facing pairs, and the logic below.

The documents are in `doc/`: the specification (Converter model bank:
specification), the port and register view (Converter model bank: interface),
the review table (Design review) and the integration notes (Converter model
bank: integration notes). Run records are in `runs/`.

## Status

**Not signed off.** The last whole sign-off run, S08 (`make signoff` on run
R23 from a clean checkout, commit a2198df, finished without the routed repair,
recorded in `runs/signoff.csv`), ended SIGNOFF FAIL with 25 checks passed, clocks
failed, and slack and electrical open. Setup at slow is -0.775 ns on 83 of
17,069 endpoints (TNS -18.35 ns; S06: -2.112 ns), worst from
`u_apb.u_core.request_addr[6]` through the in-flight compare to
`u_state_0.b_din[31]`. Hold is -0.236 ns at slow and -0.138 ns at fast on the
write data of `u_vin_alpha` (13 endpoints). One macro data input is over its
slew limit, 11 macro outputs are over 64 fF, and 3 `pclk` flop clock pins read
229 ps of slew at typ, where one flop lies 1,000 um from its leaf buffer. Port
buffers, IR drop (0.10% VDD), DRC, LVS, equivalence, crossings, structure
and every other check passed. Of the own checks, the floorplan check crashed
on the routed database and passed after a fix (6de07dc); the others passed.

The routed repair stage, which `make signoff` runs by default, repaired R23's
extracted routes to -0.117 ns setup and +0.051 ns hold (estimate, 1,427 cells
added), but its full re-route of the block converged too slowly for this run
(79,379 violations after the first pass and 5,381 after the eighth, when it
was stopped), so S08 finished the routed database without it
(`FINISH_INPUT=build/avm_bank/5_route.odb`).

RTL freeze is declared at commit ef45ad5. Two changes followed it, each with
its reason in the specification (RTL freeze): the registered APB grant
(65f5607) and an assertion on the APB read target that backs a multicycle
constraint (66a7fe1). The 125 MHz revision has its ECO stage, sign-off configuration and
make targets (a5938da) but has not been built, since it starts from the base's
final database with the routed repair. Open items are in `signoff/pending`.

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| core clock, setup at slow with OCV, after the tree | 8.333 ns, WNS >= 0 | WNS -0.466 ns, TNS -7.0 ns, hold +0.034 ns (placement parasitics) | 65f5607, R23 | open |
| core clock, setup and hold at sign-off (extracted) | WNS >= 0, hold >= 0 | setup -0.775 ns (83 endpoints, TNS -18.35 ns), hold -0.236 ns slow, -0.138 ns fast (S06: -2.112, -0.037 ns) | a2198df, R23 and S08 | open |
| core clock, setup at global route (estimate, slow at 1.12 x capacitance) | WNS >= 0 | -1.056 ns after repair, hold -0.056 ns; -0.221 ns on the same routes with the read-target exception | 65f5607 to 287638e, R23 | open |
| core clock, setup and hold on the extracted routes before routed repair | WNS >= 0, hold >= 0 | setup -0.775 ns, TNS -18.4 ns, hold -0.236 ns; routed repair estimate -0.117 ns and +0.051 ns, its re-route not converged | a2198df, R23 | open |
| trial placement WNS (first-pass target) | no worse than -0.42 ns | -0.310 ns after setup repair | d9df0e9, R18 and R19 | met |
| hold at fast, after the tree | >= 0 | +0.050 ns (placement parasitics) | d9df0e9, R19 | met before routing |
| channels per step at 120 MHz | >= 92 | 92 | a9d01db, S02 | met (RTL bench) |
| step length at 92 channels | <= 600 cycles | 588 | a9d01db, S02 | met (RTL bench) |
| drain, strobe to channel 0 | <= 48 cycles | 42 | a9d01db, S02 | met (RTL bench) |
| 96 channels at 125 MHz | >= 96 in <= 625 cycles | 96 in 612 | a9d01db, S02 | met (RTL bench) |
| coverage, lines and branches | >= 90% | pass | a9d01db, S02 | met |
| mutants caught | 26 of 30 and 14 of 20 | 26 of 30, control 19 of 20 | 66a7fe1, S07 | met; survivors 5, 9, 15, 17 and control 92 change no port behaviour that the specification fixes (specification, Test), so they stay without a test |
| size | about 33,000 instances (plan) | 50,194 synthesized logic cells, 5,482 flops, 741,460 um2 | d9df0e9, R19 | planned size corrected |
| die aspect, utilization at floorplan | 1.5:1, 52% | 1.499 (2397.60 x 1598.94 um), 52.0% | d9df0e9, R19 | met |
| clock insertion and skew (own check) | <= 3.0 ns, <= 0.6 ns | 2.300 ns, 0.421 ns slow; 1.154 ns, 0.292 ns fast (final database) | a2198df, R23 and S08 | met |
| clock slew at typ (sign-off) | <= 150 ps | 229.4 ps on 3 `pclk` flop pins (S06: met) | a2198df, S08 | open |
| port registers against mean arrival (own check) | <= 0.5 ns, aim 0.3 ns | clk 0.214 ns slow, 0.175 ns fast; pclk 0.227 and 0.195 ns | a2198df, R23 and S08 | met |
| scan chains | 8 (7 clk, 1 pclk) | 7 of 769 or 770 flops, 1 of 95 | d9df0e9, R18 | met |
| static IR drop | <= 3% per rail | 0.10% VDD (S06: 0.09%, S04: 3.49%) | a2198df, R23 and S08 | met |
| global route overflow | none | 0 after dropping the Metal4 reserve (first attempt: 4 gcells) | 287638e, R23 | met |
| routing, DRC, LVS, GDS | clean | router 0 markers, 0 antenna violations, LVS pass, DRC deck 0 markers | a2198df, R23 and S08 | met |
| 125 MHz revision by ECO | sign-off within 4% | ECO stage and configuration written, not built | a5938da | open |
| RTL freeze | declared | at ef45ad5, changes 65f5607 and 66a7fe1 with reasons | a16ad8b | met |
| make signoff from a clean checkout | rebuilds all and runs every check | ran in the R23 clone with FINISH_INPUT set to the unrepaired routes and SIGNOFF_REVISION=0; own checks passed | a2198df, S08 | routed repair and revision not in that run |
| setup endpoints below +0.323 ns (review R7) | count recorded | 435 before the routed repair (R22: 246) | a2198df, R23 | recorded |
| electrical (slew, capacitance, port buffers) | none over | 1 slew, 11 capacitance pins (macro outputs); port buffers met | a2198df, S08 | open |
| power on the workload | figure | 30.9 mW | a2198df, S08 | recorded |

Known weaknesses: five mutants of the sign-off draw survive (specification,
Test). Slack figures before routing rest on placement and global-route
estimates, which read 0.5 ns better than the extraction on R23 even with the
block's own wire values (run record R23). The routed repair's full re-route
converges far more slowly than the first route, so `make signoff` with its
default finish input did not end within two and a half hours of routing (run R23). In S08 one `pclk` flop lay
1,000 um from its clock leaf buffer; the tree stage now moves such sinks to a
nearer leaf (0ebc50a, tried on the tree stage only, not yet routed). The floorplan check's routing-layer item
was rewritten for S08 and has not yet been seen to fail on a bad input. The SRAM fast views are at -55 C where the
fast corner is -40 C. The shift-mode paths between the two clocks' registers
are bounded rather than hold-timed, with the reason in the shift constraints.
The stages of R23 up to detailed routing were built before the read-target
exception and the wire calibration were committed; the clone's stage outputs
were then marked current, so a fresh `make` would rebuild them with both.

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
