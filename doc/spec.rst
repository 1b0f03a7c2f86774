Upwell-GRD specification
========================

Upwell-GRD decodes JBIG2 generic-region bands coded with templates 1, 2 and 3 (ITU-T T.88, section
6.2), two pixels per cycle of a 100 MHz core clock, in IHP SG13G2. The press controller carries four of
them, one for each color plane. Compressed bands arrive from the DMA on the west edge, and decoded rows
leave for the print-head formatter on the east edge. Template 0, refinement and MMR coding are not
built. The block is one flat level named ``upwell_grd``. Its ports, registers and stream formats are
given in the Upwell-GRD interface document, and this document describes how the block works inside.

Throughput
----------

A 16,384-pixel row holds 8,192 pixel pairs, and the decoder decides one pair a cycle. The limit is
8,600 cycles for the worst decoded row of the sustained workload, which is 16,384 / 2 plus 5%. That
leaves 408 cycles a row for the row turn-around, typical prediction and stalls of the pair loop. The
workload and the way rows are timed are given under Verification.

The stalls come from the state banks' write buffers, so the row time depends on how densely the content
updates states. The limit holds for the workload's bands and for halftone of the workload's kind with
added noise up to 0.4 (``texture`` 0.4 in the case generator's halftone). It does not hold for every band
of the workload's busy halftone itself, at texture 0.5. Row 2 of such a band is the first with two rows
of content above, and most of its contexts are met there for the first time with both rows above set.
In 7 of 200 bands (seeds 1 to 200) row 2 takes more than 8,600 cycles, at most 8,656, while rows 0, 1
and 3 take 8,458 at most. The bench's halftone run (``make row-time``) holds every row of 48 such bands,
seeds 1 to 48, to the limit and fails on row 2 of seeds 34 and 46 (8,603 and 8,613 cycles). Busier
halftone misses the limit on most bands. Every stall there is a stall for room, in about equal parts for
``a0``, ``a1``, ``b0`` and ``b1``, since dense updates fill every buffer while the room register keeps
space for two more pairs at one update for each of their decisions. Each figure below is the worst
decoded row of 16,384-pixel template 1 bands of four rows. The model's figures come from
``model/buffer_stats.py --pipeline`` (with ``--halftone TEXTURE --seed N`` for the halftone bands) and
the bench's from ``test=workload``, ``test=halftone`` and ``test=workload`` with ``+case`` on the band
that ``--write-case`` writes. The bench's figures for texture 0.6 and 0.7 were taken on the RTL of commit
8136624 and the others on that of commit 9af053c, whose logic is the same.

.. list-table::
   :header-rows: 1

   * - Content
     - Pipeline model (cycles)
     - RTL bench (cycles)
   * - Workload, busy halftone band
     - 8,502
     - 8,502
   * - Halftone, texture 0.4, seeds 1 to 200
     - 8,354
     -
   * - Halftone, texture 0.5, seeds 1 to 48
     - 8,613, two bands over 8,600
     - 8,613, two bands over 8,600
   * - Halftone, texture 0.5, seeds 1 to 200
     - 8,656, seven bands over 8,600
     -
   * - Halftone, texture 0.6, seeds 1 and 2
     - 8,785 and 8,855
     - 8,785 and 8,855
   * - Halftone, texture 0.7, seeds 1 and 2
     - 9,051 and 8,998
     - 9,051 and 8,998

For the texture 0.7 bands the worst row of 9,051 cycles splits into 8,192 pairs, 11 cycles of
turn-around and pipeline, and 848 stall cycles. Deeper buffers would let more updates join a buffered
word. With 10 entries a macro the model gives the seven texture 0.5 bands that miss 8,528 cycles at most,
and with 24 entries the texture 0.7 bands 8,471 and 8,434. A synthesis of the state bank with
``ENTRIES`` at 24 and its counters widened (not part of the design) grows the unit from 22,939 to 64,811
cells without buffers, mostly in the age matrix and the compares. The ideal buffer model that the
write-buffer depth was first set from gives 8,899 and 8,831 for the texture 0.7 bands (``model/buffer_stats.py
--halftone 0.7``), since it drains exactly and does not reserve room.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Macros
     - Job
   * - Byte feeder
     - ``grd_byte_feeder``
     - ``fifo`` (2P 256x32)
     - Input skid register, FIFO, band-end records, BYTEIN rules, code units to the MQ core
   * - Row store
     - ``grd_row_store``
     - ``line0`` to ``line2`` (1P 512x32)
     - Rows y-2, y-1 and y in rotating buffers, copy of the row above for a predicted row
   * - Context former
     - ``grd_context``
     - none
     - Pixel windows, candidate word addresses, late select by decided pixels
   * - State banks
     - ``grd_state_bank``
     - ``a0``, ``a1``, ``b0``, ``b1`` (2P 1024x32)
     - Copies A and B of the context states, bank output registers, write buffer, clear and sweep
   * - MQ decode core
     - ``grd_mq_core``
     - none
     - Late select, two chained decisions, renormalization, code register refill
   * - Output packer
     - ``grd_packer``
     - none
     - Output skid buffer, TLAST and TUSER
   * - Register port
     - ``grd_regs``
     - none
     - AXI4-Lite slave, settings, start, status and interrupt, on ``clk_reg``
   * - Band control
     - ``grd_band_ctrl``
     - none
     - Start, INITDEC, the row loop, typical prediction, done
   * - SRAM test port
     - ``grd_bist``
     - none
     - Test bus to the macros' BIST pins, registered read data

Macros, clock gates and synchronizers sit behind wrappers: ``grd_sram_2p_1024x32``,
``grd_sram_2p_256x32``, ``grd_sram_1p_512x32``, ``grd_clock_gate`` (on ``sg13g2_slgcp_1``) and
``grd_reset_sync``. The top parameter ``PIXELS_PER_CYCLE`` is 2, and the units are written for that
value only.

Decoding
--------

Each band is decoded as T.88 section 6.2.5 describes for MMR = 0. The context of a pixel is formed from
the template's pixels and one adaptive pixel (AT) and numbered as in T.88, bit 0 being the pixel at x-1
on row y.

.. list-table::
   :header-rows: 1

   * - Template
     - Bits
     - Row y
     - Row y-1
     - Row y-2
     - AT bit
     - TPGDON context
   * - 1
     - 13
     - bits 0 to 2: x-1, x-2, x-3
     - bits 4 to 8: x+2, x+1, x, x-1, x-2
     - bits 9 to 12: x+2, x+1, x, x-1
     - 3
     - 0x0795
   * - 2
     - 10
     - bits 0, 1: x-1, x-2
     - bits 3 to 6: x+1, x, x-1, x-2
     - bits 7 to 9: x+1, x, x-1
     - 2
     - 0x00E5
   * - 3
     - 10
     - bits 0 to 3: x-1, x-2, x-3, x-4
     - bits 5 to 9: x+1, x, x-1, x-2, x-3
     - none
     - 4
     - 0x0195

Pixels outside the bitmap read as 0. The adaptive pixel lies on row y-2 or y-1 from 16 pixels left to 15
right, or on row y from 16 to 4 pixels left. Its nominal place, which the raster image processor uses,
is (3,-1) for template 1 and (2,-1) for templates 2 and 3. With TPGDON, each row begins with one decision
in the fixed context of the table, which toggles LTP, and a row with LTP set is a copy of the row above.
Every band starts with all 8,192 states at index 0 and MPS 0, and with INITDEC on its own bytes.

The MQ decoder follows T.88 Annex E exactly, including the moment at which BYTEIN adds a carry, so that
any byte sequence decodes as the normative decoder (the decoder of the Annex E flowcharts, whose C
register counts up from the bottom of the interval) decodes it.

The pair loop
-------------

Pair n holds pixels 2n and 2n+1 of a row. Three cycles carry it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work for pair n
   * - k-1
     - The context former forms the copy A and copy B word addresses from the pixel windows. Pixels of
       pair n-2 are decided at the end of this cycle, so it hands over the address parts and masks for
       their places, and the state bank puts in their values one gate before the macros' address pins.
       The pixels of pair n-1 are still open, and the words hold a state for each of their values.
   * - k
     - The macros are read (7.3 to 7.7 ns from the clock at the slow corner), and the data travel to the
       bank output registers beside the MQ core. Each byte comes from its macro or from the forwarded
       bytes through one select, and a macro byte's tag is compared with the current tag on the way.
       The word addresses of pair n are compared with those of the updates of pairs n-1 and n-2 and
       with the write buffer, and the match flags and forwarded bytes are registered. The MQ core works
       out the selects for the next pair's first state and its second pixel's candidates at the end of
       this cycle, the lane select one-hot, and compares the upper context bits of pair n's two pixels.
   * - k+1
     - The registered selects choose the candidate states, the registered tag check makes stale bytes
       read as zero, and the probability table is read once for the chosen state. The first decision's
       conditions (LPS, exchange, keep, double) are compared for each of the seven sources of the first
       state, from registers, and the source is selected after them. CHIGH and A are worked out for each
       outcome of the first decision, which then picks one. The second decision is worked out for each
       outcome of the first and each value of the first pixel (five cases) and chosen last. The decided
       pixels go to every candidate select and to the addresses of pair n+2.

Pair n's first pixel (x = 2n) has two open pixels in its context, x-1 and x-2, which are bits 0 and 1 in
every template. Its second pixel (x = 2n+1) has three, x-1 (the first pixel of the pair), x-2 and x-3,
which are bits 0 to 2 in templates 1 and 3. In template 2, bit 2 is the adaptive pixel, which is never
open because on row y it lies at least 4 pixels to the left.

State packing
~~~~~~~~~~~~~

A state byte holds the Qe index in bits [5:0], the MPS in bit 6 and the band tag in bit 7. Byte lane
``i`` of a 32-bit macro word is bits ``[8i+7:8i]``.

.. list-table::
   :header-rows: 1

   * - Copy
     - Read for
     - Word
     - Lane
     - Macro
     - Word address in the macro
   * - A
     - first pixel
     - 4 states, 32 bits
     - C[1:0]
     - ``a0`` if C[s] is 0, else ``a1``
     - template 1 {C[12:7], C[5:2]}, template 2 {C[9:5], C[3:2]}, template 3 {C[9:7], C[5:2]}
   * - B
     - second pixel
     - 8 states, 64 bits
     - C[2:0]
     - lanes 0 to 3 in ``b0``, 4 to 7 in ``b1``, both read together
     - template 1 C[12:3], templates 2 and 3 C[9:3]

The select bit s is the pixel (x, y-1): bit 6 for templates 1 and 3, bit 4 for template 2. It comes from
the row above, so the context former knows each copy A read's macro a cycle early. It differs between a
pair's two contexts whenever two neighbouring pixels of the row above differ, which is common on the
busy content where updates are dense. Templates 2 and 3 use the low eighth of each macro. Every state
update is written to both copies.

Candidate selection and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The state that a decision uses must equal the state after every update of every earlier decision of the
band. Three sources can be newer than the macro's data:

* the updates of pair n-1, which are decided at the end of cycle k and forwarded in cycle k+1 by lane,
  with word matches computed in cycle k,
* the updates of pair n-2 and every update still in the write buffer, which are merged into the bank
  output registers at the end of cycle k,
* the first decision of the same pair, whose updated state is a candidate for the second decision when
  both contexts are equal.

The second decision is speculated on the outcomes of the first (MPS without renormalization, MPS with
renormalization, LPS, for each value of the first pixel where it is open), and the first decision's
result selects among them. Forwarded bytes carry the current tag. In the bank output registers bit 7 of
each byte holds the result of the tag check (1 for a byte of the current band) instead of the tag.
The check is made when a word is captured, and a held word keeps it, so a band must start with S1 and
S2 empty. The state bank asserts this in simulation.

Write buffer
~~~~~~~~~~~~

The macros read on port B and write on port A. A write never goes to a word on the edge that the read
port reads that word, because the macros have no collision handling and the other lanes of the word would
read back undefined. The kit's simulation model returns the old word in that case, so the macro wrapper
asserts the rule in every simulation.

Each of ``a0``, ``a1``, ``b0`` and ``b1`` has its own write buffer. An entry holds one word address, a byte
mask and the bytes. An update to a word already in the buffer joins its entry and overwrites its lane,
so a word that is read in every cycle, as on the first row of a band over zero rows above, collects all
of its updates in one entry. Each cycle a macro writes the oldest entry whose word its read port does not
read on that edge. An entry that the read on this edge may meet is held whether or not the loop
advances, and so is an entry for the word of a pair in the first pipeline stage. The free room is kept
in a register, sized for the inserts of the pair decided now and of the next one, where a second pixel
counts in both copy B macros. The loop stalls only when that room runs out. The depth is 8 entries a
macro, set from the reference model's count on the busy halftone band of the workload. During a stall the
state reads are disabled and the pipeline holds, and the forwarded bytes of the pairs in flight are
refreshed from the buffer so that no write drained during the stall is lost.

Band tag, clear and sweep
~~~~~~~~~~~~~~~~~~~~~~~~~

Clearing 1,024 words takes 1,024 cycles, more than the 408 spare cycles of a row, so a band can't begin
with a clear. Instead, bit 7 of each state byte holds a band tag. The core keeps the current tag and
flips it at each start. A byte whose tag differs from the current tag is stale and reads as index 0, MPS
0. Updates write the current tag.

A tag value may only be reused once no byte carries it any more. While a band decodes, a sweep walks the
1,024 addresses of each macro on port A in the cycles that the write buffer leaves free. It reads a word,
and writes the current tag and a zero state into the lanes that are stale, with a byte mask so that the
lanes of the current band are kept. A lane that the write buffer holds or writes between the sweep's read
and its write is taken off the sweep's mask. The drained word and mask are registered and compared
with the swept words a cycle later, and a drain and a sweep write never share an edge. The sweep also never writes a word on the edge that port B
reads it. A start is taken only once the sweep of the band before has finished, so a short band keeps
``STATUS.BUSY`` high until then. After a core reset the macros hold unknown bytes, so the core first
writes every word of every state macro with zero states of tag 0 (1,024 cycles) and then sets the
current tag to 0 and the sweep to finished. The first start then flips the tag to 1.

MQ code register and carries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The byte feeder resolves the BYTEIN rules into *code units*, one for each BYTEIN of the normative
decoder. A unit carries 8 bits, or 7 bits after 0xFF, and a carry flag. After a marker or past the
band's last byte the units are 0xFF of 8 bits. The MQ core keeps the code register C of T.88 (the upper
16 bits CHIGH and the lower 16 bits CLOW), the counter CT, and a local window of units. When BYTEIN
loads a unit whose carry flag is set, 1 is added to C at bit 16, which is where the last bit of the
preceding 0xFF sits at that moment. The carry can therefore change bits of CHIGH that earlier decisions
have already compared, as in the band that starts ``12 FF 85``: INITDEC leaves CHIGH at 0x097F, and the
first renormalization shift makes it 0x12FF and then, with the carry, 0x1300.

