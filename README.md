# usfd: EGPRS2-B USF detector macro

usfd detects the uplink state flag of EGPRS2-B downlink bursts for one receive
path of a handset modem. It captures the bursts of its own stream from a
shared sample bus, estimates the channel, hands the estimate to the modem DSP
over AHB-Lite, prefilters the burst with the taps that the DSP returns, runs an
M-algorithm tree search over the symbols that carry the USF, and correlates
the soft values with the eight USF codewords over the four bursts of a radio
block. It is hardened as one ASAP7 macro at 800 MHz with four SRAMs, and the
modem places four copies abutted west to east.

<img src="doc/images/usfd_layout.png" width="320" alt="usfd routed layout with a legend of units, spare cells, SRAMs and pins">

The picture shows the routed macro of release 1.4 (120.96 x 241.92 um
die), drawn by `make picture` from the final database of run r25, the
release run (`runs/r25/usfd_layout.png`). The standard cells are coloured
by their top-level unit as the legend names it, the 30 spare-cell clusters
in black, and the clock tree, buffers inserted by the flow, SRAM wrappers
and top-level logic in grey (other), with filler and tap cells left out.
The hatched boxes are the SRAMs (burst buffers `u_bb0` and `u_bb1` at the
west edge, traceback memories `u_tb0` and `u_tb1` in the north corners),
and the marks outside the die are the signal pins by group. Release 1.2's
die measured 125.28 x 250.56 um.

## Status

This is **release 1.4** of the macro, from commit 0c0edd7. The figures
below come from run r25 (`runs/r25_release.rst`). A fresh clone of that
commit beside the project's checkout, with an empty `build/`, ran `make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` from 15:56:57 UTC on 27
December. It built the layout from synthesis to GDS, wrote the views and
gave SIGNOFF PASS, and the end of that session stopped it during its own
checks. On 28 December a new clone of the same commit, linked to the same
build folder, ran the same command again from 00:33:41 UTC. It found
every stage up to date by content, gave `SIGNOFF PASS usfd: 29 passed`
with the release bars (report `release: true`, `lock` judged in the run,
`record` 23 of 23 within their bands of `runs/signoff.csv`, no pending
row), and all 13 own checks passed, with exit status 0 after 1 h 41 min 40 s.

Release 1.4 mends two faults at the bus and sample ports of release 1.3
(section "Release 1.4: port faults"). The register read path and the
recovery guard on the final timing, missed in release 1.3, are met on
this run. Setup at SS keeps +0.62 ps. Full scan is missed by the two
stages of the fabric reset synchronizer, which are not on a chain (see
the targets table and "Open work").

The releases are listed in the following table.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 9d45092 | r19 | First sign-off at every target of the specification |
| 1.1 | 9d9fca6 | r20 | 30 spare-cell clusters fixed in the base layers (480 cells, 59.5 um2); port wires carried to the die edge in the database in place of shapes drawn after the stream; the cause of the ECO route's DRT-1231 stop removed before each ECO route. Function, RTL, bench, constraints and targets unchanged |
| 1.2 | bd05563 | r23 | Power recovery at the same targets: eleven fine clock gates (an RTL change after the freeze, specification section 4.1), threshold recovery after the timing ECO, a clock tree held to the clock-pin slew with the fine gates. Standard-cell power at TT 11.650 mW at full load and 1.172 mW in IDLE, against 16.250 and 1.781 mW in release 1.1. Function, cycle counts, pins, outline, constraints, bench and targets unchanged |
| 1.3 | 7ea4218 | r24 | Area recovery on a smaller outline: flat synthesis with `/` between levels and area mapping off the speed cones (specification section 7.2), core 118.80 x 237.60 um and die 120.96 x 241.92 um (29,262.6 um2, -6.8%), the threshold recovery with a 40 ps read-path guard, retried swaps and clock leaves in LVT. Counted synthesis 10,172.5 um2 (-11.8%), routed cells 10,885.0 um2 (-7.0%), standard-cell power 11.193 mW at full load and 1.104 mW in IDLE. Function, RTL, cycle counts, pins by name and edge, SRAMs, M, bench and targets unchanged; the read path and the recovery guard on the final timing missed (open) |
| 1.4 | 0c0edd7 | r25 | Two port faults mended in the RTL after the freeze: `hresetn` sets both stages of the fabric reset synchronizer at once, and a `CFG` write that clears `ENABLE` or changes `STREAM` drops the partial burst; the locked bench holds a test of each. Laid out again from synthesis on release 1.3's outline, pins, SRAM places, constraints and flow. Register read path and recovery guard met; setup +0.62 ps at SS; full scan missed by the two synchronizer stages |

Each released commit stays buildable from its own clone. The metal-only
ECO stage (`make eco_metal ECO=eco/NAME`, specification section 8) reads
a release's routed database; it is proved on a drill that is never
released (`eco/drill`), described below. What stays open, each with its
reason, is listed under "Open work".

The RTL is complete at full size with M = 24 (specification section 7),
frozen for release 1.0 and changed after the freeze by the fine clock gates
of release 1.2 and by the two port-fault mends after release 1.3. Every run
has a record in `runs/`. The following table lists the specification's
targets against run r25. `usfd` is one
flat level, so its flat timing is the level's own timing.

