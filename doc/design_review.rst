Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working cases through it by hand. A second reading of the
plan gave five more cases (S1 to S5). The change of the LCL filter to the
trapezoidal rule, with ten lanes, was reviewed the same way against the
requirements and the changed plan (A1 to A6). Each row gives the failing case, the fix
that the specification now carries, and the test or run that covers it. A
cover marked *open* has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Channel c's operands are reloaded by channel c+1 six cycles later, so
       later operations would use another channel's values, and one
       single-port coefficient macro cannot deliver four words at once.
     - high
     - The issue-table generator places each read just ahead of its use,
       sizes slot-stage register chains from each value's last read and
       checks both ends of every life.
     - Generator lifetime check and its negative case; workload run with
       distinct parameters and states per channel against the model.
   * - R2
     - An APB access meets the engine on one two-port address in one cycle,
       and the kit macro has no collision handling. Banks that swapped on an
       ignored strobe would let late channels read the bank being written.
     - high
     - The two-port wrapper holds the APB access one cycle. Banks swap only
       on a strobe that starts a step.
     - Wrapper assertion in every run; ``collide`` and ``overrun`` runs.
   * - R3
     - The handshake halves have different resets, so a reset of one side
       alone invents or repeats a transfer.
     - high
     - Both resets clear both halves, each sampled in its own domain. The
       handshake is four-phase, so a reset only drives a level to 0, which
       neither starts nor completes a transfer. A transfer that overlaps a
       core reset ends with ``apb_pslverr``.
     - ``reset_core`` and ``reset_apb`` runs after odd and even transfer
       counts, with an access in the first cycle after release.
   * - R4
     - An asynchronous reset clears address and data flops inside the write
       window of a macro and corrupts another channel's state.
     - high
     - Resets are sampled for assertion too, and no flop that drives a macro
       input has a reset pin in use.
     - Structural script on the synthesized netlist (passes on 1,909 macro
       inputs and output bits, fails on its bad test netlist); ``reset_core``
       run checks every other channel against the model.
   * - R5
     - A saturating phase sticks at full scale after about 4,000 steps, and
       every channel loses lock.
     - medium
     - The phase update uses the ``WRAP`` readout mode.
     - ``limits`` run crosses the wrap several times against the model.
   * - R6
     - A core reset clears the injection port registers in the middle of a
       cycle, inside the solver's capture window.
     - medium
     - Output port registers have no reset pin in use and fall at a clock
       edge from logic that the sampled reset cleared.
     - Structural script, as for R4; ``reset_core`` run checks that outputs
       change only at edges.
   * - R7
     - A base repair margin of 0.2 ns leaves every repaired endpoint failing
       at 8.0 ns, far beyond the 4% ECO budget.
     - medium
     - The base flow repairs setup to at least 0.33 ns at 8.333 ns.
     - Base routed run's count of endpoints below +0.323 ns: 291 in run R21,
       246 in run R22, 435 in run R23 and 33 in run R24 (S09), each before the
       routed repair, and 11 in R24 after it (S10), with 3 endpoints below 0;
       6 after the second routed-repair round (R26, the flow's own extraction),
       with 1 below 0 (S11); in the fresh make R27, 93 after its second round
       (1 below 0, S12) and 36 after its third, none below 0 (S13, sign-off
       passed); the revision R28 changed 0.109% of cells (S14, limit 4%)
       and left 7 endpoints below 0 at 8.0 ns, worst -0.037 ns; the clean
       run R30 reproduced the base (36, S16) and closed the revision with a
       third, useful-skew round: +0.047 ns at 8.0 ns with 0.114% of cells
       changed (S17, sign-off passed).
   * - R8
     - The first wall left a corner empty and fitted only above a minimum
       logic area.
     - medium
     - One wall of six face-to-face pairs on the whole north edge, die at
       1.5:1, with a stated fallback for a small logic area.
     - Trial placement picture and the floorplan check in CI (111 items with
       the scan chains and the read registers in their channels, fails on a
       macro turned away from its channel and a read register moved out).
   * - R9
     - The drain and channel arithmetic of the plan was inconsistent.
     - low
     - One convention, N x II plus the drain within the step, and a drain
       derived from the schedule.
     - Generator drain proof; bench goals on the drain and step length.
   * - R10
     - The east edge carries 112 pins, not 56.
     - low
     - Stated in the specification and the pin script.
     - Floorplan check of pin sides and counts.
   * - R11
     - A coefficient word written as two APB halves can be read half new.
     - low
     - Halves are staged and committed in one macro write.
     - ``coef_rewrite`` and ``apb`` runs.
   * - R12
     - One clock gate cannot drive eight flops within the clock slew limit.
     - low
     - Each gate drives a buffered subtree.
     - The tree stage grows a tree below each gate, and the own clock-tree
       check finds at most eight loads on every clock net (run R15); the
       sign-off clock slew check failed on 11 ``pclk`` leaf pins in S04 (R21)
       and passed in S06 (R22) after leaf buffers far from their sinks were
       moved to them; it failed again in S08 (R23) on 3 pins, where one
       ``pclk`` flop lay 1,000 um from its leaf buffer, and passed in S09 and
       S10 (R24) after the tree stage moved such sinks to a nearer leaf; S11
       (R26, a second routed-repair round) read 155.41 ps on one ``clk`` leaf
       pin at typ, in a run whose route had left the trunk net
       ``clk_trunk_4_net`` open; S13 (R27, trunk whole) read 109.42 ps on the
       same pin and passed; S11's figure was not traced further; the
       revision's resized leaf buffers read 118.15 ps at most in S17 (R30)
       and passed.
   * - S1
     - Upstream flops cleared asynchronously change inside the window of
       macro-input flops without reset, so a write lands at a wrong address;
       a ``presetn`` that clears handshake flops in the running clock domain
       does the same.
     - high
     - Resets are sampled in every receiving domain for assertion and
       release, so every flop sees its reset change only at its own clock
       edge and reset propagation is a timed path.
     - ``reset_core`` and ``reset_apb`` runs; timing of the reset paths at
       sign-off: recovery and removal passed in both modes in S10 (R24),
       after shift mode missed the ``rst_n`` bound in S09.
   * - S2
     - An APB state write to a channel in flight is overwritten by its
       write-back and lost, not delayed.
     - medium
     - The write waits with ``apb_pready`` low until the channel has left
       flight. ``STATUS.BUSY`` tells software when a step has ended.
     - ``collide`` run.
   * - S3
     - The coefficient staging register had no commit rule, so a single
       upper-half write could pair with another word's lower half.
     - medium
     - The lower half stages data and word address, the upper half of the
       same word commits, and any other upper-half write errs and writes
       nothing.
     - ``apb`` run.
   * - S4
     - After a step ends, APB read the injections of the step before it.
     - medium
     - APB reads the bank of the most recent completed step.
     - ``apb`` and ``workload`` runs read the window after a step.
   * - S5
     - The 125 MHz revision could sign off without a 96-channel run, since
       the inherited goals allow only 600 cycles.
     - medium
     - A sustained 96-channel run with a strobe every 625 cycles, and goals of
       its own in the 125 MHz configuration.
     - ``workload96`` run; 125 MHz configuration goals passed in S17 (R30):
       96 channels in 612 cycles, period 8.0 ns, 0.114% of cells changed.
   * - A1
     - The ten-lane netlist (58,082 cells) started at 54.9% in the outline
       that was fixed for 52% of the eight-lane netlist; the requirement asks
       for a starting utilization of 52%.
     - high
     - The outline is sized again for 52% of the netlist at the new freeze
       (2469.60 x 1648.08 um, 4,070,098 um2), within the die-area limit.
     - Floorplan check (outline, utilization printed).
   * - A2
     - The RTL freeze named a commit before the change, and the revision's
       figures and the surviving mutants came from the eight-lane netlist.
     - high
     - A new freeze commit with the change and its reason; the base and the
       revision are built again from it, and the mutants are drawn again.
     - The run of the ten-lane layout and its sign-off; the mutant run.
   * - A3
     - Coefficient ranges were not stated: kc overflows 16 bits for C below
       about 2.1 h (0.0033 per unit at 50 Hz), k1 or k2 for L at or below h,
       and a wrapped kc gives a negative capacitance.
     - medium
     - The specification defines h and states the ranges and the resolution
       limit; the block does not check them, and software must.
     - *open*: no test at the bound.
   * - A4
     - The plan called the DC link trapezoidal, but both currents that it
       averages come from the old states, so the rule lags by half a step
       (a ramp of 1, 2, 3 gives 1.5 where the rule gives 2.5).
     - medium
     - The DC link takes the trapezoidal rule with the states at both ends
       of the step: a second DC-side current from the new inverter currents
       (id 31) and kdc = gdc / (1 + gdc G) in c15, which solves the implicit
       bleed term (specification, DC link). Three more terms, 59 of 60
       slots.
     - ``trapezoid`` run (two steps of the DC link to the LSB); the model's
       self-check against the implicit rule.
   * - A5
     - The requirements state 48 multiply-accumulates and eight lanes; the
       program has 59 terms on ten lanes, and the two extra lanes add no
       throughput at II 6.
     - low
     - A deviation listed in the README: the trapezoidal filter takes 20
       terms where the explicit one took 12, the trapezoidal DC link 8 where
       the explicit one took 5, and no 48-term or 54-term form was found.
     - Generator report (59 terms, 60 slots, drain 41).
   * - A6
     - Text still named the old schedule (a mutant note naming lane 4, the
       generator's comment on eight full lanes).
     - low
     - Corrected; the mutant notes follow the new draw.
     - The mutant run.
   * - A7
     - The step end comes from a compare registered one cycle ahead; if the
       register still held the finished step's last channel when a strobe
       at the first accepted edge started the next step, that step would
       end in its first cycle.
     - high
     - None needed in the design: the step end clears the channel history,
       so the compare is 0 in the accepting cycle. The specification (Drain)
       states it, and an assertion outside synthesis compares the register
       with the compare in every end phase.
     - A run with strobes at the first accepted edge for 1, 2, 92 and 128
       channels.
   * - A8
     - The interface said every probe word is loaded before the channel's
       injection beat; ids 31 and 32 are formed after it.
     - low
     - The interface states which ids come after the beat.
     - ``probe`` run (every id, against the model).
   * - A9
     - The filter holds vi = m vdc at the start of the step while the DC
       link moves vdc, so the converter as a whole is not trapezoidal: in a
       worked case i1' differs by 259 LSB (k1 m (vdc' - vdc)) from a
       trapezoidal solve of the coupled equations.
     - medium
     - None in the design: the coupling stays first order, with vi held as
       the requirements' rule for the filter holds it. The specification
       (DC link) states the bound; a listed weakness.
     - *open*
   * - A10
     - The DC-link accuracy statement named two readouts and left out the
       truncated 16-bit view of the modulation (49.5 LSB against the full
       modulation in a worked case); ``G_BLEED`` had no stated sign, and
       kdc can leave its range for negative G; after a ``G_BLEED`` change
       each channel runs with its old kdc until software writes it.
     - low
     - The specification and the interface state the view, the sign, the
       range and the rewrite; the block checks none of them.
     - *open*: no test at the bound.
   * - A11
     - The floorplan text did not show how 52% follows from the outline,
       the RTL-freeze table had no row for the change, and the README still
       described the old DC link and outline.
     - low
     - Core size, cell area and the freeze commit in the specification
       (Floorplan); a freeze row; the README rewritten with the run.
     - The floorplan check prints the utilization (52.0%).
