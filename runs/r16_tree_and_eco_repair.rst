.. ===========================================================================
.. r16_tree_and_eco_repair.rst  Clock tree repair at the tree stage; ECO
..                              repair on extracted parasitics
.. ===========================================================================

R14's remaining misses, by cause
================================

R14 (one ECO round on R13's routed database) left two classes open at
sign-off: 131 pins over the 0.5 ns slew limit at ss, and 9 register clock
pins over the 150 ps clock slew limit at tt. Both were taken apart on R14's
database and on the sign-off's own reports and parasitics before any change
was made.

Electrical, 131 pins at ss
--------------------------

Every pin was traced to its net in R14's database (``eco.odb``), and each
net's routed length was compared with its pin box:

=================================================  =====  ====  ==============================================
Class                                              Pins   Nets  Example
=================================================  =====  ====  ==============================================
nets through the south-row gaps, routed round      50     25    ``net21401``: span 487 um, routed 2,547 um
one scan-enable tree after ``repair_design``       51     1     ``net20007``: ``buf_16``, 50 loads, 997 um
a level-3 clock net of ``clk_regs``                22     1     ``clknet_3_0_0_clk_regs``: 21 leaf buffers, 938 um
local nets of strong cells, routed round           8      4     ``_027470_``: ``a21oi_4``, span 116, routed 303 um
=================================================  =====  ====  ==============================================

The gap nets are those that the ECO round itself had built (``wire*`` and
``place*`` repeaters between the south strip and the street), and their
routes go round the whole macro row: ``net20120`` leaves its driver at the
bottom of the west gap (x = 546, y = 44 um), runs west along the strip to
x = 11 um, up the west edge and back east along the street to its load at
x = 531, y = 526 um, 1,554 um for a span of 497. The gaps were not full.
Counted from R14's routes, the west gap carries 31 vertical met2 wires and
18 met4 wires at mid-height, against about 80 and 55 tracks.

Cause. The ECO round opened incremental global routing on the routed
database, and the global router then counts every existing wire in its
usage. The round destroyed the wires of the 1,639 nets whose pins changed
and of 825 nets cut at a pin *before* it closed the incremental mode. The
router takes a net's wire out of its usage only when it rips the net up
itself (a dirty net, at the close of the incremental mode), and a wire that
is already gone is not taken out. The old routes of 2,464 nets therefore
stayed in the usage as phantoms, the gap tiles looked full, and the new
nets through them were sent round the row.

The repair could not see the detours either: ``repair_design`` ran on
Steiner estimates (``est::set_parasitics_src placement``), where each of
these nets is a straight 480 um wire with a repeater at each end, and the
scan-enable tree a 780 um Steiner tree within the limit.

Clocks, 9 pins at tt, and 22 clock pins at ss
---------------------------------------------

* ``d_rot_re[2]`` (216 ps) hangs directly on ``clknet_2_1_0_nco_clk``, a
  level-2 net of the gated ``nco_clk`` branch whose other twelve loads are
  leaf buffers, 129 um from its driver.
* Eight pins of ``clknet_leaf_30_clk_regs`` (170 ps): the tree builder had
  put ``hist1_rdata[30]`` on that leaf 442 um from its buffer, and the
  tree stage hangs ``u_fft_ram1``'s ``clk0`` on it (166 um).
* At ss, ``clknet_3_0_0_clk_regs`` (``clkbuf_16``, 21 leaf buffers, 938 um
  of wire) gives 0.54 ns at its loads.

The tree stage's own report showed these before routing: 145 slew
violations on the placement estimates, up to 0.93 ns at ss on the
``clkbuf_4`` level-2 buffers of ``nco_clk``. The tree builder characterises
its buffers up to the kit's transition limit of 1.5 ns, not the
specification's 0.5 ns, and the ECO's upsizing (R14) came after routing and
left the wire of the nets.

Fixes
-----

* Tree stage (commit 1afe535). Registers on a trunk net, or more than 100
  um from their leaf buffer, move to the nearest leaf net of their own
  branch (the branch is followed up through clock buffers to its clock
  gate or port, so a register never changes gate); clock buffers whose net
  gives more than 0.35 ns at ss take ``clkbuf_16``; a net still over 0.40
  ns is split between its driver and a copy of the driver on the same input
  net, the farther half of the loads going to the copy, so that both halves
  keep the level and latency of their siblings.
* ECO stage (commits 1afe535, d0c109a). The global router closes the
  incremental mode before any wire is destroyed by the script, and only
  what it left is ripped up after: nets whose pins changed but that kept a
  wire, and nets cut at a pin. Slew repair runs first on the extracted
  parasitics, then again on Steiner estimates.

R16 ECO round with repair on extracted parasitics
=================================================

R16 ran the ECO stage of commit 1afe535 once on R13's routed database (6 to
8 threads, outside make). Its extraction of R13 gave setup -0.575 ns, hold
+0.043 ns and 375 slew and capacitance misses, as R14's did. On the
extracted parasitics, with the estimator left without a source (EST-0027),
``repair_design`` found 394 slew misses and 144 long wires, resized 350
cells and inserted 178 buffers in 225 nets (RSZ-0034, RSZ-0037, RSZ-0039,
RSZ-0038); setup repair found no miss, and hold repair inserted 169
buffers. The global router then rerouted the 1,655 nets whose pins had
changed itself (none had a wire left to rip up after it), and 812 nets cut
at a pin were ripped up; detailed routing went to 0 violations.

