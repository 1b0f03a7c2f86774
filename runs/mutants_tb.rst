Surviving mutants and the banks run (commit f0cf471)
====================================================

The mutant check of the frozen RTL passed its bars with three survivors. We ran it again to get their
exact changes, worked out from the RTL whether the ports can see each one, and added a test where they
can.

.. code-block:: text

   signoff run signoff/upwell_grd.toml --only mutants -j 4 --out build/signoff/mutants
   PASS  mutants      2 of 2 items passed, 377 s
   survivor 30 (all): rtl/grd_state_bank.sv:235: u_context.loop_advance stuck at 0 as the condition of
     'if (loop_advance) begin', in the logic of u_state_bank.next_context_second
   survivor 31 (all): rtl/grd_state_bank.sv:387: the value after 'if (!entry_valid[entry]) begin' stuck
     at 1 as the condition of 'if (!found_low) begin', in the logic of u_state_bank.g_macro[2].free_low
   survivor 96 (control): rtl/grd_state_bank.sv:578: '!sweep_phase[1]' stuck at 1, in the logic of
     u_state_bank.g_macro[3].sweep_read

Mutant 96, b1's sweep reading in its write phases
-------------------------------------------------

This one does more than the README said. With ``sweep_read`` high in a write phase, the read also
advances the sweep's phase. When the write is held back because port B may read the same word on that
edge, the sweep moves on without writing, and the stale lanes of that b1 word keep the tag of the band
before. Two starts later the tag comes back, and a second pixel reads those lanes as trained states
instead of zero states, so the decoded rows are wrong.

The existing bands never had a port B read on the sweep's word at a write phase where it mattered. We
added three bands to ``test=banks`` (``model/cases.py``, ``tests/cases/banks.mem``). The first trains
word 1023 of b1 with noise under pairs of set rows. The second is four set rows 1,600 pixels wide, so
that from row 2 on every pair reads word 1023 of b0 and b1 while b1's sweep reaches that word, about
2,050 cycles after the start. The third has the first band's tag again, and its noise rows start with
a fixed pattern so that lanes 4, 5 and 6 of the word are first used by second pixels (x = 5, 9 and 11),
which read copy B.

We applied the mutant by hand to ``rtl/grd_state_bank.sv`` and ran the bench. Every run then fails on
the macro wrapper's assertion, which the mutation runs strip, so we also ran the banks binary of that
build with the assertion's error made non-fatal (``+verilator+error+limit+100000000``):

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 144 s
   fail run/test=banks: %Error: grd_sram_2p_1024x32.sv:96: Assertion failed in
     upwell_grd_tb.dut.u_state_bank.u_b1: grd_sram_2p_1024x32: port A reads and writes at once
   banks, errors not fatal: BENCH FAIL band 7 row 2 word 0 expected cce19344 actual bbbba424
     (core cycle 51639, banks band 7)

With the RTL restored (``git checkout rtl/grd_state_bank.sv``) every run passes, and the mutant check
now catches 96 in ``test=banks``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 143 s
   figures: bench_row_cycles=8502
   96,control,caught,test=banks,"rtl/grd_state_bank.sv:578: '!sweep_phase[1]' stuck at 1, ..."
   control: 100 % (at least 70), 20 of 20 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Banks run
     - 5 bands, 45,940 cycles, 0.33 s
     - 8 bands, 53,800 cycles, 0.23 s
   * - All twelve runs (``rtl_simulation_s``)
     - 13.2 s
     - 8.5 s
   * - ``row_cycles``
     - 8,502
     - 8,502
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20

The run times vary with the machine's load, and the banks run adds about 8,000 cycles.

Mutant 30, the room count's next pair
-------------------------------------

The mutant changes only ``next_context_second``, which picks the copy A macro of the next pair's
second pixel in ``pair_inserts``. On an advancing cycle it takes the select of the pair in S2 instead
of S1. When the two differ, one copy A macro is counted one insert short and the other one insert
over. The extra count only adds a stall.

The short count can lose an update only if the room register sits exactly at its bound, every counted
insert of both pairs opens a new entry, and the macro drains nothing in the next cycle. For the short
count the S2 pair's second pixel goes to the other macro, so the two pairs bring at most three
inserts to the short macro, and at most two entries are free. At least six entries are then valid,
but only one word of S1 and at most four words of S0 (two late context bits) can be held, and no
entry joins, since every insert is new. So some entry always drains, and the buffer never
overflows. Data and order at the ports can't change.

Timing does change. On the workload the worst row takes 8,514 cycles with the mutant against 8,502,
and the run 36 cycles more (158,328 against 158,292). No check sees that, since the interface leaves
output timing open and the row time stays under its 8,600-cycle limit. A test would have to hold the
bench to the figure 8,502 exactly, or model the stall rule cycle by cycle. We did neither, and leave
that choice open.

