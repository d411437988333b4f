.. ===========================================================================
.. design_review.rst      Review findings on the block plan
.. ===========================================================================

####################
Design review record
####################

1 Scope
=======

The plan of the cell searcher was reviewed against its requirements before
design work started, by working concrete cases through it. A second set of
cases was taken later against the plan and the specification. Each finding
below gives the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
Bench runs are named by their plusarg (for example ``+test=reps4``), and own
checks by their make target.

2 Findings on the plan
======================

The first review gave the eleven findings in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Four repetitions of cell 100 with shifts 0 to 3 in frames 0, 2, 4, 6: a fixed rotation puts the energy into four entries, one repetition each
     - In repetition r the lane rotates by (s + r) mod 4 and adds to the entry of the first shift; the record gives that shift (specification 5, 7.5)
     - ``+test=reps4``, ``+test=missed_strobe``
   * - DR-2
     - high
     - At one sample a cycle a 16-point transform or a running pass blocks the FFT buffer or NSSS store while samples are in the rotator
     - Every stage moves on valid and ready, the NCO advances only on a moving sample, and ``smp_ready`` falls (specification 5.1)
     - ``+test=stalls``, ``+test=workload``
   * - DR-3
     - high
     - ``presetn`` released just before an access: the transfer completes in reset or hangs waiting for a setup phase
     - Registered ``apb_pready`` and ``apb_pslverr``, low in reset; an access that starts in reset waits (specification 8)
     - ``+test=apb_reset``, ``+test=reset_min``
   * - DR-4
     - high
     - A 0 shifted into a reset synchronizer clears the domain; ``test_mode`` unread; a chain ending on a first stage
     - ``test_mode`` bypasses each reset synchronizer; the reset crossing is listed for func with its own shift entry; chains keep synchronizer stages together
     - scan flush simulation, sign-off crossings and structure in both modes
   * - DR-5
     - high
     - The south row and the east stack fit only W >= 2,068 um; a smaller outline puts macros outside the core or in the keep-out
     - The floorplan script derives every position from W and H; the floors of 2,068 and 2,005 um are stated; a smaller outline needs a new arrangement
     - ``make check-floorplan``
   * - DR-6
     - medium
     - Five or six lanes, or a scheduler that drops a shift, still met the lone cycle goal
     - The pass is held to 266,112 to 268,000 lane-cycles and at most 150,000 cycles; the ID register gives LANES
     - ``+test=workload`` (FIGURE pass_cycles, lanes) and the sign-off goals
   * - DR-7
     - medium
     - Words 240 to 255 of the 256-point buffer hold X or old bins and give a false peak
     - Zeros are written to words 240 to 255 before each transform (specification 7.3)
     - FFT unit test, ``+test=reps4`` from random starts in gate simulation
   * - DR-8
     - medium
     - The cell ceiling of 76,000 lets 114,000 synthesized cells pass
     - None: the ceiling is twice the estimate because synthesis settings move the count by about half; the placed count is reported
     - cell counts in the run table
   * - DR-9
     - low
     - No point lies within 700 um of every port-0 pin of the four energy banks
     - The plan states 780 um over all port-0 pins and 680 um over the data pins
     - placement timing of EU2 paths in the run records
   * - DR-10
     - low
     - Port-1 ties from the south strip send 28 constant nets up the south-row gaps
     - Each tie comes from the nearest gap, strip or street
     - global-route congestion in the run records
   * - DR-11
     - low
     - 4,096 port cycles of the FFT were given as a maximum
     - Stated as 4,096 plus the butterfly pipeline latency
     - FFT unit test (FIGURE fft256_cycles)

3 Second set of cases
=====================

The six cases below were worked through the plan and the specification.
Each held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - high
     - Offsets of 0 and 1,000 Hz give the same 10 ms product, and the transform had no tone to resolve them
     - The 256-point transform takes the capture times the NPSS replica, the peak is interpolated and the 10 ms angle picks the 100 Hz alias (specification 7.3, 7.4)
     - ``+test=freq_rate``, frequency accuracy study of the reference model
   * - SR-2
     - high
     - A strobe one sample early costs about 10 dB, and symbol windows start at fractions of a sample
     - The fraction of a sample at each window start is removed as a phase ramp in RE extraction. The whole-sample error, up to two samples either way, is corrected by the strobe refinement of finding RV-4 (specification 7.9); a larger error is a listed limitation (specification 14.1)
     - ``tests/strobe/run_strobe.sh``; bench ``+test=strobe_late1`` and ``+test=strobe_step_early``
   * - SR-3
     - high
     - Parity counted from the first strobe of each search: both parities can miss
     - The frame counter is aligned by the first strobe after ``rst_n`` and keeps running between searches (specification 4.1)
     - ``+test=parity``
   * - SR-4
     - medium
     - A missed strobe shifts the rotation index and the record reports the wrong timing
     - The rotation index comes from frame numbers and advances past an NSSS that was not taken (specification 5)
     - ``+test=missed_strobe``
   * - SR-5
     - medium
     - Lost strobes or a core reset leave software waiting for an interrupt forever
     - STOP, a timeout in frames of 2,400 samples and a core-reset end code, each with an interrupt (specification 5.2, 2.2)
     - ``+test=timeout_stop``
   * - SR-6
     - medium
     - The first Doppler rate uses a product that does not exist or is left from an earlier search
     - An NSSS is taken only once two consecutive products of this search have given Q (specification 5)
     - ``+test=freq_rate``

