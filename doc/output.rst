.. ============================================================================
.. output.rst
.. Output path chapter of the specification
.. ============================================================================

===========
Output Path
===========

1 Design
========

The output path takes the four corrected antenna streams from the
partitions, adds them, recovers the data carried on the sum and sends it to
the decoder on the symbol link. It has four units, all in the ``core_clk``
domain:

* ``combiner`` registers the partitions' ``out_valid`` and ``out_data`` at
  the boundary and adds the enabled antennas into the combined sample
  register.
* ``subcarrier_loop`` tracks the square-wave subcarrier on the real part of
  the sum and strips it, which leaves the data at baseband.
* ``symbol_loop`` finds the symbol boundaries with a data transition
  tracking loop and integrates each symbol into an 8-bit soft symbol.
* ``symbol_out`` packs soft symbols, or combined samples when selected, into
  64-bit beats, buffers them in an 8-beat FIFO, inserts status reports and
  drives the AXI4-Stream master on the ``sym_*`` pins.

Both tracking loops use one proportional-integral filter design,
``loop_filter``, instantiated once in each loop. Every unit runs at one
combined sample per cycle and never stalls the partitions. Only the symbol
link can apply backpressure, and the FIFO absorbs it up to its depth.

2 Ports
=======

The combiner's ports are listed below. The partition outputs arrive
unregistered from the partitions' own output registers.

==================  ===  =========  ==================================================
Port                Dir  Width      Description
==================  ===  =========  ==================================================
``core_clk``        in   1          core clock
``rst_n``           in   1          synchronized core reset, active low
``antenna_enable``  in   4          CONTROL[7:4], one bit per antenna
``ant_out_valid``   in   4          ``out_valid`` of ``u_ant0`` to ``u_ant3``
``ant_out_data``    in   4 x 24     ``out_data`` of each partition, {I[11:0], Q[11:0]}
``sum_valid``       out  1          combined sample valid
``sum_i``           out  16         sum of the enabled I components, two's complement
``sum_q``           out  16         sum of the enabled Q components, two's complement
==================  ===  =========  ==================================================

The tracking loops have the ports below. The shift inputs are the fields of
SUBCARRIER_GAIN and SYMBOL_GAIN ([4:0] proportional, [12:8] integral).

=================================  ===  =====  ==========================================
Port                               Dir  Width  Description
=================================  ===  =====  ==========================================
``subcarrier_loop.sum_valid``      in   1      from the combiner
``subcarrier_loop.sum_i``          in   16     from the combiner
``subcarrier_freq``                in   32     SUBCARRIER_FREQ
``subcarrier_proportional_shift``  in   5      SUBCARRIER_GAIN[4:0]
``subcarrier_integral_shift``      in   5      SUBCARRIER_GAIN[12:8]
``mixed_valid``                    out  1      mixed sample valid
``mixed``                          out  16     real part with the subcarrier removed
``symbol_freq``                    in   32     SYMBOL_FREQ
``symbol_proportional_shift``      in   5      SYMBOL_GAIN[4:0]
``symbol_integral_shift``          in   5      SYMBOL_GAIN[12:8]
``soft_valid``                     out  1      one-cycle pulse per symbol
``soft_symbol``                    out  8      soft symbol, two's complement
=================================  ===  =====  ==========================================

``symbol_out`` has the ports below. Apart from the ``sym_*`` pins, every
input comes from a register in another unit.

