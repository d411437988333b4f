.. ===========================================================================
.. r04_backend_development.rst  Back-end scripts on a development netlist
.. ===========================================================================

####################################################
R4 Back-end scripts on a development netlist
####################################################

The clock tree, routing, ECO, final and GDS scripts were first run on a
development database, placed from an earlier netlist of the block (1,460
flip-flops, 242,640 um2 of cells, no scan ports in the RTL) on the planning
outline of 2,090 x 1,390 um, at 8 threads. The run served to find the
tool traps of each stage, so its figures are not the block's.

The clock tree stage met setup and hold after its repair. Routing finished
with no overflow and no router DRC, and antennas were clean after three
rounds of repair. The partial sign-off run on that database (groups
timing and layout only) then gave these lines:

::

   FAIL  electrical   11 of 19 items passed
           fail slew/func/ss_100C_1v60: 81 pins over; worst _32515_/A 1.755 ns (at most 0.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst _32514_/Y 144.8 fF (at most 115.4)
   FAIL  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.52434 ns (at least 0), g_lane[0].u_lane.index[4]$_DFFE_PN0P_/Q
                to g_lane[2].u_lane.prod_re[15]$_DFF_P_/D; 17 of 3254 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 285.5 ps (at most 150), freq[22]$_DFF_P_/CLK; 72 of 1460 pins over
   PASS  grid, placement, macros, antenna, parasitics, corners, routing

The figures of the stages are listed below.

========================================  =====================
Figure                                    R4
========================================  =====================
setup WNS / TNS after the tree            +0.006 / 0 ns
hold WNS after the tree, fast             +0.100 ns
setup WNS / TNS at global route           -2.827 / -218.8 ns
setup WNS / TNS after repair there        -0.591 / -18.1 ns
router DRC after antenna rounds           0
antenna diodes                            2,864
signal wire length                        1,051,777 um
run time of routing                       43 min
========================================  =====================

The causes and the fixes that followed are these.

1. Slew and capacitance. The failing drivers are small inverters and
   buffers on nets that the detailed router made longer than the global
   estimate (inv_1 driving 144.8 fF). No antenna diode hangs on them. The
   routing stage now repairs with wider margins (35% on slew, 30% on
   capacitance) and runs the slew repair again after the hold buffers.
2. Setup. Repair at global routing stopped 0.59 ns short, and detailed
   routing kept the miss. The routing stage now repairs with a setup margin
   of 0.2 ns.
3. Clock slew. A gated subtree of the NCO had leaf nets of 0.19 pF, spread
   over several hundred um. On the full block the same fault appeared where
   an SRAM clock pin was hung on the leaf net of its read-data registers,
   800 um away (run R5). The clock stage now hangs each clk0 on the nearest
   ungated leaf of its tree.
4. ECO. The ECO round stopped in detailed routing with ``[ERROR DRT-1231]
   Pin status_p\[30\]$_DFFE_PN0P_/RESET_B does not have access point``
   twice, with 470 and 1,119 nets ripped up. It stays open, and the final
   stage takes the routed database (``FINAL_FROM=route``).
5. The GDS lost its signal vias when the DEF was streamed from another
   folder. flow/gds.py now counts the vias of the GDS against the DEF and
   fails on a difference.

Not run on this database: the function, logic and deck groups of the
sign-off, power and IR drop.
