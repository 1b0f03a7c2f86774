# Upwell-GRD

Upwell-GRD is a JBIG2 generic-region decoder for templates 1 to 3 that decides two pixels a cycle. It is
one flat block in IHP SG13G2 at 100 MHz with eight SRAM macros, and a production inkjet press controller
carries four of them, one for each color plane. Compressed bands come in from the DMA on a 32-bit
AXI4-Stream on the west edge, and decoded rows leave for the print-head formatter on the east edge. The
specification is `doc/spec.rst`, and the ports and registers are given in `doc/interface.rst`.

![Placed layout at commit 24e0023](runs/img/place_24e0023_small.png)

The picture is the placed design of run `place_24e0023`: copies B of the context states (`b0`, `b1`)
at the top, copies A (`a0`, `a1`) at the bottom, the loop channel between them with the MQ core and
the state bank's registers in its middle, the FIFO and `line2` facing the feeder pocket in the south
west, and the row store's `line0` and `line1` in the north west. The block is not routed to the end
and not signed off.

## Targets and results

Targets are the specification's. The figures come from the runs named in the last column, all on
commit 24e0023 (the RTL of this README's commit) unless the column says otherwise. Run records are in
`runs/`.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Row time, worst 16,384-pixel row of the workload | 8,600 cycles | 8,502 cycles | met on the RTL | bench `test=workload` |
| Setup slack at placement, slow corner, `func` (trial netlist goal) | -0.5 ns clk_core, -1.0 ns clk_reg | -0.868 ns, +0.827 ns | clk_core open | `place_24e0023` |
| Setup slack after the tree and its repair | >= 0 ns | -0.139 ns, 25 endpoints | open | `place_24e0023` |
| Hold slack after the tree, both corners | >= 0 ns | met with the 50 ps repair margin | met before routing | `place_24e0023` |
| Cell count at synthesis | 28,000 to 34,000 planned, 90,000 ceiling of the size check | 41,643 without ABC buffers and macros | over plan | `place_24e0023` |
| Insertion delay, slow corner | <= 2.7 ns | clk_core 1.78 to 2.17 ns, clk_reg 1.83 to 1.91 ns (placement parasitics) | met before routing | `make clock-report` on the tree of `place_24e0023` |
| Skew, slow corner | <= 0.6 ns | clk_core 0.393 ns, clk_reg 0.079 ns | met before routing | the same |
| Outline | about 1.6:1, 50% at freeze | 2,230.08 x 1,391.04 um core, 1.60:1; 42% of the free area at placement | shape met, freeze open | `place_24e0023` |
| Static IR drop | <= 3% per rail | not run | open | none |
| Routing layers | signals Metal1 to Metal5 | set in the flow, not routed to the end | open | none |
| DRC, LVS, antennas | clean | not run | open | none |
| Coverage | 90% of lines and branches | 99.7% and 99.6% | met | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | 93% and 95%, 3 survivors | met | `signoff --only mutants` |

## What is closed and what is open

Closed:

- The twelve bench runs pass on the RTL through `signoff run --only lock,design,bench`, including the
  sustained workload, every adaptive pixel place, full write buffers, the byte-rule, carry, band,
  tag, reset, event, stall and test-bus runs. Coverage and mutants pass.
- The flow reaches placement from an empty `build/` in about 8 minutes, and its constraint, macro,
  supply, floorplan and pin checks pass. `signoff run --early` passes `sdc`, `constrained` and
  `exceptions`.
- The clock trees start from root buffers at the plan's entry points, the SRAMs hang on the register
  tree, and insertion delay and skew meet their limits at both corners before routing.

Open, with the reason:

- Placed setup slack on clk_core is -0.868 ns against the trial netlist's -0.5 ns (-0.139 ns after
  the tree). The worst paths run from the bank output registers through both decisions of the MQ
  core (`runs/place_24e0023.rst`).
- Routing. The first route attempt never converged, which led to the present west floorplan
  (`runs/route_69f73db.rst`). The run of 24e0023 stopped at global routing with 55 gcells of
  overflow at the mouth of the gap between `fifo` and `line2`, and the test bus now enters east of
  `line2`. No routed database, GDS or full sign-off exists yet.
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
- The ports against the neighbours' 2.7 ns trees (`make port-timing`) failed on the setup of two
  inputs on the tree before this commit's netlist and have not been run on a routed database.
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
