# Written by scripts/synth_kinds.tcl (make synth_kinds).
# Standard-cell area in um2 of each unit by kind of logic, macros excluded.
# Coarse synthesis as in the flow, then the coarse cells of each kind mapped alone
# (techmap with the Kogge-Stone LCU map, dfflibmap, ABC speed script at -D 1250).
# mux: $mux $pmux $bmux $bwmux $shiftx $demux. arith: $alu $macc $mul $div $mod and comparators.
# other: remaining logic, ties and buffers. ff_gates: enables, resets and output inverters of ff.
# cell: cells instantiated in the RTL (clock gates). isolated: sum of the kinds.
# joint: the build's netlist. sequential: flip-flop area as stat gives it. Shares in percent of isolated.
# checkpoint /var/cache/usfd/rel13/build/usfd/orfs/results/asap7/usfd/base/1_1_yosys_canonicalize.rtlil
# netlist /var/cache/usfd/rel13/build/usfd/orfs/results/asap7/usfd/base/1_2_yosys.v
unit,mux,arith,other,ff_gates,ff,cell,isolated,joint,isolated_vs_joint_pct,sequential,sequential_joint,mux_pct,arith_pct,other_pct,ff_gates_pct,ff_pct
u_rst_sync,0.000,0.000,0.073,0.146,0.583,0.000,0.802,0.802,0.0,0.583,0.583,0.0,0.0,9.1,18.2,72.7
u_hrst_sync,0.000,0.000,0.073,0.146,0.583,0.000,0.802,0.802,0.0,0.583,0.583,0.0,0.0,9.1,18.2,72.7
u_gate_mac,0.000,0.000,0.000,0.000,0.000,0.262,0.262,0.262,0.0,0.000,0.000,0.0,0.0,0.0,0.0,0.0
u_gate_search,0.000,0.000,0.000,0.000,0.000,0.262,0.262,0.262,0.0,0.000,0.000,0.0,0.0,0.0,0.0,0.0
u_gate_trace,0.000,0.000,0.000,0.000,0.000,0.262,0.262,0.262,0.0,0.000,0.000,0.0,0.0,0.0,0.0,0.0
u_gate_regs,0.000,0.000,0.000,0.000,0.000,0.262,0.262,0.262,0.0,0.000,0.000,0.0,0.0,0.0,0.0,0.0
u_sample_if,3.062,5.205,7.057,52.517,79.315,0.262,147.418,137.067,7.6,79.315,79.315,2.1,3.5,4.8,35.6,53.8
u_bb0,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.0,0.000,0.000,0.0,0.0,0.0,0.0,0.0
u_bb1,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.0,0.000,0.000,0.0,0.0,0.0,0.0,0.0
u_mac,166.970,152.594,804.306,304.460,342.922,0.000,1771.251,1705.700,3.8,342.922,342.922,9.4,8.6,45.4,17.2,19.4
u_bm,263.577,1436.553,483.648,482.306,594.281,0.262,3260.627,3088.642,5.6,594.281,594.281,8.1,44.1,14.8,14.8,18.2
u_list,0.000,621.939,919.517,169.478,307.930,0.262,2019.126,2209.147,-8.6,307.930,307.930,0.0,30.8,45.5,8.4,15.3
u_tb0,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.0,0.000,0.000,0.0,0.0,0.0,0.0,0.0
u_tb1,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.0,0.000,0.000,0.0,0.0,0.0,0.0,0.0
u_traceback,74.781,51.686,196.320,376.601,370.915,0.525,1070.828,1014.841,5.5,370.915,370.915,7.0,4.8,18.3,35.2,34.6
u_corr,224.415,193.841,75.393,158.791,148.716,0.787,801.944,828.071,-3.2,148.716,148.716,28.0,24.2,9.4,19.8,18.5
u_regs,653.811,0.321,43.128,701.604,498.928,0.000,1897.791,1732.687,9.5,498.928,498.928,34.5,0.0,2.3,37.0,26.3
u_ctrl,5.001,15.324,7.975,41.247,34.409,0.262,104.218,91.489,13.9,34.409,34.409,4.8,14.7,7.7,39.6,33.0
u_bridge,0.000,0.000,0.510,21.097,24.203,0.262,46.073,46.962,-1.9,24.203,24.203,0.0,0.0,1.1,45.8,52.5
u_ahb,0.233,0.000,2.070,21.462,24.786,0.262,48.814,49.630,-1.6,24.786,24.786,0.5,0.0,4.2,44.0,50.8
top,17.613,0.000,1.283,0.000,0.000,0.000,18.896,19.566,-3.4,0.000,0.000,93.2,0.0,6.8,0.0,0.0
total,1409.463,2477.463,2541.352,2329.855,2427.570,3.937,11189.640,10926.456,2.4,2427.570,2427.570,12.6,22.1,22.7,20.8,21.7
