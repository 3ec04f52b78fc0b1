.. ============================================================================
.. engine.rst
.. Estimation engine chapter of the specification
.. ============================================================================

==================
Estimation Engine
==================

1 Design
========

The estimation engine keeps the four antennas aligned with their sum. In
every iteration it captures 256 samples of each partition's corrected stream
and of the combined stream at the same instants, transforms all five records
with one radix-2 FFT datapath, and accumulates each antenna's cross-spectrum
against the sum. From each accumulated cross-spectrum it fits a phase slope,
which gives the antenna's delay relative to the sum, and a phase offset. The
corrections that result are written back to the partitions as DELAY_CORR and
PHASE_CORR, after the mean over the enabled antennas has been taken off, so
the loop has no common mode and the pin-to-sum latency does not drift.

The group is one unit, ``fft_engine``, placed in ``fsc_top`` as ``u_engine``.
It holds all seven SRAMs of the top, so their paths are
``u_engine.u_work0`` to ``u_engine.u_acc3``. The units inside it are listed
below.

==================  ======================  ===============================================
Instance            Module                  Function
==================  ======================  ===============================================
``u_sequencer``     ``engine_sequencer``    iteration schedule, butterfly and bin addresses
``u_loader``        ``snapshot_loader``     snapshot reads from the partitions
``u_butterfly``     ``fft_butterfly``       radix-2 butterfly, conjugate product
``u_multiplier``    ``complex_multiplier``  complex multiplier, three products (in ``u_butterfly``)
``u_cosine``,       ``twiddle_table``       quarter-wave twiddle table (in ``u_butterfly``)
``u_sine``
``u_estimator``     ``estimator``           fit sums, angles, update, corrections, write port
``u_cordic``        ``cordic_vectoring``    serial CORDIC (in ``u_estimator``)
``u_work0``,        ``sram_2p_256x32``      working banks
``u_work1``
``u_ref``           ``sram_1p_256x32``      reference spectrum of the sum
``u_acc0`` to       ``sram_2p_256x32``      cross-spectrum accumulators, one per antenna
``u_acc3``
==================  ======================  ===============================================

One complex multiplier serves the FFT butterflies, the cross-spectrum and the
fit, because these never run at the same time. The estimator has no
multiplier of its own. The complex product (a + jb)(c + jd) is formed from
three real products, k1 = c(a + b), k2 = a(d - c) and k3 = b(c + d), with
re = k1 - k3 and im = k1 + k2. The butterfly's operand register holds the
pre-added operands a + b, d - c and c + d, and the other factor of each
product (c, a and b) already encoded as radix-4 Booth digits. Each product
is built from Booth rows, split after row 3 into two registered halves, and
the second stage adds the halves. In both stages the rows and halves are
reduced by carry-save rows ahead of a single carry-propagate adder. Every
product is exact, so the results equal those of four real products.

The twiddle index reaches the butterfly one cycle ahead of the operands that
it weights, and the cosine and sine lookups are registered, so the tables
and the twiddle pre-additions sit in different cycles. Outside product mode
the operands are words of the working bank, and the butterfly takes their
differences (upper less lower) from subtractors on both banks, selected by
the bank after the subtraction.

2 Ports
=======

The ports of ``fft_engine`` are listed below. All are in the ``core_clk``
domain. Outputs to the partitions come from registers, and inputs from the
partitions are registered on entry.

