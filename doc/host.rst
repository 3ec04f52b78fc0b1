.. ============================================================================
.. host.rst
.. Host interface chapter of the specification
.. ============================================================================

==============
Host Interface
==============

1 Design
========

Configuration reaches the block as packets on a 64-bit AXI4-Stream slave
clocked by ``host_clk``. ``host_rx`` takes each beat into a receive register,
checks the packet's header CRC-9, payload CRC-20 and length, and writes the
beats into ``config_fifo``, an 8-word asynchronous FIFO that also holds the
packet while it is checked. A packet that passes is committed and handed to
the core domain, where ``config_regs`` turns its register-write beats into
writes of the top registers or of the four antenna register buses. A packet
that fails is removed from the FIFO and counted by cause. ``reset_control``
holds the reset synchronizers of both domains.

The host link has no ordering or replay rules beyond in-order delivery of
accepted packets. Every accepted packet becomes register writes in the order
of its beats, and packets are applied in the order in which they arrived.

2 Ports
=======

The host link uses the ports below. All are on ``host_clk`` except
``core_rst_n``.

================  =========  =====  ==============================================
Port              Direction  Width  Function
================  =========  =====  ==============================================
``host_clk``      in         1      host clock, 62.5 MHz
``host_rst_n``    in         1      host domain reset, active low, asynchronous
``core_rst_n``    in         1      core domain reset, active low, asynchronous
``host_tvalid``   in         1      beat valid
``host_tready``   out        1      beat accepted, driven from a register
``host_tdata``    in         64     beat data
``host_tlast``    in         1      last beat of a packet
================  =========  =====  ==============================================

A beat is transferred at a rising edge of ``host_clk`` with ``host_tvalid``
and ``host_tready`` both high. ``host_tready`` never depends on
``host_tvalid`` in the same cycle.

3 Packet Format
===============

A packet is 3 to 8 beats long and ends with ``host_tlast``. Its beats are
listed below, for a packet of n beats.

==========  ===============  ==========================================
Beat        Name             Content
==========  ===============  ==========================================
0           header A         stream, version, header CRC-9, word B0
1           header B         any value (sequence number, for example)
2 to n - 2  register writes  0 to 5 writes, one per beat
n - 1       trailer          length and payload CRC-20
==========  ===============  ==========================================

The fields of each beat are given below. Reserved fields are covered by the
CRCs and otherwise ignored.

============  =========  ======================================================
Beat          Bits       Field
============  =========  ======================================================
header A      [7:0]      stream id, any value
header A      [19:8]     reserved
header A      [28:20]    header CRC-9
header A      [31:29]    version, any value
header A      [63:32]    header word B0, any value
header B      [63:0]     any value
write         [31:0]     register data
write         [47:32]    register address (section 7.1)
write         [63:48]    ignored, not covered by any check except the CRC-20
trailer       [15:0]     length, in 32-bit words
trailer       [43:16]    reserved
trailer       [63:44]    payload CRC-20
============  =========  ======================================================

4 Packet Checks
===============

4.1 CRC Definition
------------------

Both CRCs take 64 input bits per beat, fed most significant bit first into a
non-reflected shift register. The register starts at all ones and the result
is used without final inversion. The polynomials are given below.

=======  =====  ================================================================  ===========
CRC      Width  Polynomial                                                        Written as
=======  =====  ================================================================  ===========
header   9      x^9 + x^7 + x^6 + x^5 + x^4 + x^3 + x + 1                         ``0x0FB``
payload  20     x^20 + x^19 + x^13 + x^12 + x^10 + x^7 + x^4 + x^3 + x^2 + x + 1  ``0x8349F``
=======  =====  ================================================================  ===========

The input word of each beat places the beat's low half first, and the
field that carries a CRC is replaced by zeros. The input words are listed
below, with ``d`` the beat's ``host_tdata``. They follow the CRC input
selection process of the architecture in the ROD backplane CRC checker
listing. That listing instantiates a generic CRC entity whose source it does
not contain, so the bit order, start value and final inversion above are set
by this specification.

========  ===============================================  ===================
CRC       Beats                                            Input word
========  ===============================================  ===================
CRC-9     beat 0                                           ``{d[31:29], 9'b0,
                                                           d[19:0], d[63:32]}``
