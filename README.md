# Pyrrhotite-SIB

Pyrrhotite-SIB is the sparse-scan image accumulator of a multi-beam SEM inspection processor. One block
serves four beamlets that sweep interleaved Lissajous paths over a 128 x 128 pixel tile: it integrates
their detector samples into dwells, adds every dwell into its pixel in 16 single-port banks, and streams
the tile east, four normalized 16-bit pixels a cycle. It is built in ASAP7 for 1.05 GHz at SS (0.63 V,
100 C) as a top level `sib_top` over four hardened bank partitions `sib_part`, with 22 SRAM macros.

![Placed top level](runs/sib_top_placed.png)

*Top level after detailed placement (run r08): front end and delay-line macros west, the four partitions
in one row, the normalizer and its reciprocal tables east.*

**Status: not signed off.** Both levels are placed at full size on the designed floorplan. Clock trees,
routing, GDS and the full sign-off run have not been done yet, so no layout figure below is a sign-off
figure. The RTL is not frozen.

## Targets and measured results

Timing figures are setup at SS with 5% OCV derates, 10% on the macros and 30 ps of uncertainty, on
placement-estimated wires with ideal clocks. The SRAM macros have a typical view only, so every figure
through them is an estimate.

| target | specification | measured | source | state |
|---|---|---|---|---|
| Core clock, sib_part | 0.952 ns, no negative slack | WNS -15.6 ps, TNS -2.06 ns (placed); -131.6 ps after a first clock tree and global route | r07, r09, 5dc589f | open |
| Core clock, sib_top | 0.952 ns, no negative slack | WNS +1.2 ps, TNS 0 (placed, on the r07 partition view) | r08, 5dc589f | met at placement |
| Shift mode, sib_part | 10 ns | WNS +2,466.6 ps (placed) | r07 | met at placement |
| Shift mode, sib_top | 10 ns | WNS -2,446.2 ps: the crossing bound catches the scan enable's port path | r08 | open |
| Hold at SS and FF | no negative slack, 5 ps uncertainty | -3.8 ps at FF after a first clock tree and global route of the partition | r09 | open |
| Max data transition | 150 ps | not measured after routing | | open |
| SLVT share | at most 28% of cells | 0% at both levels (placed) | r07, r08 | met at placement |
| Partition utilization | 54% | 54.7% (check tolerance 2 points) | r07 | met at placement |
| Top channels | at most 12 um | 11.664 um | r08 | met |
| Routing layers | partition M1-M6, top M1-M7 | set in the flow; routing not run | | open |
| Static IR drop | 0.5% partition, 2.5% top | not run | | open |
| Hold buffers | under 10% of cell area | 2.0% in the partition's first clock tree | r09 | open until routed |
| Readout latency | at most 14 cycles | 12 | bench workload, RTL | met on RTL |
| Readout gaps | 0 | 0 | bench workload, RTL | met on RTL |
| Trajectory dwells | 160,000 | 160,000 | bench workload, RTL | met on RTL |
| Dropped dwells | 0 | 0 | bench workload, RTL | met on RTL |
| Dwells a cycle | 4.0 | 4.0000 | bench workload, RTL | met on RTL |
| Cells, sib_part | about 23,000 (estimate) | 44,687 at synthesis, 49,147 placed | r07 | twice the estimate |
| Cells, sib_top | about 16,000 (estimate) | 32,908 at synthesis, 35,824 placed | r08 | twice the estimate |
| Outline | about twice as wide as tall | 546.0 x 201.1 um, 2.72 to 1 | r08 | wider, from the partition size |
| Mutants, sib_top | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | signoff, 145013e | met |
| Mutants, sib_part | 26 of 30, 14 of 20 control | 25 of 30, control bar met | signoff, 893ac1c | open, listed |

The cell estimates were low: every queue entry takes up to four hits a cycle, and the normalizer's
product is exact. `QUEUE_DEPTH` is 5, the reference model's smallest depth with no drop on the
workload, which is also the allowed depth nearest the planned partition size. The plan derives the
sizes.

## Layout

```
rtl/        SystemVerilog: part/ (sib_part), top/ (sib_top), common/ (wrappers of macros, gates, synchronizers)
models/     behavioural models of the three SRAM macros, with the ports of their LEF
tb/         self-checking top-level testbench (ten runs) and the four-state reset bench
model/      Python reference model and workload generator; murphi/ holds the protocol models
tests/      cases/ holds the inputs the project writes, with their generator
flow/       constraints by mode (sdc/), ORFS synthesis settings and our Tcl stages per level
scripts/    own checks (floorplan, four-state reset, CI steps)
signoff/    sign-off configuration and limits of each level, and the open items
doc/        plan (the specification), interface, design review, integration notes
runs/       run table and records
```

## Use

The tools that the project needs are on the machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
numpy. `make model` also needs Debian's `rumur`, which its script installs.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: what CI runs (`make ci`) |
| `make place` | both levels through detailed placement, each stage skipped while its inputs are unchanged |
| `make signoff` | every level, then `signoff run` on both, and the own checks |
| `make model` | the Murphi models of the register bridge and of a bank pipeline |
| `make check-model`, `make cases` | the reference model's self-check, and the test cases it writes |
| `make reset-x`, `make floorplan-check` | the four-state reset check and the floorplan check |

Results live under `build/`, which may be a link to a cache folder. CI starts from an empty one.

## What is open

The items listed in `signoff/pending`, and everything past placement. The partition has a first clock
tree and global route (r09, not yet part of `make place`), which showed two design points to settle:
the reset must reach the clock gates from a register inside the partition, and the early macro clock
branch costs the register-launched accumulate paths its whole offset. Still to do: detailed routing,
GDS, partition views from a routed layout, hold and transition repair, IR drop, flat timing, scan shift
simulation, coverage, the RTL freeze, the hand-off targets of the Makefile and the B-stepping ECO.