=======================  ===  =====  =====================================================
Port                     Dir  Width  Description
=======================  ===  =====  =====================================================
``core_clk``             in   1      core clock
``rst_n``                in   1      synchronized core reset, active low
``estimator_enable``     in   1      CONTROL[1]
``delay_gain_shift``     in   4      ESTIMATOR_CONFIG[3:0]
``phase_gain_shift``     in   4      ESTIMATOR_CONFIG[11:8]
``accumulations_log2``   in   2      ESTIMATOR_CONFIG[17:16]
``antenna_enable``       in   4      CONTROL[7:4]
``sum_valid``            in   1      combiner output valid (not used, see section 4)
``sum_i``, ``sum_q``     in   16     combiner output register
``base_write``           in   4      host wrote DELAY_BASE or PHASE_BASE of antenna k
``snap_start``           out  4      one-cycle capture start, all partitions together
``snap_done``            in   4      partition capture complete, unregistered
``snap_rd_en``           out  4      snapshot read request
``snap_rd_addr``         out  4x8    snapshot read address
``snap_rd_data``         in   4x32   snapshot read data, unregistered
``est_wr_valid``         out  1      correction write request
``est_wr_antenna``       out  2      antenna of the write
``est_wr_addr``          out  6      0x10 DELAY_CORR or 0x11 PHASE_CORR
``est_wr_data``          out  32     correction in [15:0], [31:16] zero
``est_wr_ready``         in   1      write accepted in this cycle
``iteration_done``       out  1      one-cycle pulse at the end of an iteration
``iteration_count``      out  24     completed iterations since reset, wraps
``delay_corr``           out  4x16   delay correction of antenna k as written
``phase_corr``           out  4x16   phase correction of antenna k as written
=======================  ===  =====  =====================================================

3 Iteration Schedule
====================

An iteration runs while ``estimator_enable`` is 1. It captures the
snapshots and the sum, transforms the sum into ``u_ref``, then for each
enabled antenna in index order loads its snapshot, transforms it and
accumulates its cross-spectrum. On the last accumulation pass each antenna's
cross-spectrum is also read back for the fit. The update follows the last
fit, and 32 cycles after the last correction write the next capture starts,
so that the new corrections have passed the partition pipeline before the
next window opens.

The schedule with all four antennas enabled and one accumulation per update
is given below. The figures are the cycles the sequencer spends in each step,
measured by the unit testbench (case ``single``). The iteration is counted
from the cycle in which ``snap_start`` is high to the cycle in which
``iteration_done`` is high.

===========================================================  ===========  ========
Step                                                         Cycles       Total
===========================================================  ===========  ========
capture of 256 samples in the partitions and the sum         260          260
sum FFT, stages 0 to 6, 128 butterflies and a 6-cycle drain  7 x 134      938
sum FFT, stage 7 at half rate into ``u_ref``                 264          264
per antenna: FFT, 8 stages of 134 cycles                     4 x 1,072    4,288
per antenna: accumulation of 256 bins                        4 x 261      1,044
per antenna: fit read of 256 bins                            4 x 263      1,052
antenna changes and snapshot load waits                      9            9
fit of the last antenna (normalization and two CORDICs)      42 typical   42
update: sums, two means, 8 writes                            66           66
``iteration_done`` after the last write                      1            1
total                                                                     7,964
===========================================================  ===========  ========

The fit normalizes its two sums one shift a cycle, 0 to 20 shifts as the
data give (none for a zero sum), so it takes 36 to 56 cycles and the
iteration depends on the data: 7,958 to 7,978 cycles, and 7,994 to 8,014
from one ``iteration_done`` to the next, which includes the 32-cycle
settling gap. Writes held by ``est_wr_ready`` add to it. The requirement
bounds an iteration at 10,240 cycles, a margin of at least 2,262 cycles
(22%). The first snapshot is loaded into ``u_work0`` during the sum's stage
7, and every later one into the other working bank during the previous
antenna's accumulation and fit, so only about two cycles per antenna are
spent waiting for a load.

With ESTIMATOR_CONFIG[17:16] = A, an iteration holds 2^A capture passes. Each
pass repeats the capture, the sum FFT, and the FFT and accumulation of every
enabled antenna. The fit reads and the update run after the last pass only.
The bound applies to A = 0. With A = 1 the unit testbench measures 14,784
cycles.

4 Capture Window
================

``snap_start`` is high in cycle c for every partition. Each partition
registers it at its pin, so s = c + 1 and the partition stores ``out_data``
of cycles s to s + 255 at snapshot addresses 0 to 255. The combiner loads
the sum of the partitions' ``out_data`` two edges later, so the sum of
cycle s + 2 + i is built from the samples that snapshot word i holds. The
engine writes that sum (present on ``sum_i`` and ``sum_q`` in cycle
c + 3 + i) into ``u_work0`` word i. The capture windows of the snapshots and
of the sum therefore cover exactly the same samples, and the offset between
them is zero. Any offset would appear as a slope common to all antennas.

An invalid combined sample is all zero, and an invalid partition sample has
I = Q = 0, so both enter the FFT as zero without a separate valid flag.

