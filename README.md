# Pyrrhotite-SIB

Pyrrhotite-SIB is the sparse-scan image accumulator of a multi-beam SEM inspection processor. One block
serves four beamlets that sweep interleaved Lissajous paths over a 128 x 128 pixel tile: it integrates
their detector samples into dwells, adds every dwell into its pixel in 16 single-port banks, and streams
the tile east, four normalized 16-bit pixels a cycle. It is built in ASAP7 for 1.05 GHz at SS (0.63 V,
100 C) as a top level `sib_top` over four hardened bank partitions `sib_part`, with 22 SRAM macros.

![Routed top level](runs/sib_top_routed.png)

*Top level routed, ECO'd and filled on the freeze outline (run r31, `flow/scripts/picture.tcl` on the final
database): front end and delay-line macros west, the four partitions in one row, the normalizer and its
reciprocal tables east. The routed partition is in `runs/sib_part_routed.png` (r25, its final database).*

**Release 1.0.** The A stepping tapes out as the r25 partition under the r31 top, the B stepping as r28
under r32, rebuilt unchanged by `make signoff` from a fresh clone on an empty build folder (r33, at e0df214
and 51b8466; every database equal byte for byte to the earlier one). Figures below are from those
databases; the release commit holds the release bench of the partition, the stand-alone hand-off SDC and the
documents, and changes no stage's key.

| configuration | level, stepping | sign-off (r33) | release bars (r34, `signoff run --release`) |
|---|---|---|---|
| `sib_part` | partition, A | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks (mutants by the partition bench alone 29 of 30 and 20 of 20) |
| `sib_part_eco` | partition, B | SIGNOFF PASS, 30 checks incl. `frozen` | SIGNOFF PASS, 30 checks incl. `frozen` (mutants 29 of 30 and 20 of 20) |
| `sib_top` | top, A | SIGNOFF PASS, 30 checks incl. `levels` | SIGNOFF PASS, 30 checks (mutants 29 of 30 and 18 of 20) |
| `sib_top_eco` | top, B | SIGNOFF PASS, 31 checks incl. `frozen`, `levels` | SIGNOFF PASS, 31 checks (mutants 29 of 30 and 18 of 20) |
| `sib_part_c` | partition, C | none: not laid out | none: not run |
| `sib_top_c` | top, C | none: not laid out | none: not run |

**Stepping C exists as RTL and its tests only.** It adds NODATA, a 16-bit register at 0x038 whose value is
sent for a pixel with no hits (interface document, Registers), and spare cells at both levels. The C RTL in
`rtl_c/` passes the system testbench in CI (12 of 12 runs, `test=nodata` among them, 892 of 892 lines and 257
of 257 branches, mutants 29 of 30 and 18 of 20; CI dry run at 7de922c). Stepping C has not been laid out, signed off or released: its
C stage (`ceco`), sign-offs, own checks and flat timing are in `make signoff`, after every A and B step, and
none of them has run; its only layout trial was the top's ECO on a placed stand-in of the B top, unrouted.
`signoff/pending` lists both C configurations. `make release` and `make handoff` judge and write A and B
alone; `make release-c` and `make handoff-c` are C's and need its layout.

`make release` runs the four release runs (`runs/r34_release.rst`). At a release only a level's own bench
counts for mutants: the partition's is now `tb/sib_part_tb.sv`, whose `test=workload` run replays partition
0's inputs from the system workload (`tests/cases/part0_workload.hex`, written by `make part0-workload`), and
which alone catches 29 of 30 mutants and 20 of 20 in control logic with 100% of lines and branches. The
system testbench stays the partition's extra bench and the top's main bench. The own checks and flat
timing of both steppings passed in r33 (`runs/r33/own_checks.txt`).

