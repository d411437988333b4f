.. ===========================================================================
.. r41_pocket.rst              Run R41: the pocket closed to logic
.. ===========================================================================

###################################
R41: the pocket closed to logic
###################################

Cause and fix
=============

Run R40 laid out the RTL of the mended reset crossings (commit 67d25e0)
and missed setup in its ECO rounds on lane 1's path from ``s2_d_minus_c``
to ``s3_k2``, whose gates the placer had put in the pocket north of
``u_eng_ram3``, between the north row and the keep-out
(runs/r40_reset_crossings.rst). The pocket reaches the street only through
the 44.6 um gap between ``u_eng_ram2`` and ``u_eng_ram3``, and it is wider
than the 110 um up to which the floorplan gives a channel a soft blockage,
so it was open to logic. Commit 9a9b660 gives it a soft blockage of its
own (specification 11.4). The free area then allows a placement density of
0.576 at the lowest, so the density goes from 0.55 to 0.58.

R41 placed that netlist again and reached the ECO rounds with margin. Its
first final database then failed the sign-off's ``electrical`` and
``clocks`` checks on three pins, which led to a new stage, ``eco_clock``
(commits 8626691 and fdcf36c), described below.

Build
=====

R41 is ``make final gds views`` in the working checkout, on the RTL of
commit 67d25e0 with the flow of commit fdcf36c, on this machine (15 cores)
with the flow's pinned thread counts. It reused R40's synthesized netlist,
whose RTL and synthesis script are unchanged, and ran every later stage
anew. A CI run shared the machine during the routing stage.

