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
     - Partly fixed: the fraction of a sample at each window start is removed as a phase ramp in RE extraction. The whole-sample strobe error is not corrected and stays open
     - listed as open in the specification (section 14)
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
