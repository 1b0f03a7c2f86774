# Upwell-GRD

Upwell-GRD is a JBIG2 generic-region decoder for templates 1 to 3 that decides two pixels a cycle. It is
one flat block in IHP SG13G2 at 100 MHz with eight SRAM macros, and a production inkjet press controller
carries four of them, one for each color plane. Compressed bands come in from the DMA on a 32-bit
AXI4-Stream on the west edge, and decoded rows leave for the print-head formatter on the east edge. The
specification is `doc/spec.rst`, and the ports and registers are given in `doc/interface.rst`.

![Routed layout of the freeze outline, build of commit ea4c71b](runs/img/antenna_ea4c71b_small.png)

The picture is the routed freeze outline of the build of commit ea4c71b
(`runs/antenna_1ea7fbe.rst`):
copies B of the context states (`b0`, `b1`) at the top, copies A (`a0`, `a1`) at the bottom, the
loop channel between them with the MQ core and the state bank's registers in its middle, `fifo` and
the turned `line2` facing each other in the south west, and the row store's `line0` and `line1` in
the north west. The east part beyond `b1` and `a1` is the strip that the narrow outline gives up.

Release 1.0 (commit fe4a62d) passed sign-off on both outlines in its release run, but does not
rebuild: a second empty-folder build of it failed the narrow outline's sign-off on setup (-0.027 ns)
and on 13 slew and capacitance misses (`runs/release_fe4a62d.rst`). The flow of release 1.1 changes
no RTL and no target. Its first build to the end, the release run of commit 9af053c from a clean clone
and an empty build folder (`runs/release_9af053c.rst`), passed sign-off with `--release` on the freeze
outline (setup +0.053 ns, hold +0.036 ns, clk_core skew 0.364 ns), with every own check.
That layout, built again from commit b465b32 with the same figures in every round of its last ECO,
breaks the antenna rule in its GDS on one net into `b0` (ratio 250.1 against 200 on Metal4), which the
sign-off's antenna check does not see. The present flow puts a diode beside each SRAM input and
changes the last ECO three ways for them, and its build of the freeze outline (commit ea4c71b) passes
sign-off and every own check, `make antenna-gds` with no marker among them
(`runs/antenna_1ea7fbe.rst`). The freeze outline's figures below are that build's. The release run's
narrow outline stopped in the second round of the last ECO, in the useful-skew step, so it has no
sign-off with the 1.1 flow and the narrow figures below are still 1.0's. Release 1.1 is not made, and
while the row-time miss below is open no release can pass `--release`. The RTL and constraints of the
present commit are those of 9af053c. Its flow differs in the diodes at the SRAM inputs, the antenna
check of the GDS among the own checks, the row-time run that `make signoff` adds, and the last ECO,
which judges fanout with the diodes aside and buffers nets that its design-rule repair leaves over
their limits. The flow of 1.1:

- Builds repeat. Four builds of 1.0's freeze inputs were identical through global routing and parted
  in the ECO that ran in the router's session after the full detailed route. Neither outline runs that
  ECO now, and each round of the last ECO runs in a session of its own that reads the last round's
  database (0d95c0f). Two runs of the new last ECO from one database wrote byte-identical databases
  round by round, and two empty-folder builds of cab3a0a were identical through the route stage and
  the last ECO's first round (`runs/repeat_c187acf.rst`); the release run of 9af053c, whose flow files
  are the same, read the same figures in that round. `make stage-digests` writes each stage's netlist
  and DEF digests, and the release run keeps them.
- Spare groups for metal-only changes, on both outlines (`flow/spares.tcl`, `make check-spares`,
  `make spares-tests`). On the freeze outline of 9af053c they pass the spare check and every routed
  check of the sign-off.
- One flow. Both outlines read the same global-route, route and ECO hooks, with one set of capacity
  reductions (0.5, 0.35, 0.15, 0.15 on Metal2 to Metal5) and their other differences in
  `flow/narrow_settings.mk`. The old Metal2 reduction had sent two clock nets round `line2` in the
  freeze outline's first global route, 2,513 and 1,994 um for pins 320 and 657 um apart
  (`runs/margins_4de356b.rst`). On the freeze route of 9af053c no clock net is 1,000 um over its pins'
  spanning tree and one is 510 um over. The last ECO fails if it ends with misses it has counted, and
  a stage that failed is not run again in the same make run.
- The flow's constraints give paths from the register port's inputs to its outputs the neighbours'
  lag at both ends (fd56679), so the flow's worst path is the design's rather than `s_axil_awready`.