Within one decision the carry is added at the shift where CT reaches 0. Shifting first and adding at bit
16 gives the same C as adding at bit 16-CT before the shifts, so the core adds ``1 << (16-CT)`` (or
``1 << (8-CT)`` when the carrying unit is the second one loaded in the same renormalization) to a copy of
C prepared at the start of the cycle, and selects it when the shift reaches the carrying unit. A decision
renormalizes by at most 15 places, so it meets at most one carry.

Code units
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``unit_data[31:0]``
     - feeder
     - Up to four units, unit 0 in bits [7:0] and first in stream order. A 7-bit unit uses bits [6:0].
   * - ``unit_seven[3:0]``
     - feeder
     - The unit is a byte after 0xFF and carries 7 bits
   * - ``unit_carry[3:0]``
     - feeder
     - The unit's BYTEIN adds a carry into the preceding 0xFF
   * - ``unit_count[2:0]``
     - feeder
     - Number of valid units, 0 to 4
   * - ``unit_take[2:0]``
     - MQ core
     - Number of units the core takes this cycle, at most ``unit_count``. It comes from the core's window
       fill level at the start of the cycle, never from the decisions of the cycle.

At a start the feeder first flushes units left from the band before, and the core runs INITDEC on the
first two units of the new band. When band control signals the band's end, the feeder discards input up
to and including TLAST.

