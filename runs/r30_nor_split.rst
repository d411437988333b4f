.. ===========================================================================
.. r30_nor_split.rst           Runs R30 to R34: the ECO's last slew misses
.. ===========================================================================

##################################################
R30 to R34: NOR split and resizes that move away
##################################################

R30 One ECO round with the NOR split, on R29's result
======================================================

R29 left two pins over the slew limit, both on the output net of
``_076008_`` (nor4_4). Its row and the rows beside it have no free run of
six sites within 50 um (read from R29's database, fillers counted as free),
so each round's ``buf_8`` beside the driver was legalized 60 um away and the
nor4_4 kept driving 23 fF at 0.65 ns. The path through it (``pclk``, APB
decode to ``cmd_config``) has 7.3 ns of setup slack.

Fix (commit e25982e): a net that both repair passes leave and that a NOR3 or
NOR4 drives, with over 1.5 ns of setup slack at its output, gets the OR
cell of the same size on the same inputs and an inverter in the sites that
the narrower OR frees (nor4_4 7.82 um, or4_4 4.14 um, inv_4 2.30 um). The
OR's output stage is a single inverter, and nothing is legalized away.

R30 ran one round of it on R29's ECO database (``ECO_FROM=eco
ECO_ROUNDS=1``, 12 threads, outside make):

.. code-block:: text

   round 0  setup 0.643/0.000  hold 0.100/0.000  electrical 2
   round 1 buffers or splits 1 of 1 nets ...: _025229_ (sky130_fd_sc_hd__nor4_4
           to sky130_fd_sc_hd__or4_4 and sky130_fd_sc_hd__inv_4, slack 7.27 ns)
   round 1  setup 0.643/0.000  hold 0.100/0.000  electrical 2

The nor4's net was clean, but two new pins were over: ``_076058_/Y`` and
``cmd_config[18]$_DFFE_PN0P_/D`` at 0.80 ns. The first repair pass had taken
``cmd_config[18]`` from sdfrtp_2 to sdfrtp_4 for a net inside the 20%
margin (not over the limit), and legalization carried the larger flop 57 um
(from y = 514.08 to 568.48 um), so its D net grew long.

R31 The same round with far resizes taken back
==============================================

Fix (commit e25982e): after legalization, a resized cell that moved over
10 um gets its old size and place back, and the cells that legalization had
put there move again. R31 ran the round again on R29's database:

.. code-block:: text

   round 0  setup 0.643/0.000  hold 0.100/0.000  electrical 2
   round 1 takes back 1 resizes that legalisation moved over 10.0 um:
           cmd_config\[18\]$_DFFE_PN0P_
   round 1  setup 0.643/0.000  hold 0.100/0.000  electrical 0
   drc_violations 0, antenna_violations 0

R31 is a trial of the ECO stage alone, with the stage's own extraction; it
has no sign-off figures.

R32 Clean run at commit a8c3468
===============================

R32 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit a8c3468 (the scripts of e25982e, up to four ECO rounds, pending list
emptied), with an empty build folder. Stage times: synthesis 55 s,
placement 745 s, tree 135 s, routing 3,417 s, ECO 2,746 s, final 77 s; with
the sign-off and the own checks about 2 h 20 min in all.

The ECO rounds, by the stage's own extraction:

.. code-block:: text

   round 0  setup 0.671/0.000  hold 0.011/0.000  electrical 633
   round 1  setup 0.649/0.000  hold 0.100/0.000  electrical 54
   round 2  setup 0.662/0.000  hold 0.100/0.000  electrical 43
   round 3  setup 0.660/0.000  hold 0.100/0.000  electrical 43
   round 4  setup 0.660/0.000  hold 0.100/0.000  electrical 37

Each round took back 41 to 74 resizes, among them the drivers of nets over
the limit, which the next round's repair resized again: the count stalled.

Sign-off: **SIGNOFF FAIL**, 23 passed; failed grid, routing, ir, drc, lvs
and electrical. Setup +0.660 ns at ss, hold +0.100 ns at ff, port skew of
``clk`` 0.141 ns at ss, clock slew 109.3 ps, coverage and mutants as R28.
The failures, by the command's own lines:

.. code-block:: text

   grid connected/VDD | 78 pins and shapes are cut off: _071201_/VPWR, _087504_/VPWR, ...
   routing shorts     | 1 shorts: VDD to VSS on met1 at 35.420 897.600 um
   drc rule/nwell.1   | 160 of 'nwell.1 : min. nwell width : 0.84um' at (939.32, 896.24) ...
   drc rule/nwell.2a  | 307 of 'nwell.2a : min. nwell spacing (merged if less) : 1.27um' ...
   lvs shorts         | 2 shorts: VDD [place17825/VPB ...] with VSS [_054973_/VGND ...]
   electrical slew/func/ss_100C_1v60 | 37 pins over; worst ANTENNA_924/DIODE 1.499 ns
   electrical capacitance/func/ss_100C_1v60 | 1 pins over; worst _101630_/Y 27.12 fF (at most 26.56)

Cause: a cell that is taken back gets its old master and location, but
legalization had given it the orientation of the row that it had moved to.
On R32's final database 40 cells stood in rows of the other orientation
(``_071201_`` nand3_2 MX in an R0 row, ``_054973_`` o211ai_1 R0 in an MX
row, and so on), with their wells and supply rails flipped; every failure
of grid, routing, ir, drc and lvs lies on them.

