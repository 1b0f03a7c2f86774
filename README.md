# Upwell-GRD

Upwell-GRD is a JBIG2 generic-region decoder for templates 1 to 3 that decides two pixels a cycle. It is
one flat block in IHP SG13G2 at 100 MHz with eight SRAM macros, and a production inkjet press controller
carries four of them, one for each color plane. Compressed bands come in from the DMA on a 32-bit
AXI4-Stream on the west edge, and decoded rows leave for the print-head formatter on the east edge. The
specification is `doc/spec.rst`, and the ports and registers are given in `doc/interface.rst`.

![Placed layout at commit 5937e40](runs/img/place_5937e40_small.png)

The picture is the placed design of run `place_5937e40`, the first placement: copies B of the context states (`b0`, `b1`)
at the top, copies A (`a0`, `a1`) at the bottom, the loop channel between them, and the FIFO and the
three line buffers in the west region. The block is not routed and not signed off.

## Targets and results

The figures come from the runs named in the last column: `place_95ffa3a` is the placement of commit
95ffa3a, and the bench figure is from the bench runs on commit 07e9b6e, whose RTL differs from 95ffa3a
only in the wrappers' assertions. Targets are the specification's.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Row time, worst 16,384-pixel row of the workload | 8,600 cycles | 8,466 cycles | met on the RTL | bench `test=workload` |
| Setup slack, slow corner, `func` | >= 0 ns | -6.551 ns at placement (pair loop -4.3 ns) | open | `place_95ffa3a` |
| Hold slack, fast corner | >= 0 ns | not measured (slow corner before repair: -0.636 ns) | open | `place_95ffa3a` |
| Cell count at synthesis | 28,000 to 34,000 planned, 90,000 ceiling | 45,667 without ABC buffers and macros | over plan | `place_95ffa3a` |
| Standard-cell area at placement | 50% of free core at freeze | 776,812 um2, 45% | open | `place_95ffa3a` |
| Outline | about 1.6:1 | 2,230.08 x 1,391.04 um core, 1.60:1 | met at placement | `place_95ffa3a` |
| Insertion delay and skew | <= 2.7 ns, <= 0.6 ns | no clock tree yet | open | none |
| Static IR drop | <= 3% per rail | not run | open | none |
| Routing layers | signals Metal1 to Metal5 | set in the flow, not routed | open | none |
| DRC, LVS, antennas | clean | not run | open | none |

## What is closed and what is open

Closed:

- The ten bench runs pass on the RTL through `signoff run --only lock,design,bench`, including the
  sustained workload, the byte-rule, carry, band, tag, reset, event, stall and test-bus runs.
- The flow reaches placement from an empty `build/` in about 6 minutes, its constraint, macro, supply
  and floorplan checks pass, and `signoff run --early` passes `sdc`, `constrained` and `exceptions`.

Open, with the reason:

- Timing. At placement the pair loop misses 10 ns by about 4.3 ns, the state bank's sweep bookkeeping
  by 6.6 ns and the paths from the state macros' outputs by about 2.2 ns (see `runs/place_95ffa3a.rst`,
  which lists the fixes for the next run). All need RTL changes.
- Mutants pass after the state bank's run-time byte-lane writes were replaced by constant
  selects. Yosys writes such a write back as a part-select at a negative offset, which Verilator reads
  at offset 0, so the written-back RTL had failed the workload run while the source passed. Five
  mutants survive within the bars, among them `u_regs.start_pulse` without reset and `sweep_done[3]`
  stuck at 1, and they want better
  tests.
- The macro wrappers' collision assertions are held off while the unit is in reset. In a simulation
  that starts every flop at 1, the synchronized reset itself reads inactive for the first two edges,
  so an assertion can still fire there.
- Cell count. The synthesized design is about 32% over the plan's range, which the plan sends back to
  review.
- Clock tree, routing, GDS, the full sign-off in both modes, the narrow outline and the hand-off views
  are not built yet. Flat timing across a hierarchy does not apply, since the block is flat.
- The port budgets count from the block's own mean clock arrival, while the neighbours are timed
  against 2.7 ns trees. The check against a fixed outside latency is not written yet.
- The design review table (`doc/design_review.rst`) keeps every finding open until its covering run
  passes on a routed design; the bench runs that cover R1 to R4, R7, R9, R10, S1, S2, S4 and S5 pass.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `upwell_grd` |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model (T.88 MQ decoder and encoder, generic region, state packing), case generator, buffer statistics |
| `tests/cases/` | Test cases written by `model/cases.py` |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, grid, scan, placement and clock-tree hooks |
| `scripts/` | The project's own checks (floorplan and scan targets) |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Python 3, KLayout and the
IHP SG13G2 kit (`$PDK_ROOT`, `$FLOW_HOME`), and the machine's `signoff` command, which is the project's
sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, `signoff run --only lock,design,bench`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make model` | Model self-test and write-buffer statistics |
| `make cases` | Regenerates `tests/cases/` |
| `make bench` | The ten bench runs through `signoff` |
| `make mutants` | Mutation runs through `signoff` |
| `make flow-place` | Synthesis, floorplan and placement, then the constraint, macro, supply and floorplan checks |
| `make flow-early` | `signoff run --early` on the placed database |
| `make flow-place-report` | Slack, worst paths, cell count and a picture of the placed design |

`build/` is not committed. Every stage keeps a hash of its inputs and reruns when their content changes.