Rows
----

Rows are decoded one after another. Before a row starts, the row y-1 written by the row before must be
complete in its line buffer, so that no pixel a context needs is in flight. That also settles the case
of a narrow row whose first pairs reach pixels of the row above decided one or two pairs earlier
(design review R3). The turn-around costs 11 cycles a row, so a 16,384-pixel row that never stalls
takes 8,203 cycles. A band's first row, timed from the start, takes up to 12 cycles more for INITDEC and
the first typical-prediction decision.

The row store keeps three line buffers and rotates their roles each row. It hands the context former
the words of rows y-1 and y-2 in order, zeros for rows above the band, through a small prefetch queue.
It packs the decided pairs of row y into words, writes them to row y's buffer and passes each finished
word to the output packer. A pixel beyond the row's width is never decided and is written as 0. For a
typically predicted row it reads row y-1 a word a cycle, writes it as row y and passes it to the packer,
so such a row of 16,384 pixels takes 519 cycles, and 531 as a band's first row, with the output stream
never stalled. The row store stops the pair loop when the packer can't take a
word.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``above_one[31:0]``, ``above_two[31:0]``, ``above_valid``
     - row store
     - Next word of rows y-1 and y-2, pixel 32j+i at bit i
   * - ``above_take``
     - context former
     - Takes one word of both rows
   * - ``pair_valid``, ``pair_pixels[1:0]``
     - MQ core
     - A decided pair, bit 0 the pixel at x = 2n
   * - ``pair_ready``
     - row store
     - The row store can take a pair in this cycle
   * - ``row_start``, ``row_copy``, ``row_done``
     - band control, row store
     - Start of a row, a predicted row to copy, and the end of a row's last word

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Scan shift mode
   * - ``clk_core``
     - 10 ns
     - 40 ns
   * - ``clk_reg``
     - 20 ns, rising with every second core edge
     - 40 ns

