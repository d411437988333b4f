.. ===========================================================================
.. interface.rst      Ports, registers and protocols of the cell searcher
.. ===========================================================================

#################################
Cell searcher interface datasheet
#################################

1 Design
========

The cell searcher is seen through four interfaces. Baseband samples and the
NPSS subframe strobe enter on the west edge as a valid and ready stream on
``clk``. The result record leaves on the south edge as a second stream on
``clk``. Software controls the block through an APB slave on ``pclk``, which
is asynchronous to ``clk``, and is told of the end of a search by ``irq``.
The scan ports are used in test only.

The port list and widths are given in the Cell searcher specification,
section 3. References in parentheses, such as (specification 5.2), are to
sections of that document. Every rule given there holds at the ports, and
this datasheet adds the protocol detail and the outcome of every request that
can meet another.

2 Sample interface
==================

2.1 Transfer
------------

A sample is accepted at a rising edge of ``clk`` at which ``smp_valid`` and
``smp_ready`` are both 1. The block reads ``smp_i``, ``smp_q`` and
``smp_strobe`` only at that edge, so a sample that has not been accepted may
be changed or withdrawn. ``smp_ready`` comes from a flip-flop and does not
depend on ``smp_valid`` in the same cycle. At most one sample is accepted in
each cycle, and there is no lower limit on the rate.

Every timing rule of the block counts accepted samples, never cycles
(specification 4.1). This includes the frame counter, the NSSS window and the
timeout. A source that stops delivering samples therefore stops every search
in its current state, and ``CONFIG.TIMEOUT`` does not end it.

2.2 Strobe and frame counter
----------------------------

``smp_strobe`` marks the first sample of an NPSS subframe. A strobe is seen
only with an accepted sample. The first strobe after ``rst_n`` aligns the
frame counter, and later strobes do not move it (specification 4.1).

While a search runs, each strobe starts a capture of 240 samples into the
history bank of its frame number (specification 5). A strobe that arrives
while a capture is still in progress does not restart it, and the capture
ends after its 240 samples. Strobes outside a search have no effect once the
counter is aligned.

2.3 Stalls
----------

``smp_ready`` falls only at an edge that accepts a sample. The accepted sample
is held in the block's input register until the stage behind it can take it,
and ``smp_ready`` rises again at the edge at which that sample moves on. The
conditions that hold a sample are given in specification section 5.1 and are
listed below.

=====================================  ========================================
Held sample                            Released when
=====================================  ========================================
strobe sample, capture bank still      the bank is no longer read for the
being read                             previous estimate or transform
sample at position 960 of a frame      the decision of step 3 is made and, for
whose capture ended in this search     a taken NSSS, the NCO is loaded
with the selected parity
sample of a taken window               the FFT engine releases the FFT buffer
=====================================  ========================================

The NCO load waits for the FFT buffer, and the FFT buffer waits for a running
pass, so at one sample per cycle a pass stalls the stream for up to one pass
time (specification 9). At the nominal 240 ksps no stall
occurs. Between searches ``smp_ready`` stays 1.

3 Result interface
==================

3.1 Transfer and hold
---------------------

A record is taken at a rising edge of ``clk`` at which ``res_valid`` and
``res_ready`` are both 1, and ``res_valid`` falls at that edge.
``res_valid`` and ``res_data`` come from flip-flops. While ``res_valid`` is 1,
``res_data`` is held unchanged however long ``res_ready`` stays 0. The value
of ``res_ready`` while ``res_valid`` is 0 has no effect, so the port may be
tied high. Two records are not presented back to back, and ``res_valid`` is
0 for at least one cycle between them.

Only a search that ends with end code 0 delivers a record. The record is on
``res_data`` with ``res_valid`` = 1 before ``IRQ_STATUS.DONE`` of that search
is set, unless the consumer has already taken it.

3.2 Record layout
-----------------

The 64-bit record is laid out as in the table below. Its fields are defined
in specification section 7.8.

=======  =====  ======  ===================  ================================
Bits     Width  Field   Encoding             Unit
=======  =====  ======  ===================  ================================
63:55    9      cell    unsigned, 0 to 503   cell ID
54:53    2      timing  unsigned, 0 to 3     frame-timing shift
52:33    20     freq    two's complement     0.2289 Hz (2^-20 cycle/sample)
32:17    16     rate    two's complement     0.838 Hz/s (2^-36 cycle/sample^2)
16:1     16     metric  unsigned             energy sum, saturates at 65535
0        1      tie     1 = tie seen         a later hypothesis of the last
                                             pass reached the same sum
