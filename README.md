# usfd: EGPRS2-B USF detector macro

usfd detects the uplink state flag of EGPRS2-B downlink bursts for one receive
path of a handset modem. It captures the bursts of its own stream from a
shared sample bus, estimates the channel, hands the estimate to the modem DSP
over AHB-Lite, prefilters the burst with the taps that the DSP returns, runs an
M-algorithm tree search over the symbols that carry the USF, and correlates
the soft values with the eight USF codewords over the four bursts of a radio
block. It is hardened as one ASAP7 macro at 800 MHz with four SRAMs, and the
modem places four copies abutted west to east.

<img src="doc/images/usfd_layout.png" width="320" alt="usfd routed layout with a legend of units, SRAMs and pins">

The picture shows the routed macro of run r18, whose database equals that of
runs r16, r17 and r19 (125.28 x 250.56 um die). The
standard cells are coloured by their top-level unit as the legend names it,
with the clock tree, buffers inserted by the flow, SRAM wrappers and
top-level logic in grey (other), and filler and tap cells left out. The
hatched boxes are the SRAMs (burst buffers `u_bb0` and `u_bb1` at the west
edge, traceback memories `u_tb0` and `u_tb1` in the north corners), and the
marks outside the die are the signal pins by group. `make picture` writes it
from `build/usfd/final.odb`.

## Status

This is **release 1.0** of the macro, from commit 9d45092. The figures
below come from run r19 (`runs/r19_release.rst`): a fresh clone of that
commit with an empty `build/` ran `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release` in 3 h 21 min with exit status 0. It built the
layout from synthesis to GDS, wrote the views, gave `SIGNOFF PASS usfd:
29 passed` with the release bars (`signoff run signoff/usfd.toml -j 8
--release`, no check left unrun, `signoff/pending` empty), and all 12 own
checks passed. Later commits change only the README, `doc/` and `runs/`.

- Run r19 rebuilt the layout of run r18 exactly: final netlist identical,
  no GDS difference on any layer, every view identical, and all 110
  figures of the sign-off report equal.
- Run r18 had taken the stages from synthesis to the ECO from run r17 (a
  fresh clone of b512b0e, whose inputs to those stages are the same
  files) and drawn the port shapes on their metal in the stream, which
  the seam check of the abutted row (`check_row_drc`) had found missing:
  up to r17 the 36 sample bits were open in drawn metal at every seam.

What release 1.0 meets is every target of the table below, sign-off with
the release bars from a clean checkout, and the hand-off views and notes
for the chip (`doc/integration.rst`). What stays open, each with its
reason, is listed under "Open work".

The RTL is complete at full size with M = 24 and frozen (specification
section 7). Every run has a record in `runs/`. The following table lists
the specification's targets against run r19. `usfd` is one flat level, so
its flat timing is the level's own timing.

