.. ===========================================================================
.. r01_first_placement.rst      First full-size synthesis and placement
.. ===========================================================================

##########################################
R1 First full-size synthesis and placement
##########################################

The whole RTL with four lanes was synthesized with the flow's
delay-oriented mapping (Kogge-Stone adders, ABC ``map`` with the 13.333 ns
target) and taken through floorplan, power grid, scan stitching, timing-driven
global placement, repair and detailed placement on the 2,090 x 1,390 um core
of the plan. The database is ``build/cell_searcher/place.odb``.

The figures are listed below.

======================================  ====================================
Figure                                  Value
======================================  ====================================
synthesized cells                       64,849 (4,373 flip-flops)
placed standard cells                   72,767, plus 13,350 taps, 8 SRAMs
utilization of the free area            48.1% of 1,007,296 um2
setup WNS / TNS, func, ss, derated      +1.656 ns / 0
global-route estimate                   no overflow, 37.5% of met1 to met4
run time                                synth 158 s, place 1,823 s
======================================  ====================================

The synthesis report shows why the count is 1.9 times the plan's 38,000:
the delay mapping leaves 8,204 ``inv_1`` and 982 ``clkbuf_1`` cells and
duplicates logic for speed. The worst setup path at placement is a reset
recovery path into the sample register (7.5 ns of slack), and every
register-to-register path has at least 1.66 ns, so there was room to trade
speed for area. R2 tried that.

The placement picture (``r01_place_delay_l4.png``) shows the street between
the macro rows filled from west to east, the south strip holding the APB
slave and the result register, and the soft blockages keeping logic out of
the narrow gaps between macros.

Not run: clock tree, routing, hold at the fast corner, IR drop.
