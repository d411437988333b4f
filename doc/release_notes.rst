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
1.1      --        --      --               in preparation, not yet built
1.0      28c3ecc   R13     SIGNOFF FAIL     superseded by 1.1 once it is built
=======  ========  ======  ===============  ======================================

The run records are in ``runs/``, indexed by ``runs/index.rst``. The views
that integration receives are listed in section 7 of the integration notes,
and each release's files with their sizes and SHA-256 in its view manifest.

2 Release 1.1
=============

Release 1.1 has not been built yet. It takes the RTL, testbench and
floorplan of release 1.0 unchanged and the layout of run R34, and is closed
by one ``make signoff SIGNOFF_ARGS="--release --record"`` from a clean
checkout of its commit.

2.1 Changes since 1.0
---------------------

The RTL, the top-level testbench and the functional and shift constraints
are those of release 1.0. The changes are in the flow and the checks:

* The clock tree stage repairs the tree on its estimates, moves each
  register to the nearest leaf of its branch and balances each clock gate's
  branch against the ungated registers.
* An ECO stage of up to four rounds runs on the routed database. Each round
  repairs slew on the extracted parasitics and then on Steiner estimates,
  splits a slow NOR3 or NOR4 driver into its OR cell and an inverter where
  setup has room, and takes back resizes that legalisation moved too far.
* A third timing mode, ``capture``, times the at-speed scan capture cycle
  (``scan_en`` = 0, ``test_mode`` = 1, functional periods and port
  budgets). Its SDC is part of the hand-off views.
* The unit testbenches all declare their time unit.
* A manifest gives the size and SHA-256 of each hand-off view.

2.2 Known limitations
---------------------

The limitations of the block itself are listed in section 14 of the
specification and section 11 of the integration notes. The SRAM has a
typical timing view only, so every path through a macro is an estimate.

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
the block. It is kept here as built, and is superseded by release 1.1.