=======  =====  ======  ===================  ================================

The freq field covers -120 to +120 kHz and the rate field -27.5 to +27.5
kHz/s. The freq field refers to the carrier about 8.4 ms before the NSSS
window of the last pass (specification 14).

3.3 Record not taken
--------------------

A search that finds a record while the result register still holds an
earlier record waits until the earlier record is taken (specification 5.2).
During the wait ``STATUS.BUSY`` reads 1 and no end is reported. When the
earlier record is taken, the new record is loaded and the search ends with
end code 0. The wait does not stall the sample stream.

A STOP or a timeout ends the wait. The search then ends with end code 1 or 2,
the new record is discarded, and the earlier record stays in the result
register until it is taken. The timeout counts from the end of the last pass.

4 APB interface
===============

4.1 Transfer timing
-------------------

The slave follows APB with one wait state in every transfer (specification
8). The edges of a transfer are listed below, counted as rising edges of
``pclk``.

====  =========================================  ===================================
Edge  Before the edge                            At the edge
====  =========================================  ===================================
T1    setup phase: ``apb_psel`` = 1,             nothing (the slave does not act on
      ``apb_penable`` = 0, address, direction    the setup phase)
      and write data valid
T2    access phase: ``apb_penable`` = 1          read data captured, write done,
                                                 ``apb_pready`` and ``apb_pslverr``
                                                 set
T3    access phase held, ``apb_pready`` = 1      transfer complete, ``apb_pready``
                                                 and ``apb_pslverr`` fall
====  =========================================  ===================================

A transfer therefore takes three ``pclk`` cycles, and the next setup phase may
follow at T3. A register read returns its value at T2, and a write changes the
register at T2. ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from
flip-flops. ``apb_prdata`` carries no meaning in a write.

4.2 Addresses and errors
------------------------

Addresses are byte addresses, ``apb_paddr[1:0]`` is ignored, and every access
is a whole 32-bit word. Addresses 0x000 to 0x01C hold the registers, and
0x020 to 0xFFF are unmapped.

``apb_pslverr`` is set with ``apb_pready`` for an access to an unmapped
address and for a write to ``ID``, ``STATUS`` or ``PASS_CYCLES``. A transfer
with ``apb_pslverr`` changes nothing, and a read with it returns 0 when the
address is unmapped. A read of ``CTRL`` returns 0 without an error.

4.3 Register map
----------------

Every register and field is listed in the table below. Bits not listed read
as 0, and writes to them are ignored. Reset values are those after
``presetn``. A reset of the core alone leaves every register except
``STATUS`` as it was (specification 2.2).

=======  ===========  =====  ============  ======  =============  =================================
Address  Register     Bits   Field         Access  Reset          Function
=======  ===========  =====  ============  ======  =============  =================================
0x000    ID           31:16  CODE          RO      0x4353         block code
                      15:8   VERSION       RO      0x01           version
                      7:0    LANES         RO      4              correlator lanes
0x004    CTRL         0      START         WO      0              write 1 to start a search
                      1      STOP          WO      0              write 1 to stop a search
0x008    CONFIG       3:0    REPS_M1       RW      0              repetitions (1 to 16) less 1
                      4      PARITY        RW      0              frame parity of the NSSS taken
                      9:5    SCALE         RW      0              lane output shift
                      23:16  TIMEOUT       RW      64             frames without a pass end, 0 off
0x00C    CELL_RANGE   8:0    FIRST         RW      0              first cell ID
                      24:16  LAST          RW      503            last cell ID
0x010    STATUS       0      BUSY          RO      0              a search is running
                      2:1    END_CODE      RO      0              end code of the last search
                      3      CORE_RESET    RO      0              the core is in reset
                      8:4    PASSES        RO      0              passes ended in the last search
0x014    IRQ_STATUS   0      DONE          W1C     0              a search has ended
0x018    IRQ_ENABLE   0      DONE          RW      0              ``irq`` follows DONE
0x01C    PASS_CYCLES  31:0   PASS_CYCLES   RO      0              cycles of the last pass
=======  ===========  =====  ============  ======  =============  =================================

With ``LANES`` = 4 the word values after reset are ``ID`` 0x43530104,
``CONFIG`` 0x00400000, ``CELL_RANGE`` 0x01F70000 and 0 for every other
register. ``STATUS.CORE_RESET`` reads 1 while the core is in reset, whatever
the APB reset does.

4.4 Reading each register
-------------------------

