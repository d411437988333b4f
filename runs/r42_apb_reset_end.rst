.. ===========================================================================
.. r42_apb_reset_end.rst       Run R42: BUSY after an APB reset
.. ===========================================================================

#####################################
R42: BUSY after an APB reset
#####################################

Cause and fix
=============

With ``presetn`` alone, an end that the core made within about two ``clk``
cycles of the release of ``presetn`` was dropped at the status crossing,
while ``apb_regs`` set ``search_live`` from the synchronized busy of the
core at the first ``pclk`` edge after its reset. Nothing was left to clear
``search_live``, so ``STATUS.BUSY`` stayed 1 and every START was refused
until ``rst_n``. Commit c31b458 sets ``search_live`` on an accepted START
alone. ``BUSY`` of a search that runs on through an APB reset comes from the
synchronized busy, which falls when the search ends, whether its end
arrives or is lost. ``tests/unit/reset_end_tb.sv`` releases ``presetn`` at
each ``clk`` offset from -14 to +17 of the search's last sample at ``LANES``
3 and 6, and ``tests/faults/show_reset_end.sh`` shows it failing on the
``apb_regs`` of commit 1042762:

==========================  ========================  ==========================
RTL                         Offsets, end reported     Offsets failing
                            and lost
==========================  ========================  ==========================
commit 1042762              19 and 10 (or 9)          -4 to -2, and -5 with some
                                                      phases (BUSY stays 1)
commit c31b458              19 and 13                 none
==========================  ========================  ==========================

R42 laid the new RTL out. ``RUN_NAME=R42 make signoff SIGNOFF_ARGS=--record``
ran in a clean checkout of commit c31b458 with an empty build folder and
rebuilt every stage. Its routing stage stopped in the antenna round, which
led to the tie step described below. The stage was resumed from its
checkpoint, and the same command then built the later stages and ran the
sign-off and the own checks.

Build
=====

