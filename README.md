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

The picture shows the placed macro of run r04 (122 x 244 um core, SRAMs at
the west edge and north corners). It is written by `scripts/layout_picture.tcl`.

## Status

The design is **not signed off**. The RTL is complete at full size with
M = 24, passes its bench, and is placed on the designed floorplan with setup
met at the slow corner. The clock tree, routing, GDS and the whole sign-off run
are open.

The following table lists the specification's targets against the measured
results. Figures come from commit FIGURES_COMMIT; each names its run in
`runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, `clk` at SS with OCV | 0 ps | +0.2 ps WNS, placed, ideal clocks | r04 | open: placement only |
| Hold at SS and FF | 0 ps | +15.8 ps worst, placed, ideal clocks | r04 | open: placement only |
| Search cycles a burst (32-QAM, 48 symbols) | 12,500 | 9,291 | bench workload | met |
| Search cycles a radio block | 50,000 | 37,164 | bench workload | met |
| Cells, planned about 48,000 | 96,000 in sign-off | 86,698 synthesized, 81,356 placed | r04 | over the plan, see below |
| Utilization at the floorplan | 53% | 52.8% | r04 | met |
| SLVT share of cells | 28% | 28.0% | r04 | met at placement, no margin |
| Clock insertion, skew (`clk`) | 350 ps, 80 ps | not built | | open |
| Idle power against full load | 14% | not measured | | open |
| Static IR drop | 2% a rail | not measured | | open |
| Signal layers | M1 to M7 | set in the flow, not routed | | open |
| Sample pin matching | every pin | held by `scripts/check_floorplan.tcl` on the placed design | r04 | met |
| Liberty port arcs against extraction | 10 ps | no views yet | | open |

The plan estimated 48,000 cells at M = 32. The first synthesis at M = 32 gave
96,637 cells, so M is set to 24, the lowest value of the allowed range, which
comes nearest to the plan. The list (16,336 cells), the branch metrics
(17,764), the register bank (14,639) and the MAC lanes (13,299) carry most of
it.

## Use

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan and placement into `build/usfd/` |
| `make check_floorplan` | Holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `python3 model/gen_cases.py --out tests/cases --m 24` | Regenerates the bench vectors |
| `bash .ci/run` | The continuous-integration checks (the test command) |

## Tools

The project needs the installed `signoff` command, which is the sign-off of
this design: only its `SIGNOFF PASS` counts as signed off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, OpenROAD and Python 3 with NumPy.

## Documents

- `doc/specification.rst`: function, clocks, cycle budget, floorplan and clocking.
- `doc/interface.rst`: ports, registers, resets, handshakes and requests that meet.
- `doc/units.rst`: the unit partition and internal interfaces.
- `doc/vectors.rst`: the format of the model's vector files.
- `doc/design_review.rst`: the plan review findings and what covers them.
- `runs/`: the table of runs and a record of each run that decided something.