CRC-9     beat 1                                           ``{d[31:0],
                                                           d[63:32]}``
CRC-20    beats 1 to n - 2                                 ``{d[31:0],
                                                           d[63:32]}``
CRC-20    trailer                                          ``{d[31:0], 20'b0,
                                                           d[43:32]}``
========  ===============================================  ===================

The CRC-9 after beat 1 must equal header A [28:20]. The CRC-20 after the
trailer must equal trailer [63:44]. The parallel next state of each CRC is a
balanced tree of XOR gates, so it fits one ``host_clk`` cycle.

The packets below are reference vectors from the bit-true model
(``model/packets.py``). Packet A carries no write and packet B one write of
0x12345678 to address 0x0002, with all other fields zero. Packet C has
stream id 0x5A, version 1, word B0 0xCAFEF00D and header B
0x0123456789ABCDEF, and writes 0x400 to address 0x0141 and 0 to address
0x0001.

======  =======  =======  ====================================================================
Packet  CRC-9    CRC-20   Beats, hexadecimal
======  =======  =======  ====================================================================
A       0x043    0xC21EA  ``0000000004300000 0000000000000000 c21ea00000000002``
B       0x043    0x0ED9D  ``0000000004300000 0000000000000000 0000000212345678 0ed9d00000000004``
C       0x0D2    0x55D01  ``cafef00d2d20005a 0123456789abcdef 0000014100000400 0000000100000000``
                          ``55d0100000000006``
======  =======  =======  ====================================================================

4.2 Length
----------

The trailer's length field must equal 2 x (n - 2), the number of 32-bit
words from beat 1 to the beat before the trailer. A packet is at least
3 beats and at most 8 beats long, two header beats, up to five register
writes and the trailer, so that a whole packet fits in the FIFO.

4.3 Verdict
-----------

The verdict is taken in the cycle in which the trailer stands in the
receive register, the cycle after the trailer's transfer at the port. At the
end of that cycle the packet is either committed or removed, before any
beat of the next packet is written into the FIFO. The header is checked in
packets of every length.

A ninth beat ends the packet at once. The FIFO is rewound in the cycle in
which that beat stands in the receive register, one length drop is counted,
and the remaining beats up to ``host_tlast`` are taken and discarded with
``host_tready`` high.

4.4 Drop Causes
---------------

Every dropped packet is counted once, under the first cause in the order
below that applies to it.

========  ==========  =====================================================
Priority  Cause       Condition
========  ==========  =====================================================
1         reset       the packet was abandoned by a core domain reset
2         length      fewer than 3 beats, a ninth beat, or a length field
                      other than 2 x (n - 2)
3         header      CRC-9 mismatch
4         payload     CRC-20 mismatch
========  ==========  =====================================================

5 Configuration FIFO
====================

The FIFO holds 8 words of 65 bits (``host_tdata`` and ``host_tlast``).
Synthesis keeps only the bits that the core side reads, ``host_tdata[47:0]``
and ``host_tlast``. The host side keeps three 4-bit pointers in binary:

* the write pointer, which advances with every beat written,
* the committed pointer, set past the trailer of each accepted packet,
* the published pointer, which the core side sees.

A failed or oversized packet rewinds the write pointer to the committed
pointer. The published pointer crosses to the core domain in Gray code
through ``sync_2ff``. It steps by exactly one count per ``host_clk`` cycle
towards the committed pointer, so a core edge during a change always captures
a pointer that is either the old or the new value. Publishing a packet of n
beats takes n ``host_clk`` cycles.

The core side releases a packet only when its trailer is visible below the
synchronized published pointer, and then reads one word per ``core_clk``
cycle up to the trailer. The decision to release is registered, so a
packet never starts in the cycle after a word was read. The core read
pointer crosses back in Gray code through ``sync_2ff``.

``host_tready`` is high when the beats already written, the beat in the
receive register and a beat transferred in the current cycle leave room for
one more word, or when the next beat will be a ninth or later beat and so is
never stored.

6 Drop Counters
===============

