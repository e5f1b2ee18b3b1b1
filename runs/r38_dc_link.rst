R38 to R39: the trapezoidal DC link, the 52% outline and the base
==================================================================

Commit cbd7f01 integrates the DC link by the trapezoidal rule with the states
at both ends of the step (specification, DC link): the program grows from 56
terms in 32 operations to 59 in 33, still II 6 on ten lanes, with drain 41
and busy 44. The same commit registers the sequencer's last-channel compare
one cycle before the end phase, which S33 had found on the worst setup path
(-0.103 ns from ``u_seq.phase`` into the lanes' control registers), and sizes
the outline again for 52% of the new netlist under the locked die-area limit
of 4,100,000 um2::

    cell area              860675 um2
    macro area            1162257 um2
    core                2429.28 x  1602.72 um
    die                 2469.60 x  1648.08 um (aspect 1.498)
    utilization              52.0 %

The synthesized netlist has 59,272 cells (57,995 before).

S34 is the function group of sign-off at cbd7f01's content in the working
tree (4 jobs): lock, design, bench 16 of 16, coverage (98.812% lines,
98.258% branches) and mutants (26 of 30, control 18 of 20) passed. The
workload runs gave 92 channels with the stream ending at edge 587 and 96 at
edge 611, drain 41. A step stays busy three edges longer, 590 and 614 cycles
(busy length of the issue table report).

R38: global route overflow at the injection pair
------------------------------------------------

R38 is the base at cbd7f01 (``make global-route THREADS=8``, then the
floorplan unchanged): placement repair left -0.539 ns, the clock tree
-0.192 ns (TNS -0.509 ns) and hold +0.045 ns, and the global route ended
with congestion::

    Metal2          498123        242007           48.58%             0 /  2 / 10
    Metal3          619131        349993           56.53%             4 /  0 / 90
    Metal4          753431        112750           14.96%             0 /  1 /  9
    Metal5          788606        163329           20.71%             1 /  0 / 63
    Total          2659291        868079           32.64%             5 /  3 / 172
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 171 overflows in the report, 154 lay at x = 2,200 to 2,400 um and
y = 900 to 1,700 um, in and beside ``u_inj_beta``; 87 of the report's 137
entries east of x = 2,100 um were gcells with no capacity, and nearly all
named that macro's pin nets (its BIST tie-offs and read data). Every signal pin of ``u_inj_beta`` spans
x = 2282.21 to 2282.47 um, across the boundary of the router's 7.2 um cells
at 2282.40 um (Metal2 track 4755), so the router took each pin into the cell
inside the macro. In R35's floorplan the same pins lay wholly inside one
cell.

Trials on R38's clock-tree database, each judged at global route:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - (two)
     - ``global_route -grid_origin`` 3.6 um and 6.0 um, 4 threads
     - the log reports the origin, but both ended exactly as R38 (172
       overflows, the same wirelength): the option changed nothing here
   * - T35
     - ``u_inj_beta`` moved 2.88 um west, 8 threads
     - no overflow after 15 extra iterations

The floorplan now narrows the wide channels a track at a time while any macro
pin straddles a cell boundary across its pin edge, and the floorplan check
fails on such a pin (commit dc3745b). One track was enough: ``u_inj_beta``
stands at 2281.25 um, and the wall ends 31.2 um from the core's east edge.

R39: the base at dc3745b
------------------------

R39 is ``make global-route THREADS=8`` at dc3745b on R38's synthesis, then
``make finish THREADS=8``. Placement repair left -1.104 ns (TNS -136.6 ns, in
the lanes' multipliers, as R35's -0.961 ns), and the clock tree stage::

    setup worst slack -0.341 ns
    setup total negative slack -0.823 ns
    hold worst slack 0.026 ns

The worst path there runs from lane 2's readout controls through its output
and across the block into lane 7's operand register. The global route had no
overflow (15 extra iterations), and its stage read::

    global route estimate: setup -0.796 ns, hold -0.014 ns, 2729 slew or capacitance violations
    after electrical repair: setup -0.377 ns
    setup worst slack -0.155 ns
    setup total negative slack -0.628 ns
    hold worst slack 0.004 ns

against -0.246 ns and TNS -2.097 ns in T34.

The detailed route ended with no violation after 2,184 s. The base's first
routed round then read, on the route's extraction::

    functional mode before: setup -0.140 ns, tns -0.6 ns, hold 0.031 ns
    functional mode after repair, estimated on the changed nets: setup 0.252 ns, tns 0.0 ns, hold 0.050 ns
    383 new or resized cells, 208 cells added, 0 buffers taken out, 3 port buffers, 977 nets routed again

where R36 had read -0.506 ns (TNS -17.7 ns) before the same round. Its
worst endpoint before the repair was still a lane control register
(``gen_lane[0].ctl_limit_high[6]``, -0.120 ns by the repair's own count), but
by 0.12 ns where S33 had missed by 0.10 ns after three rounds.

The second round, on the first round's extraction, took out a buffer chain
again and repaired::

    buffer chains: setup -1.532 ns, hold 0.049 ns before
    buffer chains: 59 buffers taken out, 6 put back; setup -0.104 ns, hold 0.049 ns
    functional mode before: setup -0.104 ns, tns -0.3 ns, hold 0.049 ns
    functional mode after repair (estimate): setup 0.254 ns, tns 0.0 ns, hold 0.051 ns

and its incremental route of 200 nets stopped the flow::

    Error: clk_trunk_4_net 2 pin not visited #guides = 17
    Error: checkConnectivity break, net clk_trunk_4_net
    [ERROR DRT-0206] checkConnectivity error.

``clk_trunk_4_net`` is a net of the clock's pin trunk, which the round had
neither changed nor stripped of its wires: the router took it up on its own
and could not connect it again, a failure that the router's issue tracker
knows in several forms. The second round now routes the whole block again
(commit cbb5504, ``eco_incremental_nets`` 0 in its settings),
as the rounds do above 1,500 changed nets.

With the whole block routed again (2,421 s for the stage, no violation left)
the round's extraction read -1.740 ns (TNS -32.2 ns): the worst paths ran from
``u_seq.phase[2]`` through 45 ``sg13g2_buf_1`` in a row (``rebuffer28953`` to
``rebuffer28994``, 5.6 ns) to the probe data registers. The second round's own
repair had strung them after its chain removal, and its estimate had read
+0.254 ns. The third round (sizing alone) estimated -0.925 ns and was
stopped; it now takes chain links out first (commit d7ad087, the step of the
second round and of the revision's third round). It then read::

    buffer chains: setup -1.740 ns, hold 0.042 ns before
    buffer chains: 70 buffers taken out, 33 put back; setup 0.090 ns, hold 0.042 ns
    functional mode before: setup 0.094 ns, tns 0.0 ns, hold 0.042 ns
    functional mode after repair (estimate): setup 0.194 ns, tns 0.0 ns, hold 0.050 ns
    126 new or resized cells, -49 cells added, 70 buffers taken out, 0 port buffers, 310 nets routed again

Its incremental route ended with no violation (640 s for the stage), the
open-net stage found no open net, the detour stage no slew violation, and
the finish stage wrote the base's final database (flow's own extraction,
slow corner, 8.333 ns)::

    setup worst slack 0.140 ns
    setup total negative slack 0.000 ns
    hold worst slack 0.050 ns
    setup endpoints below +0.323 ns: 28

against -0.103 ns, TNS -2.218 ns and 192 endpoints below +0.323 ns in R37.
The GDS with fill took 241 s. ``runs/r39_units.png`` is the final database
by unit.

S35: the base's sign-off
------------------------

S35 is ``make signoff THREADS=8 SIGNOFF_REVISION=0 SIGNOFF_ARGS=--record`` in
this checkout on R39's base databases (the flow at d7ad087; the working tree
held only documents and the revision's frozen list beyond it). The power feed
points compared equal to the committed file, and the sign-off command ended::

    PASS  slack        39 of 39 items passed, 147 s
    PASS  clocks       16 of 16 items passed, 325 s
    PASS  ir           2 of 2 items passed, 811 s
    PASS  lvs          12 of 12 items passed, 944 s
    PASS  rtl          7 of 7 items passed, 1015 s
    PASS  drc          3 of 3 items passed, 2887 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS avm_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.140 ns at slow (``gen_lane[0].ctl_limit_low[3]``) and hold
+0.050 ns at fast (``u_vin_beta.u_macro/B_DIN[2]``), 33,350 timed endpoints,
static IR drop 0.14% on VDD and 0.18% on VSS, and in shift mode on the
``pclk`` reference ``scan_out[7]`` +27.46 ns setup at slow and +0.401 ns hold
at fast, ``scan_in[7]`` +27.35 ns and +0.337 ns. The RTL check notes that it
is not a full proof: 340 of 21,845 compare points, the lane products, rest on
20,000 random cycles. S33's clock-slew miss did not recur (clocks passed).

The own checks of the target then passed on the final database: reset
structure, the floorplan and scan targets (124 passed, 0 failed, among them
every macro pin off the router's cell boundaries), the shift simulation
through all eight chains (870 or 871 flops in each ``clk`` chain, 95 in
``pclk``), the four-state simulation, the clock tree (``clk`` insertion
2.215 ns and skew 0.246 ns at slow, port registers within 0.163 ns of their
mean; ``pclk`` 0.084 ns) and open nets (89,056 nets annotated whole).

The 125 MHz revision and S36
----------------------------

``make eco-revision THREADS=8`` built the revision on R39's base in 44
minutes. Its rounds read, at 8.0 ns::

    round one:   functional mode before: setup -0.193 ns, tns -1.7 ns, hold 0.050 ns
                 after repair, estimated on the changed nets: setup 0.006 ns
    round two:   functional mode before: setup -1.444 ns, tns -4.0 ns, hold 0.050 ns
                 after repair, estimated on the changed nets: setup -1.065 ns
    round three: buffer chains: setup -1.240 ns before; 35 buffers taken out, 29 put back; setup -0.095 ns
                 useful skew: 9 of 9 leaf buffers resized; setup -0.002 ns, tns -0.002 ns, hold 0.050 ns
                 weak drivers: 0 repeaters moved

The first round's buffering strung a chain again, which the third round took
out. The final database read setup +0.002 ns and hold +0.050 ns by the flow's
extraction, with 330 endpoints below +0.323 ns. The revision's frozen list
names the nine resized leaf buffers of this build.

S36 is ``make signoff-revision THREADS=8 SIGNOFF_REVISION_ARGS=--record`` on
those databases::

    PASS  slack        39 of 39 items passed, 229 s
    PASS  frozen       7 of 7 items passed, 337 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS avm_bank_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.002 ns at slow (``gen_lane[0].ctl_limit_low[3]``) and hold
+0.050 ns at fast, 0.13975% of cells added or moved (limit 4%), 96 channels
with the stream ending at edge 611 (the step busy for 614 cycles), and
``scan_out[7]`` +0.402 ns hold at fast in shift on the ``pclk`` reference. Its own checks: the frozen clock tree (1,228 clock nets,
nine buffers resized, none added, removed or moved), the clock tree at 8.0 ns
(``clk`` 2.2 ns insertion and 0.257 ns skew at slow) and open nets passed.

Its remaining own checks passed: every routed round proved equivalent to the
one before it, through the base's seven steps and from the base's final
database through the revision's eight (34,648 compare points each). The
hand-off views of both revisions were then written and checked (``make
handoff-base`` 18 minutes, ``make handoff-revision`` about 20): each Liberty
view against the block's own timing at its corner, each SDC read back alone
to the block's slack (func +0.1401 ns and +0.0021 ns setup, +0.0504 ns hold),
and the pin order equal to the committed file. ``make density`` ran the kit's
density deck on both GDS (20 minutes) with no marker of the block (Metal2 35.34%,
Metal5 35.47% against a 35% minimum); the one marker is the chip's global
TopMetal2 minimum, which the block leaves to the chip.

``make fill-timing`` then extracted each final database with its fill as
grounded metal (263 s and 224 s): the base went from +0.140 ns to +0.070 ns
of setup at slow (``gen_lane[0].ctl_limit_low[3]``, 57.6 fF more on its
data-path nets) and its hold from +0.050 ns to +0.056 ns at fast; the
revision went from +0.002 ns to -0.159 ns of setup at 8.0 ns
(``gen_lane[4].u_lane.product[39]``, 30.0 fF more) with hold +0.056 ns.
Sign-off extracts without fill; the revision's margin does not cover the
fill's load.

Release runs on R39's databases
-------------------------------

At 237a4aa ``make stage-status`` read every stage of both revisions as
current with that commit's keys, and ``signoff run --release`` (4 jobs, each
with its own ``--out``) then ran on R39's databases in that checkout:

- S38, the base: SIGNOFF PASS avm_bank, 30 passed (not applicable: frozen,
  rebuilt, levels, faults), record 22 of 22, 1,643 s; setup +0.1401 ns,
  hold +0.0504 ns. At a release of over 10,000 cells the drc check leaves
  out the kit's extra rules, and it checks no density; ``make density``
  covers the latter.
- S39, the 125 MHz revision: SIGNOFF PASS avm_bank_eco, 31 passed (not
  applicable: rebuilt, levels, faults), goals 8 of 8, frozen 7 of 7, record
  23 of 23, 1,798 s; setup +0.0021 ns, hold +0.0504 ns.

Not run
-------

``make signoff`` did not run from a clean checkout on R39's commit: R39 ran
its stages in this checkout, where the base's second and third rounds were
changed during the run (cbb5504, d7ad087) and R38's stages before them had
been built at cbd7f01 and dc3745b; the stage keys rebuilt every stage whose
inputs changed.