From release 1.1 on, the files that the freeze outline's stages read stay as released, so that make
rebuilds the taped-out database. A later fix that only the narrow outline needs goes into
`flow/narrow_settings.mk` or a hook that only the narrow stages read.

The row-time limit of 8,600 cycles is not met on all content of the workload's kind. Row 2 of 7 of 200
bands of its busy halftone (texture 0.5) takes up to 8,656 cycles in the pipeline model, and the
bench's halftone run (`make row-time`) fails on 2 of its 48 bands (8,603 and 8,613 cycles). The
workload itself takes 8,502, and halftone up to texture 0.4 stays within 8,354 cycles over 200 bands.
The miss stands in `signoff/pending`, so no build of this RTL is signed off. Ten write-buffer entries a
macro would mend it in the model, at the cost of an RTL change and a new layout of both outlines
(`runs/row_time_9af053c.rst`).

## Releases

A clone of the repository carries no tags, so releases are named by commit. `scripts/release_run.sh
COMMIT FOLDER` makes a release run: a clean checkout of the commit, `make signoff
SIGNOFF_ARGS=--release`, `make views` and `make stage-digests` from an empty build folder.

| Version | Commit | Release run | What changed | Figures |
|---|---|---|---|---|
| 1.0 | fe4a62d | `runs/release_fe4a62d.rst` | First release of both outlines | Release run: SIGNOFF PASS `--release` on both, setup +0.080 ns (freeze) and +0.026 ns (narrow), hold +0.050 ns, clk_core skew 0.383 and 0.569 ns. A second empty-folder build: freeze SIGNOFF PASS (+0.053 ns), narrow SIGNOFF FAIL (-0.027 ns, 13 slew and capacitance misses), so 1.0 does not rebuild |
| 1.1 | not yet made | `runs/release_9af053c.rst` | Builds that repeat, spare groups, one flow for both outlines, the register port's flow constraint | Release run of 9af053c: freeze SIGNOFF PASS `--release`, setup +0.053 ns, hold +0.036 ns, clk_core skew 0.364 ns; narrow not signed off (see the record) |

![Narrow outline, routed layout at commit 6e40b42](runs/img/narrow_6e40b42_small.png)

The narrow outline at commit 6e40b42 (`runs/narrow_6e40b42.rst`): the same macros and north, south
and west pins, with the east edge 115.68 um further west.

## Outlines

