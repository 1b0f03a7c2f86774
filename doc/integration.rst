Upwell-GRD integration notes
============================

These notes are for the chip team that places four copies of Upwell-GRD, one for each color plane. The
ports, registers and reset behaviour are given in the Upwell-GRD interface document.

Outline and pins
----------------

The block comes in two outlines with the same macros and the same north, south and west pins. The
freeze outline is a die of 2,191.20 um by 1,375.92 um with a core of 2,175.84 um by 1,360.80 um, about
1.6 to 1. The narrow outline gives the formatter a strip of 115.68 um off the east edge (a tenth of the free
standard-cell area at freeze is 115.28 um; the core's width is rounded down to the site grid), so its die is
2,075.52 um by 1,375.92 um. The pins are on the edges below, on Metal2 (north and south) and Metal3 (west
and east). Their coordinates are in ``flow/pins.txt`` and in the pin order that ``make views`` writes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - Compressed input stream, register port, ``irq``
   * - East
     - Decoded output stream
   * - North
     - ``clk_core``, ``rst_core_n`` (between the ``b0`` and ``b1`` macros, die x 1,295.52 um), ``clk_reg``,
       ``rst_reg_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` (between ``line0`` and ``b0``,
       from die x 516.00 um)
   * - South
     - SRAM test bus

No macro and no north or south pin lies in the narrow outline's strip, so the north, south and west pins
keep their coordinates there, and the east pins move with the edge in the same order, pitch and height.

Clocks and resets
-----------------

``clk_core`` (100 MHz) and ``clk_reg`` (50 MHz) must come from one source, with every ``clk_reg`` rising
edge on a ``clk_core`` rising edge, because paths between the two domains are timed as synchronous. The
block's trees are built for an insertion delay of at most 2.7 ns and a skew within 0.6 ns, the depth
against which the DMA and the formatter are timed. The port budgets are 5.0 ns on the compressed input
stream, 4.0 ns on the output stream, 9.0 ns on the register port and ``irq``, and 5.0 ns on the test bus,
counted from the mean clock arrival at the block's registers.

The two clocks' edges must reach the block's pins within 0.2 ns of their nominal phase, at every
corner. The block's constraints add that bound to the uncertainty of every path between the two
clocks, for setup and for hold and in both directions, so a chip whose clock tree keeps the phase
error between the ``clk_core`` and ``clk_reg`` pins within 0.2 ns meets the block's own timing.

Both resets are asynchronous inputs, each synchronized inside the block on its own clock. Each may be
asserted alone. Their minimum lengths are in the interface document.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on TopMetal1 straps. Metal5 straps lie over the upright
macros only, and the standard-cell rails join the TopMetal1 straps directly. TopMetal2 is free for the
chip's grid.

Figures by outline
------------------

Insertion delay and skew are the clock arrivals at the registers from ``make clock-report``, power is
sign-off's on the simulated workload at the typical corner, and the drop is sign-off's static analysis
with the supplies held ideal at the TopMetal1 pin shapes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze outline, route of commit c09bc06 from an empty build folder
     - Narrow outline, flow of commit 6e40b42 (``runs/narrow_6e40b42.rst``)
   * - ``clk_core``, slow corner
     - 1.593 to 1.976 ns, skew 0.383 ns (3,727 sinks)
     - 1.536 to 2.104 ns, skew 0.569 ns (3,727 sinks)
   * - ``clk_core``, fast corner
     - 0.731 to 0.969 ns, skew 0.237 ns
     - 0.756 to 1.030 ns, skew 0.274 ns
   * - ``clk_reg``, slow corner
     - 1.711 to 1.855 ns, skew 0.144 ns (80 sinks)
     - 1.692 to 1.877 ns, skew 0.185 ns (80 sinks)
   * - ``clk_reg``, fast corner
     - 0.769 to 0.838 ns, skew 0.069 ns
     - 0.767 to 0.863 ns, skew 0.096 ns
   * - Power on the workload
     - 61.5 mW (clock 20.1 mW, macros 14.5 mW)
     - 60.9 mW
   * - Static IR drop
     - 0.273% (3.27 mV)
     - 0.36% (4.34 mV) on VDD, 1.39 mV on VSS (the ir check's logs)
   * - Worst setup and hold at sign-off
     - +0.061 ns, +0.050 ns
     - +0.026 ns, +0.050 ns

On the narrow outline the last ECO clocks 52 registers of the pair loop, the state bank and the row
store through a delay cell of their own (up to 0.33 ns later at the slow corner) and six registers one
buffer earlier, to meet setup (useful skew, ``flow/eco_skew_narrow.tcl``). The insertion delays above
include them, and the latest ``clk_core`` sinks are among them. The feeder's gated result clock has
four leaves that the last ECO lifts past a tree buffer that drove each alone, 270 um away across a
macro (``runs/narrow_6e40b42.rst``).

Test
----

Scan has eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``), seven on ``clk_core`` and one on
``clk_reg``. Shift runs at 25 MHz with ``scan_en`` and ``scan_mode`` at 1, and the resets are held
inactive. The SRAM test bus reaches every macro port from the chip's memory test controller. After a
memory test the core must be reset before the next band.

Hand-off views
--------------

``make views`` builds the views of both outlines, each after its flow: the freeze outline's into
``build/views/upwell_grd`` and the narrow outline's into ``build/views/upwell_grd_narrow``. One
outline's views take ``make views-outline`` with its flow's results folder and an output folder of its
own (``VIEWS_RESULTS=... VIEWS_OUT=...``). The target ends with a check that the netlist, the pin order, the abstract and the three timing models
have the same pins, directions and buses.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``upwell_grd.gds``
     - The routed layout with fill, a copy of the flow's ``6_final.gds``
   * - ``upwell_grd.v``, ``upwell_grd_power.v``
     - The routed netlist without and with the ``VDD`` and ``VSS`` ports. Fill cells are left out, and
       the antenna diodes stay in, because the SPEF names their pins.
   * - ``upwell_grd.lef``
     - Abstract with the signal pins on the edges, ``VDD`` and ``VSS`` on the TopMetal1 straps, and an
       obstruction over the whole block on Metal1 to TopMetal1
   * - ``upwell_grd_slow.spef``, ``_typical``, ``_fast``
     - Parasitics extracted with the kit's rules, capacitance scaled by 1.12, 1.0 and 0.88
   * - ``upwell_grd_slow.lib``, ``_typical``, ``_fast``
     - Timing models at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C (cells) or -55 C (SRAMs)
   * - ``upwell_grd_func.sdc``, ``upwell_grd_shift.sdc``
     - The two modes' constraints as OpenSTA writes them after reading them on the routed block
   * - ``upwell_grd_pins.txt``
     - Edge, order, coordinates and layer of every signal pin
   * - ``upwell_grd_ports.txt``
     - Port figures of the models beside those of the block, as in the table below

Each model is written in a session of its own, with only its corner's Liberty and parasitics loaded,
because with several corners in one session the fast model gets the slow clock-to-output. The models
are written from the function mode without the driving cells of ``constraints/boundary.sdc``, since
the writer would add the clock port's driving cell to every arc. The supply pins are given as
``pg_pin`` groups. In the SDC files every port budget counts from the clock pin of one register of the
block (``-reference_pin``), the register whose arrival is nearest the mean. Common path pessimism
removal is a setting of the timer and not part of SDC, so a reader must turn it on itself
(``set sta_crpr_enabled 1`` in OpenSTA).

Port timing of the models
-------------------------

A timing model replaces the block's paths from and to its ports by arcs, and the chip's timing rests on
them. We compare them with the block at each corner by giving the routed block (netlist and SPEF) and
the model, placed alone in a wrapper, the same constraints: the two clocks at their ports with a
propagated tree, zero input and output delays, no uncertainty and no driving cell, the 5% derates of
the function mode and 0.020 pF on every output. The figures are times from the clock edge at the clock
port, for the worst port of each group. Setup and hold are the times that an input must be held
before and after that edge. The latest and earliest outputs are clock-to-output times, except for the
earliest register-port output, which is ``s_axil_wready`` following ``s_axil_wvalid`` through logic.
They come from ``make views`` on the routed database of commit c09bc06 built from an empty folder
(``build/views/upwell_grd/upwell_grd_ports.txt``).

.. list-table::
   :header-rows: 2

   * - Corner
     - Ports
     - Setup (ns)
     -
     - Hold (ns)
     -
     - Latest output (ns)
     -
     - Earliest output (ns)
     -
   * -
     -
     - Model
     - Block
     - Model
     - Block
     - Model
     - Block
     - Model
     - Block
   * - Slow
     - ``s_axis``
     - 1.496
     - 1.703
     - 0.965
     - 1.063
     - 4.758
     - 4.663
     - 4.272
     - 4.131
   * - Slow
     - ``m_axis``
     - 1.473
     - 1.632
     - 0.616
     - 0.696
     - 5.143
     - 5.038
     - 4.042
     - 3.887
   * - Slow
     - ``s_axil``
     - 2.830
     - 3.125
     - 1.181
     - 1.278
     - 6.690
     - 6.597
     - 0.580
     - 0.503
   * - Typical
     - ``s_axis``
     - 0.797
     - 0.924
     - 0.675
     - 0.737
     - 2.977
     - 2.916
     - 2.686
     - 2.588
   * - Typical
     - ``m_axis``
     - 0.781
     - 0.878
     - 0.473
     - 0.526
     - 3.250
     - 3.184
     - 2.619
     - 2.513
   * - Typical
     - ``s_axil``
     - 1.577
     - 1.754
     - 0.772
     - 0.831
     - 4.165
     - 4.106
     - 0.358
     - 0.309
   * - Fast
     - ``s_axis``
     - 0.438
     - 0.522
     - 0.498
     - 0.548
     - 2.018
     - 1.975
     - 1.818
     - 1.746
   * - Fast
     - ``m_axis``
     - 0.377
     - 0.439
     - 0.395
     - 0.434
     - 2.207
     - 2.161
     - 1.789
     - 1.714
   * - Fast
     - ``s_axil``
     - 0.916
     - 1.032
     - 0.561
     - 0.607
     - 2.803
     - 2.761
     - 0.231
     - 0.196

The narrow outline's models, from ``make views-outline`` on the route of commit 6e40b42
(``build/views/upwell_grd_narrow/upwell_grd_ports.txt``, generated by ``flow/views_table.tcl``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Ports
     - Setup, model / block (ns)
     - Hold, model / block (ns)
     - Latest output, model / block (ns)
     - Earliest output, model / block (ns)
   * - Slow
     - ``s_axis``
     - 1.834 / 2.093
     - 1.073 / 1.168
     - 4.789 / 4.692
     - 4.305 / 4.178
   * - Slow
     - ``m_axis``
     - 1.028 / 1.121
     - 0.821 / 0.940
     - 4.958 / 4.848
     - 3.537 / 3.482
   * - Slow
     - ``s_axil``
     - 3.173 / 3.490
     - 1.083 / 1.180
     - 7.033 / 6.924
     - 0.615 / 0.521
   * - Typical
     - ``s_axis``
     - 0.921 / 1.076
     - 0.740 / 0.801
     - 3.029 / 2.966
     - 2.706 / 2.616
   * - Typical
     - ``m_axis``
     - 0.634 / 0.697
     - 0.549 / 0.629
     - 3.059 / 2.989
     - 2.215 / 2.172
   * - Typical
     - ``s_axil``
     - 1.741 / 1.930
     - 0.720 / 0.783
     - 4.341 / 4.272
     - 0.382 / 0.323
   * - Fast
     - ``s_axis``
     - 0.454 / 0.553
     - 0.543 / 0.585
     - 2.045 / 2.003
     - 1.843 / 1.772
   * - Fast
     - ``m_axis``
     - 0.397 / 0.440
     - 0.414 / 0.471
     - 1.985 / 1.940
     - 1.498 / 1.461
   * - Fast
     - ``s_axil``
     - 0.973 / 1.094
     - 0.518 / 0.561
     - 2.885 / 2.837
     - 0.247 / 0.208

The narrow models lean the same way as the freeze outline's: up to 0.317 ns less setup and 0.119 ns
less hold than the block, and the earliest output up to 0.127 ns later (0.071 ns at the fast corner).

The models are optimistic at the ports where the chip's margins are decided. They ask up to 0.295 ns
less setup and up to 0.098 ns less hold than the block, and give the earliest output up to 0.155 ns
later (0.075 ns at the fast corner, where hold is judged). Only the latest output is pessimistic, by up
to 0.105 ns. The chip's timing of these ports must therefore be signed off flat, with the netlist and
the SPEF of the corner, or keep those margins where it uses the models.

Two causes were seen in trial sessions on the routed database of commit 8136624, which are not part
of ``make views``.
With the derates set to 1.0 in both sessions, the model's and the block's setup at ``s_axis_tvalid``
agreed at 1.612 ns, so the writer leaves the derates out of the input figures. Each model output also
carries a pin capacitance (0.0108 pF at ``s_axis_tready``) that the reader adds to the load. With those capacitances set to zero, ``s_axis_tready`` read 4.542 ns
against the block's 4.488 ns, so they account for about half of the output difference.

Known and open
--------------

- The freeze outline is signed off on the route of commit c09bc06 with thin margins: +0.061 ns of
  setup and +0.050 ns of hold. The last ECO of commit 6d2602b, rerun on that route, gives the same
  final database byte for byte (``runs/narrow_10b82cd.rst``).
- The narrow outline is signed off on the route of commit 6e40b42 (SIGNOFF PASS, setup +0.026 ns,
  hold +0.050 ns), and its clk_core skew is 0.569 ns against the 0.6 ns target at the slow corner
  (``runs/narrow_6e40b42.rst``). Its last ECO delays the clock of 52 registers by up to 0.33 ns and
  advances six by one buffer (useful skew), so hold at those registers rests on the block's own hold
  repair; the chip sees them only through the views.
- Release 1.0 is commit fe4a62d: its release run built both outlines from a clean checkout to
  SIGNOFF PASS with ``--release``, with every own check and both outlines' views, and its narrow
  outline equals the route of 6e40b42 given here (``runs/release_fe4a62d.rst``). Its freeze outline
  is a rebuild that differs from the route of c09bc06 given here by the router's choices (setup
  +0.080 ns at sign-off, clk_core skew 0.383 ns, ports +0.394 ns setup and +0.162 ns hold). The narrow flow has
  changed since (``runs/narrow_d42b988.rst``); views built from a later commit differ from these.
- The timing models are optimistic at the stream and register ports (above), so those ports are to be
  timed flat, or with the margins given there.
- Row time on content: the specification gives the content for which the 8,600-cycle row time holds.
