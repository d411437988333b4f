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

![Routed block, runs R33 and R34](runs/r33_final_routed.png)

**Status: signed off. SIGNOFF PASS from a clean checkout in one call, run
R34.** R34 is `make signoff SIGNOFF_ARGS=--record` on a clean clone of
commit c5788a1 with an empty build folder (2 h 57 min): it rebuilt every
stage (synthesis, floorplan, grid, placement, clock tree, routing, four ECO
rounds, final database, GDS, hand-off views), ran `signoff run
signoff/cell_searcher.toml` in both modes at every corner and then the
project's own checks. Its verdict is **SIGNOFF PASS**: 29 checks pass, among
them slack (setup +0.620 ns at ss, hold +0.099 ns at ff), clocks (port skew
of `clk` 0.141 ns at ss, clock slew 120.2 ps at tt), electrical (no pin over
the slew, capacitance or fanout limits at any corner), DRC, LVS, antennas,
routing, IR drop, gate-level simulation, the netlist proofs, coverage and
mutants; the project's 14 own checks all pass. signoff/pending is empty:
no target of the specification is open.

R34 confirms R33, which ran only the ECO stage onward on the routed
database of R32 (runs/r30_nor_split.rst): the final DEF, the layout picture
and the sign-off's timing reports of R34 are byte for byte those of R33,
and runs/signoff.csv is unchanged. The design files of c5788a1 are those of
f5a9c7d, where R33 ran; the two commits between added only records and the size breakdown's
counting of the ECO's NOR split inverter.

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

Each figure names the run that made it (runs/index.rst). R34 is the
closing run (a clean checkout of commit c5788a1), and runs/signoff.csv
holds its figures, which equal R33's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 75 MHz at ss, 1.60 V, 100 C with 5% OCV | met: setup WNS +0.620 ns at ss in the functional mode, +4.438 ns at tt, +4.961 ns at ff; shift mode +19.812 ns | R34, sign-off |
| Hold | 0.05 ns uncertainty, every corner | met: WNS +0.099 ns at ff, +0.184 ns at tt, +0.426 ns at ss | R34, sign-off |
| Clock slew | 150 ps at typical | met: 120.2 ps, 0 of 4,257 clock pins over | R34, sign-off |
| Port budgets | samples 6.0 ns, results 5.3 ns, APB 20 ns, scan 6.0 ns | met: port skew of `clk` 0.141 ns at ss (0.075 ns at tt, 0.051 ns at ff), 0 of 174 port registers over; `pclk` 0.050 ns | R34, sign-off |
| Slew and capacitance | 0.5 ns, Liberty's capacitance | met: 0 pins over at every corner in both modes; worst 0.394 ns at ss, on a listed SRAM address pin | R34, sign-off |
| DRC, LVS, antennas, routing | clean | clean | R34, sign-off |
| Die | 2,906,000 to 2,928,000 um2, 3:2 | 2,091.7 x 1,394.5 um, 2,916,876 um2 | R34, sign-off goals |
| Utilization | 46% of the area left by macros, halos and keep-out | outline derived for 46%; 51.7% of that area on the final database by the floorplan check | R34 own checks |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.23% (4.1 mV) on VDD, 0.22% on VSS, at 83.8 mW | R34, sign-off |
| Energy-store update | at most 4 cycles | 4 cycles | unit test `energy_store_tb` |
| Memory read latency | as the 512-word plan (1 cycle) | 1 cycle at every interface | `tests/unit/run_latency.sh`, R34 own checks |
| Pass time | at most 150,000 cycles (2 ms) | 88,735 cycles | bench, R34 sign-off |
| Pass lane-cycles | 266,112 to 268,000 | 266,205 (3 lanes) | bench, R34 sign-off |
| Size | about 38,000 placed cells in the first estimate, corrected plan in specification 9.1 (ceiling 76,000 synthesized) | 56,006 synthesized, 63,109 placed, 67,078 in the final database | R34 (size breakdown) |
| 512x32 instances | none | none | synthesis check, R34 |
| Coverage | 90% lines and branches | 99.5% lines, 98.6% branches | R34, sign-off |
| Mutants | 85% general, 70% control | 96.7% and 85% (default draw); seeds 7, 11 and 13 at or above both bars | R34, sign-off; four draws on commit 8aab9f6 |

