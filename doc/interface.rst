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

While a search runs, each strobe starts a capture of 244 samples into the
history bank of its frame number: the two samples accepted before the strobe
sample, which a two-sample delay line holds, the strobe sample and the 241
after it (specification 5 and 7.9). The capture latches the strobe's frame
position, from which the NSSS window of that frame is placed. A strobe that
arrives while a capture is still in progress does not restart it, and the
capture ends with the sample accepted 243 samples after its strobe. Strobes outside a search have no effect once the
counter is aligned.

2.3 Stalls
----------

``smp_ready`` falls only at an edge that accepts a sample. The accepted sample
is held in the block's input register until the stage behind it can take it,
and ``smp_ready`` rises again at the edge at which that sample moves on. The
conditions that hold a sample are given in specification section 5.1 and are
listed below.

=========================  ====================================================
Held sample                Released when
=========================  ====================================================
strobe sample              the capture bank is no longer read for the previous
                           estimate or transform
sample accepted 960        for a frame whose NSSS is taken, the decision of
samples after the strobe   step 3 (with the ten transforms of the strobe
sample (958 at the         refinement) is made and the NCO is loaded
datapath, behind the
delay line)
sample of a taken window   the FFT engine releases the FFT buffer
=========================  ====================================================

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
54:53    2      timing  unsigned, 0 to 3     shift s of the largest sum, which
                                             is the frame-timing shift of the
                                             first NSSS of the search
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
During the wait ``STATUS.BUSY`` reads 1, no end is reported and no capture
starts. When the earlier record is taken at edge E, the new record is loaded
at edge E + 2, so ``res_valid`` is 0 for two cycles, and the search ends with
end code 0. The end then crosses to ``pclk`` as usual. The wait does not
stall the sample stream.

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
                      7:0    LANES         RO      3              correlator lanes (``LANES``)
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

With ``LANES`` = 3, as shipped, the word values after reset are ``ID``
0x43530103, ``CONFIG`` 0x00400000, ``CELL_RANGE`` 0x01F70000 and 0 for every
other register. ``ID.LANES`` reads the value of the parameter. ``STATUS.CORE_RESET`` reads 1 while the core is in reset, whatever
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
ended, and 0 when the search ended without a pass or its last pass was
empty.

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
``STATUS.CORE_RESET`` read 0 starts a search. The command enters the
crossing to ``clk`` at the first ``pclk`` edge after T2 at which the crossing
is free, and takes ``CONFIG`` and ``CELL_RANGE`` as they stand before that
edge. At the clock periods of specification section 2 that edge is T2 + 3 at
the latest, even behind an earlier command, and a write that follows the
START takes effect at T2 + 3 at the earliest. The search therefore uses the
values held after T2 of the START write, and runs as in specification
section 5.

A write of 1 to ``CTRL.STOP`` while ``STATUS.BUSY`` reads 1 stops the search.
No new pass starts once the command has reached the core, a pass already
running ends normally, and the search ends with end code 1 when no unit is
running (specification 5.2).

The ends are listed in specification section 5.2. Each end clears ``BUSY``
and sets ``DONE`` as described in section 4.4.

7 Requests that meet
====================

Each table of this section and of section 8 gives the outcome of every pair
of requests that can meet on one register, one word or the search. Where the
outcome depends on which request reaches the core first, the order is free
and both outcomes are correct. The Test column names the testbench that
checks the outcome: ``apb_cdc_tb``, ``search_control_tb``, ``top_smoke_tb``,
``pass_tb`` and ``energy_store_tb`` in ``tests/unit``, or a run of the
top-level testbench (bench +test=NAME). An outcome marked untested is read
from the RTL and checked by no test.

7.1 Commands and settings
-------------------------

The requests that meet on the search and its settings are listed in the
table below.

================================  ==================================================  =======================
Requests                          Outcome                                             Test
================================  ==================================================  =======================
settings written, ``BUSY`` = 1    A write of ``CONFIG`` or ``CELL_RANGE`` during a    ``apb_cdc_tb``,
                                  search takes effect and reads back. The running     ``search_control_tb``,
                                  search keeps the values it started with, and the    bench +test=timeout_stop
                                  next START uses the new ones (specification 5.2).
