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

![routed database](runs/r26_final.png)

Run R26 (R24's database from a clean checkout of afe46c0, with the floorplan of
83b98f4, the routed repair of 6d2ae5d and the second round of 0eaaf40), final
database: the twelve macros in a wall along
the north edge, flush with the core's west edge, with their pin channels
between facing pairs, and the logic below.

The documents are in `doc/`: the specification (Converter model bank:
specification), the port and register view (Converter model bank: interface),
the review table (Design review) and the integration notes (Converter model
bank: integration notes). Run records are in `runs/`.

## Status

**Not signed off.** Two whole sign-off runs stand on the base at 120 MHz.

S10 (`make signoff` on run R24 with one routed-repair round, from a clean
checkout of afe46c0 with the floorplan of 83b98f4 and the routed repair of
6d2ae5d) is the best so far: SIGNOFF FAIL with 26 checks passed and two
failed, slack and electrical. Functional setup at slow is -0.175 ns on 3 of
17,045 endpoints (TNS -0.43 ns): `u_seq.phase[1]` to
`u_apb.u_core.granted_q`, and `u_state_1.rdata[29]` and `[31]` to
`u_apb.u_core.ack_rdata`. One macro output, `u_inj_beta.u_macro/A_DOUT[14]`,
carries 66.55 fF for 64 at slow. Shift mode, hold at every corner, clocks, IR
drop (0.116% VDD, 0.141% VSS), DRC, LVS, equivalence, crossings, structure,
gate-level simulation, power (30.40 mW), mutants, coverage and all own checks
passed.

