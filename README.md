# Upwell-GRD

Upwell-GRD is a JBIG2 generic-region decoder for templates 1 to 3 that decides two pixels a cycle. It is
one flat block in IHP SG13G2 at 100 MHz with eight SRAM macros, and a production inkjet press controller
carries four of them, one for each color plane. Compressed bands come in from the DMA on a 32-bit
AXI4-Stream on the west edge, and decoded rows leave for the print-head formatter on the east edge. The
specification is `doc/spec.rst`, and the ports and registers are given in `doc/interface.rst`.

![Routed layout at commit b264213](runs/img/route_b264213_small.png)

The picture is the routed design of commit b264213 (`runs/route_b264213.rst`): copies B of the
context states (`b0`, `b1`) at the top, copies A (`a0`, `a1`) at the bottom, the loop channel between
them with the MQ core and the state bank's registers in its middle, the FIFO and `line2` facing the
feeder pocket in the south west, and the row store's `line0` and `line1` in the north west. The block
is routed and has been through the whole sign-off, and it is not signed off.

## Targets and results

Targets are the specification's. The routed figures come from the sign-off run on commit 5d243bf
(`runs/signoff.csv`, `runs/route_5d243bf.rst`), whose RTL is that of commit b8f92f7 and of this
README's commit. The other runs are named in the last column, and their records are in `runs/`.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Row time, worst 16,384-pixel row of the workload | 8,600 cycles | 8,502 cycles | met on the RTL | bench `test=workload` |
| Setup slack, slow corner, routed | >= 0 ns | -0.571 ns on 164 of 9,071 endpoints (pair loop into the code window) | open | sign-off of 5d243bf |
| Hold slack, routed | >= 0 ns | +0.004 ns, both modes | met | sign-off of 5d243bf |
| Slew, capacitance, fanout | Liberty's limits | one macro input over slew (0.673 ns against 0.595 ns) | open | sign-off of 5d243bf |
| Setup slack at placement (trial netlist goal) | -0.5 ns clk_core, -1.0 ns clk_reg | -1.401 ns, +0.78 ns | clk_core open | `route_5d243bf` |
| Insertion delay, slow corner, routed | <= 2.7 ns | clk_core 1.455 to 1.787 ns, clk_reg 1.645 to 1.774 ns | met | `make clock-report` on 5d243bf |
| Skew, slow corner, routed | <= 0.6 ns | clk_core 0.332 ns, clk_reg 0.129 ns | met | the same |
| Ports against the neighbours' 2.7 ns trees | >= 0 ns at both corners | met | met | `make port-timing` on 5d243bf |
| Static IR drop, power | <= 3% per rail | within the limit, 60.4 mW | met | sign-off of 5d243bf |
| Antennas, LVS | clean | no antenna, LVS clean | met | sign-off of 5d243bf |
| Routing check and DRC | no marker | none | met | sign-off of 5d243bf |
| Netlist against the RTL (rtl) | equal | equal | met | sign-off of 5d243bf |
| Routing layers | signals Metal1 to Metal5 | Metal2 to Metal5, grid on Metal5 and TopMetal1 | met | sign-off of 5d243bf |
| Cell count at synthesis | 28,000 to 34,000 planned, 90,000 ceiling of the size check | 43,085 without ABC buffers and macros | over plan | `place_30b4f71` |
| Outline | about 1.6:1, 50% at freeze | 2,230.08 x 1,391.04 um core, 1.60:1, 46.1% at routing | shape met, freeze open | `scripts/outline.tcl` on 5d243bf |
| Coverage | 90% of lines and branches | passed | met | sign-off of 5d243bf |
| Mutants | 26 of 30 and 14 of 20 | passed, 3 survivors | met | sign-off of 5d243bf |
| Scan chains | eight, seven on clk_core and one on clk_reg | 522 to 527 flops on chains 0 to 6, 80 on chain 7, shifted through | met | `make scan-shift` on 5d243bf |

## What is closed and what is open

Closed:

- The twelve bench runs pass on the RTL and on both netlists, with coverage and mutants, and the
  final netlist is proved equal to the synthesized one and matches the RTL (rtl).
- The flow's wire parasitics are fitted to the sign-off extraction (`scripts/fit_layer_rc.py`,
  `runs/rc_7a48069.rst`). The platform's figures gave Metal5 less than half its capacitance, so the
  flow had repaired against -0.49 ns where sign-off read -2.73 ns.
- The ECO after detailed routing extracts the routed design in a process of its own, sizes cells for
  setup and repairs hold. Extracted in the router's session, the design had lost the router's
  minimum-area patches, which gave 69,020 DRC markers on commit b264213. The routing check and DRC
  now pass, and hold is met in both modes.
- The flow runs from an empty `build/` to the GDS in about 72 minutes at eight threads. The power
  grid, IR drop, antennas, LVS, the clocks and the constraint checks pass sign-off, and every scan
  port has its port buffer.
- The clock trees start from root buffers at the plan's entry points, the SRAMs hang on the register
  tree, and insertion delay, skew and the ports against the neighbours' trees meet their limits on the
  routed database. All own checks pass there: `reset-x`, `scan-shift`, `clock-report`, `check-pins`
  and `port-timing`.

Open, with the reason (each sign-off miss also stands in `signoff/pending`):

- Setup -0.571 ns on 164 endpoints, from the MQ core's lane select and the state bank's output
  registers through both decisions into `code_window`, `carry_mark` and `code_high`. The worst path
  has 60 cells, among them four buf_1 in a row left by the setup repair.
- One macro input over slew (`b1` `A_ADDR[1]`), which the repair after global routing read within
  its margin.
- Placed setup slack on clk_core is -1.401 ns against the trial netlist's -0.5 ns, measured with the
  fitted parasitics. Small netlist changes move this figure by up to 0.5 ns (-0.947 ns for the RTL
  of commit 30b4f71).
- RTL freeze. The RTL of commit b8f92f7 is the first to pass the rtl check on a routed run. There the
  standard cells take 788,591 um2 without fill (46.1% of the free core), which gives a core of
  2,179.68 um by 1,364.58 um for 50% at 1.6 to 1 (die 2,195.04 um by 1,379.70 um, 3,028,497 um2).
  The narrow outline's core would be 2,063.73 um wide against the 2,100 um of the state macros and
  the west column.
- Cell count. The synthesized design is about 27% over the plan's range, which the plan sends back to
  review. Most of it is the MQ core and the state bank's write buffers.
- Three mutants survive within the bars: `loop_advance` stuck at 0 in the write buffer's room count
  (it only adds stalls unless three rare conditions meet in one cycle), the free-entry pick of `b0`
  taking the highest entry (no port difference, since drains go by age), and `b1`'s sweep reading on
  port A in a write phase (which only the wrapper's assertion sees, and the mutation runs strip
  assertions).
- The macro wrappers' collision assertions are held off while the unit is in reset. In a simulation
  that starts every flop at 1, the synchronized reset itself reads inactive for the first two edges,
  so an assertion can still fire there.
- The narrow outline and the hand-off views are not built. Flat timing across a hierarchy does not
  apply, since the block is flat.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `upwell_grd` |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model (T.88 MQ decoder and encoder, generic region, state packing), case generator, buffer statistics |
| `tests/cases/` | Test cases written by `model/cases.py` |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration, fitted wire parasitics, and the floorplan, grid, scan, placement, clock-tree, routing-repair and hold ECO hooks |
| `scripts/` | The project's own checks (floorplan and scan targets, pins, clock trees, ports against the neighbours, reset and scan simulations of the netlist, outline) and the fit of the wire parasitics |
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
| `make signoff` | The flow to the GDS, the whole sign-off with its figures recorded, and the own checks |
| `make own-checks` | `reset-x`, `scan-shift`, `clock-report`, `check-pins` and `port-timing` |

`build/` is not committed. Every stage keeps a hash of its inputs and reruns when their content changes.