settings written after START      A write right after an accepted START does not      ``apb_cdc_tb`` with a
                                  reach it. The search uses the values held at T2     free crossing, untested
                                  of the START (section 6).                           with a busy one
START, ``BUSY`` = 1               Ignored without an error. The running search and    ``apb_cdc_tb``,
                                  its settings are unchanged (specification 5.2).     ``search_control_tb``,
                                  ``BUSY`` stays 1 until the end has crossed to       ``top_smoke_tb``,
                                  ``pclk``, so a START while the end crosses is       bench +test=timeout_stop
                                  ignored as well.
START as an end arrives           A START whose T2 is the ``pclk`` edge at which the  untested
                                  end arrives is ignored, because ``BUSY`` reads 1
                                  before that edge.
START, ``CORE_RESET`` = 1         Ignored without an error. ``BUSY`` stays 0 and no   ``apb_cdc_tb``
                                  end is reported.
STOP, ``BUSY`` = 0                Ignored without an error, and nothing crosses to    ``apb_cdc_tb``,
                                  the core.                                           ``search_control_tb``
STOP while the end crosses        A STOP written after the core has ended the         ``apb_cdc_tb`` (the
                                  search, while ``BUSY`` still reads 1, crosses to    crossing),
                                  the core, which is idle and ignores it. The search  ``search_control_tb``
                                  keeps its end code.                                 (STOP while idle)
STOP in a pass, not the last      The pass ends normally, no further pass starts,     ``search_control_tb``,
                                  and the search ends with end code 1. ``PASSES``     bench +test=timeout_stop
                                  includes the pass. No record is delivered.
STOP in the last pass             The pass ends normally. If the result register is   ``search_control_tb``
                                  empty the record is loaded and the search ends      (STOP at the end of the
                                  with end code 0. Otherwise it ends with end code 1  pass), bench
                                  and the record is discarded.                        +test=parity (empty
                                                                                      register, mid-pass)
STOP as a pass ends               A STOP that reaches the core in the ``clk`` cycle   ``search_control_tb``
                                  in which a pass ends acts as a STOP during that
                                  pass (the two rows above). The pass counts in
                                  ``PASSES``, and no further pass starts.
STOP as a pass starts             Order free. A pass that starts before the command   untested
                                  reaches the core, or in the same ``clk`` cycle,
                                  runs to its end and counts in ``PASSES``.
START and STOP, ``BUSY`` = 0      A write of both bits starts a search that ends at   ``apb_cdc_tb``,
                                  once with end code 1, ``PASSES`` 0 and              ``search_control_tb``
                                  ``PASS_CYCLES`` 0. ``DONE`` is set and no record
                                  is delivered.
START and STOP, ``BUSY`` = 1      START is ignored and STOP stops the search.         ``apb_cdc_tb``
STOP and timeout                  Order free. The end code is that of the first to    untested
                                  reach the core (1 or 2). In one ``clk`` cycle the
                                  STOP wins.
timeout in a pass                 As a STOP during that pass, with end code 2 in      untested
                                  place of 1.
================================  ==================================================  =======================

7.2 Interrupt bits
------------------

The outcome of each write that meets an end at one ``pclk`` edge is given in
the table below.

================================  ==================================================  =======================
Requests                          Outcome                                             Test
================================  ==================================================  =======================
DONE cleared as an end arrives    After a write of 1 to ``IRQ_STATUS.DONE`` at the    ``apb_cdc_tb``
                                  edge at which an end arrives, ``DONE`` stays 1,
                                  and ``irq`` stays 1 if enabled (specification 8).
write of 0 to ``DONE``            No effect.                                          ``apb_cdc_tb``
end while ``DONE`` = 1            ``DONE`` stays 1, and ``STATUS`` and                ``apb_cdc_tb``
                                  ``PASS_CYCLES`` show the newer end.
enable written as an end arrives  After a write of ``IRQ_ENABLE`` at the edge at      ``apb_cdc_tb``
                                  which an end arrives, ``irq`` takes the new enable
                                  and the new ``DONE`` at that edge.
