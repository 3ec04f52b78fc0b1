.. ============================================================================
.. partition.rst
.. Antenna partition fsc_antenna
.. ============================================================================

================================
Antenna partition (fsc_antenna)
================================

1 Design
========

The partition ``fsc_antenna`` handles the samples of one antenna. It is
hardened once and placed four times in the top (``u_ant0`` to ``u_ant3``). It
takes one complex sample per ``core_clk`` cycle, delays it by an integer
number of samples in a two-port SRAM, applies a fractional delay with a
Lagrange interpolator, rotates the phase by an NCO and drives the result to
the top. A 256-word snapshot of the output stream is kept in a single-port
SRAM for the correlation engine. The partition contains only the
``core_clk`` domain.

The interpolator length is set by the parameter ``TAPS``, 4 by default. Every
value from 2 to 6 elaborates and is verified. ``TAPS`` is never overridden at
the instantiation of ``fsc_antenna``.

Table 1 lists the units in data-flow order.

.. table:: Table 1. Units

   ================== ================== ==================================================
   Instance           Module             Function
   ================== ================== ==================================================
   ``u_input``        ``sample_input``   pin register of the sample link
   ``u_buffer``       ``align_buffer``   write and read addresses, fill counter, validity
   ``u_align``        ``sram_2p_512x32`` alignment SRAM, port A writes, port B reads
   ``u_interpolator`` ``interpolator``   coefficient table, tap line, FIR, rounding
   ``u_nco``          ``nco``            phase accumulator, sine and cosine table
   ``u_rotator``      ``phase_rotator``  complex multiply, rounding, output register
   ``u_snapshot``     ``snapshot``       capture control, read port
   ``u_snap``         ``sram_1p_256x32`` snapshot SRAM
   ``u_regs``         ``antenna_regs``   register bus, total delay and phase
   ================== ================== ==================================================

A cycle is named by the rising edge that starts it: cycle n follows edge n. A
value present at a pin in cycle n is captured at edge n + 1.

2 Ports
=======

Every port is registered inside the partition at the pin. Inputs go into a
flop first, and outputs come straight from a flop. ``out_valid`` and
``out_data`` are the rotator's output register itself. The scan controls are
the exception: ``scan_en`` and ``scan_mode`` are static test inputs,
``scan_in`` is used only after scan insertion, and ``scan_out`` is tied low in
the RTL. Table 2 lists the ports.

.. table:: Table 2. Ports (all in the core_clk domain)

   ================ ===== ===== ======================================================
   Port             Dir   Width Description
   ================ ===== ===== ======================================================
   ``core_clk``     in    1     core clock, 115 MHz
   ``core_rst_n``   in    1     synchronized core reset from the top, active low
   ``in_valid``     in    1     sample valid, from the die pin without a top register
   ``in_data``      in    24    {I[11:0], Q[11:0]}, two's complement
   ``out_valid``    out   1     corrected sample valid
   ``out_data``     out   24    {I[11:0], Q[11:0]}, two's complement
   ``snap_start``   in    1     one-cycle pulse, starts a capture
   ``snap_done``    out   1     one-cycle pulse, capture complete
   ``snap_rd_en``   in    1     snapshot read request
   ``snap_rd_addr`` in    8     snapshot word address
   ``snap_rd_data`` out   32    snapshot read data, zero when no read
   ``reg_wr_en``    in    1     register write strobe
   ``reg_addr``     in    6     register address
   ``reg_wdata``    in    32    register write data
   ``scan_en``      in    1     scan shift enable
   ``scan_mode``    in    1     scan mode, bypasses the reset retiming flop
   ``scan_in``      in    4     scan chain inputs
   ``scan_out``     out   4     scan chain outputs, low in the RTL
   ================ ===== ===== ======================================================

3 Pipeline and latency
======================

The pipeline never stalls. Every cycle carries one sample slot, valid or not.
Table 3 gives the edge at which each stage is loaded for a sample captured
by the input register at edge 0, at integer delay D and ``TAPS`` = 4.

