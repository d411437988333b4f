.. ===========================================================================
.. integration.rst    Integration notes for the cell searcher block
.. ===========================================================================

###############################
Cell searcher integration notes
###############################

1 Design
========

The cell searcher is delivered as one hardened, flat block named
``cell_searcher`` on sky130hd. It holds about 38,000 standard cells and eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, runs its core at 75 MHz and is
controlled over APB at 25 MHz. Its outline is a wide 3:2 rectangle with a
keep-out square at the northeast corner, behind which the RF synthesizer PLL
is placed. All pins lie on the west and south edges.

References in parentheses, such as (specification 11), are to sections of the
Cell searcher specification. The ports and protocols are described in the
Cell searcher interface datasheet.

2 Clocks and resets
===================

2.1 Clocks
----------

The block has two clocks, listed in the table below. They are asynchronous to
each other, and the block makes no assumption about their phase or the ratio
of their frequencies beyond the periods given. Every path between them passes
a two-flop synchronizer or a request and acknowledge crossing.

=======  ========  ======================  ======================  =============
Clock    Pin edge  Functional mode         Shift mode              Serves
=======  ========  ======================  ======================  =============
clk      west      13.333 ns (75 MHz)      50 ns (20 MHz)          sample path,
                                                                   search, result
pclk     south     40 ns (25 MHz)          50 ns (20 MHz)          APB slave,
                                                                   interrupt
=======  ========  ======================  ======================  =============

The chip's clock jitter and its skew to the block's clock pins must stay
inside the setup and hold uncertainties of specification section 2.

2.2 Resets
----------

``rst_n`` resets the core and ``presetn`` the APB side. Each is active low,
asserted asynchronously and released through a two-flop synchronizer on each
clock (specification 2.1). The two may be asserted and released in any order
and at any time. A reset must be held low for at least 4 cycles of the slower
clock with both clocks running (specification 2.3).

At power-up both resets are held low until both clocks run, and then for the
minimum length. After the release the chip can proceed as follows:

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

3 Pins
======

3.1 Sides and order
-------------------

Every pin lies on the west or the south edge, and none on the north or east
edge. The order is listed in the table below. Buses run from bit 0 upward.

=====  =====  ===============================================================
Edge   Count  Pins in order
=====  =====  ===============================================================
west   29     north to south: ``clk``, ``rst_n``, ``smp_valid``,
              ``smp_ready``, ``smp_strobe``, ``smp_i[0]`` to
              ``smp_i[11]``, ``smp_q[0]`` to ``smp_q[11]``
south  168    west to east: ``res_data[0]`` to ``res_data[63]``,
              ``res_ready``, ``res_valid``, ``pclk``, ``presetn``,
              ``apb_paddr[0]`` to ``apb_paddr[11]``, ``apb_penable``,
              ``apb_prdata[0]`` to ``apb_prdata[31]``, ``apb_pready``,
              ``apb_psel``, ``apb_pslverr``, ``apb_pwdata[0]`` to
              ``apb_pwdata[31]``, ``apb_pwrite``, ``irq``, ``scan_en``,
              ``test_mode``, ``scan_in[0]`` to ``scan_in[7]``,
              ``scan_out[0]`` to ``scan_out[7]``
=====  =====  ===============================================================

3.2 Positions
-------------

The pins are placed by the rules of specification section 11.7, with the
west group centred on the logic street between the two macro rows. On the
frozen core of 2,066.78 x 1,379.04 um the west group spans 190.4 um about a
centre 709.6 um above the south edge of the core, and the south pins stand at
a pitch of 11.90 um. The pins sit on the die edge, 10 um outside the core.

4 Keep-out and PLL
==================

The square of W/5 on a side at the northeast corner of the core, 413.36 um
on the frozen outline, is a keep-out for the RF synthesizer PLL beyond it. It holds no
cells, no macros and no signal wires. The block's obstruction on met1 to met4
covers the square and runs on through the die margin to the north and east
die edges. Only the block's met5 power straps cross it.

The chip must route no signals over the keep-out or next to the PLL through
this corner, and must bring no signal to the north or east edge of the block.
The east feed points of the met5 straps in the top W/5 of the block lie at
the east edge beside the keep-out, and are joined on met5 only (section 5).

5 Power
=======

5.1 Supply connection
---------------------