Both clocks are timed together, and paths between them are ordinary synchronous paths. Events cross as
follows (design review R10 and the second review's case on resets of one domain):

* A start leaves the register domain as a pulse one ``clk_reg`` cycle long, two core cycles. The core acts
  on its rising edge. The pulse resets to 0 and the core's previous-value flop to 1, so a reset of either
  domain alone creates no event and loses only a start that the status already reports as dropped.
* The core's end of band is a pulse two core cycles long, which exactly one ``clk_reg`` edge samples.
  ``BUSY``, ``CORE_RESET`` and ``ROWS`` cross as levels.
* Interrupt clears stay in the register domain.

Each reset passes a two-flop synchronizer on its own clock, and the synchronizer's output drives the
reset pins of its domain's flops, so assertion and release fall on an edge of that clock. Reset lengths
are given in the interface document. In scan mode each synchronizer is bypassed from its port.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
25 MHz. Eight scan chains are planned, seven on ``clk_core`` and one on ``clk_reg``, stitched by location,
none ending on a synchronizer's first stage. Clock gates take ``scan_en`` on their test input.

Port timing against the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off budgets count from the block's own mean clock arrival, but the DMA, the formatter and the
register port's master are timed against clock trees 2.7 ns deep. A shallower tree in the block would
hide the difference. With a mean of 2.0 ns, an input budgeted at 5.0 ns really arrives 0.7 ns later
than the check assumes, and an output can change before the formatter's register has captured the
previous beat. Once the tree is built, the flow's constraints therefore add the difference between
2.7 ns and the block's mean arrival at the slow corner to every input budget and take it off every
output's hold bound, so that timing repair delays the outputs and meets the inputs as the neighbours
see them. clk_reg drives only 80 registers, so its tree gets five extra buffers after its root to come
close to clk_core's depth, which leaves less hold to repair at the register port. A script of the
project (``scripts/port_timing.tcl``) times every port once more against an outside clock whose
latency is fixed at the neighbours' tree depth, scaled at the fast corner by the block's own ratio of
fast to slow mean arrival, for setup and hold.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Instances
     - Use
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 4
     - ``a0``, ``a1``, ``b0``, ``b1``
     - Context states, copies A and B
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 3
     - ``line0`` to ``line2``
     - Row store
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - ``fifo``
     - Byte feeder FIFO

Unused data inputs are tied, A_DLY and B_DLY are tied to 1, and each BIST clock pin is on the core clock.
The 1,024-word macros set the period, since their data take about 7.5 ns to appear.

Size
----

The flow's synthesis of the frozen RTL (commit 8136624) gives 90,590 standard cells beside the eight
macros. 47,406 of them are buffers and delay cells that ABC inserts for its own delay estimate, and the
floorplan stage removes them (``REMOVE_ABC_BUFFERS``) so that placement repairs timing with its own
buffers. Without them the design is 43,184 cells, 3,781 of them flops. That count replaces the plan's
estimate of 28,000 to 34,000 cells (design review R12). Placement, the clock trees and the repairs then
bring the routed design of the same commit to 58,921 cells.

The flat netlist keeps unit names only in its register names, so the count by unit comes from a second
synthesis of the same RTL with the same settings that keeps each unit as a module of its own (``make
flow-synth`` with ``SYNTH_OPT_HIER=1``, the unit modules in ``SYNTH_KEEP_MODULES`` and three threads, on
commit b2f990e). Its total without buffers is 45,840 cells, 6.2% above the flat count, because ABC then
maps each unit alone and cannot merge logic across unit boundaries. Its buffers (5,390) are not
comparable with the flat run's for the same reason. Flops agree within 1% in every unit with the
register names of the flat netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cells without buffers
     - Share
     - Flops
     - Flops in the flat netlist
   * - State banks
     - ``grd_state_bank``
     - 22,939
     - 50.0%
     - 2,254
     - 2,246
   * - MQ decode core
     - ``grd_mq_core``
     - 15,413
     - 33.6%
     - 223
     - 221
   * - Byte feeder
     - ``grd_byte_feeder``
     - 2,284
     - 5.0%
     - 356
     - 355
   * - Context former
     - ``grd_context``
     - 1,813
     - 4.0%
     - 289
     - 289
   * - Row store
     - ``grd_row_store``
     - 1,799
     - 3.9%
     - 299
     - 299
   * - Band control
     - ``grd_band_ctrl``
     - 486
     - 1.1%
     - 97
     - 97
   * - SRAM test port
     - ``grd_bist``
     - 459
     - 1.0%
     - 121
     - 121
   * - Register port
     - ``grd_regs``
     - 441
     - 1.0%
     - 78
     - 78
   * - Output packer
     - ``grd_packer``
     - 190
     - 0.4%
     - 71
     - 71
   * - Reset synchronizers, two
     - ``grd_reset_sync``
     - 14
     -
     - 4
     - 4
   * - Top level
     - ``upwell_grd``
     - 2
     -
     - 0
     - 0
   * - Total
     -
     - 45,840
     -
     - 3,792
     - 3,781

The write buffers hold 1,760 of the state banks' 2,254 flops (four macros, eight entries of 55 flops
each: the valid bit, word, lane mask, four bytes and a row of the age matrix).