=====================  ===  ======  =====================================================
Port                   Dir  Width   Description
=====================  ===  ======  =====================================================
``output_select``      in   1       CONTROL[0]: 0 soft symbols, 1 combined samples
``report_enable``      in   1       CONTROL[2]
``report_request``     in   1       one-cycle pulse on a write of REPORT_REQUEST
``sum_valid``          in   1       from the combiner
``sum_i``, ``sum_q``   in   16, 16  from the combiner
``soft_valid``         in   1       from ``symbol_loop``
``soft_symbol``        in   8       from ``symbol_loop``
``iteration_done``     in   1       estimator pulse at the last correction written
``iteration_count``    in   24      estimator iteration count
``delay_corr``         in   4 x 16  estimator delay correction shadows
``phase_corr``         in   4 x 16  estimator phase correction shadows
``drop_header``        in   16      dropped-packet counter, header CRC
``drop_payload``       in   16      dropped-packet counter, payload CRC
``drop_length``        in   16      dropped-packet counter, length
``drop_reset``         in   16      dropped-packet counter, reset
``sym_tvalid``         out  1       AXI4-Stream valid, from a register
``sym_tready``         in   1       AXI4-Stream ready, from the pin
``sym_tdata``          out  64      from a register
``sym_tkeep``          out  8       constant 8'hFF
``sym_tlast``          out  1       from a register
``sym_tdest``          out  1       0 data, 1 report, from a register
=====================  ===  ======  =====================================================

3 Combiner
==========

Each partition's ``out_valid`` and ``out_data`` are registered at the
boundary, one edge after the partition loads its ``out_data`` register. On
the next edge the combined sample register is loaded with the sum of the
enabled antennas. With ``E`` the value of ``antenna_enable`` in the cycle
before that edge:

* ``sum_valid`` is 1 when ``E`` is not zero and every antenna in ``E`` has
  its boundary valid set. The other antennas' valid bits are ignored.
* ``sum_i`` and ``sum_q`` are the sums of the sign-extended 12-bit I and Q
  components of the antennas in ``E``. They are 0 whenever ``sum_valid`` is
  0.

The sum of four 12-bit components lies between -8,192 and +8,188, so it
needs 14 bits and never overflows the 16-bit register. A partition loads
``out_data`` at edge 10 + D after its pin captures a sample (Partition
chapter), so the combined sample is loaded at edge 12 + D.

4 Subcarrier Loop
=================

4.1 Signal
----------

The partitions remove the carrier, so the sum is at baseband. Its real part
carries binary data ``d`` = ±1 on a square-wave subcarrier of amplitude
``A``, ``sum_i`` = ``A d sq(p)``, where ``p`` is the subcarrier phase in
turns and ``sq(p)`` is +1 for ``p mod 1`` below 1/2 and -1 above. The
imaginary part is not used. Symbol boundaries are expected on subcarrier
period boundaries, as usual when the subcarrier is an integer multiple of
the symbol rate.

4.2 NCO and Mixing
------------------

The 32-bit phase accumulator ``phase`` advances by the frequency word ``F``
on every valid sample and holds otherwise. ``F`` is a register loaded every
cycle with ``SUBCARRIER_FREQ + c`` modulo 2^32, where ``c`` is the loop's
signed correction. Two square-wave references are taken from the top two
phase bits, as listed below.

=========  ==================================  ===========================
Reference  +1 when                             Phase range, turns
=========  ==================================  ===========================
``r_I``    ``phase[31]`` = 0                   0 to 1/2
``r_Q``    ``phase[31]`` differs from [30]     1/4 to 3/4
=========  ==================================  ===========================

Each valid sample is mixed by sign, with no multiplier:
``mixed`` = ``r_I sum_i`` and ``m_Q`` = ``r_Q sum_i``. Both are exact in 16
bits. ``mixed`` and ``mixed_valid`` are registered outputs, one edge after
the combined sample register.

4.3 Phase Detector
------------------

A subcarrier period ends on the valid sample for which ``phase[31]`` is 1
and ``(phase + F)[31]`` is 0. That sample is the last of the period.
``m_I`` (the same value as ``mixed``) and ``m_Q`` are summed over the period
in two 32-bit integrators ``S_I`` and ``S_Q``, which saturate at
±(2^31 - 1). At the last sample both are dumped and cleared. The
Costas-type error is

.. code-block:: text

   e = -S_Q   when S_I >= 0
   e = +S_Q   when S_I <  0

