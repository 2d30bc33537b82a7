# Pyrrhotite-SIB

Pyrrhotite-SIB is the sparse-scan image accumulator of a multi-beam SEM inspection processor. One block
serves four beamlets that sweep interleaved Lissajous paths over a 128 x 128 pixel tile: it integrates
their detector samples into dwells, adds every dwell into its pixel in 16 single-port banks, and streams
the tile east, four normalized 16-bit pixels a cycle. It is built in ASAP7 for 1.05 GHz at SS (0.63 V,
100 C) as a top level `sib_top` over four hardened bank partitions `sib_part`, with 22 SRAM macros.

![Routed top level](runs/sib_top_routed.png)

*Top level routed, ECO'd and filled on the freeze outline (run r24, `flow/scripts/picture.tcl` on the final
database): front end and delay-line macros west, the four partitions in one row, the normalizer and its
reciprocal tables east. The routed partition is in `runs/sib_part_routed.png` (r25, its final database).*

**Status: the partition is signed off in both steppings. The top is signed off in the A stepping only on
the earlier partition (r24 on r21); rebuilt on the present partition and flow (r27) it misses setup by 79.6
ps at SS, so neither the top's A rebuild nor its B stepping is signed off.** Both levels are routed on the
outline of the freeze (partition 94.176 x 211.680 um, top 482.112 x 235.680 um, 2.05 to 1).

- The partition, built again with its long clock tree nets split by copies of their drivers (r25), ends
  `signoff run` with SIGNOFF PASS (28 checks, lock compared, figures recorded in `runs/signoff.csv`): setup
  +2.2 ps at SS, hold +8.5 ps at FF, every clock tree input at most 63.0 ps at SS on the extraction (r21 read
  up to 143.9 ps), IR drop 0.35% VDD and 0.31% VSS, 45.9 mW on the workload.
- Its B stepping ECO (r28: 54 data-net repeaters and 91 threshold-voltage swaps on a copy of the routed
  database, tree, ports and pins frozen) ends `signoff run signoff/sib_part_eco.toml` with SIGNOFF PASS (29
  checks, recorded): setup +1.8 ps at SS, hold +4.2 ps at FF with 10 ps of hold uncertainty, worst data
  transition 108.0 ps against 110.
- The top on the r21 partition (r24) ends `signoff run` with SIGNOFF PASS (29 checks, recorded): setup +6.4
  ps at SS, hold +4.2 ps at FF, IR drop 1.75% VDD and 1.93% VSS, 238 mW, and flat timing with its four
  partitions meets every mode and corner with no endpoint left untimed.
- The top on the r25 partition, with its tree repeated every 70 um for the B stepping (r26), passed 28 of its
  29 checks (setup +18.1 ps at SS, hold +4.6 ps at FF) and failed `crossings`, since a scan chain ended on a
  reset synchronizer's first stage. With the stitch fixed (e1b0fe7) the rebuilt top (r27) passes `crossings`
  but misses setup by 79.6 ps at SS from a reciprocal table's 62-load read data net, which its ECO did not
  see on the extraction; its B ECO misses the same path and leaves 5 pins over 110 ps (`runs/r27` and the
  record).

No level's sign-off came from one `make signoff` run: each came from the flow's stages run one by one. Every
open item is in `signoff/pending` and below.

## RTL freeze

The RTL was frozen at commit 4a5365a, after the changes that the first clock trees called for (r09, r10):
the partition registers its reset ahead of the clock gates, copies the accumulate's selects, and keeps its
slot adders as modules. From here on an RTL change needs a reason from a report, a review finding or a
failing test, recorded in `runs/`. Coverage runs in CI from the freeze on. Two changes were made since,
each for a sign-off report:

| commit | change | reason |
|---|---|---|
| c24ad46 | each bank keeps three copies of its slot pixel decode | synthesis merged the four banks' decodes into one register, which started the r13 sign-off's worst setup path (r15) |
| 266819f | the bridge's core side copies the request fields into `clk_core` flops before the access | the read select sat across the clock crossing, 396 ps over its bound in flat timing (r13) |

## Targets and measured results

Setup figures are at SS with 5% OCV derates, 10% on the macros and 30 ps of uncertainty; hold is at FF with
5 ps. "Global route" figures use global-route parasitics and a built clock tree. The SRAM macros have a
typical view only, so every figure through them is an estimate.