At its own extraction:

.. code-block:: text

   round 0  setup -0.575/-0.575  hold 0.043/0.000  electrical 375
   round 1  setup -1.232/-1.272  hold 0.075/0.000  electrical 180

The detours were gone: the nets that the round built now run 1.0 to 1.1
times their span, where R14's ran 2.4 to 5.2 times. But the nets that this
repair builds have no parasitics in the session, so it took them for ideal
wires: ``wire21681`` (``clkbuf_1``) drives 627 um at 1.65 ns, and the
lane-0 to lane-2 path behind it misses setup by 1.232 ns. Antenna repair
left three nets on ``clkbuf_1`` repeaters over their ratio. Fix (commit
d0c109a): a second ``repair_design`` on Steiner estimates follows the first,
and setup and hold repair run on those estimates.

R17 Tree stage on R13's placement
=================================

R17 ran the tree stage of commit 1afe535 on R13's placement (4 threads,
outside make).

* R17a, without timing the tree again between the steps: the 12 buffers
  were resized, but this session's timer went on giving the slews from
  before the swap (``clknet_3_0_0_rate_clk`` 0.623 ns both before and
  after, where a session that read the saved tree gave 0.228 ns at a sink
  of that net). The split step then worked on stale figures and split 22
  nets, leaves among them, and 31 nets stayed over 0.40 ns.
* R17b, with the constraints read again after each step (which times the
  whole tree anew): 25 registers moved (among them ``d_rot_re[2]``, 129 um
  from a level-2 buffer, to a leaf 75 um away, and ``hist1_rdata[30]``
  from 442 um to 86 um), 12 buffers upsized (the eight level-3 buffers of
  ``rate_clk`` and four level-2 buffers of ``nco_clk``, 0.58 to 0.93 ns),
  9 nets split (six level-3 nets of ``clk_regs``, among them
  ``clknet_3_0_0_clk_regs`` at 0.571 ns, and three of the lane clock), and
  no clock net over 0.40 ns after. The tree stage's slew report went from
  145 violations (R13) to none.

==========================================  ====================  ====================
Tree stage on R13's placement               R13                   R17b
==========================================  ====================  ====================
clock buffers                               709                   718
slew violations in the stage's report       145                   0
setup (ss) before / after repair            +2.255 / +2.258 ns    +1.901 / +2.071 ns
hold (ff) before / after repair             -0.109 / +0.100 ns    -0.183 / +0.100 ns
delay cells after repair                    241                   390
==========================================  ====================  ====================

The upsized buffers of the gated branches bring their registers earlier
against the free-running tree, and hold repair pays for that with 149 more
delay cells.

R18 First closing run at commit 7273e54
=======================================

R18 was started as the closing run (``make signoff SIGNOFF_ARGS=--record``
from a clean checkout at commit 7273e54). It was stopped in the routing
stage once R16 had shown the flaw of that commit's ECO stage; its tree
stage had given the same figures as R17b.

R19 ECO round with two repair passes
====================================