Floorplan
---------

The eight macros cover 1,392,095 um2: four state macros of 685.49 um by 385.37 um, three line buffers
of 416.64 um by 191.34 um and the FIFO of 702.83 um by 136.97 um. The routed design at freeze (commit
8136624) holds 782,964 um2 of standard cells without fill and taps. Filling half of the core outside
the macros needs 1,565,928 um2 of free area, so the core is 2,958,023 um2. At 1.6 to 1 that gives
2,175.5 um by 1,359.5 um, which the site grid (0.48 um) and the row grid (3.78 um) round up to
2,175.84 um by 1,360.80 um. The die is two rows larger on every side, 2,191.20 um by 1,375.92 um.

The narrow outline gives the formatter a strip off our east edge equal to a tenth of the free area,
156,869 um2 over the core's height, which is 115.28 um. Its core is 2,060.56 um wide, or 2,060.16 um
on the site grid, so the die is 2,075.52 um by 1,375.92 um and the same cells fill 55.5% of it.
``flow/outline.tcl`` derives both outlines from these figures, and the flow reads its core and die
from there.

Both outlines have the same macro arrangement and the same north, south and west pins, so the narrow
refit moves no macro and no pin west of the strip. ``flow/plan.tcl`` places each macro from a
neighbour's edge and a gap, with the sizes that the LEF gives, and ``flow/pins.txt`` lists every pin.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Core x (um)
     - Core y (um)
     - Pins face
   * - ``b0``, ``b1``
     - R0
     - 583.68, 1,308.96
     - 975.24, top edge on the core's top
     - south, into the loop channel
   * - ``a0``, ``a1``
     - MX
     - 583.68, 1,308.96
     - 0
     - north, into the loop channel
   * - ``fifo``
     - R90
     - 45.12
     - 0
     - east, toward ``line2``
   * - ``line2``
     - R270
     - 352.32
     - 159.60
     - west, toward ``fifo``
   * - ``line1``
     - MX
     - 44.16
     - 822.78
     - north, toward ``line0``
   * - ``line0``
     - R0
     - 44.16
     - 1,169.28, top edge on the core's top
     - south, toward ``line1``