The capture ends when all four ``snap_done`` pulses have been seen after
``snap_start`` and the last sum word has been written. ``snap_done`` is high
at the partition pin in cycle s + 257 and is seen here one cycle later.

5 Snapshot Reads
================

A snapshot is read with one request per cycle for 256 cycles. The timing of
one read is shown below.

=======  ===============================================================
Cycle    Event
=======  ===============================================================
n        ``snap_rd_en[k]`` and ``snap_rd_addr[k]`` leave their registers
n + 4    the word is on ``snap_rd_data[k]`` at the partition pin
n + 5    the word is in the engine's input register for antenna k
n + 6    the converted word is in the working bank's port A register
n + 7    the word is written
=======  ===============================================================

A load takes 262 cycles. Reads start only after the capture has completed,
so no read meets a capture write in the partition.

6 Word Formats and Scaling
==========================

Every spectrum word is 32 bits with the real part in [31:16] and the
imaginary part in [15:0], each in two's complement. The formats, ranges and
limiting rules of every word are listed below.

===================  ======================  ================================================
Word                 Format                  Scaling and limiting
===================  ======================  ================================================
sum input            16-bit parts            2 x ``sum_i``, 2 x ``sum_q``; the combiner
                                             gives 14 significant bits, so the range is
                                             -16,384 to 16,376 and no limiting is needed
snapshot input       16-bit parts            8 x the partition's 12-bit I and Q, range
                                             -16,384 to 16,376
FFT stage word       16-bit parts            halved with rounding at every stage,
                                             never limited (section 7)
reference spectrum   16-bit parts            FFT of the sum divided by 256, bin b at
                                             ``u_ref`` address b
antenna spectrum     16-bit parts            FFT of the snapshot divided by 256, bin b at
                                             the working bank address bit-reversed b
block exponent       0 to 15                 bit length of the OR of all last-stage parts,
                                             each taken as x for x >= 0 and -x - 1 for x < 0
cross product        34-bit parts            X_k(b) conj(R(b)), exact
cross-spectrum word  16-bit parts            product / 2^h rounded half up, limited to
                                             +/-32,767
accumulator word     16-bit parts            sum of the cross-spectrum words of the passes,
                                             limited to +/-32,767 after every addition
slope sum            40-bit parts            exact sum of 255 products of accumulator words,
                                             each product below 2^31 in magnitude
offset sum           24-bit parts            exact sum of 256 accumulator words
CORDIC input         24-bit parts            sum shifted until its larger part lies in
                                             [2^20, 2^21)
angle                16 bits                 turns x 2^16, two's complement
===================  ======================  ================================================

The cross-spectrum shift h of antenna k is max(0, e_X + e_R + 1 + A - 15),
where e_R is the block exponent of the reference spectrum, e_X that of the
antenna's spectrum and A is ESTIMATOR_CONFIG[17:16]. A product part is at
most 2^(e_X + e_R + 1), so the largest cross-spectrum word reaches about
2^(15 - A) and 2^A passes fit in 16 bits. The shift is fixed on the first
pass after an update and kept for the other passes of the iteration, so
all passes add on one scale. Limits are symmetric so that the conjugate of
every word exists.

7 FFT
=====

The FFT is a 256-point radix-2 decimation-in-frequency transform with natural
input order and bit-reversed output. Stage s (0 to 7) has a span of
128 / 2^s. Butterfly j (0 to 127) of stage s combines the words at
i0 = j with a 0 inserted at bit 7 - s, and i1 = i0 + span, with the twiddle
W^k, k = (j mod span) x 2^s, W = exp(-j 2 pi / 256). For each part::

    upper = (a + b + 1) >> 1
    lower = ((a - b) x W + 2^14) >> 15

The twiddles are 16-bit in Q2.14 (16,384 is 1.0). Their cosine and sine
parts are round(16,384 cos(2 pi m / 256)) for m = 0 to 64 from one
quarter-wave table, rounded half away from zero, so W^0 = 1 and W^64 = -j
exactly. ``rtl/twiddle_table.sv`` is generated by ``model/engine.py``.

