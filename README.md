# Upwell-GRD

Upwell-GRD is a JBIG2 generic-region decoder for templates 1 to 3 that decides two pixels a cycle. It is
one flat block in IHP SG13G2 at 100 MHz with eight SRAM macros, and a production inkjet press controller
carries four of them, one for each color plane. Compressed bands come in from the DMA on a 32-bit
AXI4-Stream on the west edge, and decoded rows leave for the print-head formatter on the east edge. The
specification is `doc/spec.rst`, and the ports and registers are given in `doc/interface.rst`.

![Routed layout at commit b92b25b](runs/img/route_b92b25b_small.png)

The picture is the routed design of commit b92b25b (`runs/route_7683119.rst`): copies B of the
context states (`b0`, `b1`) at the top, copies A (`a0`, `a1`) at the bottom, the loop channel between
them with the MQ core and the state bank's registers in its middle, the FIFO and `line2` facing the
feeder pocket in the south west, and the row store's `line0` and `line1` in the north west. The block
is routed and has been through the whole sign-off once, and it is not signed off.

## Targets and results

Targets are the specification's. The routed figures come from the sign-off run on commit b92b25b
(`runs/signoff.csv`), whose RTL is that of commit 24e0023 and of this README's commit. The other
runs are named in the last column, and their records are in `runs/`.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Row time, worst 16,384-pixel row of the workload | 8,600 cycles | 8,502 cycles | met on the RTL | bench `test=workload` |
| Setup slack, slow corner, routed | >= 0 ns | -2.557 ns, 1,511 endpoints | open | sign-off of b92b25b |
| Hold slack, routed | >= 0 ns | -0.220 ns slow, -0.113 ns fast, at `fifo`'s data inputs | open | sign-off of b92b25b |
| Slew, capacitance, fanout | Liberty's limits | 75 pins over slew, 43 over capacitance at the slow corner | open | sign-off of b92b25b |
| Setup slack at placement (trial netlist goal) | -0.5 ns clk_core, -1.0 ns clk_reg | -0.868 ns, +0.827 ns | clk_core open | `place_24e0023` |
| Insertion delay, slow corner, routed | <= 2.7 ns | clk_core 1.48 to 1.73 ns, clk_reg 1.66 to 1.74 ns | met | `make clock-report` on b92b25b |
| Skew, slow corner, routed | <= 0.6 ns | clk_core 0.245 ns, clk_reg 0.085 ns | met | the same |
| Ports against the neighbours' 2.7 ns trees | >= 0 ns at both corners | worst setup 0.174 ns, worst hold 0.160 ns | met | `make port-timing` on b92b25b |
| Static IR drop | <= 3% per rail | within the limit | met | sign-off of b92b25b |
| Routing, antennas, LVS | clean | no router violation, no antenna, LVS clean | met | sign-off of b92b25b |
| DRC | no marker | no marker, main and extra rules (density not checked) | met | sign-off of b92b25b |
| Routing layers | signals Metal1 to Metal5 | Metal2 to Metal5, grid on Metal5 and TopMetal1 | met | sign-off of b92b25b |
| Cell count at synthesis | 28,000 to 34,000 planned, 90,000 ceiling of the size check | 41,643 without ABC buffers and macros | over plan | `place_24e0023` |
| Outline | about 1.6:1, 50% at freeze | 2,230.08 x 1,391.04 um core, 1.60:1, 43.0% at routing | shape met, freeze open | `scripts/outline.tcl` on b92b25b |
| Coverage | 90% of lines and branches | 99.7% and 99.6% | met | sign-off of b92b25b |
| Mutants | 26 of 30 and 14 of 20 | 93% and 95%, 3 survivors | met | sign-off of b92b25b |
| Scan chains | eight, seven on clk_core and one on clk_reg | 515 or 516 flops on each of chains 0 to 6, 80 on chain 7, shifted through | met | `make scan-shift` on b92b25b |

## What is closed and what is open

Closed:

- The twelve bench runs pass on the RTL and on both netlists, with coverage and mutants, and the
  final netlist is proved equal to the synthesized one and to the RTL.
- The flow runs from an empty `build/` to the GDS in about an hour at six threads. Routing, antennas, the power
  grid, IR drop (at 58.5 mW on the workload), DRC and LVS pass sign-off, and the whole run ends with 25
  checks passed and 4 failed (structure, crossings, slack, electrical).
- The clock trees start from root buffers at the plan's entry points, the SRAMs hang on the register
  tree, and insertion delay, skew and the ports against the neighbours' trees meet their limits on the
  routed database. All own checks pass there: `reset-x`, `scan-shift`, `clock-report`, `check-pins`
  and `port-timing`.

Open, with the reason (each sign-off miss also stands in `signoff/pending`):

- Timing and electrical limits after routing. The run of b92b25b left out the design repair at global
  routing together with its unbounded timing repair, so 75 pins missed slew and 43 capacitance, and
  setup missed by 2.557 ns on 1,511 endpoints behind them. A hook after global routing now repairs the
  design in full and setup within a bound (commit 5e28e47), but its route still missed (-2.726 ns,
  79 pins over slew, 41 over capacitance, one antenna), since the repair judges with the global
  route's estimate and sign-off with extracted parasitics. The next steps are a slew and capacitance
  margin for that repair and an ECO on the routed database with its extracted parasitics, which does
  not exist yet.
- Placed setup slack on clk_core is -0.868 ns against the trial netlist's -0.5 ns. The worst paths run
  from the bank output registers through both decisions of the MQ core (`runs/place_24e0023.rst`).
- The structure and crossings checks failed on the register port's fixed bits and on clk_core and
  clk_reg not being declared related. Both are listed in `signoff/upwell_grd.toml` since commit
  9061682, and both checks passed on the route of commit 5e28e47.
- RTL freeze. The RTL is not frozen, because the routed timing with the restored repair is not known
  yet. On the routed database of b92b25b the standard cells take 734,890 um2 without fill (43.0% of
  the free core), which gives an outline of 2,140.32 um by 1,338.12 um of core for 50% at 1.6 to 1
  (die 2,155.68 um by 1,353.24 um, 2,917,152 um2). The state macros and the west column are 2,100 um
  wide together, so the narrow outline's 2,030 um core will need another west arrangement.
- Cell count. The synthesized design is about 22% over the plan's range, which the plan sends back to
  review. Most of it is the MQ core (about 15,900 cells) and the state bank's write buffers.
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
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, grid, scan, placement and clock-tree hooks |
| `scripts/` | The project's own checks: floorplan and scan targets, pins, clock trees, ports against the neighbours, reset and scan simulations of the netlist, outline |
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