Four 16-bit counters in the host domain count the drops by cause. Each
saturates at 0xFFFF. They are copied to the core domain as ``drop_header``,
``drop_payload``, ``drop_length`` and ``drop_reset`` by a request and
acknowledge handshake. The host side loads all four counts into a holding
register, toggles its request one cycle later and holds the counts until the
acknowledge returns. The core side copies the held counts when it sees the
request change, and toggles its acknowledge. Transfers repeat without pause.
One transfer takes at most 6 ``host_clk`` and 4 ``core_clk`` cycles, so a
count reaches the core-domain copy within two transfers, 262 ns at the
nominal clocks (derived, not measured).

A host reset clears the counters. A core reset clears the core-domain
copies, which the next transfer refills from the host counters.

7 Register Writes
=================

7.1 Address Map
---------------

The 16-bit address of a register-write beat selects a target as listed
below. Writes to any other address are ignored.

=====================  ======================================================
Address                Target
=====================  ======================================================
0x0000 to 0x003F       top register r = address (section 7.2)
0x0100 to 0x01FF       antenna k = address[7:6], register r = address[5:0],
                       forwarded on antenna k's register bus
=====================  ======================================================

7.2 Top Registers
-----------------

The top registers are in the core domain and are listed below. Bits not
listed read as zero and have no effect. Top addresses 0x07 to 0x3F are
ignored.

=======  ================  =======  ==========  ==============================
Address  Name              Bits     Reset       Output
=======  ================  =======  ==========  ==============================
0x00     CONTROL           [0]      0           ``output_select`` (0 symbols,
                                                1 combined samples)
0x00     CONTROL           [1]      0           ``estimator_enable``
0x00     CONTROL           [2]      0           ``report_enable``
0x00     CONTROL           [7:4]    0xF         ``antenna_enable``
0x01     REPORT_REQUEST    any      none        ``report_request``, one-cycle
                                                pulse per write
0x02     SUBCARRIER_FREQ   [31:0]   0           ``subcarrier_freq``
0x03     SUBCARRIER_GAIN   [4:0]    8           ``subcarrier_proportional_shift``
0x03     SUBCARRIER_GAIN   [12:8]   12          ``subcarrier_integral_shift``
0x04     SYMBOL_FREQ       [31:0]   0           ``symbol_freq``
0x05     SYMBOL_GAIN       [4:0]    8           ``symbol_proportional_shift``
0x05     SYMBOL_GAIN       [12:8]   12          ``symbol_integral_shift``
0x06     ESTIMATOR_CONFIG  [3:0]    2           ``delay_gain_shift``
0x06     ESTIMATOR_CONFIG  [11:8]   2           ``phase_gain_shift``
0x06     ESTIMATOR_CONFIG  [17:16]  0           ``accumulation_log2``
=======  ================  =======  ==========  ==============================

The reset values of the whole registers are 0x000000F0 (CONTROL),
0x00000C08 (both GAIN registers) and 0x00000202 (ESTIMATOR_CONFIG).

7.3 Order and Timing
--------------------

Header beats and the trailer produce no write. The register writes of all
accepted packets are applied in arrival order, at most one per ``core_clk``
cycle. A write to a top register takes effect, and a write to antenna k
appears on its bus (``reg_wr_en[k]``, ``reg_addr[k]``, ``reg_wdata[k]``), in
the cycle after the write stood in the decode register of ``config_regs``.
All these outputs are registered.

``base_write[k]`` is high for one cycle when the decode register holds a
host write to antenna k's DELAY_BASE (0x00) or PHASE_BASE (0x01). That write
appears on bus k in the next cycle.

7.4 Estimator Writes
--------------------

The estimator writes antenna registers through ``est_wr_valid``,
``est_wr_antenna``, ``est_wr_addr``, ``est_wr_data`` and ``est_wr_ready``. A
write is taken in a cycle with valid and ready both high and appears on bus
``est_wr_antenna`` in the next cycle. ``est_wr_ready`` depends on
``est_wr_antenna`` and on registers, never on ``est_wr_valid``. It is low
during a core reset. The outcome of an estimator write that meets a host
write in the same cycle is given below.

==================================================  ==========  =====================================
Host write in the decode register                   Ready       Outcome of the estimator write
==================================================  ==========  =====================================
none, a top register, or another antenna            high        written on its bus next cycle
antenna k, a register other than 0x00 or 0x01       low         held, the host write goes first
antenna k, DELAY_BASE or PHASE_BASE                 high        discarded, ``base_write[k]`` is high
==================================================  ==========  =====================================

