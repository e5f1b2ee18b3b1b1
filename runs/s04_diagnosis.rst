S04 read again: grid, corner parasitics, fill and shift crossings
=================================================================

The reports of sign-off run S04 (routed database of run R21, commit 309b904)
were read again at commit 637420b. Four causes were found; the fixes are in
commit 88b5de2 and take effect from the next run from synthesis (R22).

Static IR drop
--------------

S04 read 41.9 mV (3.49%) on VDD. The drop is not spread over the die: it sits
on single rows, about 68 um apart, with 0.1 mV on the rows beside them.

.. list-table:: VDD drop on the rows between x = 400 and 500 um, S04
   :header-rows: 1

   * - row (y, um)
     - 630
     - 700
     - 770
     - 840
     - every other row
   * - drop (mV)
     - 8.3
     - 16.8
     - 12.9
     - 41.8
     - 0.0 to 0.2

These are the rails that run under a Metal5 strap of their own net. The grid
gives such a rail no stack to TopMetal1 (the strap is in the way), and the
Metal1-to-Metal5 connection is one array capped at four cuts for the whole
overlap, so a rail of 2,096 um was fed at a single point
(``via1_2_2096740_220_1_4`` at x = 1,329 um on the row at y = 842.8 um). Along
that rail the drop fell from 41.9 mV at its west end to 22 mV at the feed.

Fix: the capped stack is repeated under every TopMetal1 via on the strap, the
places where the other rails get their stacks (7,564 vias, 1,891 stacks). An
own trial on the R21 database with the stacks added and OpenROAD's grid
analysis gave 0.60% worst drop on VDD. That trial fed every TopMetal1 strap
and used the flow's layer values, not the chip's feed points, so the figure
only shows that the single-point rails are gone; sign-off of R22 gives the
real one.

Setup at the slow corner
------------------------

The flow's own extraction of R21 read -2.388 ns, and S04 -3.137 ns. Timing
the same database in one session with each SPEF gave exactly those figures,
and the two SPEFs differ only in the capacitance unit: sign-off times the
slow corner at 1.12 times nominal capacitance and the fast at 0.88 ('signoff
help timing', corners). The global-route estimate of R21 had read -0.216 ns.
On 1,688 sampled nets the extracted wire capacitance at slow was 1.12 times
the global-route estimate, and 1.28 times on nets above 20 fF.

Fix: the flow takes the same factors everywhere. The platform's layer and wire
values are set once for each corner with the corner's factor, so placement,
tree and global-route repair see the slow corner at maximum capacitance, and
the extraction writes a SPEF for each corner. The routed repair stage, with
those SPEFs, read -3.137 ns and -0.075 ns of hold on R21, the same as S04.

Filler spacing
--------------

The 33 markers (M2Fil.b 20, M3Fil.b 7, M4Fil.b 5, M5Fil.b 1; the deck's rule
is 0.42 um) are corners of fill squares from different rounds of the fill
that meet 0.26 to 0.3 um apart. Fix: after each layer's fill, every square in
a pair closer than its pattern's spacing is deleted, and the GDS stage fails
if any such pair is left. On the R21 DEF this dropped 554 squares on Metal2
and 36 on Metal5, and left the densities as they were to 0.1%.

Shift-mode hold
---------------

All 47 hold misses in shift (-0.687 ns worst) run from ``pclk`` registers to
``clk`` registers, into data pins that ``scan_en`` deselects, for example
``u_apb.u_port.req_wdata[15]`` to ``u_apb.u_core.wdata[15]`` through the
enable mux; ``clk`` arrives 1.2 ns after ``pclk`` there. No chain runs between
the clocks, so the shift constraints now bound the paths between the two
clocks' registers to 8.0 ns, as func does, with no hold requirement, and the
reason written above the exceptions. A first version that left them untimed
failed the early sign-off check in CI run C05 ('crossings/shift: no bound on
the paths'), and was replaced at 62d2c1d. With that, the same
database read +0.08 ns of hold at slow and -0.07 ns at fast in shift, the
fast figure being the functional hold misses at the macro inputs.
