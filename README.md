# usfd: EGPRS2-B USF detector macro

usfd detects the uplink state flag of EGPRS2-B downlink bursts for one receive
path of a handset modem. It captures the bursts of its own stream from a
shared sample bus, estimates the channel, hands the estimate to the modem DSP
over AHB-Lite, prefilters the burst with the taps that the DSP returns, runs an
M-algorithm tree search over the symbols that carry the USF, and correlates
the soft values with the eight USF codewords over the four bursts of a radio
block. It is hardened as one ASAP7 macro at 800 MHz with four SRAMs, and the
modem places four copies abutted west to east.

<img src="doc/images/usfd_place.png" width="160" alt="usfd placed layout">

The picture shows the placed macro of run r04 (122 x 244 um core, burst
buffers at the west edge and traceback memories in the north corners). It is written by `scripts/layout_picture.tcl`.

## Status

The design is **not signed off**. The RTL is complete at full size with
M = 24 and passes its bench and the mutant check. The macro is placed on the
designed floorplan, its clock trees are built and it is globally routed on M2
to M7 with no overflow and setup met at the slow corner. Detailed routing, the
GDS, the hand-off views and the whole sign-off run are open, so most targets
below are not yet measured by the sign-off command. Open misses stand in
`signoff/pending`.

The following table lists the specification's targets against the measured
results. The flow runs r04 to r06 used the RTL of commit f6ca735
with the flow scripts as committed in 462912c, and the bench figures come from
`signoff run --only lock,design,bench` at commit 5100086. Each run has a
record in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, `clk` at SS with OCV | 0 ps | +0.35 ps WNS, global-route parasitics | r06 | open: not routed |
| Hold at SS and FF | 0 ps | +20.0 ps (SS), +10.0 ps (FF), global route | r06 | open: not routed |
| Search cycles a burst (32-QAM, 48 symbols) | 12,500 | 9,291 | bench workload | met |
| Search cycles a radio block | 50,000 | 37,164 | bench workload | met |
| Cells, planned about 48,000 | 96,000 in sign-off | 86,698 synthesized, 81,356 placed | r04 | over the plan, see below |
| Utilization at the floorplan | 53% | 52.8% | r04 | met |
| SLVT share of cells | 28% | 28.00% | r06 | met, no margin |
| Clock insertion, skew (`clk`) | 350 ps, 80 ps | 378.4 ps, 59.8 ps | r06 | insertion missed (pending) |
| Idle power against full load | 14% | not measured | | open |
| Static IR drop | 2% a rail | not measured | | open |
| Signal layers | M1 to M7 | M2 to M7 in global route, M8 and M9 empty | r06 | open: not routed |
| Sample pin matching | every pin | held by `scripts/check_floorplan.tcl` on the placed design, and by `scripts/check_pins.py` on the LEF abstract of the detailed route (36 of 36 pins connect in two abutted copies) | r04, v02 | met |
| Liberty port arcs against extraction | 10 ps | setup, hold and insertion delay within 0.01 ps; late clock to output within 10 ps but for `scan_out[6]` at FF (10.0 ps); early clock to output up to 46.3 ps over, since the model holds the late value only. Detailed route before fill, extracted | v02 | missed (pending) |

The plan estimated 48,000 cells at M = 32. The first synthesis at M = 32 gave
96,637 cells, so M is set to 24, the lowest value of the allowed range, which
comes nearest to the plan. The list (16,336 cells), the branch metrics
(17,764), the register bank (14,639) and the MAC lanes (13,299) carry most of
it.

## Open work

- Detailed routing, fill, GDS, the final netlist and SPEF, and the hand-off
  views from the final database. `make views` and its checks run on any
  stage, and have run on the global and the detailed route so far.
- The whole `signoff run signoff/usfd.toml` in both modes and at every
  corner, with IR drop from the chip grid's feed points.
- The `clk` insertion delay (pending).
- The project's own scripts for the targets that the command does not
  measure: the scan
  shift simulation on the final database (it passes on the placed,
  clock-tree and globally routed databases), idle against full-load power, the abutment of two LEF
  copies, and the Liberty arcs against extraction.
- RTL freeze.

## Use

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan and placement into `build/usfd/` |
| `make check_floorplan` | Holds the placed design to the floorplan and scan targets |
| `make cts`, `make grt` | Clock tree and global route from the placed database |
| `make xsim`, `make test_xsim` | Four-state Icarus simulation after reset, and its failing case |
| `make early` | `signoff run --early` on the placed database |
| `make scan_shift` | Scan shift simulation through every chain of `build/usfd/final.odb`, or of `USFD_DB` |
| `make test_scan_shift` | The scan shift simulation's rejection cases |
| `python3 model/gen_cases.py --out tests/cases --m 24` | Regenerates the bench vectors |
| `bash .ci/run` | The continuous-integration checks (the test command) |

## Tools

The project needs the installed `signoff` command, which is the sign-off of
this design: only its `SIGNOFF PASS` counts as signed off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog 13, OpenROAD and Python 3 with NumPy.

## Documents

- `doc/specification.rst`: function, clocks, cycle budget, floorplan and clocking.
- `doc/interface.rst`: ports, registers, resets, handshakes and requests that meet.
- `doc/units.rst`: the unit partition and internal interfaces.
- `doc/vectors.rst`: the format of the model's vector files.
- `doc/design_review.rst`: the plan review findings and what covers them.
- `doc/verification.rst`: the bench runs, the mutant survivors and what is not yet run.
- `doc/integration.rst`: the hand-off views, how the timing models are written and their checks.
- `runs/`: the table of runs and a record of each run that decided something.
