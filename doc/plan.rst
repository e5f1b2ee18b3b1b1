Converter model bank: specification
====================================

The converter model bank (``avm_bank``) advances up to 128 grid-tied inverter
models once per 5 us step of the plant simulator. In each step it reads the
twelve states of every channel, integrates them over one fixed step and writes
them back, and it returns the grid-side current of every channel to the network
solver. Ten MAC lanes run a fixed program of 59 multiply-accumulates per
channel, and one channel issues every six cycles. States, coefficients, the sine
table and the two stream buffers are kit SRAMs.

The block is hardened flat in IHP SG13G2. It is signed off at 120 MHz
(8.333 ns), and the 125 MHz revision (8.0 ns) is made by a timing ECO on the
routed and frozen database.

Ports, registers and what software and the solver see are in the interface
document (*Converter model bank: interface*). This document fixes the
arithmetic, the program, the schedule rules, the memories and the physical plan.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - channels per step (``NCHAN``)
     - 1 to 128
   * - MAC lanes (``LANES``)
     - 10
   * - initiation interval (II)
     - 6 cycles per channel
   * - terms per channel
     - 59, in 33 operations
   * - states per channel
     - 12 words of 24 bits, stored in 32-bit words
   * - coefficients per channel
     - 16 of 16 bits, in four 64-bit words
   * - cycles per step
     - 600 at 120 MHz, 625 at 125 MHz

A step fits when ``NCHAN x II`` plus the drain fits in the cycles of one step.
The drain (strobe to channel 0 on ``inj_valid``) is derived in the section on
the schedule and must be at most 48 cycles, so 92 channels fit in 600 cycles
and 96 in 625.

Lane count follows from the program's 59 terms. Eight lanes give an II of 8
and nine an II of 7, at which 92 channels take 644 issue cycles, more than a
step has, and ten lanes give an II of 6 with one issue slot idle. The
requirements plan eight lanes for 48 terms; the trapezoidal rule takes 20 terms
for the LCL filter where an explicit update takes 12 (LCL filter below), and 8
for the DC link where the explicit form takes 5 (DC link below), so the block
has ten lanes, within the accepted range of 6 to 10.

Number formats
--------------

All signals are two's complement.

.. list-table::
   :header-rows: 1

   * - name
     - bits
     - scale
     - used for
   * - signal
     - 24
     - 1.0 per unit = 2^20 (range -8 to +8)
     - voltages, currents, modulation, integrators
   * - phase
     - 24, unsigned
     - one turn = 2^24
     - ``theta``
   * - frequency
     - 24
     - 2^-8 phase LSB per step
     - ``omega_int``
   * - unit sine
     - 16
     - 1.0 = 2^14
     - sine table, ``sin``, ``cos``
   * - coefficient
     - 16
     - set by the shift of the operation that uses it
     - coefficients and global gains
   * - view of a signal
     - 16
     - bits [23:8] of the signal, 1.0 = 2^12
     - a signal used as the 16-bit operand

A 16-bit coefficient used as a preload (``i_src``) is taken as bits [23:8] of a
signal, that is, shifted left by 8.

MAC lane
--------

A lane multiplies a 24-bit operand A by a 16-bit operand B and accumulates the
40-bit products of one operation. An operation of k terms issued on one lane in
cycles p to p+k-1 behaves as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - action
   * - p + j
     - issue
     - operand registers take A, B and, for j = 0, the preload P
   * - p + j + 1
     - multiply
     - product register takes A x B (40 bits, exact)
   * - p + j + 2
     - accumulate
     - ACC takes sat40(start + product) or sat40(start - product), where start
       is P x 2^s for j = 0 and ACC otherwise
   * - p + k + 2
     - readout
     - the result is formed from ACC and is usable as an operand in this cycle
       (bypass); the destination register takes it at the end of the cycle

``sat40`` limits to [-2^39, 2^39 - 1]. The readout of an operation with shift s
(12, 14 or 16) is ``r = floor((ACC + 2^(s-1)) / 2^s)``, followed by the
operation's mode:

.. list-table::
   :header-rows: 1

   * - mode
     - result
   * - ``SAT``
     - r limited to [-2^23, 2^23 - 1]
   * - ``LIM(x)``
     - r limited to [-L, +L], where L is limit register x (0 to 2^23 - 1) or
       the constant 16384 for ``LIM(UNIT)``
   * - ``WRAP``
     - bits [23:0] of r, modulo one turn

A result is therefore ready at p + k + 2. Terms within an operation are added
in the order of the program table, with saturation after each addition, so the
order is part of the arithmetic. Consecutive operations on one lane follow each
other without a gap, because ACC is read for the readout in the cycle in which
the next operation's first term is accumulated.

