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

The picture shows the routed macro of run r09 (127.44 x 250.56 um die, burst
buffers at the west edge, traceback memories in the north corners, cells
coloured by unit, routing on M4 to M7). It is written by
`scripts/layout_picture.tcl`.

## Status

The design is **not signed off**. The RTL is complete at full size with M = 24,
frozen, and passes its bench, mutant and coverage checks. The macro is laid
out to GDS on the designed floorplan and the whole `signoff run` (both
modes, every corner, IR drop from the chip grid's feed points) gave
`SIGNOFF FAIL usfd (not signed off): 25 passed; failed: slack, clocks,
electrical` on run r09. DRC, LVS, routing, gate-level simulation, RTL and
netlist equivalence, crossings, power and IR drop passed. One setup endpoint
misses by 15.9 ps (met at +6.56 ps by the scripted ECO of run r10, which is
not yet filled or signed off), 14 clock pins are 1.4 ps over the clock-slew
limit at TT, and 29 pins of one net are over the 320 ps slew limit.

The RTL is frozen at M = 24 (specification section 7). The following table
lists the specification's targets against run r09, which built the layout
from commit 0fb6f75 with `make final` and judged it with
`signoff run signoff/usfd.toml` and the project's own checks. `usfd` is one
flat level, so its flat timing is the level's own timing. Each run has a
record in `runs/`, and every open item stands in `signoff/pending`.

| Target | Limit | Measured (r09) | State |
|---|---|---|---|
| Setup, `clk` at SS with OCV | 0 ps | -15.9 ps on one endpoint (r10 ECO: +6.56 ps, not signed off) | missed (pending) |
| Hold at FF | 0 ps | +8.9 ps | met |
| Search cycles a burst (32-QAM, 48 symbols) | 12,500 | 9,291 | met |
| Search cycles a radio block | 50,000 | 37,164 | met |
| Cells, planned about 48,000 | 96,000 in sign-off | 90,088 synthesized, 89,371 placed | over the plan, see below |
| Utilization at the floorplan | 53% | 53.28% (`check_util`) | met |
| SLVT share of cells | 28% | 25.85% (`check_slvt`) | met |
| Clock insertion, skew (`clk`) | 350 ps, 80 ps | 296.7 ps, 56.7 ps at SS, root gates included (`check_clock`) | met |
| Clock-pin slew (sign-off) | 60 ps at TT | 61.4 ps on 14 pins | missed (pending) |
| Signal slew (sign-off) | 320 ps | 406 ps on 29 pins of one net | missed (pending) |
| Idle power against full load | 14% | 10.83% (1.750 of 16.164 mW, final netlist with SPEF, record p01) | met |
| Static IR drop | 2% a rail | 0.68% (4.7 mV), 26.2 mW with 2.5 mW a SRAM | met |
| Signal layers | M1 to M7 | M2 to M7, no wire on M8 or M9 | met |
| Sample pin matching, two abutted abstracts | every pin | 36 of 36 connected, no other contact (`check_pins`) | met |
| Liberty port arcs against extraction | 10 ps | 850 arcs a corner within 0.2 ps at SS, TT and FF, late and early models (`check_liberty`, run v03 on the r09 layout) | met |
| Scan shift through every chain | 8 chains | 8 of 8 pass, 87 to 1,178 flops (`scan_shift`) | met |
| Four-state simulation after reset | no unknown control output | pass (`xsim`) | met |

The plan estimated 48,000 cells at M = 32. The first synthesis at M = 32 gave
96,637 cells, so M is set to 24, the lowest value of the allowed range, which
comes nearest to the plan. The frozen RTL synthesizes to 90,088 cells.

## Open work

- Take the r10 ECO (threshold swap of the failing setup path) through fill,
  GDS and a full sign-off run, and clear the clock-pin slew (a lower limit
  for widening clock buffers after the tree) and the signal slew (a slew
  margin at global route, or an ECO that can route resized cells; the
  scripted ECO's detailed route reached 37 GB and was stopped).
- Survivor mutants and the TRACE refusals that no run reaches, as listed in
  `doc/verification.rst`.

## Use

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan and placement into `build/usfd/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | Clock tree, global route, detailed route, timing ECO on the routed database, fill, extraction and GDS |
| `make views` | LEF abstract, late and early Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/usfd/views/` |
| `make signoff` | The layout from the committed sources, `signoff run signoff/usfd.toml` and the project's own checks |
| `make test_checks` | Each own check on its bad input, which it must reject |
| `make check_floorplan` | Holds the placed design to the floorplan and scan targets |
| `make xsim` | Four-state Icarus simulation after reset |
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