One butterfly is issued per cycle. Both ports of one working bank read i0 and
i1, and both ports of the other bank write the results five cycles later to
the same addresses, so the banks swap roles at every stage. A stage takes 134
cycles: 128 issues and a drain until the last write is done. The antenna FFTs
have 8 stages and end in the bank they started in. The sum's stage 7 reads
``u_work1`` and writes ``u_ref`` at half rate, at the bit-reversed
addresses, so ``u_ref`` holds R in natural bin order. Every butterfly of
this stage is read twice in consecutive cycles. The upper result of the
first read and the lower result of the repeat are written, so the single
port of ``u_ref`` takes one word per cycle.

No stage can overflow. An input part is at most 16,384, so a word's modulus is
at most 23,170. Neither butterfly output exceeds the larger input modulus by
more than the rounding, and over eight stages the modulus stays below 23,200,
well inside 16 bits. The model checks every stage word of every case against
the 16-bit range.

8 Cross-Spectrum and Accumulation
=================================

Bin b of antenna k is formed from X_k(b) (working bank, address bit-reversed
b) and R(b) (``u_ref`` address b) as X_k(b) conj(R(b)), scaled by the shift
of section 6, and written to ``u_acc``\ k at address b. The first pass after
an update writes the scaled product without reading, which clears the
accumulator, so the loop integrates only once (one accumulation per
iteration, no carry between iterations). Later passes of the same iteration
read the word three cycles after the bank read, add and limit it, and write
it back four cycles later on port B. The four accumulators are placed apart,
so the word of the current antenna is selected into a register, under a
one-hot select, before it is added. The fit reads take the same register,
so fit words reach the butterfly one cycle later than bank words.

9 Fit
=====

On the last pass the accumulator of antenna k is read back in the order
b = 128, 129, ..., 255, 0, 1, ..., 127. Consecutive reads give the 255 pairs
C(b) conj(C(b-1)) of adjacent bins in frequency, and the pair across the
Nyquist wrap (128 after 127) is left out by this order. The slope sum is the
sum of these products, and the offset sum is the sum of all 256 words. Both
sums are normalized and passed through the CORDIC in vectoring mode: a vector
in the left half-plane is first turned by half a turn, then 16 iterations
with arctangents rounded to turns x 2^16 follow. A zero vector gives angle 0.
In the model, the angle is within 3.5 units of 2^-16 turn of the exact
angle for any vector.

The slope angle phi_s is in turns x 2^16 per bin. Antenna k lagging the sum
by tau samples gives a slope of -tau / 256 turn per bin, so phi_s = -256 tau
and the delay estimate in 1/64 sample is -phi_s / 4. The offset angle phi_o
is antenna k's phase relative to the sum in turns x 2^16. Both estimates are
biased towards zero because the sum contains antenna k itself. The loop
gain is reduced by that share and the loop still settles, as section 14
shows. The slope can be measured up to half a turn per bin, which is
+/-128 samples of delay.

The normalization and both CORDICs of antenna k run in the estimator while
the next antenna is transformed. Only the last antenna's 36 to 56 cycles are
in the schedule. Each step of section 10 is formed from its angle in the cycle in
which the CORDIC delivers it, by one rounding shifter shared by both angles.

10 Update
=========

For every enabled antenna k the steps are::

    delay step = round(phi_s / 2^(2 + G_d))
    phase step = -round(phi_o / 2^G_p)

where G_d is ESTIMATOR_CONFIG[3:0], G_p is ESTIMATOR_CONFIG[11:8] and round
is to nearest with ties away from zero. The delay step has the sign that
reduces antenna k's delay when it lags the sum, and the phase step turns it
back towards the sum. The resulting corrections are the stored ones plus the
steps. The delay correction is limited to -32,768 to 32,767 (1/64 sample)
and the phase correction wraps modulo 2^16.

The mean M of the resulting corrections over the N enabled antennas is then
taken off, for delay and phase separately, with the phase corrections read
as signed 16-bit values::

    M = (sum x R_N + 2^17) >> 18,   R_1..R_4 = 262,144  131,072  87,381  65,536