================================  ==================================================  =======================

7.3 Result register and sample stream
-------------------------------------

The requests that meet on the result register are listed in the table
below. A stall of the sample stream and a wait for the result register are
independent, and neither delays the other.

================================  ==================================================  =======================
Requests                          Outcome                                             Test
================================  ==================================================  =======================
record held                       While ``res_ready`` is 0, ``res_valid`` and         ``pass_tb``,
                                  ``res_data`` hold the record (section 3.1).         ``top_smoke_tb``,
                                                                                      bench +test=stalls
next record ready                 A search that finds a record while the earlier      ``search_control_tb``
                                  one is held waits for its end until that record     (sequencer), untested
                                  is taken. The new record follows two cycles later   at the top level
                                  (section 3.3).
STOP or timeout in that wait      The search ends with end code 1 or 2, and the new   ``search_control_tb``
                                  record is discarded (section 3.3).
``rst_n`` in that wait            Both records are lost, and the search ends with     untested
                                  end code 3 (section 8.1).
================================  ==================================================  =======================

7.4 Energy words
----------------

The requests that meet on one word of the energy store are listed in the
table below. None of them is visible at a port or register. The sums of the
pass, and therefore the ``metric``, ``cell`` and ``tie`` fields of the
record, equal those of updates made one after another, and ``PASS_CYCLES`` is
the same as without forwarding.

================================  ==================================================  =======================
Requests                          Outcome                                             Test
================================  ==================================================  =======================
one word, 1 cycle apart           Two updates of one word one cycle apart are an      ``energy_store_tb``,
                                  even entry and the next odd entry of a group. The   which fails with the
                                  second takes the word from the write register of    forwarding forced off
                                  the first (forwarding at distance one,
                                  specification 7.6), and no bank is read and
                                  written in one cycle.
one word, 2 or 3 cycles apart     Never issued. Within a group, entries two or more   not issued (groups in
                                  apart lie in different words, and groups are 132    ``energy_store_tb``
                                  cycles apart. The RTL does not serve it: at         stand 4 or more cycles
                                  distance 2 the later sum would miss the earlier     apart), assertion
                                  update, and at distance 3 the read would meet the   ``bank_port_single``
                                  write on one bank, which the assertion              in ``pass_tb``
                                  ``bank_port_single`` flags in simulation.
one word, 4 or more cycles apart  The later update reads after the earlier one has    ``energy_store_tb``
                                  written.
first-pass update                 The update adds to zero, and the other half of the  ``energy_store_tb``
                                  word comes from the read or the forwarding path.
================================  ==================================================  =======================

8 Resets
========

8.1 Each reset
--------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer on each clock (specification 2.1). Both clocks must run while a
reset is held, except in test mode, as specification 2.3 allows. The effect
of each reset, alone and with the other, is given in the table below.

===================  ==========================================================  =======================
Reset                Effect                                                      Test
===================  ==========================================================  =======================
``rst_n`` alone      ``smp_ready`` and ``res_valid`` fall and an unread record   ``apb_cdc_tb``,
                     is lost. A running search ends with end code 3 and          ``top_smoke_tb``,
                     ``DONE`` is set (specification 2.2), also one that ran on   bench +test=timeout_stop,
                     through an earlier ``presetn`` alone. The APB slave         bench +test=freq_rate,
                     answers normally, the registers keep their values and       ``reset_order_tb``,
                     ``CORE_RESET`` reads 1. The frame counter waits for the     bench +test=apb_reset
                     next strobe to align.
``presetn`` alone    The registers return to their reset values, and             ``apb_cdc_tb``,
                     ``apb_pready``, ``apb_pslverr`` and ``irq`` are 0. A        bench +test=apb_reset
                     running search continues with the settings it started
                     with, and ``BUSY`` reads 1 until it ends. The sample and
                     result ports are not affected.
both                 Every register and port returns to its reset state, and     ``apb_cdc_tb``,
                     no end is reported for a search that was running.           bench +test=reset_min
                     ``STATUS`` reads 0 except ``CORE_RESET`` while the core is
                     still in reset.
