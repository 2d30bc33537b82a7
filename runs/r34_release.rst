r34: release 1.0, release bars and hand-off
============================================

The release takes the databases that ``make signoff`` built in r33 (a fresh
clone on an empty build folder, at e0df214 and 51b8466), each equal byte for
byte to the one signed off before: the A stepping is the r25 partition under
the r31 top, the B stepping the r28 partition under the r32 top. No change in
this run touches a stage's key (``flow/``, ``rtl/``), and ``make handoff``
read every layout stage of both steppings up to date.

The partition's release bench
-----------------------------

At a release only a level's own bench counts for the mutants check. The
partition's main bench had been the system testbench with the partition at
``dut.u_part0``, which catches 25 of the partition's 30 mutants (26
required); the plan's Verification section gives the five it misses and why
the top's ports cannot reach them. The partition bench ``tb/sib_part_tb.sv``
is now the main bench of ``designs/sib_part.json``, with a new run first in
its list, ``test=workload``: it replays partition 0's inputs from the system
testbench's workload run, 54,152 cycles from the first cycle with ready high
(39,774 slots to partition 0 with 39,775 dwells, 10,240 read requests to it,
counted by the bench), checks every output against the bench's reference of
the four banks cycle by cycle, then drains the queues, reads every word and
checks the balance, and requires no dropped or saturated dwell. The inputs
are in ``tests/cases/part0_workload.hex``, written by
``tests/replay/gen_part0_workload.sh`` (``make part0-workload``), which builds
a capture harness around the system testbench and the RTL with Verilator and
packs the capture; the packer fails on a capture that holds a reset, a cycle
with ready low, or a line it cannot read. The system testbench stays the
partition's ``[[extra_bench]]`` and the top's main bench. Both new checks
were seen to fail on a bad input: the packer on a capture with a reset line
appended ("cycle 101 has reset 1 and ready 0"), and the bench's workload run
on a copy of the file whose cycle count was cut to 100 ("BENCH FAIL: ... gives
100 cycles, expected 50000 to 65536").

The partition bench alone, with the partition's configuration less its extra
bench (``--only coverage,mutants``, the same draw as sign-off's): 100% of 342
lines and of 75 branches; mutants 29 of 30 over all modules and 20 of 20 in
control logic. The one survivor is bit 4 of the first three slots' partial
drop count, at most 12, which survives both benches (plan, Verification). The
ten runs take about 1.5 s together in Verilator (the workload run 0.83 s).

Power on the new workload: 45.962 mW against the 45.940 mW recorded from the
system bench (``power``, ``record`` within bounds). The partition and its B
stepping were then run with ``--record`` (a release compares the record and
cannot write it): ``sib_part`` ended SIGNOFF PASS with 28 checks, and
``runs/signoff.csv`` now holds 45.9624 mW and no longer the system bench's
``bench_*`` figures, which the partition bench does not print.

Release bars
------------

``signoff run --release`` on each configuration (``make release`` runs the
four, two at a time), lock compared. Check lines in ``runs/r34/*_release.txt``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - mutants by the level's own bench
   * - ``sib_part``
     - SIGNOFF PASS: 29 passed; N/A frozen, antenna, rebuilt, levels, faults
     - 29 of 30, 20 of 20 control; lines and branches 100%
   * - ``sib_part_eco``
     - SIGNOFF PASS: 30 passed, ``frozen`` among them; N/A antenna, rebuilt, levels, faults
     - 29 of 30, 20 of 20 control; lines and branches 100%
   * - ``sib_top``
     - SIGNOFF PASS: 30 passed, ``levels`` among them; N/A frozen, antenna, rebuilt, faults
     - 29 of 30, 18 of 20 control; lines and branches 100%
   * - ``sib_top_eco``
     - SIGNOFF PASS: 31 passed, ``frozen`` and ``levels`` among them; N/A antenna, rebuilt, faults
     - 29 of 30, 18 of 20 control; lines and branches 100%

In the partition's release runs the partition bench alone met every bar of
the function group: its ten runs passed on the synthesized and on the final
netlist from three random starts and from all ones (``gatesim``, 20 items),
``coverage`` 100% of lines and branches, ``mutants`` 29 of 30 and 20 of 20,
and ``power`` 45.96 mW on ``test=workload`` with 100% of 213,693 pins
annotated.

The top's two release runs started from 51b8466's configuration for the top,
which the release commit does not change (``design.json``, ``signoff/sib_top*``
and every file they read are the same).

Hand-off
--------

``make handoff THREADS=3`` at 65766df copied the views of both levels and
steppings to ``build/handoff/a`` and ``b`` and wrote the stand-alone SDC
files (``runs/r34/handoff.txt`` lists every file with its size; none is
committed). Each SDC was written by ``scripts/handoff_sdc.sh`` with
``write_sdc`` from an sta session of the hand-off's own netlist, extraction
and Liberty with the slow and fast corners loaded, after sourcing
``flow/sdc/LEVEL.sdc`` with ``SIGNOFF_MODE`` and ``SIB_STEPPING`` set. The
port budgets then count from one named register clock pin.

``make handoff-check`` read each file back into a fresh sta session with one
corner, the hand-off netlist, SPEF and Liberty of its stepping, and the three
session settings sign-off uses (on-chip variation, recovery and removal
checks, clock gating checks), and compared the worst setup and hold with the
figures of the r33 sign-off reports. The top is within 0.5 ps in every mode,
corner and stepping, and every register-to-register figure is equal. Five of
the partition's 32 figures, all on port paths, are over the 1 ps bound, so the
check fails:

========  =====  ======  =====  ===========  ===========  =======
stepping  mode   corner  check  sign-off ps  hand-off ps  diff ps
========  =====  ======  =====  ===========  ===========  =======
A         func   FF      hold   8.5          9.9          +1.39
A         shift  SS      setup  1,504.7      1,507.2      +2.55
A         shift  FF      hold   8.5          9.9          +1.39
B         func   FF      setup  245.0        246.4        +1.45
B         shift  FF      setup  2,771.5      2,770.0      -1.45
========  =====  ======  =====  ===========  ===========  =======

Cause, from three sessions: sign-off picks the register nearest the mean
clock arrival anew in each corner's session, while one file names one
register. The file names the register nearest the mean at SS and FF
together, 0.64 ps early at SS and 0.63 ps late at FF, the best of the
partition's 5,323 register clock pins, and the clock path that it shares
with each endpoint changes the reconvergence credit as well. With the
sign-off's own FF register named instead (A stepping, func), the read-back
equalled sign-off's at FF (+249.8 ps setup, +8.5 ps hold) and at SS, where
both worst paths run between registers; with its SS register named, the FF
figures were 3.5 and 3.0 ps off. A file per corner would match; the release
keeps one file a level, mode and stepping, as the chip team's multi-corner
timing reads it. The
item is open in the README.
