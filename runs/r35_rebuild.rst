r35: rebuild on a new build machine, A and B steps ahead of C
==============================================================

The build machine was replaced and its build cache was empty, so no layout
database of release 1.0 was at hand. ``make signoff THREADS=6`` (partition
stages on 12 threads, pinned) was started from a fresh clone beside the
specification's lock, on an empty cache folder:

* from 49062bb at 21:41 UTC: partition synthesis through the placed views
  (``abstract``), then the clock tree began;
* stopped at 22:04, two minutes into the clock tree, and started again from a
  fresh clone of e73c84d (``make signoff`` runs every A and B step before the
  first C step). That start read the nine built stages up to date
  (``runs/r35/layout_sib_part.txt``): e73c84d changed no key of them.

Wall time by stage (from the stamp dates; the cores were shared with the
bench runs below and a CI run, so these are not r33's figures on an idle
machine):

==================  ===========  =============
stage               this run     r33
==================  ===========  =============
synth               about 7 min  167 s
scan to pdn         42 s         32 s
global_place        575 s        503 s
detail_place        158 s        151 s
check               104 s        52 s
abstract (3 views)  105 s        38 s
cts                 2,801 s      1,665 s
==================  ===========  =============

The partition's global route began at 22:52:55 and took 9,305 s (r33: 5,879
s), ending at -0.9 ps setup (TNS -1.5 ps) and +18.8 ps hold on global-route
parasitics (``runs/r35/state_at_stop.txt``); no figure of r33's global route
was kept to compare it with. Detailed routing began at 01:28 and was still
running at the record; the end of the session stops it. Nothing of this run
has been signed off or compared with r33's databases.

Stage keys
----------

``scripts/stage_keys.sh OLD NEW`` computes the A and B stage keys of both
levels (16 stages each, 64 in all; the C stage left out) with each commit's
own key function from ``flow/run.sh``, with fixed stand-ins for the
partition's views, and exits 1 if any differs:

* 4137413 (release 1.0) against e73c84d: 64 of 64 equal, exit 0;
* 4382c65 against 40f715b, across a change of ``flow/scripts/eco.tcl``:
  12 keys differ (``eco``, ``final`` and ``views`` of both levels in both
  steppings), exit 1;
* its nine A partition keys at e73c84d equal the stamps that this run's
  build wrote (synth to abstract).

Order of make signoff
---------------------

``scripts/signoff.sh`` was run on a stand-in of every tool (``flow/run.sh``,
``signoff``, ``openroad``, ``sta`` and the check scripts replaced in a scratch
copy), with the partition's C stage and the top's C sign-off made to fail: the
A and B count line read ``47 passed, 0 failed`` (r33's count), the C steps
followed it, and the closing line read ``69 passed, 2 failed`` with exit 1.
``scripts/release.sh`` on a stand-in ``signoff`` exited 1 with one failing
configuration named, 0 with all four passing, and 2 with none named.
``make handoff`` on stand-in build folders copied the A and B views only and
stopped on the first missing file.

Specification measurements
--------------------------

The figures behind the interface document's and plan's new words were taken
on the released RTL in a scratch copy of the system bench (instrumented, not
committed): ``ctl_ready`` 268 ``clk_core`` edges after ``rst_core_n`` in all
27 core resets of the eleven runs at ``clk_cfg`` 4 ns and in 108 more at 5, 8,
12 and 16 ns (one pin rise fell exactly on an edge, 267 counted strictly
after it); a request held through ``rst_cfg_n`` acknowledged 6 or 7
``clk_cfg`` edges after the pin in 2,500 trials at 2.5 to 16 ns; all eleven
runs passed at ``clk_cfg`` 5, 8, 12 and 16 ns with 8-cycle resets. The
README's What is open lists the two weaknesses of the bench that this found.