R_3 is rounded so that three equal corrections c give M = c exactly. The
written delay correction is the resulting one minus M, limited to 16 bits,
and the written phase correction is the resulting one minus M modulo 2^16.
Every enabled antenna gets both writes, in antenna order, DELAY_CORR before
PHASE_CORR, with the correction in ``est_wr_data[15:0]`` and zero above. A
write is offered every third cycle at most and held until ``est_wr_ready``.
``delay_corr`` and ``phase_corr`` take a written value in the cycle after it
is accepted. ``iteration_done`` is high for one cycle, two cycles after the
cycle in which the last write is accepted, and ``iteration_count`` increments
with it. With one antenna
enabled the mean is that antenna's own correction, so its written
corrections stay 0. Disabled antennas are skipped and keep their
corrections.

With four identical inputs every cross-spectrum is real and positive, both
angles are 0 and no correction changes. Because the corrections of the
enabled antennas always sum to zero (within the rounding of M), a shift
common to all antennas cannot accumulate.

11 Host Base Writes
===================

``base_write[k]`` reports a host write to DELAY_BASE or PHASE_BASE of
antenna k. It does not tell which one, so the engine clears both of antenna
k's stored corrections (``delay_corr[k]`` and ``phase_corr[k]``) in the cycle
it is high, whenever that is. Its effect on the iteration depends on when it
arrives.

===============================================  ================================================
Arrival                                          Outcome
===============================================  ================================================
from the iteration's first cycle up to the       antenna k's estimate is discarded. Its resulting
start of the update                              delay and phase corrections are 0, it still
                                                 takes part in the mean, and it is written with
                                                 minus the mean
after the update has started                     antenna k's writes not yet accepted are
                                                 cancelled. The other antennas are written with
                                                 the mean computed before, so their sum is off
                                                 zero until the next update
in the cycle of an offered write to antenna k    that write counts as discarded by the register
                                                 block (``est_wr_ready`` high), the stored value
                                                 stays 0 and the antenna's other write is
                                                 cancelled
===============================================  ================================================

Note that after a host write of only one base value, the partition still
holds the other correction while the engine shows 0 for it. The next update
writes both corrections of the antenna, which makes them agree again.

12 SRAM Port Use
================

The use of every SRAM port is listed below. Two-port SRAMs have no
collision logic, so no cycle ever accesses one address on both ports.

============  ===================================================  ===============================
SRAM          Port A                                               Port B
============  ===================================================  ===============================
``u_work0``   sum capture writes, snapshot load writes, butterfly  butterfly reads at i1,
              reads at i0 and writes of the upper result, reads    writes of the lower result
              of X during accumulation
``u_work1``   as ``u_work0`` without the sum capture               as ``u_work0``
``u_ref``     stage 7 writes of the sum, reads of R during         (single port)
              accumulation
``u_acc0-3``  reads: accumulation (from the second pass) and fit   writes: accumulation
============  ===================================================  ===============================

The rule holds for these reasons. A butterfly reads i0 and i1 of one bank,
which differ in bit 7 - s, and writes them in the other bank. A load writes
the bank that no FFT and no accumulation uses at that time. During
accumulation ``u_acc``\ k is read at bin b + 4 in the cycle it is written at
bin b, and the fit reads start after the last accumulation read.

13 Reset and Enables
====================

A core reset in mid-iteration abandons it at once. The sequencer and the
estimator return to idle, ``snap_start``, ``snap_rd_en`` and ``est_wr_valid``
fall asynchronously, the stored corrections and ``iteration_count`` return to
0, and a write not yet accepted is lost. The partitions are reset by the same
reset and clear their corrections too, so the stored values still match
them. SRAM contents are not cleared, but nothing is read before it is written
in the next iteration, because its first pass writes the accumulators
without reading. With ``estimator_enable`` still 1 a new iteration starts as
soon as the reset ends.

``estimator_enable``, ``antenna_enable`` and ESTIMATOR_CONFIG[17:16] are
sampled when an iteration starts. Clearing ``estimator_enable`` lets the
iteration in progress finish with its writes, and no new one starts. The gain
shifts are read in the cycle before each of an antenna's two steps is
computed.

14 Verification
===============

``model/engine.py`` is the bit-true reference of capture, FFT with its
scaling, accumulation, fit and update. The unit testbench
``tests/unit/engine/engine_tb.sv`` drives ``fft_engine`` with partitions and
a combiner that follow the timing of sections 4 and 5, and compares
``u_ref``, every ``u_acc``\ k, the slope and offset sums of every fit and
every correction write with the model.
``tests/unit/engine/run.py`` builds it with Verilator and the kit's SRAM
models and runs the cases of ``tests/cases/engine/cases.json``, listed below.
All 12 pass bit-exact.