4 Findings on the implementation
================================

The seven findings below were raised against the frozen block after run
R6. RV-3 and RV-4 change the RTL after freeze, and each change comes with
its failing test.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RV-1
     - high
     - R6: 71 of the 202 nets over the slew limit run between the south strip and the street, with detours of up to seven times their span, because the south pins were spread over the whole south edge and the strip held logic
     - South pins in three groups at the gap mouths (APB west, results middle, scan east); no register in the strip, port registers at the street end of their gap, tie cells locked under the port-1 pins; rows with repeaters and a met4 supply pair in each gap; a met2 reserve of 0.2 at routing so that the west gap takes its 84 nets (specification 11.4, 11.5, 11.7, 11.8, 11.10)
     - ``make check-floorplan`` (``pins/group1`` to ``pins/group3``, seen to fail on ``pin_group``; ``strip/registers``, seen to fail on ``strip_register`` and on R8); runs R7, R8, R13 and R20. On R13 the floorplan check passes, global routing ends without overflow and hold is met at every corner, but slew misses remain on nets detoured at the gap mouths and at the pocket by the keep-out. The gap detours after the ECO (R14: 25 nets at 2.4 to 5.2 times their span) came from the ECO's own rip-up, which left the old wires in the global router's usage; with that fixed, the nets through the gaps run 1.0 to 1.1 times their span (R16, R19), and R20's 63 slew pins at ss are no longer on gap detours (runs/r16_tree_and_eco_repair.rst). Sign-off electrical still fails on R20, and on R28 (18 pins at ss), whose worst net, ``cmd_config[21]``, detours up the west edge of the die (2,774 um routed for a 109 um span) rather than through a gap. The ECO rounds that followed buffer such nets by the database's own names (runs R29 to R33), and R34, ``make signoff`` from a clean checkout of commit c5788a1, leaves no pin over the slew or capacitance limits at any corner with the floorplan check passing, so the finding is closed
   * - RV-2
     - high
     - Placement repaired slew on Steiner estimates with no wire length limit, and routing repaired none, so long nets routed far longer than estimated
     - Repair wires capped at 400 um, derived from a buf_4 at ss (specification 11.9); ``repair_design`` on the global routes, which on the R6 tree database cut the misses at global routing from 487 to 24 in two minutes
     - runs R8 and R13, sign-off electrical. On R13 repair at global routing inserted 508 buffers and left the setup path and the clock nets alone; sign-off still finds 374 pins over at ss (115 on the ``nco_clk`` and ``rate_clk`` trees), so the finding stays open. One ECO round on R13's routed database (R14) left 131 pins at ss, a second (R15) 128 by its own extraction: repair on Steiner estimates does not see the detours. The ECO now repairs first on the extracted parasitics and then on Steiner estimates, and the tree stage repairs the clock tree; R20 (clean run, three rounds) left 63 pins at ss and none at tt or ff; R28 (clean run) left 18 at ss and 11 at tt and ff, on nets that the ECO never buffered because it looked up nets with a bus bit by the timer's unescaped name. With that mended, two ECO rounds on R28's result (R29) left 2 pins by the ECO's own extraction, both on one nor4_4 whose own rise at ss is too slow. The ECO now splits such a NOR into its OR cell and an inverter where setup has room, and takes back resizes inside the margin that legalisation carried over 10 um, with their orientation (runs R30 to R33). R33 (the ECO stage and sign-off again on the routed database of R32, a clean run at commit a8c3468) left no pin over the slew or capacitance limits at any corner: sign-off electrical passes and the verdict is SIGNOFF PASS. R34, ``make signoff`` from a clean checkout of commit c5788a1 in one call, rebuilt every stage and gave the same final layout, byte for byte, and the same verdict, SIGNOFF PASS, with the project's own checks passing; the finding is closed
   * - RV-3
     - high
     - The SRAM model held ``dout0`` from one read to the next, so RTL that took the data a cycle late passed
     - The model follows the macro: ``dout0`` unknown 1 ns after every rising edge, data 3 ns after the falling edge. No RTL fault was found, because every unit reads through the wrapper's read data register. A wrapper without that register passes the rate estimator unit test with the old model and fails it with the new one
     - bench (10 runs), unit tests, latency check, gate-level simulation 20 of 20
   * - RV-4
     - high
     - A strobe one sample early or late: the replica peak lands about 28 kHz off and the cell is lost at any SNR
     - NPSS start refined over -2 to +2 samples against the replica, on the sum over both banked captures, with the window placed from each capture's own strobe (specification 7.9). The change was reviewed before its RTL (section 5)
     - ``tests/strobe/run_strobe.sh``: all 9 runs pass on the refined RTL; the off-strobe runs failed on the RTL of the freeze. ``strobe_late1`` and ``strobe_step_early`` run in the bench
   * - RV-5
     - low
     - The die was 2,087.0 x 1,400.0 um (1.491:1); only the core was 3:2
     - Die 2,091.7 x 1,394.5 um, 3:2, with 10 um margins, derived by the formula of specification 11.1; keep-out of D/5 from the die corner (11.2)
     - ``make check-floorplan`` (``outline/ratio``, ``outline/margins``, seen to fail on ``outline``), sign-off goal ``die_area_um2``
   * - RV-6
     - medium
     - 62,510 placed cells against the planned 38,000
     - Breakdown by unit and by kind of cell, and a corrected planned size with its reason (specification 9.1)
     - ``make size-report`` on run R34 (specification 9.1: 63,109 placed, 67,078 in the final database)
   * - RV-7
     - low
     - The mode SDCs source a helper file of the installed sign-off tool, which integration does not have
     - The handed-off SDCs are written by ``write_sdc`` on the final database: they source nothing and every port delay is a number
     - ``make check-views`` (``sdc/func``, ``sdc/shift``), seen to fail on the source SDC

