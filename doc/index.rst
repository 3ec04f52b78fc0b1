.. ============================================================================
.. index.rst
.. Title page and contents of the Badile-FSC documents
.. ============================================================================

======================================================
Badile-FSC Four-Antenna Combining Demodulator
======================================================

Badile-FSC is the full-spectrum combiner and telemetry demodulator of a
ground-station arraying receiver for four dishes. It aligns the four
antennas' I/Q streams in delay and phase, adds them, tracks the subcarrier
and symbols on the sum, and sends soft symbols on a 64-bit AXI4-Stream link.
A shared FFT and correlation engine keeps the antennas aligned. The block
runs at 115 MHz on IHP SG13G2 with about 77,000 placed cells and 15 SRAMs,
in four copies of one hardened partition and the top.

The documents of the design are listed below.

=================  =======================================================================================
Document           Contents
=================  =======================================================================================
Specification      design, clocks and resets, targets, floorplan, clock tree, power, budgets, verification
Interface          ports and registers of both levels, packet and symbol link formats, contention rules
Antenna partition  ``fsc_antenna``: alignment buffer, interpolator, NCO and rotator, snapshot, registers
Host Interface     reset control, host link receiver, configuration FIFO, top registers
Output Path        combiner, subcarrier and symbol loops, symbol link and reports
Estimation Engine  FFT engine, estimator and iteration schedule
Design Review      review findings, fixes and the runs that cover them
Integration Notes  placement in the chip, clocks, resets, scan, power, hand-off views, risks
Technology Set-up  the kit's set-up for the flow, cell lists, layers, wire values, use on a later block
Closure Report     wire RC against OpenRCX and stage margins of both levels
=================  =======================================================================================

.. toctree::
   :maxdepth: 2

   specification
   interface
   partition
   host
   output
   engine
   design_review
   integration
   technology
   closure