Mutant 31, b0's free-entry pick
-------------------------------

With the mutant, b0's first new entry takes the highest free slot, and the second one still takes the
second lowest. As long as those differ, only the slot number changes. Drains go by the age matrix,
forwarding merges every entry of the word, and the room count uses the number of free entries, so
the ports see the same thing. The workload, banks and widths runs end on the same cycle with and
without it.

Both inserts land in one slot only when b0 gets two new entries in a cycle with exactly two free.
That loses the first pixel's update, and the slot then counts as older than itself, which would stop
its drains. By the same count as for mutant 30 it needs a cycle with four valid b0 entries, all held
by the read words, and no drain. That is only possible where the copy B word of S0 has two late bits,
which is template 3 with the adaptive pixel at (-5,0). The bench never reaches this case. Nor did 120
random bands of templates 1 to 3, with the adaptive pixel at (-4,0) and (-5,0) among others. We did
not prove it unreachable, so the mutant stays a survivor.

What was not done
-----------------

We found the conditions above from the RTL, and in a scratch build with displays on the write buffer
that no committed file contains. The committed test reads only the ports. No gate simulation or
coverage run was made for the new bands.

Second pass on commit 1a8d210
-----------------------------

We went back to mutants 30 and 31 with a scratch build of the bench on the frozen RTL, with a stall
counter and a display on b0's slot pick that no committed file contains, and ran the mutant check
again on commit 1a8d210. Neither survivor was killed.

.. code-block:: text

   signoff run signoff/upwell_grd.toml --only mutants -j 3 --out build/signoff/mutants
   PASS  mutants      2 of 2 items passed, 415 s
   note: survivor 30 (all): rtl/grd_state_bank.sv:255: u_context.loop_advance stuck at 0 as the
     condition of 'if (loop_advance) begin', in the logic of u_state_bank.next_context_second
   note: survivor 31 (all): rtl/grd_state_bank.sv:407: the value after 'if (!entry_valid[entry])
     begin' stuck at 1 as the condition of 'if (!found_low) begin', in the logic of
     u_state_bank.g_macro[2].free_low
   mutants_percent 93.3 (28 of 30 caught), control_mutants_percent 100 (20 of 20 caught)

The draw is the same as before. Only the line numbers moved, by the assertion flops above them.

For mutant 30 we looked for a band whose rows have a row time that can be stated exactly. On a
2,048-pixel band of template 1 with typical prediction off and both streams unstalled, every row
after the first took 1,024 pairs plus 11 cycles plus the cycles that ``bank_room`` was low, exactly
(44 rows of four bands). A row with no stall took 1,035 cycles, as did the blank row 1, and a noise
row over a periodic row took 1,255 cycles with 220 stall cycles. So a bench check that every row of a band takes as long as its
blank row 1 holds on the frozen RTL wherever the write buffer never runs out of room, and fails on
any added stall. It rests on the spec's rule that the loop stalls only when that room runs out, and
on the turn-around being the same on every row. Of 60 candidate bands (two blank rows, then
periodic rows, sparse noise and halftone), 14 had no stall in any row. We did not get to run the
mutant on them, because its scratch build did not finish in the time we had, so no band and no
check were committed. The next step is to run those 14 bands with the mutant applied and keep one
on which a row takes longer.

For mutant 31 the probe showed the condition on a0 and a1 (five times in 180 bands), but never on
b0. We ran 630 bands of template 3 with the adaptive pixel at (-5,0): 180 of 512 by 8 pixels
(noise, periodic rows, runs of one value over noise), and 450 of 12 to 160 pixels with noise rows
over blank rows, meant to update many fresh contexts in b0. As worked out above,
b0 needs four valid entries that the read words hold and no drain in the cycle before, which these
bands did not give. The mutant stays a survivor.

The run table of the bench on commit 1a8d210, with the new assertions:

.. code-block:: text

   signoff run signoff/upwell_grd.toml --only lock,design,bench -j 3 --out build/signoff/bench
   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 1 of 1 locked files are missing or changed: signoff/upwell_grd.limits.toml
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 156 s
   figures: bench_row_cycles=8502

The lock fails because this branch still has the limits file from before the outline joined it as a
die area goal, which main has since taken.

Tests for mutants 30 and 31 (commits 517b907 and b4d02e5)
---------------------------------------------------------

Both survivors now have a test in ``test=banks``, and the mutant check catches all 30 of its draw.
We found each band in a scratch copy of the bench with the mutant applied by hand and with displays
that no committed file contains. The committed bench reads only the ports and cycle counts.