5 Review of the strobe refinement
=================================

The refinement of RV-4 was reviewed by working concrete cases through the
model before its RTL was written. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40

   * - ID
     - Severity
     - Case
     - Outcome
   * - CR-1
     - none
     - Exact strobe, two early, one late: trial metrics and window start
     - Holds: every case puts the first window sample on sample 6277, and the exact strobe keeps its record
   * - CR-2
     - high
     - First strobe exact, later strobes one late: the right start is chosen, but the window is placed from the frame counter and the cell is lost
     - The window is placed from each capture's own strobe, and captures count as consecutive only with their strobes at one position
   * - CR-3
     - medium
     - A strobe that falls before position 0, and a single moved strobe, had no defined record
     - Defined in the specification and added as bench cases
   * - CR-4
     - high
     - A decision taken before the comparison of bin 255 keeps the wrong start when the peak lies in bin 255
     - Every trial searches all 256 bins before the comparison
   * - CR-5
     - medium
     - A decision on one capture picks a wrong start in 23 of 1,000 frames at -9 dB
     - The decision sums the peak powers of both banked captures (1 of 1,000 at -9 dB)
   * - CR-6
     - low
     - Cycles of ten transforms against the 223,437 available
     - Holds: about 58,400 cycles; pass time unchanged; no memory added
   * - CR-7
     - none
     - STOP, reset or a stall during the trials
     - Holds, provided rst_n and the start of a decision clear the trial state
   * - CR-8
     - none
     - Zero and DC captures, the first capture after rst_n, missed strobes, three samples off
     - Holds; three samples off gives a false cell, as specification 14.1 states
   * - CR-9
     - low
     - Memory table and statements on capture pairs
     - Corrected in specification sections 5.1, 6, 7.9 and 14.1

6 Findings on the signed-off block
==================================

