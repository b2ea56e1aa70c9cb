# usfd: EGPRS2-B USF detector macro

usfd detects the uplink state flag of EGPRS2-B downlink bursts for one receive
path of a handset modem. It captures the bursts of its own stream from a
shared sample bus, estimates the channel, hands the estimate to the modem DSP
over AHB-Lite, prefilters the burst with the taps that the DSP returns, runs an
M-algorithm tree search over the symbols that carry the USF, and correlates
the soft values with the eight USF codewords over the four bursts of a radio
block. It is hardened as one ASAP7 macro at 800 MHz with four SRAMs, and the
modem places four copies abutted west to east.

<img src="doc/images/usfd_layout.png" width="160" alt="usfd routed layout">

The picture shows the routed macro of run r11 (127.44 x 250.56 um die, burst
buffers at the west edge, traceback memories in the north corners, cells
coloured by unit, routing on M4 to M7). It is written by
`scripts/layout_picture.tcl`.

## Status

The design is **signed off**: on run r11 the whole `signoff run
signoff/usfd.toml` (both modes, every corner, IR drop from the chip grid's
feed points) gave `SIGNOFF PASS usfd: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`, and the project's own checks
passed on the same layout. Run r12 then rebuilt everything from a fresh
clone of commit 54db4e5 with an empty `build/` by `make signoff
NUM_CORES=8` (172 min): the layout came out equal to r11's (the final
netlist identical byte for byte), `signoff run` gave `SIGNOFF PASS usfd:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, and
all nine own checks passed. The RTL is complete at full size with M = 24
and frozen (specification section 7). Nothing stands in `signoff/pending`.

The following table lists the specification's targets against run r11,
which built the layout from commit 26216e0 with `make final` (from the
placed database of the frozen RTL) and judged it with
`signoff run signoff/usfd.toml -j 8 --record` and the project's own checks.
Run r12, from commit 54db4e5 and from synthesis on, gave the same figures.
`usfd` is one flat level, so its flat timing is the level's own timing.
Each run has a record in `runs/`.

| Target | Limit | Measured (r11, equal in r12) | State |
|---|---|---|---|
| Setup, `clk` at SS with OCV | 0 ps | +6.27 ps (`u_bm/fetch_metric[17]`), after the ECO's threshold swap of 19 cells | met |
| Hold at FF | 0 ps | +10.0 ps | met |
| Search cycles a burst (32-QAM, 48 symbols) | 12,500 | 9,291 | met |
| Search cycles a radio block | 50,000 | 37,164 | met |
| Cells, planned about 48,000 | 96,000 in sign-off | 90,088 synthesized, 89,686 placed | over the plan, see below |
| Utilization at the floorplan | 53% | 53.28% (`check_util`) | met |
| SLVT share of cells | 28% | 25.76% (`check_slvt`) | met |
| Clock insertion, skew (`clk`) | 350 ps, 80 ps | 303.6 ps, 67.0 ps at SS, root gates included (`check_clock`) | met |
| Clock-pin slew (sign-off) | 60 ps at TT | no pin over | met |
| Signal slew (sign-off) | 320 ps | no pin over | met |
| Idle power against full load | 14% | 10.84% (1.764 of 16.278 mW standard-cell power at TT, final netlist with SPEF, `check_power`) | met |
| Static IR drop | 2% a rail | 0.70% (4.9 mV), 26.3 mW with 2.5 mW a SRAM | met |
| Signal layers | M1 to M7 | M2 to M7, no wire on M8 or M9 | met |
| Sample pin matching, two abutted abstracts | every pin | 36 of 36 connected, no other contact (`check_pins`) | met |
| Liberty port arcs against extraction | 10 ps | 7,650 arcs a corner within 0.31 ps at SS, TT and FF, late and early models, at nine pairs of clock-pin slew and input slew up to 320 ps (`check_liberty`, run v04) | met |
| Scan shift through every chain | 8 chains | 8 of 8 pass, 87 to 1,178 flops (`scan_shift`) | met |
| Four-state simulation after reset | no unknown control output | pass (`xsim`) | met |

The plan estimated 48,000 cells at M = 32. The first synthesis at M = 32 gave
96,637 cells, so M is set to 24, the lowest value of the allowed range, which
comes nearest to the plan. The frozen RTL synthesizes to 90,088 cells.

## Open work

- Mutants 8, 13 and 96 survive sign-off's mutant run, whose bench sees only
  the ports. `make gate_activity` catches 8, 96 and 104 with a monitor of
  the root clock gates; 13 changes no specified behaviour. The TRACE
  refusals are reached by no run (`doc/verification.rst`).
- The cell count stays about 1.9 times the plan's estimate at the lowest
  allowed M.
- The port buffer of `scan_out[6]` stands 91 um from its pin, so the pin
  sees about 111 ps of slew at 10 fF (within the 320 ps limit; shift-mode
  timing has nanoseconds to spare). The Liberty models carry that wire
  (`doc/integration.rst`).

## Use

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan and placement into `build/usfd/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | Clock tree, global route, detailed route, timing ECO on the routed database, fill, extraction and GDS |
| `make views` | LEF abstract, late and early Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/usfd/views/` |
| `make signoff` | The layout from the committed sources, `signoff run signoff/usfd.toml` and the project's own checks (172 min at `NUM_CORES=8`, run r12) |
| `make test_checks` | Each own check on its bad input, which it must reject |
| `make check_floorplan` | Holds the placed design to the floorplan and scan targets |
| `make xsim` | Four-state Icarus simulation after reset |
| `make gate_activity` | Bench runs with a monitor of the root clock gates against the detector state |
| `make scan_shift` | Scan shift simulation through every chain |
| `make check_clock`, `check_slvt`, `check_util`, `check_power` | Clock latency, SLVT share, utilization and idle power |
| `make check_pins`, `check_liberty` | Sample pin matching with two abutted abstracts, Liberty arcs against the extracted macro |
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
- `doc/integration.rst`: the hand-off views, how the timing models are written and their checks.
- `runs/`: the table of runs and a record of each run that decided something.