`make handoff` writes the hand-off views of both levels of the A and B steppings to `build/handoff/a` and
`b` (`runs/r34/handoff.txt` lists release 1.0's; none is committed), with stand-alone SDC files written by
`scripts/handoff_sdc.sh` from timing sessions of the hand-off's own views. Release 1.0 had one SDC file a level
and mode, written with slow and fast loaded together; read back into fresh sessions, they gave the sign-off's
worst setup and hold at SS and FF within 0.5 ps at the top and on every register-to-register path, and five
partition figures on port paths 1.4 to 2.6 ps off. `make handoff` now writes one file a level, mode and
corner, each with its own corner loaded; these have not yet been written from the release databases or read
back (see What is open). `doc/integration.rst` gives what the chip team needs.

Both levels are routed on the outline of the freeze (partition 94.176 x 211.680 um, top 482.112 x 235.680
um, 2.05 to 1).

- Partition A (r25): setup +2.2 ps at SS, hold +8.5 ps at FF, clock tree inputs at most 63.0 ps at SS on the
  extraction, IR drop 0.35% VDD and 0.31% VSS, 45.96 mW on the workload replay (45.94 mW on the system
  workload, r33).
- Partition B (r28: 54 data-net repeaters and 91 threshold-voltage swaps on a copy of the routed database,
  tree, ports and pins frozen): setup +1.8 ps at SS, hold +4.2 ps at FF with 10 ps of hold uncertainty, worst
  data transition 108.0 ps against 110. Its worst setup at FF is +245.0 ps at the `ready` output
  (+251.1 ps into registers).
- Top A (r31: r27's routed database through the present ECO): setup +7.0 ps at SS, hold +3.8 ps at FF, IR
  drop 1.75% VDD and 1.93% VSS, 238.1 mW; flat timing with its four partitions meets every mode and corner
  with no endpoint left untimed. The r27 ECO had missed by 79.6 ps on a long read data wire, which the ECO now
  buffers from the extraction (`runs/r31_top_long_wires.rst`).
- Top B (r32, on a copy of r27's routed database with the r28 partition's views, two ECO rounds): setup
  +5.4 ps at SS, hold +3.0 ps at FF with 10 ps, worst data transition 107.8 ps against 110, no cell moved;
  flat timing meets every mode and corner.

Every open item is in `signoff/pending` and below.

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
| Core clock, sib_part | 0.952 ns, no negative slack | +2.2 ps at SS, +196.2 ps at TT, +249.8 ps at FF (sign-off after the ECO, SIGNOFF PASS); B stepping +1.8 / +196.5 / +251.1 ps (SIGNOFF PASS) | r25, 998ba46; r28, d16cda7; both again in r33 | met in both steppings |
| Core clock, sib_top | 0.952 ns, no negative slack | +7.0 ps at SS, +140.6 ps at TT, +200.0 ps at FF on the r25 partition (sign-off after the ECO, SIGNOFF PASS); B stepping +5.4 / +138.0 / +198.1 ps (SIGNOFF PASS) | r31, 4382c65; r32, 40f715b; both again in r33 | met in both steppings |
| Hold at SS and FF | no negative slack, 5 ps uncertainty (10 ps in the B stepping) | sib_part +8.5 ps at FF, +21.1 ps at TT, +30.0 ps at SS (sign-off, r25; shift +20.6 ps at TT); B stepping +4.2 / +16.1 / +25.0 ps with 10 ps (r28); sib_top +3.8 ps at FF, +21.5 ps at TT, +35.8 ps at SS in both modes (sign-off, r31); B stepping +3.0 / +16.4 / +30.9 ps at FF / TT / SS with 10 ps (r32) | r25; r28; r31; r32 | met in both steppings |
| Shift mode | 10 ns | sib_top setup +274.1 ps at SS (reset recovery), hold +3.8 ps at FF (sign-off, r31); sib_part setup +1,505 ps at SS, hold +8.5 ps at FF (sign-off, r25) | r31; r25 | met |
| Flat timing | no negative slack, every endpoint timed | r31 top with r25 partitions, the top's sign-off constraints: func setup +2.3 / +140.6 / +200.0 ps and hold +30.0 / +21.1 / +3.8 ps at SS / TT / FF; shift setup +274.1 / +444.6 / +540.4 ps and hold +30.0 / +21.1 / +3.8 ps, no untimed endpoint; B stepping (r32 B with r28 partitions) func setup +1.8 / +138.0 / +198.1 ps, hold +25.0 / +16.1 / +3.0 ps with 10 ps (before 998ba46 the kit's clock gates left 47,736 shift endpoints untimed at SS) | r31; r32, own check | met |
| Flow against sign-off | within about 10 ps | equal to 0.1 ps on the r12 layout once the extraction is read into both scenes; the ECO's routed figures against sign-off's on the top: setup +7.0 against +7.0 ps at SS and hold +3.8 against +3.8 ps at FF (r31), +5.4 against +5.4 ps and +3.0 against +3.0 ps (r32 B) | r14; r31; r32 | met |
| Macro hold at FF, partition | hold met with no buffer (R13) | 26.8 ps with no buffer at the tree, per-column branch (placement wires) | tree at 12957b8 | met at the tree |
| Max data transition | 150 ps (about 100 ps in the base; 110 ps in the B stepping) | both levels within 150 ps at sign-off (partition worst 123.7 ps, r25; top 148.9 ps at FF on a load of the ECO's long-wire buffers, well above the base's 100 ps, r31); partition B stepping 108.0 ps against 110 at sign-off (r28); top B stepping 107.8 ps against 110 at sign-off (r32) | r25; r31; r28; r32 | met in both steppings |
| Clock-pin transition | 60 ps at typical (sign-off, ASAP7) | sib_part 50.6 ps at TT (sign-off clocks check, r25); sib_top 32.0 ps at TT (r31); own clock-path check at every corner and mode 63.0 ps (sib_part, r25) and 79.2 ps (sib_top, r31) against 150, so both levels' trees are under the B stepping's 110 ps | r25; r31 | met |
| SLVT share | at most 28% of cells | sib_part 4.39% (2,603 of 59,309, r25; 4.38% after the B ECO); sib_top 1.37% (569 of 41,661, r31); all levels 3.94% (r31 with r25) | r25; r28; r31, own check | met |
| Hold buffers | under 10% of cell area | sib_part 5.24% (5,703, r25; 5.23% after the B ECO); sib_top 5.70% (4,670, r31) | r25; r28; r31, own check | met |
| Scan shift | every chain | the partition's 4 chains (r25, and after the B ECO) and the top's 20, through the partitions' netlists (r31), shift through on the final netlists | r25; r28; r31, own check | met |
| Partition utilization | 54% | 52.0% on the scan netlist, 64.2% on the final layout | r25, own check | met |
| Outline | about twice as wide as tall; at most 20,300 and 115,000 um2 | 94.176 x 211.680 um (19,935 um2); top 482.112 x 235.680 um (113,624 um2, 2.05 to 1) | r15, r16 | met by the floorplan |
| Top channels | at most 12 um | 11.664 um | r16 | met |
| Routing layers | partition M1-M6, top M1-M7 | both levels routed with no router violation; top M2 25.8% and M3 18.6% at global route | r17, r18, r19 | met |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.35% VDD / 0.31% VSS at sign-off (r25); top 1.75% VDD / 1.93% VSS at sign-off (r31) | r25; r31 | met |
| Readout latency | at most 14 cycles | 12 | bench workload, RTL | met on RTL |
| Readout gaps | 0 | 0 | bench workload, RTL | met on RTL |
| Trajectory dwells | 160,000 | 160,000 | bench workload, RTL | met on RTL |
| Dropped dwells | 0 | 0 | bench workload, RTL | met on RTL |
| Dwells a cycle | 4.0 | 4.0000 | bench workload, RTL | met on RTL |
| Coverage | 90% of lines and branches | 100% and 100% at both levels; the partition bench alone 342 of 342 lines and 75 of 75 branches | CI, 9c13585; r34 | met |
| Mutants, sib_top | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 (release runs of both steppings) | 266819f; r34 | met at the release |
| Mutants, sib_part | 26 of 30, 14 of 20 control | 29 of 30 and 20 of 20 by the partition bench alone, the level's own bench that a release counts; 29 of 30 and 20 of 20 with both benches; 25 of 30 by the system bench alone | r34, 71004bf; r25 | met at the release |
| Cells, sib_part | about 23,000 (estimate) | 59,309 on the final layout | r25 | over twice the estimate |
| Cells, sib_top | about 16,000 (estimate) | 41,661 on the r31 layout | r31, own check | over twice the estimate |

The cell estimates were low: every queue entry takes up to four hits a cycle, and the normalizer's
product is exact. `QUEUE_DEPTH` is 5, the reference model's smallest depth with no drop on the
workload, which is also the allowed depth nearest the planned partition size. The plan derives the
sizes.

## Layout

```
rtl/        SystemVerilog: part/ (sib_part), top/ (sib_top), common/ (wrappers of macros, gates, synchronizers)
rtl_c/      the C stepping's three top-level files, which replace those of rtl/top (designs/sib_top_c.json)
models/     behavioural models of the three SRAM macros, with the ports of their LEF
tb/         self-checking top-level testbench (eleven runs, twelve with SIB_STEPPING_C), the partition bench (ten
            runs), the four-state reset bench
model/      Python reference model and workload generator; murphi/ holds the protocol models
tests/      cases/ holds the inputs the project writes; replay/ the generator of the partition's workload replay
flow/       constraints by mode (sdc/), ORFS synthesis settings and our Tcl stages per level (ceco*: the C stage)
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
| `make stepping-c` | the C stepping's stage (`ceco`: NODATA at the top, spares at both levels) on a copy of each level's B database, then the B stepping's repair rounds, fill and views; has not run |
| `make handoff` | the A and B steppings, then GDS, LEF, Liberty and SPEF per corner, netlist and a stand-alone SDC a level, mode and corner in `build/handoff/a` and `b`; needs no C stage |
| `make handoff-c` | the same for the C stepping in `build/handoff/c`, after `make stepping-c`; has not run |
| `make handoff-check`, `make handoff-check-c` | the hand-off SDC files of A and B, or of C, read back at SS and FF against the sign-off's worst setup and hold (after `make signoff`) |
| `make signoff` | every level and stepping to GDS, `signoff run` on each, the own checks and flat timing; hours, outside CI. Every A and B step ends before the first C step, and a line `signoff: A and B steppings: ...` counts them. After the partition's layout the steps run in lanes side by side within the machine's memory: the top's layout beside the partition's B ECO and then its A and B sign-offs; the top's B ECO and B sign-off beside its A sign-off; the A and B own checks and flat timing; then the partition's C stage, its C sign-off beside the top's C stage, the top's C sign-off, and the C own checks and flat timing |
| `make release` | `signoff run --release` on the four A and B configurations, two at a time, on the databases that `make signoff` built |
| `make release-c` | the same on the two C configurations; has not run |
| `scripts/picture_marked.sh` | a final layout's picture with an ECO's new cells and the spare cells marked |
| `make part0-workload` | the partition bench's workload replay, from the system bench's workload run on the RTL |
| `make model` | the Murphi models of the register bridge and of a bank pipeline |
| `make check-model`, `make cases` | the reference model's self-check, and the test cases it writes |
| `make reset-x`, `make floorplan-check` | the four-state reset check and the floorplan check |

Results live under `build/`, which may be a link to a cache folder. CI starts from an empty one.

## What is open

The items listed in `signoff/pending`, and these, in order:

- Stepping C has not been laid out, signed off or released (rows `sib_part_c_not_run` and `sib_top_c_not_run`
  in `signoff/pending`). Its C stage at both levels, its two sign-offs, twelve own checks and six flat-timing
  steps are in `make signoff` and have never run; the top's ECO was tried only on a placed stand-in of the B
  top (no routing, no sign-off). The C sign-offs need the A and B databases rebuilt first (below). No
  `signoff run --release` has run since the two C rows entered `signoff/pending`: their keys are the
  project's own and name no configuration, and the next A and B release run shows whether the release bars
  pass beside them.
- The build machine holds no layout database: the release databases were built on an earlier machine, whose
  build cache is gone. `make signoff` rebuilds them from an empty build folder, each stage kept by its content
  key (no A or B stage key has changed since the release), in about 9 to 10 hours, across working sessions;
  the figures in this file come from the r33 and r34 runs and their committed excerpts.
- `make signoff` from a fresh clone on an empty build folder (r33) ran across sessions, each stage kept by
  its key: the partition's stages alone take about 4.4 hours (global route 98 minutes, detailed route 115),
  more than a session keeps a run alive. The last start (e0df214) read every layout stage up to date and ran
  the rest in 4.2 hours; from the stage times, a start on an empty folder in one go would take about 9 to 10
  hours, longer than one working session, so it runs as several starts kept by the stage keys.
- The top's data transition after the ECO reaches 148.9 ps at FF in the A stepping against the 150 ps limit
  (1.1 ps of margin, where the base aimed at about 100 ps), on the loads of the
  long-wire buffers, against a base that the flow repairs to about 100 ps: the ECO's rounds repair only what
  is over the limit. Counted in a flow session on each final database and its extraction (slow and fast
  scenes), the r31 top has 15 data pins over 130 ps, 127 over 110 and 424 over 100; the r25 partition none
  over 130, 14 over 120, 183 over 110 and 2,507 over 100. The repair before routing aims at 100 ps on
  placement and global-route estimates, and the routed wires take a share of the pins over it.
- The ECO's detailed route on a routed block read back from its database: the router marked the clock root
  nets' double spacing to rails across the whole top and could not clear it; with that rule taken off them
  for the ECO's route, the top's 19 new nets routed to 0 markers in 4 passes, and the partition's 81 (B
  stepping) in 5, from 1,417 markers after the first. The ECO runs a bounded number of passes, and sign-off's
  `drc` and `lvs` judge the result.
- The partition's global-route stage takes 91 to 98 minutes with hold repaired to 20 ps (r20, r33), and its
  detailed route 112 to 115 minutes on 12 threads.
- The hand-off SDC read-back of release 1.0 (`make handoff-check`, `runs/r34/handoff.txt`, one file a level
  and mode) failed its 1 ps bound on five of 32 partition figures, all on port paths: A stepping hold at FF +9.9 against +8.5 ps (func and shift), shift
  setup at SS +1,507.2 against +1,504.7 ps; B stepping setup at FF +246.4 against +245.0 ps and shift setup
  at FF +2,770.0 against +2,771.5 ps. The top's 16 figures are within 0.5 ps, and every
  register-to-register figure is equal. Cause: the port budgets count from the register nearest the mean
  clock arrival, which sign-off picks anew in each corner's session, while one file names one register; the
  one written is the register nearest the mean at SS and FF together (0.64 ps early at SS, 0.63 ps late at
  FF, the best of the partition's 5,323 register clock pins), and the clock path it shares with each endpoint moves the
  reconvergence credit too. With the sign-off's own FF register in the file, the FF figures were equal
  (+249.8 and +8.5 ps). Four of the five read more slack than sign-off (by 1.4 to 2.6 ps) and one less (by
  1.5 ps), against port budgets of 523.6 ps and 5.5 ns. `make handoff` now writes one file a corner, each
  from a session with that corner alone loaded, as sign-off times it; these files have not yet been written
  from the release databases or read back, so the item stays open.
- Two weaknesses of the system bench, found by measuring the specification's register-port claims in a
  scratch copy of it (nothing committed; the interface document's words rest on those measurements): its
  `reset_cfg` run bounds the acknowledge of a request held through `rst_cfg_n` at 24 `clk_cfg` cycles after
  the pin, looser than the interface's 20, so a design at 21 to 24 would pass (the released RTL took 6 or 7
  in 2,500 scratch trials at 2.5 to 16 ns); and its reset sweeps step in nanoseconds, so with `clk_cfg`
  slower than 250 MHz (allowed, with 8-cycle resets) they reach only the first two or three `clk_cfg` cycles
  of a transfer at 12 and 16 ns. All eleven runs passed at 5, 8, 12 and 16 ns in that copy, and 268 cycles
  from `rst_core_n` to `ctl_ready` held in every core reset.
- The system bench's twelve runs on the C RTL took 43.3 s together in the CI dry run at 7de922c, where the
  three function checks and the partition's placement ran side by side; sign-off notes that over 40 s
  slows gate simulation and mutants (a note, not a failure). Run alone on the same commit they took 36.7 s
  (38.8 s at 0213380, before `test=saturate` sent 300 more dwells to two more pixels); the released RTL's
  eleven runs took 36.1 s in that CI run.
- In the same CI dry run the partition's mutants were 28 of 30 with both benches: mutant 16 (bit 7 of a
  slot adder's base in `sib_bank_queue`, stuck at 0), which both benches pass, stayed a survivor because
  sign-off's set-aside analysis did not finish on the loaded machine. Run alone at 0213380 and at 7de922c,
  sign-off set it aside and redrew (29 of 30, the one survivor bit 4 of the partial drop count). The bar
  is 26.
- Cells against the plan's estimates: the partition has 59,309 placed cells (estimate about 23,000; 40,906
  logic cells at synthesis against the specification's ceiling of 46,000) and the top 41,661 (estimate about
  16,000). Every queue entry takes up to four hits a cycle and the normalizer's product is exact;
  `QUEUE_DEPTH` is at 5, the smallest with no drop on the workload.