==================  ==============================================================
Case                Covers
==================  ==============================================================
``single``          one iteration, four antennas with different delays and phases
``sequence``        three iterations, stored corrections carried, gain shift 0
``three_antennas``  antennas 0, 1 and 3 enabled, mean over three
``accumulate``      two passes per update, read-add-write and the held shift
``base_write``      base write to antenna 2 in mid-iteration, estimate discarded
``cancel``          base write to antenna 3 after the first correction write,
                    antenna 3's writes cancelled
``backpressure``    ``est_wr_ready`` high one cycle in four
``identical``       four identical antennas, all writes 0
``no_antenna``      no antenna enabled, no write, ``iteration_done`` still pulses
``weak``            inputs at 2% of full scale, small block exponents
``strong``          inputs clipped at 12 bits
``core_reset``      core reset 2,500 cycles into an iteration, clean restart
==================  ==============================================================

The bench also checks that no two-port SRAM sees one address on both ports,
that ``delay_corr`` and ``phase_corr`` follow the accepted writes, and that
no output is active in reset. A run with one expected write changed fails
with one error. The fit sums are compared because an error in the pairing of
fit words can leave the writes unchanged. With the fit products taken one
cycle early, case ``three_antennas`` fails on the sums of antenna 1, while
``single`` still passes, because the accumulator words next to the Nyquist
bin are 0 in most cases.

``model/engine.py loop`` runs the estimation loop for 100 iterations on
simulated antenna signals (48 tones in 35% of the band, partitions modelled
with integer delay, 4-tap Lagrange interpolation and rotation) at the reset
gains. Its results are given below.

===================================================  =================================================
Loop run                                             Result
===================================================  =================================================
four identical antennas                              every correction 0 after 100 iterations
common arrival offset of 3 samples, noise            sum of delay corrections within +/-2, every
                                                     correction within +/-3
antenna 1 one sample late and 0.1 turn off           delay within 5/64 sample of -1 sample from
                                                     iteration 11, overshoot 2/64; phase within 200
                                                     of -6,554 from iteration 13
same, two passes per update                          delay settled from iteration 10
===================================================  =================================================

The same run fails, as it should, in two faulty variants: without the mean
removal and with the sum's window 2 samples after the snapshots
(``--window-offset 2 --no-mean-removal``), the delay corrections drift to a
sum of -10,860; with the accumulators kept across updates
(``--keep-accumulators``), the delay swings past -1 sample by 158/64 and has
not settled after 100 iterations. With the window offset and the mean
removal in place the run passes, and no correction leaves +/-4.

A Yosys synthesis of the group alone with the flow's ABC area script
(slow-corner Liberty, 8.70 ns target), unplaced, gives 20,394 cells, of which
2,121 are flip-flops, and 267,600 µm² of standard cells. Its timing was
checked with OpenSTA in the slow corner with ideal clocks, 0.261 ns clock
uncertainty, inputs arriving 0.8 ns after the clock, and every cell delay
derated by 1.31 (5% for on-chip variation and 25% as an allowance for the
wires of placement). The worst setup slack of each path group in that run is
given below.

=============================================================  ==========
Endpoints                                                      Slack (ns)
=============================================================  ==========
complex multiplier, first stage (Booth rows)                   +0.68
estimator mean adder tree (``total``)                          +1.29
butterfly operand register (``data_sum``)                      +1.54
estimator rounding shifter (``step_delay``, ``step_phase``)    +1.53
CORDIC                                                         +1.52
accumulation add and limit (``acc_b_wdata``)                   +2.77
estimator mean product (``partial``)                           +2.49
=============================================================  ==========

These figures are estimates. Long wires are not modelled, and they matter
most on the paths that leave the seven SRAMs, which are placed apart. For
that reason the four accumulators' words are selected into a register before
any arithmetic, and the working banks' words pass only the bank and operand
selects before the butterfly's operand stage. The table comes from the
engine as it stood before the carry-save rows, the registered twiddle lookup
and the bank differences of section 1 were added; the placed top's paths
that led to them are in the run record (run 13).