S11 (`make signoff` on run R26, which adds a second routed-repair round to
R24's database, flow of 0eaaf40, recorded in `runs/signoff.csv`) ended
SIGNOFF FAIL with 21 checks passed. The second round took setup to -0.138 ns
on one endpoint (`granted_q`), but its detailed route left the clock trunk net
`clk_trunk_4_net` open (a Metal4 piece missing at x 990.24 um between y 644.28
and 675.36 um, with two Metal4 minimum-area markers), which the router did not
report in that stage: routing, LVS, DRC and parasitics failed on that net, and
clocks on one leaf pin at 155.41 ps for 150 at typ. The macro output load of
S10 stayed, since the electrical repair leaves macro output nets alone. `signoff/pending`
holds S11's misses, each with its figure; the run record of R26 has the
tool's lines.

The routed repair now buffers macro outputs whose load comes within 10% of the
limit (99a9412: 27 outputs on R26's database, run up to the detailed route
only). The 125 MHz revision has no final database: on R26's database its
repair at 8.0 ns read -0.471 ns before and +0.051 ns after (estimate), and its
detailed route stopped with DRT-0206 (checkConnectivity) on the same open
trunk net. A fresh `make route` of the committed flow (run R27, 99a9412) read
-0.082 ns setup and +0.034 ns hold at global route after its repair, with no
overflow (R24: +0.128 ns), routed with 0 markers in 2,491 s, and reads
-0.421 ns setup (TNS -1.47 ns) and -0.013 ns hold on its extracted routes
before the routed repair (R24: -0.257 ns); the repair rounds, finish and
sign-off of R27 did not run in the session.

RTL freeze is declared at commit ef45ad5. Three changes followed it, each with
its reason in the specification (RTL freeze): the registered APB grant
(65f5607), an assertion on the APB read target that backs a multicycle
constraint (66a7fe1), and port B registers of the two-port memories that load
in every cycle (afe46c0). Open items are in `signoff/pending`.

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| core clock, setup at slow with OCV, after the tree | 8.333 ns, WNS >= 0 | WNS +0.240 ns, TNS 0, hold +0.043 ns (placement parasitics; R23: -0.466 ns) | afe46c0, R24 | met |
| core clock, setup and hold at sign-off (extracted) | WNS >= 0, hold >= 0 | S11: func setup -0.138 ns (1 endpoint, `granted_q`), hold +0.026 ns (shift, fast); S10: -0.175 ns (3 endpoints, TNS -0.43 ns), hold +0.005 ns; shift met in both (S09 before the routed repair: -0.257 ns, shift -3.77 ns) | afe46c0 with 83b98f4, 6d2ae5d and 0eaaf40, R26 and S11; R24 and S10 | open |
| core clock, setup at global route (estimate, slow at 1.12 x capacitance) | WNS >= 0 | R27 (fresh make): -0.082 ns after repair, TNS -0.085 ns, hold +0.034 ns; R24: +0.128 ns, hold +0.020 ns (R23: -0.221 ns) | 99a9412, R27; afe46c0, R24 | open in R27 |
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
| clock insertion and skew (own check) | <= 3.0 ns, <= 0.6 ns | clk 2.144 ns, 0.302 ns slow; 1.047 ns, 0.211 ns fast; pclk 1.192 ns, 0.220 ns slow (R26's final database, estimated wires; S09 to S11 read the tree stage's database) | afe46c0 with 83b98f4, 6d2ae5d and 0eaaf40, R26 | met |
| clock slew at typ (sign-off) | <= 150 ps | S11: 155.41 ps on one leaf pin (`u_state_3.b_din[30]`); S10 passed every item (S09: 131.5 ps) | afe46c0 with 83b98f4, 6d2ae5d and 0eaaf40, S11; S10 | met in S10, missed in S11 |
| port registers against mean arrival (own check) | <= 0.5 ns, aim 0.3 ns | clk 0.174 ns slow; pclk 0.175 ns slow, 0.142 ns fast | afe46c0 with 83b98f4, R24 and S09 | met |
| scan chains | 8 (7 clk, 1 pclk) | 7 of 769 or 770 flops, 1 of 95 | d9df0e9, R18 | met |
| static IR drop | <= 3% per rail | 0.116% VDD, 0.141% VSS in S10 and S11 (S08: 0.10%, S04: 3.49%) | afe46c0 with 83b98f4, 6d2ae5d and 0eaaf40, S11 | met |
| global route overflow | none | 0 after 13 extra iterations | afe46c0, R24 | met |
| routing, DRC, LVS, GDS | clean | S10: router 0 markers, LVS pass, DRC deck 0 markers; S11: clock trunk net `clk_trunk_4_net` open after the second round's route (routing, LVS, parasitics) and 2 Metal4 minimum-area markers on it (DRC) | afe46c0 with 83b98f4, 6d2ae5d and 0eaaf40, R24 and S10; R26 and S11 | met in S10, missed in S11 |
| 125 MHz revision by ECO | sign-off within 4% | on R26's database: repair at 8.0 ns -0.471 ns to +0.051 ns (estimate), 44 cells added and 43 moved; detailed route stopped with DRT-0206 on the open trunk net; no final database, not signed off | 0eaaf40, R26 | open |
| RTL freeze | declared | at ef45ad5, changes 65f5607, 66a7fe1 and afe46c0 with reasons | a16ad8b | met |
| make signoff from a clean checkout | rebuilds all and runs every check | ran in the R26 clone with SIGNOFF_REVISION=0 (S11) and in the R24 clone (S10); own checks passed in both | afe46c0 with 83b98f4, 6d2ae5d and 0eaaf40, S11 | revision not in those runs |
| setup endpoints below +0.323 ns (review R7) | count recorded | 6 after the second round (flow's own extraction of R26), 11 after the first (S10), 33 before (S09; R23: 435) | afe46c0 with 83b98f4, 6d2ae5d and 0eaaf40, R26; S10 and S09 | recorded |
| electrical (slew, capacitance, port buffers) | none over | S10 and S11: 1 macro output at 66.55 fF for 64 (S09: 64 slew pins, a fanout of 60, 7 macro outputs); edges, fanout and port buffers met; the routed repair buffers such outputs from 99a9412, not yet through a route | afe46c0 with 83b98f4, 6d2ae5d and 0eaaf40, S10 and S11 | open |
| power on the workload | figure | 30.40 mW (S10 and S11) | afe46c0 with 83b98f4, 6d2ae5d and 0eaaf40, S11 | recorded |

Known weaknesses: five mutants of the sign-off draw survive (specification,
Test). Slack figures before routing rest on placement and global-route
estimates; on R24 the extraction read 0.39 ns worse than the global-route
estimate (-0.257 against +0.128 ns). The routed repair judges the nets that it
routes again by a placement estimate: R24's first round read +0.096 ns and
extracted -0.175 ns, R26's second round +0.166 ns and -0.138 ns, both on the
path into `granted_q`, whose cone ORs the grants of all twelve memories
across the die. The first round routes the whole block again once it touches
more than 1,500 nets (R24: 8,002 s). The incremental route is slow here: R26's
second round began with 10,851 violations for 267 rerouted nets, with every
unchanged cell locked and the markers gathered below the macro wall where
cells cover 91% of the area, and took 5,182 s. The router can leave an open on
a net that it did not report in the same session: R26's second round left the
clock trunk net `clk_trunk_4_net` open, found by sign-off S11 and by the next
session's router (DRT-0206); the finish stage and `make check-opens` now
fail on a net that the extraction shows open (seen to fail on R26's final
database and to pass on R24's, not yet run inside a finish stage). The electrical repair leaves macro output nets alone; the
buffering that the routed repair now does for them has not been through a
route. Until 6d2ae5d every electrical repair left the shift-mode reset bypass
net alone, since the functional constraints fix its value; other nets that
only shift mode uses may have been missed the same way, and only the
shift-mode sign-off shows them. The SRAM fast views are at -55 C where the fast
corner is -40 C. The shift-mode paths between the two clocks' registers are
bounded rather than hold-timed, with the reason in the shift constraints. The
floorplan of R24 came from 83b98f4 pulled into the clone after its first
floorplan failed, and its routed repair from 6d2ae5d with the stage outputs
before it marked current; R26 ran only the new stages on R24's databases. A
fresh `make` of the committed flow reached the detailed route (R27), not the
final database.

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
make global-route route eco finish  # routing, two routed-repair rounds, a reroute of nets that the
                               # extraction shows open, final database and GDS
                               # (FINISH_INPUT=build/avm_bank/5_route.odb finishes without the repair,
                               #  FINISH_INPUT=build/avm_bank/5_2_eco.odb without its second round)
make eco-revision              # 125 MHz revision: timing ECO on the final database, in build/avm_bank_eco/
make signoff-revision          # sign-off of the 125 MHz revision (signoff/avm_bank_eco.toml)
make signoff                   # everything from the checkout, the sign-off command, the own checks and the revision
make check-clock-tree          # insertion, skew and port-register spread per corner
make check-opens               # no net of the final database extracted in pieces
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
