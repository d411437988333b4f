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

![Placed block](runs/r03_place_l3.png)

**Status: not signed off.** The block is placed at full size on the planned
floorplan. Clock tree, routing, GDS and the whole sign-off run are not done
yet, so only the function checks of the sign-off command have passed.

## Targets

Each figure names the run that made it (runs/index.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 75 MHz at ss, 1.60 V, 100 C with 5% OCV | setup WNS +2.28 ns at placement | R3 |
| Hold | 50 ps, slow and fast corners | not measured (no clock tree yet) | |
| Sample and strobe input delay | 6.0 ns | in the SDC; met at placement | R3 |
| Result output delay | 5.3 ns | in the SDC; met at placement | R3 |
| APB input and output delay | 20 ns | in the SDC; met at placement | R3 |
| Utilization | 46% of the area left by macros, halos and keep-out | 42.6% (outline not yet fixed) | R3 |
| Static IR drop | 3% per rail, 5 mW per SRAM | not measured | |
| Energy-store update | at most 4 cycles | 4 cycles | unit test `energy_store_tb` |
| Memory read latency | as the 512-word plan (1 cycle) | 1 cycle at every interface | unit tests, `tests/unit/run_latency.sh` |
| Pass time | at most 150,000 cycles (2 ms) | 88,735 cycles | bench `+test=workload` |
| Pass lane-cycles | 266,112 to 268,000 | 266,205 (3 lanes) | bench `+test=workload` |
| Size | about 38,000 placed cells (ceiling 76,000 synthesized) | 55,925 synthesized, 62,708 placed | R3 |
| 512x32 instances | none | none | synthesis check |
| Size against plan | about 38,000 placed cells | 1.65 times the plan with the fewest lanes; see R2 | R2, R3 |
| Coverage | 90% lines and branches | 99.4% lines, 98.5% branches | sign-off coverage |
| Mutants | 85% general, 70% control | 93.3% and 70% | sign-off mutants |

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
    make check-floorplan               # outline, keep-out, pins, macros, layers, chains
    make check-fail-demo               # each floorplan and constraint check on a damaged copy

`make cts`, `make route`, `make final` and `make signoff` are not written into
the Makefile yet.