The loop channel between copies A and B is 589.87 um tall. It holds the bank output registers and the
MQ core at its centre, the write buffers around them, the context former at its west end and the
packer at its east end. The state macros end at x = 1,994.45 um, 65.71 um west of the narrow edge, and
the east pins sit at the channel's height on whichever edge the outline has.

The west side of the core has 540 um beside the state macros, too little for ``fifo`` on its side and
an upright line buffer next to each other, which is what the earlier arrangement had at 690 um. So
``line2`` is turned and faces ``fifo`` across a channel of 170 um, which holds the logic of both, and
it stands 160 um off the core's floor so that the channel opens to the south as well as to the north.
Global routing finds no capacity over any macro in this flow, so every net between the channel and the
loop channel goes round ``line2``. The gap of 40 um between ``line2`` and ``a0`` takes the test bus
controls, address and write data from the south, and the write mask and read data come in between
``a0`` and ``a1``, each pin on a Metal2 track. ``line1`` and ``line0`` face each other across 155 um in
the north west, where the row store's read side lies, and a 123 um lane between ``line0`` and ``b0``
carries the register clock, its reset and the scan pins. The feeder pocket lies between the two pairs,
east of the top of ``fifo``, and the input stream and register port pins enter it from the west edge at
the top of ``fifo``. Rows stop 20 um short of each macro's sides and 10 um short of its top and bottom,
so the 40 um gaps between macros have no rows. A 44 um strip along the west edge has no rows and
carries the west pins.