===================================  ============  ==========================
Stage                                Seconds       R40
===================================  ============  ==========================
synthesis (R40's)                    76            76
placement                            1,206         1,131
clock tree                           208           218
routing                              4,111         7,349 (second attempt)
eco_clock                            355           --
ECO, 2 rounds                        2,412         stopped in round 3
final, GDS and views                 274           --
===================================  ============  ==========================

With the pocket closed it holds only its 528 taps and the six tie cells of
``u_eng_ram3``'s port-1 pins, where R40 had 4,723 cells. The routing
stage's own figures, at ss for setup and ff for hold:

=====================================  ==================  ==================
Figure                                 R40                 R41
=====================================  ==================  ==================
placed cells                           65,419              64,895
setup at placement                     +2.719 ns           +2.766 ns
global route demand at placement       36.3%               33.8%
setup at global routing                -4.655 ns           +0.480 ns
repair at global routing               733 buffers         571 buffers,
                                       in 608 nets         2,303 resized
setup, hold after repair               +0.080, -0.182 ns   +0.911, +0.034 ns
router violations, antennas            0, 0                0, 0
=====================================  ==================  ==================

Clock net repairs
=================

The first ECO rounds of R41 ran on the routed database and ended at setup
+0.939 ns and hold +0.103 ns on their own extraction, with three pins over
the slew limit. The sign-off command on that final database (all groups,
three modes) passed 27 checks and failed ``electrical``, ``clocks`` and
``record``:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 3 pins over; worst clkbuf_0_clk/A 0.5803 ns (at most 0.5), delaybuf_3_clk/A 0.5643 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 164.09 ps (at most 150), apb_pslverr$_DFF_PN0_/CLK; 1 of 4261 pins over
   fail setup_slack_ns: 0.93887, recorded as 0.62021 (within 0.267)

The ``record`` failures compare with R38's figures of the earlier netlist.
The clk port buffer (``clkbuf_16`` at the west pin) drove 0.35 pF of routed
wire to the root buffer 800 um east and to the register branch's delay
chain. No stage touches that net: the tree stage splits only nets of four
loads or more, and the ECO rounds upsize only weaker clock buffers. The
register ``apb_pslverr`` (and ``apb_pready``) stood in the south strip
beside its pin, 430 um of clock wire below its leaf buffer, which also
failed the floorplan check's ``strip/registers`` item. The strip's soft
blockage binds only the global placer.

The stage ``eco_clock`` now takes the routed database: a clock net over
0.5 ns whose driver is already ``clkbuf_16`` gets a repeater of the same
buffer beside its nearest load, which takes every load, and a register in
the strip moves beside its leaf buffer. Run after the ECO rounds, it left
the two registers' data wires to the port logic in the strip unrepaired
(1.65 ns at ss on ``apb_pready/Q``), so it now runs ahead of them and the
rounds repair those wires. On R41's routed database it reported:

.. code-block:: text

   eco_clock: clk_port19197 at 0.584 ns: 2 loads to clkbuf_repeat_0 beside delaybuf_3_clk
   eco_clock: apb_pready$_DFF_PN0_ moves from the strip beside clkbuf_4_8__f_pclk at (494.0, 503.2) um
   eco_clock: apb_pslverr$_DFF_PN0_ moves from the strip beside clkbuf_4_12__f_pclk at (521.2, 478.7) um

and rerouted with 0 router violations and 0 antennas.

ECO rounds
==========

The ECO stage began from ``eco_clock``'s database and stopped after its
second round, which left no miss on its own extraction:

.. code-block:: text

   eco: round 0  setup 0.531/0.000  hold 0.075/0.000  electrical 278
   eco: round 1  setup 0.915/0.000  hold 0.101/0.000  electrical 9
   eco: round 2  setup 0.907/0.000  hold 0.100/0.000  electrical 0

The two rounds took back 45 and 40 resizes that legalisation had moved
over 10 um (design review RV-13), and rerouted with 0 router violations
and 0 antennas. The final stage's own timing of the three modes:

.. code-block:: text

   scene         setup_wns  setup_tns   hold_wns   hold_tns
   func_slow         0.907      0.000      0.425      0.000
   func_fast         5.024      0.000      0.092      0.000
   shift_slow       21.461      0.000      0.425      0.000
   shift_fast       23.357      0.000      0.092      0.000
   capture_slow      0.907      0.000      0.425      0.000
   capture_fast      5.024      0.000      0.092      0.000

with no pin over the slew, capacitance or fanout limits in any mode.

Sign-off
========

``RUN_NAME=R41 make signoff SIGNOFF_ARGS=--record`` then ran in the same
checkout on that build (40 minutes, the build already made). The sign-off
command gave SIGNOFF PASS with 29 checks passed, and frozen, rebuilt,
levels, faults and record not applicable (record: "17 figures were written
to runs/signoff.csv, not compared"):

.. code-block:: text

   figures: bench_pass_cycles=88735 bench_lanes=3 bench_search_cycles=2.4559e+05 synth_cells=58116
     die_area_um2=2.9169e+06 core_area_um2=2.8452e+06 cell_area_um2=4.7231e+05 wire_length_um=1.9487e+06
     power_mw=83.631 period_ns=13.333 setup_slack_ns=0.90696 hold_slack_ns=0.092812 timed_endpoints=28780
     exceptions=34 excepted_endpoints=3170 max_delays_ns=103.33 pass_lane_cycles=2.662e+05
   SIGNOFF PASS cell_searcher: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clock checks give 106.2 ps as the worst clock slew at tt (on
``apb_pready``'s clock pin, now in the street) and port skews of 0.115 ns
on ``clk`` and 0.071 ns on ``pclk`` at ss; the worst slew at ss is 0.406 ns
on a listed SRAM address pin. Static IR drop is 0.23% on VDD and 0.22% on
VSS at 83.6 mW. The mutant check (default draw) caught 29 of 30 general and
17 of 20 control mutants, with the four survivors of the README, and
coverage was 99.5% of lines and 98.6% of branches.

The project's 19 own checks passed: build, feed points, floorplan (52.1%
utilization, no register in the south strip), the damaged-input
demonstrations, scan flush (chains of 584, 584, 584, 584, 584, 584, 583
and 174), the netlist's four-state reset, latency and its demonstration,
control units, the bench's power-up runs, the trace check and its
demonstration, the reset crossing demonstration, views and their
demonstration, the view manifest, strobe, size report and pin order.

What was not run
================

R41 is not a release run. It ran in the working checkout in several
calls and reused R40's synthesized netlist. The stage keys, which hash each
stage's inputs, matched commit fdcf36c when ``make signoff`` began, so that
no stage was rebuilt in that call, but no clean checkout rebuilt them. The release run,
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of the commit
that holds this record, in one call, has not been made. The ECO stage still
takes back resizes in each round (design review RV-13).
