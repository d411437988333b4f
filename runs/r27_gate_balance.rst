.. ===========================================================================
.. r27_gate_balance.rst        Runs R27 and later: clock gate balancing
.. ===========================================================================

################################################
R27 and later: clock gates balanced against clk
################################################

Port skew of R20, by branch
===========================

R20 missed the port skew limit of ``clk`` at ss (0.716 ns against 0.5 ns,
78 of 174 port registers over). The arrival of every register clock pin of
``clk`` was read from R20's final database with the sign-off command's ss
parasitics, in an OpenSTA session of its own with the functional
constraints (late arrivals, so with the 5% derate; the sign-off figures are
without it). By branch root:

=====================  ========  ===========  ===========  ===========
Branch                 Sinks     Mean (ns)    Min (ns)     Max (ns)
=====================  ========  ===========  ===========  ===========
``clk`` (ungated)      1,315     4.275        3.922        4.637
lane clock             946       3.798        3.705        3.940
``fft_clk``            649       3.886        3.788        3.964
``rate_clk``           762       3.546        3.492        3.710
``nco_clk``            420       3.416        3.339        3.597
all                    4,100     3.872        --           --
=====================  ========  ===========  ===========  ===========

The mean over all registers, from which the port budgets count, is 3.687
ns without the derate (sign-off: 3.694 ns). Nearly all port registers are
ungated, so they stand 0.4 ns above it, and the latest of them (sample input
registers and the status crossing) 0.7 ns. The four clock gates hang on the
``clk`` tree at 1.40 to 1.94 ns, and the tree builder put 1.0 ns of delay
buffers ahead of the ungated trunk, but that did not make up for the deeper
ungated tree. On the tree stage's own estimates the gated branches were
already 0.14 to 0.63 ns early (``nco_clk`` 3.200 and ``rate_clk`` 3.291
against 3.830 ns).

Routing widened the gap: between the placement estimates and the
extracted parasitics the ungated mean rose by 0.45 ns and the gated ones
by 0.10 to 0.25 ns. Most clock buffers kept their estimated delay (median
ratio 1.03), but a few ``clk_regs`` trunk nets did not:
``clknet_2_0_0_clk_regs`` (5 loads, 617 um half perimeter) was routed in
2,127 um, round the west end of ``u_hist_ram0`` through the south strip
and up the gap to ``u_fft_ram0``, and its delay rose from 0.47 to 0.64 ns
with 0.69 ns of slew at one load.

Fixes
=====

- Tree stage (commit 721a38c): after the tree repair, a chain of
  ``clkbuf_2`` goes ahead of each clock gate's clock input until its
  registers' mean slow-corner arrival is within half a stage of the mean of
  the ungated registers of its clock.
- ECO stage (commit 8c5f8ec): each round measures the branches again on the
  extracted parasitics and adds or takes out stages (0.17 ns each at ss).
  The tree walks and the chain's procedures stand in ``flow/clock_tree.tcl``,
  which both stages read.

R27 Tree stage with gate balancing on R20's placement
=====================================================

R27 is the tree stage of commit 721a38c on R20's placement (8 threads,
outside make, estimates):

.. code-block:: text

   u_fft_cg.u_cell:   fft_clk      3.591 -> 3.591 ns against clk 3.700 ns, 0 stages
   u_lanes_cg.u_cell: lane clock   3.619 -> 3.619 ns against clk 3.700 ns, 0 stages
   u_nco_cg.u_cell:   nco_clk      3.206 -> 3.719 ns against clk 3.700 ns, 3 stages
   u_rate_cg.u_cell:  rate_clk     3.287 -> 3.811 ns against clk 3.700 ns, 3 stages

Hold before repair went from -0.117 ns (TNS -3.9 ns, R25) to -0.048 ns
(TNS -0.835 ns), and hold repair needed 174 delay cells in place of 346.
Setup after repair: +2.050 ns (estimates).

On R20's routed database with the sign-off parasitics, the ECO step of
commit 8c5f8ec asked for 2 (``fft_clk``), 3 (lanes), 5 (``nco_clk``) and 4
(``rate_clk``) stages; its removal path was exercised once in the same
session.

R28 Clean run at commit 8c5f8ec
===============================

R28 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 0ba7097 (the scripts of 8c5f8ec, with the pending list emptied so
that a clean result could be signed off), with an empty build folder. Stage
times: placement 967 s, tree 207 s, routing 5,644 s (the incremental
reroute after repair left one gcell over capacity, so the stage routed
again in full), ECO 3,516 s at 12 threads, sign-off and own checks about
20 minutes; 3 h 18 min in all.

The tree stage gave R27's figures (same placement). At global routing,
before repair, setup read -1.119 ns on one lane path through a nand2_2
driving 0.284 pF of global route; after repair +0.202 ns, hold -0.019 ns at
ff. The ECO rounds, by the stage's own extraction:

.. code-block:: text

   round 0  setup 0.671/0.000  hold 0.011/0.000  electrical 633
   round 1  setup 0.656/0.000  hold 0.092/0.000  electrical 44
   round 2  setup 0.657/0.000  hold 0.100/0.000  electrical 19
   round 3  setup 0.645/0.000  hold 0.073/0.000  electrical 19

On the extracted parasitics of the routed database (round 0) the branch
means at ss were ``clk`` 3.977, lanes 3.748, ``fft_clk`` 3.902, ``nco_clk``
4.053 and ``rate_clk`` 4.142 ns: with this tree, routing moved the ungated
trunk by 0.28 ns, not R20's 0.45 ns. The ECO step added one stage to the
lane gate and took one from ``rate_clk`` in round 1, and one from
``nco_clk`` in round 3.

Sign-off: **SIGNOFF FAIL**, 28 checks passed, one failed (electrical);
frozen, rebuilt, levels, faults and record not applicable. Figures
(``runs/signoff.csv`` holds them):

- slack: setup +0.645 ns at ss, +4.172 ns at tt, +4.962 ns at ff (shift mode
  +18.765 ns at ss); hold +0.073 ns at ff, +0.150 ns at tt, +0.331 ns at ss.
  19,164 endpoints timed.
- clocks: clock slew 119.4 ps at tt (limit 150); port skew of ``clk``
  0.144 ns at ss (R20: 0.716), 0.090 ns at tt and 0.064 ns at ff, 0 of 174
  port registers over; ``pclk`` 0.048 ns at ss.
- electrical: 18 pins over the 0.5 ns slew limit at ss (worst 1.955 ns), 11
  at tt (1.194 ns) and 11 at ff (0.830 ns); one pin over its capacitance
  limit at ss (``cmd_config[21]$_DFFE_PN0P_/Q``, 440.1 fF against 365.3 fF).
- DRC, LVS, antennas, routing (0 router violations), IR drop 0.23%
  (4.1 mV at 83.8 mW), coverage 99.5% lines and 98.6% branches, mutants
  96.7% and 85%: pass.

Of the project's 14 own checks, 12 passed; ``size_report`` failed because 12
``eco_drive`` buffers and one balance stage had no kind in the size
breakdown (fixed in the next commit: on R28's final database every cell
then has exactly one kind), and the fourteenth is the sign-off itself.

The slew misses lie on six nets: ``cmd_config[21]`` (four loads, 109 um
half perimeter, 2,774 um of wire in the routing stage, up the west edge of
the die beside ``u_hist_ram1``; 1.81 to 1.96 ns), ``u_dechirp_nco.phase_high[13]``
(1.23 to 1.27 ns), and four at 0.63 to 0.76 ns. The ECO's list of nets to
buffer had missed all nets with a bus bit in their name: it looked the
timer's name (``cmd_config[21]``) up in the database, whose names keep the
escapes (``cmd_config\[21\]``), so in every round it found only
``_025229_``. The worst setup and hold paths and the slew report's head
are in ``r28_worst_paths.txt``, the layout in ``r28_final_routed.png``.

The ECO stage also turned the lane gate's new balance stage (clkbuf_2)
into a buf_4, as it does with new small repeaters; its chain then ended
there for the next round's measurement. Clock nets now keep their cells.

R29 Two ECO rounds on R28's final ECO database
==============================================

R29 ran the ECO stage of the working tree after commit 8c5f8ec plus the two
fixes above (database names for the nets to buffer, clock nets keep their
cells) on R28's ECO result, two rounds (``ECO_FROM=eco ECO_ROUNDS=2``, 12
threads, outside make). The rounds, by the stage's own extraction:

.. code-block:: text

   round 0  setup 0.645/0.000  hold 0.073/0.000  electrical 19
   round 1  setup 0.643/0.000  hold 0.084/0.000  electrical 2
   round 2  setup 0.643/0.000  hold 0.100/0.000  electrical 2

Round 1 now found and buffered ``cmd_config[21]``,
``u_dechirp_nco.phase_high[13]`` and ``eng0_wdata[16]``, and their new nets
were routed without the detours. DRC and antennas stayed clean. The
balance step added a stage to ``fft_clk`` and to ``nco_clk`` in round 1
(``nco_clk`` had lost one in R28's third round at +0.093 ns, half a stage
over, and read 0.171 ns early here); the lane gate was not measured, since
its chain ended on R28's buf_4. A dead band of three quarters of a stage
now keeps such a chain as it is; that has not been run yet.

The two pins left are the output of ``_076008_`` (nor4_4) and the
``eco_drive`` buffer beside it at 0.65 ns: each round buffers the net
again, but the slew is the nor4_4's own. At ss its rise transition is
0.24 ns at no load and 0.44 ns at 11 fF from a fast input in the kit's
Liberty, and its input B comes at 0.35 ns from a net of 12 loads, so no
buffer after it can bring its output under 0.5 ns. A stronger cell is not
in the kit; the net needs the nor4 split or a faster input B. R29 is a
trial of the ECO stage alone: it has no sign-off figures.