Program
-------

Every channel runs the same 33 operations. ``old`` values come from the state
memories, ``c0`` to ``c15`` are the channel's coefficients, and upper-case
names are global registers (interface document, *Registers*). A minus sign
marks a subtracted term. ``ONE`` is the constant 16384 and ``C64`` the constant
64.

.. list-table::
   :header-rows: 1

   * - id
     - result
     - preload
     - terms (A x B, in order)
     - shift
     - mode
   * - 0
     - ``sin``
     - sine base
     - sine fraction x sine slope
     - 14
     - LIM(UNIT)
   * - 1
     - ``cos``
     - cosine base
     - cosine fraction x cosine slope
     - 14
     - LIM(UNIT)
   * - 2
     - ``vd``
     - 0
     - vg_alpha x cos, vg_beta x sin
     - 14
     - SAT
   * - 3
     - ``vq``
     - 0
     - vg_beta x cos, -vg_alpha x sin
     - 14
     - SAT
   * - 4
     - ``id``
     - 0
     - i1_alpha x cos, i1_beta x sin
     - 14
     - SAT
   * - 5
     - ``iq``
     - 0
     - i1_beta x cos, -i1_alpha x sin
     - 14
     - SAT
   * - 6
     - ``omega_int`` new
     - omega_int old
     - vq x c3 (kpll_i)
     - 14
     - LIM(OMEGA)
   * - 7
     - ``theta`` new
     - theta old + OMEGA_NOM (mod 2^24, taken as signed)
     - omega_int new x C64, vq x c2 (kpll_p)
     - 14
     - WRAP
   * - 8
     - ``idr``
     - 0
     - I_SCALE x c0 (id_ref)
     - 14
     - LIM(CURRENT)
   * - 9
     - ``iqr``
     - 0
     - I_SCALE x c1 (iq_ref)
     - 14
     - LIM(CURRENT)
   * - 10
     - ``ed``
     - idr
     - -id x ONE
     - 14
     - SAT
   * - 11
     - ``eq``
     - iqr
     - -iq x ONE
     - 14
     - SAT
   * - 12
     - ``xd`` new
     - xd old
     - ed x c5 (ki)
     - 16
     - LIM(INTEGRATOR)
   * - 13
     - ``xq`` new
     - xq old
     - eq x c5 (ki)
     - 16
     - LIM(INTEGRATOR)
   * - 14
     - ``md``
     - xd old
     - -iq x c6 (wl), vd x c7 (kff), ed x c4 (kpi)
     - 14
     - LIM(MODULATION)
   * - 15
     - ``mq``
     - xq old
     - id x c6 (wl), vq x c7 (kff), eq x c4 (kpi)
     - 14
     - LIM(MODULATION)
   * - 16
     - ``m_alpha``
     - 0
     - md x cos, -mq x sin
     - 14
     - SAT
   * - 17
     - ``m_beta``
     - 0
     - md x sin, mq x cos
     - 14
     - SAT
   * - 18
     - ``vi_alpha``
     - 0
     - m_alpha x view(vdc old)
     - 12
     - SAT
   * - 19
     - ``vi_beta``
     - 0
     - m_beta x view(vdc old)
     - 12
     - SAT
   * - 20
     - ``i1_alpha_half``
     - i1_alpha old
     - -vc_alpha old x c8, vi_alpha x c8
     - 16
     - SAT
   * - 21
     - ``i1_beta_half``
     - i1_beta old
     - -vc_beta old x c9, vi_beta x c9
     - 16
     - SAT
   * - 22
     - ``i2_alpha_half``
     - i2_alpha old
     - -vg_alpha x c12, vc_alpha old x c12
     - 16
     - SAT
   * - 23
     - ``i2_beta_half``
     - i2_beta old
     - -vg_beta x c13, vc_beta old x c13
     - 16
     - SAT
   * - 24
     - ``vc_alpha`` new
     - vc_alpha old
     - -i2_alpha_half x c10, i1_alpha_half x c10
     - 16
     - SAT
   * - 25
     - ``vc_beta`` new
     - vc_beta old
     - -i2_beta_half x c11, i1_beta_half x c11
     - 16
     - SAT
   * - 26
     - ``i1_alpha`` new
     - i1_alpha_half
     - vi_alpha x c8, -vc_alpha new x c8
     - 16
     - SAT
   * - 27
     - ``i1_beta`` new
     - i1_beta_half
     - vi_beta x c9, -vc_beta new x c9
     - 16
     - SAT
   * - 28
     - ``i2_alpha`` new
     - i2_alpha_half
     - -vg_alpha x c12, vc_alpha new x c12
     - 16
     - SAT
   * - 29
     - ``i2_beta`` new
     - i2_beta_half
     - -vg_beta x c13, vc_beta new x c13
     - 16
     - SAT
   * - 30
     - ``idc``
     - view of c14 (i_src)
     - -i1_alpha old x view(m_alpha), -i1_beta old x view(m_beta),
       -vdc old x G_BLEED
     - 12
     - SAT
   * - 31
     - ``idc_end``
     - view of c14 (i_src)
     - -vdc old x G_BLEED, -i1_alpha new x view(m_alpha),
       -i1_beta new x view(m_beta)
     - 12
     - SAT
   * - 32
     - ``vdc`` new
     - vdc old
     - idc x c15 (kdc), idc_end x c15
     - 16
     - LIM(VDC)

