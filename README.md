# Upwell-GRD

Upwell-GRD is a JBIG2 generic-region decoder for templates 1 to 3 that decides two pixels a cycle. It is
one flat block in IHP SG13G2 at 100 MHz with eight SRAM macros, and a production inkjet press controller
carries four of them, one for each color plane. Compressed bands come in from the DMA on a 32-bit
AXI4-Stream on the west edge, and decoded rows leave for the print-head formatter on the east edge. The
specification is `doc/spec.rst`, and the ports and registers are given in `doc/interface.rst`.

![Routed layout at commit 8136624](runs/img/route_8136624_small.png)

The picture is the routed design of commit 8136624 (`runs/route_8136624.rst`): copies B of the
context states (`b0`, `b1`) at the top, copies A (`a0`, `a1`) at the bottom, the loop channel between
them with the MQ core and the state bank's registers in its middle, the FIFO and `line2` facing the
feeder pocket in the south west, and the row store's `line0` and `line1` in the north west.
The block is signed off at its targets: `signoff run` on this route ended with SIGNOFF PASS, 29
groups passed (`runs/route_8136624.rst`).

## RTL freeze

The RTL is frozen at tag `rtl-freeze`. Its RTL is that of commit 90f5e5a, which is the first
whose routed netlist passes every group of the sign-off. From here an RTL change needs a reason from
a report, a review or a failing test, named in its commit message. Since the tag, the state bank has
gained two assertions, that a band start finds S1 and S2 empty (commit e0c8b28) and that no pair is
decided on a word flagged before a band start (commit 1a8d210), and the memory wrappers' assertions wait
until reset has been seen low. Synthesis drops all of them.

| Figure (routed database of commit 8136624, `scripts/outline.tcl`) | Value |
|---|---|
| Standard cells, without fill and taps | 58,921 cells, 782,964 um2 |
| Macros | 1,392,095 um2 |
| Utilization of the present core (2,230.08 x 1,391.04 um) | 45.8% |
| Core for 50% at 1.6 to 1 | 2,175.84 um x 1,360.80 um (1.599 to 1) |
| Die for that core | 2,191.20 um x 1,375.92 um, 3,014,916 um2 |
| Core width of the narrow outline, after the 115.3 um strip | 2,060.56 um |

The narrow outline's core is narrower than the 2,100 um that the state macros and the west column
take in the present arrangement, so the refit needs a different west side.

## Targets and results

Targets are the specification's. The routed figures come from the flow of commit 8136624 and the
sign-off and own checks run on it with the checkout of commit d3e379b (`runs/signoff.csv`,
`runs/route_8136624.rst`). Their RTL, constraints, flow and bench are those of this README's commit.
The other runs are named in the last column, and their records are in `runs/`.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Row time, worst 16,384-pixel row of the workload | 8,600 cycles | 8,502 cycles | met on the RTL | bench `test=workload` |
| Setup slack, routed, every mode and corner | >= 0 ns | +0.024 ns (func, slow, `candidate_lane_inverted[1]` to `code_high[5]`) | met | sign-off of 8136624 |
| Hold slack, routed, every mode and corner | >= 0 ns | +0.016 ns (fast corner) | met | sign-off of 8136624 |
| Slew, capacitance, fanout | Liberty's limits | within them | met | sign-off of 8136624 |
| Setup slack at placement (trial netlist goal) | -0.5 ns clk_core, -1.0 ns clk_reg | -0.144 ns, +0.808 ns after the placement's setup repair (-1.423 ns on clk_core before it) | met | `make flow-place-report` on e0c8b28 |
| Insertion delay, slow corner, routed | <= 2.7 ns | clk_core 1.510 to 1.875 ns, clk_reg 1.696 to 1.763 ns | met | `make clock-report` on 8136624 |
| Skew, slow corner, routed | <= 0.6 ns | clk_core 0.365 ns, clk_reg 0.066 ns | met | the same |
| Ports against the neighbours' 2.7 ns trees | >= 0 ns at both corners | +0.379 ns worst setup, +0.144 ns worst hold | met | `make port-timing` on 8136624 |
| Static IR drop, power | <= 3% per rail | within the limit, 60.2 mW | met | sign-off of 8136624 |
| Antennas, LVS | clean | no antenna, LVS clean | met | sign-off of 8136624 |
| Routing check and DRC | no marker | none | met | sign-off of 8136624 |
| Netlist against the RTL (rtl) | equal | equal, one compare point of 13,626 (`code_high[15]`) by 20,000 random cycles | met | sign-off of 8136624 |
| Routing layers | signals Metal1 to Metal5 | Metal2 to Metal5, grid on Metal5 and TopMetal1 | met | sign-off of 8136624 |
| Cell count at synthesis | 28,000 to 34,000 planned, 90,000 ceiling of the size check | 43,085 without ABC buffers and macros | over plan | `place_30b4f71` |
| Outline | about 1.6:1, 50% at freeze | 2,230.08 x 1,391.04 um core, 1.60:1, 45.8% at routing | shape met, 50% outline stated above | `scripts/outline.tcl` on 8136624 |
| Coverage | 90% of lines and branches | passed | met | sign-off of 8136624 |
| Mutants | 26 of 30 and 14 of 20 | passed, 2 survivors (30 and 31) | met | sign-off of 8136624, `runs/mutants_tb.rst` |
| Scan chains | eight, seven on clk_core and one on clk_reg | 527 to 529 flops on chains 0 to 6, 80 on chain 7, shifted through | met | `make scan-shift` on 8136624 |