===================  ==========================================================  =======================

8.2 Minimum length
------------------

Each reset must be held low for at least the length given in specification
section 2.3, 4 cycles of the slower clock. The same length holds when both
resets are asserted together, and the two may be released in either order. A
shorter reset is not supported.

8.3 Accesses and crossings during a reset
-----------------------------------------

The outcome of an APB access or a crossing that meets a reset is given in the
table below. Each side of a crossing is cleared at once by its own reset and
at an edge of its own clock by the flag of the other reset (specification
2.1), so a command or an end in flight is lost or taken whole, never half
taken. ``reset_cross_tb`` pulses each reset alone at random phases in every
cycle of a START, a STOP and the end that follows, and checks that no input
of the other side's registers changes between edges of their clock.

================================  ==================================================  =======================
Request and reset                 Outcome                                             Test
================================  ==================================================  =======================
access during ``presetn``         An access started while ``presetn`` is low keeps    ``apb_cdc_tb``
                                  ``apb_pready`` at 0 and completes after the slave
                                  leaves reset, on the registers' reset values
                                  (specification 8).
access just after ``presetn``     An access started in the first cycle after          ``apb_cdc_tb``,
                                  ``presetn`` rises completes with at most three      bench +test=apb_reset
                                  wait states, then one wait state from the next
                                  access on. The settings read their reset values.
access during ``rst_n``           Completes normally with one wait state. START is    ``apb_cdc_tb``
                                  ignored (section 7.1).
access just after ``rst_n``       Completes normally. ``CORE_RESET`` may still read   ``apb_cdc_tb``
                                  1, and START is accepted once it reads 0.
``rst_n`` meets a START           A START that waits on the ``pclk`` side or crosses  ``apb_cdc_tb`` (ten
                                  when ``rst_n`` falls is lost. ``BUSY`` reads 1, so  offsets),
                                  the APB side ends the search with end code 3 and    ``reset_cross_tb``,
                                  sets ``DONE``. A STOP waiting there is dropped.     bench +test=reset_min
``rst_n`` meets an end            Order free. An end that crosses when ``rst_n``      ``apb_cdc_tb`` (ten
                                  falls is lost, ``BUSY`` still reads 1, and the APB  offsets),
                                  side ends the search with end code 3 and sets       ``reset_cross_tb``
                                  ``DONE``; or the end arrives whole before the flag
                                  of the core reset, with its own end code. The
                                  record, if any, is lost with the core reset.
``presetn`` meets a START         Order free. A START that crosses when ``presetn``   ``apb_cdc_tb``,
                                  falls is lost, or its search runs with the          ``reset_cross_tb``,
                                  settings of the START and ``BUSY`` reads 1 until    bench +test=reset_min
                                  it ends.
``presetn`` meets an end          An end that crosses when ``presetn`` falls, or      ``apb_cdc_tb``
                                  that the core makes before ``apb_in_reset_c``       (``BUSY``, ``DONE``,
                                  clears, is lost and not reported (specification     ``END_CODE``),
                                  2.2). ``BUSY`` falls when the search ends,          ``reset_cross_tb``,
                                  ``DONE`` stays 0, and ``END_CODE``, ``PASSES`` and  ``reset_end_tb`` (32
                                  ``PASS_CYCLES`` read their reset values. A record   offsets), the record
                                  is still delivered.                                 untested
================================  ==================================================  =======================

After ``rst_n`` rises, ``smp_ready`` rises within four ``clk`` cycles. This
follows from the two synchronizer stages and the ready register, and no test
measures it.

9 Test ports
============

In functional operation ``scan_en`` and ``test_mode`` must be 0, and
``scan_in`` is not read. In the shift mode both are 1, every flip-flop takes
its scan input, every clock gate is open and each reset synchronizer passes
its port reset straight through (specification 2.1, 10). Chains 0 to 6 shift
on ``clk`` and chain 7 on ``pclk``, each from ``scan_in[i]`` to
``scan_out[i]``. Outside test, ``scan_out`` carries no meaning.
