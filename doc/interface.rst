Upwell-GRD interface
====================

Upwell-GRD takes compressed JBIG2 generic-region bands from the DMA on a 32-bit AXI4-Stream and sends
the decoded rows to the print-head formatter on another 32-bit AXI4-Stream. Software sets up and starts
each band through an AXI4-Lite register port and learns of its end by interrupt. A test bus on the south
edge gives the chip's memory test controller access to the eight SRAM macros. This document gives
everything that is seen at the ports and registers. The block's inside is described in the Upwell-GRD
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Use
   * - ``clk_core``
     - in
     -
     - north
     - Core clock, 100 MHz
   * - ``clk_reg``
     - in
     -
     - north
     - Register clock, 50 MHz, rising with every second rising edge of ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - north
     - Reset of the core domain, active low
   * - ``rst_reg_n``
     - in
     - async
     - north
     - Reset of the register domain, active low
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - north
     - Scan shift enable and scan mode, both 0 in normal operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - north
     - Scan chain inputs and outputs, one bit a chain
   * - ``s_axis_tdata[31:0]``, ``s_axis_tkeep[3:0]``, ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - ``clk_core``
     - west
     - Compressed input stream
   * - ``s_axis_tready``
     - out
     - ``clk_core``
     - west
     - Compressed input stream
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - both
     - ``clk_reg``
     - west
     - Register port, AXI4-Lite with 8-bit addresses and 32-bit data
   * - ``irq``
     - out
     - ``clk_reg``
     - west
     - Interrupt, active high level
   * - ``m_axis_tdata[31:0]``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tvalid``
     - out
     - ``clk_core``
     - east
     - Decoded output stream
   * - ``m_axis_tready``
     - in
     - ``clk_core``
     - east
     - Decoded output stream
   * - ``bist_*``
     - both
     - ``clk_core``
     - south
     - SRAM test bus

The register port has the signals ``s_axil_awaddr[7:0]``, ``s_axil_awvalid``, ``s_axil_awready``,
``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``,
``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_araddr[7:0]``, ``s_axil_arvalid``,
``s_axil_arready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid`` and
``s_axil_rready``. The protection signals are not used and have no ports.

Clocks and resets
-----------------

Both clocks come from one source in the chip's clock generator. A rising edge of ``clk_reg`` always
coincides with a rising edge of ``clk_core``, so transfers between the two domains are ordinary
synchronous paths. In this document an *even* core edge is one that coincides with a ``clk_reg`` edge,
and an *odd* core edge is one between two ``clk_reg`` edges.

Each reset input is sampled by a two-flop synchronizer on its own domain's clock. The domain enters reset
on the second edge of its own clock after the input falls, and leaves reset on the second edge after the
input rises. Both clocks must run while either reset changes. Each reset must stay low for at least four
cycles of its own clock: four ``clk_core`` cycles (40 ns) for ``rst_core_n`` and four ``clk_reg`` cycles
(80 ns) for ``rst_reg_n``. Either reset may be asserted alone, at any time and at any phase of the two
clocks, or both together.

What a reset does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Core domain
     - Register domain
   * - ``rst_core_n`` alone
     - The band in progress is abandoned. The input FIFO and all pipelines are emptied.
       ``s_axis_tready`` and ``m_axis_tvalid`` are low while the domain is in reset. After reset the
       core clears both copies of the context states, which takes 1,100 cycles at most. Input accepted
       after the reset, the rest of an abandoned band's packet included, belongs to the next band
       started, so the source must restart at a packet boundary.
     - The registers that software writes keep their values. ``ROWS`` reads 0 from the reset on, and
       ``STATUS.BUSY`` reads 1 while the core is in reset and through the clear after it.
       ``STATUS.CORE_RESET`` reads 1 while the core is in reset. A start written meanwhile is dropped
       and sets ``INTERRUPT.DROPPED``. No ``DONE`` is raised for the abandoned band.
   * - ``rst_reg_n`` alone
     - Unaffected. A running band runs to its end with the settings it copied at its start.
     - Every register returns to its reset value and ``irq`` falls. The AXI4-Lite port accepts nothing
       while the domain is in reset. A band that ends while the register domain is in reset raises no
       ``DONE``. A start accepted on the edge on which the register domain enters reset is lost, and
       the band does not begin until the next start.
   * - both
     - As for ``rst_core_n`` alone.
     - As for ``rst_reg_n`` alone.