The split is 14 terms of transform (ids 0 to 5, 16, 17), 15 of controller
(ids 6 to 15) and 30 of plant (ids 18 to 32). New states are written back, and
``idc_hist`` new is ``idc``, which software and the probes can read; the engine
does not read ``idc_hist``. The injection of the channel is ``i2_alpha`` new and
``i2_beta`` new.

Some choices that the arithmetic fixes:

- The current loop uses the old integrator in ``md`` and ``mq``, with
  ``kpi`` = Kp + Ki, so the modulation does not wait for the integrator update.
- The LCL filter and the DC link are integrated by the trapezoidal rule
  (LCL filter and DC link below).
- The modulation limit applies to each axis alone, a square limit in the
  rotating frame.
- The PLL phase wraps, and every other result saturates or is limited, so the
  phase crosses a full turn without a jump in ``sin`` or ``cos``.

LCL filter
~~~~~~~~~~

Each axis of the filter has the states i1, vc and i2, with no series
resistance:

.. code-block:: text

   L1 di1/dt = vi - vc        C dvc/dt = i1 - i2        L2 di2/dt = vc - vg

With the inverter voltage ``vi`` and the grid voltage ``vg`` held over the
step h, the trapezoidal rule gives, for x = (i1, vc, i2):

.. code-block:: text

   (I - hA/2) x' = (I + hA/2) x + h B u

Ids 20 to 29 solve this without a division, in three stages: a half step of
both currents from the old capacitor voltage, a full step of the capacitor
voltage from the two half-step currents, and a second half step of both
currents from the new capacitor voltage. Software precomputes the
coefficients of each channel and axis from L1, L2 and C in per unit and the
step in per-unit time, h = 2 pi f_base x 5 us (1.571e-3 at 50 Hz):

.. list-table::
   :header-rows: 1

   * - coefficient
     - value
   * - c8, c9 (``k1``)
     - h / (2 L1)
   * - c12, c13 (``k2``)
     - h / (2 L2)
   * - c10, c11 (``kc``)
     - hc / (1 + hc (k1 + k2) / 2), with hc = h / C

All six are used at a shift of 16 (1.0 = 65536), so each must be below 0.5:
L1 and L2 above h, and C above about 2.1 h (0.0033 per unit at 50 Hz). Above
about 1 per unit of L1 or L2, or 2 per unit of C, a coefficient has fewer than
50 LSB and its rounding exceeds 1%. The block does not check the range.

The second stage gives vc' = vc + kc (i1 - i2 + k1 (vi - vc) - k2 (vc - vg)),
which is the trapezoidal rule solved for vc', and the third gives
i1' = i1 + k1 (2 vi - vc - vc') and i2' = i2 + k2 (vc + vc' - 2 vg), the rule
for each current. The results differ from the exact solution only by the
rounding of each readout and of the three coefficients.

DC link
~~~~~~~

The DC link has the state vdc, the source current i_src (c14), the bleed
conductance G and the capacitance Cdc:

.. code-block:: text

   Cdc dvdc/dt = idc        idc = i_src - m_alpha i1_alpha - m_beta i1_beta - G vdc

With the modulation and i_src held over the step, as the filter holds vi and
vg, the trapezoidal rule is vdc' = vdc + gdc (idc + idc'), with gdc = h / (2 Cdc)
and idc' formed from the new states. The bleed term of idc' holds vdc', so the
rule is implicit; solved for vdc' it is

.. code-block:: text

   vdc' = vdc + kdc (idc + idc_end)        kdc = gdc / (1 + gdc G)
   idc_end = i_src - m_alpha i1_alpha' - m_beta i1_beta' - G vdc

