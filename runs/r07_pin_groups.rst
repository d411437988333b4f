.. ===========================================================================
.. r07_pin_groups.rst           Pin groups, 3:2 die and slew repair on routes
.. ===========================================================================

##########################################################
R7 and R8 Pin groups, 3:2 die and slew repair on routes
##########################################################

Both runs start from the synthesized netlist of R6 (the RTL of the freeze,
55,925 cells) on the 3:2 die of 2,091.7 x 1,394.5 um, with the keep-out
measured from the die corner (review finding RV-5). The south pins stand in
three groups at the gap mouths (RV-1), each gap holds a column of rows with
a met4 supply pair, repair wires are capped at 400 um, and slew is repaired
on the global routes (RV-2). Hold keeps a margin of 0.1 ns at global
routing. Both ran at 8 threads in their own build folders.

R7: logic in the strip
======================

R7 left the south strip open to the placer. The timing-driven placer put
2,171 cells there, among them the peak picker, the core side of the
crossings and parts of ``search_control``, and 134 nets crossed the gaps.
Global routing at the routing stage's reserves did not converge::

   met1   138145   76900   55.67%   3 / 0 / 33
   met3   189779   77494   40.83%   5 / 0 / 99
   Total  650485  286385   44.03%   8 / 3 / 168
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay at the mouths of the west and middle gaps, in the strip
and on the macro edges beside them, where every net of the groups and of
the strip logic turned into its gap. Detailed routing was not started.

R8: no logic in the strip
=========================

R8 covers the strip with a soft blockage, apart from windows under the
port-1 pins that face it, so that port registers stand at the street end of
their gap and each port net runs straight up it. 571 cells remained in the
strip (port buffers, repeaters and the tie windows). Global routing needed
31 extra passes and ended without overflow. The figures are listed below.

==========================================  ================  ================
Figure                                      R6                R8
==========================================  ================  ================
placed cells, setup WNS at placement        62,510, +3.396    62,831, +3.085
setup / hold WNS after the clock tree       +2.831 / +0.102   +2.211 / +0.102
setup / hold WNS at global routing          +1.668 / +0.062   +0.751 / -0.017
after repair at global routing              --                +0.565 / +0.095
slew misses at global routing after repair  --                228
detailed routing violations, run time       0, 63 min         0, 57 min
antenna diodes                              2,067             1,354
signal wire length                          1,877,210 um      1,995,752 um
==========================================  ================  ================

Repair at global routing inserted 660 buffers and resized 2,108 cells
(RSZ-0038, RSZ-0039). 228 slew misses remained at the global-routing
estimate, because the incremental reroute after the repair moved nets
again. The diodes fell by a third. The setup slack at global routing is
lower than R6's, since the 400 um cap adds repeater delay on long paths
(RSZ-0065 warns that the delay-optimal spacing is 2,972 um).

The final stage's own timing on the extracted R8 database (``make
final``) gives setup +0.516 ns at ss, but hold misses of -0.558 ns (slow
scene, TNS -1.606 ns) and -0.275 ns (fast scene, TNS -1.134 ns) in both
modes. Global routing had closed hold at +0.095 ns, so the misses come from
the buffers and reroutes that followed the hold repair, or from the
difference between the estimate and the extraction; they were not traced to
their paths in this run. The routed picture is ``r08_final_routed.png``.

Not run: the sign-off command on R8, and an ECO round on it. The slew
figure at sign-off therefore still comes from R6, and the row of the
electrical group stays listed.
