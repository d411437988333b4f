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

![Routed block, run R6](runs/r06_final_routed.png)

**Status: not signed off.** The figures of the table below come from
run R6 (commit 6c29c58), the last run that went through the whole sign-off:
SIGNOFF OPEN with the slew misses listed in signoff/pending. Since then the
die is 3:2 (2,091.7 x 1,394.5 um), the south pins stand in groups at the
gap mouths with no logic in the south strip, repair wires are capped at 400
um and slew is repaired on the global routes (review findings RV-1, RV-2,
RV-5). Run R8 routed that floorplan on the R6 netlist with no overflow and
no router violations, and the final stage's own timing shows setup +0.516
ns but hold misses of up to -0.558 ns, which are not yet traced (runs/r07).
The RTL now refines the NPSS start over two samples either way of the
strobe (RV-4, specification 7.9); every bench and strobe run passes on it,
but no layout has been built from it yet. The SRAM model follows the
macro's output timing (RV-3).

## Targets

Each figure names the run that made it (runs/index.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 75 MHz at ss, 1.60 V, 100 C with 5% OCV | setup WNS +2.482 ns, routed and extracted, both modes | R6, sign-off |
| Hold | 0.05 ns uncertainty, every corner | WNS +0.020 ns at ff | R6, sign-off |
| Clock slew | 150 ps at typical | met on every clock pin | R6, sign-off |
| Port budgets | samples 6.0 ns, results 5.3 ns, APB 20 ns | met | R6, sign-off |
| Slew and capacitance | 0.5 ns, Liberty's capacitance | **slew missed**: 1,056 pins over at ss, worst 2.319 ns; capacitance met | R6, sign-off |
| DRC, LVS, antennas, routing | clean | clean | R6, sign-off |
| Utilization | 46% of the area left by macros, halos and keep-out | outline derived for 46% (45.8% by the specification's formula); 44.7% placed and 47.9% final by the floorplan check | R6 |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.25% (4.5 mV) at 82.4 mW | R6, sign-off |
| Energy-store update | at most 4 cycles | 4 cycles | unit test `energy_store_tb` |
| Memory read latency | as the 512-word plan (1 cycle) | 1 cycle at every interface | unit tests, `tests/unit/run_latency.sh` |
| Pass time | at most 150,000 cycles (2 ms) | 88,735 cycles | bench `+test=workload` |
| Pass lane-cycles | 266,112 to 268,000 | 266,205 (3 lanes) | bench `+test=workload` |
| Size | about 38,000 placed cells in the first estimate, corrected plan in specification 9.1 (ceiling 76,000 synthesized) | 55,925 synthesized, 62,510 placed; 56,014 synthesized with the refined RTL | R6; synthesis of the current RTL |
| 512x32 instances | none | none | synthesis check |
| Coverage | 90% lines and branches | 99.4% lines, 98.5% branches | sign-off coverage |
| Mutants | 85% general, 70% control | 96.7% and 85% | sign-off mutants |

Four mutants survive, each a change that the ports cannot show: the FFT
memory's read flag without reset (the first clock edge clears it), the valid
flags of two lanes without reset (their clock gate stays closed until a
pass starts, and the group's first element clears the stray term), and the
rate estimator's clock enable held on (its registers hold while idle).

The placed count is 1.65 times the plan with the fewest lanes allowed (runs
R2 and R3). The SRAM has only a typical timing view, so the figures of paths
through the macros are estimates. The ECO stage (flow/eco.tcl) that is to
buffer the slew misses on the routed database has not finished a round on
the full block, so the final database is the routed one. The project's own
checks (floorplan, damaged-input demonstration, scan flush through every
chain, four-state reset on the final netlist, memory latencies) pass on
R6. `make signoff` has not yet been run end to end in one call: R6 was
built with `make final gds views` in an empty folder, and the sign-off and
the own checks were then run one by one.

## Tools

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS
is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, and the sky130A PDK with
`sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`, with the
OpenROAD flow's sky130hd platform files under `$FLOW_HOME`.

## Test command

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement with its constraint, macro, supply
and floorplan checks, `signoff run --early` on the placed database, and the
project's own unit, latency and reset checks. `.ci/run` installs what is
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

`make eco` runs the ECO rounds on the routed database, and `make final
FINAL_FROM=eco` takes their result. `make signoff` takes about two hours at
8 threads. It runs `signoff run signoff/cell_searcher.toml`, which covers both
modes at every corner, and then the project's own checks on the final
database and netlist: the floorplan check, the damaged-input demonstration of
each check, the scan flush through every chain, the four-state reset check,
the memory latencies and the feed points of the sign-off configuration.
