.. ===========================================================================
.. r40_reset_crossings.rst     Run R40: the layout of the mended reset crossings
.. ===========================================================================

#############################################
R40: the layout of the mended reset crossings
#############################################

The change
==========

Commit 44082c2 had two defects in its reset and crossing logic.

* The synchronizers that bring the core's busy flag and the core reset to
  ``pclk`` had no reset. After both resets with the clocks stopped in test
  mode they kept their power-up values: with the busy synchronizer at 1,
  ``STATUS`` read BUSY for ever and START was refused; with the core reset
  synchronizer at 0 then 1, an end with code 3 and ``DONE`` appeared for a
  search that never ran.
* Each port reset cleared the far half of both crossings asynchronously,
  between edges of that half's clock, while the registers that take its
  outputs (26 in ``search_control``, 9 in ``apb_regs``) were cleared only by
  their own reset, so that a START or an end could be half taken.

Commit 67d25e0 mends both (specification 2.1): each half of a crossing is
cleared at once only by its own side's reset, and at an edge of its own
clock by a two-flop flag of the other reset; the handshake is four-phase, so
that a reset only lowers a request or an acknowledge; in test mode the flags
follow the port resets, either port reset clears both ends of both crossings
and ``rst_n`` clears the busy synchronizer.

Tests on the old and the new RTL
================================

Each test below was run on the RTL of commit 44082c2 (the bench and unit
testbench of this commit, the design files of 44082c2) and on that of
commit 67d25e0.

=====================================  =======================================  ==================
Test                                   44082c2                                  67d25e0
=====================================  =======================================  ==================
``reset_cross_tb`` (264 trials of      FAIL: 23 inputs of the clk registers     PASS: 0 and 0 in
presetn or rst_n alone over a START,   and 30 of the pclk registers changed     3,200 monitored
a STOP and its end)                    between edges of their clock             changes
bench ``apb_reset``, zeros             FAIL: STATUS 0x001 after both resets     PASS
                                       with the clocks stopped in a search
bench ``apb_reset``, all ones          FAIL: STATUS 0x001 in every read after   PASS
                                       the test-mode power-up
bench ``apb_reset``, random 1 and 2    FAIL: as all ones                        PASS
bench ``apb_reset``, random 3          FAIL: STATUS 0x006 and DONE before any   PASS
                                       search
=====================================  =======================================  ==================

``tests/faults/show_reset_cross.sh`` repeats the first row on every landing
with ``tests/faults/reset_cross_old.patch``, the crossings of 44082c2. The
bench rows were run with ``tb/run_bench.sh apb_reset`` on a copy holding the
RTL of 44082c2; the new RTL passes all 16 runs of ``tb/run_bench.sh``
(40 s).

The first mutant check on the new RTL (default draw) kept the clk-side flag
of ``presetn`` stuck inactive (``u_apb_reset_sync.meta_q`` at 1) as a
survivor. Commit 641eda7 added to the ``apb_reset`` run a sweep of
``presetn`` alone in half-clk steps over a STOP and the end it makes; with
that mutant written into the RTL all five ``apb_reset`` runs fail (the end
crosses after the reset, ``STATUS`` 0x002 and ``DONE`` 1), and the default
draw then caught 29 of 30 and 17 of 20.

R40 Build of commit 67d25e0
===========================

R40 is ``make final gds views`` in the working checkout with an empty build
folder, on the RTL of commit 67d25e0, on this machine (15 cores), with the
flow's pinned thread counts. The CI runs and mutant checks of this change
shared the machine in its first two hours.

===================================  ============  ==========================
Stage                                Seconds       R37 (commit 2c0b96e)
===================================  ============  ==========================
synthesis                            76            104
placement                            1,131         1,087
clock tree                           218           183
routing, first attempt (8 threads)   about 4,500,  5,130
                                     stopped
routing, second attempt (14)         see below
===================================  ============  ==========================