The macros' tie cells (100 on ``fifo``, 67 on each state macro and 33 on each line buffer) are placed
at their pins after placement. Left where the placer put them, up to 140 um away, their wires filled
the channel along ``fifo``'s pin edge, and global routing gave up with 54 gcells of overflow there.
The run record of the freeze outline's route compares the arrangements that were tried.

Each macro input gets an antenna diode on a row site within 30 um of its pin, put in after the
repairs at global routing and held there while the other cells are legalized. Later legalization can
move a diode further, up to 75 um on the freeze outline's build of commit ea4c71b. An SRAM's own wire
behind an input takes up to 82 of the antenna limit of 200 by its LEF, and where the router joins a
top wire to its driver only through a higher metal, the layers below count against the macro's gate
alone. The sign-off's antenna check does not see the macros' insides, so ``make antenna-gds`` checks
the GDS. The gates that an SRAM output drives need no diode, because the macro's driver joins its
Metal2 pin below any wire of the top.

The block's supply pins are vertical TopMetal1 straps, 2.2 um wide at a 75.6 um pitch, placed so that
a strap of each net crosses the east strip. The Metal1 rails join them through via stacks. Over the
upright macros, Metal5 straps at a 40 um pitch cross their Metal4 supply pins and join TopMetal1.
Metal5 stays off the standard cells, where it would run beside the rails with nothing to meet. In the
rotated ``fifo`` the Metal4 stripes run parallel to Metal5, so the core's TopMetal1 straps reach them
directly through via stacks (design review R11). Signals stay on Metal1 to Metal5, and TopMetal2
belongs to the chip.

Spare cells
~~~~~~~~~~~

