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

=====  ========  ==========================================  ====================================  ==========================
ID     Severity  Failing case                                Fix                                   Covered by
=====  ========  ==========================================  ====================================  ==========================
DR-1   high      Four repetitions of cell 100 with shifts    In repetition r the lane rotates by   ``+test=reps4``,
                 0 to 3 in frames 0, 2, 4, 6: a fixed         (s + r) mod 4 and adds to the entry   ``+test=missed_strobe``
                 rotation puts the energy into four           of the first shift; the record gives
                 entries, one repetition each                 that shift (specification 5, 7.5)
DR-2   high      At one sample a cycle a 16-point            Every stage moves on valid and        ``+test=stalls``,
                 transform or a running pass blocks the       ready, the NCO advances only on a     ``+test=workload``
                 FFT buffer or NSSS store while samples       moving sample, and ``smp_ready``
                 are in the rotator                           falls (specification 5.1)
DR-3   high      ``presetn`` released just before an         Registered ``apb_pready`` and         ``+test=apb_reset``,
                 access: the transfer completes in reset      ``apb_pslverr``, low in reset; an      ``+test=reset_min``
                 or hangs waiting for a setup phase           access that starts in reset waits
                                                             (specification 8)
DR-4   high      A 0 shifted into a reset synchronizer       ``test_mode`` bypasses each reset     scan flush simulation,
                 clears the domain; ``test_mode`` unread;     synchronizer; the reset crossing is   sign-off crossings and
                 a chain ending on a first stage             listed for func with its own shift    structure in both modes
                                                             entry; chains keep synchronizer
                                                             stages together
DR-5   high      The south row and the east stack fit only   The floorplan script derives every    ``make check-floorplan``
                 W >= 2,068 um; a smaller outline puts        position from W and H; the floors
                 macros outside the core or in the keep-out   of 2,068 and 2,005 um are stated;
                                                             a smaller outline needs a new
                                                             arrangement
DR-6   medium    Five or six lanes, or a scheduler that      The pass is held to 266,112 to        ``+test=workload``
                 drops a shift, still met the lone cycle      268,000 lane-cycles and at most       (FIGURE pass_cycles,
                 goal                                         150,000 cycles; the ID register       lanes) and the sign-off
                                                             gives LANES                           goals
DR-7   medium    Words 240 to 255 of the 256-point buffer    Zeros are written to words 240 to     FFT unit test,
                 hold X or old bins and give a false peak     255 before each transform             ``+test=reps4`` from
                                                             (specification 7.3)                   random starts in gate
                                                                                                   simulation
DR-8   medium    The cell ceiling of 76,000 lets 114,000     None: the ceiling is twice the        cell counts in the run
                 synthesized cells pass                       estimate because synthesis settings   table
                                                             move the count by about half; the
                                                             placed count is reported
DR-9   low       No point lies within 700 um of every        The plan states 780 um over all       placement timing of EU2
                 port-0 pin of the four energy banks          port-0 pins and 680 um over the       paths in the run records
                                                             data pins
DR-10  low       Port-1 ties from the south strip send 28    Each tie comes from the nearest gap,  global-route congestion
                 constant nets up the south-row gaps          strip or street                       in the run records
DR-11  low       4,096 port cycles of the FFT were given as  Stated as 4,096 plus the butterfly    FFT unit test
                 a maximum                                    pipeline latency                      (FIGURE fft256_cycles)
=====  ========  ==========================================  ====================================  ==========================

3 Second set of cases
=====================

The six cases below were worked through the plan and the specification.
Each held for the plan.

=====  ========  ==========================================  ====================================  ==========================
ID     Severity  Failing case                                Fix                                   Covered by
=====  ========  ==========================================  ====================================  ==========================
SR-1   high      Offsets of 0 and 1,000 Hz give the same     The 256-point transform takes the     ``+test=freq_rate``,
                 10 ms product, and the transform had no      capture times the NPSS replica, the   frequency accuracy study
                 tone to resolve them                         peak is interpolated and the 10 ms    of the reference model
                                                             angle picks the 100 Hz alias
                                                             (specification 7.3, 7.4)
SR-2   high      A strobe one sample early costs about       Partly fixed: the fraction of a       listed as open in the
                 10 dB, and symbol windows start at           sample at each window start is        specification (section 11)
                 fractions of a sample                        removed as a phase ramp in RE
                                                             extraction. The whole-sample strobe
                                                             error is not corrected and stays
                                                             open
SR-3   high      Parity counted from the first strobe of     The frame counter is aligned by the   ``+test=parity``
                 each search: both parities can miss          first strobe after ``rst_n`` and
                                                             keeps running between searches
                                                             (specification 4.1)
SR-4   medium    A missed strobe shifts the rotation index   The rotation index comes from frame   ``+test=missed_strobe``
                 and the record reports the wrong timing      numbers and advances past an NSSS
                                                             that was not taken (specification 5)
SR-5   medium    Lost strobes or a core reset leave          STOP, a timeout in frames of 2,400    ``+test=timeout_stop``
                 software waiting for an interrupt forever    samples and a core-reset end code,
                                                             each with an interrupt
                                                             (specification 5.2, 2.2)
SR-6   medium    The first Doppler rate uses a product       An NSSS is taken only once two        ``+test=freq_rate``
                 that does not exist or is left from an       consecutive products of this search
                 earlier search                               have given Q (specification 5)
=====  ========  ==========================================  ====================================  ==========================
