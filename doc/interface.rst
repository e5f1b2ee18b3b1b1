Converter model bank: interface
================================

This document gives what the solver, the scope and software see at the ports
of ``avm_bank``. The arithmetic and the program are in *Converter model bank:
specification*. Every signal is active high unless its name ends in ``_n``
(or is ``presetn``), and every port is sampled or launched on the rising edge
of its clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz (125 MHz in the ECO revision); may stop while no
       step is busy, and APB transfers then wait for it
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``step_strobe``
     - in
     - 1
     - clk
     - one-cycle pulse that starts a step
   * - ``sv_valid``
     - in
     - 1
     - clk
     - solver voltage beat
   * - ``sv_chan``
     - in
     - 7
     - clk
     - channel of the beat
   * - ``sv_alpha``, ``sv_beta``
     - in
     - 24 each
     - clk
     - terminal voltage, signal format
   * - ``inj_valid``
     - out
     - 1
     - clk
     - injection beat
   * - ``inj_chan``
     - out
     - 7
     - clk
     - channel of the beat
   * - ``inj_alpha``, ``inj_beta``
     - out
     - 24 each
     - clk
     - injected grid-side current, signal format
   * - ``probe_data``
     - out
     - 96
     - clk
     - four 24-bit probe words, probe k in bits [24k+23:24k]
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``; may stop between transfers
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset
   * - ``apb_paddr``
     - in
     - 16
     - pclk
     - byte address, bits [1:0] ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - transfer end and error
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - clk
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - clk, pclk
     - scan chains 0 to 6 in ``clk``, chain 7 in ``pclk``

Streams
-------

Solver voltages
~~~~~~~~~~~~~~~

A beat is taken in every cycle in which ``sv_valid`` is 1. There is no
back-pressure. The beat is written to the voltage bank that the solver owns
(the write bank) at word ``sv_chan``. A later beat for the same channel
overwrites an earlier one. Beats for channels at or above ``NCHAN`` are written
and never read by the engine.

The banks swap when a strobe starts a step: the bank that the solver wrote
becomes the bank that the step reads, and the solver writes the other. A beat
taken on the same edge as the accepted strobe goes to the new write bank. A
strobe that does not start a step swaps nothing. After a core reset the write
bank is bank 0.

Injections
~~~~~~~~~~