No port accepts a transfer while the logic behind it is in reset. The first transfer after a reset can
be offered in the first cycle after the reset input rises. It waits with its valid signal high until the
domain has left reset, which is on the second or third edge of the domain's clock after the rise.
``s_axis_tready`` is a register that comes out of reset low, so the first input beat is accepted on the
second ``clk_core`` edge after the core domain leaves reset. The register port's first transfer is
accepted on the first ``clk_reg`` edge after its domain leaves reset.

Compressed input stream
-----------------------

Each band is sent as one AXI4-Stream packet that ends with ``s_axis_tlast``. Byte ``k`` of a band is
carried in ``s_axis_tdata[8*(k%4)+7 : 8*(k%4)]`` of beat ``k/4``, so the first byte is in the low byte
lane. Every beat but the last of a band has ``s_axis_tkeep`` equal to ``4'b1111``. The last beat has
``4'b0001``, ``4'b0011``, ``4'b0111`` or ``4'b1111``. The bytes are the band's MQ code stream as it stands
in the JBIG2 generic-region segment (ITU-T T.88, section 6.2 and Annex E), without the segment header.

The feeder accepts data into its FIFO whenever it has room, also before a band is started, and the data
belong to the next band started. A band starts with the first byte after the previous band's
``s_axis_tlast``. While a band decodes, the decoder reads bytes by the BYTEIN rules of T.88 Annex E:

* After 0xFF, a byte of 0x8F or less is taken with seven bits, and its top bit is added as a carry into the
  0xFF. For example, ``3A FF 85`` gives the code value ``3B 00`` followed by the bits ``0000101``.
* After 0xFF, a byte above 0x8F is a marker. From then on the decoder is supplied with 1-bits and reads no
  further byte of the band.
* Past the band's last byte the decoder is supplied with 1-bits, as after a marker.

When the last row of a band has been decoded, the feeder discards the band's remaining input up to and
including the beat with ``s_axis_tlast``. The next band therefore always starts at a packet boundary,
however many bytes the previous band's code stream used.

Decoded output stream
---------------------

Each decoded row is sent as ``ceil(WIDTH/32)`` beats of 32 pixels. Pixel ``32*j+i`` of a row is
``m_axis_tdata[i]`` of beat ``j``, and a pixel value of 1 is a set (black) pixel. Bits of the last beat
beyond ``WIDTH`` are 0. ``m_axis_tlast`` marks the last beat of every row, and ``m_axis_tuser`` marks the
first beat of every band. A typically predicted row is sent like any other row. Rows of a band leave in
order and rows of consecutive bands in the order of their starts. The block holds ``m_axis_tvalid`` and
the data stable until ``m_axis_tready`` is high, and may wait any time for ``m_axis_tready`` without
losing data.

Registers
---------

The register port is an AXI4-Lite slave on ``clk_reg``. Addresses are byte addresses of 32-bit
registers, and the two low address bits are ignored. Every access gets an OKAY response. Reads of
unlisted addresses return 0, and writes to them are ignored. A write is accepted when both
``s_axil_awvalid`` and ``s_axil_wvalid`` are high and no write response is waiting. ``s_axil_awready`` and
``s_axil_wready`` are then high together for one cycle, and ``s_axil_bvalid`` rises on the edge that
accepts the write. A read is accepted when no read response is waiting, and ``s_axil_rvalid`` rises on the
edge that accepts the read. A read returns ``STATUS`` and ``ROWS`` as the core holds them just before the
edge that accepts it. Only bytes with their ``s_axil_wstrb`` bit set are written. When a write and a read
are accepted on the same edge, the read returns the value from before the write.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x47524401
     - Block identifier
   * - 0x04
     - ``CONTROL``
     - W
     - 0
     - [0] ``START``: writing 1 starts a band. Reads 0.
   * - 0x08
     - ``CONFIG``
     - RW
     - 0x00000001
     - [1:0] ``TEMPLATE`` (1, 2 or 3), [4] ``TPGDON`` (typical prediction on)
   * - 0x0C
     - ``AT``
     - RW
     - 0x0000FF03
     - [7:0] ``ATX``, [15:8] ``ATY``, both two's complement
   * - 0x10
     - ``WIDTH``
     - RW
     - 0x00004000
     - [14:0] pixels a row, 1 to 16,384
   * - 0x14
     - ``HEIGHT``
     - RW
     - 0x00000001
     - [15:0] rows in the band, 1 to 65,535
   * - 0x18
     - ``STATUS``
     - R
     - 0
     - [0] ``BUSY``, [1] ``CORE_RESET``
   * - 0x1C
     - ``INTERRUPT``
     - RW1C
     - 0
     - [0] ``DONE``, [1] ``REFUSED``, [2] ``DROPPED``
   * - 0x20
     - ``INTERRUPT_ENABLE``
     - RW
     - 0
     - [2:0], one bit for each bit of ``INTERRUPT``
   * - 0x24
     - ``ROWS``
     - R
     - 0
     - [15:0] rows of the current or last band whose last beat has left the output stream