R19 ran the ECO stage of commit d0c109a once on R13's routed database (6
threads, outside make). The first ``repair_design``, on the extracted
parasitics, did what R16's did (394 slew misses, 350 resized, 178 buffers
in 225 nets); the second, on Steiner estimates, found 185 slew misses and
resized 164 cells, among them the ``clkbuf_1`` repeaters of the first pass.
Setup repair found no miss, hold repair inserted 169 buffers, the global
router rerouted the 1,655 nets with changed pins, and detailed routing went
to 0 violations. At its own extraction, and as read again in a separate
session from its database and parasitics:

.. code-block:: text

   round 0  setup -0.575/-0.575  hold 0.043/0.000  electrical 375
   round 1  setup -0.206/-0.206  hold 0.079/0.000  electrical 137

The 137 pins are now small misses on 14 nets (worst 0.76 ns at ss):

* ``clknet_3_0_0_clk_regs`` (22 pins, 0.54 ns): R13's tree, which R19 keeps;
  the tree stage of commit 1afe535 splits this net (R17b).
* the scan-enable tree ``net20007`` (51 pins, 0.51 ns): ``buf_16`` with 50
  loads, one of them the ``SCE`` pin of ``u_lanes_cg`` 450 um from the
  others with 17 antenna diodes; neither pass changed it.
* repeaters on the lane-0 to lane-2 path built by the first pass and only
  resized by the second (``wire21681``, now ``clkbuf_2`` on 627 um, 0.76
  ns), which also carries the setup miss of -0.206 ns;
* seven nets of 12 to 13 pins through the south-row gaps at 0.51 to 0.54
  ns, one SRAM address input (``sram_input20210``, 0.60 ns), and four local
  nets of strong cells routed round (up to 0.69 ns).

Two antenna nets were left after the round's repair (``net19511``,
``net20170``): that commit's repair loop still trusted the checker's
return value, which commit 6eca592 no longer does.

R21 and R22 Further rounds on R19's database
============================================

R21 ran a second round on R19's database with the ECO stage of commit
6eca592 (antenna loop counting from the report), and R22 a third on R21's
database with that of commit 92c1310, which adds two steps after the second
repair pass: repeaters that the round built as ``buf_1`` or ``buf_2`` (or
their clock twins) on nets over 200 um take ``buf_4`` (``buf_8`` over 400
um), and nets that were over the limit at the round's extraction and that
neither pass changed get a ``buf_8`` (beside the driver for six loads or
fewer, else at the centre of the farther half of the loads).

==============================  ==================  ==================  ==================
ECO stage's own extraction      R19 (round 1)       R21 (round 2)       R22 (round 3)
==============================  ==================  ==================  ==================
setup at ss                     -0.206 ns           +0.151 ns           -0.053 ns
hold at ff                      +0.079 ns           +0.101 ns           +0.099 ns
pins over slew or capacitance   137                 88                  64
antenna nets left               2                   3                   0
==============================  ==================  ==================  ==================

Each round's first pass again found 143 or 144 long wires and inserted
about 150 repeaters (which nets they were was not traced). In R22 the
second step strengthened 130 new repeaters and buffered five of nine
stubborn nets (``_027470_``, ``_032660_``, ``_030553_``, ``net22007`` and
half of the scan-enable tree). Of R22's 64 pins, 22 are on R13's old clock
tree; the rest lie on ``clkbuf_2`` repeaters of that round on nets under 200
um that gained antenna diodes after routing (up to 0.91 ns), and on the
``buf_8`` half of the scan-enable tree (26 pins, 0.55 ns). Commit 93152a4
therefore makes every weak repeater of a round ``buf_4`` at least, gives a
split net ``buf_16``, and runs the stage on 12 threads.

R23, a clean run at commit 92c1310, was stopped in its routing stage once
R22 had shown these leftovers.

R20 Closing run at commit 6eca592
=================================

R20 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout at
commit 6eca592 with an empty build folder, the tree stage at 8 threads,
routing at 8 and the ECO stage at 8, about three hours in all:

==========================================  ==========================================
Stage                                       R20
==========================================  ==========================================
synthesis                                   56,006 cells, 46 s
placement                                   63,109 cells, setup +2.283 ns, 604 s
tree stage                                  25 registers moved, 12 buffers upsized, 9 nets split, no clock net over 0.40 ns; setup +2.071 ns, hold (ff) +0.100 ns after repair, 390 delay cells, 92 s
at global routing, before / after repair    setup -0.154 / +0.494 ns, hold (ff) +0.033 / +0.070 ns (R13: -1.076 / -1.216 ns)
routing stage                               0 router violations, 22 antenna nets after routing, 0 after two rounds, 3,075 s (R13: 4,586 s)
ECO, own extraction, rounds 0 to 3          setup +0.905, -0.109, -0.070, -0.303 ns; hold (ff) -0.051, +0.088, +0.091, +0.101 ns; 262, 130, 69, 63 pins over; 5,488 s
ECO repair, rounds 1 to 3                   first pass 457, 99, 56 slew misses and 151, 145, 145 long wires (179, 158, 147 buffers); second pass 200, 29, 30 slew misses
==========================================  ==========================================

At sign-off (both modes, every corner): ``SIGNOFF FAIL``, 25 checks passed
(DRC, LVS, antennas, routing, grid, IR drop 0.23% at 83.9 mW, gate-level
simulation, the netlist proofs, coverage 99.5% / 98.6%, mutants 96.7% /
85%, hold at every corner with +0.101 ns at ff), three failed, and 13 of the
project's 14 own checks passed (the fourteenth is the sign-off itself). The
tool's own lines:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.3034 ns (at least 0), g_lane[2].u_nsss_lane.s2_d_minus_c[4]$_DFF_P_/Q to g_lane[2].u_nsss_lane.s3_k2[17]$_DFF_P_/D; 1 of 8850 endpoints miss, by 0.3034 ns in all
   fail port_skew/func/ss_100C_1v60/clk: 0.71576 ns (at most 0.5), u_status_cdc.src_hold[12]$_DFFE_PP_/CLK at 4.41, mean 3.694; 78 of 174 port registers over
   fail slew/func/ss_100C_1v60: 63 pins over; worst cmd_config[2]$_DFFE_PN0P_/D 0.7345 ns (at most 0.5), _076037_/Y 0.7345 ns (at most 0.5)
   pass slew/func/tt_025C_1v80 (clocks): 104.71 ps (at most 150), u_sample_in.skid_entry[22]$_DFFE_PP_/CLK; 0 of 4257 pins over

Against R14, clock slew is met (104.7 ps against 216 ps), slew at tt and ff
is met (R14: 26 and 7 pins over), and slew at ss is down from 131 to 63
pins. New misses are the port skew of ``clk`` at ss and one setup endpoint.

Diagnosis, by class (from the sign-off's reports and a separate reading of
the final database with its ss parasitics):

* Port skew. The port registers of ``clk`` sit on leaves whose arrivals at
  ss run from 3.98 ns (leaves 69 to 73 of ``clk_regs``) to 4.63 ns (leaves
  0 to 10, 102 to 110), a spread of 0.65 ns (R14: 0.37 ns). The split copies
  of the tree stage hang on the level-2 nets beside the buffers they copy
  and make those nets heavier (``clknet_2_0_0_clk_regs`` reaches 0.69 ns at
  its loads), while each split half runs faster than an unsplit sibling; the
  latest register, ``u_status_cdc.src_hold[12]``, is one that the tree stage
  moved to another leaf. The splitting fixed the slew of the trunk and
  unbalanced the tree.
* Setup, one endpoint. The path stays within lane 2 but runs 12.2 ns
  through 23 buffers, eight of them built by the ECO rounds. Each round's
  first repair pass, on extracted parasitics, found 145 to 151 long wires
  and inserted 147 to 179 buffers (which nets they were in each round was
  not traced), and the setup figure of the rounds went -0.109, -0.070,
  -0.303 ns.