The block has one supply, ``VDD`` and ``VSS`` at 1.8 V nominal. It presents
them as horizontal met5 straps that run across the whole width of the die,
the keep-out included (specification 11.8). The chip feeds the block at both
ends of every met5 strap, on the west and the east die edges, and must
connect every one of these feed points (specification 13.3). The grid and
its drop figures assume all of them, and the current in the via next to a
feed point stays low only when it is shared by all.

The standard cells take ``VDD`` and ``VSS`` through met4 straps and met1
rails. Each SRAM's ``vccd1`` and ``vssd1`` are joined to ``VDD`` and ``VSS``
inside the block, through the met5 straps that cross the macro's met4 ring.
No other supply pin is brought out.

5.2 IR drop
-----------

In a hierarchy the static drops of the levels add, so the IR budget is
shared between them. The block's limit of 3% per rail is its own share. It
covers the drop from the feed points to every cell and macro supply pin,
analysed with all feed points of a net held at one potential and with the
current of specification section 13.1. The drop of the chip's grid from its
pads to the feed points, and any spread between the feed points, are the
chip's share and come on top. The two shares and the supply tolerance
together must keep every cell of the block at or above the 1.60 V of the
slow corner (specification 13.2).

6 Port timing
=============

Each interface has a share of its clock period outside the block, given as
an input or output delay in specification section 12.5. The chip must
deliver every input within its input delay after the clock edge, and the
logic that an output feeds outside the block must take no more than the
output delay before the next edge.
The minimum delay is 0 on every port, so the hold of an input is checked at
the edge itself. The delays count from the mean arrival of the clock at the
block's port registers. Every input is assumed to be driven by a
``sky130_fd_sc_hd__buf_4`` and every output to drive at most 20 fF.

``irq`` is a level on ``pclk``, and an interrupt controller on another clock
must synchronize it.

7 Hand-off views
================

The views of the routed block are listed in the table below. ``make
views`` writes them to ``build/cell_searcher/views/`` after every flow stage
before them, and ``make gds`` writes the layout to
``build/cell_searcher/final.gds``. ``make signoff`` rebuilds the block from a
clean checkout and runs the sign-off checks on it. The views of run R6 exist
but come from a block that is not signed off (see the README).

=========  ===========================================  ============================
View       File                                         Content
=========  ===========================================  ============================
GDS        ``final.gds``                                layout with the eight SRAMs
                                                        merged
LEF        ``views/cell_searcher.lef``                  abstract: outline, signal
                                                        pins, the met5 strap ends
                                                        on the west and east edges
                                                        as supply pins, li1 to met5
                                                        obstructed over the block
Liberty    ``views/cell_searcher_<corner>.lib``         timing model of the
                                                        functional mode, slow
                                                        (ss_100C_1v60) and fast
                                                        (ff_n40C_1v95)
netlist    ``views/cell_searcher.v``                    final gate-level netlist
                                                        with the scan chains
SPEF       ``views/cell_searcher_<corner>.spef``        extracted parasitics, slow
                                                        and fast
SDC        ``views/cell_searcher_func.sdc``,            constraints of each mode
           ``views/cell_searcher_shift.sdc``
=========  ===========================================  ============================

Each Liberty view is written with one corner loaded. It includes the block's
clock insertion delay, so at the chip level the block is timed from its clock
pins. The SDC of each mode holds the clocks, the case
analysis of ``scan_en`` and ``test_mode``, the port delays and the bounds on
the crossings and the reset ports.

8 Scan
======

Every flip-flop is a scan flip-flop, stitched into eight chains by clock
domain and location. Chains 0 to 6 run on ``clk`` and chain 7 on ``pclk``,
each from ``scan_in[i]`` to ``scan_out[i]``. The chain lengths are known after
scan insertion and are given in the run records.

In the shift mode the tester holds ``scan_en`` = 1 and ``test_mode`` = 1, runs
both clocks at 50 ns (20 MHz), and keeps ``rst_n`` and ``presetn`` high and
steady. Every clock gate is then open through its test enable, and each reset
synchronizer passes its port reset straight through, so a 0 shifted into a
synchronizer stage never clears a domain (specification 2.1, 10). The stages
of a synchronizer stay consecutive in their chain, and no chain ends on a
first stage. In functional use ``scan_en`` and ``test_mode`` are tied to 0.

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
each NPSS subframe it finds. The NSSS windows follow the frame counter that
the first strobe after ``rst_n`` aligns, and an error of a whole sample in
that strobe is not corrected (specification 14).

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