Bits not listed read 0. ``irq`` is high while ``INTERRUPT & INTERRUPT_ENABLE`` is not zero.

Starting a band
~~~~~~~~~~~~~~~

A write of 1 to ``CONTROL.START`` is handled on the edge that accepts the write.

* If ``STATUS.CORE_RESET`` or ``STATUS.BUSY`` is 1, the start is dropped and ``INTERRUPT.DROPPED`` is set.
* Otherwise, if a setting is out of range, the start is refused and ``INTERRUPT.REFUSED`` is set. The
  ranges are ``TEMPLATE`` 1 to 3, ``WIDTH`` 1 to 16,384, ``HEIGHT`` 1 to 65,535, and an adaptive pixel with
  ``ATY`` equal to -2 or -1 and ``ATX`` from -16 to 15, or with ``ATY`` equal to 0 and ``ATX`` from -16 to -4.
* Otherwise the band starts. ``STATUS.BUSY`` reads 1 from the next read on, and the core copies
  ``CONFIG``, ``AT``, ``WIDTH`` and ``HEIGHT`` at the start. Later writes to them affect only the next band.

``STATUS.BUSY`` falls when the band's last beat has been accepted on the output stream and the core is
ready for the next start. ``INTERRUPT.DONE`` is set on the ``clk_reg`` edge after the one on which
``STATUS.BUSY`` falls, so a start written on the edge that sets ``DONE`` is taken. Once the background
work described below has finished, ``DONE`` is set 3 to 12 core cycles after the edge that accepts the
band's last beat. ``ROWS`` counts the band's rows as their last beats leave, and returns to 0 at the
next start.

``STATUS.BUSY`` is also 1 while the core clears its context states after a core reset. Between bands the
core prepares its states in the background while a band decodes. That work needs about 2,100 cycles in
which the band's own state writes leave the macros free, and it waits at a state word for as long as the
pair loop keeps reading that word, as the loop does through a stall of its input or output. So after a
short band, one whose updates are dense or one that stalled, ``BUSY`` can stay high for up to about 2,100
cycles after the last beat. ``DONE`` then comes later and never early.

Interrupt clear and start at the same time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of 1 to a bit of ``INTERRUPT`` clears it. If the edge that clears ``DONE`` also sets it, ``DONE``
stays set. The same holds for the other bits. A start and an interrupt clear are both register writes,
so they are handled in the order in which the writes are accepted.

SRAM test bus
-------------

The test bus is synchronous to ``clk_core`` and reaches one macro port at a time. Its inputs are sampled
into registers on every core edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``bist_en``
     - in
     - 1 puts every macro on the test bus
   * - ``bist_select[2:0]``
     - in
     - Macro: 0 ``a0``, 1 ``a1``, 2 ``b0``, 3 ``b1``, 4 ``fifo``, 5 ``line0``, 6 ``line1``, 7 ``line2``
   * - ``bist_port_b``
     - in
     - Port B of a two-port macro when 1, port A when 0; ignored for the single-port ``line*``
   * - ``bist_write``, ``bist_read``
     - in
     - Write or read request; both high is a write
   * - ``bist_address[9:0]``
     - in
     - Word address; bits above the macro's depth are ignored
   * - ``bist_data_in[31:0]``, ``bist_mask[31:0]``
     - in
     - Write data and bit mask; a mask bit of 1 writes that bit
   * - ``bist_data_out[31:0]``
     - out
     - Read data

A request sampled on core edge ``n`` reaches the macro on edge ``n+1``. Read data appear on
``bist_data_out`` after edge ``n+3`` and stay until the data of the next read replace them. Requests are
carried out in the order they are sampled, so a read sampled on the edge after a write to the same word
returns the written data. The two ports of a two-port macro can't be driven in one cycle from the bus.

The test bus is for use while no band runs. With ``bist_en`` at 1 the decoder's own accesses to the
macros are cut off, so a band in progress decodes wrong data. After a test the macros hold test data, and
the core must be reset before the next band so that it clears its states.
