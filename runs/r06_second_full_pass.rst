.. ===========================================================================
.. r06_second_full_pass.rst     Second full pass with the R5 fixes
.. ===========================================================================

####################################################
R6 Second full pass with the R5 fixes
####################################################

The block was rebuilt by ``make final gds views`` in an empty build folder,
from synthesis on, with the scripts of commit 6c29c58 at 8 threads, and the
whole sign-off ran on it in both modes with ``--record``. Against R5 it
carries the keep-out rounded to 10 nm, a buf_4 beside every SRAM dout0 pin,
and a smaller routing reserve on met2 and met4 (0.35 and 0.1). The database
is ``build/cell_searcher`` of that run.

The figures against R5 are listed below.

==========================================  ==============  ==============
Figure                                      R5              R6
==========================================  ==============  ==============
placed cells, setup WNS at placement        62,510, +3.396  62,510, +3.396
setup WNS after the clock tree              +2.970          +2.831
extra passes of global routing              26              16
setup / hold WNS at global routing          +0.791 / +0.059  +1.668 / +0.062
detailed routing passes, run time           15, 57 min      20, 63 min
antenna diodes                              2,386           2,067
signal wire length                          1,890,095 um    1,877,210 um
setup WNS, sign-off, func, ss               +1.651 ns       +2.482 ns
hold WNS, sign-off, func, ff                +0.052 ns       +0.020 ns
pins over the slew limit, ss                1,301           1,056
worst slew, ss                              3.457 ns        2.319 ns
pins over a capacitance limit               7 (ss), 4 (tt)  0
==========================================  ==============  ==============

Placement is the same as R5's, since the keep-out moved by less than a
site. The worst setup path is still inside the FFT engine (``symbol[1]`` to
``replica_re[0]``), and the worst hold path is the core reset synchronizer.

Sign-off
========

::

   OPEN  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 1056 pins over; worst place14774/A 2.319 ns (at most 0.5)
           fail slew/func/tt_025C_1v80: 149 pins over; worst place14774/A 1.516 ns (at most 0.5)
           fail slew/func/ff_n40C_1v95: 8 pins over; worst place14774/A 1.038 ns (at most 0.5)
   PASS  slack, clocks, sdc, constrained, exceptions, corners, parasitics
   PASS  gatesim (20 of 20), power, ir, rtl, equiv, structure, crossings
   PASS  placement, macros, grid, antenna, routing, lvs, drc
   figures: setup_slack_ns=2.4821 hold_slack_ns=0.020467 power_mw=82.4

The DRC deck found no marker: the 30 off-grid met4 ends of R5 are gone.
With the pending row of the slew misses, the verdict is SIGNOFF OPEN.

Of the 202 nets that miss the slew limit, 71 run between the south strip
and the street through the south-row gaps and 70 carry antenna diodes, as in
R5. The lighter reserve cut the detours (a third fewer misses, worst slew 2.3
ns in place of 3.5 ns) but did not remove them. The misses need buffers on
the routed nets, which is the ECO stage's task.

ECO on the routed database
==========================

With the rip-up limited to the nets of changed cells, an ECO round on R5's
routed database (4 threads) ripped up 3,118 nets and 688 nets cut at a
pin, passed incremental global routing, and entered detailed routing with
13,925 violations, which fell to 2,669 after four passes. That round had
not ended when this record was written, so no ECO result stands yet.

Not run: an ECO round to its end on R6.