so the data sign, which flips both sums, cancels. When the NCO leads the
signal by ``δ`` turns, within a quarter turn, ``S_Q`` is about ``4 A N δ d`` for ``N``
samples a period and ``e`` is about ``-4 A N δ``. The filter input is
``e`` x 2^16 (section 6).

The integrators cannot saturate while ``N`` is below 2^18 samples, which
holds for any subcarrier above 439 Hz at 115 MHz. With ``N`` samples a
period, ``S_Q`` moves in steps of ``2A``, so the detector has a dead zone of
about ±1/(2N) turn and the loop dithers within about one sample of the
subcarrier phase.

5 Symbol Loop
=============

5.1 NCO and Integrators
-----------------------

The symbol NCO is built like the subcarrier NCO, with ``SYMBOL_FREQ + c``
as its frequency word, and advances on each valid ``mixed`` sample. A symbol
ends on the sample for which ``phase[31]`` falls from 1 to 0, and its middle
is the sample for which it rises from 0 to 1. Two 32-bit integrators,
saturating at ±(2^31 - 1), run on the registered ``mixed`` samples:

* ``Y`` sums the samples of one symbol, up to and including its end
  sample, and is dumped as ``Y_k`` at the end of symbol ``k``.
* ``M`` sums from the sample after one middle up to and including the next
  middle, so the window is one symbol long and centred on the estimated
  boundary. It is dumped into a register at each middle.

5.2 Transition Error
--------------------

At the end of symbol ``k`` the error is formed from the window ``M`` that
straddles the boundary between symbols ``k-1`` and ``k``:

.. code-block:: text

   e_k = 0     when Y_k and Y_(k-1) have the same sign
   e_k = +M    when Y_(k-1) < 0 <= Y_k
   e_k = -M    when Y_(k-1) >= 0 > Y_k

A zero symbol sum counts as positive, and the stored previous sign is
positive after reset. When the estimated boundary lies ``ε`` samples after
the true one, a transition gives ``e`` of about ``2 A ε``, so the loop
raises its frequency. Symbols without a transition give no error. The
filter input is ``e`` x 2^10.

5.3 Soft Symbols
----------------

Each symbol sum is scaled by a right shift ``h`` that follows the symbol
length, then saturated symmetrically:

.. code-block:: text

   L           = index of the most significant 1 in SYMBOL_FREQ (0 when zero)
   h           = min(31, 37 - L)
   soft_symbol = clamp(floor(Y_k / 2^h), -127, +127)

A symbol of ``N_s`` samples, with ``SYMBOL_FREQ`` near 2^32 / ``N_s``,
gives ``2^(31-L) < N_s <= 2^(32-L)``, so a clean symbol of amplitude ``A``
maps to between ``A/64`` and ``A/32``. At the reference level of section 7
(``A`` = 2,048, 256 samples a symbol) a clean symbol gives ±64. A full-scale
sum (``A`` = 8,192) saturates at ±127. The value -128 is never produced.
``soft_valid`` is a one-cycle pulse, and ``soft_symbol`` holds between
pulses. ``h`` is a register that follows ``SYMBOL_FREQ`` one cycle later.

6 Loop Filter
=============

Both loops use the same proportional-integral filter. Its input is the
loop's error ``e`` scaled to a 48-bit word ``x`` (``x`` = ``e`` x 2^16 in
the subcarrier loop, ``e`` x 2^10 in the symbol loop). One shifter serves
both gains in turn, so each error is processed over three cycles:

.. code-block:: text

   cycle of the error:    P <- clamp(floor(x / 2^kp))
   next cycle:            D <- clamp(floor(x / 2^ki))
   cycle after:           I <- clamp(I + D)
   every cycle:           c <- clamp(I + P)

``kp`` and ``ki`` are the proportional and integral shifts (0 to 31), and
``clamp`` saturates symmetrically at ±(2^31 - 1). ``P`` is held until the
next error, so it acts as a frequency offset over the whole next period.
The error arrives at most every second cycle, because an NCO cannot end two
periods on consecutive samples, and an assertion in ``loop_filter`` checks
this. From the edge that dumps the integrators (two edges after the
combined sample register loads the period's last sample in the subcarrier
loop, three in the symbol loop), the proportional term reaches the NCO's
frequency register after 4 edges and the integral term after 6.