where idc_end is the DC-side current at the end of the step with the bleed
taken at the old voltage. Id 30 forms idc from the old states, id 31 forms
idc_end from the new inverter currents of ids 26 and 27, and id 32 adds both
with c15 = kdc. Software precomputes kdc for each channel from Cdc and the
global G = ``G_BLEED`` / 4096 per unit, and writes it again when it changes
``G_BLEED``; until then a channel runs with its old kdc. c14 is read at
4096 = 1.0 per unit and c15 at 65536 = 1.0, so kdc must be below 0.5: Cdc
above h for G at or above 0. A negative G (``G_BLEED`` is signed) can push
kdc past the range; the block does not check either. The modulation enters
ids 30 and 31 through its 16-bit view, bits [23:8], which drops up to 2^-12
of it, so the result follows the rule with the modulation so truncated, to
the rounding of the three readouts and of kdc; against the full modulation
that the filter uses the difference is up to kdc 2^-12 (|i1| + |i1'|) per
axis.

The filter takes the inverter voltage as m vdc at the start of the step and
holds it, as it holds vg, while the DC link lets vdc move over the step, so
the coupling between the two is first order: against a solve of the whole
converter by the trapezoidal rule, i1' differs by about k1 |m| |vdc' - vdc|
per step.

Sine and cosine
---------------

The sine memory holds a quarter wave in 256 words, word i = {slope[15:0],
base[15:0]}. Software loads base(i) = round(16384 sin(pi i / 512)) and
slope(i) = base(i+1) - base(i), with base(256) = 16384. For a phase p the unit
computes:

- quadrant ``q = p[23:22]`` and ``x = p[21:0]``, with x inverted bitwise when
  q[0] is 1;
- index ``x[21:14]`` (the memory address) and fraction ``x[13:0]`` (operand A,
  zero-extended);
- base and slope from the word, both negated when q[1] is 1.

``sin`` uses p = ``theta`` old and ``cos`` uses p = ``theta`` old + 2^22.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - content
     - address
   * - ``u_state_0`` to ``u_state_5``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - states 2m and 2m+1 in macro m
     - {state bit, channel}
   * - ``u_coef``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - four coefficient words per channel
     - {channel, word}
   * - ``u_sine``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - quarter-wave sine and slope
     - index
   * - ``u_vin_alpha``, ``u_vin_beta``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - solver voltage, port B written by the stream, port A read
     - {bank, channel}
   * - ``u_inj_alpha``, ``u_inj_beta``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - injection, port B written by the engine, port A read
     - {bank, channel}

.. list-table:: States
   :header-rows: 1

   * - state
     - name
     - state
     - name
   * - 0
     - ``i1_alpha`` inverter-side current
     - 6
     - ``vdc`` DC-link voltage
   * - 1
     - ``i1_beta``
     - 7
     - ``idc_hist`` DC-side current at the start of the last step
   * - 2
     - ``vc_alpha`` capacitor voltage
     - 8
     - ``theta`` PLL phase
   * - 3
     - ``vc_beta``
     - 9
     - ``omega_int`` PLL integrator
   * - 4
     - ``i2_alpha`` grid-side current
     - 10
     - ``xd`` d-axis current integrator
   * - 5
     - ``i2_beta``
     - 11
     - ``xq`` q-axis current integrator

.. list-table:: Coefficients (word w holds c4w to c4w+3, c4w in bits [15:0])
   :header-rows: 1

   * - word
     - bits [15:0]
     - bits [31:16]
     - bits [47:32]
     - bits [63:48]
   * - 0
     - c0 ``id_ref``
     - c1 ``iq_ref``
     - c2 ``kpll_p``
     - c3 ``kpll_i``
   * - 1
     - c4 ``kpi``
     - c5 ``ki``
     - c6 ``wl``
     - c7 ``kff``
   * - 2
     - c8 ``k1_alpha``
     - c9 ``k1_beta``
     - c10 ``kc_alpha``
     - c11 ``kc_beta``
   * - 3
     - c12 ``k2_alpha``
     - c13 ``k2_beta``
     - c14 ``i_src``
     - c15 ``kdc``

The engine writes a state as its 24-bit value sign-extended to 32 bits and uses
bits [23:0] of what it reads. The stream writes a voltage the same way.

Every macro access is registered on both sides. For a read in cycle t the
address and enables are on the macro pins during t, the macro samples them at
the end of t, and the read register next to the macro takes the data at the end
of t+1. The word is usable as an operand in cycle t+2 from the read register
and from t+3 on in its value register. A write in cycle t has its address, data
and enables on the pins during t. No macro output passes through logic before
its read register, and no flop that drives a macro input has an asynchronous
clear.

All ``*_DLY`` pins are tied to 1, the BIST pins are tied off, and ``MEN`` is low
when a port is idle.

Schedule
--------

The issue table maps each lane and each of the II cycles of a channel slot to
one term of one operation, and each memory port and slot cycle to one access.
It is built by ``tools/gen_issue_table.py`` from the program above for a given
``LANES``, and written as the package ``rtl/avm_issue_pkg.sv`` with a report.

The rules, which the generator checks and which fail it when broken:

- An operation's k terms run on one lane in k consecutive cycles, and no lane
  or memory port is used twice in one slot cycle (modulo II).
- Every operand is ready when it is issued: a result at p + k + 2, a memory
  word at t + 2, and a term's operand in the cycle of that term.
- A value produced in cycle a for channel c sits in its register from a + 1 to
  a + II and is then overwritten by channel c + 1. A value read at q > a + II
  is taken from a chain of slot-stage registers, stage n holding it from
  a + 1 + II n to a + II + II n. The generator sizes each chain from the last read
  and checks both ends of every value's life.
- The phase is read first, because the sine reads depend on it. The sine
  address is formed from ``theta`` in the cycle in which it is ready, so the
  first sine read can be one cycle later.
- A state is written back in a port B slot at least one cycle after its new
  value is ready, and the two states of a macro use different slot cycles.
- The injection is written to port B of the injection macros and read back on
  port A in a later free slot. The read register drives the output port
  register directly.

Every lane registers its own controls (operand selects, preload and first-term
flags, readout shift, limits and wrap) from the next phase. Lanes with equal
tables would otherwise share these flops after synthesis, and one flop would
drive several lanes across the die, so synthesis keeps each copy.

Drain
~~~~~

The strobe is sampled by its port register at edge 0. The sequencer accepts it
in the next cycle and loads the first addresses, so channel 0's program cycle 0
is the cycle between edges 1 and 2. If the injection of channel 0 is read back
in program cycle r, ``inj_valid`` rises at edge r + 4, and a testbench that
samples at rising edges sees it at edge r + 5. The drain is therefore r + 5,
and the stream of a step ends at edge ``r + 5 + II (NCHAN - 1)``. The
generator prints both and fails if the drain exceeds 48. A step is busy until
its last channel's last state write-back, probe load and injection read-back
are done; the last of them is the write-back of ``vdc`` (program cycle 42 at
ten lanes), which comes after that channel's injection beat. The length of a
step is therefore its busy length ``B + II (NCHAN - 1)``, with B = 44 at ten
lanes, which the generator reports too: 590 cycles for 92 channels and 614
for 96, where the streams end at edges 587 and 611. The sequencer forms the
end of a step from a last-channel compare registered one cycle earlier, so the
generator fails if that end falls in phase 0 or in the first slot. The end of
a step clears the channel history, so the compare reads 0 from then until the
next step's channel 0 has reached the end offset, and a strobe at the first
accepted edge cannot meet a stale compare.

Clocks and resets
-----------------

``clk`` clocks the engine, the memories and the core side of the register
interface. ``pclk`` clocks only the APB side. The two are asynchronous.

- Each reset is sampled by a two-flop synchronizer in every domain that uses
  it, for assertion and release alike, so every flop in a domain sees its reset
  change only at that domain's clock edge. Reset propagation is then a timed
  path, and no asynchronous assertion can reach a macro input or an output
  register in the setup and hold window of a clock edge. ``scan_mode`` bypasses
  the synchronizers.
- Flops that drive a macro input or an output port have no reset pin in use.
  Their enables and valid bits are cleared by logic one edge after the
  synchronized reset asserts.
- The crossing is a four-phase request and acknowledge handshake with address,
  data and direction held in ``pclk`` registers. A return-to-zero handshake is
  used because a reset on one side then only ever drives the other side's
  synchronized level to 0, which never completes or starts a transfer.
- ``clk`` gates: the lanes and unit pipelines are gated off when no channel is
  in flight, and the register file between writes. ``scan_mode`` opens every
  gate. Each gate drives a buffered subtree.

Floorplan
---------

The die is a 1.5:1 rectangle, wide east to west, 2469.60 x 1648.08 um, with
the core 20.16 um inside it at the sides and 22.68 um at top and bottom
(whole sites and rows), 2429.28 x 1602.72 um. It is sized for 52%
utilization of the synthesized netlist of the RTL freeze at cbd7f01, macros
included (2,022,854 um2, 52.0% of the core), and the ECO rounds keep it.

- The twelve macros form a wall along the north edge, in six face-to-face
  pairs with 20 um between the backs of neighbouring pairs. The wall starts at
  the core's west edge and ends 31.2 um from its east edge, less than a halo
  and a minimum row, so no row stands east of it: logic there reached the
  injection pair's channel only across a macro, and the ten-lane netlist's
  global route overflowed over the east pairs (run R34). A centred wall had
  left a row segment of about 27 um at each end, narrower than the TopMetal1
  strap pitch, and one of them got no strap of one net. Each macro has its
  pins on one long edge, so it is turned upright (R90 in the west half of a
  pair, MXR90 in the east half) with its pins facing the channel of its pair,
  which opens south into the logic. The channels are 80 um wide, and the
  width that the wall gains at the east widens those of the voltage and
  injection pairs to 149.12 um. The wide channels give up a track at a time
  while any macro pin straddles a boundary of the global router's 7.2 um
  cells across its pin edge, because the router then takes the pin into the
  cell inside the macro, which has no capacity (run R38: 172 overflows at the
  injection pair; trial T35, with that macro 2.88 um further west, none). The
  mirror keeps the bit order of both macros of a pair the same across the
  channel. From west to east: coefficient and sine, the three state pairs,
  the voltage pair and the
  injection pair.
- The read registers of each macro stand in its channel, in one column along
  the macro, stacked upwards from the mouth in the order of their pins. The
  data pins spread over the whole 700 um edge, so a register beside each pin
  would move up to 700 um of wire into the cycle after the read, which feeds
  the lanes and the APB side and has less to spare than the read itself
  (about 2 ns). The address, enable and write-data registers are placed with
  the logic, which keeps their nets short on the side that is timed tighter.
  No macro's net crosses another macro, and the rest of the channel is kept
  free of other logic.
- The lanes sit under the state channels, the transform near the sine
  channel in the west, the controller in the middle and the plant under the
  stream pairs in the east, next to the stream pins on the east edge below the
  wall. The APB side and the reset synchronizers sit in the southwest, near
  their pins and the clock entry. The probe registers sit on the west edge.
- Pins: the two streams (112) on the east edge below the wall, the probe bus
  (96) on the west, and clocks, resets, strobe, APB and scan (108) on the
  south, with ``clk`` at the west end.
- Signals use Metal1 to Metal5. The grid uses Metal1 rails, horizontal Metal5
  straps and vertical TopMetal1 straps, with the block's supply pins on
  TopMetal1. TopMetal2 is left to the chip. Each rail takes a via stack to
  TopMetal1 at every strap of its net. A rail that runs under a Metal5 strap of
  its own net takes its stack to that strap, at the same places, since a stack
  along the whole strap would close the vertical tracks of Metal2 to Metal4
  over the row.

Clock tree
----------

The clock enters at the southwest corner. A buffered trunk runs on Metal4 and
Metal5 to the centre of the sinks, and a balanced tree with at most eight loads
per buffer follows. Macro clock pins hang on the register tree beside their
capture flops. Insertion delay must be at most 3.0 ns and skew at most 0.6 ns
over all sinks and macro clock pins, and port registers must arrive within
0.5 ns of the mean clock arrival (0.3 ns is aimed for).

The trunk is six ``sg13g2_buf_16`` stages about 400 um apart, routed with a
rule of double width and spacing. At its tap sit the root of the register tree
and every clock gate, so the gated trees grow from the same point. Branches
that arrive early get pad buffers until each branch's mean arrival is within
half a buffer of the slowest. Each macro gets a buffer of its own on the net
that feeds the leaf buffer of its capture flops, and the 512x64 macro moves up
the tree until it is clocked no later than its earliest capture flop. The
macro buffer stands in the channel beside the clock pins. Placed below the
macro, its wire ran 370 um up the channel, and the slow edge at the pins raised
the macro's hold time at the fast corner from 0.19 to 0.76 ns.

Timing budgets
--------------

.. list-table:: Slow corner, 8.0 ns
   :header-rows: 1

   * - path
     - budget
   * - 512x64 read to read register
     - 6.48 ns access, x 1.05 derate, 0.25 ns uncertainty, scan flop setup,
       about 0.6 ns left
   * - 256x32 reads to read register
     - 5.2 to 5.3 ns access, about 1.9 ns left
   * - lane accumulate loop
     - 40-bit add with saturation in one cycle
   * - lane readout to operand register
     - rounding, shift, limit and the operand select
   * - port paths
     - a register at the pin on both sides

The ECO takes 0.323 ns from every setup slack (0.333 ns of period less the
smaller uncertainty at 8.0 ns), so the base flow repairs setup to a margin of at
least 0.33 ns at 8.333 ns.

One path is given more than a cycle. An APB memory read loads the one-hot
target at decode and captures the word in READ_3, at least four clock edges
later, so the target's select paths to the read data register are a multicycle
path of three cycles. An assertion in the APB core checks in every testbench
run that the target is unchanged in READ_3 and in the two cycles before it. The macro read registers
still reach the read data register in one cycle.

The slow corner is timed with wire capacitance 12% above nominal and the fast
corner 12% below, both in the estimates before routing and on the extracted
routes. The last setup and hold misses are repaired on the routed database,
with its extracted parasitics, before fill.

Test
----

Full scan with eight chains, seven in ``clk`` by placement and one in ``pclk``,
none ending on a synchronizer's first stage, is inserted after synthesis. In
shift, ``scan_en`` selects every flop's scan input and no chain runs between
the clocks, so the shift constraints bound the paths between ``clk`` and
``pclk`` registers to 8.0 ns with no hold requirement, as in ``func``.

The testbench's workload runs 92 channels with a strobe every 600 cycles and
prints the channels per step, the edge of a step's last beat (the end of its
stream) and the drain. A second sustained run uses 96 channels with a strobe
every 625 cycles, for the 125 MHz revision, whose sign-off configuration must
hold its figures to at least 96 channels and at most 625 cycles. The length of
a step, which ends three edges after its stream, is checked by the ``edges``
run: at 1, 2, 92 and 128 channels a strobe one edge before the end of busy is
refused and one at the end starts the next step.