The bench may read only the block's ports, because the sign-off command
runs it on the gate-level netlists too. The values at the unit boundaries
are therefore compared with the model by an own check,
`tests/trace/run_trace.sh` (22 streams in eleven cases, bit for bit, at
RTL), which fails on a planted fault that no record shows
(`tests/faults/show_trace.sh`). The mutant check was run with four draws on
commit 8aab9f6, whose bench is that of the release commit:

| Draw | General | Control | Survivors |
|---|---|---|---|
| default | 29 of 30, 96.7% | 17 of 20, 85% | 4 |
| seed 7 | 26 of 30, 86.7% (3 set aside) | 16 of 20, 80% | 8 |
| seed 11 | 28 of 30, 93.3% | 17 of 20, 85% | 5 |
| seed 13 | 29 of 30, 96.7% | 17 of 20, 85% | 4 |

No survivor reaches a port in any run of the bench, for these reasons:

- Without a reset, the FFT memory's read flag (default draw) only registers
  read data that nothing uses, a lane's `s1_valid` or `s3_valid` (default)
  puts a stray term that the group's first element clears, `s1_last`
  (seed 11) is gated by the reset `s1_valid`, the sample skid buffer's
  valid flag (seed 7) can only take a sample before any search starts, the
  command acknowledge synchronizer's first stage (seed 7) can only delay the
  first command after a test-mode reset by one `pclk` cycle, for which the
  specification gives no exact latency, and `found` (seed 13) is cleared at
  every start before it is read.
- The rate estimator's clock enable held on (default) and the CORDIC's busy
  term (seed 11) leave registers that hold while idle. The clock-gating rule
  of specification section 10 concerns internal enables, which no port shows.
- Bit 7 of `freq_low` held at 0 (seed 7) and `nco_step` held on the low
  phase bits (seed 13) move the NCO phase by far less than the rotator's
  1/256-turn step. The trace check shows the first of them on the NCO state.
- `cap_frame` (seed 7, read only in its done cycle), the lane group's
  `grp_rho` and `grp_root` (seeds 7 and 11, whose inputs change only when
  `grp_start` is set), the peak picker's clear (seed 7, cleared before the
  last pass anyway), the decision unit's idle test (seed 13, always idle at
  a request), the NCO's advance (seed 11, which moves only stall cycles that
  the specification leaves open), a skid entry bit (seed 13, on window
  samples that no NSSS symbol uses), the FFT memory's chip select in its
  output path (seed 7) and the energy memory's read register (seed 11, read
  only in the cycle that it is registered) are equivalent at the ports.
- Bit 7 of the FFT butterfly's `term_im` register inverted (seed 7) passes
  the bench, although the same fault written into the RTL source fails 9 of
  its 10 runs and fails the trace check. The cause is not known.

With the draw of seed 7 the tool set aside three mutants (7, 30 and 32) as
changing only idle RAM pins or unused reads. An earlier run of the same draw
set aside one and kept mutant 30 as a survivor, so that score depends on
that analysis finishing.

In test mode, if both resets are asserted with the clocks stopped while a
search runs, `STATUS.BUSY` stays at 1, because the busy flag's synchronizer
has no reset. The specification allows such a reset only while no search
runs (section 2.3), and no test covers the case.

Each ECO round takes back about 35 resizes made inside the margin, which
the next round's repair makes again, so the rounds repeat work without
changing the result (R33, R34). It stays as it is until the next change
that rebuilds the layout (design review RV-13).

The at-speed scan capture cycle is timed as a third mode, `capture`
(`constraints/cell_searcher_capture.sdc`). Run R35, the sign-off with
`--release` on R34's final database, passes it at every corner, with every
other check passing but `record`, which the new mode's endpoints move until
the next run with `--record` (runs/r35_capture_mode.rst).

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

`make eco` runs the ECO rounds on the routed database (at most four, fewer
once a round leaves no miss), and `make final` takes their result;
`FINAL_FROM=route` skips them. `make signoff` from a clean checkout took
2 h 57 min in R34 (synthesis 1 minute, placement 12, tree 3, routing 72,
four ECO rounds 72 at 12 threads, final database and views 4, the sign-off
and own checks about 15); R32, the same stages on this machine, took
about 2 h 20 min. It runs `signoff run signoff/cell_searcher.toml`, which covers the
three modes at every corner, and then the project's own checks on the final
database and netlist: the floorplan check, the damaged-input demonstration of
each check, the scan flush through every chain, the four-state reset check,
the memory latencies and the feed points of the sign-off configuration,
and writes the manifest of the hand-off views (`RUN_NAME=R.. make signoff`
names the run in it).