``ID`` is constant. ``CONFIG`` and ``CELL_RANGE`` read back the last value
written, as written. A ``CELL_RANGE`` with ``FIRST`` > ``LAST`` or ``LAST`` >
503 reads back unchanged and is clamped only when a search starts
(specification 8). ``IRQ_STATUS`` and ``IRQ_ENABLE`` read their bit.

``STATUS.BUSY`` reads 1 in every read that follows a START write accepted by
the slave, and until the search ends. At the end ``BUSY`` falls,
``END_CODE``, ``PASSES`` and ``PASS_CYCLES`` take the values of the search
and ``IRQ_STATUS.DONE`` is set, all at one ``pclk`` edge. A read after the
interrupt therefore sees the whole result. ``PASSES`` counts the passes that
ended in the search (0 to 16). ``PASS_CYCLES`` is that of the last pass that
ended, and 0 when the search ended without a pass.

An end with code 3 (core reset) is made by the APB side, which does not know
the passes of the search. It sets ``END_CODE`` to 3 and leaves ``PASSES`` and
``PASS_CYCLES`` at the values of the previous end.

``STATUS.CORE_RESET`` follows ``rst_n`` through the ``pclk`` reset
synchronizer and a two-flop synchronizer in the slave. It reads 1 from at most
three ``pclk`` cycles after ``rst_n`` falls, and 0 from at most five ``pclk``
cycles after ``rst_n`` rises.

5 Interrupt
===========

``irq`` is 1 while ``IRQ_STATUS.DONE`` and ``IRQ_ENABLE.DONE`` are both 1. It
comes from a flip-flop on ``pclk`` that changes at the same edge as either
bit, so it rises at the edge at which an end sets ``DONE`` and falls at T2 of
the write that clears ``DONE`` or ``IRQ_ENABLE.DONE``. It is a level, and one
interrupt stands for every end since ``DONE`` was last cleared. ``irq`` is 0
while the APB side is in reset.

6 Search commands
=================

A write of 1 to ``CTRL.START`` while ``STATUS.BUSY`` and
``STATUS.CORE_RESET`` read 0 starts a search. The search uses the values that
``CONFIG`` and ``CELL_RANGE`` hold at T2 of that write. The command crosses to
``clk`` with these values, and the search runs as in specification section 5.

A write of 1 to ``CTRL.STOP`` while ``STATUS.BUSY`` reads 1 stops the search.
No new pass starts once the command has reached the core, a pass already
running ends normally, and the search ends with end code 1 when no unit is
running (specification 5.2).

The ends are listed in specification section 5.2. Each end clears ``BUSY``
and sets ``DONE`` as described in section 4.4.

7 Requests that meet
====================

7.1 Commands and settings
-------------------------

The outcome of every pair of requests that can meet on a register or on the
search is given in the table below. Where the outcome depends on which request
reaches the core first, the order is free and both outcomes are correct.

=========================================  ================================================
Requests                                   Outcome
=========================================  ================================================
``CONFIG`` or ``CELL_RANGE`` written       The register takes the value and reads it back.
while ``BUSY`` = 1                         The running search keeps the values it started
                                           with, and the next START uses the new ones
                                           (specification 5.2).
START while ``BUSY`` = 1                   Ignored without an error. The running search and
                                           its settings are unchanged (specification 5.2).
START while ``CORE_RESET`` = 1             Ignored without an error. ``BUSY`` stays 0.
STOP while ``BUSY`` = 0                    Ignored without an error.
STOP during a pass that is not the last    The pass ends normally, no further pass starts,
                                           and the search ends with end code 1. ``PASSES``
                                           includes the pass. No record is delivered.
STOP during the last pass                  The pass ends normally. If the result register
                                           is empty the record is loaded and the search ends
                                           with end code 0. Otherwise it ends with end code
                                           1 and the record is discarded.
STOP crossing while a pass starts          Order free. A pass that starts before the command
                                           reaches the core runs to its end and counts in
                                           ``PASSES``.
START and STOP in one write,               A search starts and ends at once with end code 1,
``BUSY`` = 0                               ``PASSES`` 0 and ``PASS_CYCLES`` 0. ``DONE`` is set
                                           and no record is delivered.
START and STOP in one write,               START is ignored and STOP stops the search.
``BUSY`` = 1
STOP and timeout in one search             Order free. The end code is that of the first to
                                           reach the core (1 or 2).
Timeout during a pass                      As a STOP during that pass, with end code 2.
=========================================  ================================================

7.2 Interrupt bits
------------------

The outcome of each write that meets an end at one ``pclk`` edge is given in
the table below.

