# Upwell-GRD

Upwell-GRD is a JBIG2 generic-region decoder for templates 1 to 3 that decides two pixels a cycle. It is
one flat block in IHP SG13G2 at 100 MHz with eight SRAM macros, and a production inkjet press controller
carries four of them, one for each color plane. Compressed bands come in from the DMA on a 32-bit
AXI4-Stream on the west edge, and decoded rows leave for the print-head formatter on the east edge. The
specification is `doc/spec.rst`, and the ports and registers are given in `doc/interface.rst`.

![Routed layout at commit 0f9092d](runs/img/route_0f9092d_small.png)

The picture is the routed design of commit 0f9092d on the freeze outline (`runs/route_0f9092d.rst`):
copies B of the context states (`b0`, `b1`) at the top, copies A (`a0`, `a1`) at the bottom, the
loop channel between them with the MQ core and the state bank's registers in its middle, `fifo` and
the turned `line2` facing each other in the south west, and the row store's `line0` and `line1` in
the north west. The east part beyond `b1` and `a1` is the strip that the narrow outline gives up.

The block is not signed off at the freeze outline. Its closest sign-off, on the route of commit
0f9092d, ended with SIGNOFF FAIL on two checks, one pin over its capacitance limit by 1.3% and 18
clock pins over the typical-corner slew limit, and the own clock report read 0.641 ns of skew against
0.6 ns. The flow of this README's commit (02f98c1) fixes the clock slew, but its own route failed
sign-off on a setup miss of 0.230 ns, hold misses of up to 0.356 ns at the test bus inputs and one pin
at 300.2 fF (`runs/route_02f98c1.rst`).

## Outlines

