.. ===========================================================================
.. r43_reset_order.rst         Runs R43 and R44: rst_n after presetn
.. ===========================================================================

#####################################
R43 and R44: rst_n after presetn
#####################################

Cause and fix
=============

With ``search_live`` set by an accepted START alone (commit c31b458), the
``BUSY`` of a search that ran on through ``presetn`` alone came from the
synchronized busy of the core only. When ``rst_n`` alone followed in the
same search, that synchronized busy fell at the ``pclk`` edge at which the
flag of the core reset rose, because both are two-flop paths from
``rst_n``, so ``apb_regs`` saw ``BUSY`` 0 and made no end with code 3.
Commit d3ee9b5 judges the core reset's end against ``BUSY`` of the cycle
before as well (``busy_before``, cleared by an end that arrives).
``tests/unit/reset_order_tb.sv`` makes this order at gaps from 0 ``pclk``
cycles upward in the functional and capture modes at ``LANES`` 3 and 6,
and the bench's ``apb_reset`` run has the same order at gaps of 0 to 3, 7
and 20 cycles:

==========================  ==============================  ================
RTL                         presetn, then rst_n (reset      rst_n alone
                            order test, seed 1)             (control)
==========================  ==============================  ================
commit c31b458              144 of 144 trials fail          48 of 48 pass
                            (STATUS 0, no DONE, no irq)
commit d3ee9b5              144 of 144 pass                 48 of 48 pass
==========================  ==============================  ================

R43 laid the new RTL out. ``RUN_NAME=R43 make signoff SIGNOFF_ARGS=--record``
ran in a clean checkout of commit d3ee9b5 with an empty build folder and
built every stage in one call, the routing stage included. Its sign-off
failed the clock slew limit on three flip-flops. R44 added one stage on
R43's ECO database and signed the block off.

Build of R43
============

===================================  ============  ==========================
Stage                                Seconds       R42
===================================  ============  ==========================
synthesis                            65            56
placement                            893           744
clock tree                           125           154
routing                              7,055         6,534 (stopped) and 512
eco_clock                            838           229
ECO, 2 rounds                        3,191         3,380
final and GDS                        155           184
===================================  ============  ==========================

Synthesis gave 57,777 cells (R42 57,140) and placement 64,901 (R42
64,193), with setup +3.122 ns at placement. Global routing cleared its
overflow in 17 extra passes (R42 24) and read setup +1.469 ns before
repair. Repair at global routing met setup with one resize. As in R42,
legalisation after repair found no site for three long-wire buffers near
the top edge of the core (DPL-0036), and the stage's fallback with a reach
of 1,000 um placed them up to 436 um away. The tie step joined 31 port-1
pins of the macros to nearer tie nets, and two antenna rounds left 0
antenna nets and 0 router violations. Timing on the global routes after
repair read setup +0.488 ns and hold -0.023 ns at ff, which the ECO rounds
repaired:

.. code-block:: text

   eco: round 0  setup 0.684/0.000  hold 0.031/0.000  electrical 353
   eco: round 1  setup 0.577/0.000  hold 0.065/0.000  electrical 17
   eco: round 2  setup 0.612/0.000  hold 0.102/0.000  electrical 0

``eco_clock`` gave two clock nets a repeater and moved ``apb_prdata[25]``,
``apb_pready`` and ``apb_pslverr`` out of the south strip. The rounds took
back 35 and 29 resizes that legalisation had moved over 10 um (design
review RV-13).

Sign-off of R43
===============

The sign-off command gave SIGNOFF FAIL with 28 checks passed and one
failed, ``clocks``:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 238.3 ps (at most 150),
        u_fft_engine.u_butterfly.multiplier[8]$_DFFE_PP_/CLK; 3 of 4262 pins over

The same three pins failed in the shift and capture modes. They were
``multiplier[8]`` at 238 ps on ``clknet_2_1__leaf_fft_clk``, a net whose
``clkbuf_16`` also drives 14 leaf ``clkbuf_16`` inputs spread over 320 um,
and two lane registers at 221 and 208 ps on level-3 nets of the lane clock
that also drive leaf buffers. Every earlier stage repairs a clock net by
its driver, which was already the strongest buffer, and the ECO rounds'
threshold of 0.25 ns at ss passed these nets. Setup +0.612 ns at ss and
hold +0.102 ns at ff passed, as did every other check. The project's 20
own checks of that commit passed.

Fix, run R44
============

Commit 3f2fb19 adds the ``eco_leaf`` stage after the ECO rounds. On a
typical-corner extraction it moves each flip-flop clock pin over 0.140 ns
to the nearest clock net of the same tree (below the same gate or port)
whose pins all read under 0.110 ns, and routes the changed nets again. On
R43's ECO database:

.. code-block:: text

   eco_leaf: g_lane\[0\].u_nsss_lane.s2_a_plus_b\[10\]$_DFF_P_/CLK at 0.221 ns on
             clknet_3_2__leaf_g_lane\[0\].u_nsss_lane.clk moves to clknet_leaf_17_..., driver 40.6 um away
   eco_leaf: g_lane\[1\].u_nsss_lane.s3_k1\[6\]$_DFF_P_/CLK at 0.208 ns on
             clknet_3_3__leaf_g_lane\[0\].u_nsss_lane.clk moves to clknet_leaf_21_..., driver 53.2 um away
   eco_leaf: u_fft_engine.u_butterfly.multiplier\[8\]$_DFFE_PP_/CLK at 0.238 ns on
             clknet_2_1__leaf_fft_clk moves to clknet_leaf_3_fft_clk, driver 60.5 um away
   eco_leaf: 3 clock pins moved

The stage took 229 s with 0 router violations and 0 antenna nets. R44 is
``RUN_NAME=R44 make signoff SIGNOFF_ARGS=--record`` in a checkout of commit
3f2fb19 whose build folder held R43's stages: make found every stage up to
the ECO rounds unchanged by content, ran ``eco_leaf`` and rebuilt the final
database, the GDS and the views.

Sign-off of R44
===============

The sign-off command (``signoff run signoff/cell_searcher.toml -j 8
--record``) on R44's final database gave SIGNOFF PASS with 29 checks
passed, ``lock`` among them. ``frozen``, ``rebuilt``, ``levels``,
``faults`` and ``record`` had nothing to judge, since ``--record`` writes
the record instead of comparing with it. The main figures:

=====================================  ================  ================  ================
Figure                                 R42               R43               R44
=====================================  ================  ================  ================
setup at ss, tt, ff (func)             +0.223, +4.139,   +0.612, +4.247,   +0.607, +4.247,
                                       +4.841 ns         +4.838 ns         +4.837 ns
hold at ff, tt, ss                     +0.099, +0.188,   +0.102, +0.198,   +0.102, +0.198,
                                       +0.474 ns         +0.466 ns         +0.466 ns
shift setup at ss                      +21.086 ns        +21.071 ns        +21.071 ns
capture recovery from rst_n at ss      +8.004 ns         +8.500 ns         +8.500 ns
clock slew at tt                       114.3 ps          238.3 ps (fail)   118.2 ps
port skew at ss, clk and pclk          0.233, 0.048 ns   0.200, 0.078 ns   0.200, 0.078 ns
worst data slew at ss                  0.393 ns          0.427 ns          0.427 ns
IR drop VDD, VSS                       0.23%, 0.23%      0.24%, 0.23%      0.24%, 0.23%
power                                  83.8 mW           83.9 mW           83.9 mW
standard cells, cell area              68,542,           68,699,           68,699,
                                       475,345 um2       475,464 um2       475,464 um2
coverage, lines and branches           99.5%, 98.6%      99.5%, 98.6%      99.5%, 98.6%
mutants, general and control           96.7%, 85%        96.7%, 85%        96.7%, 85%
=====================================  ================  ================  ================

The worst setup path, +0.607 ns at ss, runs from ``u_fft_engine.symbol[3]``
to ``u_fft_engine.replica_im[1]``. The worst clock pin at tt is now
``nw_data[10]`` at 118.2 ps. The project's 22 own checks passed, among
them ``reset_order`` and ``reset_order_fault``, and the bench of this
checkout has the order of ``presetn`` then ``rst_n``.

Not done
========

* R44 is not one call from an empty build folder: its stages up to the ECO
  rounds are R43's, reused because their inputs did not change.
* Six repeater chains wander far from their nets' span in R43's final
  database (a probe outside the flow, not a committed check; R44 moved
  only three clock pins): 11
  buffers on ``_077644_``'s net (span 338 um, 2,296 um from buffer to
  buffer), 10 on ``_072786_``'s (75 um, 1,228 um), 10 on ``_102286_``'s
  (26 um, 664 um), 9 on ``_096760_``'s (30 um, 664 um), 6 on
  ``_075173_``'s (335 um, 1,724 um) and 5 on ``_087727_``'s (13 um, 565
  um). No stage removes them.
* Legalisation after repair at global routing again needed the fallback
  of a 1,000 um reach for three buffers near the top edge of the core.
* The bench of R43's checkout lacked the order of presetn then ``rst_n``,
  and ``reset_order`` and ``reset_order_fault`` were not yet own checks
  there.