One adder forms both sums. In the cycle that updates ``I`` it does not
update ``c``, which keeps the value ``clamp(I + P)`` anyway, because the
rule above leaves neither term changed at the edge before.

7 Loop Gains and Lock
=====================

Linearized per update, with the NCO phase error in turns, the loop gains
are as follows. ``A`` is the amplitude of the sum, ``N`` the samples per
subcarrier period and ``N_s`` the samples per symbol.

==========  ========================  ========================
Loop        Proportional gain         Integral gain
==========  ========================  ========================
subcarrier  A N^2 / 2^(kp + 14)       A N^2 / 2^(ki + 14)
symbol      A N_s^2 / 2^(kp + 21)     A N_s^2 / 2^(ki + 21)
==========  ========================  ========================

The symbol loop's gains apply per transition, which is about every second
symbol for random data. Both loops are type 2, so a constant frequency
offset leaves no phase error once the integrator has settled. A damping
factor near 1 needs an integral gain of about a quarter of the square of
the proportional gain, and a proportional gain between 1/16 and 1/2 keeps
the loop well inside its stability limit with the update delay of
section 6.

The reset gains (``kp`` = 8, ``ki`` = 12) are set for the reference case
below, a sum of four antennas at amplitude 512 each.

==============================  ============  ========  =======
Loop                            Proportional  Integral  Damping
==============================  ============  ========  =======
subcarrier, A = 2,048, N = 32   1/2           1/32      1.4
symbol, A = 2,048, N_s = 256    1/4           1/64      1.0
==============================  ============  ========  =======

For another amplitude or rate the host must scale the shifts so that
``A N^2 / 2^kp`` keeps the value that it has in the reference case.

Both loops start from phase 0 after reset and need no acquisition aid. The
subcarrier detector has two stable points, ``δ`` = 0 and ``δ`` = 1/2 turn.
At 1/2 the soft symbols are inverted, so the data have a 180 degree
ambiguity that the decoder resolves with its frame synchronization. The
symbol loop locks at ``ε`` = 0. Its unstable point lies half a symbol away,
and a long run without transitions leaves it coasting on its integrator.
No lock indicator is provided.

8 Symbol Link
=============

8.1 Beats
---------

The link is an AXI4-Stream master whose ``sym_tvalid``, ``sym_tdata``,
``sym_tlast`` and ``sym_tdest`` come from one output register.
``sym_tkeep`` is always 8'hFF. A beat is transferred in a cycle with
``sym_tvalid`` and ``sym_tready`` both high. Once presented, a beat stays on
the pins unchanged until it is accepted. Every data beat is a packet of its
own (``sym_tlast`` = 1, ``sym_tdest`` = 0). A data beat is packed in one of
the two ways below, selected by ``output_select``. Only combined samples
with ``sum_valid`` high are packed.

================  ================  =============================================
Mode              ``sym_tdata``     Content
================  ================  =============================================
soft symbols (0)  [8k+7:8k]         soft symbol k, k = 0 to 7, symbol 0 first
combined (1)      [31:0]            first combined sample, {I[15:0], Q[15:0]}
combined (1)      [63:32]           second combined sample, {I[15:0], Q[15:0]}
================  ================  =============================================

When ``output_select`` changes, the partly packed beat is discarded, and so
is the input (sample or symbol) that arrives in the first cycle with the
new value. Packing restarts with the next input. Beats already in the FIFO
are sent as they are.

8.2 Reports
-----------

A status report is a packet of four beats with ``sym_tdest`` = 1 and
``sym_tlast`` on beat 3. Its fields are listed below.

