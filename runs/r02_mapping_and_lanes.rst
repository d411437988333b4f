.. ===========================================================================
.. r02_mapping_and_lanes.rst    Mapping choice and lane count
.. ===========================================================================

######################################
R2 Mapping choice and lane count
######################################

R1 placed 72,767 cells against the plan's 38,000, with 1.66 ns of setup
slack. Two changes can move the count: the ABC mapping, and the lane count,
which the specification sets to the value whose placed count comes nearest
38,000. Both were tried on the same RTL, floorplan and placement script.

The synthesized and placed counts are compared in the table below. Area
mapping is Yosys's own ABC script with the 13.333 ns delay target, which
recovers area after mapping.

========  =======  =========  ===========  ==============  ===================
Run       Lanes    Mapping    Synthesized  Placed          Setup WNS / TNS
========  =======  =========  ===========  ==============  ===================
R1        4        delay      64,849       72,767          +1.656 / 0 ns
R2a       4        area       41,932       51,446          -6.266 / -315.8 ns
R2b       3        area       36,763       not placed      not run
R2c       3        delay      55,925       see R3          see R3
========  =======  =========  ===========  ==============  ===================

The area mapping cut 35% of the cells but failed timing at placement by
6.27 ns. Its worst path runs from the energy store's bank select register
(EU2) through the bank mux to the new-sum register, and 10 of its 17 ns are a
chain of 60 ``clkbuf_1`` repeaters, so the mux output travels across most
of the street. Timing-driven placement reported a worst slack of -20 ns
before repair and did not recover it. The delay mapping met the same path in
R1. This was not diagnosed further; the delay mapping is kept, because it
meets timing with margin and the cell count is not a limit (the locked
ceiling is 76,000 synthesized cells, and the size check allows 1.5 times
that).

With the delay mapping kept, every lane count above 3 places further from
38,000, because a lane costs about 9,300 cells. ``LANES`` is therefore set to
3. A pass then takes 88,704 cycles plus the pipeline, or 1.18 ms, within the
2 ms bound, and 266,112 lane-cycles as in the 512-word plan.

Not run: placement of R2b, which was stopped once R2a had shown the timing
cost of the area mapping.