Fix (commit f5a9c7d): the cell state keeps the orientation, and a cell
taken back gets it back. A resize of the driver of a net over the limit
stays, wherever legalization put it; only resizes inside the margin are
taken back. The size breakdown failed on R32's final database on the one
NOR split inverter (``eco_split__076008_``, no kind); commit 2267cbb counts
such inverters with the ECO drive buffers, and the check then passes on
that database.

R33 ECO and sign-off again on R32's routed database
===================================================

R33 is ``make signoff SIGNOFF_ARGS=--record`` in R32's checkout and build
folder after a fast-forward to commit f5a9c7d. Only ``flow/eco.tcl`` had
changed, so make kept R32's synthesis, placement, tree and routing
databases and ran the ECO stage (3,950 s, 12 threads), the final stage, the
views, the own checks and the sign-off again. It is not a run from a clean
checkout: the stages before the ECO are R32's, whose inputs are the same at
f5a9c7d.

The ECO rounds, by the stage's own extraction:

.. code-block:: text

   round 0  setup 0.671/0.000  hold 0.011/0.000  electrical 633
   round 1  setup 0.634/0.000  hold 0.100/0.000  electrical 16
   round 2  setup 0.620/0.000  hold 0.100/0.000  electrical 8
   round 3  setup 0.618/0.000  hold 0.100/0.000  electrical 4
   round 4  setup 0.620/0.000  hold 0.099/0.000  electrical 0
   drc_violations 0, antenna_violations 0

Round 1 buffered or split 46 of 89 nets that neither repair pass changed,
and each round took back 35 to 40 resizes made inside the margin.

Sign-off: **SIGNOFF PASS**, 29 checks passed; frozen, rebuilt, levels,
faults and record not applicable. Figures (``runs/signoff.csv`` holds
them):

- slack: setup +0.620 ns at ss, +4.438 ns at tt, +4.961 ns at ff (shift mode
  +19.812 ns at ss); hold +0.099 ns at ff, +0.184 ns at tt, +0.426 ns at
  ss. 19,164 endpoints timed.
- clocks: clock slew 120.2 ps at tt (limit 150); port skew of ``clk``
  0.141 ns at ss, 0.075 ns at tt and 0.051 ns at ff, 0 of 174 port
  registers over; ``pclk`` 0.050 ns at ss.
- electrical: 0 pins over the slew, capacitance or fanout limits at every
  corner in both modes; the worst slew is the listed SRAM address pin
  ``u_eng_ram0.u_macro/addr0[6]`` at 0.394 ns (ss).
- DRC (236 rules), LVS (163,168 instances, 66,318 nets), antennas, routing
  (0 shorts, 0 opens, 0 rule violations), grid, IR drop 0.23% on VDD and
  0.22% on VSS at 83.82 mW, coverage 99.5% lines and 98.6% branches,
  mutants 96.7% and 85%: pass. Cell area 468,430 um2, wire 1,979,400 um.

Of the project's 14 own checks, 13 passed. ``size_report`` failed, since the
checkout at f5a9c7d did not yet count the NOR split inverter; the script of
commit 2267cbb passes on R33's final database (every standard cell has one
kind; 46 ECO drive buffers and split inverters). The worst setup and hold
paths and the slew report's head are in ``r33_worst_paths.txt``, the
layout in ``r33_final_routed.png``.

R34 was then run to confirm R33's verdict with every stage rebuilt (next
section).

R34 clean run at commit c5788a1
===============================

R34 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
c5788a1 with an empty build folder, in one call. Since f5a9c7d, where R33
ran, only the records and ``scripts/size_report.py`` had changed. Stage
times from the stages' own ``.seconds`` files: synthesis 58 s, placement
710 s, tree 185 s, routing 4,322 s, ECO 4,324 s (four rounds, 12 threads),
final 83 s, views 119 s; the whole call took 2 h 57 min (R32, the same
stages, about 2 h 20 min).

The ECO rounds, by the stage's own extraction, are R33's to the digit:

.. code-block:: text

   round 0  setup 0.671/0.000  hold 0.011/0.000  electrical 633
   round 1  setup 0.634/0.000  hold 0.100/0.000  electrical 16
   round 2  setup 0.620/0.000  hold 0.100/0.000  electrical 8
   round 3  setup 0.618/0.000  hold 0.100/0.000  electrical 4
   round 4  setup 0.620/0.000  hold 0.099/0.000  electrical 0

Sign-off: **SIGNOFF PASS**, 29 checks passed; frozen, rebuilt, levels,
faults and record not applicable. The figures line:

.. code-block:: text

   synth_cells=56006 die_area_um2=2.9169e+06 core_area_um2=2.8452e+06
   cell_area_um2=4.6843e+05 wire_length_um=1.9794e+06 power_mw=83.82
   period_ns=13.333 setup_slack_ns=0.62021 hold_slack_ns=0.099446
   timed_endpoints=19164 exceptions=22 excepted_endpoints=1570
   bench_pass_cycles=88735 pass_lane_cycles=2.662e+05

The project's own checks: 14 passed, 0 failed (``size_report`` included).
The final DEF, the layout picture and the sign-off's
``timing/func/ss_100C_1v60/setup.rpt``, ``timing/func/ff_n40C_1v95/hold.rpt``
and ``timing/func/ss_100C_1v60/max_slew.rpt`` are byte for byte R33's, and
``runs/signoff.csv`` as written by R34's ``--record`` equals R33's; so
``r33_final_routed.png`` and ``r33_worst_paths.txt`` stand for R34 too, and
every figure of the R33 section above holds for R34. With the thread counts
pinned, the flow repeated every stage exactly.

R34 is the closing run: the block is signed off at commit c5788a1, and the
pending list is empty.
