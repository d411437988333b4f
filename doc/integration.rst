.. ===========================================================================
.. integration.rst    Integration notes for the cell searcher block
.. ===========================================================================

###############################
Cell searcher integration notes
###############################

1 Design
========

The cell searcher is delivered as one hardened, flat block named
``cell_searcher`` on sky130hd. It holds about 64,900 placed standard cells
(run R43) and eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, runs its
core at 75 MHz and is controlled over APB at 25 MHz. Its outline is a wide
rectangle with a keep-out square at the northeast corner, behind which the RF
synthesizer PLL is placed, and its size is given in specification section
11.1. All signal pins lie on the west and south edges.

References in parentheses, such as (specification 11), are to sections of the
Cell searcher specification. The ports and protocols are described in the
Cell searcher interface datasheet. Run R44, ``make signoff`` on the
layout of the RTL of commit d3ee9b5 (specification 2.2) with the flow of
commit 3f2fb19, signed the block off (SIGNOFF PASS). The figures quoted
here come from R44 and its record (runs/r43_reset_order.rst)
unless another run is named.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, listed in the table below with the uncertainties
of the constraints of each mode. They are asynchronous to each other, and the
block makes no assumption about their phase or the ratio of their
frequencies beyond the periods given. Every path between them passes a
two-flop synchronizer or a request and acknowledge crossing.

=======  ========  =========  ==========  =========  =======  ====================
Clock    Pin edge  ``func``   ``shift``   Setup      Hold     Serves
                   period     period      uncert.    uncert.
=======  ========  =========  ==========  =========  =======  ====================
clk      west      13.333 ns  50 ns       0.4 ns     0.05 ns  sample path, search,
                                                              result
pclk     south     40 ns      50 ns       1.2 ns     0.05 ns  APB slave, interrupt
=======  ========  =========  ==========  =========  =======  ====================