Six mutants of the sign-off draw survive the testbench, four of the 30 drawn
over all modules and two of the 20 in control logic, within the sign-off
bars. We found no port behaviour of this specification that they change, so no
test can catch them, and they stay listed:

- Mutant 5 leaves ``u_seq.strobe_q`` without reset. It feeds only the step
  start and OVERRUN, both gated by RUN, and RUN is cleared by the same core
  reset and stays 0 in the first cycle after release, the only cycle in which
  the mutant differs.
- Mutant 15 leaves the first stage of the request synchronizer in the core
  without reset. Either reset holds the ``pclk`` end of the handshake from
  before the core end enters reset until after it leaves, so ``req`` is 0 at
  the release edge in both versions.
- Mutant 17 clocks the register file on the falling edge, so a register write
  lands one cycle earlier inside its APB transfer, before the acknowledge. The
  cycle in which a write lands inside a transfer is not fixed at the ports.
- Mutant 32 acknowledges register reads and refused transfers from the DONE
  state, one cycle later. Their data and error flag are still taken at decode,
  and the number of wait states is not fixed.
- Control mutant 90 lets the core's copy of the transfer direction fall after
  decode, so a memory write ends like a read, two cycles later, with the read
  register's word in the response. The response to a write has no data that
  the interface fixes, and its error flag is decided at decode.
