.. ===========================================================================
.. r05_first_full_pass.rst      First full pass on the frozen outline
.. ===========================================================================

####################################################
R5 First full pass on the frozen outline
####################################################

The frozen three-lane RTL was taken from synthesis to GDS on the outline of
specification section 11.1 (core 2,066.78 x 1,379.04 um, die 2,921,800
um2) with the committed scripts of commit c857b86 at 8 threads, and the
whole sign-off ran in both modes with ``--record``. The database is
``build/cell_searcher`` of that run.

The stages are listed below.

=================  ===========  ==========  =========  ====================================
Stage              Setup (ns)   Hold (ns)   Run time   Notes
=================  ===========  ==========  =========  ====================================
placement          +3.396       --          20 min     62,510 cells, 44.7% of the free area
clock tree         +2.970       +0.102      2 min      759 clock buffers, 421 delay cells
global routing     +0.791       +0.059      --         no overflow after 26 extra passes
detailed routing   --           --          57 min     0 DRC after 15 passes
final (own STA)    +1.651       +0.052      4 min      slow and fast corners, extracted
=================  ===========  ==========  =========  ====================================

Times are at the slow corner (setup) and the fast corner (hold) in the
functional mode. Antenna repair at global routing placed 2,386 diodes, and
one round after detailed routing cleared the last 24 nets. The signal
wiring is 1,890,095 um, and no signal wire enters the keep-out. The
floorplan check passes all 83 items on the final database, with 47.8% of
the free area taken by cells, taps and diodes.

.. image:: r05_final_routed.png

Sign-off
========

The whole run gave 22 groups passed and 7 failed:

::

   PASS  lock, design, size, bench, equiv, crossings, grid, antenna, coverage,
         parasitics, slack, corners, macros, placement, constrained, clocks,
         exceptions, sdc, routing, mutants, lvs, goals
   FAIL  structure    4 of 6 items passed
   FAIL  electrical   7 of 19 items passed
           fail slew/func/ss_100C_1v60: 1301 pins over; worst _088422_/A2 3.457 ns (at most 0.5)
           fail capacitance/func/ss_100C_1v60: 7 pins over; worst place17300/X 609.2 fF (at most 495.3)
           fail capacitance/func/tt_025C_1v80: 4 pins over; worst u_hist_ram0.u_macro/dout0[0] 73.03 fF (at most 27.56)
   ERROR power, ir    the workload test=workload fails on the final netlist: BENCH FAIL scan_out reads 01
   FAIL  gatesim      11 of 20 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 116 of 4245 registers' next states differ from the RTL
   FAIL  drc          3 of 4 items passed
           fail rule/m4_OFFGRID: 30 of 'x.1b : OFFGRID vertex on m4' at (1895.55, 976.26)
   figures: setup_slack_ns=1.6508 hold_slack_ns=0.052357 cell_area_um2=4.3996e+05
            wire_length_um=1.8903e+06 die_area_um2=2.9218e+06

The worst setup path runs inside the FFT engine, from ``symbol[1]`` to the
replica table register ``replica_im[5]``, with 1.651 ns of slack. The worst
hold path is the second stage of the core reset synchronizer at 0.052 ns.
Clock slew at the typical corner, port skew and every exception passed.

Causes and fixes
================

1. Slew and capacitance. 232 nets miss at the slow corner, and the worst
   of them run between the south strip and the street (83 nets). The
   macros block met1 to met4, so these nets pass through the three 42.8 um
   south-row gaps, and the router took them around the crowded gaps:
   net18300 has a bounding box of 452 um and 3,308 um of wire, 1,605 um of
   it on met1. 89 of the 232 nets also carry antenna diodes (44 on
   net17606). The clock-stage repair saw only the
   placement estimate of these nets. The ECO stage (flow/eco.tcl) repairs
   them on the extracted database, and a first round found 1,116 slew and
   23 capacitance misses and added 107 buffers. Four dout0 pins of
   u_hist_ram0 drive 55 to 73 fF against the macro's 27.56 fF table limit at
   the typical and fast corners.
2. DRC. The keep-out side of 0.2 W = 413.356 um put its lower edge off the
   manufacturing grid, and the met4 straps that stop beside the obstruction
   ended 0.3 um below it, at an off-grid y of 976.264 um. The side is now
   rounded up to 10 nm (commit d19f460).
3. Gate-level simulation, power and IR. The testbench required
   ``scan_out`` to read 0, which holds for the RTL's tie-off but not for the
   stitched chains. The interface gives ``scan_out`` no meaning outside
   test, so the bench now fails only on unknown bits (commit 9209d22).
4. Structure and RTL comparison. The unread APB bits, the constant
   read-data bits and the registers that synthesis moves into the table
   read ports are now listed with their reasons (commit daeadf2).

A partial sign-off run on the same database after fixes 3 and 4 (groups
structure, gatesim, power, ir and rtl) passed all five: 20 of 20 gate-level
runs, 82.4 mW on the workload and a static drop of 0.25% (4.5 mV).

An ECO round on the routed database then found 1,116 slew and 23
capacitance misses and added 107 buffers and 18 hold buffers, but with the
nets of every neighbour of a changed cell it ripped up 6,672 nets, and
incremental global routing stopped:

::

   eco: round 1 rips up 6672 nets and 688 cut at a pin
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The round now rips up only the nets of changed cells (commit 756bf35). Not run on this database: an ECO round to its end.