Here k is ``est_wr_antenna``. A discarded write is never applied, because
the base write clears that antenna's correction. The estimator learns of it
from ``base_write[k]`` in the same cycle. An estimator write to antenna k
presented in a later cycle is applied after the base write.

8 Resets
========

8.1 Reset of Each Domain
------------------------

Each reset pin is asserted asynchronously and released through
``reset_sync`` two edges of its own clock after the pin rises. In the host
domain only ``host_tready`` is cleared at once. The rest of ``host_rx`` and
the FIFO's host side, which form the write enable, address and data of the
FIFO words and the held counts, are reset through a ``sync_2ff`` two or
three ``host_clk`` edges after the pin falls and released two edges after
the synchronizer, so that no word is written by a clear caught between
edges. Each domain also sees the other domain's synchronized reset through
a ``sync_2ff``, two or three edges of its own clock after the change, and
uses it only as a synchronous clear. Registers that cross the domains (the
Gray pointers, the request and acknowledge and the held counts) have no
asynchronous reset. A domain's own reset first stops them, and a copy of
that reset delayed by 8 ``core_clk`` or 4 ``host_clk`` edges clears them
once the other side has stopped sampling them. The effects of each reset are given below.

================  =============================================  ================================================
Reset             Host side                                      Core side
================  =============================================  ================================================
``host_rst_n``    ``host_tready`` falls at once. ``host_rx``,    stops releasing packets within 3 ``core_clk``
alone             the FIFO pointers and the drop counters are    edges. A packet whose first word was read is
                  reset 2 or 3 ``host_clk`` edges after the      read and applied to its trailer. Packets not
                  pin falls. ``host_tready`` stays low until     started are discarded, and the read pointer is
                  the seventh ``host_clk`` edge after the pin    cleared. Register contents are kept.
                  rises. The abandoned packet is not counted,
                  because the counters restart at zero. Beats
                  that arrive after the reset start a new
                  packet, so the rest of an interrupted packet
                  is dropped and counted once.
``core_rst_n``    within 3 ``host_clk`` edges ``host_rx`` stops  all core registers are reset at once, the top
alone             storing, ``host_tready`` falls, the FIFO is    registers to their reset values, and the
                  emptied and a packet in progress is counted    antenna buses are idle. Committed packets still
                  as a reset drop. Its remaining beats up to     in the FIFO are lost without a count.
                  ``host_tlast`` are taken and discarded once
                  ``host_tready`` returns, within 4
                  ``host_clk`` edges after the core reset
                  synchronizer releases.
both              as a host reset alone                          as a core reset alone
================  =============================================  ================================================

No port accepts a transfer while the logic behind it is in reset.
``host_tready`` is low while ``host_rx`` is in reset. During a core reset it
falls within 3 ``host_clk`` edges, and the beats taken before it falls are
taken by ``host_rx`` and dropped with their packet. ``est_wr_ready`` is low
while ``config_regs`` is in reset.

8.2 Minimum Reset Length
------------------------

Each reset must clear the synchronizers and handshakes on both sides. The
bounds below are worst cases from the synchronizer depths, with T\ :sub:`c`
and T\ :sub:`h` the ``core_clk`` and ``host_clk`` periods and L the time the
pin is held low.

=========  ======================================================  ============================  =======
Reset      Requirement                                             Bound                         Nominal
=========  ======================================================  ============================  =======
core       the host side sees it (``sync_2ff``, 2 edges)           L >= 2 T\ :sub:`h` - T\       23.3 ns
                                                                   :sub:`c`
core       the read pointer, cleared at the 9th ``core_clk``       L >= 8 T\ :sub:`c` + 2 T\     101.6 ns
           edge, has crossed before the host side leaves its       :sub:`h`
           clear
host       the core side has read an open packet (3 edges to see   L >= 11 T\ :sub:`c` - T\      79.7 ns
           the reset, 7 words, 1 edge to clear) and its read       :sub:`h`
           pointer has crossed before ``host_tready`` returns
host       the published pointer and request, cleared at the 5th   L >= 4 T\ :sub:`h` + 2 T\     81.4 ns
           ``host_clk`` edge, have crossed before the core side    :sub:`c`
           leaves its clear