.. table:: Table 3. Pipeline at TAPS = 4

   ==================================================== ==========
   Stage                                                Edge
   ==================================================== ==========
   input register (``sample_input``)                    0
   alignment SRAM write, port A                         1
   alignment SRAM read, port B                          2 + D
   read register at the SRAM pins (newest tap)          3 + D
   sample reaches the centre tap (``TAPS``/2 - 1 later) 4 + D
   interpolator partial products                        5 + D
   interpolator pair sums                               6 + D
   interpolator output register (sum, round, saturate)  7 + D
   rotator partial products                             8 + D
   rotator sums                                         9 + D
   ``out_data`` (round, saturate)                       10 + D
   ==================================================== ==========

The latency from the input register to ``out_data`` is
L = 8 + floor(``TAPS``/2) edges plus D, which is 9, 9, 10, 10 and 11 edges for
``TAPS`` = 2 to 6. The interpolator adds the fraction f/64 to the delay of a
signal (exactly so for a ramp), so the group delay is L + D + f/64. The
combiner in the top adds its boundary register and sum register, so the
combined sample is loaded L + 2 edges after the input register, 12 + D at
``TAPS`` = 4 against the specification's limit of 14 + D.

4 Datapath formats
==================

All arithmetic is two's complement and exact up to the stated rounding
points. Table 4 gives the width of every datapath value.