Synthesis gives 58,124 cells with the eight macros, where commit 44082c2
gives 56,014 with the same flow (the record counts 56,006 without the
macros): the crossings add four flip-flops, and ABC maps the flat netlist
differently, with 1,649 more ``nand2_1`` and 781 more ``nand3_1`` among
others. Placement holds 65,419 cells (R37: 63,109) and 12,303 taps, with
setup +2.719 ns at placement; the tree stage ends at setup +2.516 ns and
hold +0.100 ns on its estimates.

At global routing setup read -4.655 ns (TNS -10.4 ns) at ss, on paths in
lane 1 from ``s2_d_minus_c`` to ``s3_k2`` with nets of 0.3 pF; repair at
global routing (733 buffers in 608 nets, 2,250 resized, 2,360 slew misses
found) took about 70 minutes, inside the router's reroutes as in R12 and
R13. The first attempt then stopped in legalisation (DPL-0036): four
long-wire buffers (``wire21931``, ``wire21932``, ``wire21979``,
``wire21980``) lay at y = 1,384.48 um, the top edge of the core above
``u_hist_ram1`` (x 35 to 442 um), with no free site within the legaliser's
default reach of 500 sites and 100 rows. Commit d2b4090 writes the repaired
database before legalisation and runs a failed legalisation again with a
reach of 1,000 um, and pins 14 threads for routing and the ECO rounds. The
second attempt repeated the repair (the same 733 buffers), legalised with
the wider reach, routed globally again in full and read setup +0.080 ns,
hold -0.219 ns at ss and -0.182 ns at ff (TNS -16.5 ns) before detailed
routing, which the ECO rounds repair.

The comment above that fallback in ``flow/route.tcl`` says that the four
buffers lay over a macro. They lay at the top edge of the core, as given
above; the comment is left as R40 ran it, because the routing stage's key
holds that file, and is to be corrected with the next change of the file.

ECO rounds
----------

The ECO stage (14 threads) began at 15:39 on the routed database. Its own
figures after each round, on its extraction:

.. code-block:: text

   eco: round 0  setup 0.246/0.000  hold -0.360/-37.299  electrical 368
   eco: round 1  setup -0.089/-0.089  hold 0.089/0.000  electrical 40
   eco: round 2  setup -0.308/-0.426  hold 0.101/0.000  electrical 20

Rounds 1 and 2 took back 26 and 21 resizes (design review RV-13). An own
timing of round 2's database on its slow extraction (``report_checks`` at
ss, one corner loaded) puts the worst path from lane 1's ``s2_d_minus_c``
to ``s3_k2[22]`` at -0.155 ns, through two chains of five and six
long-wire buffers. Its gates ``_058440_`` and ``_061635_`` stand at
(1,631.6, 981.9) and (1,567.2, 1,014.6) um, in the pocket between
``u_eng_ram2``, the top of ``u_eng_ram3`` and the keep-out, while lane 1's
named registers lie in the street below (x 936 to 1,567 um, y 498 to 949
um), and the buffers of the second chain near (1,584, 525) um: the class of
R13's setup miss (runs/r12_east_channel.rst), which the pocket's opening
of 44.6 um west of ``u_eng_ram3`` makes. The placement of this netlist put
lane logic there again.

The sign-off command's ``structure``, ``crossings``, ``equiv`` and ``rtl``
checks were run on R40's routed database, with a copy of the configuration
whose ``files.odb`` names ``route.odb``: all four pass (``crossings`` 11 of
11 items, with the new flags; ``rtl`` rests 5 of 13,414 compare points on
20,000 random cycles, as its note says). No other sign-off check was run on
R40.

R40 ended in its third ECO round: after that round's legalisation and its
take-back of 19 resizes, OpenROAD stopped with signal 11 (a segmentation
fault, exit 139) before the round's global reroute printed anything, 3,362
s into the stage. R40 therefore has no final database, no views and no
sign-off. The routed database and the repaired database before
legalisation are kept in the build folder.