====  ============  ==============================================================
Beat  Bits          Field
====  ============  ==============================================================
0     [63:56]       type: 0x01 requested, 0x02 end of iteration, 0x03 lost beats
0     [55:32]       ``iteration_count``
0     [31:16]       0
0     [15:0]        ``lost_beats``
1     [15:0]        ``drop_header``
1     [31:16]       ``drop_payload``
1     [47:32]       ``drop_length``
1     [63:48]       ``drop_reset``
2     [16k+15:16k]  antenna k delay correction (``delay_corr``)
3     [16k+15:16k]  antenna k phase correction (``phase_corr``)
====  ============  ==============================================================

Each beat carries the values that its inputs hold in the cycle before the
edge that loads it into the output register. ``lost_beats`` counts every data beat
dropped since the last core reset and saturates at 65,535. It is never
cleared by a report, so the host finds the losses between two reports from
the difference of their counts.

The three report types have the sources listed below. Each type has one
pending flag, so requests of a type merge while it is pending. An event in
the cycle before the edge that loads a report's beat 0 sets the flag of its
type again, and a further report follows.

========  ===================================================================
Type      Source
========  ===================================================================
0x01      ``report_request``, a host write to REPORT_REQUEST
0x02      ``iteration_done`` while ``report_enable`` is 1
0x03      the first data beat that enters the FIFO after one or more losses
========  ===================================================================

Nothing waits on a report. The estimator's ``iteration_done`` and the
host's request only set a flag, and neither has a ready signal.

9 Output FIFO and Backpressure
==============================

9.1 Arbitration
---------------

Completed data beats enter an 8-beat FIFO. Reports do not pass through the
FIFO; their words are formed as they are loaded into the output register.
The output register can load a new beat when it is empty or its beat is
being accepted. At each such edge the first case below that applies is
taken:

1. a report in progress sends its next beat, so a report is never split;
2. when the beat at the FIFO head is marked as the first after a loss, a
   type 0x03 report starts, and the marked beat follows it;
3. a pending type 0x02 report starts when the FIFO has room;
4. a pending type 0x01 report starts when the FIFO has room;
5. the beat at the FIFO head is sent;
6. ``sym_tvalid`` goes low.

The FIFO has room for a report when it holds at most 4 beats, or when it is
full. The reserve of four free entries covers the data beats that arrive
while the four report beats are sent. A full FIFO loses beats whether the
report waits or not, so there it does not wait.

9.2 Full FIFO
-------------

A data beat is complete at the edge after its last symbol or sample enters
the packing register, the edge that writes it into the FIFO. When the FIFO
holds 8 beats at that edge, counted before any read at the same edge, the
whole beat is dropped. This is always the newest beat. After a loss,
completed beats are also dropped while the FIFO holds more than 4 beats,
counted in the same way, so the next beat is accepted only when the FIFO
has room for a report. Every dropped beat increments
``lost_beats``, and the next beat that enters the FIFO is marked. The
marked beat is preceded on the link by a type 0x03 report, so the report
shows the decoder the position of the gap in the stream. A beat already on
the pins when the loss occurs, and the beats in the FIFO, are older than
the lost one and are sent first.

The hold after a loss keeps the FIFO from staying full of marked beats.
Without it, each marked beat takes five link cycles (its report and
itself) while two or three beats are completed, so a full FIFO loses again
during every type 0x03 report. At full rate the gaps then never stop, even
with ``sym_tready`` high.

9.3 Full Rate with Reports
--------------------------

In combined-sample mode a beat is completed every second cycle, which is
half the link's capacity. No beat is lost while ``sym_tready`` stays high,
with any sequence of report requests:

* A report starts only with at most 4 beats in the FIFO. At the four
  edges that load its beats, at most 2 beats are written, so the FIFO holds
  at most 6.
* After a report the FIFO drains at one beat a cycle while it fills at one
  beat every two cycles, so it is back to 4 beats or fewer before the next
  report can start.
* No loss occurs, so no type 0x03 report is made.

With reports pending all the time, data and reports each take half of the
link, and further requests merge. In soft-symbol mode a beat is completed
only every eight symbols, so reports never compete with data for the link.