| Target | Limit | Measured (r19) | State |
|---|---|---|---|
| Outline (die) | 2:1 (1.99 to 2.01), at most 31,932 um2 | die 125.28 x 250.56 um, aspect 2.000, 31,390 um2; core 123.12 x 246.24 um (`check_floorplan`, sign-off goals) | met |
| Port buffer to pin | 5 um | worst 3.69 um (`scan_en`), 213 ports with the clock roots (`check_floorplan_final`) | met |
| Setup, `clk` at SS with OCV | 0 ps | +16.90 ps, after the ECO's threshold swap of 22 cells | met |
| Hold at FF | 0 ps | +7.83 ps | met |
| Search cycles a burst (32-QAM, 48 symbols) | 12,500 | 9,291 | met |
| Search cycles a radio block | 50,000 | 37,164 | met |
| Cells | 96,000 in sign-off | 90,088 synthesized, 89,477 placed (planned size below) | met |
| Utilization at the floorplan | 53% | 53.28% (`check_util`) | met |
| SLVT share of cells | 28% | 25.80% (`check_slvt`) | met |
| Clock insertion, skew (`clk`) | 350 ps, 80 ps | 292.4 ps, 56.2 ps at SS, root gates included (`check_clock`) | met |
| Clock-pin slew (sign-off) | 60 ps at TT | 58.38 ps, after the ECO widened one `u_mac` leaf to BUFx24 (62.8 ps in r13) | met |
| Signal slew (sign-off) | 320 ps | no pin over at SS, TT or FF, after the ECO split one `u_regs` net (324.4 ps at FF in r13) | met |
| Capacitance (sign-off) | Liberty limit | no pin over, after the ECO split one `u_list` net (23.48 fF against 23.04 fF in r13) | met |
| Idle power against full load | 14% | 10.97% (1.784 of 16.264 mW standard-cell power at TT, final netlist with SPEF, `check_power`) | met |
| Static IR drop | 2% a rail | 0.65% (4.6 mV), 26.3 mW with 2.5 mW a SRAM | met |
| Signal layers | M1 to M7 | M2 to M7, no wire on M8 or M9 | met |
| Sample pin matching, two abutted abstracts | every pin | 36 of 36 connected, no other contact, nothing above M7, VDD and VSS on M7 (`check_pins`) | met |
| Liberty port arcs against extraction | 10 ps | 7,650 arcs a corner within 0.23 ps at SS, TT and FF, late and early models, at nine pairs of clock-pin slew (5 ps to 85 ps at SS) and input slew (5 ps to 320 ps), setup and hold against the macro with the sign-off derates (`check_liberty`) | met |
| Four abutted copies, flat timing | slack >= 0, models within 10 ps | setup +749.32 ps at SS, hold +89.87 ps at FF between copies, models within 0.60 ps of the netlists with the sign-off derates at SS, TT and FF (11.29 to 21.80 ps pessimistic without derates), 12 cycles from `smp_in` to `smp_out` (`check_array`) | met |
| Four abutted copies, seams in the GDS | every sample bit joined in drawn metal, no marker added by abutment | 36 of 36 bits joined in drawn M4 at each of the 3 seams, and every marker of each 10 um seam band repeats one of the edge bands of one copy (44 of 258 rules with markers), none gone, none across a seam, 8.3 min at 2 threads (`check_row_drc`). The streams up to r17 had all 36 bits open at every seam | met |
| Scan shift through every chain | 8 chains | 8 of 8 pass, 87 to 1,177 flops (`scan_shift`) | met |
| Four-state simulation after reset | no unknown control output | pass (`xsim`) | met |
| DRC, LVS, routing (sign-off) | no error | 0 violations, 0 opens, 0 shorts | met |