.. table:: Table 4. Datapath widths

   ===================================== ======= ==========================================
   Value                                 Bits    Format
   ===================================== ======= ==========================================
   input and output I, Q                 12      signed
   alignment SRAM word                   32      {7'b0, valid, I[11:0], Q[11:0]}
   total delay                           15      unsigned, 1/64 sample
   integer delay D                       9       total[14:6]
   fraction f                            6       total[5:0]
   coefficient h                         12      signed Q1.10, 1024 = 1.0
   interpolator partial product, high    18      signed, x[11:6] * h
   interpolator partial product, low     19      signed, {0, x[5:0]} * h
   interpolator pair sum                 25      signed
   interpolator sum with rounding        26      signed
   NCO accumulator                       32      unsigned, turns * 2^32
   phase offset                          16      unsigned, turns * 2^16
   table index                           10      phase[15:6]
   quarter-wave table word               12      unsigned, 0 to 2048
   cosine, sine                          13      signed, amplitude 2048
   rotator partial product               19      signed, 6-bit slice * 13-bit phasor
   rotator sum                           25      signed
   snapshot word                         32      {7'b0, out_valid, I[11:0], Q[11:0]}
   ===================================== ======= ==========================================

5 Alignment buffer
==================

5.1 Write and read
------------------

From the first edge out of reset, port A writes the input register's word
{7'b0, ``in_valid``, I, Q} at write address w in every cycle, valid or not,
and w steps by one each cycle (modulo 512). In the same cycle port B reads
address w - 1 - D (modulo 512), so a sample written at edge t is read at
edge t + 1 + D. The read at edge t takes D from the total delay register
of cycle t - 2, which loads the read address register. Because D is at most 509, the two addresses are 1 to 510 words
apart and the ports never access the same word in one cycle. The SRAM
wrapper asserts this in simulation.

5.2 Validity
------------

A fill counter is cleared by reset, counts the writes and saturates at 511.
A word read at edge t was written since reset exactly when the fill counter
in cycle t - 1 is greater than D (equivalently, when the count including the
write at edge t is greater than D + 1). A sample leaves the buffer valid only
if that holds and its stored valid flag is set. Every other sample leaves with
valid 0 and I = Q = 0, so nothing written before a reset, or never written,
reaches the output.

5.3 Delay register
------------------

The total delay is DELAY_BASE + DELAY_CORR, with DELAY_CORR taken as signed,
saturated to 0 and to 32639 (509 + 63/64 samples) and held in one 15-bit
register. D is total[14:6] and f is total[5:0]. Both come from the same
register value, so a new delay takes effect on one sample boundary. The
fraction is carried along with the read that used the same D, and it selects
the coefficients of the interpolator output whose newest tap is that read.
For the next ``TAPS`` - 1 outputs the tap line still holds samples read with
the old D, so a step of +1 repeats one sample in the taps and a step of -k
skips k samples.

6 Interpolator
==============

6.1 Filter
----------

The interpolator computes, for I and Q separately,

   y[n] = sum over k = 0 .. TAPS - 1 of h_k(f) * x[n - k]

where x[n] is the newest tap. The output valid flag is the valid flag of the
centre tap k = ``TAPS``/2 - 1 (integer division). When the centre tap is not
valid, the output is I = Q = 0. Invalid neighbours enter the sum as zero.

The sum is formed exactly, 512 is added, the result is shifted right
arithmetically by 10 and then saturated to -2048 .. 2047. Each product is
split as x = 64 * x[11:6] + x[5:0], with the high part signed and the low
part unsigned. Both partial products are registered, the second stage adds
the products of taps 2j and 2j + 1, and the third stage sums the pairs with
the rounding constant. The split does not change the result.

6.2 Coefficients
----------------

The coefficients are the Lagrange weights of order ``TAPS`` - 1 for the delay
d = ``TAPS``/2 - 1 + f/64:

   h_k(f) = round(1024 * product over m != k of (d - m) / (k - m))

computed in exact rational arithmetic and rounded to the nearest integer,
ties away from zero. For f = 0 the centre weight is exactly 1024 and the
others are 0, so the output is the input delayed by whole samples. The table
is ``rtl/coefficient_table.sv``, generated with the table of the sine wave by
``model/tables.py``, which also checks that no weight leaves the 12-bit
range. Table 5 gives three rows at ``TAPS`` = 4 as a check on a
recomputation.

.. table:: Table 5. Coefficients at TAPS = 4

   ======== ====== ====== ====== ======
   f        h_0    h_1    h_2    h_3
   ======== ====== ====== ====== ======
   0        0      1024   0      0
   32       -64    576    576    -64
   63       -3     16     1016   -5
   ======== ====== ====== ====== ======

Note that h_0 multiplies the newest tap, so at f = 63 the weight moves
towards h_2, the older neighbour of the centre tap.

7 NCO and rotator
=================

7.1 Phase
---------

The NCO accumulator A is 32 bits wide. In every cycle A is increased by
NCO_FREQ modulo 2^32, and a write of NCO_CLEAR sets it to 0. The rotation
phase is the top 16 bits of A plus the total phase offset
P = PHASE_BASE + PHASE_CORR (modulo 2^16), and the table index p is the top
10 bits of that sum. For the word loaded into ``out_data`` at edge e,

   p = ((A(e - 8)[31:16] + P(e - 7)) mod 2^16) >> 6

where A(c) and P(c) are the register values in cycle c and the rotated
sample is the interpolator output register of cycle e - 3. The accumulator
is built from two 16-bit halves with a registered carry, which is why A
enters one cycle earlier than P.

7.2 Sine and cosine table
-------------------------

The phasor is

   cos = round(2048 * cos(2 pi p / 1024)),
   sin = round(2048 * sin(2 pi p / 1024))

as signed 13-bit values, so cos(0) = 2048 exactly. No value lies on a
rounding tie. The hardware holds the quarter wave
S(m) = round(2048 * sin(2 pi m / 1024)) for m = 0 to 256 (257 words of 12
bits, ``rtl/sine_table.sv``) and builds both values from it as Table 6 shows,
with quadrant q = p[9:8] and offset r = p[7:0]. ``model/tables.py`` checks the
construction against the direct definition for all 1024 indices.

.. table:: Table 6. Quarter-wave construction

   ====== ============== ==============
   q      cos            sin
   ====== ============== ==============
   0      S(256 - r)     S(r)
   1      -S(r)          S(256 - r)
   2      -S(256 - r)    -S(r)
   3      S(r)           -S(256 - r)
   ====== ============== ==============

7.3 Rotation
------------

The rotator forms out = x * e^(+j theta):

   I' = I cos - Q sin,    Q' = I sin + Q cos

Each sum is exact in 25 bits. 1024 is added, the sum is shifted right
arithmetically by 11 and saturated to -2048 .. 2047. With theta = 0 the
output equals the input exactly. Full-scale inputs can saturate, for example
I = Q = 2047 at p = 128 gives Q' = 2895 before saturation. An invalid sample
has I = Q = 0, so it leaves as valid 0 with I = Q = 0. The products are split
into 6-bit slices of the sample, as in the interpolator.

8 Registers
===========

The register bus is write only. A write present at the pins in cycle n
(``reg_wr_en`` high) is captured at edge n + 1 and updates its register at
edge n + 2. Bits outside a register's field are ignored, as are writes to
any other address. Table 7 lists the registers.

.. table:: Table 7. Registers

   ====== ============== ========== ======= ==================================================
   Addr   Name           Bits       Reset   Effect
   ====== ============== ========== ======= ==================================================
   0x00   DELAY_BASE     [14:0]     0       host base delay in 1/64 sample, clears DELAY_CORR
   0x01   PHASE_BASE     [15:0]     0       host base phase in turns * 2^16, clears PHASE_CORR
   0x02   NCO_FREQ       [31:0]     0       rotator NCO frequency word
   0x03   NCO_CLEAR      none       \-      sets the NCO accumulator to 0
   0x10   DELAY_CORR     [15:0]     0       signed correction in 1/64 sample
   0x11   PHASE_CORR     [15:0]     0       correction in turns * 2^16, wraps
   ====== ============== ========== ======= ==================================================

Table 8 gives the first ``out_data`` word that a write changes. The figures
hold for every ``TAPS`` value, apart from a step of D alone at f = 0, which
reaches the output only when the new read arrives at the centre tap
(``TAPS``/2 - 1 edges later).

.. table:: Table 8. Write to output timing (write present at the pins in cycle n)

   ================================= ================= ==================================
   Write                             Register updated  First ``out_data`` word affected
   ================================= ================= ==================================
   DELAY_BASE, DELAY_CORR            total at n + 3    edge n + 12
   PHASE_BASE, PHASE_CORR            P at n + 3        edge n + 10
   NCO_FREQ                          A at n + 3        edge n + 11
   NCO_CLEAR                         A = 0 at n + 3    edge n + 11
   ================================= ================= ==================================

The bus carries at most one write per cycle, so a base value and its
correction can never be written in the same cycle. Writes act in bus order.
A DELAY_CORR write followed by a DELAY_BASE write leaves the correction at 0,
and a DELAY_BASE write followed by a DELAY_CORR write leaves the new
correction. The same holds for the phase pair. The delay sum saturates, and
the phase sum wraps.

9 Snapshot
==========

9.1 Capture
-----------

Let s be the cycle in which the partition's ``snap_start`` register is high,
that is, the cycle after ``snap_start`` is present at the pin. The capture
writes the ``out_data`` register of cycles s to s + 255 to words 0 to 255 as
{7'b0, ``out_valid``, I[11:0], Q[11:0]}. ``snap_done`` is high for exactly one
cycle, cycle s + 257. A ``snap_start`` during a capture restarts it at word 0.
If the new start register cycle is the capture's last cycle (s + 255), that
capture gets no ``snap_done``. A start register cycle of s + 256 or later
leaves both pulses.

9.2 Read
--------

If ``snap_rd_en`` is present at the pin in cycle n, the SRAM is accessed in
cycle n + 1 and ``snap_rd_data`` carries the word in cycle n + 4 (input
register, SRAM, read register at the SRAM pins, output register). A capture
write has priority. A read whose SRAM cycle n + 1 falls in cycles s to
s + 255 of a capture returns 32'h0 in its slot. ``snap_rd_data`` is 0 in
every cycle without a read. Reset does not clear the SRAM, so words of an
earlier capture stay readable. A word not captured since power-up reads as
undefined data.

10 Reset
========

``core_rst_n`` clears every register of the partition asynchronously, so
``out_valid``, ``snap_done`` and ``snap_rd_data`` fall at once. Its release is
retimed by one flop at the pin. If edge r is the first edge at which
``core_rst_n`` is high, the retiming flop rises at edge r and the rest of the
partition runs from edge r + 1. The input registers therefore first capture
the pin values of cycle r, and values presented earlier are ignored. The top
registers that drive the partition leave reset at edge r, so they present
reset values up to cycle r - 1 and no transfer from the top is lost. On the
sample link, which comes from the die pins, a sample present in cycle r - 1
is dropped. In scan mode (``scan_mode`` = 1) the retiming flop is bypassed
and ``core_rst_n`` drives the registers directly.

Reset leaves both SRAMs as they are. The fill counter (section 5.2) keeps
old alignment words from the output, and the snapshot keeps its last capture.
The SRAM read registers have no reset. Their contents reach no output
unqualified, because the alignment data are masked by the validity and the
snapshot data by the read pipeline.

11 Verification
===============

The reference model ``model/antenna.py`` is bit true and cycle true. It is
stepped once per edge with the pin values and returns the output pins,
including the snapshot words. The testbench ``tests/unit/antenna/tb_fsc_antenna.sv``
plays a stimulus file into the RTL with the kit's SRAM models and records
every output pin in every cycle. ``tests/unit/antenna/run_compare.py`` builds
the stimulus from the cases in ``tests/cases/antenna/`` and compares the two
traces cycle by cycle. Table 9 lists the cases.

.. table:: Table 9. Partition test cases

   =========================== ===============================================================
   Case                        Content
   =========================== ===============================================================
   passthrough                 D = 0, f = 0, theta = 0 on full-scale noise, then gaps in valid
   delay_steps                 fractional delays, step from 100 + 63/64 to 101, both limits
   large_delay_after_reset     D = 400 right after reset, reset in mid-stream, first accesses
   rotator                     NCO frequency, offsets, clear, wrap and saturation
   snapshot                    captures, read-back, collisions, restarts, last-cycle start
   valid_gaps                  sparse valid samples through a fractional delay
   reset_midstream             reset during traffic, capture and reads, accesses after reset
   interpolator_saturation     half-sample delay of a full-scale square wave
   reset_at_snap_done          reset for three cycles and for one in the cycle of ``snap_done``
   idle_register_bus           register addresses and data on the bus with ``reg_wr_en`` low
   =========================== ===============================================================

The last two cases are built by ``tests/unit/antenna/port_cases.py``, since
a case file cannot hold a busy bus without its strobe. In every case the
testbench also holds three port rules: every output is 0 while
``core_rst_n`` is low, ``snap_done`` is high only 258 cycles after a
``snap_start``, and ``snap_rd_data`` is 0 unless ``snap_rd_en`` was high
4 cycles before.

``tests/unit/antenna/check_latency.py`` measures the latency on the RTL: at
f = 0 from the lag at which ``out_data`` repeats the input, and at f = 63
from a fit to a steep ramp. It fails if the integer latency differs from
L (section 3), if the fitted latency differs from L + D + 63/64 by more than
1/128 sample, or if L + 2 exceeds 14. ``tests/unit/antenna/run_primitives.py``
checks the synchronizers and the SRAM wrappers' read latency, and that the
two-port collision assertion fires. Table 10 gives the results of these
scripts on the current RTL.

.. table:: Table 10. Unit test results

   ====================================================== ===========================================
   Run                                                    Result
   ====================================================== ===========================================
   ``run_compare.py --taps 2 3 4 5 6 --simulator icarus`` 40 runs pass, no unknown output
   ``run_compare.py --taps 2 3 4 5 6`` (Verilator)        50 runs pass
   ``check_latency.py`` (Verilator, TAPS 4)               10 edges, 10.99 at f = 63, pass
   ``check_latency.py --taps T --simulator icarus``       9, 9, 10, 10, 11 edges for T = 2 to 6, pass
   ``run_primitives.py``                                  pass, collision flagged in both tools
   ``model/tables.py --check``                            tables match their generator
   ====================================================== ===========================================