| target | specification | measured | source | state |
|---|---|---|---|---|
| Core clock, sib_part | 0.952 ns, no negative slack | +2.2 ps at SS, +196.2 ps at TT, +249.8 ps at FF (sign-off after the ECO, SIGNOFF PASS); B stepping +1.8 / +196.5 / +251.1 ps (SIGNOFF PASS) | r25, 998ba46; r28, d16cda7 | met in both steppings |
| Core clock, sib_top | 0.952 ns, no negative slack | +6.4 ps at SS, +163.3 ps at TT, +212.1 ps at FF (sign-off on the r21 partition's corrected views, SIGNOFF PASS); rebuilt on r25 at the present flow -79.6 ps at SS (sign-off, r27) | r24, 191ed8e; r27, e1b0fe7 | met on r21 (r24); missed on r25 (r27) |
| Hold at SS and FF | no negative slack, 5 ps uncertainty (10 ps in the B stepping) | sib_part +8.5 ps at FF, +21.1 ps at TT, +30.0 ps at SS (sign-off, r25; shift +20.6 ps at TT); B stepping +4.2 / +16.1 / +25.0 ps with 10 ps (r28); sib_top +4.2 ps at FF, +16.4 ps at TT, +19.1 ps at SS in both modes (sign-off, r24) | r25; r28; r24 | met; the top's B stepping open |
| Shift mode | 10 ns | sib_top setup +267.8 ps at SS (reset recovery), hold +4.2 ps at FF (sign-off, r24); sib_part setup +1,505 ps at SS, hold +8.5 ps at FF (sign-off, r25) | r24; r25 | met |
| Flat timing | no negative slack, every endpoint timed | r24 top with r21 partitions, the top's sign-off constraints: func setup +2.9 / +163.3 / +212.1 ps and hold +19.1 / +14.6 / +4.2 ps at SS / TT / FF; shift setup +267.8 / +441.8 / +537.9 ps and hold +19.1 / +14.6 / +4.2 ps, no untimed endpoint (flat timing at 998ba46; before it, the kit's clock gates left 47,736 shift endpoints untimed at SS) | r24, own check | met |
| Flow against sign-off | within about 10 ps | equal to 0.1 ps on the r12 layout once the extraction is read into both scenes | r14 | met |
| Macro hold at FF, partition | hold met with no buffer (R13) | 26.8 ps with no buffer at the tree, per-column branch (placement wires) | tree at 12957b8 | met at the tree |
| Max data transition | 150 ps (about 100 ps in the base; 110 ps in the B stepping) | both levels within 150 ps at sign-off (partition worst 123.7 ps, r25; top r24); partition B stepping 108.0 ps against 110 at sign-off (r28); the top's B ECO on r27 leaves 5 pins over 110 ps, worst 124 ps | r25; r24; r28; r27 | met in A; met in B for the partition, open for the top |
| Clock-pin transition | 60 ps at typical (sign-off, ASAP7) | sib_part 50.6 ps at TT (sign-off clocks check, r25); sib_top 42.5 ps at TT (r24); own clock-path check at every corner and mode 63.0 ps (sib_part, r25) and 120.5 ps (sib_top, r24) against 150; 79.2 ps on the top's present tree (r27), so both levels' trees are under the B stepping's 110 ps | r25; r24; r27 | met |
| SLVT share | at most 28% of cells | sib_part 4.39% (2,603 of 59,309, r25; 4.38% after the B ECO); sib_top 1.40% (585 of 41,747, r24); all levels 5.14% (r24 with r21) | r25; r28; r24, own check | met |
| Hold buffers | under 10% of cell area | sib_part 5.24% (5,703, r25; 5.23% after the B ECO); sib_top 5.75% (4,711, r24) | r25; r28; r24, own check | met |
| Scan shift | every chain | the partition's 4 chains (r25, and after the B ECO) and the top's 20, through the partitions' netlists (r24), shift through on the final netlists | r25; r28; r24, own check | met |
| Partition utilization | 54% | 52.0% on the scan netlist, 64.2% on the final layout | r25, own check | met |
| Outline | about twice as wide as tall; at most 20,300 and 115,000 um2 | 94.176 x 211.680 um (19,935 um2); top 482.112 x 235.680 um (113,624 um2, 2.05 to 1) | r15, r16 | met by the floorplan |
| Top channels | at most 12 um | 11.664 um | r16 | met |
| Routing layers | partition M1-M6, top M1-M7 | both levels routed with no router violation; top M2 25.8% and M3 18.6% at global route | r17, r18, r19 | met |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.35% VDD / 0.31% VSS at sign-off (r25); top 1.75% VDD / 1.93% VSS at sign-off with each partition at 45.8 mW (r24) | r25; r24 | met |
| Readout latency | at most 14 cycles | 12 | bench workload, RTL | met on RTL |
| Readout gaps | 0 | 0 | bench workload, RTL | met on RTL |
| Trajectory dwells | 160,000 | 160,000 | bench workload, RTL | met on RTL |
| Dropped dwells | 0 | 0 | bench workload, RTL | met on RTL |
| Dwells a cycle | 4.0 | 4.0000 | bench workload, RTL | met on RTL |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI, 9c13585 | met |
| Mutants, sib_top | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | bridge change, 266819f | met |
| Mutants, sib_part | 26 of 30, 14 of 20 control | 29 of 30 and 20 of 20 with both benches; 25 of 30 (83.3%) by the system bench alone, which a release counts | r25 sign-off, 998ba46 | met, open for the release |
| Cells, sib_part | about 23,000 (estimate) | 59,309 on the final layout | r25 | over twice the estimate |
| Cells, sib_top | about 16,000 (estimate) | 41,747 on the r24 layout | r24, own check | over twice the estimate |

