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

![Routed block, run R28](runs/r28_final_routed.png)

**Status: not signed off.** The latest full run is R28, `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 0ba7097 with an
empty build folder: every stage from synthesis through the clock tree and
its repair, routing and three ECO rounds to GDS and the hand-off views, then
`signoff run signoff/cell_searcher.toml` in both modes at every corner and
the project's own checks, 3 h 18 min. Its verdict is **SIGNOFF FAIL**: 28
checks pass, among them slack (setup +0.645 ns at ss, hold +0.073 ns at
ff), clocks (port skew of `clk` 0.144 ns at ss, clock slew 119.4 ps at tt),
DRC, LVS, antennas, routing, IR drop, gate-level simulation, the netlist
proofs, coverage and mutants, and one fails:

- electrical: 18 pins over the 0.5 ns slew limit at ss (worst 1.955 ns),
  11 at tt and 11 at ff, and one pin over its capacitance limit, on six
  nets. The worst, `cmd_config[21]`, spans 109 um and was routed in 2,774
  um up the west edge of the die. The ECO stage's list of nets to buffer
  had missed every net with a bus bit in its name, so none of these was
  buffered.

It stands in signoff/pending with its cause and attempts;
runs/r27_gate_balance.rst gives the diagnosis. Of the project's 14 own
checks, 12 pass on R28: the size breakdown found 13 cells of the ECO and
balance stages without a kind (fixed since; on R28's database every cell now
has one), and the fourteenth is the sign-off itself. Two
further ECO rounds on R28's result (R29, outside make) with the net
lookup mended took the ECO stage's own count of slew pins at ss from 19 to
2; the two left are the output of one nor4_4 whose rise is too slow at ss
whatever it drives. A clean run with these fixes has not been made yet.

R28 is the first run with the clock gates balanced against the ungated
registers (commits 721a38c and 8c5f8ec): in R20 the gated branches arrived
0.4 to 0.9 ns before the ungated registers, which hold nearly all port
registers, and the port skew of `clk` was 0.716 ns at ss.

**Release 1.0** is commit 28c3ecc, built and judged by run R13 (SIGNOFF
FAIL on slack, electrical and clocks; runs/r12_east_channel.rst). R14, one
ECO round on R13's database, met setup (+0.510 ns) and left 131 slew pins
at ss and 216 ps of clock slew at tt. Since then the tree stage repairs the
clock tree on its estimates (registers re-homed to the nearest leaf of
their branch, weak buffers upsized, slow trunk nets split), and the ECO
stage repairs slew first on the extracted parasitics and then on Steiner
estimates, with the global router ripping up the changed nets itself.

## Targets

Each figure names the run that made it (runs/index.rst). R28 is the latest
full run (commit 0ba7097), and runs/signoff.csv holds its figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 75 MHz at ss, 1.60 V, 100 C with 5% OCV | met: setup WNS +0.645 ns at ss in the functional mode, +4.172 ns at tt, +4.962 ns at ff; shift mode +18.765 ns | R28, sign-off |
| Hold | 0.05 ns uncertainty, every corner | met: WNS +0.073 ns at ff, +0.150 ns at tt, +0.331 ns at ss | R28, sign-off |
| Clock slew | 150 ps at typical | met: 119.4 ps, 0 of 4,257 clock pins over | R28, sign-off |
| Port budgets | samples 6.0 ns, results 5.3 ns, APB 20 ns, scan 6.0 ns | met: port skew of `clk` 0.144 ns at ss (0.090 ns at tt, 0.064 ns at ff), 0 of 174 port registers over; `pclk` 0.048 ns | R28, sign-off |
| Slew and capacitance | 0.5 ns, Liberty's capacitance | **missed**: 18 pins over at ss (worst 1.955 ns), 11 at tt (1.194 ns), 11 at ff (0.830 ns); one pin over its capacitance limit at ss (440.1 fF against 365.3 fF) | R28, sign-off |
| DRC, LVS, antennas, routing | clean | clean | R28, sign-off |
| Die | 2,906,000 to 2,928,000 um2, 3:2 | 2,091.7 x 1,394.5 um, 2,916,876 um2 | R28, sign-off goals |
| Utilization | 46% of the area left by macros, halos and keep-out | outline derived for 46%; 51.7% of that area on the checked database by the floorplan check | R28 own checks |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.23% (4.1 mV) at 83.8 mW | R28, sign-off |
| Energy-store update | at most 4 cycles | 4 cycles | unit test `energy_store_tb` |
| Memory read latency | as the 512-word plan (1 cycle) | 1 cycle at every interface | `tests/unit/run_latency.sh`, R28 own checks |
| Pass time | at most 150,000 cycles (2 ms) | 88,735 cycles | bench, R28 sign-off |
| Pass lane-cycles | 266,112 to 268,000 | 266,205 (3 lanes) | bench, R28 sign-off |
| Size | about 38,000 placed cells in the first estimate, corrected plan in specification 9.1 (ceiling 76,000 synthesized) | 56,006 synthesized, 63,109 placed, 67,095 in the final database | R28 |
| 512x32 instances | none | none | synthesis check, R28 |
| Coverage | 90% lines and branches | 99.5% lines, 98.6% branches | R28, sign-off |
| Mutants | 85% general, 70% control | 96.7% and 85% | R28, sign-off |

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
`FINAL_FROM=route` skips them. `make signoff` took 3 h 18 min in R28
(placement 16 minutes, routing 94, three ECO rounds 59 at 12 threads, the
sign-off and own checks about 20). It runs `signoff run signoff/cell_searcher.toml`, which covers both
modes at every corner, and then the project's own checks on the final
database and netlist: the floorplan check, the damaged-input demonstration of
each check, the scan flush through every chain, the four-state reset check,
the memory latencies and the feed points of the sign-off configuration.