Each step sends one beat per channel, channels 0 to ``NCHAN`` - 1 in order, II
cycles apart (six with the block's ten lanes, specification, Sizes). ``inj_valid`` is 1 for one cycle per beat, with ``inj_chan``,
``inj_alpha`` and ``inj_beta`` valid in that cycle. Between beats the data
outputs hold their last values.

Timing of a step
~~~~~~~~~~~~~~~~

The strobe is sampled at a rising edge (edge 0). If ``CTRL.RUN`` is 1 and no
step is busy, the step starts. A testbench that samples at rising edges sees
channel 0's beat at edge D and channel c's at edge D + II c, where D is the
drain and II the initiation interval that the issue table's generator reports
(specification, Schedule). The block's ten lanes give D = 41 and II = 6, so a
step of 92 channels ends its stream at edge 587 and one of 96 at edge 611, and
the drain is within the limit of 48. A step stays busy for B + II (``NCHAN`` -
1) edges, with B = 44 for ten lanes, until the last state of its last channel
has been written back, so a strobe sampled at that edge or later starts the
next step. A strobe while a step is busy sets
``STATUS.OVERRUN`` and is otherwise ignored, and the running step ends
normally. A strobe that sets ``STATUS.OVERRUN`` in the cycle in which a write
clears it leaves it set. A strobe while ``CTRL.RUN`` is 0 is ignored.

Probes
~~~~~~

Probe k shows the result of operation ``PROBE_SELk.QUANTITY`` (the id in the
program table) for channel ``PROBE_SELk.CHANNEL``. The word is loaded one cycle
after the engine forms that result, which is before that channel's injection
beat for ids 0 to 30 and after it for ids 31 and 32, and holds until the
engine forms it again for that channel, in the next step. A change of selection takes effect at the
next matching result. Probe words are cleared by a core reset.

APB
---

The APB port is an APB3 slave. Every transfer is carried to the core clock and
back, so it has wait states: about 5 ``pclk`` cycles for a register and 7 for a
memory read at 50 and 120 MHz, and more while a state write waits for its
channel. The number of wait states is not fixed. Reads of an unmapped address
and writes to an unmapped or read-only address end with ``apb_pslverr`` and
have no effect. ``apb_prdata`` is 0 when ``apb_pslverr`` is 1.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - byte address
     - window
     - access
   * - 0x0000 to 0x004C
     - registers
     - see below
   * - 0x1000 to 0x13FC
     - sine table, word i at 0x1000 + 4i
     - read, write
   * - 0x2000 to 0x2FFC
     - coefficients, channel c word w half h at 0x2000 + 8(4c + w) + 4h
     - read, write in halves (below)
   * - 0x4000 to 0x57FC
     - states, state s of channel c at 0x4000 + 4(128s + c)
     - read, write
   * - 0x6000 to 0x67FC
     - voltage banks, axis a (0 alpha, 1 beta), bank b, channel c at
       0x6000 + 4(256a + 128b + c)
     - read
   * - 0x7000 to 0x73FC
     - injections of the last complete step, axis a, channel c at
       0x7000 + 4(128a + c)
     - read

Registers
~~~~~~~~~

Addresses in the register window that the table does not list (0x001C and
0x0034 to 0x003C) are unmapped. Fields not listed read as 0 and ignore writes.
Signed fields are returned as stored, without sign extension.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - field
     - access
     - reset
     - description
   * - 0x0000
     - ``CTRL``
     - [0] RUN
     - rw
     - 0
     - strobes start steps only while 1
   * - 0x0004
     - ``STATUS``
     - [0] BUSY, [1] OVERRUN
     - BUSY ro, OVERRUN w1c
     - 0
     - a step is in progress; a strobe came while busy
   * - 0x0008
     - ``NCHAN``
     - [7:0]
     - rw
     - 1
     - channels per step, 1 to 128, taken when a strobe starts a step;
       another value ends with ``apb_pslverr`` and is not taken
   * - 0x000C
     - ``STEP_COUNT``
     - [31:0]
     - ro
     - 0
     - steps completed, counting modulo 2^32
   * - 0x0010
     - ``OMEGA_NOM``
     - [23:0]
     - rw
     - 0
     - nominal phase advance per step, phase LSB
   * - 0x0014
     - ``I_SCALE``
     - [23:0]
     - rw
     - 0
     - current reference scale, signal format
   * - 0x0018
     - ``G_BLEED``
     - [15:0]
     - rw
     - 0
     - DC-link bleed conductance, signed, 1.0 = 2^12; c15 of every channel
       holds a value computed for it (specification, DC link), so software
       writes the coefficients again after a change
   * - 0x0020
     - ``LIM_OMEGA``
     - [22:0]
     - rw
     - 0
     - limit of ``omega_int``
   * - 0x0024
     - ``LIM_CURRENT``
     - [22:0]
     - rw
     - 0
     - limit of ``idr`` and ``iqr``
   * - 0x0028
     - ``LIM_INTEGRATOR``
     - [22:0]
     - rw
     - 0
     - limit of ``xd`` and ``xq`` (anti-windup)
   * - 0x002C
     - ``LIM_MODULATION``
     - [22:0]
     - rw
     - 0
     - limit of ``md`` and ``mq``
   * - 0x0030
     - ``LIM_VDC``
     - [22:0]
     - rw
     - 0
     - limit of ``vdc``
   * - 0x0040 + 4k
     - ``PROBE_SELk`` (k = 0 to 3)
     - [5:0] QUANTITY, [14:8] CHANNEL
     - rw
     - 0
     - what probe k shows, QUANTITY being a result id from 0 to 32; a
       write with a QUANTITY above 32 ends with ``apb_pslverr`` and is not
       taken

The global registers are read by the engine in every operation that uses them,
so a write takes effect from the next operation of any channel, and a step can
use the old value for early channels and the new one for later channels.

Memory windows
~~~~~~~~~~~~~~

An APB access to a memory uses a cycle in which the engine does not use that
macro port. It never stalls the engine.

- **Sine table.** A write stores the 32-bit word as given.
- **Coefficients.** A write to the lower half (h = 0) of a word stores the data
  and the word's address in a staging register and does not touch the memory. A
  write to the upper half (h = 1) of the same word then writes the whole 64-bit
  word to the memory in one access and empties the staging register. A write to
  an upper half when the staging register is empty or holds another word ends
  with ``apb_pslverr``, writes nothing and leaves the staging register as it
  is. A lower-half write to another word
  replaces the staged one. Reads return the memory's half and do not touch the
  staging register. A core reset empties it. The engine never sees a word with
  one new and one old half, but a step can use new words and old words of one
  channel while software is rewriting them.
- **States.** A write stores the 32-bit word as given, and the engine uses
  bits [23:0]. A write to a channel that is in flight (its state reads issued,
  its write-backs not all done) waits, with ``apb_pready`` low, until the
  channel has left flight, and is then performed, so the written value is the
  one that the channel's next step reads. A read returns the word as stored,
  and a read of a channel in flight can return the old or the new value.
- **Voltage banks** return the word as the stream wrote it.
- **Injections** return the bank of the most recent step that has completed,
  as 24-bit values sign-extended to 32 bits, so a stopped engine shows the
  injections of its last step together with the states that step wrote. Before
  the first step completes after a core reset, bank 0 is read. That step
  writes bank 1.

Where an APB access and the engine meet on one address of a two-port macro in
one cycle (an APB read on port A of the word that port B writes, or an APB
write on port B of the word that port A reads), the APB access is held one
cycle. No word is read and written in the same cycle.

Resets
------

Each reset is sampled in each clock domain that uses it by two flops, for
assertion and release alike, and must be held low for at least four cycles of
``clk`` and three of ``pclk``.

``rst_n`` alone
  The engine stops at once: the step in progress is abandoned, ``STATUS`` and
  ``STEP_COUNT`` clear, and registers return to their reset values. From the
  third ``clk`` edge after ``rst_n`` is sampled low, ``inj_valid`` is 0,
  ``probe_data`` is 0 and beats on ``sv_valid`` are ignored. A memory write
  already issued completes with its own address and data. Every APB transfer
  that is in progress or starts while the core is in reset ends with
  ``apb_pslverr``, and the core drops it. A transfer whose setup phase is
  sampled at the last ``pclk`` edge before ``rst_n`` rises can instead wait and
  be served normally after release. After release, the first transfer and the
  first strobe are served normally.

``presetn`` alone
  The APB side and both ends of the handshake return to idle, and a transfer in
  progress is abandoned without a response. The engine keeps stepping, and the
  registers and the coefficient staging register keep their values. A transfer that the core had already performed
  stays performed. After release, the first transfer is served normally.

Both resets leave the memories as they were.

Scan
----

``scan_mode`` = 1 opens every clock gate and bypasses the reset synchronizers.
With ``scan_en`` = 1 the flops shift from ``scan_in[k]`` to ``scan_out[k]``.
Both are 0 in functional use.