9.4 Backpressure
----------------

While ``sym_tready`` is low the beat on the pins is held, data beats fill
the FIFO, and after 8 more beats every completed beat is dropped and
counted. At full rate in combined-sample mode that takes about 16 cycles.
Reports requested meanwhile stay pending. Once ``sym_tready`` returns, the
held beat is accepted first. Pending type 0x02 and 0x01 reports go next,
because the FIFO is full. The older data beats follow. The FIFO accepts
beats again once it holds 4 or fewer, and the type 0x03 report comes
before the first of them.

When the decoder accepts fewer beats than are completed over a long time,
every gap in the stream costs a 4-beat report, and every gap stays marked.
Once ``sym_tready`` stays high in combined-sample mode, with no further
report events, losses stop whatever the FIFO holds, because the hold of
section 9.2 lets it drain.

10 Output Path Latency
======================

In combined-sample mode the output path adds a fixed latency of 3 cycles.
It is counted from the edge that loads the combined sample register to the
first cycle in which the beat holding that sample is on ``sym_tdata`` with
``sym_tvalid`` high. It holds when the FIFO is empty, no report is pending
or in progress, and ``sym_tready`` is high. The count applies to the second
sample of a beat, which completes it. The first sample of a beat waits
for its partner as well, one more cycle at full rate. The three edges are
the packing register of ``symbol_out``, which takes each sample directly
from the combined sample register, the FIFO write and the output register. The testbench subtracts these 3 cycles from its pin-to-link
count to obtain the pin-to-sum latency.

11 Reset
========

Every register of the output path that holds control state is reset
asynchronously by the synchronized core reset and released with it. Data
registers without reset are always qualified by a valid bit that is reset.
The host domain's reset has no effect on the output path. The effect of a
core reset on each unit is listed below.

===================  =========================================================
Unit                 State after a core reset
===================  =========================================================
``combiner``         boundary valid bits and the combined sample register 0,
                     so ``sum_valid`` is low for the first two cycles
``subcarrier_loop``  NCO phase and frequency word 0, integrators and filter
                     (``I``, ``P``, ``c``) 0, ``mixed_valid`` low
``symbol_loop``      as the subcarrier loop, soft-symbol shift 31, previous
                     symbol sign positive, ``soft_valid`` low
``symbol_out``       FIFO empty, marks and pending reports cleared,
                     ``lost_beats`` 0, packer empty, ``sym_tvalid``,
                     ``sym_tlast`` and ``sym_tdest`` low
===================  =========================================================

``sym_tvalid`` is low for as long as the core reset is asserted. A beat
presented but not yet accepted when the reset arrives is withdrawn, and
pending reports are lost. Both loops acquire again from phase 0, so the
180 degree ambiguity of section 7 is resolved again. A sample that a
partition presents in the first cycle after the reset ends reaches the
combined sample register two edges later, as in normal operation.

12 Verification
===============

The bit-true model ``model/output.py`` holds the four units cycle by cycle.
The unit bench ``tests/unit/output/run.py`` drives the units, wired as in
``fsc_top``, from a stimulus file in Verilator and compares every cycle
with the model: the combined sample, ``mixed``, the soft symbols, both loop
corrections and the link outputs. Each case also checks a property of its
own, listed below, without the model. The results are from one run of all
cases on Verilator 5.046.

======================  =======  ===========================================================
Case                    Cycles   Own check and result
======================  =======  ===========================================================
combine                 4,000    sum two edges after the partition outputs, random enables
                                 and valid bits: pass
bpsk                    120,000  soft symbols on the link have the transmitted signs after
                                 40 symbols, 32 samples a period, 8 periods a symbol,
                                 +100 ppm: 0 errors in 424 symbols, mean magnitude 63.7
bpsk_short_symbols      120,000  16 samples a period, 4 periods a symbol, -250 ppm: 0 errors
                                 in 1,832 symbols