* Electrical at ss: 45 pins on the scan-enable tree ``net20007`` (0.51 ns,
  which this commit's ECO does not yet split), 11 on the two level-2 nets of
  ``clk_regs`` that carry split copies (0.69 and 0.52 ns), and 7 on three
  local nets of strong cells (up to 0.73 ns).

The record of the run is ``runs/signoff.csv``; its worst setup and hold
paths are in ``r20_worst_paths.txt`` and its routed picture in
``r20_final_routed.png``.

Next steps, from this diagnosis: place a split copy beside the buffer that
it copies and balance the split halves against their siblings (or keep the
trunk's fanout down in the tree builder instead of splitting after it);
leave the re-homed registers on leaves of the same level-3 net; give the
ECO's first pass no wire-length limit, so that long wires are buffered only
once; and split the scan-enable tree at its far load (commit 93152a4 does
this last step, and makes every weak repeater of a round at least ``buf_4``).

R25 Tree stage with the split copy beside its original
======================================================

After R20, two changes were made to the tree stage and tried on R20's
placement (commit 89a117c, 3 threads, outside make; estimates only,
no routing): a split copy now stands beside the buffer that it copies
instead of at the centre of its loads, and a register moves to the nearest
leaf among its closest relatives (the leaves below its own net, then its
siblings, then those of the next net up) instead of the nearest leaf of
the whole branch. A first attempt stopped on a Tcl error in the new
placement line (``ll`` is no method of an odb box) and was run again.

On the tree stage's placement estimates at ss, the arrivals at the leaf
buffers of each branch compare as follows (first register of each leaf,
``arrival_max_rise``):

===============  ==========================  ==========================  ==========================
Branch           R13 tree, no repair          R20 tree                    R25 tree
===============  ==========================  ==========================  ==========================
``clk_regs``     3.636 to 4.034 (0.399 ns)   3.662 to 3.961 (0.299 ns)   3.587 to 3.812 (0.225 ns)
lane clock       3.617 to 3.831 (0.214 ns)   3.596 to 3.770 (0.174 ns)   3.573 to 3.770 (0.197 ns)
``nco_clk``      3.636 to 3.911 (0.275 ns)   3.121 to 3.230 (0.109 ns)   3.121 to 3.245 (0.124 ns)
``rate_clk``     3.694 to 3.891 (0.196 ns)   3.261 to 3.347 (0.086 ns)   3.261 to 3.347 (0.086 ns)
``fft_clk``      3.691 to 3.799 (0.108 ns)   3.595 to 3.757 (0.163 ns)   3.567 to 3.754 (0.187 ns)
===============  ==========================  ==========================  ==========================

Hold before repair improved from -0.183 ns (TNS -14.4 ns) to -0.117 ns
(TNS -3.9 ns), and repair needed 346 delay cells in place of 390. These are
estimates: R20's tree read 0.299 ns here and gave a port skew of 0.716 ns
at sign-off, so whether the change meets the port skew limit is for the
next routed run to show. The gated branches ``nco_clk`` and ``rate_clk``
arrive about 0.4 ns before ``clk_regs`` once their buffers are upsized,
which the estimates show for R20 and R25 alike.

R26 ECO round without a wire-length limit in the first pass
===========================================================

R26 ran one ECO round on R20's routed database with the ECO stage of commit
93152a4 and the first repair pass given no wire-length limit (4 threads,
outside make). The first pass found R20's 457 slew misses and inserted 32
buffers in 110 nets (R20's round 1: 179 buffers in 246 nets with 151 long
wires); the second pass, which kept the 400 um limit, then found 147 long
wires and inserted 148 buffers. It was stopped after the round's repair,
before routing, to keep the cores for the clean run at commit 93152a4: the
finding was already in. Commit 454cfe7 gives neither pass a wire-length
limit; this has not been run yet.

R24 Clean run at commit 93152a4, stopped in its ECO stage
=========================================================

R24 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout at
commit 93152a4, started after R22 (ECO stage at 12 threads). Its stages up
to routing gave R20's figures (the inputs of those stages are the same).
Its ECO rounds, by the stage's own extraction:

.. code-block:: text

   round 0  setup 0.905/0.000  hold -0.051/-0.119  electrical 262
   round 1  setup -0.327/-0.327  hold 0.089/0.000  electrical 64
   round 2  setup -0.146/-0.146  hold 0.100/0.000  electrical 14

Against R20's rounds (130 and 69 pins), the strengthened repeaters and the
buffered stubborn nets took the slew misses down faster; round 2 buffered
half of the scan-enable tree (22 of 44 loads) and one net of a port
register. Setup stayed negative, as R20's diagnosis of the long-wire
repair predicts (that limit goes in commit 454cfe7). The run was stopped
during its third round, before sign-off, to end the session's work within
its time; it has no sign-off figures.
