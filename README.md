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

![routed database](runs/r22_final.png)

Run R22 (from a clean checkout, commits 88b5de2 to 3207f36), routed: the twelve macros in a wall along the north
edge with their pin channels opening south, and the logic below.

The documents are in `doc/`: the specification (Converter model bank:
specification), the port and register view (Converter model bank: interface),
the review table (Design review) and the integration notes (Converter model
bank: integration notes). Run records are in `runs/`.

## Status

**Not signed off.** The last whole sign-off run, S06 (`make signoff` in a
clean checkout, run R22, commit 62d2c1d, recorded in `runs/signoff.csv`),
ended SIGNOFF FAIL with 23 checks passed. Open: setup -2.112 ns at slow (57 of
17,070 endpoints, worst from `u_seq.phase[1]` to `u_apb.u_core.state[7]`, a
logic path across the die that needs a register in the RTL), hold -0.037 ns at
fast on one input path, two macro data inputs over the slew limit, 15 macro
outputs over 64 fF, and 25 output ports without a buffer. IR drop (0.09%),
DRC (0 markers), LVS, clock slew, crossings, structure and the own checks
passed; four checks failed only on pending rows that had nothing left to
hold, removed since. S06 finished the routed database without the routed
repair stage: that stage's repair reached -0.591 ns (estimate) on R22, but its
detailed route had not converged when it was stopped (`runs/r22_clean_checkout.rst`).
RTL freeze is declared at commit ef45ad5 (`doc/plan.rst`, RTL freeze). The
fixes that S04 called for (grid rails, corner capacitance factors, data edge
limit, clock leaves, fill spacing, shift crossings) are in
`runs/s04_diagnosis.rst`. Open items are in `signoff/pending`. The 125 MHz
revision is not built.

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| core clock, setup at slow with OCV, after the tree | 8.333 ns, WNS >= 0 | WNS -0.691 ns, TNS -14.9 ns (placement parasitics) | d9df0e9, R19 | open |
| core clock, setup and hold at sign-off (extracted) | WNS >= 0, hold >= 0 | setup -2.112 ns (57 endpoints, TNS -22.02 ns), hold -0.037 ns func and shift (S04: -3.137, -0.075, -0.687 ns) | 62d2c1d, R22 and S06 | open |
| core clock, setup at global route (estimate, slow at 1.12 x capacitance) | WNS >= 0 | -0.604 ns after repair, hold -0.009 ns | 88b5de2 and cb6a5f7, R22 | open |
| core clock, setup and hold on the extracted routes before routed repair | WNS >= 0, hold >= 0 | setup -2.112 ns, TNS -22.0 ns, hold -0.066 ns | a16ad8b, R22 | open |
| trial placement WNS (first-pass target) | no worse than -0.42 ns | -0.310 ns after setup repair | d9df0e9, R18 and R19 | met |
| hold at fast, after the tree | >= 0 | +0.050 ns (placement parasitics) | d9df0e9, R19 | met before routing |
| channels per step at 120 MHz | >= 92 | 92 | a9d01db, S02 | met (RTL bench) |
| step length at 92 channels | <= 600 cycles | 588 | a9d01db, S02 | met (RTL bench) |
| drain, strobe to channel 0 | <= 48 cycles | 42 | a9d01db, S02 | met (RTL bench) |
| 96 channels at 125 MHz | >= 96 in <= 625 cycles | 96 in 612 | a9d01db, S02 | met (RTL bench) |
| coverage, lines and branches | >= 90% | pass | a9d01db, S02 | met |
| mutants caught | 26 of 30 and 14 of 20 | 26 of 30, control 19 of 20 | d28a300, S03 | met, four survivors without a test |
| size | about 33,000 instances (plan) | 50,194 synthesized logic cells, 5,482 flops, 741,460 um2 | d9df0e9, R19 | planned size corrected |
| die aspect, utilization at floorplan | 1.5:1, 52% | 1.499 (2397.60 x 1598.94 um), 52.0% | d9df0e9, R19 | met |
| clock insertion and skew (own check) | <= 3.0 ns, <= 0.6 ns | 2.130 ns, 0.280 ns slow; 1.042 ns, 0.193 ns fast (final database) | 62d2c1d, R22 and S06 | met |
| clock slew at typ (sign-off) | <= 150 ps | met (S04: 162.6 ps on 11 pclk leaf pins) | 62d2c1d, S06 | met |
| port registers against mean arrival (own check) | <= 0.5 ns, aim 0.3 ns | clk 0.178 ns slow, 0.104 ns fast; pclk 0.145 and 0.122 ns | 62d2c1d, R22 and S06 | met |
| scan chains | 8 (7 clk, 1 pclk) | 7 of 769 or 770 flops, 1 of 95 | d9df0e9, R18 | met |
| static IR drop | <= 3% per rail | 0.09% VDD, 0.13% VSS (S04: 3.49%) | 62d2c1d, R22 and S06 | met |
| global route overflow | none | 0 | 88b5de2 and cb6a5f7, R22 | met |
| routing, DRC, LVS, GDS | clean | router 0 markers, 0 antenna violations, LVS pass, DRC deck 0 markers (S04: 32 filler spacing markers) | 62d2c1d, R22 and S06 | met |
| 125 MHz revision by ECO | sign-off within 4% | not built | | open |
| RTL freeze | declared | at ef45ad5 | a16ad8b | met |
| make signoff from a clean checkout | rebuilds all and runs every check | ran in the R22 clone with FINISH_INPUT set to the unrepaired routes; own checks passed | 62d2c1d, S06 | routed repair not in that run |
| setup endpoints below +0.323 ns (review R7) | count recorded | 246 (R21: 291) | 62d2c1d, R22 | recorded |
| electrical (slew, capacitance, port buffers) | none over | 2 slew, 15 capacitance pins, 25 ports without a buffer | 62d2c1d, S06 | open |
| power on the workload | figure | 31.02 mW | 62d2c1d, S06 | recorded |

Known weaknesses: the four surviving mutants (5, 9, 15 and 17 of the sign-off
draw) have no test that catches them. A port trace of every run shows no
difference for 5, 9 and 15, and 17 only moves a register write by one clock
inside its APB transfer, which the interface leaves open. Slack figures before
routing rest on placement estimates. The SRAM fast views are at -55 C where
the fast corner is -40 C. The macro input registers (address, enables, write
data) are placed freely, and their nets reach the channels from far away,
which sets the global-route estimate. The carry networks of library cells
cost 13% of cell area. The routed repair stage's detailed route treats the repaired
database as a new routing problem (R21 trial: 2,624 violations after the
sixth pass, over 80 minutes), so `make signoff` has not yet run it to the end;
`FINISH_INPUT=build/avm_bank/5_route.odb` finishes without it. The shift-mode
paths between the two clocks' registers are bounded rather than hold-timed,
with the reason in the shift constraints. The committed power feed points had
drifted from their generator before S06; `make signoff` now stops on such a
difference.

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
make signoff                   # everything from the checkout, the sign-off command and the own checks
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
`ci: N passed, N failed`. From a fresh clone with an empty HOME it took 17
minutes at commit 62d2c1d (run C06, 19 passed, 0 failed). Run C05 at 3207f36
failed the early sign-off check on the shift constraints (18 passed, 1
failed), which 62d2c1d fixed.