| Target | Limit | Measured (r25) | State |
|---|---|---|---|
| Outline (die) | 2:1 (1.99 to 2.01), at most 31,932 um2 | die 120.96 x 241.92 um, aspect 2.000, 29,262.6 um2; core 118.80 x 237.60 um derived from the recovered synthesis (specification section 6.1, sign-off goals) | met |
| Port buffer to pin | 5 um | worst 3.79 um (`haddr[7]`), 213 ports with the clock roots (`check_floorplan_final`) | met |
| Setup, `clk` at SS with OCV | 0 ps | +0.62 ps (`u_regs/cfg_q[3]` to `u_bm/fetch_metric[3]`), after the timing ECO's two load splits and the threshold recovery | met |
| Hold at FF | 0 ps | +8.33 ps, from `scan_in[0]` into `u_mac/u_lane0/operand_i[8]` | met |
| Search cycles a burst (32-QAM, 48 symbols) | 12,500 | 9,291 | met |
| Search cycles a radio block | 50,000 | 37,164 | met |
| Cells | 96,000 in sign-off | 83,561 placed with 480 spare cells (planned size below) | met |
| Utilization at the floorplan | 53% | 52.68% with 59.5 um2 of spares (`check_util`, 52.42 to 53.58 allowed) | met |
| SLVT share of cells | 28% | 2.13% (1,780 of 83,561, spares included; 315 clock leaves in LVT) (`check_slvt`) | met |
| Clock insertion, skew (`clk`) | 350 ps, 80 ps | 324.5 ps, 68.2 ps at SS, root and fine gates included (`check_clock`) | met |
| Clock-pin slew (sign-off) | 60 ps at TT | 43.35 ps | met |
| Signal slew (sign-off) | 320 ps | no pin over at SS, TT or FF | met |
| Capacitance (sign-off) | Liberty limit | no pin over | met |
| Idle power against full load | 14% | 9.83% (1.104 of 11.231 mW standard-cell power at TT, spares included, final netlist with SPEF, `check_power`) | met |
| Standard-cell power against release 1.2 (release 1.3's band) | full load at most 11.883 mW, IDLE at most 1.195 mW (+2%) | 11.231 mW, 1.104 mW (`check_power`) | met |
| Recovery guard | every swapped cell at 20 ps of setup slack or more at SS, hold met at FF | 0 of 45,816 swapped logic cells below 20 ps on the final extraction (worst 20.01 ps, `make swap_guard`) and 0 on the stage's own extraction, hold +8.33 ps | met |
| Register read path (release 1.3) | 28 ps at SS | 40.61 ps at bit 9, bits 29 and 30 47.31 and 63.00 ps (final extraction, `runs/r24/read_bits.tcl`) | met |
| Standard-cell area counted by the outline rule (release 1.3) | at most 10,380.0 um2 (-10% against release 1.2) | 10,178.0 um2 (-11.8%); routed 10,901.2 um2 (`make area_breakdown`) | met |
| Static IR drop | 2% a rail | 0.68% (4.73 mV), 24.15 mW with 2.5 mW a SRAM | met |
| Signal layers | M1 to M7 | M2 to M7, no wire on M8 or M9 | met |
| Sample pin matching, two abutted abstracts | every pin | 36 of 36 connected, no other contact, nothing above M7, VDD and VSS on M7 (11 straps each) (`check_pins`) | met |
| Liberty port arcs against extraction | 10 ps | 7,641 arcs a corner within 0.23 ps at SS, 0.25 ps at TT and 0.24 ps at FF, late and early models, at nine pairs of clock-pin slew and input slew, setup and hold against the macro with the sign-off derates (`check_liberty`) | met |
| Four abutted copies, flat timing | slack >= 0, models within 10 ps | setup +632.98 ps at SS, hold +104.77 ps at FF between copies, models within 0.87 ps of the netlists with the sign-off derates at SS, TT and FF (13.89 to 25.69 ps pessimistic without derates), 12 cycles from `smp_in` to `smp_out` (`check_array`) | met |
| Four abutted copies, seams in the GDS | every sample bit joined in drawn metal, no marker added by abutment | 36 of 36 bits joined in drawn metal at each of the 3 seams, 0 markers added or gone against the edge bands of one copy, none across a seam, 19.6 min (`check_row_drc`) | met |
| Scan shift through every chain | 8 chains | 8 of 8 pass, 8,325 scan flip-flops, 85 to 1,178 a chain, through the fine-gated groups, 238 s (`scan_shift`) | met |
| Full scan | every functional flip-flop on a chain | 8,325 of 8,327 functional flip-flops on the 8 chains; the two stages of the fabric reset synchronizer `u_hrst_sync` (DFFASRHQNx1, set by `hresetn`) are on none (specification section 6.4, `check_floorplan_final`) | **missed** |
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
| Measured | 83,561 placed and routed, 480 of them spare cells | run r25 (83,415 in release 1.3, run r24) |

## Release 1.2: power recovery

Release 1.2 lowers the standard-cell power at TT against release 1.1 (run
r20) with every other target unchanged (specification section 9). Its work:

- The power breakdown of r20 (run b01) and the open-and-holding share of
  every register group (run b02), with `make power_breakdown`,
  `make slack_histogram` and `make register_activity`.
- Eleven fine clock gates on the groups that hold (specification section
  4.1), an RTL change after the freeze whose reason is runs b01 and b02.
  The locked bench passes all 12 runs on it, and sign-off's bench,
  coverage and mutants pass.
- The threshold recovery stage after the timing ECO (`make recover`, run
  l01), which keeps every swapped cell at 20 ps of setup slack or more.
- Downsizing at global route was tried and not kept (run d02).
- A clock tree that keeps the clock-pin slew under 60 ps at TT with the
  fine gates (specification section 6.3). Run r21 broke that limit on 16
  pins; run r22, the candidate, met it.
- The metal-only drill on the release 1.2 layout, with a second spare
  flip-flop behind the fine gate of the result word (runs e02 to e04).

The following table sets the release against r20, r21 and r22 (the record
of r23 gives the full before-and-after table).

| Figure | Target | r20 (release 1.1) | r21 | r23 (release 1.2) |
|---|---|---|---|---|
| Standard cells, full load (`check_power` windows, TT) | 14.62 mW | 16.250 mW | 11.324 mW | 11.650 mW |
| Standard cells, IDLE | 1.51 mW | 1.781 mW | 1.146 mW | 1.172 mW |
| IDLE against full load | 14% | 10.96% | 10.12% | 10.06% |
| Clock network, full load (`make power_breakdown`) | reported | 3.189 mW | 2.098 mW | 2.417 mW |
| Leakage of the standard cells, IDLE window | reported | 0.437 mW | 0.063 mW | 0.068 mW |
| Sign-off whole-run power, standard cells and SRAMs | reported | 7.17 and 19.13 mW | 5.09 and 19.13 mW | 5.22 and 19.13 mW |
| SLVT share | 28% | 25.98% | 1.38% | 1.51% |
| Setup at SS, hold at FF (sign-off) | 0 ps | +12.63, +7.77 ps | +20.02, +10.48 ps | +6.42, +3.79 ps |
| `clk` insertion, skew (`check_clock`) | 350, 80 ps | 286.9, 51.1 ps | 311.6, 66.6 ps | 301.3, 56.6 ps |
| Clock-pin slew at TT (sign-off) | 60 ps | 50.04 ps | 116.26 ps (**failed**) | 46.79 ps |
| Utilization at the floorplan | 52.44 to 53.56% | 53.48% | 53.53% | 53.53% |

Sign-off counts 504 excepted endpoints against 502 in release 1.1. Its
audit tables show one new endpoint reached from `scan_en` into `hclk`, the
test enable of the `hclk` fine gate `u_ahb/u_gate_held`, which both
exceptions from `scan_en` to `hclk` cover (`runs/r23_release.rst`).

## Release 1.3: area recovery

Release 1.3 recovers standard-cell area by synthesis alone and gives the
block the smaller outline that the 53% starting utilization then asks
for. The function, register map, pins, cycle counts, SRAMs, M = 24, the
constraints and the locked bench are unchanged, and no RTL was changed.

- The area breakdown of r23 (`make area_breakdown`, run s01) put 65% of
  the routed cells in synthesized logic and 6.1% in repair, with nothing
  unused and 21.9 um2 behind tie cells. `make synth_kinds` (run s02)
  splits the logic of each unit by kind.
- Trial syntheses (run s01): a boundary pass saved 1.7%, flattening 9.6%,
  and flattening with the logic off the tight paths mapped for area 11.8%.
  The kept synthesis (specification section 7.2) is flat with `/` between
  levels, keeps the input cones of the registers below 120 ps at global
  route in r23, the list merge, the stage decode and the register read
  path on the speed map, and maps the read group on its own. Its cells
  carry unit paths and module instances (`flow/usfd/synth_names.tcl`,
  `synth_hierarchy.tcl`), and `check_names` holds 66 name patterns of
  every user to the placed netlist in CI.
- The outline was derived again from that synthesis (specification
  section 6.1) and frozen: core 118.80 x 237.60 um, die 120.96 x 241.92 um
  (29,262.6 um2), four width steps and 6.8% below release 1.2. The SRAM
  places, pins, grid, 121 feed points a net, 30 spare clusters on 29.70 um
  squares, port buffers, scan order and clock tree follow from it.
- The drill's change names RTL registers and ports only and finds every
  tap by connectivity with its function checked (runs e06 and e07). On
  the candidate's placed database it ORs both flags into the read-data
  register's D, since the flat synthesis merges the hold term into the
  read multiplexer's last gate, and `make eco_metal_check` passed there
  with +64.67 ps of setup through the change on placement estimates.
- The threshold recovery keeps 40 ps on the paths to the read-data
  registers and tries each swap that its rollback undid once more (run
  t14), and first swaps the 323 to 328 clock leaves from SLVT to LVT as
  one group, undone on a setup or hold failure (run t15). On c13's final
  database the leaves alone took IDLE from 1.209 to 1.154 mW; the whole
  tree in LVT failed setup and neared the insertion limit.

Candidate c13 (`runs/c13_candidate.rst`) was the first layout, in the
project's checkout; its routed database was given the module instances
of commit 2949efd after the detailed route, and it missed the IDLE band
and bit 30 of the read path. Run r24 is the release run of commit 7ea4218
from a clean clone (`runs/r24_release.rst`). The following table sets
them against run r23 (release 1.2).

| Figure | Target | r23 (release 1.2) | c13 | r24 (release 1.3) |
|---|---|---|---|---|
| Counted synthesis area (specification section 6.1) | at most 10,380.0 um2 (-10%) | 11,533.3 um2 | 10,172.5 um2 (-11.8%) | 10,172.5 um2 (-11.8%) |
| Routed standard cells (taps and spares included, `make area_breakdown`) | reported | 11,708.8 um2 | 10,881.0 um2 (-7.1%) | 10,885.0 um2 (-7.0%) |
| Synthesized logic, flip-flops, placement repair, hold repair, clock tree (um2) | reported | 7,614.9, 3,034.5, 363.8, 346.5, 133.7 | 6,793.2, 3,034.5, 370.3, 356.8, 127.3 | 6,793.2, 3,034.5, 370.4, 363.3, 123.4 |
| Cells placed and routed (taps aside) | 96,000 | 89,387 | 83,321 | 83,415 |
| Utilization at the floorplan (`check_util`) | 52.42 to 53.58% | 53.53% (52.44 to 53.56) | 52.66% | 52.66% |
| Die, core | 2:1, at most 31,932 um2 | 125.28 x 250.56, 123.12 x 246.24 um | 120.96 x 241.92, 118.80 x 237.60 um | 120.96 x 241.92, 118.80 x 237.60 um |
| Setup at SS, hold at FF (sign-off) | 0 ps | +6.42, +3.79 ps | +19.34, +9.70 ps | +9.80, +8.24 ps |
| Timing ECO SLVT swaps, threshold recovery swaps | reported | 49, 39,358 | 155, 46,554 | 0, 46,728 (323 clock leaves) |
| SLVT share after recovery (`usfd recover`) | 28% | 1.51% | 2.95% | 2.65% (2,209) |
| TT leakage of the standard cells after recovery (`usfd recover`) | reported | 69.48 uW | 88.24 uW | 65.66 uW |
| Clock-pin slew at TT (sign-off) | 60 ps | 46.79 ps | 44.51 ps | 45.24 ps |
| `clk` insertion, skew | 350, 80 ps | 301.3, 56.6 ps (`check_clock`) | 302.7, 54.8 ps | 315.0, 56.0 ps (`check_clock`) |
| Static IR drop (sign-off) | 2% | 0.65% | 0.68% (4.73 mV) | 0.68% (4.73 mV) |
| Standard-cell power at TT, full load (`check_power`) | at most 11.883 mW (+2%) | 11.650 mW | 11.446 mW (-1.7%) | 11.193 mW (-3.9%) |
| Standard-cell power at TT, IDLE (`check_power`) | at most 1.195 mW (+2%) | 1.172 mW | 1.209 mW (+3.2%, **missed**) | 1.104 mW (-5.8%) |
| IDLE against full load (`check_power`) | 14% | 10.06% | 10.57% | 9.86% |
| Clock network and leakage in IDLE (`make power_breakdown`) | reported | 0.514 and 0.068 mW | 0.620 and 0.088 mW | 0.463 and 0.066 mW |
| Register read path, worst bit and bits 29 and 30 (SS, final extraction) | 28 ps | 6.42 ps; 27.89 and 29.13 ps | 20.81 ps; 82.96 and 22.01 ps | 13.56 ps (bit 11, **missed**); 81.32 and 41.56 ps |
| Swapped cells under 20 ps on the final extraction (`make swap_guard`) | 0 | 0 of 39,358 | 0 of 46,554 | 12 of 46,405 logic cells (**missed**) |
| Sign-off whole-run power at TT | reported | 24.35 mW | 24.30 mW | 24.14 mW |
| Wire length | reported | 578,793 um | 531,627 um | 532,276 um |
| Detailed route | reported | 59 min, 30.3 GB | 50 min, 28.2 GB | 63 min, 28.4 GB |
| Whole `make signoff` | reported | 3 h 24 min | not comparable | 3 h 44 min 37 s |
| Bench cycles (burst, block, busy) | unchanged | 9,291, 37,164, 9,621 | 9,291, 37,164, 9,621 | 9,291, 37,164, 9,621 |
| Mutants (all, control) | 85%, 70% | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 27 of 30, 18 of 20 (2 equivalent, 1 set aside) |

All 13 own checks passed on r24: `xsim`, `gate_activity`, `scan_shift`
(8 chains), `check_clock` (315.0 ps, 56.0 ps), `check_slvt` (2.648%),
`check_util` (52.66%), `check_power` (11.193 and 1.104 mW, 9.86%),
`check_pins`, `check_liberty` (within 0.25 ps), `check_floorplan_final`
(port buffers within 3.81 um), `check_array` (setup +662.32 ps, hold
+95.90 ps, models within 0.87 ps), `check_row_drc` (36 of 36 bits at each
seam, no marker added) and `check_names`. The IDLE power band is met with
the clock leaves in LVT (run t15); the register read path and the
recovery guard on the final timing are missed (see "Open work").

## Release 1.4: port faults

Two faults at the ports of release 1.3 gave wrong data with no error at
M = 24 and M = 32, and release 1.4 mends both in the RTL after the freeze
(design review items F1 and F2). The locked bench holds a test of each.
Both failed on release 1.3's RTL and pass on release 1.4's RTL and on its
synthesized and final netlists (sign-off's `gatesim` in r25).

- A write cut by `hresetn` in its data phase took the bus data of the
  master's reset. The fabric reset came two or three `hclk` edges after
  the pin, and until then the slave raised the request with `hwdata` of
  the reset. `hresetn` now sets both stages of `u_hrst_sync` at once and
  the release stays synchronized (interface document, section 3.1). The
  two stages are DFFASRHQNx1 flip-flops, for which the kit has no scan
  flip-flop, so they are outside the scan chains and full scan is missed
  by them (specification section 6.4). Sign-off's crossing entry names
  both. The compute reset's synchronizer keeps its two or three edges,
  since a compute reset clears all that the compute domain takes in that
  window (integration document, section 7.2).
- A `CFG` write that clears `ENABLE` or changes `STREAM` left a partial
  burst open, so later words of the new stream completed it. The sample
  interface now keeps the open burst's stream and drops the burst, with
  `DROP_COUNT` and `IRQ.DROP`, when `CFG` no longer selects it
  (specification section 2.2). The reference model does the same.

The tests are `rst_fabric` (seed 8), whose master drives random `hwdata`
from the fall of `hresetn`, and `buffers` (seed 5), which clears
`ENABLE` and then changes `STREAM` against a partial burst. `tb/pending`
is empty and is the project's one list of open items.

The mended RTL was laid out again from synthesis on release 1.3's
outline, pins, SRAM places, constraints and flow. Candidate c14
(`runs/c14_candidate.rst`) was the first layout. Its first attempt
stopped in the clock tree stage, because the tree builder's clock net
repair had put a buffer between the `clk` pin and the root buffer, and
moving the root buffer to the pin closed a loop through both. The stage
now takes such buffers out first (commit 9869b82). Run r25 is the release
run of commit 0c0edd7. Its detailed route, final netlist and extraction
are the same as c14's. The detailed route left 56 pins over the slew
limit, which the timing ECO mended by splitting two nets. Its first route
stopped on DRT-1231 at a pin that the stage then listed, and the second
routed 7 nets.

The following table sets release 1.4 against release 1.3 (run r24).
`runs/r25_release.rst` gives the stages beside c14.

| Figure | Target | r24 (release 1.3) | r25 (release 1.4) |
|---|---|---|---|
| Synthesized cells (sign-off `size`) | reported | 76,976 | 76,982 |
| Cells placed and routed (taps aside) | 96,000 | 83,415 | 83,561 |
| Functional flip-flops on the scan chains | every one | 8,325 of 8,325 | 8,325 of 8,327 (**missed**) |
| Global route setup, `clk` insertion and skew | reported | +15.07 ps, 334.8, 60.0 ps | +15.09 ps, 342.5, 66.8 ps |
| Detailed route time, peak memory | reported | 63 min, 28.4 GB | 1 h 56 min (beside another run), 27.7 GB |
| Detailed route wire | reported | 532,242 um | 531,350 um |
| Setup, hold after the detailed route | 0 ps | +10.98, +6.81 ps | +2.55, +6.88 ps, 56 pins over the slew limit |
| Timing ECO | reported | nothing to do | 2 nets split; first route stopped on DRT-1231, second routed 7 nets (+2.04, +6.88 ps, no slew or capacitance over its limit) |
| Threshold recovery swaps, SLVT share | reported | 46,728, 2.65% | 46,131, 2.13% (315 clock leaves in LVT) |
| TT leakage of the standard cells after recovery (`usfd recover`) | reported | 65.66 uW | 59.30 uW |
| Setup at SS, hold at FF (sign-off) | 0 ps | +9.80, +8.24 ps | +0.62, +8.33 ps |
| Register read path, worst bit; bits 29 and 30 (SS, final extraction) | 28 ps | 13.56 ps (**missed**); 81.32, 41.56 ps | 40.61 ps (bit 9); 47.31, 63.00 ps |
| Swapped cells under 20 ps on the final extraction (`make swap_guard`) | 0 | 12 of 46,405 (**missed**) | 0 of 45,816 (worst 20.01 ps) |
| `clk` insertion, skew (`check_clock`) | 350, 80 ps | 315.0, 56.0 ps | 324.5 ps, 68.2 ps |
| Clock-pin slew at TT (sign-off) | 60 ps | 45.24 ps | 43.35 ps |
| Utilization at the floorplan (`check_util`) | 52.42 to 53.58% | 52.66% | 52.68% |
| Standard-cell power at TT, full load and IDLE (`check_power`) | at most 11.883 and 1.195 mW | 11.193, 1.104 mW | 11.231, 1.104 mW |
| IDLE against full load (`check_power`) | 14% | 9.86% | 9.83% |
| Counted synthesis area, routed standard cells (`make area_breakdown`) | at most 10,380.0 um2 | 10,172.5, 10,885.0 um2 | 10,178.0, 10,901.2 um2 |
| Sign-off whole-run power at TT, IR drop | reported, 2% | 24.14 mW, 0.68% | 24.15 mW, 0.68% (4.73 mV) |
| Port buffer to pin (`check_floorplan_final`) | 5 um | 3.81 um | 3.79 um (`haddr[7]`) |
| Fabric reset assertion from `hresetn` to the slave's flip-flops | reported | two or three `hclk` edges | 576.75 ps at SS, 282.82 ps at FF (`runs/c14/reset_assert.tcl`) |
| Whole `make signoff` | reported | 3 h 44 min 37 s | 6 h 47 min to its sign-off (stopped in the own checks), then 1 h 41 min 40 s for sign-off and the own checks again |
| Bench cycles (burst, block, busy) | unchanged | 9,291, 37,164, 9,621 | 9,291, 37,164, 9,621 |
| Mutants (all, control) | 85%, 70% | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 (2 equivalent, 1 set aside) |

All 13 own checks passed on r25: `xsim`, `gate_activity`, `scan_shift` (8 chains, 8,325 scan flip-flops), `check_clock` (324.5 ps, 68.2 ps), `check_slvt` (2.130%), `check_util` (52.68%), `check_power` (11.231 and 1.104 mW, 9.83%), `check_pins`, `check_liberty` (within 0.25 ps), `check_floorplan_final` (port buffers within 3.79 um), `check_array` (setup +632.98 ps, hold +104.77 ps, models within 0.87 ps), `check_row_drc` (36 of 36 bits at each seam, no marker added) and `check_names` (67 name patterns).

## Spare cells and the metal-only ECO drill

Each spare cluster holds two INVx1, two NAND2x1, two NOR2x1, an AOI22x1, an
OAI22x1, an XOR2x1, two BUFx2, a BUFx4f, two SDFHx1 and a tie cell of each
value, with every input tied low (specification section 6.4). The clusters
stand at the centres of a 4 x 8 grid of 29.70 um squares (30.78 um up to release 1.2), the two under the
traceback SRAMs left out, and take the Vt of the logic around them. Their
places are listed in section 8 of the hand-off views document.

The drill's patches and change (`eco/drill`) and its sign-off
configuration (`signoff/usfd_eco_drill.toml`) are written for release
1.3's RTL and routed database and run at commit fafe53b. They stay in the
tree outside `make signoff` and CI, and their crossing entry names the
synchronizer of release 1.3, so they are not meant for the mended RTL.

The metal-only ECO stage is proved on a drill that is never released (run
e01, `eco/drill`): a sticky flag `STATUS.RES_TAKEN` in bit 30, set by the
first result word taken at the result port and cleared by a compute reset.
It takes six spare gates, two spare BUFx4f that repeat the flag across the
block and one spare flip-flop, from five clusters 7.0 to 23.8 um from the
logic that they join, and moves one pin of the read path. `make eco_metal
ECO=eco/drill` started from the routed database of r20 and routed 24 nets
again in one attempt. It met timing at +2.90 ps of setup (the bit 30 read)
and +6.83 ps of hold, against +12.63 and +6.41 ps before, with no slew or
capacitance over its limit and cells added, removed, resized and moved all
0. `signoff run signoff/usfd_eco_drill.toml` gave SIGNOFF PASS (29
passed, with `frozen` on the release's base layers, pins and outline, and
`equiv` against the synthesis of the changed RTL), and its gate-level
simulation ran the patched bench on the drill's netlist. Scan shift passed all eight chains with the used spare
flip-flop on chain 3 (1,178 flip-flops), and `check_clock` (292.0 ps,
55.0 ps), `check_pins` (36 of 36, the abstract the same file as the release's) and `check_row_drc` (36 of 36 bits at
every seam) passed on the drill's build. Four earlier drill runs found
four faults of the stage, each fixed (run e01).

For release 1.2 the drill adds a second flag, `STATUS.RES_PHASE` in bit 29,
inverted at every load of the result word, whose spare flip-flop runs behind
the fine gate `u_ctrl/u_gate_result`. Both flags enter the bridge's
read-data register on the hold input of its enable mux, because the read
word's own path kept 28 to 32 ps of slack after the threshold recovery. The
change was prepared on a copy of r21's database without a route (run e02).
On the release 1.2 layout (r22's final database, which run r23 built
again) its routes were clean but the stage's timing step stopped the first
two attempts, at -44.18 ps (run e03) and -1.93 ps (run e04, first attempt): the
STATUS select tapped the page decode and then the word decode of the
register read path at their weak gates, from spares 50 and 21 um away. The
choice now also counts the setup slack at the driver of each tapped net,
and the change taps both decodes behind their first repair buffers. Run
e04 then routed its 43 nets in one attempt with both spare flip-flops on
the clocks they stand for, the second on a leaf under the fine gate of the
result word, and met timing at +6.51 ps of setup (+31.09 ps through the
rerouted nets) and +8.50 ps of hold, with no slew or capacitance over its
limit and no cell added, removed, resized or moved. Scan shift passed all
eight chains with the two used spares on chains 1 and 2, and `signoff run
signoff/usfd_eco_drill.toml` gave SIGNOFF PASS (29 passed, with `frozen`
finding 0 changes of the base layers, pins and outline against the
release database, and `equiv` proving 8,327 registers and 104 outputs
equal to the synthesis of the changed RTL). The legal test change of the
stage, `make test_eco_metal_case`, passed on the same database to its views
(run e05).

## Open work

- Full scan is missed in release 1.4. The two stages of the fabric reset
  synchronizer `u_hrst_sync`, which `hresetn` sets at once, map to
  DFFASRHQNx1, for which the kit has no scan flip-flop, so 8,325 of the
  8,327 functional flip-flops are on the chains. The scan stage and the
  `full_scan` item of `check_floorplan` accept exactly these two. A scan
  multiplexer in front of each stage, or a fabric reset asserted from the
  pin inside the synchronizer wrapper with two ordinary scan stages, would
  put them back on a chain; neither was laid out.
- A release run from an empty build takes about 7 h when the timing ECO
  routes twice, as in r25, whose own checks ran in a second part on the
  first part's build folder after the end of a session stopped it.
- Setup at SS keeps +0.62 ps in r25 (`u_regs/cfg_q[3]` to
  `u_bm/fetch_metric[3]`). The timing ECO's route left +2.04 ps, and the
  threshold recovery's clock leaves in LVT took 1.58 ps of it, since the
  stage keeps them while setup stays met; it holds no margin for them.
- The timing ECO's first route stopped on DRT-1231 at the scan enable of
  `u_ahb/req_wdata[6]` in c14 and in r25 (57 min lost in r25), with no
  wire end on a pin at a worker edge, so the search of
  `flow/usfd/route_edges.tcl` does not find this cause. The second
  attempt routed.
- The timing ECO stage writes `build/usfd/eco.odb` before its route, so a
  run stopped during the ECO route leaves that file unrouted and make
  takes it as done in the next run (seen on c14). The file must be
  removed by hand before the run goes on; the stage does not yet write
  it only after the route.
- The assertion of the fabric reset runs through the set arcs of
  `u_hrst_sync`, which the timer of the flow and of sign-off do not
  follow. It is measured by `runs/c14/reset_assert.tcl` (576.75 ps at SS
  on r25's final database, 479.70 ps on c14's routed database before the
  recovery, which cannot see these paths) and not repaired by the flow.
- Mutants of the mended RTL (commit f49e7ec): 27 of 30 and 18 of 20
  caught, survivors 7, 13, 26, 97 and 103 (`doc/verification.rst`,
  section 2). Mutants 26 and 103 have no better test.
- Hold at FF is +8.33 ps in release 1.4 (`scan_in[0]` into
  `u_mac/u_lane0/operand_i[8]`) and was +8.24 ps in release 1.3, on a scan
  link (`u_bm/cand[158]/QN` to the scan input of `u_list/entries[384]`). In
  release 1.2 it was +3.79 ps, against +7.77 ps in release 1.1: the 50 clock leaves that global route splits for the clock-pin slew
  clock their registers sooner and cost 308 hold buffers. The `hclk`
  insertion rose from 63.6 ps to 135.9 ps with its fine gate, with no limit
  on it. Utilization at the floorplan was 53.53% against the 53.56% limit in
  release 1.2; release 1.3's outline was derived again for 52.66%.
- The register read path missed its 28 ps target in release 1.3 and
  meets it in release 1.4 (40.61 ps at bit 9 in r25) with no change aimed
  at the path, so nothing in the flow holds it there. In release 1.3, c13
  kept 22.01 ps at bit 30 because the recovery slowed the read cone to
  20 ps; with the 40 ps read guard, r24's bit 11 keeps 13.56 ps at SS,
  since the detailed route left it at 10.98 ps before any recovery. Its
  select runs from `u_bridge/reg_addr[9]` through the page decode and
  three buffers across half the die into the read-back multiplexer of
  `u_list` at the north end and back (about 420 ps of buffers and
  fan-out, `runs/r24_release.rst`). c13, with the same synthesis, read
  49.17 ps there. A third attempt (a read-path target for the timing ECO,
  or the read-back of `u_list` placed by the bridge) was not run.
- The recovery guard on the final timing is met in release 1.4 (`make
  swap_guard` finds 0 of 45,816 swapped logic cells under 20 ps on r25's
  final extraction, worst 20.01 ps) and was missed in release 1.3 (12 of
  46,405 at 18.79 to 19.85 ps on r24's, against 0 on the stage's own
  extraction before fill and port wires). The stage still reads its guard
  on its own extraction, with no margin for the change of extraction.
- The routed drill on the release 1.3 database, with its sign-off
  (`frozen`, `equiv`) and scan shift, and `make test_eco_metal_case` with
  the three bad cases there, were not run. On r24's placed database the
  change took the D form and passed `make eco_metal_check` with +74.49 ps
  through it on placement estimates; the D form costs 96 to 114 ps of the
  read path (runs r24 and e07), and the routed read bits 29 and 30 keep
  81.32 and 41.56 ps in r24, so the routed drill is expected to miss setup
  at bit 30 unless the change avoids D.
- Hold repair is the largest repair cost: 4,983 hold buffers in r24
  (4,894 in c13, 4,753 in r23), 4,450 of them on scan links between neighbouring chain
  flip-flops on different clock leaves, since the chains are stitched by
  place before the tree is built. Stitching that follows the leaves was
  not tried.
- The floorplan stage's timing repair on wire-load models takes several
  minutes on the flat netlist, whose high-fanout nets ABC leaves
  unbuffered in the area map, and its figures mean nothing before
  placement.
- Unit areas of the flat synthesis follow the naming rule of
  `flow/usfd/synth_names.tcl` (the unit of most named neighbours), so a
  cell at a unit boundary can be counted in the neighbouring unit.
- Mutants 7 and 97 of the mended RTL (the traceback and MAC clock-gate
  enables held open, 8 and 96 in release 1.3's draw) change no port, and
  the gate activity check rejects the same changes. Mutant 13 (the held
  direction register's input inverted) is equivalent under the slave's
  protocol (`doc/verification.rst`).
- The cell count stays about 1.7 times the requirements' estimate at the
  lowest allowed M in candidate c13 (83,321 cells; 1.9 times in release
  1.2). The planned size is corrected to the trial synthesis
  (specification section 7.1).
- The models carry the sign-off derates in their setup and hold arcs, so a
  chip that sets a `-cell_check` derate must set it back to 1.0 on the
  macro's instances (`doc/integration.rst` section 3). Nothing at the chip
  enforces this.
- The DRC deck runs on 5 um bands around the seams of the abutted row
  (`check_row_drc`), not on the whole row, and its latch-up rule reaches
  30 um, beyond the bands. The deck marks no gap of 0.05 um between the
  M4 ends of two copies, which only the die areas and the joined bits
  reject.
- The cause of the DRT-1231 stop that the timing ECO met in every run
  from r14 to r19 (a wire end of the main route on a pin at a router worker
  edge, run d01) is removed before each ECO route. Release 1.1's timing ECO
  needed no route, so r20 did not exercise it there. In the metal-only
  stage the search found the one such net of the drill, whose first route
  had stopped on DRT-1231 in two earlier drill runs, and the route then
  finished in one attempt (run e01).
- The ECO and final stages of a later commit differ from those of the
  release commit (`flow/usfd/route_edges.tcl` holds the timing ECO's
  search now, and `flow/usfd/port_wires.tcl` accepts wires at the edge),
  and a rebuild of release 1.1 from a later commit was not run. The
  stage's legal test change (`make test_eco_metal_case`) was not run on
  the release 1.1 database; it ran on the release 1.2 database (run e05).
- The metal-only stage cannot repair timing. Release 1.2 keeps +6.42 ps
  of setup at SS, and the register read path through the decodes has 32
  to 52 ps, so a late fix that taps it must go through the decodes' repair
  buffers, as the drill does.
- `check_liberty` times the derated setup and hold with the same method as
  the model generator, so it confirms the tables, not the method; the flat
  timing of `check_array` is the independent comparison.
- Sign-off's SRAM power on the workload (19.13 mW) equals their Liberty
  power (9.13 mW) plus the 2.5 mW a SRAM of its configuration, so the IR
  drop appears to be judged at that sum.
- The release run r20 of release 1.1 judged the lock as not applicable,
  since its clone had no locked limits beside it; the lock was compared
  separately on the same clone and in CI. Release 1.2's run r23 judged it
  in the run.

## Use

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan and placement into `build/usfd/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | Clock tree, global route, detailed route, ECO on the routed database (threshold swaps, resizes and load splits), fill, extraction and GDS |
| `make eco ECO_RESIZE=0` | The ECO with threshold swaps only, without the resizes and load splits that `flow/usfd/eco_route.tcl` places and routes (`TIMING_ECO=0` passes the routed database on unchanged) |
| `make eco_metal ECO=eco/NAME` | Metal-only ECO with spare cells on `build/usfd/final.odb` into `build/eco_NAME` (specification section 8); `signoff run signoff/usfd_eco_NAME.toml` signs it off |
| `make eco_metal_finish ECO=eco/NAME` | The stage's steps after the route (timing, fill, extraction, stream, cell comparison, views), from `build/eco_NAME/eco.odb` |
| `make test_eco_metal_far`, `test_eco_metal_moved`, `test_eco_metal_compare` | The stage on its bad changes: a spare out of reach, a moved cell, and the cell comparison against the routed database before the timing ECO |
| `make spare_table RUN=r20` | The spare cluster table of `doc/integration.rst` from the final database of the named run |
| `make views` | LEF abstract, late and early Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/usfd/views/` |
| `make signoff` | The layout from the committed sources, the views (three corners at a time), `signoff run signoff/usfd.toml` and the project's own checks (3 h 45 min at `NUM_CORES=8` for run r24, on a shared machine; about 7 h for r25, whose timing ECO routed twice) |
| `make signoff SIGNOFF_FLAGS=--release` | The same with the release bars of the sign-off command |
| `make test_checks` | Each own check on its bad input, which it must reject |
| `make check_floorplan` | Holds the placed design to the floorplan, outline, port-buffer, spare-grid and scan targets |
| `make check_floorplan_final` | The same on the routed database, clock roots included |
| `make picture` | The layout picture with its legend from `build/usfd/final.odb` |
| `make recover` | Threshold recovery after the timing ECO into `build/usfd/recover.odb` (`VT_RECOVER=0` passes the ECO's database on); `make test_recover` and `make test_recover_eco` show its refusals and that the timing ECO finds nothing to undo after it |
| `make swap_guard` | Every cell of the threshold recovery's swap list in `build/usfd/final.odb` with its master and at 20 ps of setup or more at SS on the final extraction, clock leaves counted apart (`make test_swap_guard` on a swap list the database does not carry) |
| `make power_breakdown`, `make slack_histogram` | Power by group, threshold voltage, unit and clock level in both windows of `check_power`, and the slack histograms, into `build/usfd/breakdown/` (`make test_power_breakdown`, `make test_slack_histogram` on bad inputs) |
| `make register_activity` | Open and holding cycles of every register group in both windows (`make test_register_activity` on bad inputs) |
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
| `make area_breakdown` | Standard-cell area of every stage database by unit, kind and the step that added or resized each cell, into `build/usfd/area/` (`AREA_FROM` names another build; `make test_area_breakdown` on a bad input) |
| `make synth_area`, `make synth_kinds` | The synthesis by unit with the outline rule's count, and each unit's synthesized logic split into multiplexers, arithmetic, other logic and flip-flop gates (`make test_synth_kinds` on bad inputs) |
| `make check_names` | The name patterns of every user (constraints, crossings, unit rules, picture, clock gates, metal-only anchors) on the placed netlist (`make test_check_names` on a bad input) |
| `make eco_metal_check ECO=eco/NAME ECO_START=<odb>` | A metal-only change applied without a route to any database: taps found and their functions checked, spares chosen, timing on its SPEF or placement estimates (`make test_eco_metal_check` on bad changes) |
| `make eco_metal_connections` | The spare and moved-pin connections of a check against a routed run of the same change |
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
- `doc/integration.rst`: the hand-off views, the abstract and its pins, how the timing models are written and their checks, the figures for placing four copies (clock insertion, resets, power, feed points, abutment), and the spare cells and metal-only ECOs.
- `eco/drill/`: the metal-only ECO drill (function, RTL and bench patches, change file, design file), never released.
- `runs/`: the table of runs and a record of each run that decided something.
