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

![Routed block, run R44](runs/r44_final_routed.png)

**Status: signed off (SIGNOFF PASS, run R44).** Run R43
(runs/r43_reset_order.rst) laid out the RTL of commit d3ee9b5, in which a
search that runs on through an APB reset ends with end code 3 when a reset
of the core alone follows. `RUN_NAME=R43 make signoff
SIGNOFF_ARGS=--record` ran in a clean checkout with an empty build folder
and built every stage in one call. Its sign-off failed only the clock slew
limit, on three flip-flop clock pins (238 ps at tt against 150 ps). The
`eco_leaf` stage of commit 3f2fb19 moves such a pin to a faster clock net
of the same tree. R44, `RUN_NAME=R44 make signoff SIGNOFF_ARGS=--record` in
a checkout of that commit whose build folder held R43's stages, ran
`eco_leaf` and the stages after it and gave **SIGNOFF PASS**, with 29 checks passed in the three modes (`func`,
`shift`, `capture`) at every corner, setup +0.607 ns at ss and hold +0.102
ns at ff.
The project's 22 own checks passed, and runs/signoff.csv holds R44's
figures. signoff/pending is empty.

Release 1.1 is to be the commit that holds R44's record, judged by `make
signoff SIGNOFF_ARGS=--release` from a clean checkout of it in one call.
That run has not been made, so release 1.1 is not yet released
(doc/release_notes.rst). runs/views_manifest.rst gives the size and SHA-256
of every view that R44 built. The layout of the earlier crossings (commit
2c0b96e) was signed off by runs R38 and R39 (runs/r37_release_build.rst).

Since R34 the project added the capture mode (its SDC, sign-off mode,
final-stage timing and view), a bench that sees more through the ports, the
trace check at the unit boundaries and the view manifest. Since R37 the
RTL changed in its reset crossings (specification 2.1): each side of a
crossing is cleared at once only by its own reset, and at an edge of its
clock by a two-flop flag of the other reset; the crossings use a
four-phase handshake; and in test mode both port resets clear both ends of
both crossings and `rst_n` the busy synchronizer. `tests/unit/reset_cross_tb.sv`
pulses each reset alone at random phases across a START, a STOP and the end
that follows, and fails when an input of the other side's registers changes
between edges of their clock; `tests/faults/show_reset_cross.sh` shows it
failing on the crossings of commit 44082c2. The bench's `apb_reset` run now
begins with a power-up in test mode with both clocks stopped and resets the
block with the clocks stopped during a search; `tb/run_bench.sh` runs it
again from all ones and three random power-up states. Since R40 the
floorplan keeps logic out of the pocket north of `u_eng_ram3`, between the
north row and the keep-out (specification 11.4), and the `eco_clock` stage
on the routed database gives a repeater to a slow clock net whose driver is
already the strongest buffer and moves any register out of the south strip,
ahead of the ECO rounds. Since R41 `apb_regs` holds `STATUS.BUSY` by its
own flag only from an accepted START, so that after an APB reset `BUSY`
follows the core's busy flag and falls when the search ends, also when the
end was lost to the reset (specification 2.2). `tests/unit/reset_end_tb.sv`
releases `presetn` at each `clk` offset from -14 to +17 of the last sample
of a search that its timeout ends, at `LANES` 3 and 6, and
`tests/faults/show_reset_end.sh` shows it failing on the `apb_regs` of
commit 1042762. The routing stage joins a macro pin whose tie cell stands
far away to a nearer tie net of the same macro. Since R43 `apb_regs` judges
the end that a reset of the core makes against `BUSY` of the `pclk` cycle
before as well, because the synchronized busy and the flag of the core
reset both take two `pclk` edges from `rst_n`. `tests/unit/reset_order_tb.sv`
resets the APB side alone during a search and then the core alone, from 0
`pclk` cycles after a read of `BUSY` 1, in the functional and capture modes
at `LANES` 3 and 6, and requires exactly one end with code 3;
`tests/faults/show_reset_order.sh` shows it failing on the `apb_regs` of
commit c31b458, and the bench's `apb_reset` run has the same order.

**Release 1.0** is commit 28c3ecc, built and judged by run R13 (SIGNOFF
FAIL on slack, electrical and clocks; runs/r12_east_channel.rst), and stays
the last release until release 1.1 passes its release run.

## Targets

Each figure names the run that made it (runs/index.rst). R44 built the
final layout of the RTL of commit d3ee9b5, ran the own checks and the
sign-off with `--record`, and runs/signoff.csv holds its figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 75 MHz at ss, 1.60 V, 100 C with 5% OCV | met: setup WNS +0.607 ns at ss in the functional mode, +4.247 ns at tt, +4.837 ns at ff; shift mode +21.071 ns | R44, sign-off |
| Capture mode | functional clocks and port budgets with `test_mode` = 1 | met: setup +0.607 ns at ss, hold +0.102 ns at ff, recovery from `rst_n` +8.500 ns at ss | R44, sign-off |
| Hold | 0.05 ns uncertainty, every corner | met: WNS +0.102 ns at ff, +0.198 ns at tt, +0.466 ns at ss | R44, sign-off |
| Clock slew | 150 ps at typical | met: 118.2 ps, 0 of 4,262 clock pins over (R43: 238.3 ps, 3 over) | R44, sign-off |
| Port budgets | samples 6.0 ns, results 5.3 ns, APB 20 ns, scan 6.0 ns | met: port skew of `clk` 0.200 ns at ss (0.108 ns at tt, 0.075 ns at ff), 0 of 174 port registers over; `pclk` 0.078 ns | R44, sign-off |
| Slew and capacitance | 0.5 ns, Liberty's capacitance | met: 0 pins over at every corner in the three modes; worst 0.427 ns at ss, on a listed SRAM address pin | R44, sign-off |
| DRC, LVS, antennas, routing | clean | clean | R44, sign-off |
| Die | 2,906,000 to 2,928,000 um2, 3:2 | 2,091.7 x 1,394.5 um, 2,916,876 um2 | R44, sign-off goals |
| Utilization | 46% of the area left by macros, halos and keep-out | outline derived for 46%; 52.4% of that area on the final database by the floorplan check | R44 own checks |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.24% (4.3 mV) on VDD, 0.23% (4.1 mV) on VSS, at 83.9 mW | R44, sign-off |
| Energy-store update | at most 4 cycles | 4 cycles | unit test `energy_store_tb` |
| Memory read latency | as the 512-word plan (1 cycle) | 1 cycle at every interface | `tests/unit/run_latency.sh`, R44 own checks |
| Pass time | at most 150,000 cycles (2 ms) | 88,735 cycles | bench, R44 sign-off |
| Pass lane-cycles | 266,112 to 268,000 | 266,205 (3 lanes) | bench, R44 sign-off |
| Size | about 38,000 placed cells in the first estimate, corrected plan in specification 9.1 (ceiling 76,000 synthesized) | 57,777 synthesized, 64,901 placed, 68,699 in the final database | R43 and R44 (size breakdown) |
| 512x32 instances | none | none | synthesis check, R43 |
| Coverage | 90% lines and branches | 99.5% lines, 98.6% branches | R44, sign-off |
| Mutants | 85% general, 70% control | 96.7% and 85% (default draw, R44 sign-off); seeds 7, 11 and 13 above both | R44; three draws on this commit's RTL and bench |

The bench may read only the block's ports, because the sign-off command
runs it on the gate-level netlists too. The values at the unit boundaries
are therefore compared with the model by an own check,
`tests/trace/run_trace.sh` (22 streams in eleven cases, bit for bit, at
RTL), which fails on a planted fault that no record shows
(`tests/faults/show_trace.sh`). The mutant check was run with four draws on
the RTL and bench of this commit: the default draw by R44's sign-off, and
the others by `signoff run signoff/cell_searcher.toml --only mutants -j 3
--seed N`. The draws depend on the synthesized design and on the bench:

| Draw | General | Control | Survivors |
|---|---|---|---|
| default | 29 of 30, 96.7% | 17 of 20, 85% | 4 |
| seed 7 | 26 of 30, 86.7% | 17 of 20, 85% | 7 |
| seed 11 | 28 of 30, 93.3% | 16 of 20, 80% | 6 |
| seed 13 | 29 of 30, 96.7% | 17 of 20, 85% | 4 |

The sign-off judges the default draw. No survivor reaches a port in any
run of the bench, for these reasons:

- Without a reset, the FFT memory's read flag (default draw) only registers
  read data that nothing uses, a lane's `s1_valid` or `s3_valid` (default)
  puts a stray term that the group's first element clears, `s1_last`
  (seed 11) is gated by the reset `s1_valid`, the sample skid buffer's
  valid flag (seed 7) can only take a sample before any search starts, and
  `found` (seed 13) is cleared at every start before it is read.
- Without a reset, the command crossing's acknowledge (seed 11) and the
  first stage of its acknowledge synchronizer (seed 7) follow the request
  at every `clk` or `pclk` edge, also in reset, so they differ only after a
  power-up in test mode with the clocks stopped, where they can delay the
  first command by up to two `pclk` cycles; the specification gives no
  exact latency for it.
- The rate estimator's clock enable held on (default) and the CORDIC's busy
  term (seed 11) leave registers that hold while idle. The clock-gating rule
  of specification section 10 concerns internal enables, which no port shows.
- Bit 7 of `freq_low` held at 0 (seed 7) and `nco_step` held on the low
  phase bits (seed 13) move the NCO phase by far less than the rotator's
  1/256-turn step. The trace check shows the first of them on the NCO state.
- `cap_frame` (seed 7, read only in its done cycle), the lane group's
  `grp_rho` and `grp_root` (seeds 7 and 11, whose inputs change only when
  `grp_start` is set), the lane scheduler's `pending_final` taken in every
  cycle (seed 7; its source changes only at a group's last resource element,
  hundreds of cycles from the three cycles in which it is read), the peak
  picker's clear (seed 7, cleared before the last pass anyway), the
  decision unit's idle test (seed 13, always idle at a request), the NCO's
  advance (seed 11, which moves only stall cycles that the specification
  leaves open), a skid entry bit (seed 13, on window samples that no NSSS
  symbol uses), the FFT memory's chip select in its output path (seed 7)
  and the energy memory's read register (seed 11, read only in the cycle
  that it is registered) are equivalent at the ports.
- Bit 7 of the FFT butterfly's `term_im` register inverted (seed 7) passes
  the bench, although the same fault written into the RTL source fails 9 of
  its 10 runs and fails the trace check. The cause is not known.

The first draw on this RTL also kept the clk-side flag of `presetn` stuck
inactive (`u_apb_reset_sync.meta_q` at 1) as a survivor. The bench's
`apb_reset` run now sweeps `presetn` over a STOP and the end it makes, and
fails on that mutant in all five of its runs.

A reset of the core that the APB side sees within its own release, that
is when `rst_n` falls less than about two `pclk` cycles after `presetn`
rises, makes no end with code 3, because the previous value of the core
reset's flag comes out of the APB reset at 1. The block then behaves as
after both resets. The specification does not name this overlap, and no
test makes it. `reset_order_tb` clears `DONE` before it watches for a
second end, so two ends that both arrive before the clear would read as
one; no test separates them.

With `rst_n` alone, the `pclk` side lowers a command's request at most 4
`pclk` edges after `rst_n` falls, and the core samples the request again 2
`clk` edges after its own release, so at the minimum reset length of 160 ns
(specification 2.3) a command sent just before the reset is withdrawn with
about 27 ns to spare. This follows from the synchronizer depths; no test
sweeps the reset length against it.

The south strip's soft blockage binds only the global placer, and the
placements of R41 to R43 put the APB output registers `apb_pready` and
`apb_pslverr` (in R43 also `apb_prdata[25]`) in the strip beside their pins. The `eco_clock` stage moves such registers
beside their leaf buffers after routing, and the ECO rounds then repair
their data wires; the placement itself does not keep them out.

Each ECO round takes back about 40 resizes made inside the margin, which
the next round's repair makes again, so the rounds repeat work without
changing the result (R33, R34, R37, R41, R42, and 35 and 29 in R43).
The fix is left to a later change of the ECO stage (design review RV-13).

The west end of the middle street, between the hist and FFT memories, is
close to its routing capacity. A small change of the netlist moved global
routing from 6 detoured nets (R41) to 50 (R42), and R42 strung 22
repeaters along a 2-pin net of 7 um that was routed 2.3 mm round
`u_hist_ram1`. In R43's final database six repeater chains of 5 to 11
buffers run far beyond their nets' span (the longest 2,296 um for a span
of 338 um, runs/r43_reset_order.rst), and R44 moved only three clock pins;
no stage removes a repeater chain that wanders from its net. Legalisation after repair at global routing
again found no site near the top edge of the core for three buffers and
placed them with its fallback reach of 1,000 um.

R43 ran every stage in one call from an empty build folder. R44 reused
R43's stages up to the ECO rounds, because their inputs were unchanged by
content, and ran `eco_leaf` and the later stages, so no single call from an
empty build folder has run the committed flow with `eco_leaf`.

The at-speed scan capture cycle is timed as a third mode, `capture`
(`constraints/cell_searcher_capture.sdc`), which R35 first passed on R34's
final database and R44 passes on its own at every corner (runs/r35_capture_mode.rst).

The placed count of R43 is 1.71 times the 38,000 cells of the first
estimate, with the fewest lanes allowed (specification 9.1). The SRAM has only a typical timing view, so the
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
placed database, the project's own unit, latency, trace and reset checks
with the demonstrations of the latency, trace, reset crossing and APB
reset end checks on damaged RTL, and the bench's `apb_reset` run from power-up states of zeros,
all ones and three random draws. `.ci/run` installs what is missing and
calls it.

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

The routing stage joins a macro input whose tie cell stands over 50 um
away to the nearest tie net of the same value on the same macro, after
detailed routing and ahead of the antenna rounds. `make eco-clock` gives a repeater to a clock net over the slew limit whose
driver is already the strongest clock buffer, and moves a register out of
the south strip beside the leaf buffer of its clock, on the routed database.
`make eco` then runs the ECO rounds on that result (at most four, fewer
once a round leaves no miss), `make eco-leaf` moves a flip-flop's clock pin
over 0.140 ns at tt to the nearest faster clock net of the same tree, and
`make final` takes that result; `FINAL_FROM=route` skips all three. `make signoff` from a clean checkout took
3 h 03 min to the views in R37 on this machine (15 cores, the flow's pinned
thread counts, with other jobs running in its first hour): synthesis 2
minutes, placement 18, tree 3, routing 86, four ECO rounds 70 at 12
threads, final database and views 4; its own checks took about 15 minutes,
and the sign-off, run apart as R38 with 12 jobs, 13 minutes. R34, the same
stages on a quieter run of this machine, took 2 h 57 min in all. In R42,
from a clean checkout, synthesis took 1 minute, placement 12, tree 3, the
routing stage 109 until it stopped and 9 more from its checkpoint,
`eco_clock` 4, two ECO rounds 56, the final database, GDS and views 5, and
the sign-off with the own checks 30. In R43, from a clean checkout in one
call, synthesis took 1 minute, placement 15, tree 2, routing 118,
`eco_clock` 14, two ECO rounds 53, the final database and GDS 3, and the
views, sign-off and own checks 32; R44's `eco_leaf` took 4 minutes. It runs `signoff run signoff/cell_searcher.toml`, which covers the
three modes at every corner, and then the project's own checks on the final
database and netlist: the floorplan check, the damaged-input demonstration of
each check, the scan flush through every chain, the four-state reset check,
the memory latencies and the feed points of the sign-off configuration,
and writes the manifest of the hand-off views (`RUN_NAME=R.. make signoff`
names the run in it). `SIGNOFF_ARGS=--record` writes runs/signoff.csv, and
`SIGNOFF_ARGS=--release` judges under the release bars against it. The
sign-off command takes only one of the two in a call.