A functional fix after the freeze outline's base layers are taped out has to be made in metal alone,
so both outlines carry the same 31 groups of spare cells. A group stands on two rows, 37.44 um wide
and 7.56 um tall, and every cell in it is named ``spare_GG_ROLE`` with its group number ``GG``
(``spare_07_xor``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Connection
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - data tied low, reset tied high, clock from the tree of the registers around it, in a scan chain
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - inputs tied low, output open
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_buf_2``,
       ``sg13g2_dlygate4sd3_1``
     - 1 each
     - inputs tied low, output open
   * - ``sg13g2_antennanp``
     - 2
     - open
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - the group's own ties

A group holds 257.6 um2 of cells without its diodes, so the 31 groups add 7,986 um2, 1.0% of the
standard-cell area at freeze. The delay cell and the diodes are there because every ECO so far has
needed hold buffers or a diode. A spare flop taken into use stays in its chain, so it is still
scanned.

The groups are placed at the floorplan, fixed, on a grid of the outline:

- 18 in the loop channel, six across and three up, about 235 um by 197 um apart, which puts them
  among the MQ core, the bank output registers and the write buffers.
- Seven on a 340 um lattice over the rest of the core. A lattice point in a keep-out moves to the
  nearest free place within 100 um or is dropped, which leaves groups in the channel between
  ``fifo`` and ``line2`` and south of ``line2``, in the feeder pocket, between ``line1`` and
  ``line0`` and east of ``line1``.
- Four in the column east of the state macros, at the lattice's heights. On the narrow outline that
  column is 45.7 um wide, and the groups stand in it 52 to 58 um further west.
- Two beside the register block, where the register port's pins enter the feeder pocket.

The gates and tie cells are dont_touch, so no repair sizes, moves or removes them. The flops are not,
because the tree builder stops on a dont_touch flop (ODB-0370). After global placement each spare
flop takes the clock net that most of its eight nearest registers share, so the tree builder takes it
into the local tree, and the scan stitching then places it in a chain by location like any other flop
(six of the 62 are on ``clk_reg`` and join chain 7).

The narrow outline starts from the freeze outline's final netlist and keeps the set. Its netlist
strip keeps every ``spare_*`` cell, although it removes other buffers, delay cells, inverters with an
open output and diodes. The spare gates are made dont_touch again before the floorplan's dead-logic
and buffer removal, and the spare step then places the set that the netlist holds on the narrow
outline's grid. It creates a set only in a netlist that has none.

Utilization with and without the spares is reported by ``make utilization``; it has not yet been
read on a routed database that carries them.

Verification
------------

The reference model in ``model/`` is the T.88 decoder and encoder with the block's packing. It makes the
test cases in ``tests/cases/``, and every case's expected output is the model's. The top-level testbench
drives the ports only, and compares every output beat, TLAST and TUSER with the model's rows. Its runs
are:

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - The sustained workload, which prints ``FIGURE row_cycles``
   * - ``test=halftone``
     - 48 bands of the workload's busy halftone (seeds 1 to 48), run as the workload is and with every
       row held to 8,600 cycles. It runs outside the sign-off's bench, which takes twelve runs at most
   * - ``test=widths``
     - Each template at widths 1 to 3, 5 to 9, 31 to 33 and 16,384, with the adaptive pixel at each end
       of its range (design review R3), then widths 4,097 to 16,383 that end inside a word
   * - ``test=markers``
     - 0xFF followed by every byte 0x00 to 0x8F and by markers, in mid-band and at band end (R1)
   * - ``test=carry``
     - Carries into code bits already taken, ``12 FF 85`` and ``FF 7F FF 80`` (S5)
   * - ``test=bands``
     - Back-to-back bands of 4k+1 to 4k+3 bytes, streams shorter and longer than their rows need (R4),
       and a band whose rows end 2,001 bytes before its TLAST
   * - ``test=tags``
     - A long band, a short one and a third with the first one's tag value (S2)
   * - ``test=resets``
     - Each reset alone in mid-traffic at each phase of the clocks, both together, at the minimum length,
       and an access in the first cycle after each reset ends (R2, S4)
   * - ``test=events``
     - Start and interrupt clear at both phases, refused and dropped starts, the register port (R10)
   * - ``test=stalls``
     - Long output backpressure and input starvation
   * - ``test=bist``
     - The test bus on every macro port
   * - ``test=adaptive``
     - Every legal adaptive pixel place of each template, on small bands
   * - ``test=banks``
     - Write buffers filled toward one macro of copy A, a sweep still running when the next band
       starts with the tag of the band before, a sweep whose last word is read in every pair, a
       halftone band that never stalls, whose every row must take as long as its blank row 1, and a
       template 3 band in which ``b0`` takes two new entries with exactly two free

Beyond the bench, the project's own checks cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Content
   * - Four-state reset
     - ``reset-x``
     - Icarus simulation of the synthesized netlist from all flops unknown, in which no control output
       is unknown after both resets
   * - Scan shift
     - ``scan-shift``
     - A pattern through each of the eight chains of the routed netlist, checked at ``scan_out`` after
       exactly the chain's length
   * - Clock trees
     - ``clock-report``
     - Insertion delay (at most 2.7 ns) and skew (within 0.6 ns) of each clock at each corner, and the
       offset between the two trees
   * - Pins
     - ``check-pins``
     - Every pin on its edge, no north or south pin over the east strip, each bus in bit order at one
       pitch, and the east pins' order and pitch written out for the narrow outline
   * - Ports against the neighbours
     - ``port-timing``
     - Setup and hold of every port against outside clocks 2.7 ns deep (second review, case S3)
   * - Floorplan and scan targets
     - ``flow-place``
     - Utilization, keep-outs, pin sides, macro orientation, routing layers and chains of the placed
       design
   * - Row time on busy halftone
     - ``row-time``
     - ``test=halftone``, built with Verilator from the kit's SRAM models and a model of the clock gate
       cell, failing on any row over 8,600 cycles. It fails on the present RTL (Throughput)
   * - Antennas in the GDS
     - ``antenna-gds``
     - The kit's antenna deck on the final GDS with the macros' layouts, each layer's metal counted
       against the gates unless a diffusion joins the net through that layer or one below. A
       cumulative ratio over 220 fails, and one from 200 to 220 is listed. ``tests/antenna_gds/run.sh``
       shows its report reader failing on a marker over 220 and on reports it can't read
   * - Spare cells
     - ``check-spares``
     - Every group of the outline's grid in the routed database with its full mix at its place, gates
       and diodes open, inputs on the group's ties, and both flops on a leaf of the tree and in a
       chain. ``tests/spares/run.sh`` shows it failing on a removed and on a connected spare

The sustained workload is a run of back-to-back 16,384-pixel bands of four rows: template 1 text with
typical prediction, template 2 text, template 3 text, a busy halftone band with template 1 whose first
row lies over zero rows above, and a band with typical prediction off. The busy halftone is an 8 x 8
Bayer dither of a level that rises from 0.1 to 0.9 across the row, with a ripple of 0.1 over a period of
300 to 900 pixels and uniform noise of up to 0.5 added to each pixel's level (``texture`` 0.5 in the
case generator's halftone). Input and output are never stalled from
outside, and each band is started in the first cycle after the one before ends. Each row is timed from
the last beat of the row before it, and the first row of a band from the edge that accepts its start.
``row_cycles`` is the worst row that is not typically predicted. Predicted rows, the mean and the figure
for each template are printed beside it.