=========  ======================================================  ============================  =======

Every reset, core or host, alone or together, must therefore be held low for
at least 16 ``core_clk`` cycles and at least 8 ``host_clk`` cycles, 139.2 ns
at the nominal clocks. This rule covers every bound above for any ratio
T\ :sub:`h` / T\ :sub:`c` from 0.5 to 3.5. Both clocks must run during
reset.

9 Verification
==============

9.1 Unit Testbench
------------------

The unit testbench (``tests/unit/host``) connects ``reset_control``,
``host_rx``, ``config_fifo`` and ``config_regs`` as in ``fsc_top``. Its
cases are generated from the bit-true model, and each run's log is checked
against the model. The command is
``python3 tests/unit/host/host_bench.py run``. The bench holds these checks
of its own:

* a multi-bit change of either Gray pointer while the other side still
  samples it,
* a write into a FIFO word that the core side has not read, or into a word
  of the packet that it is reading,
* a beat transferred while ``host_rx`` is in reset, or later than 3
  ``host_clk`` edges into a core reset,
* a port beat that does not reach the receive register,
* an estimator write held, rather than discarded, against a base write,
* ``host_tready`` low for 4,096 cycles,
* an unknown control output at a checkpoint (Icarus only).

Each run covers 40 and 30 good packets back to back with and without idle
cycles, 180 mixed failing and good packets, oversized packets of 9, 10 and
16 beats each followed by a good one, 60 packets against estimator writes,
each reset alone and both together at every beat of an 8-beat packet and
0 to 20 cycles after its trailer, a host reset at the start of a packet's
release, both resets from the start state, and a host reset 300 ps before an
edge that stores a beat, reaching ``host_rx`` 600 ps after ``config_fifo``,
while the core side reads an open packet with FIFO word 0 still unread (a run
whose edge misses this window fails). Every reset is held for the minimum
length and is followed by a packet presented at once. The first run also
drives 65,540 one-beat packets to saturate a counter. The runs differ in the
clock phase relation and the simulator, as listed below with their results.

==========  =========  ========  =========  ===========  ===========  ======
Run         Simulator  Core      Host       Host offset  Checkpoints  Result
                       period    period
==========  =========  ========  =========  ===========  ===========  ======
phase0      Verilator  8.700 ns  16.000 ns  0            208          pass
phase2900   Verilator  8.700 ns  16.000 ns  2.900 ns     207          pass
phase7777   Verilator  8.700 ns  16.000 ns  7.777 ns     207          pass
drift_host  Verilator  8.700 ns  16.026 ns  1.234 ns     207          pass
drift_core  Verilator  8.714 ns  15.986 ns  4.321 ns     207          pass
icarus_x    Icarus     8.700 ns  16.000 ns  5.000 ns     207          pass
==========  =========  ========  =========  ===========  ===========  ======

The Verilator runs start from a random state and the Icarus run from an
unknown one. No run models metastability, so a synchronizer resolving one
edge late is covered by the derivations above, not by simulation. No run
models reset buffer delays except the skewed host reset above.

9.2 Size and Timing Estimates
-----------------------------

The figures below come from a standalone run of the four units: Yosys
synthesis on the slow Liberty view (1.08 V, 125 C) with ``abc -D 8700``,
then OpenROAD global placement and ``repair_design`` at 45% utilization with
ideal clocks. The cell counts are before clock gating and scan insertion, so
every enabled flop still carries a multiplexer. All are estimates.

=====================================  ========  ========
Quantity                               Value     Plan
=====================================  ========  ========
cells, ``host_rx`` alone               1,334     1,300
cells, ``config_fifo`` alone           2,366     1,000
cells, ``config_regs`` alone           667       1,000
cells, ``reset_control`` alone         26        20
cells, all four units together         3,905     3,320
flops, all four units together         1,119
setup slack, ``core_clk``, placed      1.79 ns
setup slack, ``host_clk``, placed      7.34 ns
=====================================  ========  ========

The FIFO's count alone includes the 16 unread columns of its words, which
synthesis removes once the units are joined. Its 8 x 49 storage flops, each
with a load multiplexer, are most of the excess over the plan. Clock gating
by word takes those multiplexers out.
