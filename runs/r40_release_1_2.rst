R40: release 1.2 (the ten-lane design from an empty build folder)
=================================================================

R40 is the build of commit 237a4aa in a fresh clone, with its ``build``
folder a link to an empty folder, through the targets that ``make signoff``
runs, with ``SIGNOFF_ARGS=--release`` so that both sign-off runs are release
runs. 237a4aa changes only documents after R39's flow (d7ad087), and every
stage of both revisions was current with its keys in R39's checkout (``make
stage-status``), where S38 and S39 had passed ``signoff run --release`` on
R39's databases (run record of R38 to R39).

What ran
--------

All at 8 threads, in the fresh clone:

.. list-table::
   :header-rows: 1

   * - step
     - command
     - from
     - to
   * - base, synthesis to GDS
     - ``make build/avm_bank/6_final.gds THREADS=8``
     - 02:18
     - 05:11 (173 minutes)
   * - base sign-off and own checks
     - ``make signoff THREADS=8 SIGNOFF_REVISION=0 SIGNOFF_ARGS=--release``
     - 05:11
     - 05:36
   * - 125 MHz revision, beside the base's sign-off
     - ``make eco-revision THREADS=8``
     - 05:11
     - 06:01 (50 minutes)
   * - revision sign-off and own checks
     - ``make signoff-revision THREADS=8 SIGNOFF_ARGS=--release``
     - 06:02
     - 06:33
   * - base hand-off views and the density deck, beside it
     - ``make handoff-base THREADS=8``, ``make density THREADS=8``
     - 06:02
     - 06:25, 06:26
   * - revision hand-off views
     - ``make handoff-revision THREADS=8``
     - 06:55
     - 07:18

These are the steps of ``make signoff THREADS=8 SIGNOFF_ARGS=--release``,
which runs them one after another; run so, they would take about six hours
(the sum of the step times above, 349 minutes). Every step exited 0. Every
stage took longer than in R39, most where it shared the machine: the clock
tree 593 s (418 s in R39), global route 1,199 s (809 s) and detailed route
2,731 s (2,184 s) beside S38 and S39, the base's second round 2,909 s
(2,421 s), and the revision's rounds 756, 604 and 709 s (682, 540 and 620 s),
the first beside S40.

Same databases as R39
---------------------

The final databases, netlists and DEF of both revisions, the base's
``5_route.odb`` and ``5_2_eco.odb`` and every hand-off view compared
(netlists, LEF, the three Liberty views, SDC and pin order of each revision)
equal R39's byte for byte. The extracted SPEF files differ only in their
``*DATE`` line, and the GDS files only in the dates of the library and its
structures (compared record by record with the dates set to zero, by a
script outside the repository).

Sign-off
--------

S40, the base (``signoff run signoff/avm_bank.toml -j 8 --release``)::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS avm_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 1,260 s: setup +0.1401 ns at slow (``u_seq.phase[2]`` to
``gen_lane[0].ctl_limit_low[3]``), hold +0.0504 ns at fast
(``u_vin_beta.b_din[2]`` to the macro's ``B_DIN[2]``), shift setup +2.040 ns,
IR drop 0.144% VDD and 0.178% VSS, 32.16 mW on the workload at typ, DRC 590
rules with no marker (the kit's extra rules are left out at a release of over
10,000 cells), and the figures equal to the recorded ones. Its own checks
passed: reset structure (1,909 macro inputs and output bits), floorplan and
scan targets (124 passed, 0 failed; 52.0% at the floorplan), shift
simulation through every chain, four-state simulation, clock tree at slow
and fast (``clk`` 2.2 ns insertion at slow) and open nets (89,056 nets).

S41, the 125 MHz revision (``signoff run signoff/avm_bank_eco.toml -j 8
--release``)::

    PASS  frozen       7 of 7 items passed, 486 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS avm_bank_eco: 31 passed; not applicable: rebuilt, levels, faults

in 1,307 s: setup +0.0021 ns at slow on the same path, hold +0.0504 ns at
fast, IR drop 0.150% VDD and 0.186% VSS, 31.39 mW on the 96-channel workload
at 8.0 ns, 0.13975% of cells added or moved. Its own checks passed: the
frozen clock tree (nine leaf buffers resized, as listed), the clock tree at
8.0 ns (``clk`` 2.226 ns insertion and 0.257 ns skew at slow), open nets
(89,115 nets), and every routed round proved equivalent to the one before it
in full, 34,648 of 34,648 compare points in each of the base's seven steps
and the revision's eight.

Hand-off and density
--------------------

``make handoff-base`` wrote and checked the base's views: each Liberty view
in a session with its corner alone, against the block's own timing at that
corner; each SDC read back alone to setup +0.1401 ns and hold +0.0504 ns;
the pin order equal to the committed file.
``make handoff-revision`` did the same for the revision (setup +0.0021 ns,
hold +0.0504 ns). ``make density`` found no marker of the block on either GDS
(base Metal2 35.34% and Metal5 35.47% against a 35% minimum); the one marker
is the chip's global TopMetal2 minimum.

Not run
-------

``make signoff`` was not run as one command: its steps ran side by side as
above. ``make fill-timing`` was not run again; its R39 figures stand for
these databases, which are the same (base +0.070 ns, revision -0.159 ns of
setup with the fill taken as grounded metal).
