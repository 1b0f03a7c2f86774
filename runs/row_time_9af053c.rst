Row time on busy halftone (RTL of commit 9af053c)
=================================================

The specification claimed the 8,600-cycle limit for every band of the workload's kind of halftone up to
texture 0.5, the workload's own busy band, on the strength of three bands. We timed many more, and row 2
of some of them misses. The design is not changed. The miss is listed (``signoff/pending``, key
``row-time``), the specification gives the content for which the limit holds, and the bench has a run
that fails on it.

What was run
------------

The case generator's halftone (``model/bitmaps.py``): an 8 x 8 Bayer dither of a level rising from 0.1 to
0.9 across the row, a ripple of 0.1 over a period of 300 to 900 pixels, and uniform noise of up to the
texture on each pixel, drawn afresh from each band's seed. Each band is 16,384 by 4 pixels, template 1,
TPGDON on, adaptive pixel (3,-1), coded by the model's encoder.

* The pipeline model, ``model/buffer_stats.py --pipeline --halftone T --seed N``, for seeds 1 to 200 at
  textures 0.4 and 0.5 (each band alone, about 2 s each).
* The bench, ``make row-time`` (``tests/row_time/run.sh``): ``test=halftone`` on ``tests/cases/halftone.mem``,
  seeds 1 to 48 at texture 0.5, sent back to back, each start written right after the band before ends,
  the output never stalled, rows timed as for the workload. Built with Verilator at ``-O0`` in 6 minutes,
  run in 80 seconds.

.. code-block:: text

   case tests/cases/halftone.mem: 48 bands, 176317 words
   row over the limit: band 33 row 2 takes 8603 cycles
   row over the limit: band 45 row 2 takes 8613 cycles
   row_cycles template 1 worst 8613 mean 8346.2 rows 192
   FIGURE row_cycles 8613
   BENCH FAIL worst row takes 8613 cycles, 2 rows over the limit of 8600 (core cycle 1603840, halftone band 47)
   row time over busy halftone bands: FAIL

Bands 33 and 45 are seeds 34 and 46. Every band decoded correctly. The run first had seeds 1 to 24,
which passed (worst 8,598 cycles, seed 3); it was widened to 48 bands, after the model had shown where
the misses lie, so that it fails on the present RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Content
     - Bands
     - Worst row (cycles)
     - Bands over 8,600
     - Rows 0, 1 and 3, worst
   * - Texture 0.4, model
     - 200
     - 8,354
     - 0
     -
   * - Texture 0.5, model
     - 200
     - 8,656 (seed 163, row 2)
     - 7 (seeds 34, 46, 63, 83, 124, 152, 163), all in row 2
     - 8,458
   * - Texture 0.5, seeds 1 to 48, model
     - 48
     - 8,613
     - 2 (seeds 34 and 46)
     -
   * - Texture 0.5, seeds 1 to 48, bench
     - 48
     - 8,613
     - 2 (seeds 34 and 46)
     -

The mean of row 2 over the 200 model bands is 8,552 cycles, 48 under the limit. The model and the bench
agree band for band where both ran: the worst of seeds 1 to 24 is 8,598 in both (seed 3), and the two
misses are 8,603 and 8,613 in both. So the sweep of the band before, which the model leaves out and
which the back-to-back bench runs, does not move these rows.

Cause
-----

Row 2 is the first row with two rows of content above. Most of its contexts are met there for the first
time with both rows above set, so nearly every pair updates states, the write buffers fill, and the loop
stalls for room in the way the specification's Throughput section describes for busier content. The
stalls of a band's row 2 vary with its draw and pass the 408 spare cycles in 7 of these 200 bands. Over
them row 2 has a mean of 8,552 and a standard deviation of 32 cycles; a normal spread of that mean and
width puts about 7% of bands, one in 14 or 15, over 8,600, so seeds 1 to 200 are a low draw.

What would mend it
------------------

Deeper write buffers. The model's worst rows of the seven missing bands at 8, 9, 10 and 12 entries a
macro:

.. list-table::
   :header-rows: 1

   * - Seed
     - 8 entries
     - 9
     - 10
     - 12
   * - 34
     - 8,603
     - 8,529
     - 8,484
     - 8,415
   * - 46
     - 8,613
     - 8,544
     - 8,490
     - 8,424
   * - 63
     - 8,618
     - 8,546
     - 8,485
     - 8,400
   * - 83
     - 8,612
     - 8,535
     - 8,476
     - 8,395
   * - 124
     - 8,612
     - 8,541
     - 8,486
     - 8,405
   * - 152
     - 8,636
     - 8,567
     - 8,506
     - 8,418
   * - 163
     - 8,656
     - 8,585
     - 8,528
     - 8,436

Ten entries would leave 72 cycles on the worst of them. That is an RTL change in the state bank (440
more flops, a wider age matrix and two more compares in the merge ahead of the bank output registers,
which sit on the macros' read path), and it needs a new layout of both outlines and a new sign-off. It
has not been made. Not checked: the bench at texture 0.5 beyond seed 48, and the model beyond seed 200.