The requirements estimated about 48,000 cells at M = 32. The first synthesis
at M = 32 gave 96,637 cells, so M is set to 24, the lowest value of the
allowed range, which comes nearest to the estimate. Trial synthesis at M = 24
gave 90,088 standard cells, and that count is the planned size
(specification section 7.1, with each unit's share). The following table
sets the three side by side.

| Count | Cells | Source |
|---|---|---|
| Requirements' estimate | about 48,000 | M = 32, sum of the unit estimates |
| Planned size | 90,088 and 4 SRAMs | trial synthesis of the frozen RTL at M = 24 (run r09) |
| Measured | 90,088 synthesized, 89,477 placed and routed | run r16 |

## Open work

- Mutants 8, 13 and 96 survive sign-off's mutant run, whose bench sees only
  the ports (28 of 30 and 19 of 20 caught, inside the check's bar). No port
  check can catch them. `make gate_activity` catches 8, 96 and 104 with a
  monitor of the root clock gates, and 13 only changes a held value that is
  reloaded before it is read (`doc/verification.rst`).
- The cell count stays about 1.9 times the requirements' estimate at the
  lowest allowed M. The planned size is corrected to the trial synthesis
  (specification section 7.1).
- The models carry the sign-off derates in their setup and hold arcs, so a
  chip that sets a `-cell_check` derate must set it back to 1.0 on the
  macro's instances (`doc/integration.rst` section 3). Nothing at the chip
  enforces this.
- The port shapes are drawn on their metal by a step after the stream
  (`flow/usfd/pin_metal.py`), so they lie in the GDS but not as wires of
  the database. Sign-off accepts added shapes in the top cell, and its DRC
  and LVS passed on them in r18 and r19.
- The DRC deck runs on 5 um bands around the seams of the abutted row
  (`check_row_drc`), not on the whole row, and its latch-up rule reaches
  30 um, beyond the bands. The deck marks no gap of 0.05 um between the
  M4 ends of two copies, which only the die areas and the joined bits
  reject.
- The ECO's router stops once on the same scan-enable pin
  (`u_list/entries[777]`, DRT-1231) in every run so far (r14 to r17 and r19), so
  its second attempt costs about 20 minutes more.
- `check_liberty` times the derated setup and hold with the same method as
  the model generator, so it confirms the tables, not the method; the flat
  timing of `check_array` is the independent comparison.
- Sign-off's SRAM power on the workload (19.13 mW) equals their Liberty
  power (9.13 mW) plus the 2.5 mW a SRAM of its configuration, so the IR
  drop appears to be judged at that sum.

## Use

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan and placement into `build/usfd/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | Clock tree, global route, detailed route, ECO on the routed database (threshold swaps, resizes and load splits), fill, extraction and GDS |
| `make eco ECO_RESIZE=0` | The ECO with threshold swaps only, without the resizes and load splits that `flow/usfd/eco_route.tcl` places and routes |
| `make views` | LEF abstract, late and early Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/usfd/views/` |
| `make signoff` | The layout from the committed sources, the views (three corners at a time), `signoff run signoff/usfd.toml` and the project's own checks (4 h 12 min at `NUM_CORES=8` for run r17, with the views one at a time) |
| `make signoff SIGNOFF_FLAGS=--release` | The same with the release bars of the sign-off command |
| `make test_checks` | Each own check on its bad input, which it must reject |
| `make check_floorplan` | Holds the placed design to the floorplan, outline, port-buffer and scan targets |
| `make check_floorplan_final` | The same on the routed database, clock roots included |
| `make picture` | The layout picture with its legend from `build/usfd/final.odb` |
| `make xsim` | Four-state Icarus simulation after reset |
| `make gate_activity` | Bench runs with a monitor of the root clock gates against the detector state |
| `make test_trace_refusals` | The `ahb_errors` run on a copy of the RTL that grants reads in TRACE, which it must reject |
| `make scan_shift` | Scan shift simulation through every chain |
| `make check_clock`, `check_slvt`, `check_util`, `check_power` | Clock latency, SLVT share, utilization and idle power |
| `make check_pins`, `check_liberty` | Sample pin matching with two abutted abstracts, nothing above M7 and supply pins on M7 in the abstract, Liberty arcs against the extracted macro |
| `make pin_table RUN=r11` | Abstract, supply and pin tables of `doc/integration.rst` from the LEF of the named run |
| `make integration_figures RUN=r16` | Insertion delay, power, feed point, IR-drop and abutment tables of `doc/integration.rst` from the build folder and sign-off record of the named run |
| `make check_array` | Four abutted copies timed flat from the netlists and from the Liberty models (`make test_check_array` and `test_check_array_underated` on its bad inputs) |
| `make check_row_drc` | Four abutted copies of `build/usfd/final.gds`: every sample bit joined in drawn metal across each seam, and the ASAP7 KLayout deck on 5 um bands either side of each seam against the same bands at the edges of one copy (`make test_check_row_drc` on its bad inputs) |
| `make power_sources` | IR-drop feed points of the sign-off configuration from the grid |
| `make early` | `signoff run --early` on the placed database |
| `python3 model/gen_cases.py --out tests/cases --m 24` | Regenerates the bench vectors |
| `bash .ci/run` | The continuous-integration checks (the test command) |

## Tools

The project needs the installed `signoff` command, which is the sign-off of
this design: only its `SIGNOFF PASS` counts as signed off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog 13, OpenROAD, KLayout and Python 3 with NumPy.

## Documents

- `doc/specification.rst`: function, clocks, cycle budget, floorplan, clocking and RTL freeze.
- `doc/interface.rst`: ports, registers, resets, handshakes and requests that meet.
- `doc/units.rst`: the unit partition and internal interfaces.
- `doc/vectors.rst`: the format of the model's vector files.
- `doc/design_review.rst`: the plan review findings and what covers them.
- `doc/verification.rst`: the bench runs, mutants, coverage, the own checks and what is not yet run.
- `doc/integration.rst`: the hand-off views, the abstract and its pins, how the timing models are written and their checks, and the figures for placing four copies (clock insertion, resets, power, feed points, abutment).
- `runs/`: the table of runs and a record of each run that decided something.