=========================================  ================================================
Requests                                   Outcome
=========================================  ================================================
write of 1 to ``IRQ_STATUS.DONE`` at the   ``DONE`` stays 1, and ``irq`` stays 1 if enabled
edge at which an end arrives               (specification 8).
write of 0 to ``IRQ_STATUS.DONE``          No effect.
end while ``DONE`` is already 1            ``DONE`` stays 1, and ``STATUS`` shows the newer
                                           end.
write of ``IRQ_ENABLE`` at the edge at     ``irq`` takes the new enable and the new ``DONE``
which an end arrives                       at that edge.
=========================================  ================================================

7.3 Result register and sample stream
-------------------------------------

``res_ready`` held at 0 only holds the record and, at the end of a later
search that found a record, the end of that search (section 3.3). A stall of
the sample stream and a wait for the result register are independent, and
neither delays the other.

7.4 Energy words
----------------

Two updates of one energy word in consecutive cycles occur inside a group
whenever an even entry and the next odd entry are updated one cycle apart.
The second update takes the word from the write register of the first
(forwarding at distance one, specification 7.6), and no bank is read and
written in one cycle. This is not visible at any port or register. The sums
of the pass, and therefore the ``metric``, ``cell`` and ``tie`` fields of the
record, equal those of updates made one after another, and ``PASS_CYCLES`` is
the same as without forwarding.

8 Resets
========

8.1 Each reset
--------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer on each clock (specification 2.1). Both clocks must run while a
reset is held. The effect of each reset, alone and with the other, is given
in the table below.

===================  ==============================================================
Reset                Effect
===================  ==============================================================
``rst_n`` alone      ``smp_ready`` and ``res_valid`` fall and an unread record is
                     lost. A running search ends with end code 3 and ``DONE`` is set
                     (specification 2.2). The APB slave answers normally, the
                     registers keep their values and ``CORE_RESET`` reads 1. The frame
                     counter waits for the next strobe to align.
``presetn`` alone    The registers return to their reset values, and
                     ``apb_pready``, ``apb_pslverr`` and ``irq`` are 0. A running
                     search continues with the settings it started with, and ``BUSY``
                     reads 1 until it ends. The sample and result ports are not
                     affected.
both                 Every register and port returns to its reset state, and no end
                     is reported for a search that was running. ``STATUS`` reads 0
                     except ``CORE_RESET`` while the core is still in reset.
===================  ==============================================================

8.2 Minimum length
------------------

Each reset must be held low for at least the length given in specification
section 2.3, 4 cycles of the slower clock. The same length holds when both
resets are asserted together, and the two may be released in either order. A
shorter reset is not supported.

8.3 Accesses during and after a reset
-------------------------------------

The outcome of an APB access that meets a reset is given in the table below.

=========================================  ================================================
Access                                     Outcome
=========================================  ================================================
access started while ``presetn`` is low    ``apb_pready`` stays 0. The access completes after
                                           the slave leaves reset, on the registers' reset
                                           values (specification 8).
access started in the first cycle after    Completes with at most three wait states, then one
``presetn`` rises                          wait state from the next access on. The settings read
                                           their reset values.
access while ``rst_n`` is low              Completes normally with one wait state. START is
                                           ignored (section 7.1).
access in the first cycle after ``rst_n``  Completes normally. ``CORE_RESET`` may still read
rises                                      1, and START is accepted once it reads 0.
START in the crossing when ``presetn``     Order free. The START is lost, or its search runs
falls                                      and ``BUSY`` reads 1 until it ends.
end in the crossing when ``presetn``       The end is lost (specification 2.2). ``BUSY``
falls                                      falls, ``DONE`` stays 0 and ``END_CODE`` reads its
                                           reset value. A record is still delivered.
START in the crossing, or end in the       ``BUSY`` reads 1, so the APB side ends the search
crossing, when ``rst_n`` falls             with end code 3 and sets ``DONE``.
=========================================  ================================================

After ``rst_n`` rises, ``smp_ready`` rises within four ``clk`` cycles.

9 Test ports
============

In functional operation ``scan_en`` and ``test_mode`` must be 0, and
``scan_in`` is not read. In the shift mode both are 1, every flip-flop takes
its scan input, every clock gate is open and each reset synchronizer passes
its port reset straight through (specification 2.1, 10). Chains 0 to 6 shift
on ``clk`` and chain 7 on ``pclk``, each from ``scan_in[i]`` to
``scan_out[i]``. Outside test, ``scan_out`` carries no meaning.
