.. ===========================================================================
.. r37_release_build.rst       Runs R36 to R38: the release build
.. ===========================================================================

#################################
R36 to R38: the release build
#################################

R36 Clean run at commit d1b8dca, stopped
========================================

R36 was ``make signoff`` with ``--release --record`` from a clean checkout
of commit d1b8dca, the capture mode without the bench's later tests. It was
stopped in its routing stage when commit 2c0b96e held the bench, the trace
check and the design review, so that the build went to that commit.

R37 Clean run at commit 2c0b96e
===============================

R37 is ``RUN_NAME=R37 make signoff SIGNOFF_ARGS="--release --record"`` on a
clean clone of commit 2c0b96e with an empty build folder, in one call, on
this machine (15 cores), with the flow's pinned thread counts. Two mutant
checks and the CI run shared the machine during its first hour. The stages
took:

==============  ========  ==========
Stage           Seconds   R34
==============  ========  ==========
synthesis       104       58
placement       1,087     710
clock tree      183       185
routing         5,130     4,322
ECO, 4 rounds   4,188     4,324
final           118       83
GDS and views   148       119
==============  ========  ==========

Every stage's database equals R34's: the synthesized netlist and the
placed, tree and routed databases were compared by checksum, and the final
database, DEF, netlist, layout picture and the final stage's timing reports
are byte for byte R34's. The ECO rounds went as in R34:

.. code-block:: text

   eco: round 0  setup 0.671/0.000  hold 0.011/0.000  electrical 633
   eco: round 1  setup 0.634/0.000  hold 0.100/0.000  electrical 16
   eco: round 2  setup 0.620/0.000  hold 0.100/0.000  electrical 8
   eco: round 3  setup 0.618/0.000  hold 0.100/0.000  electrical 4
   eco: round 4  setup 0.620/0.000  hold 0.099/0.000  electrical 0

and each took back 40, 35, 35 and 35 resizes (design review RV-13). The
final stage's own timing of the three modes:

.. code-block:: text

   scene         setup_wns  setup_tns   hold_wns   hold_tns
   func_slow         0.620      0.000      0.330      0.000
   func_fast         4.961      0.000      0.099      0.000
   shift_slow       19.812      0.000      0.426      0.000
   shift_fast       23.295      0.000      0.099      0.000
   capture_slow      0.620      0.000      0.426      0.000
   capture_fast      4.961      0.000      0.099      0.000

The project's 17 own checks passed: build, feed points, floorplan, the
damaged-input demonstrations, scan flush, the netlist's four-state reset,
latency and its demonstration, control units, the trace check and its
demonstration, views and their demonstration, the view manifest, strobe,
size report and pin order. The sign-off step failed at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command does not take ``--release`` and ``--record`` in one call, so R37
judged nothing at sign-off.

R38 Sign-off of R37's build with the record
===========================================

R38 is ``signoff run signoff/cell_searcher.toml -j 12 --record`` in R37's
checkout on its build, as a run of its own, which writes runs/signoff.csv.

Its verdict is SIGNOFF PASS, with 29 checks passed and frozen, rebuilt,
levels, faults and record not applicable (record: "17 figures were written
to runs/signoff.csv, not compared"). The capture mode passes at every
corner, as in R35. Its figures equal R34's but for the three that the
capture mode moves (timed endpoints 28,746 for 19,164, exceptions 34 for
22, excepted endpoints 2,990 for 1,570):

.. code-block:: text

   figures: bench_pass_cycles=88735 bench_lanes=3 bench_search_cycles=2.4559e+05 synth_cells=56006
     die_area_um2=2.9169e+06 core_area_um2=2.8452e+06 cell_area_um2=4.6843e+05 wire_length_um=1.9794e+06
     power_mw=83.82 period_ns=13.333 setup_slack_ns=0.62021 hold_slack_ns=0.099446 timed_endpoints=28746
     exceptions=34 excepted_endpoints=2990 max_delays_ns=103.33 pass_lane_cycles=2.662e+05
   SIGNOFF PASS cell_searcher: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check there used the default draw (29 of 30 general, 17 of 20
control), and coverage was 99.5% of lines and 98.6% of branches.

Views
=====

runs/views_manifest.rst lists the 13 views of R37 with their sizes and
SHA-256. It was written by ``scripts/view_manifest.py`` against R37b, the
final, GDS and view stages run again at commit 2c0b96e on a copy of R37's
ECO database: 9 of the 13 files are equal byte for byte, and the GDS and
the three SPEF files differ only in their time stamps. Against R34's views,
8 files are equal, the GDS and SPEF files differ only in their time stamps,
and the capture SDC is new.

R39 Sign-off under the release bars
===================================

R39 is ``signoff run signoff/cell_searcher.toml -j 12 --release`` in the
same checkout and build, with R38's record in runs/signoff.csv. Its verdict
is SIGNOFF PASS with 30 checks passed, ``record`` among them (19 of 19
figures within 2%), and frozen, rebuilt, levels and faults not applicable.

What was not run
================

The release run, ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of the commit that holds R38's record, in one call, has not been
made. R37 to R39 ran in one checkout of commit 2c0b96e, with runs/signoff.csv
replaced by R38's for R39.