For mutant 30 the banks run loads a second case file, ``tests/cases/steady.mem``. Its one band is
2,048 pixels of template 1 halftone (seed 38, texture 0.1) under two blank rows, with typical
prediction off. The halftone alone stalled for room for three cycles, in rows 3 and 5, and clearing
the first 32 pixels of row 2 takes all three out. The bench checks that the band starts with two
blank rows and that both streams are free, and then fails any row after the first that does not take
as long as row 1. On the frozen RTL every row from row 1 on takes 1,035 cycles. With the mutant the
room count of a copy A macro is one over somewhere in row 4, and that row takes 1,036 cycles:

.. code-block:: text

   BENCH FAIL steady band 9 row 4 takes 1036 cycles, its blank row 1 took 1035 (core cycle 61178,
     banks band 9)

We got there by search. Of 760 candidate bands of 2,048 pixels under two blank rows (periodic rows,
noise, halftone and text), the mutant lengthened rows only in bands in which the frozen RTL stalled
too. A greedy search then cleared stretches of 32 to 256 pixels in the rows of seed 38 until the
frozen RTL had no stall and the mutant still had one, and a last pass dropped every cleared stretch
that was not needed. The check also failed, as it should, on a copy of the case file with one pixel
set in row 0 (``steady band 9 does not start with two blank rows``). Its checks for held streams and
for the count of timed rows have not been seen to fail.

For mutant 31 the pipeline model of ``model/buffer_stats.py`` now counts the cycles in which a macro
takes two new entries with exactly two free. Of 8,000 seeds of 100 by 8 noise rows of template 3
with the adaptive pixel at (-5,0), seven reached that for b0 with typical prediction off and seven
with it on, six of them the same. As the first pass worked out, it needs four b0 entries that the
read holds and no drain. It happens in the middle of a row, where a run of one value lies in the row
above. Every read of b0 there holds the four words that differ only in the two late pixels, so none
of them drains. When a pixel of the other value passes through the row above, each pair brings two
fresh words, and b0 goes from four entries to six. About one band in 1,100 gets there, so the 630
bands of the second pass could well miss it. We took seed 6830 (row 1, cycle 90 of the model) as the
ninth band of ``banks.mem``, and the generator fails if the model stops counting that cycle for b0.
The display in the scratch RTL fired once on that band. With the mutant both entries land in one
slot, and the band hangs with or without the macro wrapper's assertions:

.. code-block:: text

   BENCH FAIL no interrupt for band 8 within 28400 cycles (core cycle 82021, banks band 8)

The mutant check on each commit:

.. code-block:: text

   signoff run signoff/upwell_grd.toml --only lock,design,bench,mutants -j 2 --out build/signoff/mutants

   on 517b907
   PASS  bench        16 of 16 items passed, 224 s
   PASS  mutants      2 of 2 items passed, 426 s
           note: survivor 31 (all): rtl/grd_state_bank.sv:409: the value after 'if (!entry_valid[entry])
             begin' stuck at 1 as the condition of 'if (!found_low) begin', in the logic of
             u_state_bank.g_macro[2].free_low
   30,all,caught,test=banks,"rtl/grd_state_bank.sv:257: u_context.loop_advance stuck at 0 ..."

   on b4d02e5
   PASS  bench        16 of 16 items passed, 223 s
   PASS  mutants      2 of 2 items passed, 378 s
   figures: bench_row_cycles=8502
   30,all,caught,test=banks,"rtl/grd_state_bank.sv:257: u_context.loop_advance stuck at 0 ..."
   31,all,caught,test=banks,"rtl/grd_state_bank.sv:409: the value after 'if (!entry_valid[entry]) ..."
   mutants_percent 100 (30 of 30), control_mutants_percent 100 (20 of 20)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (4070831)
     - After (b4d02e5)
   * - Banks run
     - 8 bands, 53,800 cycles, 0.21 s
     - 10 bands, 64,504 cycles, 0.25 s
   * - All twelve runs (``rtl_simulation_s``)
     - 7.9 s
     - 8.3 s
   * - ``row_cycles``
     - 8,502
     - 8,502
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20 (on 1a8d210)
     - 30 of 30, 20 of 20

The before figures of the runs come from ``signoff run signoff/upwell_grd.toml --only
lock,design,bench -j 2 --out build/signoff/bench`` on 4070831, and the after figures from the mutant
check on b4d02e5. The banks times are Verilator's CPU seconds, and every run time varies with the
machine's load. We ran no coverage, gate simulation or random seeds other than the bench's own for
the new bands, and the row-time check holds only for content that never stalls, so the workload's
rows are still held to nothing but the specification's limit. The README's open item on the two
survivors and the banks row of the specification's run table do not mention the new bands yet.
