.. ===========================================================================
.. release_notes.rst    Releases of the cell searcher block
.. ===========================================================================

###########################
Cell searcher release notes
###########################

1 Releases
==========

Each release of the cell searcher is one commit of this repository, built
and judged by one run of ``make signoff`` from a clean checkout of that
commit. The releases are listed in the table below, the latest first.

=======  ========  ======  ===============  ======================================
Release  Commit    Run     Verdict          State
=======  ========  ======  ===============  ======================================
1.1      --        --      --               prepared, release run not yet made
1.0      28c3ecc   R13     SIGNOFF FAIL     last release
=======  ========  ======  ===============  ======================================

The run records are in ``runs/``, indexed by ``runs/index.rst``. The views
that integration receives are listed in section 7 of the integration notes,
and each release's files with their sizes and SHA-256 in its view manifest.

2 Release 1.1
=============

Release 1.1 is prepared. Its RTL differs from that of run R34 in the
reset crossings and in the search state after an APB reset (section 2.1).
Run R43, ``RUN_NAME=R43 make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit d3ee9b5 with an empty build folder, built every stage
in one call and failed only the clock slew limit, on three flip-flop clock
pins. Run R44, the same command in a checkout of commit 3f2fb19 whose build
folder held R43's stages, ran the new ``eco_leaf`` stage and the stages
after it and gave SIGNOFF PASS in the three modes at every corner, with
setup +0.607 ns at ss and hold +0.102 ns at ff, passed the project's 22 own
checks and wrote the record that a release run compares with
(runs/r43_reset_order.rst). Release 1.1 is the commit that holds R44's
record once ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
of it gives SIGNOFF PASS. The views that R44 built are listed with their
sizes and SHA-256 in runs/views_manifest.rst.

2.1 Changes since 1.0
---------------------

The functional and shift constraints are those of release 1.0. The RTL
changed in its reset crossings and in the status after an APB reset, and
the other changes are in the flow and the checks:

* Each side of a clock crossing is cleared at once only by its own reset,
  whose registers take its outputs, and at an edge of its own clock by a
  two-flop flag of the other reset, so that no register sees the other
  side's reset between edges. The crossings use a four-phase handshake, in
  which a reset only lowers a request or an acknowledge. In test mode both
  port resets clear both ends of both crossings, and ``rst_n`` the busy
  synchronizer, so that a reset with the clocks stopped leaves ``STATUS``
  and ``IRQ_STATUS`` at 0 from any power-up state and during a search
  (specification 2.1 to 2.3, interface 8.3).

* The clock tree stage repairs the tree on its estimates, moves each
  register to the nearest leaf of its branch and balances each clock gate's
  branch against the ungated registers.
* An ECO stage of up to four rounds runs on the routed database. Each round
  repairs slew on the extracted parasitics and then on Steiner estimates,
  splits a slow NOR3 or NOR4 driver into its OR cell and an inverter where
  setup has room, and takes back resizes that legalisation moved too far.
* The pocket north of ``u_eng_ram3``, between the north row and the
  keep-out, takes no logic (soft blockage, specification 11.4), and the
  placement density is 0.58.
* After detailed routing, a macro input whose tie cell stands over 50 um
  away joins the nearest tie net of the same value on the same macro.
* After the ECO rounds, the ``eco_leaf`` stage moves a flip-flop clock pin
  over 0.140 ns at tt to the nearest faster clock net of the same tree.
* A clock stage on the routed database, ahead of the ECO rounds, gives a
  repeater to a slow clock net whose driver is already the strongest clock
  buffer, and moves any register out of the south strip beside its leaf
  buffer.
* A third timing mode, ``capture``, times the at-speed scan capture cycle
  (``scan_en`` = 0, ``test_mode`` = 1, functional periods and port
  budgets). Its SDC is part of the hand-off views.
* The top-level testbench sees more through the ports: outputs at a reset
  with the clocks stopped, resets in test mode, a timeout of 0, a stop in
  the last pass, captures across frame 64, near ties over the full range
  and more strobe cases. The specification gives the rules these tests
  need (sections 2.2, 2.3, 5 and 8).
* An own check compares the values at the unit boundaries with the model
  in eleven cases (``tests/trace/run_trace.sh``), and fails on two planted
  datapath faults.
* The unit testbenches all declare their time unit.
* ``reset_cross_tb`` pulses each reset alone at random phases across a
  command and an end and fails when an input of the other side's registers
  changes between edges of their clock. The bench's ``apb_reset`` run
  begins with a power-up in test mode with the clocks stopped, and
  ``tb/run_bench.sh`` repeats it from all ones and random states.
* A manifest gives the size and SHA-256 of each hand-off view.
* After a reset of the APB side alone, ``STATUS.BUSY`` of a search that
  runs on comes from the core's busy flag, so it falls when the search
  ends, also when the end was lost to the reset, and the next START is
  taken (specification 2.2). ``reset_end_tb`` releases ``presetn`` at 32
  offsets around a search's end made by its timeout.
* A search that runs on through a reset of the APB side alone ends with
  end code 3 and ``DONE`` when a reset of the core alone follows, since the
  APB side judges that end against ``BUSY`` of the ``pclk`` cycle before as
  well. ``reset_order_tb`` makes that order at gaps from 0 ``pclk`` cycles
  upward, in the functional and capture modes.

2.2 Known limitations
---------------------

The limitations of the block itself are listed in section 14 of the
specification and section 11 of the integration notes. The SRAM has a
typical timing view only, so every path through a macro is an estimate.
The following are open:

* Each ECO round takes back about 40 resizes that the next round makes
  again (35 and 29 in R43, design review RV-13). The fix is left to a
  later change of the ECO stage.
* Mutants survive that no port can show, four with the default draw and
  four to seven with the draws of seeds 7, 11 and 13, each listed in the
  README with its reason. One of them, bit 7 of the FFT butterfly's
  ``term_im`` register inverted, has no known reason.
* A reset of the core that falls within about two ``pclk`` cycles after
  the release of ``presetn`` makes no end with code 3, as after both
  resets. No test makes that overlap.
* Six repeater chains wander far from their nets' span in the layout, and
  no stage removes them.

3 Release 1.0
=============

Release 1.0 is commit 28c3ecc, built and judged by run R13, ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout. Its verdict was SIGNOFF FAIL
on three checks, with the other 25 passing:

* slack: setup -0.575 ns at ss on one endpoint, behind a net detoured into
  the pocket between ``u_eng_ram2``, ``u_eng_ram3`` and the keep-out;
* electrical: 374 pins over the slew limit at ss, 68 at tt and 8 at ff, and
  one over its capacitance limit at ss;
* clocks: a clock slew of 605 ps at tt on 16 register clock pins of the
  ``nco_clk`` tree, against 150 ps.

DRC, LVS, antennas, routing, the power grid, IR drop (0.22% at 83.5 mW),
gate-level simulation, the netlist proofs, coverage and mutants passed, and
hold was met at every corner (+0.043 ns at ff). Run R13 is recorded in
``runs/r12_east_channel.rst``. Release 1.0 was the first full-size layout of
the block. It is kept here as built, and is superseded once release 1.1
passes its release run.