- Control mutant 93 takes the core's request as present in the register write
  decode. The request can fall during decode only when the ``pclk`` end is
  reset, and the core end is then already held in reset.

The ``collide`` run sweeps a state write to each of the twelve states of one
channel over every ``clk`` edge from before its state reads to after its last
write-back (480 writes), and checks each word after the step and in the next
step's results against a twin channel. It also reads idle channels back to
back through twelve steps, started at twelve offsets from the strobe, which
catches a state macro whose APB read takes the engine's word (mutant 4 of the
draw). For mutants 32 and 90 port traces of every run were compared with the
unmutated design in an earlier draw (as mutants 30 and 90): they differ only
in wait states, in outcomes that the interface leaves open (a ``presetn``
offset that now performs a write), and for 90 in ``apb_prdata`` during a
write.

125 MHz revision
----------------

The base itself ends with three rounds of routed repair. The first works on
the extracted routes of the detailed route and may route the whole block
again; the second works on the first round's extracted routes, with every
unchanged cell locked, takes out the links of single-strength buffer chains
on failing paths that the first round's buffering strung, repairs, and routes
the whole block again: its incremental route stopped in run R39 with the
router's connectivity error on the clock trunk net ``clk_trunk_4_net``, which
the round had not changed. An open-net stage then extracts the second round's
routes, takes the wires off every net whose driver the extraction annotates
only in part, and routes those nets again with the rest of the block as it
is, since an incremental route can leave a net open without a marker (run
R26: the same trunk net). The third round takes chain links out again, since
the second round's own buffering can string a new chain (R39: 45 buffers,
-1.740 ns extracted), and then resizes cells only, on that stage's
extraction: a sizing move keeps the netlist, so the placement estimate errs
only on the few nets of resized cells, and it needs no global route of a new
net. A second open-net stage follows it.