The chip's clock jitter and its skew to the block's two clock pins must stay
inside these uncertainties. Cell and net delays carry a derate of 5% early
and late, and the SRAM, which has a typical view only, 10% (specification
12.2, 12.3). The mean clock arrival at the port registers of run R44 at the
slow corner (the sign-off's clock check) is 3.80 ns on ``clk`` and 1.57 ns
on ``pclk``, and the Liberty views carry the insertion delay (section 7).

2.2 Resets
----------

The two resets are listed in the table below. Each is active low, asserted
asynchronously and released through a two-flop synchronizer on each clock
(specification 2.1). The two may be asserted and released in any order and
at any time, and both clocks must run while a reset is held, except in test
mode, as specification 2.3 allows.

=======  ================================  ======================================
Reset    Clears                            Minimum low time
=======  ================================  ======================================
rst_n    the core: search, sample path,    4 cycles of the slower clock: 160 ns
         result register                   in ``func``, 200 ns in ``shift``
presetn  the APB registers and interrupt   as ``rst_n``
=======  ================================  ======================================

Either reset ends every transfer in both clock crossings, the other side at
an edge of its own clock (specification 2.1).
At power-up both resets are held low until both clocks run, and then for the
minimum time. After the release the chip can proceed as follows:

1. An APB access may start in the first ``pclk`` cycle after ``presetn``
   rises. The slave inserts wait states until its reset synchronizer has
   released.
2. Software waits until ``STATUS.CORE_RESET`` reads 0 before it writes
   ``CTRL.START``, because a START is ignored while the core is in reset.
3. The front end presents samples whenever it has them. ``smp_ready`` rises
   once the core has left reset, and the first strobe aligns the frame
   counter.

A reset of the core alone ends a running search with end code 3 and an
interrupt. A reset of the APB side alone leaves a running search going
(specification 2.2).

2.3 Modes
---------

The block has the three modes listed in the table below, each with its own
SDC (section 7). ``scan_en`` selects the scan input of every flip-flop and
opens every clock gate through its test enable. ``test_mode`` makes each
reset synchronizer pass its port reset straight through.

===========  ===========  =============  ==============  ==========================
Mode         ``scan_en``  ``test_mode``  Clocks          Use
===========  ===========  =============  ==============  ==========================
``func``     0            0              13.333, 40 ns   functional operation
``shift``    1            1              50, 50 ns       scan shift (section 8)
``capture``  0            1              13.333, 40 ns   at-speed scan capture
                                                         (section 8)
===========  ===========  =============  ==============  ==========================

In functional use ``scan_en`` and ``test_mode`` are tied to 0.

3 Pins
======

3.1 Sides and rules
-------------------

Every signal pin lies on the west or the south edge, on the die boundary,
and none on the north or east edge. The west pins are on met3 and the south
pins on met2. The rules that place them are given in specification section
11.7.

The table of section 3.2 is generated from the DEF of the final database
by ``make pin-order``, and its header names the DEF. It is regenerated
whenever the floorplan moves a pin, and is never edited by hand.

3.2 Pin table
-------------

.. pin-order begin

The table below is generated by ``scripts/pin_order.py`` from
``build/cell_searcher/final.def`` (design ``cell_searcher``). It lists the 197
signal pins, 29 on the west edge, 168 on the south edge. Positions are the pin
centres along the edge in die coordinates, and the order counts from the north
end of the west edge and from the west end of the south edge. Bus bits that
stand next to each other in bit order share one row.

================  =====  =====  ==================  ==========
Pin               Edge   Layer  Position (um)       Order
================  =====  =====  ==================  ==========
clk               west   met3   812.94              1
rst_n             west   met3   806.14              2
smp_valid         west   met3   799.34              3
smp_ready         west   met3   792.54              4
smp_strobe        west   met3   785.74              5
smp_i[0:11]       west   met3   778.94 to 704.14    6 to 17
smp_q[0:11]       west   met3   697.34 to 622.54    18 to 29
pclk              south  met2   483.69              1
presetn           south  met2   484.61              2
apb_paddr[0:11]   south  met2   485.53 to 495.65    3 to 14
apb_penable       south  met2   496.57              15
apb_prdata[0:31]  south  met2   497.49 to 526.01    16 to 47
apb_pready        south  met2   526.93              48
apb_psel          south  met2   527.85              49
apb_pslverr       south  met2   528.77              50
apb_pwdata[0:31]  south  met2   529.69 to 558.21    51 to 82
apb_pwrite        south  met2   559.13              83
irq               south  met2   560.05              84
res_data[0:63]    south  met2   1015.91 to 1073.87  85 to 148
res_ready         south  met2   1074.79             149
res_valid         south  met2   1075.71             150
scan_en           south  met2   1561.93             151
test_mode         south  met2   1562.85             152
scan_in[0:7]      south  met2   1563.77 to 1570.21  153 to 160
scan_out[0:7]     south  met2   1571.13 to 1577.57  161 to 168
================  =====  =====  ==================  ==========

The feed points of the supply pins lie at the strap ends listed below.

* ``VDD``: 50 on the west edge on met5 and 50 on the east edge on met5
* ``VSS``: 51 on the west edge on met5 and 51 on the east edge on met5

.. pin-order end

4 Keep-out and routing layers
=============================

4.1 Keep-out
------------

The square at the northeast corner of the block is a keep-out for the RF
synthesizer PLL beyond it (specification 11.2). It holds no cells, no
macros and no signal wires. The block's obstruction on met1 to met4 covers
the square and runs on through the die margin to the north and east die
edges. Only the block's met5 power straps cross it.

The chip must route no signals over the keep-out or next to the PLL through
this corner, and must bring no signal to the north or east edge of the block.
The east feed points of the met5 straps that cross the keep-out lie at the
east edge beside it, and are joined on met5 only (section 5).

4.2 Layers
----------

The use of each metal layer inside the block is given in the table below.

==========  ==============================================================
Layer       Use
==========  ==============================================================
met1        standard-cell rails, signal routing
met2        signal routing, south pins
met3        signal and clock routing, west pins
met4        signal and clock routing, vertical power straps, SRAM rings
met5        horizontal power straps across the whole die, no signal of
            the block
==========  ==============================================================

Met1 to met4 are taken by the block over its whole area, so the chip routes
no signal across it on these layers. On met5 the chip may route between the
straps, except over the keep-out, and it joins the supplies only at the strap
ends of section 5.

5 Power
=======

5.1 Supply connection
---------------------

The block has one supply, ``VDD`` and ``VSS`` at 1.8 V nominal. It presents
them as horizontal met5 straps, 1.6 um wide, that run across the whole width
of the die, the keep-out included (specification 11.8). The chip feeds the
block at both ends of every met5 strap, on the west and the east die edges,
and must connect every one of these feed points (specification 13.3). Their
number is listed under the pin table of section 3.2. The grid and its drop
figures assume all of them, and the current in the via next to a feed point
stays low only when it is shared by all.

The standard cells take ``VDD`` and ``VSS`` through met4 straps and met1
rails. Each SRAM's ``vccd1`` and ``vssd1`` are joined to ``VDD`` and ``VSS``
inside the block, through the met5 straps that cross the macro's met4 ring.
No other supply pin is brought out.

5.2 IR drop
-----------

In a hierarchy the static drops of the levels add, so the IR budget is
shared between them. The block's limit of 3% per rail (54 mV) is its own
share. It covers the drop from the feed points to every cell and macro supply
pin, analysed with all feed points of a net held at one potential, and with
every SRAM at 5 mW or more (specification 13). The drop of the chip's grid
from its pads to the feed points, and any spread between the feed points, are
the chip's share and come on top. The two shares and the supply tolerance
together must keep every cell of the block at or above the 1.60 V of the
slow corner (specification 13.2).

The drop of run R44, from the sign-off's static analysis on the workload
test, is given in the table below. The analysis drew 83.9 mW in total, 47 mA
at 1.8 V, with 6.46 mW in each SRAM.

=======  ==================  =======
Net      Worst static drop   Limit
=======  ==================  =======
VDD      4.25 mV (0.24%)     54 mV
VSS      4.10 mV (0.23%)     54 mV
=======  ==================  =======

6 Port timing
=============

Each interface has a share of its clock period outside the block, given as
an input or output delay in specification section 12.5 and in the SDC of
each mode. The chip must deliver every input within its input delay after the
clock edge, and the logic that an output feeds outside the block must take no
more than the output delay before the next edge. The minimum delay is 0 on
every port, so the hold of an input is checked at the edge itself. The delays
count from the mean arrival of the clock at the block's port registers. Every
input is assumed to be driven by a ``sky130_fd_sc_hd__buf_4`` and every output
to drive at most 20 fF.

``irq`` is a level on ``pclk``, and an interrupt controller on another clock
must synchronize it. ``rst_n`` and ``presetn`` are asynchronous inputs and
need no timing from the chip beyond their minimum low time.

7 Hand-off views
================

The views of the routed block are written from the final database by ``make
views`` into ``build/cell_searcher/views/`` and are not committed. ``make
check-views`` then holds them to the final DEF and netlist. ``make signoff``
rebuilds the block from a clean checkout and runs the sign-off checks on it.
The views of run R44 come from the signed-off database, and its view check
passed.

The views and their use at the chip level are listed in the table below.

=======  ================================  ============================================
View     File in ``views/``                Content and use
=======  ================================  ============================================
GDS      ``cell_searcher.gds``             layout for the chip's stream-out, with the
                                           eight SRAM layouts and every via merged, a
                                           copy of ``final.gds``
LEF      ``cell_searcher.lef``             abstract for floorplanning and routing: the
                                           die outline, every signal pin with its layer
                                           and position, ``VDD`` and ``VSS`` as pins on
                                           the full met5 straps, obstructions on li1 to
                                           met4 over the whole die and on met5 over the
                                           keep-out between the straps
Liberty  ``cell_searcher_<corner>.lib``    timing model of the functional mode for the
                                           chip's timing, at ss_100C_1v60, tt_025C_1v80
                                           and ff_n40C_1v95
netlist  ``cell_searcher.v``               gate-level netlist with the scan chains, for
                                           simulation and equivalence checks
netlist  ``cell_searcher_power.v``         the same netlist with ``VDD`` and ``VSS``
                                           ports and supply connections, for LVS and
                                           power-aware simulation
SPEF     ``cell_searcher_<corner>.spef``   parasitics at the same three corners,
                                           extracted with the max, nominal and min
                                           rules as in sign-off
SDC      ``cell_searcher_func.sdc``,       constraints of each mode, for timing the
         ``cell_searcher_shift.sdc``,      block with its netlist and parasitics
         ``cell_searcher_capture.sdc``
=======  ================================  ============================================

Fill and tap cells are left out of both netlists. The met5 obstruction over
the keep-out keeps the chip's signal routes out of it (section 4), while the
met5 straps stay open for the feed points (section 5.1).

7.1 Timing models
-----------------

Each model is written in a timing session with one corner loaded. With two
corners loaded, the fast model took the slow clock-to-output delays, which
would hide hold violations at the chip level. The constraints are those of
the functional mode without the driving cells, so that no port driver is
counted into the arcs. Each input has a setup and a hold arc to its clock
and each output a clock-to-output arc. The clock pins carry the block's
insertion delay, so at the chip level the block is timed from its clock pins.
The arcs include the block's derates, 5% on cells and nets and 10% on the
SRAMs.

The ports in the table below have fewer arcs, for the reasons given.

=====================================  ==========  ===============================
Ports                                  Arcs        Reason
=====================================  ==========  ===============================
``scan_en``, ``test_mode``             none        held at 0 in the functional
                                                   mode
``apb_paddr[1:0]``                     none        unread, the registers are
                                                   word-addressed
``apb_pwdata[15:10]``,                 none        unread, no register field lies
``apb_pwdata[31:25]``                              in these bits
``apb_prdata[29:26]``,                 none        constant 0, no register field
``apb_prdata[31]``                                 lies in these bits
``rst_n``, ``presetn``                 setup only  released through synchronizers,
                                                   with no hold check
=====================================  ==========  ===============================

The SRAM has a typical Liberty view only. Every model times the SRAMs with
that view and a derate of 10%, so the arcs of paths through the SRAMs are
estimates at every corner, and each model says so in its header.

7.2 Constraints
---------------

The mode SDCs of the design source a helper of the installed sign-off tool,
which counts the port delays from the mean clock arrival at the registers
(section 6). Integration does not have that helper (design review RV-7). The
SDCs handed off are written by the timer from the mode SDCs on the final
database and stand alone. They source nothing, and every port delay is a
number, counted from the clock pin of the register nearest the mean arrival,
which ``-reference_pin`` names. On run R6, read with the netlist and the SPEF
of ss or ff in a fresh session, they gave the slacks of the final stage
exactly; that comparison was not repeated on R13, R34, R41, R42 or R44, whose view
checks passed. Each holds the clocks, the case analysis of ``scan_en`` and
``test_mode``, the port delays, drivers and loads, the derates and the bounds
on the crossings and the reset ports.

7.3 View check
--------------

``make check-views`` passes only if all of the following hold:

- every view exists and is not empty,
- the LEF's size is the die of the final DEF, and its pins are the netlist's
  ports with the layers and positions of the DEF,
- the LEF's supply pins are the DEF's met5 shapes, and no obstruction covers
  them,
- the GDS holds the eight SRAM layouts,
- each model has the arcs of section 7.1 and the clocks ``clk`` and ``pclk``,
  and the ff model's clock-to-output delays are below the ss model's,
- each SDC sources nothing and gives every port delay as a number.

``make check-views-fail-demo`` damages copies of the views and expects the
check to fail on each.

8 Scan
======

Every flip-flop is a scan flip-flop, stitched into eight chains by clock
domain and location. Each chain runs from ``scan_in[i]`` to ``scan_out[i]``.
The chains of run R44 are listed in the table below, with the lengths that
the scan flush check (``tests/scan/run_scan_flush.sh``) measured on the final
netlist. Their 4,262 flip-flops are every flip-flop of the block.

=====  =======  ===============  ===============  ===========
Chain  Clock    Input            Output           Flip-flops
=====  =======  ===============  ===============  ===========
0      clk      ``scan_in[0]``   ``scan_out[0]``  584
1      clk      ``scan_in[1]``   ``scan_out[1]``  584
2      clk      ``scan_in[2]``   ``scan_out[2]``  584
3      clk      ``scan_in[3]``   ``scan_out[3]``  584
4      clk      ``scan_in[4]``   ``scan_out[4]``  584
5      clk      ``scan_in[5]``   ``scan_out[5]``  584
6      clk      ``scan_in[6]``   ``scan_out[6]``  583
7      pclk     ``scan_in[7]``   ``scan_out[7]``  175
=====  =======  ===============  ===============  ===========

In the shift mode the tester holds ``scan_en`` = 1 and ``test_mode`` = 1,
runs both clocks at 50 ns (20 MHz), and keeps ``rst_n`` and ``presetn`` high
and steady. Every clock gate is then open through its test enable, and each
reset synchronizer passes its port reset straight through, so a 0 shifted
into a synchronizer stage never clears a domain (specification 2.1, 10). The
stages of a synchronizer stay consecutive in their chain, and no chain ends
on a first stage. The chain lengths change with every placement and are
taken from the scan chain report of the delivered database.

For the capture pulses the tester sets ``scan_en`` = 0, keeps ``test_mode``
= 1 and the resets high, and pulses the clocks at their functional periods
(13.333 ns and 40 ns). The flip-flops then take their functional data and
the clock gates follow their enables, while each reset synchronizer still
passes its port reset through. The ``capture`` SDC times this mode with the
port budgets of ``func``, and bounds ``rst_n`` and ``presetn`` by one
period of each clock through the bypass.

9 Front end
===========

The front-end decimator delivers complex samples at 240 ksps, 12 bits each
for I and Q in two's complement, through ``smp_valid`` and ``smp_ready``.
Samples may come in bursts of up to one per ``clk`` cycle. The carrier must be
placed so that NB-IoT subcarrier k (0 to 11) lies at (k - 6) x 15 kHz plus
the unknown frequency offset, which puts subcarrier 6 at 0 Hz and the
subcarrier centres from -90 to +75 kHz (specification 4.1). The frequency
estimator was checked in the reference model for offsets of -40 to +40 kHz
(specification 7.4).

The neighbouring NPSS detector drives ``smp_strobe`` with the first sample of
each NPSS subframe it finds, within two samples either way (specification
14.1). Each capture latches the position of its own strobe, the block
refines the NPSS start over the five starts from two samples before to two
after it, and places the NSSS window from that strobe and the chosen start
(specification 7.9). A strobe that is off by more than two samples is not
corrected. The three captures behind a taken frame must have their strobes
at the same frame position.

10 Software sequence
====================

A search is run from software as follows:

1. After reset, read ``ID`` to check the code 0x4353 and the lane count, and
   wait until ``STATUS.CORE_RESET`` reads 0.
2. Write 1 to ``IRQ_ENABLE.DONE`` to use the interrupt, and write 1 to
   ``IRQ_STATUS.DONE`` to clear an old end.
3. Write ``CONFIG`` (repetitions, parity, scale and timeout) and
   ``CELL_RANGE``.
4. Write 1 to ``CTRL.START``. ``STATUS.BUSY`` reads 1 from then on. If it
   reads 0, the START was ignored.
5. Wait for ``irq``, or poll ``STATUS.BUSY`` until it reads 0. Software also
   keeps a time limit and writes ``CTRL.STOP`` when it expires,
   because the block's timeout counts accepted samples and does not advance
   while the front end delivers none.
6. Read ``STATUS`` for the end code and the passes, and ``PASS_CYCLES`` if
   needed, then write 1 to ``IRQ_STATUS.DONE``.
7. With end code 0, the record is on ``res_data``. Its consumer takes it
   through ``res_valid`` and ``res_ready`` and judges the ``metric`` against
   a threshold.
8. The frame counter is aligned by a strobe, not by the cell's frame
   numbering, so the NSSS may lie in frames of either parity. Without a good
   metric, or after a timeout, software changes ``CONFIG.PARITY`` and starts
   the search again.

End code 1 follows a STOP, end code 2 a timeout (no pass ended within
``CONFIG.TIMEOUT`` frames, often because no strobes arrived), and end code 3
a reset of the core. No record is delivered for these.

11 Known limitations
====================

The limitations that concern integration are listed in the table below. The
limitations of the algorithm are given in specification section 14.

===============================  ===============================================
Item                             Limitation
===============================  ===============================================
sign-off                         The layout was signed off by run R44
                                 (SIGNOFF PASS) with a setup margin of
                                 0.607 ns at ss and a hold margin of
                                 0.102 ns at ff, for the block alone. The
                                 chip's timing reads the hand-off views
                                 (section 7).
SRAM timing                      The SRAM has a typical timing view only, so
                                 every path through a macro is an estimate at
                                 the slow and fast corners (specification 12.3).
size                             The block places about 64,900 cells against
                                 the 38,000 of the plan, with three lanes, the
                                 fewest allowed.
pin table                        The table of section 3.2 is that of run R44's
                                 final database. A floorplan that moves the
                                 pins needs a new final database and ``make
                                 pin-order`` before hand-off.
timeout                          ``CONFIG.TIMEOUT`` counts accepted samples, so
                                 a front end that delivers none holds a search
                                 for ever. Software keeps its own time limit
                                 (section 10).
strobe and frame counter         An error of ``smp_strobe`` of more than two
                                 samples is not corrected, and the frame
                                 counter drifts against the received timing
                                 between searches (specification 14.1, 14.2).
===============================  ===============================================
