R28: 125 MHz revision on R27's final database
=============================================

R28 is ``make eco-revision BUILD=build/avm_bank THREADS=8`` on the final
database of R27 (signed off as S13), in ``build/avm_bank_eco``, begun empty,
with the revision stages of 07a9426 (their files' dates set back so that
``make`` kept R27's base stages, which do not read the new revision code).

Why the revision routes the repaired paths globally first
---------------------------------------------------------

The revision's repair at 8.0 ns on R27's final database (flow of c3f92bd)
stopped in its first setup iteration::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout10391/X' and net 'net10390' at grid (1832400, 766800): found route to 1 pins, expected 2

the same net on which the base's third-round trial stopped (run record of R27).
Two trials in a clone (4 threads) on the third-round trial's database, whose
extraction is the same as R27's:

- sizing alone (``-sequence sizeup``): -0.128 ns before, -0.006 ns by
  estimate, 56 cells resized, none added; extracted -0.200 ns at
  ``gen_lane[2].u_lane.b_q[15]``;
- with every net on a path below the margin marked changed and routed
  globally again first (672 nets), then the revision's usual repair with
  buffering: no RSZ-0074, 30 buffers added and 26 cells resized, +0.040 ns by
  estimate, 738 nets routed with violations after each pass 2353 223 146 0 and
  no marker; extracted -0.20 ns at the same endpoint, then ``granted_q``
  (-0.13 ns) and ``u_inj_beta.b_din[13]`` (-0.07 ns).

The worst path after both runs from lane 6's control register
``ctl_out_shift[2]`` to lane 2's operand register ``b_q[15]``, with 1.3 ns in
eleven wire buffers (``sg13g2_buf_8`` and ``buf_16``) across the block. The
flow takes the second trial's first round and adds a round of sizing alone on
its extraction, as in the base.

Stages
------

Stage times::

    5_2_eco: 1041 s          5_5_eco: 512 s
    5_2_eco_extract: 39 s    5_5_eco_extract: 45 s
    5_4_opens: 33 s          5_6_opens: 33 s
    5_4_opens_extract: 44 s  6_finish: 400 s

First round (``5_2_eco``)::

    nets on the repaired paths routed globally again: 672
    functional mode before: setup -0.128 ns, tns -2.2 ns, hold 0.052 ns
    [INFO RSZ-0094] Found 84 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 30 buffers.
    [INFO RSZ-0051] Resized 26 instances: 26 up, 0 up match, 0 down, 0 VT
    functional mode after repair (estimate): setup 0.040 ns, tns 0.0 ns, hold 0.052 ns
    eco: 56 new or resized cells, 738 nets to route: incremental route
    eco: 30 cells added, 20 cells moved, 36 routed nets lose their wires (incremental route)

Violations after each pass: 2353 223 146 0, one antenna round (3 nets). The
open-net stage found none.

Second round (``5_5_eco``, sizing alone)::

    functional mode before: setup -0.202 ns, tns -0.7 ns, hold 0.052 ns
    [INFO RSZ-0094] Found 54 endpoints with setup violations.
    [INFO RSZ-0051] Resized 44 instances: 43 up, 1 up match, 0 down, 0 VT
    functional mode after repair (estimate): setup 0.055 ns, tns 0.0 ns, hold 0.052 ns
    eco: 44 new or resized cells, 82 nets to route: incremental route
    eco: 1 cells added, 33 cells moved, 81 routed nets lose their wires (incremental route)

Violations after each pass: 742 112 124 0. The open-net stage found none.

Final database
--------------

The flow's own extraction at 8.0 ns (``final_timing.txt``)::

    setup worst slack -0.037 ns
    setup total negative slack -0.147 ns
    hold worst slack 0.052 ns

Seven endpoints below 0: ``gen_lane[2].u_lane.b_q[15]`` (-0.04 ns),
``u_inj_beta.b_din[15]`` (-0.03 ns), ``granted_q`` (-0.02 ns),
``gen_lane[2].u_lane.b_q[4]``, ``gen_lane[6].ctl_limit_low[2]``,
``gen_lane[0].ctl_first_low`` and ``gen_lane[2].u_lane.b_q[2]``.
``final_electrical.txt`` lists no violator.

S14
---

``make signoff-revision BUILD=build/avm_bank THREADS=8 SIGNOFF_ARGS=--record``
(``signoff/avm_bank_eco.toml``), recorded in ``runs/signoff.csv`` under
``avm_bank_eco``. It ended::

    SIGNOFF FAIL avm_bank_eco (not signed off): 27 passed; failed: power, ir, slack; not applicable: rebuilt, levels, faults, record

The sign-off's own lines for the misses::

    fail setup/func/slow_1p08V_125C: -0.036732 ns (at least 0), gen_lane[6].ctl_out_shift[2]$_DFF_P_/Q to gen_lane[2].u_lane.b_q[15]$_DFF_P_/D; 7 of 17045 endpoints miss, by 0.1465 ns in all
    fail period/clk: the workload test=workload runs clk at 8.334 ns, and the mode func signs it off at 8 ns; pass the bench that period in power.workload
    error run: the workload's power is not known (period/clk: ...)

The power and IR misses are the configuration's: the revision ran the base's
workload at 8.334 ns. The revision's configuration now names
``test=workload96 +period_ns=8.0`` as its workload; ``signoff run
signoff/avm_bank_eco.toml --only power`` then passed (29.89 mW). Passed with
their figures: frozen (ports, logic, clock tree, pins, pin order and outline
against the base's final database), goals (period 8.0 ns, 96 channels in 612
cycles, 0.109% of cells added or moved: 31 added, 52 moved, 68 resized of
76,428), hold +0.045 ns, routing, DRC (2,727 s), LVS, electrical, clocks.

Side trials on the miss
-----------------------

- A further sizing round on R28's final database at the same margin (clone,
  4 threads): +0.040 ns by estimate, 25 cells resized; extracted -0.01 ns on
  three endpoints (``b_q[15]``, ``u_inj_beta.b_din[15]``, ``b_q[12]``).
- The second round at a margin of 0.2 ns instead of 0.05 ns (``make
  eco-revision ECO_BUILD=build/avm_bank_eco2`` with the first round's
  outputs copied in): 207 cells resized, +0.062 ns by estimate, 410 nets
  routed in 1,108 s; extracted -0.041 ns, TNS -0.048 ns. It resized four
  times as many cells without a better worst slack, so the flow keeps 0.05 ns.

The worst path's wire buffers cross the block from lane 6's control register to
lane 2's operand register; sizing gates on it gains a few picoseconds per
round, and the placement estimate of each resized cell's nets reads 0.05 to
0.09 ns better than their extraction.

S15
---

``make signoff-revision BUILD=build/avm_bank THREADS=8 SIGNOFF_ARGS=--record``
on the same database as S14, with the revision's workload at 8.0 ns and the
slack row in ``signoff/pending``. It ended::

    SIGNOFF OPEN avm_bank_eco (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

Power 29.89 mW on ``test=workload96 +period_ns=8.0`` (100% of 240,099 pins
annotated, clk at 8 ns), IR drop 0.128% VDD and 0.146% VSS; DRC 2,751 s. The
one open item is the setup miss of S14, unchanged (-0.036732 ns on 7
endpoints).

Later note
----------

The date handling described above is gone: since 9dbb420 every stage is redone
when the content of what it reads changes (stage keys, ``flow/flow.mk``), and no
file date is set by hand. The revision now has a third round by useful skew
(run record "R30 revision"), and run R30 at 618d1d2 rebuilt the base and the
revision at one commit from an empty build folder; its figures replace these
(run record of R30).
