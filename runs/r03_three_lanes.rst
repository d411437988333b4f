.. ===========================================================================
.. r03_three_lanes.rst          Placement with three lanes
.. ===========================================================================

##############################
R3 Placement with three lanes
##############################

The RTL with ``LANES`` = 3 was synthesized with the delay-oriented mapping
of R1 and placed with the same scripts on the same 2,090 x 1,390 um core.
The database is the one that CI rebuilds through global placement.

The figures against R1 are listed below.

======================================  ==============  ==============
Figure                                  R1 (4 lanes)    R3 (3 lanes)
======================================  ==============  ==============
synthesized cells                       64,849          55,925
placed standard cells                   72,767          62,708
scan flip-flops                         4,373           4,066
utilization of the free area            48.1%           42.6%
setup WNS / TNS, func, ss, derated      +1.656 / 0 ns   +2.275 / 0 ns
global-route usage, met1 to met4        37.5%           32.1%
global-route overflow                   0               0
======================================  ==============  ==============

The worst register-to-register path now runs inside the rate estimator, from
the product accumulator to the CORDIC input register, with 2.28 ns of slack.
Every floorplan item of the project's check passes (83 of 83), including the
keep-out, pin sides, macro orientations and the scan chain rules.

The placed count is still 1.65 times the plan's 38,000. It is the nearest
that the lane count can bring it, and R2 shows that the area-oriented
mapping that would halve the gap costs 6.3 ns of setup slack. The
utilization is below the 46% target because the outline is still the plan's
estimate: it is fixed at RTL freeze from the placed area.

Not run: clock tree, routing, hold at the fast corner, IR drop, and the whole
sign-off.
