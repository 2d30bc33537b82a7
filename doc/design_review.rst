Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults they could show. The R rows come from that review and the
S rows from a second review of the revised plan. The M rows are faults that
the Murphi model of the bridge found before its RTL was final, and the T row a
fault that the testbench found in the RTL. The A rows come from a review of
the outline change at the freeze by one reviewer who had no part in it, who
read the requirements and the amended plan with the first routed layout's
figures, and found no failing case for the scripted top clock tree, whose
skew at FF and hold across the partition boundary are read from its first
run. The G row comes from a review of a change to the partition's power grid
by one reviewer who had no part in it, who read the grid script, the plan and
the placed database before the change's first routed run. The C rows come
from a review of stepping C by one reviewer who had no part in the change,
who read the requirements, the plan's Stepping C section, the interface and
plan documents and the RTL of the normalizer, register block and bridge. Each finding was
fixed in the plan or the RTL, or is stated in the
specification, and the last column names the
test or run that covers it. Test names are testbench runs (``test=...``),
Murphi models (``bridge``, ``bank``), simulations and sign-off or layout
checks. Every test and run named in the R, S, M, T, A and G rows has run;
the C rows say which of theirs have run. The sign-off runs of both
levels in both steppings (r25, r28, r31 and r32, each repeated by
``make signoff`` from a fresh clone in r33 with equal databases, and by the
release runs in r34) ended with SIGNOFF PASS: their ``ir`` check covers R12,
their hold check at FF after routing covers R13, and the top's ``crossings``
check, with its entries for the bridge and the reset crossings, covers S2.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At minimum dwell a slow beamlet stays on one word for 5 to 40 cycles,
       one hit a cycle. With same-word hits retired one a cycle, a second
       beamlet on the same bank filled a depth-8 queue in 8 cycles.
     - serious
     - A queue entry is a word with four pixel increments, and a hit on a
       waiting word is added into its entry. A bank's load is its number of
       distinct words.
     - reference model high-water report, ``test=workload`` with no drop,
       ``test=map`` with two slow beamlets on one bank
   * - R2
     - With bank = y[1:0] xor x[5:4] and partition = x[3:2], four beamlets at
       (x, y + 32i) hit one bank on four words, and three quarters or more of
       their dwells would drop.
     - serious
     - Partition = x[3:2] xor y[6:5] and bank = y[1:0] xor x[6:5] (later
       Gray-coded, see S1).
     - reference model, ``test=map`` with beamlets 32 pixels apart in x, in y
       and on the diagonal
   * - R3
     - With d = 40 and the lanes invalid until cycle 1000, the dwells of
       cycles 1000 to 1039 took positions written while the lanes were
       invalid.
     - serious
     - Each lane's valid bit is delayed beside its position in a 4 x 128
       flop array. A pair needs both valid bits, and a gap discards the open
       dwell.
     - ``test=delay`` with lane gaps at several delays, checked against the
       reference model
   * - R4
     - A sweep spanning the tile puts about 500 dwells on a corner pixel in
       40,000 cycles, so the saturation rule would discard dwells on the
       required workload.
     - moderate
     - Saturation and off-tile discards are counted apart from drops, which
       are only queue overflows. The turning points were first moved off the
       tile, and S4 replaced that by keeping every dwell in the tile.
     - reference model hit histogram, ``test=saturate`` with more than 255
       hits on a pixel of each partition
   * - R5
     - The register port had a one-cycle ``cfg_ack``. Behind registered pins
       the bridge still saw ``cfg_req`` high one cycle later and ran the
       access again, so a delay write happened twice.
     - serious
     - A true four-phase port. ``cfg_ack`` stays high until ``cfg_req`` is
       seen low.
     - ``test=regs`` with back-to-back accesses and a write whose repeat
       would show
   * - R6
     - With a toggle bridge, a core reset alone after an odd number of
       transfers left the toggles unequal. The cfg side raised an unrequested
       ``cfg_ack`` and the core later repeated the last access.
     - serious
     - Request and acknowledge are levels that return to zero. Each reset
       clears both sides, and ``cfg_ack`` cannot rise while the core is in
       reset (refined by S2 and S3).
     - ``bridge``, ``test=reset_core`` and ``test=reset_cfg`` with a reset
       in each cycle of a transfer
   * - R7
     - Clock gates whose enables were 0 in reset passed no edge, so from a
       random start ``pix_valid`` or a queue entry's valid stayed high after
       reset.
     - serious
     - The gate wrapper ORs the synchronized reset into each enable. The
       minimum reset length covers the synchronizer, the gate latch and the
       deepest gated pipeline.
     - gate-level runs from random starts, the four-state reset simulation,
       ``test=reset_core`` checking ``pix_valid`` low after reset
   * - R8
     - Registering ``scan_en`` and ``test_mode`` like other inputs shifted
       one bit late and put ``test_mode`` in a chain.
     - moderate
     - Clocks, resets, ``scan_en`` and ``test_mode`` are not registered.
     - scan shift simulation through each chain (all 4 partition chains and
       all 20 top chains shift through on the r07 and r08 placed netlists,
       and the partition's on its r09 clock-tree netlist)
   * - R9
     - With origin_x = 1000, pos_x = 999 and pixel_shift = 9, a 16-bit
       difference gave 65535 >> 9 = 127 and put the dwell in column 127.
     - moderate
     - A 17-bit signed difference with an arithmetic shift. Negative results
       are off the tile.
     - ``test=map`` at origin - 1 and origin + (128 << shift) for each shift
   * - R10
     - An 80 x 173 um partition holds 5,618 um2 of macros and about
       2,950 um2 of cells. That is 62% counted with the macros and 36% of the
       free area, never the required 54%.
     - serious
     - Utilization is cell area over the core less macros and halos, and the
       logic strip is sized from the first synthesis.
     - utilization script on the placed partition
   * - R11
     - A 22 um normalizer column less its tables left about 2,000 um2 for
       four multipliers of 330 to 460 um2 and their registers, 73 to 100%
       full before timing repair.
     - moderate
     - A column of about 40 um. The multiplier forms the full product, since
       the specified rounding needs every bit's carry.
     - utilization script and congestion of the top placement in the column
   * - R12
     - Scaled from measured drops, the top at about 2.2 W/mm2 with point
       feeds reads about 3.7%, over its 2% share, while a partition fed over
       its pins drops about 0.2%.
     - moderate
     - 0.5% for a partition and 2.5% for the top, with each bump a pad-sized
       group of feed points.
     - ``signoff run`` ir check at both levels: partition 0.35% VDD and
       0.31% VSS (r25, and after the B stepping's ECO, r28), top 1.75% VDD
       and 1.93% VSS (r31, r32), again in r33 and r34
   * - R13
     - A 50 ps macro clock offset sized at SS is about 27 ps at FF. With the
       B stepping's 10 ps uncertainty that leaves about 1 ps of hold on the
       macro inputs.
     - moderate
     - The early macro branch is sized at the fast corner. The flow
       lengthens it while the hold slack at the macro inputs at FF, with no
       hold buffer, is above 35 ps, and fails below 15 ps (31.4 ps in r10),
       so hold passes there with the B stepping's 10 ps uncertainty.
     - clock-tree stage measurement (r10); hold at FF after routing in the
       sign-off's slack check, macro inputs included: partition +8.5 ps with
       5 ps of uncertainty (r25) and +4.2 ps with the B stepping's 10 ps
       (r28), top +3.8 ps (r31) and +3.0 ps with 10 ps (r32), again in r33
       and r34; hold-buffer area script (5.24% partition, 5.70% top)
   * - S1
     - With partition = x[3:2] xor y[6:5], the last word of row 63 and the
       first of row 64 (and again rows 127 and 0) fall in one bank of one
       partition on consecutive readout cycles, so a single-port macro needs
       two accesses in one cycle. The names table and the readout sequencer
       also left out the xor and would have sent requests to the wrong
       partition.
     - serious
     - The partition map uses the Gray code of y[6:5], so consecutive raster
       words never share a partition. The sequencer uses the same map
       function as the hit path.
     - reference model self-check on consecutive words, ``test=readout``
   * - S2
     - The reset of one domain reached the other as an asynchronously
       asserted reset that drove synchronous resets there, so flops of the
       running domain could go metastable.
     - serious
     - The other domain's reset enters through a plain two-flop
       synchronizer.
     - ``bridge``, ``test=reset_cfg``, ``test=reset_core``; the crossings
       check of sign-off at the top, with the synchronizer, qualified and
       reset entries listed, passing in both steppings (r31, r32, r33, r34)
   * - S3
     - After a core reset the cfg side could not tell an access that the core
       had completed from one still waiting, so it could lose or repeat it.
     - serious
     - ``cfg_ack`` once high is cleared only by ``cfg_req`` low or
       ``rst_cfg_n``. An unacknowledged request is reissued after the core
       reset, and the core ignores a request level until it has seen it low.
     - ``bridge``, ``test=reset_core``
   * - S4
     - The queue-depth run had no readout and discarded its dwells off the
       tile, so it loaded the banks less than the requirement does.
     - moderate
     - The workload keeps every dwell in the tile and runs readouts during
       the trajectory at varied start times. ``QUEUE_DEPTH`` is set from the
       worst of those runs.
     - reference model, ``test=workload``
   * - M1
     - A reset released before the other clock has seen it at two edges.
       With ``rst_core_n`` short, a request raised as the reset ended was
       performed twice. With ``rst_cfg_n`` short, the core side still held
       the request from before the reset while the cfg side loaded the
       fields of the next one.
     - serious
     - The minimum reset length is stated as a sequence: the reset's own
       synchronizer stage and crossing register, the other domain's
       synchronizer, then two edges of the other clock with the reset
       visible. That is about 22 ns for ``rst_core_n`` and 12.8 ns for
       ``rst_cfg_n``, and 32 ns covers both.
     - ``bridge``, ``test=reset_cfg`` and ``test=reset_core`` with 32 ns
       resets
   * - M2
     - After a cfg reset the core side waited to see the request level low.
       A request raised in the first cycle after the reset could be high
       again before the core side saw the reset end, and the port
       deadlocked.
     - serious
     - After a cfg reset the core side is ready at once, since that reset
       clears the request level at its source. The RTL was changed to match.
     - ``bridge``, ``test=reset_cfg`` with an access in the first cycle after
       the reset
   * - M3
     - Without the rule of S3, a request level still in the core side's
       synchronizer after a core reset was taken as a new request, and an
       access already acknowledged ran a second time.
     - serious
     - After its own reset the core side ignores the request level until it
       has seen it low once (the rule of S3, confirmed by the model).
     - ``bridge``, ``test=reset_core``
   * - M4
     - An access performed just before ``rst_core_n`` fell has its
       acknowledge in the synchronizer, so ``cfg_ack`` can still rise up to
       3 ``clk_cfg`` edges after the reset started, for a write that the
       reset then undoes.
     - moderate
     - None in the design, since the acknowledge is already on its way. The
       specification states it under the core reset.
     - ``bridge``, ``test=reset_core``
   * - M5
     - A reset on the cfg side's request field registers let a request
       outstanding at ``rst_cfg_n`` run with cleared fields, and a reset on
       the core side's read-data register returned cleared data for a read
       acknowledged as ``rst_core_n`` fell.
     - serious
     - Neither register has a reset. ``cfg_rdata`` is forced to 0 while
       ``cfg_ack`` is low, so the unreset data never shows at the port.
     - ``bridge``
   * - T1
     - A dwell whose first sample was captured at the edge at which
       ``ctl_ready`` rises was discarded as not ready, where the
       specification accumulates it.
     - moderate
     - The RTL's ready qualifier of the lane pairs was one cycle late, and
       was corrected.
     - ``test=reset_core``
   * - A1
     - With the core 2.16 um inside every die edge, a 93.5 um partition has
       11,241 um2 free of macros and keep-outs, 56.9% at the freeze's cell
       area. Taking 93.5 um as the core width instead puts the partition at
       20,706 um2 and the top at 117,059 um2, over both area goals.
     - serious
     - Margins of 2.16 um north and south and 0.864 um east and west, a die
       94.176 um wide, 19,935 um2 a partition, and a top of 482.112 x
       235.680 um. Utilization is measured on the scan netlist as it enters
       placement, taps included.
     - floorplan check on the placed partition (r15), ``die_area_um2`` and
       ``die_aspect_ratio`` goals at sign-off
   * - A2
     - With both macros of a column pushed to one end of the taller
       partition, a bank at the other end has only its half of the strip,
       about 2,170 um2 for 1,540 um2 of logic, 71% locally.
     - moderate
     - Each macro column is centred with 17.28 um of rows at each end, the
       input registers in the north band and the output registers in the
       south band.
     - floorplan check (centred columns), the placed partition's congestion
       map and per-bank worst setup paths at global route (r15)
   * - G1
     - The partition grid's west edge VSS strap started exactly on the macro
       keep-out (x 19.744 um), and pdngen left out its M2 to M5 vias on every
       rail that shares an M4 track with a macro pin, 160 of 385 kept. The
       memory clock leaf buffer's VSS rail had none, and it dropped 0.51% on
       VSS against 0.39% on VDD (r19). A proposed second strap pair 2.7 um
       inside each edge only shortened the path to the next via, and its
       east offset followed the west-based pitch, so a die one 0.432 um step
       narrower put the east VDD strap in the keep-out.
     - moderate
     - The M5 pitch is offset 0.12 um further in, so that every strip strap
       keeps its 385 (VSS) or 384 (VDD) via stacks, and the grid stage fails
       when the strap nearest either strip edge stands less than 0.12 um or
       more than 1.2 um inside it. The extra pairs were dropped.
     - via count per strap on the regenerated grid; sign-off's ``ir`` check
       on the next routed partition (r20)
   * - C1
     - The register block sends only the 8-bit word address to the
       normalizer, and all 256 values are reciprocal entries. A write of
       0xFFFF to the new register at 0x038 arrives as table address 14, sets
       R[14] in all four tables, and a 14-hit pixel with sum 14,000 then
       reads 0.
     - serious
     - The request gains a select bit, ``table_nodata``, registered at every
       stage and buffered like the other bits, and the tables' write enable
       is blocked inside the normalizer's request register, so no gate stands
       in front of the macro pins.
     - ``test=nodata`` on the C RTL in CI (NODATA written and read back, then
       R[14] read back, and a readout with pixels of every count): has run
       and passes. Gate simulation of the C final netlist at the C sign-off:
       has not run (no C layout)
   * - C2
     - Copying the whole fan-in cone of ``pix_data`` (the last multiplier
       stage of four lanes, several hundred cells that the B stepping sized,
       swapped and buffered, with sources up to 152 um away) puts unsized
       synthesis cells on a top that closes at +5.4 ps setup, +3.0 ps hold
       and 107.8 ps transition.
     - serious
     - The C RTL makes the change one term at each ``pix_data`` input. Only
       those terms, the register and the select path are copied, and the B
       stepping's repair rounds then run on the extraction.
     - the C sign-off's slack and transition, and the ECO's cells added,
       resized and moved: have not run (no C layout)
   * - C3
     - The ECO runs no scan swap, so the 16 register flops would be plain
       flops outside every chain, and spare flops on no chain fail the check
       that every flop is a scan flop on exactly one chain.
     - serious
     - The new flops are scan flops stitched into the nearest top chain.
       Spare flops are scan flops with every input tied and the prefix
       ``spare_``, which the scan check accepts with that reason.
     - the scan shift through every chain of the C top, and the floorplan
       check on both C databases: have not run (no C layout)
   * - C4
     - Both level SDC files stop on an unknown stepping and set 110 ps only
       for B, and ``flow/run.sh`` hashes all of ``rtl/`` into synthesis and
       the level SDC and every non-stage file of ``flow/scripts`` into every
       later stage. Adding C to either would rebuild A and B from synthesis.
     - serious
     - C runs with ``SIB_STEPPING=B``, is told apart by its build folder and
       configuration, and its RTL (``rtl_c/``) and scripts (the ``ceco``
       stage's files) lie where no A or B key reads them.
     - the stage keys of every A and B stage of both levels, computed with
       ``flow/run.sh``'s key function on the release commit and after the
       change, are equal (64 of 64); a ``make signoff`` that reads every A
       and B stage up to date has not yet run end to end
   * - C5
     - The leaf nets nearest the pixel registers carry the normalizer's
       clock, which is enabled only during a readout or reset, while a
       register write is only taken outside a readout. Writing 0xFFFF while
       idle would leave unvisited pixels at 0.
     - moderate
     - The new flops take the ungated ``clk_core`` leaf that clocks the
       normalizer's request registers.
     - ``test=nodata`` on the C RTL in CI: has run and passes. On the C
       final netlist in gate simulation: has not run (no C layout)