The revision is a timing ECO on the base's final database. It reads the
base's extracted routes at each corner, removes the fill, keeps the global
routes stored with the database, estimates changed nets from placement,
repairs edges and loads over their limits, and repairs setup at 8.0 ns to a
margin of 0.05 ns with at most 3% of cells added as buffers, and hold with at
most 1% more. Before that repair, the nets on every path that it works on are
routed globally again, since the base's stored global routes miss pins of
cells that its rounds moved. A second revision round resizes cells only on the
first one's extracted routes, and each round is followed by an open-net stage
as in the base.

The lane readout path (Timing budgets) is the one that sizing cannot close at
8.0 ns. A lane's result is an operand of another lane in the same cycle, and
the operand select of the destination lane sits between its six phase sources,
so the path can cross the block twice: in R28 (eight lanes), 2.07 ns of lane 6 to lane 2's
``b_q[15]`` was repeaters, and -0.037 ns was left on seven endpoints. A third
revision round therefore uses the one freedom that the clock tree keeps in an
ECO, the size of its buffers. The leaf buffer of each register that captures a
failing path is made smaller where the register's launch paths, its hold (at
least 0.05 ns) and its clock slew (at most 0.19 ns at the slow corner, against
sign-off's 150 ps at typical) allow, which delays that leaf's clock by tens of
picoseconds; data-path cells are then sized for what is left. No clock buffer
is added, removed or moved. The detailed wires of unchanged nets stay. Unchanged cells are locked while the new and
resized ones are legalized, so the clock tree, the macros and the pins stay in
place. The changed nets are routed again, or the whole block when more than
1,500 nets changed, and the block is filled and written to GDS as in the base.
Its sign-off configuration includes the same limits, freezes ports, logic,
clock tree, pins and outline against the base's final database, with the
resized clock buffers listed by name, and adds the
goals of the revision: a clock of at most 8.0 ns, 96 channels in at most 625
cycles, and at most 4% of cells added or moved.

RTL freeze
----------

The RTL is frozen at commit ef45ad5: ``rtl/`` and the issue-table generator are
unchanged from there on. The routed runs and the first whole sign-off run
(S04) called for no RTL change; their misses are in the layout and the flow.
A later RTL change needs a reason from a report, a review finding or a failing
test, written in its commit message, and the 125 MHz revision changes no RTL.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 65f5607
     - the APB core registers the memory grant (``granted_q``) before its
       transfer sequence reads it; a memory write is acknowledged one cycle
       later, and reads keep their timing
     - sign-off S06 failed setup by 2.112 ns from ``u_seq.phase`` through the
       macro grant logic into the APB core state, and the routed repair left
       0.591 ns on the same path
   * - 66a7fe1
     - an assertion in the APB core, outside synthesis, that the read target
       is unchanged in READ_3 and the two cycles before it
     - the global-route report of run R23 ended on the target's select paths
       to ``ack_rdata`` (-1.056 ns), which the constraints now give three
       cycles, and a multicycle path needs an assertion or a proof
   * - afe46c0
     - the port B address and data registers of the two-port memories load
       in every cycle; only the enable register ``b_men`` follows the grant
     - sign-off S08 at slow: 66 of the 90 worst setup endpoints were these
       data registers, reached from the APB core's request address through
       the in-flight compare and the grant into the load enable of 40 flops
       (worst -0.775 ns); the macro takes its port B inputs only in a cycle
       whose enable register is set
   * - 50fcf19
     - the LCL filter is integrated by the trapezoidal rule (ids 20 to 29),
       the program has 56 terms on ten lanes, and every ``PROBE_SEL``
       quantity is a result id; both revisions are built again from this
       commit
     - the requirements integrate each channel with trapezoidal companion
       models, and the program updated the filter by semi-implicit Euler
       (testbench run ``trapezoid``)
   * - f25f7aa
     - the grant of an upper-half coefficient write is registered in a flop
       of its own, cleared by the core reset only, and empties the staging
       register
     - a ``presetn`` whose ``clk`` copy met the grant edge left the staging
       register full after a performed write (testbench run ``reset_apb``);
       emptying it from the combinational grant (50fcf19) put the engine's
       grant path back into the APB core (-0.29 ns after the clock tree)
   * - cbd7f01
     - the DC link is integrated by the trapezoidal rule (ids 30 to 32), the
       program has 59 terms, ``PROBE_SEL`` QUANTITY has six bits, and the
       sequencer registers its last-channel compare one cycle ahead of the
       end phase; the outline is sized again for 52%, and both revisions are
       built again from this commit
     - the DC link took the rule half a step late, against the requirements'
       trapezoidal companion models (testbench run ``trapezoid``); sign-off
       S33 failed setup by 0.103 ns from ``u_seq.phase`` through that compare
       into the lanes' control registers