Both outlines come from the routed database at freeze (commit 8136624): 782,964 um2 of standard cells
without fill and taps and 1,392,095 um2 of macros, filling half of the core outside the macros at 1.6
to 1 (`flow/outline.tcl`, the specification's floorplan section). They share the macro arrangement
(`flow/plan.tcl`) and every north, south and west pin (`flow/pins.txt`).

| Outline | Core (um) | Die (um) | Cell utilization | State |
|---|---|---|---|---|
| Freeze (`upwell_grd`) | 2,175.84 x 1,360.80 | 2,191.20 x 1,375.92, 3,014,916 um2 | 51.0% on the build of ea4c71b (`make utilization`), 50.5% without the spare cells | routed, SIGNOFF PASS on the build of ea4c71b, with every own check; the release run of 9af053c passed with `--release` and its layout fails `make antenna-gds` |
| Narrow (`upwell_grd_narrow`) | 2,060.16 x 1,360.80 | 2,075.52 x 1,375.92 | 56.3% on the route of 6e40b42 (`make utilization`), 55.5% planned | routed from the final netlist of the clean build of c09bc06 with the flow of 6e40b42, SIGNOFF PASS, every own check passes (`runs/narrow_6e40b42.rst`); repeated by the release run of fe4a62d, not by a second build of fe4a62d |

The narrow outline's figures on the route of 6e40b42, from its sign-off and own checks
(`runs/narrow_6e40b42.rst`): setup +0.026 ns (`u_state_bank.bank_b_word[50]` to
`u_mq_core.code_high[10]`), hold +0.050 ns, IR drop 0.36% (4.34 mV), power 60.9 mW on the workload,
DRC and LVS clean; clk_core 1.536 to 2.104 ns (skew 0.569 ns) slow and 0.756 to 1.030 ns (0.274 ns)
fast, clk_reg 1.692 to 1.877 ns (0.185 ns) slow and 0.767 to 0.863 ns (0.096 ns) fast (`make
clock-report`); ports against the neighbours' trees +0.157 ns setup (`s_axis_tlast`, slow) and +0.191
ns hold (`s_axil_wready`, fast) (`make port-timing`); pins as on the freeze outline, the east ones
moved with the edge (`make check-outline-pins`). Its hand-off views build and pass their check (`make
views-outline` into `build/views/upwell_grd_narrow`, 89 s).

Both outlines carry the same 31 spare groups for metal-only changes (`flow/spares.tcl`, the
specification's section on spare cells). A group holds two scan flops with data tied (on the local
clock tree and in a scan chain), two each of nand2, nor2 and inv, one each of mux2, xor2, a21oi,
o21ai, buf_2 and a delay cell, two antenna diodes and its own tie cells: 7,986 um2 in all, 1.0% of the
standard-cell area. Eighteen groups stand in the loop channel, two beside the register block, four
east of the state macros and seven on a 340 um lattice over the rest of the core. On the freeze route
of 9af053c the 496 spare cells take 7,987 um2, and utilization is 51.1% with them and 50.5% without.

## RTL freeze

The RTL is frozen at commit 90f5e5a, the first whose routed netlist passes every group of the
sign-off. From here an RTL change needs a reason from
a report, a review or a failing test, named in its commit message. Since that commit the state bank has
gained two assertions on the band flag, and the memory wrappers' and the state bank's assertions wait
until reset has been seen. Those are simulation-only (`SYNTHESIS` leaves them out), but any change of
the RTL text moves synthesis: the RTL of commit 0f9092d synthesizes to 90,590 cells (43,182 without
ABC's buffers) and that of commit 2990a35 on to 90,712.

## Targets and results

Targets are the specification's, and both outlines are held to the same limits. The freeze outline's
routed figures come from the build of commit ea4c71b: its stages built at eight threads in one build
folder, each from that commit's files, then `signoff run signoff/upwell_grd.toml -j 6 --record`, `make
own-checks` and `make spares-tests` on its final database (`runs/antenna_1ea7fbe.rst`). The narrow outline's come from its
route with the flow of commit 6e40b42, from that build's final netlist, with `signoff run
signoff/upwell_grd_narrow.toml -j 6 --record`, its own checks, `make check-outline-pins`, `make
outline-tests` and `make views-outline` (`runs/narrow_6e40b42.rst`); the release run of fe4a62d
reproduced them (`runs/release_fe4a62d.rst`). `runs/signoff.csv` holds the freeze outline's figures of
the build of ea4c71b and the narrow outline's of the route of d42b988 (`runs/narrow_d42b988.rst`),
against which a release run of the present flow is held. Other runs are named in the last column, and their records are in `runs/`.

| Target | Limit | Freeze outline | Narrow outline | Status | Run |
|---|---|---|---|---|---|
| Row time, worst 16,384-pixel row of the workload | 8,600 cycles | 8,502 cycles | 8,502 cycles (same RTL) | met on the RTL | bench `test=workload`, both sign-offs |
| Row time, every row of 48 bands of the workload's busy halftone (texture 0.5, seeds 1 to 48) | 8,600 cycles | 8,613 cycles; row 2 of seeds 34 and 46 over (8,603 and 8,613) | the same RTL | not met, listed in `signoff/pending` | `make row-time` on the RTL of 9af053c, `runs/row_time_9af053c.rst` |
| Setup slack, routed, every mode and corner | >= 0 ns | +0.059 ns (func, slow, `line2`'s `A_DOUT[20]` to `u_row_store.above_two[20]`) | +0.026 ns (func, slow, `bank_b_word[50]` to `code_high[10]`) | met | both sign-offs |
| Hold slack, routed, every mode and corner | >= 0 ns | +0.032 ns (func, fast, `bist_mask[8]` to `u_bist.test_mask[8]`) | +0.050 ns | met | both sign-offs |
| Slew, capacitance, fanout | Liberty's limits | no pin over | no pin over | met | both sign-offs |
| Antenna ratio, routed wires (check_antennas) | 200 | no net over | no net over | met | both sign-offs |
| Antenna ratio in the GDS, macros included | 200; the check fails a ratio over 220 and lists one from 200 to 220 | no marker; the build of b465b32 had 250.1 on Metal4 on one net into `b0` and five nets from 202.6 to 208.3 | not checked (no narrow build with the diodes) | met (freeze); the sign-off's check can't see it (`signoff/pending`) | `make antenna-gds`, `runs/antenna_1ea7fbe.rst` |
| Port registers' clock, slow corner | within 0.5 ns of the mean | 0.132 ns at most | within (clocks group passes) | met | both sign-offs |
| Clock-pin slew at the typical corner | <= 150 ps | 64 ps | within (clocks group passes) | met | both sign-offs |
| Setup slack at placement (trial netlist goal) | -0.5 ns clk_core, -1.0 ns clk_reg | -0.218 ns (TNS -2.282 ns) | not judged (the narrow outline starts from the routed netlist) | met (freeze) | build of ea4c71b, placement (the same database as the release run of 9af053c) |
| Insertion delay, slow corner, routed | <= 2.7 ns | clk_core 1.489 to 1.898 ns, clk_reg 1.710 to 1.866 ns | clk_core 1.536 to 2.104 ns, clk_reg 1.692 to 1.877 ns | met | `make clock-report` |
| Skew, slow corner, routed | <= 0.6 ns | clk_core 0.409 ns, clk_reg 0.156 ns | clk_core 0.569 ns, clk_reg 0.185 ns | met | `make clock-report` |
| Insertion delay and skew, fast corner, routed | <= 2.7 ns, <= 0.6 ns | clk_core 0.718 to 0.922 ns (0.205 ns), clk_reg 0.766 to 0.836 ns (0.070 ns) | clk_core 0.756 to 1.030 ns (0.274 ns), clk_reg 0.767 to 0.863 ns (0.096 ns) | met | `make clock-report` |
| Ports against the neighbours' 2.7 ns trees | >= 0 ns at both corners | +0.432 ns setup (`s_axil_awready`, slow), +0.229 ns hold (`s_axil_awvalid`, fast) | +0.157 ns setup (`s_axis_tlast`, slow), +0.191 ns hold (`s_axil_wready`, fast) | met | `make port-timing` |
| Static IR drop | <= 3% per rail | 0.164% (1.97 mV, VSS) | 0.36% (4.34 mV, the ir check's log) | met | both sign-offs |
| Power on the workload, typical | none | 61.4 mW | 60.9 mW | | both sign-offs |
| LVS | clean | clean | clean | met | both sign-offs |
| Routing check and DRC | no marker | none | none | met | both sign-offs |
| Netlist against the RTL (rtl) | equal | 13,625 of 13,626 compare points proved, one (`code_high[15]`) by 20,000 random cycles | the same | met | both sign-offs |
| Narrow netlist against the freeze netlist (frozen) | logic, ports and pin order kept | | kept | met | narrow sign-off |
| Routing layers | signals Metal1 to Metal5 | Metal2 to Metal5, grid on Metal5 and TopMetal1 | the same | met | both sign-offs |
| Cell count at synthesis | 43,184 planned after review R12, 90,000 ceiling of the size check | 43,243 cells without buffers and ties (size check), 90,712 with ABC buffers | the freeze outline's netlist | met | freeze sign-off |
| Cell utilization | 50% (freeze), the rest of the core (narrow) | 51.0%, 800,290 um2 of standard cells without fill, decap, taps and diodes; 50.5% without the spare cells | 56.3%, 794,085 um2 (55.5% planned) | met | `make utilization` |
| Die area | <= 3,015,000 um2 | 3,014,916 um2 | 2,855,749 um2 (2,075.52 x 1,375.92 um) | met | both sign-offs |
| Coverage | 90% of lines and branches | 99.71% of lines, 99.65% of branches | the same bench and RTL (coverage group passes) | met | both sign-offs |
| Mutants | 85% of all, 70% of control | 30 of 30, 20 of 20 control | mutants group passes | met | both sign-offs, `runs/mutants_tb.rst` |
| Scan chains | eight, seven on clk_core and one on clk_reg | 86 to 537 flops on eight chains, shifted 1,138 cycles | the same chains, shifted 1,122 cycles | met | `make scan-shift` |
| Pins of the two outlines | north, south, west in place; east in order and pitch | | 22 north, 113 south, 138 west, 36 east pins; strip 115.680 um | met | `make check-outline-pins`, `make outline-tests` |

## What is closed and what is open

Closed:

- The freeze outline's GDS passes the antenna check of the GDS with the macros' metal counted (`make
  antenna-gds`, no marker) and the whole sign-off, on the build of ea4c71b. Each SRAM input has a
  diode beside it (`flow/macro_diodes.tcl`). The check fails on the GDS of the build of b465b32, and
  its report reader fails on bad reports in CI (`tests/antenna_gds/run.sh`).
- Release 1.0 (commit fe4a62d): the release run built both outlines from a clean checkout to SIGNOFF
  PASS with `--release`, with every own check, the outline pin comparison and its tests, and both
  outlines' views (`runs/release_fe4a62d.rst`). It does not rebuild (see the open items).
- The narrow outline's global route no longer detours by millimetres after its second repair
  (66397c8), and its last ECO buffers slow drivers near setup misses (d42b988). On the release run of
  6e40b42's freeze netlist the flow of d42b988 ends with SIGNOFF PASS where that of 6e40b42 ended at
  -5.970 ns in global routing and its ECO stopped, and from the build of c09bc06's netlist it passes too
  (`runs/narrow_d42b988.rst`). It has not been through a release run.
- The twelve bench runs pass on the RTL and on both netlists, with coverage and mutants, and the
  final netlist is proved equal to the synthesized one and matches the RTL (rtl).
- One floorplan serves both outlines. `flow/outline.tcl` derives them, `flow/plan.tcl` places the
  macros from their neighbours' edges, and `flow/pins.txt` holds every pin. `line2` is turned to
  face `fifo` across a 170 um channel and stands 160 um off the floor, and each macro's tie cells are
  placed at its pins, which took global routing from 54 gcells of overflow to none
  (`runs/floorplan_cfa48e2.rst`). The floorplan and pin checks take the outline from the core and
  fail on a moved table row, a pin in the strip and a moved macro (`tests/floorplan/run.sh`, in CI).
- The ECO after detailed routing now routes and extracts the sized design before its drive buffers
  and hold repair, searches ten paths an endpoint for slow drivers, holds to 0.05 ns and counts the
  nets it routes again (336 and 5,569 on the route of 0f9092d, where it used to read 0). The pair
  loop's worst path went from +0.024 ns on the route of 8136624 to +0.064 ns (`runs/eco_7800d61.rst`,
  `runs/route_0f9092d.rst`).
- The flow repairs input hold at the specification's 0 ns early bound, and the ECO takes hold
  buffers off paths near a setup miss where hold keeps its margin without them. The route of
  4070831 met hold (+0.014 ns) and setup (+0.024 ns) at sign-off, where that of 02f98c1 had missed
  by 0.356 and 0.230 ns (`runs/route_4070831.rst`).
- `clk_reg` and `clk_core` must reach the pins within 0.2 ns of their nominal phase, and every path
  between them carries that bound as uncertainty, for setup and hold, both ways
  (`doc/integration.rst`).
- The memory wrappers' and the state bank's assertions wait until reset has been seen low, and the
  state bank asserts that no pair is decided on a word held across a band start.
  `tests/assertions/run.sh` (in CI) shows each firing on a bad input and none firing after a clean
  reset from all ones.
- Size (R12) is closed with the freeze netlist's count and a count by unit in the specification.
- Mutants 30 and 31 are caught in `test=banks`. A halftone band that never stalls holds every row to the
  time of its blank row 1, and a template 3 band with the adaptive pixel at (-5,0) gives `b0` two new
  entries with exactly two free (`runs/mutants_tb.rst`).
- CI runs the README's test command, `make ci`, with coverage.
- Placement ends with a bounded setup repair, so placements of one netlist on the four arrangements
  tried read between -0.092 and -0.118 ns.
- The flow's wire parasitics are fitted to the sign-off extraction (`runs/rc_7a48069.rst`).
- `make views` builds the hand-off views for an outline (GDS, LEF abstract, Liberty for each corner in
  a session of its own, netlists, SPEF, SDC and the pin order), and `scripts/check_views.tcl` reads
  them back (`runs/views_8136624.rst`).
- The reset simulation (`reset-x`) runs on the synthesized netlist, the scan shift on the routed one.
- The freeze outline passes sign-off, built from an empty folder (route of c09bc06). A stage after the route (`flow/eco_final.tcl`)
  judges the routed design on its extraction: it moves clock leaves that end over 0.25 ns after the
  median onto a nearby on-time net, buffers macro pins over 90% of their limits, resizes a pin that
  diodes leave over the antenna ratio, repairs setup by sizing and hold, and routes what changed. On
  its first build it moved eight leaves that the router had fed round `line2` (clk_core skew 0.837 to
  0.385 ns in the own report), buffered three `a0` pins and resized one antenna pin.
- The flow's view read setup 0.4 ns worse than sign-off because its worst paths are `s_axil_awready`
  and `s_axil_wready` against the output budget of `constraints/flow.sdc`. Its worst clk_core endpoint
  read as sign-off's (+0.093 ns on the first build of c09bc06).
- The pin comparison of the two outlines (`make check-outline-pins`) passes on the routes of c09bc06
  (freeze) and 6e40b42 (narrow), and `tests/outline/run.sh` (`make outline-tests`, in
  `signoff-narrow`) shows it failing on a north pin moved along the edge and on two swapped east pins.
- `make views` builds both outlines' views, each after its flow. The narrow outline's, built from the
  route of 6e40b42 with `make views-outline`, pass their check, and their port figures are in the
  integration notes.
- The narrow outline passes sign-off and every own check on the route of 6e40b42
  (`runs/narrow_6e40b42.rst`). The way there: the last ECO's clock-leaf move kept within one start of the tree (6d2602b, after it took 16
  feeder registers off their gate on the route of b5fca7e), registers far from their leaf moved in the
  tree (10b82cd), a second setup repair after legalizing at global routing (10b82cd), repair buffers
  kept between driver and loads (6ec1556), useful skew in the last ECO (6ec1556), macro-pin
  buffers on the nearest row (b80a6e3), and late clock leaves that climb past a buffer driving them
  alone (6e40b42), which took clk_core's skew from 0.705 to 0.569 ns.

Open, with the reason:

- Antennas in the GDS (`signoff/pending`, a 'tool:' row). The sign-off's antenna check runs
  check_antennas, which does not see the metal and gates inside the macros, so it passed the release
  run of 9af053c, whose layout (built again from b465b32) has one net into `b0` at 250.1 against 200.
  `make antenna-gds`, the kit's antenna deck on the GDS made stricter, stands in, and finds no marker
  on the build of ea4c71b. There 36 of the 2,040 macro inputs have their nearest diode 30 to 75 um
  from the pin, against the 30 um that the flow places them within; the route stage's legalization
  moved them (`runs/antenna_1ea7fbe.rst`). The narrow outline has not been built with the diodes.
- The diodes cost setup at global routing: -0.408 ns at the end of the freeze outline's stage
  against -0.245 ns without them, and -0.378 ns against -0.257 ns in the last ECO's first round. The
  last ECO brought setup back to +0.059 ns at sign-off. `flow/macro_diodes.tcl` still holds two
  procedures that nothing calls (`upwell_detach_diodes`, `upwell_attach_diodes`), kept so that the
  global-route stage of the build of ea4c71b rebuilds from the same file.
- The 1.1 flow fails on the narrow outline. In the release run of 9af053c the last ECO's second round
  stopped in `eco_skew_registers` (`flow/eco_skew.tcl`): asked for a clock delay cell on a register
  that is the only load of its clock net, as after an earlier round's delay cell, `insert_buffer`
  ignores `-net` (RSZ-0069) and the step stops on a cell it can't find. Before that the narrow
  outline read setup -0.605 ns and hold -0.387 ns with 14 late clock leaves in the first round, and
  -0.758 ns in the pair loop in the second, where clk_core's median leaf arrives at 2.15 ns against
  1.80 ns on the freeze outline (`runs/release_9af053c.rst`).
- Row time on busy halftone (M1, `signoff/pending`): row 2 of about one band in 14 of the workload's
  busy halftone passes 8,600 cycles, up to 8,656 in 200 model bands, because its stalls for write-buffer
  room pass the 408 spare cycles. `make row-time` runs 48 such bands on the bench and fails on two. The
  model's pipeline option gives the bench's worst rows exactly. The design is not changed; ten entries
  a macro would mend it (`runs/row_time_9af053c.rst`).
- Release 1.0 does not rebuild. A second empty-folder build of fe4a62d passed sign-off on the freeze
  outline (+0.053 ns) and failed it on the narrow outline (setup -0.027 ns, 10 slew and 3 capacitance
  misses that the narrow last ECO had counted and passed, and wire length over the record), with
  clk_reg 0.6 ns deeper than in the release run at the slow corner (`runs/release_fe4a62d.rst`).
- Builds of 1.0's flow do not repeat. They part in the ECO that follows the full detailed route in
  the router's session (`runs/repeat_c187acf.rst`). The 1.1 flow runs no repair in a session after a
  detailed route, and two of its builds were identical through the route stage and the last ECO's
  first round. No two builds of the 1.1 flow have been compared to the end; the release run of 9af053c
  is one build, and its stage digests are kept with it. A build of b465b32 at six threads read the
  same figures as that release run in each round of the last ECO, and its databases through the clock
  tree have the same digests as the build of ea4c71b at eight. The flow of ea4c71b has one build.
- Legalizing the repair after global routing costs the narrow outline 0.3 to 0.4 ns at the 1.1 flow's
  global route: -0.516 to -0.873 ns on c09bc06's netlist (`runs/margins_4de356b.rst`), and -0.831 ns
  after legalizing, -0.449 ns after the second repair and -0.686 ns at the end of the stage in the
  release run of 9af053c. On the freeze outline it costs 9 ps.
- The narrow outline's result depends on the freeze netlist, and three builds of the freeze outline
  at eight threads gave three final netlists (the build of c09bc06 and the release runs of 6e40b42
  and fe4a62d; `runs/release_fe4a62d.rst`). With the narrow flow of release 1.0, the netlist of the
  release run of 6e40b42 left the global route over capacity after the second repair (-5.970 ns in
  the flow's view), and the last ECO stopped with ODB-0269 in OpenROAD's incremental global route,
  which could not open its congestion report under a name that was not the one given; the narrow
  outline's incremental routes now get no report file (9d0ef70, `runs/release_6e40b42.rst`). The
  flow of d42b988 passes from that netlist and from the build of c09bc06's in trials
  (`runs/narrow_d42b988.rst`), not yet in a release run. The 1.1 flow's capacity reductions, which
  the narrow outline had since 66397c8, relieve `line1`'s corner. The pair loop's cells still spill
  west of `a0` on the narrow outline (2,654 of 22,907 against 263 on the freeze outline): a region for
  them was tried and the placer refused it (GPL-0301, then RSZ-2008; `runs/margins_4de356b.rst`). The
  aims of +0.05 ns of setup and 0.5 ns of clk_core skew are met on the freeze outline of the release run
  of 9af053c (+0.053 ns, 0.364 ns) and of the build of ea4c71b (+0.059 ns, 0.409 ns), and not yet
  measured on a narrow 1.1 route.
- The narrow outline's longest clock routes at global routing join pins on both sides of `line2`,
  where the tree builder clusters sinks across the macro (1,339 um for pins 361 um apart); no capacity
  setting shortens them.
- A second build of fe4a62d read the narrow outline's clk_reg 0.6 ns deeper than any narrow build here
  (1.681 to 1.909 ns at the slow corner); that build's database was not at hand, and the cause is not
  known.
- The narrow outline's clk_core skew (0.569 ns) is 0.031 ns inside its target, set by the
  useful-skew delay cells: the skew step caps them at 0.55 ns over the earliest register as the ECO
  reads the clock before routing them, and the own report reads the latest 0.568 ns after the
  earliest.
- The tree builder put four leaf buffers of the feeder's gated result clock 270 um from their
  registers across a macro (`runs/narrow_6e40b42.rst`); the last ECO mends the lateness, not the
  placement of the tree.
- The narrow outline meets setup through useful skew: its last ECO (`flow/eco_skew_narrow.tcl`)
  clocks 52 registers through a delay cell of their own (up to 0.33 ns later at the slow corner) and
  six one buffer earlier. In its first round it acts before that round's repairs are routed, on misses
  up to 1.8 ns, and it never takes a cell out again. On the route of 6e40b42, 36 of the 52 registers
  would keep positive setup without their cell by `scripts/skew_cells_report.tcl`'s estimate, among
  them clk_core's two latest sinks (`runs/narrow_6e40b42.rst`). The route of 10b82cd, without useful
  skew, missed by 0.377 ns in the pair loop (`runs/narrow_10b82cd.rst`).
- Legalizing the repair after global routing costs the narrow outline 0.3 to 1.3 ns of setup; a second
  repair from legal places (10b82cd) brings it back to about -0.57 ns. Trials of moving tree buffers
  by the sum of their loads' distances read worse at global routing and were left out
  (`runs/narrow_10b82cd.rst`).
- The ECO in the router's session stopped the narrow outline's route with DRT-0206 in its second
  route, on the same two nets at six, seven and eight threads and with the router's order seeded
  otherwise. The 1.1 flow runs no such ECO on either outline. The router's fault is not understood.
- The freeze outline's hand-off views of 1.0 were built from the route of c09bc06 and pass their check. Their
  timing models ask up to 0.297 ns less setup and 0.098 ns less hold at the stream and register ports
  than the block does, and give the earliest output up to 0.155 ns late, so the chip must time these
  ports flat or keep that margin (`doc/integration.rst`). The narrow outline's views lean the same way.
- Margins at sign-off are thin: +0.059 ns of setup and +0.032 ns of hold on the freeze outline of the
  build of ea4c71b. Hold is below the flow's aim of 0.05 ns, on an input of the test bus held to the
  specification's 0 ns early bound.
- The router's ECO took most of the route stage's 4,876 s on the route of c09bc06, mostly in routing
  the nets that the hold repair's undone trials cleared (7,280 nets in its second round). The 1.1 flow
  has no router's ECO, and its last ECO's rounds each load the database again.
- `duplicates` finds no repeated procedure between the ECO hooks any more; it still lists a 49-line
  run shared by `scripts/clock_tree_report.tcl` and `scripts/port_timing.tcl`, left as it is.
- Flat timing across a hierarchy does not apply, since the block is flat.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `upwell_grd` |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model (T.88 MQ decoder and encoder, generic region, state packing), case generator, buffer statistics |
| `tests/cases/` | Test cases written by `model/cases.py` |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration, fitted wire parasitics, the floorplan, grid, scan, placement, clock-tree, routing-repair and hold ECO hooks, and the last ECO stage after the route |
| `scripts/` | The project's own checks (floorplan and scan targets, pins, clock trees, ports against the neighbours, reset and scan simulations of the netlist, outline, pins of the hand-off views, antennas in the GDS), a layout picture, the fit of the wire parasitics, a report of the useful-skew cells and the release run |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog (the
Debian package `iverilog`, which CI installs), Python 3, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`,
`$FLOW_HOME`), and the machine's `signoff` command, which is the project's sign-off. Only a `signoff`
verdict of SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, the assertion benches on bad inputs, the antenna report reader on bad reports, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan and pin checks on spoiled databases, `signoff run --early` on the placed database and the four-state reset simulation |
| `make model` | Model self-test and write-buffer statistics |
| `make cases` | Regenerates `tests/cases/` |
| `make bench` | The twelve bench runs through `signoff` |
| `make mutants` | Mutation runs through `signoff` |
| `make row-time` | The bench's halftone run, 48 bands of the workload's busy halftone with every row held to 8,600 cycles (`tests/row_time/run.sh`); part of `make signoff`, and a listed miss |
| `make flow-place` | Synthesis, floorplan and placement, then the constraint, macro, supply and floorplan checks |
| `make flow-early` | `signoff run --early` on the placed database |
| `make flow-place-report` | Slack, worst paths, cell count and a picture of the placed design |
| `make flow-eco` | The flow through the last ECO stage after the route |
| `make flow-final` | The flow to the GDS |
| `make signoff` | Both outlines to the GDS, the freeze outline first, each with the whole sign-off and the own checks, and `make row-time`; the freeze outline's sign-off runs beside the narrow flow. `SIGNOFF_ARGS` defaults to `--record` (figures to `runs/signoff.csv`); a release gives `--release` |
| `scripts/release_run.sh COMMIT FOLDER` | A release run: a clean checkout of the commit in a new folder, then `make signoff SIGNOFF_ARGS=--release` and `make views`, each step's exit status and time written to `FOLDER/release_run.txt` |
| `make own-checks` | `reset-x`, `scan-shift`, `clock-report`, `check-pins`, `port-timing`, `utilization`, `check-spares` and `antenna-gds` |
| `make antenna-gds` | The kit's antenna deck on the final GDS, made stricter (`scripts/antenna_gds.sh`), with the instance that holds each marker; about half an hour |
| `make check-spares` | Every spare group on the routed database, with its ties, its flops on the tree and in a chain, and its gate outputs open |
| `make spares-tests` | `tests/spares/run.sh`: the spare check on the routed database, and on copies with a missing and a connected spare, where it has to fail |
| `make stage-digests` | Netlist and DEF digests of every stage database of both outlines, for comparing two builds |
| `make utilization` | Standard-cell utilization of the routed database, by outline |
| `make views` | Hand-off views of both outlines into `build/views/upwell_grd` and `build/views/upwell_grd_narrow`, each after its flow, each followed by `scripts/check_views.tcl` |
| `make views-outline` | Hand-off views of one outline (results and output folders as make variables) |
| `make narrow-grt` | The narrow outline from `NARROW_START` through global routing |
| `make narrow-place` | The narrow outline from the freeze outline's final netlist (`NARROW_START`) through placement, then the placed-design checks |
| `make narrow-place-report` | The placement report of the narrow outline |
| `make narrow-final` | The narrow outline to the GDS |
| `make signoff-narrow` | The freeze outline's flow, then the narrow outline's, its sign-off, its own checks, `check-outline-pins` and `outline-tests` |
| `make check-outline-pins` | Pins of the two outlines' routed databases: north, south and west pins in place, east pins in order and pitch on the moved edge |
| `make outline-tests` | `tests/outline/run.sh`: the pin comparison on the two routed databases, and on two spoiled copies of the narrow one, where it has to fail |

`build/` is not committed. Every stage keeps a hash of its inputs and reruns when their content changes.