The six findings below were raised against commit bc1d0e0, after run R34
had signed the block off. They are closed before release 1.1, except RV-13,
which waits for the next change of the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RV-8
     - medium
     - With ``scan_en`` = 0 and ``test_mode`` = 1 the reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` reach the registers' reset pins directly while the clock gates follow their enables. Neither ``func`` nor ``shift`` times these paths, so the capture cycle had no recovery, removal, setup or hold check
     - ``constraints/cell_searcher_capture.sdc``: both clocks at their functional periods, the functional port budgets, ``scan_en`` 0, ``test_mode`` 1, and each reset bounded by one period of each clock through the bypass with no hold check, because the tester holds it through the capture pulses. A third sign-off mode, ``capture``, with its own reset crossing entry and the scan ports' budgets; the final stage times it and its SDC is a hand-off view (specification 2, integration notes 2.3 and 8)
     - Run R35, the sign-off with ``--release`` on R34's final database: ``capture`` passes at every corner (setup +0.620 ns at ss, hold +0.099 ns at ff, recovery from ``rst_n`` +8.441 ns at ss, port skew of ``clk`` 0.141 ns). ``make check-views`` (``sdc/capture/case``, seen to fail on a capture SDC with ``test_mode`` 0); runs R37 and R38, the clean build of commit 2c0b96e and its sign-off (SIGNOFF PASS in the three modes)
   * - RV-9
     - medium
     - The FFT memory's read flag and the valid flags of two lanes without their reset, and the rate estimator's clock enable held on, pass every bench run (default draw: 96.7% general, 85% control)
     - Specification 2.2 now gives the value of each port-driving reset flip-flop while a reset is asserted with both clocks stopped, 2.3 resets in test mode with the clocks stopped, 5 a stop that arrives during the last pass, and 8 the wait states of the first access after ``presetn``. The bench judges the outputs the moment the resets fall with the clocks stopped, resets the block in test mode (``rst_n`` alone during a search, both with the clocks stopped, ``presetn`` alone swept in 8 ns steps over a START crossing) and reads ``STATUS`` and ``IRQ_STATUS`` after every reset. The four mutants still pass: the stray read data is never used, the stray lane term is cleared by its group's first element, and the estimator's registers hold while its enable is on, so none of them reaches a port, and the bench may read only the ports. The clock-gating rule of specification 10 concerns internal enables and has no port-level test
     - mutant check of the default draw (29 of 30 general, 17 of 20 control, the same four survivors) and the release run
   * - RV-10
     - high
     - On commit bc1d0e0 the mutant check with the draw of seed 7 catches 23 of 30 general mutants (76.7%, under the bar of 85%), and with seed 11 also 23. Seed 13 passes. Bit 7 of the FFT butterfly's ``term_im`` inverted and bit 7 of the NCO's ``freq_low`` stuck at 0 in its advance pass every bench run, because an error that moves an intermediate value but not a record field is not seen
     - The bench may read only the block's ports, because the sign-off command runs it on the flat gate-level netlists too and fails a bench that reaches inside the design. So the values at the unit boundaries are compared with the model by an own check, ``tests/trace/run_trace.sh``: eleven cases run as full top-level searches at RTL, and 22 streams (captures, P, A_P, Q, A_Q, the start trials' transforms and peaks, the refinement, delta, Tc, T, F40, R40, the NCO's phase and frequency, the rotated window, the 16-point buffer, the resource elements, the lane inputs, correlations, energies, sums, the energy store, the peak and the record) are compared bit for bit and in order. It fails on ``freq_low`` bit 7 held at 0, which no record shows, and on ``term_im`` bit 7 inverted (``tests/faults/show_trace.sh``). The bench itself catches more through the ports: test-mode resets, clocks stopped at a reset, a timeout of 0, a stop in the last pass, captures across frame 64, near ties over the full range and the strobe cases one and two samples early
     - ``tests/trace/run_trace.sh`` and ``tests/faults/show_trace.sh`` in CI and ``make signoff``; mutant checks with the bench of commit 8de2a7d: default draw 29/30 and 17/20, seed 7 26/30 and 16/20, seed 11 28/30 and 17/20, seed 13 29/30 and 17/20 (each at or above 85% and 70%); the survivors and the reason each is not seen at the ports are listed in the README
   * - RV-11
     - low
     - Specification 9.1 gives run R13's counts (66,507 cells in the final database) where R34 has 67,078; the README takes utilization, the 512x32 check and the memory latencies from R28; RV-1 above still said the finding stays open on R28's figures, while R34 passes
     - Open until the release run. The specification, README and this review now take their figures from R34, R37 and R38, whose layout is one and the same. In the release run every figure of the README, specification, integration notes, rebank map and this review is taken from the release run, written by the script that makes it where one exists, and names its run; run times name the machine and thread count
     - the release run
   * - RV-12
     - low
     - ``pass_tb``, ``energy_store_tb`` and ``lane_tb`` declared no ``timescale``, so the first two took the SRAM model's unit from compile order and ``lane_tb`` the simulator's default
     - Each declares 1 ns / 1 ps, as the other unit testbenches do
     - ``tests/unit/run_latency.sh`` passes (every memory interface 1 cycle, energy store 4), and ``tests/faults/show_latency.sh`` still sees it fail on a log with the energy store at 5 cycles
   * - RV-13
     - low
     - Each of the four ECO rounds of R34 takes back about 35 resizes made inside the margin (40, 35, 35 and 35) because legalisation moved them over 10 um, and the next round's repair makes them again. The rounds took 72 of the run's 177 minutes. R41's two rounds took back 45 and 40, R42's 56 and 43, and R43's 35 and 29
     - Open. The reset crossing change of commit 67d25e0 and the APB reset changes of commits c31b458 and d3ee9b5 rebuilt the layout (runs R40 to R44) and left the ECO rounds' repair as it was, so the fix waits for a later change of the ECO stage: a cell whose resize was taken back keeps its size in the later rounds (dont_touch until the last round), so that a round repeats no work
     - to be covered by the ECO stage's log (``takes back`` lines) of the next clean run
