Upwell-GRD integration notes
============================

These notes are for the chip team that places four copies of Upwell-GRD, one for each color plane. The
ports, registers and reset behaviour are given in the Upwell-GRD interface document.

Outline and pins
----------------

The full-size outline is a rectangle of 2,245.44 um by 1,406.16 um (die) with a core of 2,230.08 um by
1,391.04 um, about 1.6 to 1. The pins are on the edges below, on Metal2 (north and south) and Metal3 (west
and east).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - Compressed input stream, register port, ``irq``
   * - East
     - Decoded output stream
   * - North
     - ``clk_core``, ``rst_core_n`` (between the ``b0`` and ``b1`` macros), ``clk_reg``, ``rst_reg_n``,
       ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` (between ``line0`` and ``b0``)
   * - South
     - SRAM test bus

In the next stepping the formatter to the east takes a strip off the block's east edge. No macro and no
north or south pin lies in that strip, so the north, south and west pins keep their coordinates, and the
east pins move with the edge in the same order and pitch.

Clocks and resets
-----------------

``clk_core`` (100 MHz) and ``clk_reg`` (50 MHz) must come from one source, with every ``clk_reg`` rising
edge on a ``clk_core`` rising edge, because paths between the two domains are timed as synchronous. The
block's trees are built for an insertion delay of at most 2.7 ns and a skew within 0.6 ns, the depth
against which the DMA and the formatter are timed. The port budgets are 5.0 ns on the compressed input
stream, 4.0 ns on the output stream, 9.0 ns on the register port and ``irq``, and 5.0 ns on the test bus,
counted from the mean clock arrival at the block's registers.

Both resets are asynchronous inputs, each synchronized inside the block on its own clock. Each may be
asserted alone. Their minimum lengths are in the interface document.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on TopMetal1 straps. Metal5 carries the block's own
horizontal straps. TopMetal2 is free for the chip's grid.

Test
----

Scan has eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``), seven on ``clk_core`` and one on
``clk_reg``. Shift runs at 25 MHz with ``scan_en`` and ``scan_mode`` at 1, and the resets are held
inactive. The SRAM test bus reaches every macro port from the chip's memory test controller. After a
memory test the core must be reset before the next band.

Hand-off views
--------------

GDS, LEF abstract, Liberty timing model, netlist, SPEF, SDC and the pin order are delivered for each
outline once the block is routed. They are not built yet.
