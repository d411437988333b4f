# Cell searcher block

The cell searcher is the blind NB-IoT cell search engine of the satellite
modem. It takes 12-bit I/Q samples at 240 ksps with a coarse NPSS strobe,
estimates the residual frequency and the Doppler rate from NPSS subframes
10 ms apart, dechirps each NSSS with a second-order NCO, transforms it into
132 resource elements and correlates them against all 504 cell IDs and four
frame-timing shifts. Energies are summed over 1 to 16 repetitions and the
best hypothesis leaves as one 64-bit record. Software controls it over APB.
It is one flat sky130hd level, `cell_searcher`, at 75 MHz, with eight
256x32 SRAM macros in place of the four 512x32 banks of the earlier plan.

![Routed block, run R20](runs/r20_final_routed.png)

**Status: not signed off.** The latest full run is R20, `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 6eca592 with an
empty build folder: every stage from synthesis through the clock tree
repair, routing and three ECO rounds to GDS and the hand-off views, then
`signoff run signoff/cell_searcher.toml` in both modes at every corner and
the project's own checks, about three hours. Its verdict is **SIGNOFF
FAIL**: 25 checks pass, among them DRC, LVS, antennas, routing, IR drop,
gate-level simulation, the netlist proofs, coverage and mutants, with hold
met at every corner, and three fail:

- slack: one setup endpoint at ss in the functional mode misses by 0.303 ns,
  inside lane 2, on a 12.2 ns path through 23 buffers, eight of them built
  by the ECO rounds;
- electrical: 63 pins over the 0.5 ns slew limit at ss and none at tt or ff
  (45 on one scan-enable tree at 0.51 ns, 11 on two trunk nets of the clock
  tree, 7 on three local nets);
- clocks: the clock slew limit is met (104.7 ps at tt), but the port skew
  of `clk` at ss is 0.716 ns against 0.5 ns (78 of 174 port registers over;
  0.410 ns at tt), because the tree stage's split trunk nets left the
  leaves of the register tree unbalanced.

All three stand in signoff/pending with their causes and attempts, and
runs/r16_tree_and_eco_repair.rst gives the diagnosis of each. Of the
project's 14 own checks, 13 pass on R20; the fourteenth is the sign-off
itself. A clean run at commit 93152a4 (R24), which splits the scan-enable
tree and strengthens the ECO's repeaters, brought the ECO stage's own count
of slew pins down to 14 after two rounds (R20: 69) with setup still at
-0.146 ns, and was stopped in its third round, before sign-off. On R20's diagnosis, commit 89a117c puts the tree stage's
split copies beside the buffers that they copy and keeps moved registers
among their closest leaves (on the tree stage's estimates the spread of
`clk_regs` leaf arrivals fell from 0.299 to 0.225 ns, run R25), and commit
454cfe7 takes the wire-length limit out of the ECO's repair passes; neither
has been through a routed run yet.

**Release 1.0** is commit 28c3ecc, built and judged by run R13 (SIGNOFF
FAIL on slack, electrical and clocks; runs/r12_east_channel.rst). R14, one
ECO round on R13's database, met setup (+0.510 ns) and left 131 slew pins
at ss and 216 ps of clock slew at tt. Since then the tree stage repairs the
clock tree on its estimates (registers re-homed to the nearest leaf of
their branch, weak buffers upsized, slow trunk nets split), and the ECO
stage repairs slew first on the extracted parasitics and then on Steiner
estimates, with the global router ripping up the changed nets itself.

## Targets

Each figure names the run that made it (runs/index.rst). R20 is the latest
full run (commit 6eca592), and runs/signoff.csv holds its figures; R14's
figure, where it was better, follows in brackets.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 75 MHz at ss, 1.60 V, 100 C with 5% OCV | **missed**: setup WNS -0.303 ns at ss in the functional mode, 1 of 8,850 endpoints; +3.857 ns at tt, +4.969 ns at ff; shift mode +20.076 ns [R14: met, +0.510 ns at ss] | R20, sign-off |
| Hold | 0.05 ns uncertainty, every corner | met: WNS +0.101 ns at ff, +0.154 ns at tt, +0.356 ns at ss | R20, sign-off |
| Clock slew | 150 ps at typical | met: 104.7 ps, 0 of 4,257 clock pins over | R20, sign-off |
| Port budgets | samples 6.0 ns, results 5.3 ns, APB 20 ns, scan 6.0 ns | **missed** on port skew of `clk` at ss: 0.716 ns against 0.5 ns, 78 of 174 port registers over (0.410 ns at tt, 0.266 ns at ff); `pclk` 0.041 ns [R14: 0.370 ns at ss] | R20, sign-off |
| Slew and capacitance | 0.5 ns, Liberty's capacitance | **missed**: 63 pins over at ss (worst 0.735 ns), none at tt or ff; capacitance met | R20, sign-off |
| DRC, LVS, antennas, routing | clean | clean | R20, sign-off |
| Die | 2,906,000 to 2,928,000 um2, 3:2 | 2,091.7 x 1,394.5 um, 2,916,876 um2 | R20, sign-off goals |
| Utilization | 46% of the area left by macros, halos and keep-out | outline derived for 46%; 52.3% of that area on the checked database by the floorplan check | R20 own checks |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.23% (4.1 mV) at 83.9 mW | R20, sign-off |
| Energy-store update | at most 4 cycles | 4 cycles | unit test `energy_store_tb` |
| Memory read latency | as the 512-word plan (1 cycle) | 1 cycle at every interface | `tests/unit/run_latency.sh`, R20 own checks |
| Pass time | at most 150,000 cycles (2 ms) | 88,735 cycles | bench, R20 sign-off |
| Pass lane-cycles | 266,112 to 268,000 | 266,205 (3 lanes) | bench, R20 sign-off |
| Size | about 38,000 placed cells in the first estimate, corrected plan in specification 9.1 (ceiling 76,000 synthesized) | 56,006 synthesized, 63,109 placed, 67,734 in the final database [R13: 66,507] | R20 |
| 512x32 instances | none | none | synthesis check, R20 |
| Coverage | 90% lines and branches | 99.5% lines, 98.6% branches | R20, sign-off |
| Mutants | 85% general, 70% control | 96.7% and 85% | R20, sign-off |

Four mutants survive, each a change that the ports cannot show: the FFT
memory's read flag without reset (the first clock edge clears it), the valid
flags of two lanes without reset (their clock gate stays closed until a
pass starts, and the group's first element clears the stray term), and the
rate estimator's clock enable held on (its registers hold while idle). No
better test for them has been written.

The placed count is 1.66 times the plan with the fewest lanes allowed
(specification 9.1). The SRAM has only a typical timing view, so the
figures of paths through the macros are estimates.

## Tools

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS
is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, and the sky130A PDK with
`sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`, with the
OpenROAD flow's sky130hd platform files under `$FLOW_HOME`.

## Test command

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement and legalisation with its
constraint, macro, supply and floorplan checks, `signoff run --early` on the
placed database, and the project's own unit, latency and reset checks. `.ci/run` installs what is
missing and calls it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate reference model, signal generator, table generator |
| `tests/` | test cases written by the model, unit testbenches, scan and reset checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts, one per stage, and the project's checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, microarchitecture, integration notes, review |
| `runs/` | run table, run records and layout pictures |

## Build

    make synth floorplan pdn place     # a database after each stage in build/cell_searcher
    make cts route final gds views     # clock tree, routing, final database, GDS, hand-off views
    make check-floorplan               # outline, keep-out, pins, macros, layers, chains
    make check-fail-demo               # each floorplan and constraint check on a damaged copy
    make signoff                       # every stage from a clean checkout, the sign-off and own checks

`make eco` runs the ECO rounds on the routed database (at most three, fewer
once a round leaves no miss), and `make final` takes their result;
`FINAL_FROM=route` skips them. `make signoff` took about three hours in R20
(placement 10 minutes, routing 51, three ECO rounds 91 at 8 threads, the
sign-off 15); the ECO stage now runs at 12 threads. It runs `signoff run signoff/cell_searcher.toml`, which covers both
modes at every corner, and then the project's own checks on the final
database and netlist: the floorplan check, the damaged-input demonstration of
each check, the scan flush through every chain, the four-state reset check,
the memory latencies and the feed points of the sign-off configuration.
