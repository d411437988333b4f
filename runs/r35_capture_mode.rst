.. ===========================================================================
.. r35_capture_mode.rst        Run R35: the capture mode on R34's layout
.. ===========================================================================

######################################
R35: the capture mode on R34's layout
######################################

R35 judges the at-speed scan capture mode on the layout that R34 signed off.
Commit 98d7c43 adds ``constraints/cell_searcher_capture.sdc`` (both clocks
at their functional periods, the functional port budgets, ``scan_en`` = 0
and ``test_mode`` = 1), a third mode in the sign-off configuration, and the
mode's timing and SDC view to the final and view stages. None of this
reaches a stage before the final one.

1 What was run
==============

In a checkout of commit 98d7c43 with a copy of R34's build folder, the
final stage ran again on R34's ECO database (``FINAL_FROM=eco``, 8
threads), then ``make views check-views check-views-fail-demo`` with the
final database and GDS held as built, then ``signoff run
signoff/cell_searcher.toml --release`` (about 20 minutes). The final
database, DEF and netlist came out byte for byte R34's. Of the views, the
abstract, netlists, Liberty models and the two earlier SDCs are byte for
byte R34's, the SPEF files differ only in their date line, and the capture
SDC is new.

2 Results
=========

The final stage's own timing of the capture mode is that of the functional
mode, as expected with the same clocks and budgets:

.. code-block:: text

   scene         setup_wns  setup_tns   hold_wns   hold_tns
   func_slow         0.620      0.000      0.330      0.000
   func_fast         4.961      0.000      0.099      0.000
   shift_slow       19.812      0.000      0.426      0.000
   shift_fast       23.295      0.000      0.099      0.000
   capture_slow      0.620      0.000      0.426      0.000
   capture_fast      4.961      0.000      0.099      0.000

Sign-off passed every check but ``record`` (29 passed). The capture items
at the slow corner read:

.. code-block:: text

   recovery/capture/ss_100C_1v60 8.4414 ns (at least 0), rst_n to g_lane[0].u_nsss_lane.square_bit[2]$_DFFE_PN0P_/RESET_B
   setup/capture/ss_100C_1v60 0.62021 ns (at least 0), g_lane[0].u_nsss_lane.s2_a[2]$_DFF_P_/Q to g_lane[0].u_nsss_lane.s3_k2[18]$_DFF_P_/D
   hold/capture/ss_100C_1v60 0.42609 ns (at least 0), u_dechirp_nco.win_rate[2]$_DFFE_PP_/Q to u_dechirp_nco.rate[2]$_DFFE_PP_/D
   port_skew/capture/ss_100C_1v60/clk 0.14148 ns (at most 0.5), ... mean 3.759; 0 of 174 port registers over
   slew/capture/ss_100C_1v60 0 pins over; worst u_eng_ram0.u_macro/addr0[6] 0.3938 ns (at most 0.5)

At the fast corner hold in capture is +0.099 ns and recovery +11.624 ns.
The crossing check lists the bypassed resets under their capture entry
(scheme ``other``, not verified by structure, as for ``shift``).

``record`` failed on three figures that the third mode moves, as it must
until the next run with ``--record``:

.. code-block:: text

   fail excepted_endpoints: 2990, recorded as 1570 (within 0.02)
   fail exceptions: 34, recorded as 22 (within 0.02)
   fail timed_endpoints: 28746, recorded as 19164 (within 383)

The view check passed its 58 items, among them ``sdc/capture/case``
(``scan_en`` 0, ``test_mode`` 1), which failed as required on a copy of the
capture SDC with ``test_mode`` held at 0.