===================================  ============  ==========================
Stage                                Seconds       R41
===================================  ============  ==========================
synthesis                            56            76 (R40's)
placement                            744           1,206
clock tree                           154           208
routing, first call (stopped)        6,534         4,111
routing, resumed at the checkpoint   512           --
eco_clock                            229           355
ECO, 2 rounds                        3,380         2,412
final and GDS                        184           --
===================================  ============  ==========================

Synthesis gave 57,148 cells (R41's netlist 58,116) and placement 64,193
(R41 64,895), with setup +2.868 ns at placement.

Routing
=======

Global routing needed 24 extra passes to clear its overflow, and it
cleared it in the west end of the middle street by long detours. The
2-pin net from ``_083540_`` to ``place14992``, 7 um apart, went down to
the top of ``u_hist_ram0``, up the west edge and over ``u_hist_ram1``
along the north strip. Repair at global routing strung 22 repeaters along
that route. The north strip was full, so legalisation found no site for
27 of them within its reach (DPL-0036), and the stage's fallback carried
them up to 437 um down to the street. Timing on the global routes after
repair read setup -1.507 ns and hold -0.140 ns. Detailed routing ended with
0 violations and 50 nets routed over twice their half perimeter plus 200
um (R41 6), most of them in the west end of the street.

The antenna round then stopped the stage:

.. code-block:: text

   Net: _052637_
     Pin:   u_hist_ram1.u_macro/clk1 (sky130_sram_1kbyte_1rw1r_32x256_8)
       Layer: met4
         Partial area ratio: 11069.73
         Required ratio:  400.00 (Side area) (VIOLATED)
   [INFO DPL-0034] Detailed placement failed on the following 14 instances:
   [ERROR DPL-0036] Detailed placement failed.

The tie cells of ``u_hist_ram1``'s ``clk1`` and ``addr1[0]`` stood below
the macro, 415 and 419 um from their pins, and their nets ran round it on
met4. The diodes for them had to stand beside the pins, in the full north
strip. Commit b5b1ddf adds a step after detailed routing: a macro input
whose tie cell stands over 50 um away joins the nearest tie net of the
same value on the same macro. The stage was resumed from its
``route_detailed.odb`` with the stage script of that commit from the new
step on. It joined 31 port-1 pins of the eight macros, and one antenna round
then cleared all 31 antenna nets with 133 diodes and 0 router violations.

Clock stage and ECO rounds
==========================

``eco_clock`` repeated one clock net and moved the two APB output
registers out of the south strip:

.. code-block:: text

   eco_clock: clknet_4_11__leaf_clk_regs at 0.547 ns: 9 loads to clkbuf_repeat_0 beside clkload5
   eco_clock: apb_pready$_DFF_PN0_ moves from the strip beside clkbuf_4_13__f_pclk at (438.4, 478.7) um
   eco_clock: apb_pslverr$_DFF_PN0_ moves from the strip beside clkbuf_4_0__f_pclk at (511.5, 478.7) um

The ECO rounds, on their own extraction, at ss for setup and ff for hold:

.. code-block:: text

   eco: round 0  setup -2.605/-6.474  hold 0.031/0.000  electrical 514
   eco: round 1  setup 0.225/0.000  hold 0.092/0.000  electrical 19
   eco: round 2  setup 0.223/0.000  hold 0.099/0.000  electrical 0

Round 0's four setup misses ended at the butterfly's ``multiplier``
registers, through the 22-repeater chain (about 6 ns) and two nets of 3.6
and 2.7 mm that the router had detoured. Round 1 buffered those nets with
49 others that the repair passes had left over the limit. The chain stays
in the layout. The rounds took back 56 and 43 resizes that legalisation
had moved over 10 um (design review RV-13).

Sign-off
========

The sign-off command (``signoff run signoff/cell_searcher.toml -j 8
--record``) on the final database gave SIGNOFF PASS with 28 checks passed.
``lock``, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record``
had nothing to judge: the checkout had no locked set beside it, and
``--record`` writes the record instead of comparing with it. CI runs the
``lock`` check with the locked set present. The main figures, R41's
beside them:

=====================================  ==================  ==================
Figure                                 R41                 R42
=====================================  ==================  ==================
setup at ss, tt, ff (func)             +0.907, +4.502,     +0.223, +4.139,
                                       +5.024 ns           +4.841 ns
hold at ff, tt, ss                     +0.093, +0.180,     +0.099, +0.188,
                                       +0.425 ns           +0.474 ns
shift setup at ss                      +21.461 ns          +21.086 ns
capture recovery from rst_n at ss      +8.554 ns           +8.004 ns
clock slew at tt                       106.2 ps            114.3 ps
port skew at ss, clk and pclk          0.115, 0.071 ns     0.233, 0.048 ns
worst data slew at ss                  0.406 ns            0.393 ns
IR drop VDD, VSS                       0.23%, 0.22%        0.23%, 0.23%
power                                  83.6 mW             83.8 mW
standard cells, cell area              68,524, 472,314     68,542, 475,345
                                       um2                 um2
coverage, lines and branches           99.5%, 98.6%        99.5%, 98.6%
mutants, general and control           96.7%, 85%          96.7%, 85%
=====================================  ==================  ==================

The worst setup path, +0.223 ns at ss, runs from
``u_fft_engine.second_read`` to ``u_fft_engine.u_butterfly.multiplier[10]``
through 21 buffers of the wandering chain. The project's 20 own checks
passed (``make signoff``'s own part, including ``reset_end_fault``).

Not done
========

* With ``search_live`` set by a START alone, a ``rst_n`` that follows
  ``presetn`` in one search makes no end code 3: the synchronized busy flag
  falls at the edge at which the flag of the core reset rises.
  ``tests/unit/run_reset_order.sh`` fails on R42's RTL (64 of 64 trials)
  and passes on the ``apb_regs`` of commit 1042762. It was found after the
  sign-off, through mutant 15 of seed 13's draw, and is not mended.
* The routing stage ran in two calls, the second from its checkpoint. A
  single call of the committed stage runs the same steps in one session,
  but that was not run, so its result is not shown to equal R42's.
* Three repeater chains wander far from their nets' span: 22 buffers on
  ``_083540_``'s net (span 47 um, 2,274 um from buffer to buffer), 7 on
  ``_083391_``'s (374 um, 1,852 um) and 6 on ``_067896_``'s (55 um, 623
  um). No stage removes them.
* Global routing of this netlist detoured 50 nets, against 6 for R41's,
  so the margin of the middle street's west end to routing is small.