Both outlines come from the routed database at freeze (commit 8136624): 782,964 um2 of standard cells
without fill and taps and 1,392,095 um2 of macros, filling half of the core outside the macros at 1.6
to 1 (`flow/outline.tcl`, the specification's floorplan section). They share the macro arrangement
(`flow/plan.tcl`) and every north, south and west pin (`flow/pins.txt`).

| Outline | Core (um) | Die (um) | Cell utilization | State |
|---|---|---|---|---|
| Freeze (`upwell_grd`) | 2,175.84 x 1,360.80 | 2,191.20 x 1,375.92, 3,014,916 um2 | 50.3% on the route of 0f9092d | routed, sign-off failed (two checks on 0f9092d, three on 02f98c1) |
| Narrow (`upwell_grd_narrow`) | 2,060.16 x 1,360.80 | 2,075.52 x 1,375.92 | 55.5% planned | globally routed without overflow from the netlist of 0f9092d (setup -1.658 ns after the repair), not routed to the end, not signed off |

## RTL freeze

The RTL is frozen at tag `rtl-freeze`. Its RTL is that of commit 90f5e5a, which is the first
whose routed netlist passes every group of the sign-off. From here an RTL change needs a reason from
a report, a review or a failing test, named in its commit message. Since the tag the state bank has
gained two assertions on the band flag, and the memory wrappers' and the state bank's assertions wait
until reset has been seen. Those are simulation-only (`SYNTHESIS` leaves them out), but any change of
the RTL text moves synthesis: the RTL of commit 0f9092d synthesizes to 90,590 cells (43,182 without
ABC's buffers) and that of commit 2990a35 on to 90,712.

## Targets and results

Targets are the specification's. The routed figures come from the flow of commit 0f9092d, built from
its global route in a build folder of its own, and the sign-off and own checks run on it
(`runs/route_0f9092d.rst`). That route is the closest to sign-off so far. The flow of this README's
commit routed worse (`runs/route_02f98c1.rst`), and `runs/signoff.csv` holds the figures of that later
sign-off. The other runs are named in the last column, and their records are in `runs/`.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Row time, worst 16,384-pixel row of the workload | 8,600 cycles | 8,502 cycles | met on the RTL | bench `test=workload` |
| Setup slack, routed, every mode and corner | >= 0 ns | +0.001 ns (func, slow, `template_two` to `sweep_address[7]`), pair loop +0.064 ns | met | sign-off of 0f9092d |
| Hold slack, routed, every mode and corner | >= 0 ns | +0.015 ns (fast, `bist_mask[7]` to `u_bist.test_mask[7]`) | met | sign-off of 0f9092d |
| Slew, capacitance, fanout | Liberty's limits | `fanout37284/X` 303.8 fF against 300 fF, the rest within them | missed | sign-off of 0f9092d |
| Clock-pin slew at the typical corner | <= 150 ps | 295 ps on 18 of 3,781 pins | missed | sign-off of 0f9092d |
| Setup slack at placement (trial netlist goal) | -0.5 ns clk_core, -1.0 ns clk_reg | -0.114 ns (TNS -2.199 ns) | met | `make flow-place-report` on cfa48e2 |
| Insertion delay, slow corner, routed | <= 2.7 ns | clk_core 1.456 to 2.096 ns, clk_reg 1.679 to 1.811 ns | met | `make clock-report` on 0f9092d |
| Skew, slow corner, routed | <= 0.6 ns | clk_core 0.641 ns, clk_reg 0.132 ns | missed on clk_core | the same |
| Ports against the neighbours' 2.7 ns trees | >= 0 ns at both corners | +0.238 ns worst setup (`s_axis_tvalid`), +0.177 ns worst hold (`s_axil_awvalid`, fast) | met | `make port-timing` on 0f9092d |
| Static IR drop | <= 3% per rail | 0.180% on VDD (2.16 mV), 0.147% on VSS | met | sign-off of 0f9092d |
| Power on the workload, typical | none | 60.2 mW | | sign-off of 0f9092d |
| Antennas, LVS | clean | no antenna, LVS clean | met | sign-off of 0f9092d |
| Routing check and DRC | no marker | none | met | sign-off of 0f9092d |
| Netlist against the RTL (rtl) | equal | 110 of 110 outputs and 3,867 of 3,868 register next states proved, one (`code_high[15]`) by random cycles | met | sign-off of 0f9092d |
| Routing layers | signals Metal1 to Metal5 | Metal2 to Metal5, grid on Metal5 and TopMetal1 | met | sign-off of 0f9092d |
| Cell count at synthesis | 43,184 planned after review R12, 90,000 ceiling of the size check | 43,182 without ABC buffers and macros, 90,590 with them | met | sign-off of 0f9092d (size) |
| Die area | <= 3,015,000 um2 | 3,014,916 um2 | met | sign-off of 0f9092d |
| Coverage | 90% of lines and branches | 99.71% of lines (1,358 of 1,362), 99.64% of branches (554 of 556) | met | sign-off of 0f9092d |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 control; survivors 30 and 31 | met | sign-off of 0f9092d, `runs/mutants_tb.rst` |
| Scan chains | eight, seven on clk_core and one on clk_reg | 527 to 529 flops on chains 0 to 6, 80 on chain 7, shifted 1,122 cycles | met | `make scan-shift` on 0f9092d |

## What is closed and what is open

Closed:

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
- `clk_reg` and `clk_core` must reach the pins within 0.2 ns of their nominal phase, and every path
  between them carries that bound as uncertainty, for setup and hold, both ways
  (`doc/integration.rst`).
- The memory wrappers' and the state bank's assertions wait until reset has been seen low, and the
  state bank asserts that no pair is decided on a word held across a band start.
  `tests/assertions/run.sh` (in CI) shows each firing on a bad input and none firing after a clean
  reset from all ones.
- Row time on content (M1): the specification gives the content for which 8,600 cycles hold, and the
  model's pipeline option matches the bench's worst rows exactly. Size (R12) is closed with the
  freeze netlist's count and a count by unit in the specification.
- CI runs the README's test command, `make ci`, with coverage.
- Placement ends with a bounded setup repair, so placements of one netlist on the four arrangements
  tried read between -0.092 and -0.118 ns.
- The flow's wire parasitics are fitted to the sign-off extraction (`runs/rc_7a48069.rst`).
- `make views` builds the hand-off views for an outline (GDS, LEF abstract, Liberty for each corner in
  a session of its own, netlists, SPEF, SDC and the pin order), and `scripts/check_views.tcl` reads
  them back (`runs/views_8136624.rst`).
- The reset simulation (`reset-x`) runs on the synthesized netlist, the scan shift on the routed one.

Open, with the reason:

- The freeze outline is not signed off. On the route of 0f9092d a fanout buffer that the ECO's design
  repair inserted drove 303.8 fF against 300 fF once routed, and 18 clock pins read 295 ps at the
  typical corner. Those registers lie east of `line2` and their clock net came round it from the
  west, and one of the 70 registers behind a macro set the 0.641 ns clk_core skew. Commits 3f3e668 and
  02f98c1 give the ECO's repair a 20% margin and such registers a clock buffer of their own. Their
  route passed the clock slew check but missed setup by 0.230 ns (`pair_index[2]` to `a1`), hold by up
  to 0.356 ns at 48 endpoints, mostly test bus inputs whose capture clock comes 0.65 ns after the mean
  arrival through a tree stage round a macro, and capacitance by 0.2 fF. The flow repairs port hold
  against the neighbours' deeper trees, not against sign-off's budgets, so it did not see the hold
  misses. The tree's upper stages round macros and the ECO's margin are the next work.
- The narrow outline is not routed to the end. On the netlist of 0f9092d it places and globally
  routes without overflow (`make narrow-grt`), but the repair after global routing left -1.658 ns
  (TNS -154 ns). Its route, sign-off and own checks have not finished.
- The hand-off views have been built only from the routed database of commit 8136624. Their timing
  models ask up to 0.214 ns less setup and 0.114 ns less hold at the stream and register ports than
  the block does, and give the earliest output up to 0.149 ns late, so the chip must time these ports
  flat or keep that margin.
- Setup margin on the route of 0f9092d is +0.001 ns, on a path from the MQ core's `template_two`
  register to the state bank's sweep address. Hold is +0.015 ns at an input port of the test bus,
  since the flow repairs port hold against the neighbours' deeper trees.
- Two mutants survive within the bars (`runs/mutants_tb.rst`). `loop_advance` stuck at 0 in the room
  count's select only adds stalls, and no check holds the bench to the exact row time. The free-entry
  pick of `b0` changes nothing at the ports unless two new entries meet exactly two free slots, which
  630 template 3 bands with the adaptive pixel at (-5,0) did not reach. No better test exists for
  either yet.
- The ECO's route stage took 4,210 s, twice the one-round ECO, mostly in routing the nets that the hold
  repair's undone trials cleared.
- Flat timing across a hierarchy does not apply, since the block is flat.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `upwell_grd` |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model (T.88 MQ decoder and encoder, generic region, state packing), case generator, buffer statistics |
| `tests/cases/` | Test cases written by `model/cases.py` |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration, fitted wire parasitics, and the floorplan, grid, scan, placement, clock-tree, routing-repair and hold ECO hooks |
| `scripts/` | The project's own checks (floorplan and scan targets, pins, clock trees, ports against the neighbours, reset and scan simulations of the netlist, outline, pins of the hand-off views) and the fit of the wire parasitics |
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
| `make ci` | The test command: model self-test, the assertion benches on bad inputs, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan and pin checks on spoiled databases, `signoff run --early` on the placed database and the four-state reset simulation |
| `make model` | Model self-test and write-buffer statistics |
| `make cases` | Regenerates `tests/cases/` |
| `make bench` | The twelve bench runs through `signoff` |
| `make mutants` | Mutation runs through `signoff` |
| `make flow-place` | Synthesis, floorplan and placement, then the constraint, macro, supply and floorplan checks |
| `make flow-early` | `signoff run --early` on the placed database |
| `make flow-place-report` | Slack, worst paths, cell count and a picture of the placed design |
| `make flow-final` | The flow to the GDS |
| `make signoff` | Both outlines to the GDS, the freeze outline first, each with the whole sign-off, its figures recorded, and the own checks |
| `make own-checks` | `reset-x`, `scan-shift`, `clock-report`, `check-pins` and `port-timing` |
| `make views` | Hand-off views of an outline into `build/` (results and output folders as make variables), then `scripts/check_views.tcl` |
| `make narrow-grt` | The narrow outline from `NARROW_START` through global routing |
| `make narrow-place` | The narrow outline from the freeze outline's final netlist (`NARROW_START`) through placement, then the placed-design checks |
| `make narrow-place-report` | The placement report of the narrow outline |
| `make narrow-final` | The narrow outline to the GDS |
| `make signoff-narrow` | The freeze outline's flow, then the narrow outline's, its sign-off, its own checks and `check-outline-pins` |
| `make check-outline-pins` | Pins of the two outlines' routed databases: north, south and west pins in place, east pins in order and pitch on the moved edge |

`build/` is not committed. Every stage keeps a hash of its inputs and reruns when their content changes.