bpsk_gaps_noise         150,000  10% invalid samples, noise of 40 rms per antenna, +300 ppm:
                                 0 errors in 480 symbols
full_rate               8,000    combined samples every cycle, a request every 3 cycles and
                                 an end of iteration every 50: link 100% used, 3,991 data
                                 beats, 4,004 report beats, no loss
latency                 600      output path latency of every beat: 3 cycles
stall                   3,000    ``sym_tready`` low for 500, 30 and 9 cycles: 253 beats lost,
                                 every gap preceded by a type 0x03 report
reports_full            2,500    5 requests and 3 iteration ends while full: one report of
                                 each type after the stall, in the order 0x02, 0x01, 0x03
random_ready            6,000    ``sym_tready`` high 60% of cycles: every gap preceded by a
                                 type 0x03 report (35 reports, 170 beats lost)
recovery                4,000    ``sym_tready`` high 20% of cycles up to cycle 1,800, then
                                 held high: last gap at cycle 1,818, none after 2,200
select_switch           30,000   ``output_select`` toggled every 3,001 cycles: model only
reset_mid               3,000    core reset in mid-traffic with a full FIFO: ``sym_tvalid``
                                 low in reset, the first sample after reset in the sum
loop_saturate           20,000   all shifts 0 or 1, 3,000 ppm: correction saturation, model
                                 only
lost_saturation         132,000  ``lost_beats`` reaches and holds 65,535
======================  =======  ===========================================================

The comparison was seen to fail with one trace bit flipped
(``--inject-fault``) and on three RTL mutations run from a copy with
``--rtl-dir``: no type 0x03 report, no report reserve, and an inverted
subcarrier error. The ``recovery`` case failed on the design without the
hold after a loss, with gaps up to the end of the run. A fourth mutation,
an error on consecutive cycles, stopped the run at the assertion in
``loop_filter``. Two further mutations failed the
comparison: the integral step left out of the filter's shared adder
(``bpsk``, ``loop_saturate``) and the two samples of a beat swapped in the
packing register (``latency``, ``full_rate``). A 3,000-cycle run in Icarus
left no control output or valid data unknown after reset and matched the
Verilator trace.

13 Size and Timing
==================

The cell counts below are estimates from Yosys (with the flow's Kogge-Stone
carry mapping) at the slow corner (1.08 V, 125 C), unplaced. Two counts are
given for each unit. The first maps every register enable to a multiplexer
and places one tie cell at the reset pin of each flip-flop without reset
(the kit's flip-flops all have a reset pin), followed by OpenROAD
``repair_design`` and ``repair_timing`` with the kit's average wire
resistance and capacitance and ideal clocks. The second follows the flow's
synthesis script, with clock gates (``sg13g2_slgcp_1``, at least 4
flip-flops a gate) in place of the enable multiplexers and a single tie
cell, before repair. The slack is from the first netlist, for an 8.70 ns
period with 0.261 ns of uncertainty, with 0.5 ns of input and output delay
on internal ports and the port budgets (4.35 ns) on the ``sym_*`` pins.

===================  ===========  ===========  ===========  ============  ===============
Unit                 Flip-flops   Cells,       Cells,       Clock gates   Worst slack, ns
                                  enable mux   clock gates
===================  ===========  ===========  ===========  ============  ===============
``combiner``         129          705          609          0             4.24
``subcarrier_loop``  344          2,659        2,002        8             1.14
``symbol_loop``      383          3,007        2,322        9             1.30
``symbol_out``       690          3,131        1,736        19            0.73
===================  ===========  ===========  ===========  ============  ===============

The FIFO alone holds 512 flip-flops and a 64-bit 8-to-1 read multiplexer,
and each loop filter holds 130 flip-flops, a 48-bit shifter and one 33-bit
adder. The critical paths in both loops are an integrator add and saturate,
in ``subcarrier_loop`` the quadrature integrator with its conditional
negation. In ``symbol_out`` the worst path starts at ``sym_tready`` after
its 4.35 ns budget and ends at the occupancy count.