## What is closed and what is open

Closed:

- The twelve bench runs pass on the RTL and on both netlists, with coverage and mutants, and the
  final netlist is proved equal to the synthesized one and matches the RTL (rtl).
- Setup and hold are met in both modes at every corner on the routed design. The pair loop starts its
  first-state select from flops beside the MQ core. Placement ends with a bounded setup repair, the
  repairs' chained buffers are removed after placement and after global routing, and the ECO after
  detailed routing sizes cells for setup, repairs slew and fanout, puts buffers beside drivers that
  have no larger size, and repairs hold against the extracted routes.
- Placed setup slack meets the trial netlist's goal: -0.144 ns on clk_core and +0.808 ns on clk_reg
  after the placement's repair. Before the repair the same netlist read -1.423 ns, most of it in
  cells that synthesis had sized without wires (`runs/route_8136624.rst`).
- A band start must find S1 and S2 empty, since the bank output registers keep the band flag of a
  held word. The state bank asserts it, and that no pair is decided on such a held word, on every
  bench run, and `tests/assertions/run.sh` (in CI) shows both firing on a band start with a pair in
  S2.
- The memory wrappers' and the state bank's assertions wait until reset has been seen low, so that
  the two edges before the synchronized reset acts no longer count. `tests/assertions/run.sh` starts
  the wrappers and the state bank behind a reset synchronizer with every flop at 1 and sees no
  assertion, and sees each wrapper's assertion fire on a collision after reset. The whole block was
  not simulated from all ones with assertions on.
- The flow's wire parasitics are fitted to the sign-off extraction (`scripts/fit_layer_rc.py`,
  `runs/rc_7a48069.rst`).
- The ECO extracts the routed design in a process of its own. Extracted in the router's session, the
  design had lost the router's minimum-area patches, which gave 69,020 DRC markers on commit b264213.
- From placement to the GDS the flow took 53 minutes at eight threads (placement 280 s, tree 115 s,
  global route 591 s, route with the ECO 2,037 s, final 142 s, `runs/route_8136624.rst`), and
  synthesis 83 s on commit 90f5e5a. CI (`.ci/run`) passed in 12 minutes from a clean clone of
  commit a603ebb, with an empty HOME.
- The clock trees, insertion delay, skew, ports against the neighbours' trees, pins, scan chains and
  the reset simulation pass the own checks on the routed database: `reset-x`, `scan-shift`,
  `clock-report`, `check-pins` and `port-timing`.

Open, with the reason:

- The routed setup margin is +0.024 ns, on the pair loop's path from `candidate_lane_inverted[1]` to
  `code_high[5]`. A `nor2_2` on it drives 102 fF and an `o21ai_1` 47 fF, and the ECO did not buffer
  them, since in its own view after sizing the path was more than 0.2 ns from a miss. Why that view
  differs from the extraction after the ECO was not worked out.
- Placed timing without the placement's repair still moves by about 0.4 ns between placements of one
  netlist (-1.023 and -1.423 ns).
- Cell count. The synthesized design is about 27% over the plan's range, which the plan sends back to
  review. Most of it is the MQ core and the state bank's write buffers.
- Two mutants survive within the bars (`runs/mutants_tb.rst`). `loop_advance` stuck at 0 in the
  room count's select of the next pair's second context can't lose an update, but it adds stalls, 12
  cycles on the workload's worst row, and no check holds the bench to the exact row time. The
  free-entry pick of `b0` taking the highest entry changes nothing at the ports unless two new entries
  meet exactly two free ones, which needs template 3 with the adaptive pixel at (-5,0) and was not
  reached. `b1`'s sweep reading in its write phases skipped held writes, and `test=banks` now
  catches it.
- The ECO's count of nets to route again reads 0 although it adds cells. The router routes the
  changed nets, as the routing check, DRC and LVS show, and the cause of the count was not looked
  into.
- The narrow outline is not routed. Its flow places the freeze outline's final netlist again in the
  narrow core, and on the routed netlist of commit 8136624 global routing failed with 1,232 gcells of
  overflow along the north state macros' pin edge and in the south-west corner (run narrow_37edd51).
  The hand-off views are not built either. Flat timing across a hierarchy does not apply, since the
  block is flat.
- `make views` builds the hand-off views (`doc/integration.rst`), so far only from the routed
  database of commit 8136624. Their timing models ask up to 0.214 ns less setup and 0.114 ns less hold
  at the stream and register ports than the block does, and give the earliest output up to 0.149 ns
  late, so the chip must time these ports flat or keep that margin.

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
| `make ci` | The test command: model self-test, `signoff run --only lock,design,bench,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database and the four-state reset simulation |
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
| `make narrow-place` | The narrow outline from the freeze outline's final netlist (`NARROW_START`) through placement, then the placed-design checks |
| `make narrow-place-report` | The placement report of the narrow outline |
| `make narrow-final` | The narrow outline to the GDS |
| `make signoff-narrow` | The freeze outline's flow, then the narrow outline's, its sign-off, its own checks and `check-outline-pins` |
| `make check-outline-pins` | Pins of the two outlines' routed databases: north, south and west pins in place, east pins in order and pitch on the moved edge |

`build/` is not committed. Every stage keeps a hash of its inputs and reruns when their content changes.
