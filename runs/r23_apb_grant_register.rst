R23: registered APB grant, port buffers at global route, routed repair anew
==========================================================================

A fresh clone of commit 65f5607, thread count 8, ran ``make route`` from
synthesis. The APB core now registers the memory grant before its transfer
sequence reads it (the RTL change after the freeze, with its reason in the
specification's RTL freeze section). The port buffers of the routed repair
(f177ee5) and the new route mode of the routed repair (abc82b6) were pulled
into the clone while placement ran, before the stages that read them started.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - notes
   * - placement, after setup repair
     - -0.353
     - -4.4
     -
     - 302 s (R22: -0.718)
   * - clock tree, after repair
     - -0.466
     - -7.0
     - +0.034
     - 13 leaf buffers moved to their sinks, 584 hold buffers, 511 s (R22:
       -1.273); worst now lane operand registers (``gen_lane[2].u_lane.b_q``)
       and APB read data, no APB core state flop among the first twenty

Global route, first attempt
---------------------------

The first global route stopped on congestion:

::

    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
    Metal4          588679        124901           21.22%             0 /  1 /  3
    Metal5          730739        146775           20.09%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

Three of the four overflowing gcells lie in the pin channel between
``u_state_2`` and ``u_state_3`` near its south end (x 1,015 to 1,051 um,
y 871 to 1,036 um), each one vertical track short (capacity 16 to 23), and
the fourth over ``u_state_3``. Metal4, the channel's second vertical layer,
was 21% used, so its 0.1 reserve was dropped (287638e). A region adjustment
for the channels alone was tried first and given up: a region adjustment only
lowers a gcell's capacity further (Metal2 resources 447,195 with 0.15 in the
channels, against 462,205 without). With Metal4 at 0 the route had no
overflow after 17 congestion iterations; a side trial with Metal2 at 0.25 as
well also had none after 14, and was stopped.
