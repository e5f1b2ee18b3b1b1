R16 to R18: macro registers in the channels and carry networks of library cells
================================================================================

Run R15 stopped in global routing with 565 overflows. Most of them lay in
gcells with no horizontal capacity over the southern ends of the state macros,
on nets between a state macro's pins and read registers that the timing-driven
placer had drawn up to 600 um away, under other macros' channels. The repair
buffers on those nets then stood in the wrong channels::

  net13031: u_state_5.rdata[23]$_DFF_P_/D (818,808)  wire13031/X (984,956)
  u_state_0.rdata[11]$_DFF_P_ at 876,767 <- u_state_0.u_macro/A_DOUT[11]

Runs R16 to R18 went to placement repair only (the stage at which the flow
judges a change) and were stopped there. R16, R16P and R17 used the R15
netlist (commit 9f27bf7, 43,916 logic cells). Thread count 8, except R16P and
R18 (4).

What was tried
--------------

- A placer fence for each pair's macro registers failed. The global placer
  counts every fixed cell of the core against a fence's free area::

    [INFO GPL-0019] Utilization:                    -0.686 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

  The registers are placed by script instead, FIRM. cut_rows refuses rows
  that already hold a cell (ODB-0386), so it moved ahead of the register
  placement, and the legalizer rejected flops that ended exactly on a row end
  (DPL-0004), so they stand one site clear of it.
- R16 placed every register on a macro pin beside its pin. The write-data
  registers then sat up to 700 um from the lanes, and the readout into them
  became the worst path (u_state_3.b_din -1.72 ns), with the APB read
  capture from the read registers next (ack_rdata -1.14 ns).
- R16P (a trial lane, not committed) split the product register into the partial products of the low and
  high byte of B, added by the accumulate. It made every group worse
  (product_high -1.89 ns, accumulate -1.36 ns) and was dropped.
- R17 keeps only the read registers in the channels, stacked upwards from the
  mouth in pin order, and leaves the other macro registers to the placer. The
  lane product (-1.72 ns) and accumulate (-1.20 ns) stayed the worst groups.
  The product's final carry chain showed a dozen a21oi and o21ai stages: ABC
  had folded the generic Kogge-Stone tree back into a chain.
- R18 maps every carry network of 12 bits or more to a Kogge-Stone tree of
  sg13g2_a21o_1 and sg13g2_and2_1 instances, which ABC leaves alone. On one
  lane alone (no wires, no buffers) the product arrival fell from 7.62 to
  7.09 ns and the accumulate from 5.65 to 3.84 ns. 20,000 random cycles of
  that lane's netlist against its RTL in Icarus gave no mismatch.

Figures
-------

Slack at the slow corner with placement parasitics, ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - logic cells
     - cell area (um2)
     - WNS, TNS before repair (ns)
     - WNS, TNS after repair (ns)
     - violating endpoints
   * - R15
     - (reference)
     - 43,916
     - 656,566
     - -11.388, -8,062
     - -1.473, -163.5
     -
   * - R16
     - all macro registers beside their pins
     - 43,916
     - 656,566
     - -10.633, -7,853
     - -1.718, -246.9
     - 505
   * - R16P
     - product split in two partial products
     - 45,498
     - 682,702
     - -13.561, -8,917
     - -1.887, -665.4
     - 974
   * - R17
     - read registers only, stacked at the mouth
     - 43,916
     - 656,566
     - -11.263, -7,134
     - -1.717, -193.2
     -
   * - R18
     - R17 and carry networks of library cells
     - 50,194
     - 741,460
     - -9.277, -3,797
     - -0.310, -3.2
     - 27

After R18 the violating endpoints are the lane operand register b_q
(-0.31 ns, 10), the APB read capture ack_rdata (-0.28 ns, 4), the lane
product (-0.22 ns, 12) and one write-data register (-0.10 ns). The die grew
with the cell area to 2397.60 x 1598.94 um (aspect 1.499, 52.0% at the
floorplan).

R18 meets the trial target of -0.42 ns after placement repair. The carry
cells cost 13% of cell area. The floorplan check passes all 111 items on
R18's placed database, and its bad case now also fails
read_registers_in_channel.

Not checked in these runs: hold (repaired only at the tree), global routing
(R18 goes on to the tree and global routing), and the whole design's netlist
against its RTL, which sign-off's equivalence checks cover once the design is
routed.