The cell estimates were low: every queue entry takes up to four hits a cycle, and the normalizer's
product is exact. `QUEUE_DEPTH` is 5, the reference model's smallest depth with no drop on the
workload, which is also the allowed depth nearest the planned partition size. The plan derives the
sizes.

## Layout

```
rtl/        SystemVerilog: part/ (sib_part), top/ (sib_top), common/ (wrappers of macros, gates, synchronizers)
models/     behavioural models of the three SRAM macros, with the ports of their LEF
tb/         self-checking top-level testbench (eleven runs), the partition bench (nine runs), the four-state reset bench
model/      Python reference model and workload generator; murphi/ holds the protocol models
tests/      cases/ holds the inputs the project writes, with their generator
flow/       constraints by mode (sdc/), ORFS synthesis settings and our Tcl stages per level
scripts/    own checks (floorplan, SLVT share, hold buffers, clock slew, scan shift, four-state reset, flat timing),
            CI and sign-off steps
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
| `make layout` | both levels to GDS and the views, through clock tree, routing, the post-route ECO and fill |
| `make stepping-b` | the B stepping's post-route ECO on a copy of each level's routed A database (`SIB_STEPPING=B`) |
| `make handoff` | both steppings, then GDS, LEF, Liberty and SPEF per corner, netlist and SDC of both levels in `build/handoff/a` and `b` |
| `make signoff` | both steppings, `signoff run` on both levels of each, the own checks and flat timing; hours, outside CI |
| `make model` | the Murphi models of the register bridge and of a bank pipeline |
| `make check-model`, `make cases` | the reference model's self-check, and the test cases it writes |
| `make reset-x`, `make floorplan-check` | the four-state reset check and the floorplan check |

Results live under `build/`, which may be a link to a cache folder. CI starts from an empty one.

## What is open

The items listed in `signoff/pending`, and these, in order:

- The top at the present flow (r27): the ECO must time its repairs on the extraction (after its threshold-
  voltage swaps it read +5.7 ps, and the extraction of the same netlist -79.6 ps, so its repair with new and
  resized cells never ran), and the reciprocal tables' read data should be buffered before the tree (a 62-load,
  74.5 fF net from the macro pin puts 374 ps of wire on its first gate at SS). Then the top's sign-off, flat
  timing with the r25 partitions and own checks, and its B ECO and B sign-off. Until then the top's A
  sign-off is r24's, on the r21 partition.
- The flow at this commit differs from the one that built the signed-off results in three scripts since: the
  ECO (three fixes to its data-net repeaters, up to 29b1938), which the partition's A stepping ECO ran
  before; and the scan stitch, which changes no partition chain, since the partition excludes no flop from a
  chain's end. The partition's A ECO run again at 53686cb on a copy of r25's routed database gave the same
  final netlist, views and extraction as r25 (byte for byte but the SPEF's date). A clean run therefore rebuilds every
  stage of both levels. The partition rebuilt from synthesis with the new stitch (c6aa36f, 12 threads) came out
  through detailed placement exactly as r25: every instance's master, location and orientation and every pin's
  net are the same (359,069 lines compared). The partition's stages from the tree to detailed routing have not
  changed since r25 was built.
- The ECO's detailed route on a routed block read back from its database: the router marked the clock root
  nets' double spacing to rails across the whole top and could not clear it; with that rule taken off them
  for the ECO's route, the top's 19 new nets routed to 0 markers in 4 passes, and the partition's 81 (B
  stepping) in 5, from 1,417 markers after the first. The ECO runs a bounded number of passes, and sign-off's
  `drc` and `lvs` judge the result.
- The partition's global-route stage takes 91 minutes with hold repaired to 20 ps (r20), and its detailed
  route 112 minutes on 12 threads.
- `make signoff` has its steps, but has not been run end to end from a clean checkout.
- At a release sign-off counts only the system testbench for the partition's mutants: 25 of 30 with the
  `test=queue` run (26 needed; 23 before it). The five it misses are not reached from the top's ports (the
  plan's Verification section gives each), and the partition bench catches three of them.
