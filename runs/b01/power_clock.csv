window,level,branch,cells,internal_mw,switching_mw,leakage_mw,total_mw,held_mw
load,root clock gates,u_gate_mac,1,0.00036,0.00004,0.00000,0.00040,
load,root clock gates,u_gate_regs,1,0.00027,0.00000,0.00000,0.00027,
load,root clock gates,u_gate_search,1,0.00077,0.00066,0.00000,0.00142,
load,root clock gates,u_gate_trace,1,0.00076,0.00053,0.00000,0.00130,
load,trunk buffers,clk,12,0.09592,0.06376,0.00054,0.16022,
load,trunk buffers,hclk,1,0.00180,0.00178,0.00004,0.00361,
load,trunk buffers,u_gate_mac,5,0.00265,0.00366,0.00040,0.00671,
load,trunk buffers,u_gate_regs,5,0.00000,0.00001,0.00043,0.00044,
load,trunk buffers,u_gate_search,11,0.08236,0.11413,0.00050,0.19699,
load,trunk buffers,u_gate_trace,7,0.05869,0.06363,0.00036,0.12269,
load,leaf buffers,clk,19,0.16499,0.19231,0.00086,0.35816,
load,leaf buffers,hclk,8,0.01608,0.00842,0.00029,0.02478,
load,leaf buffers,u_gate_mac,34,0.01593,0.02792,0.00237,0.04622,
load,leaf buffers,u_gate_regs,43,0.00003,0.00005,0.00313,0.00321,
load,leaf buffers,u_gate_search,78,0.50258,0.89662,0.00307,1.40228,
load,leaf buffers,u_gate_trace,46,0.31638,0.49441,0.00186,0.81265,
load,dummy loads,clk,6,0.01071,0.00000,0.00007,0.01077,
load,dummy loads,hclk,7,0.00090,0.00000,0.00002,0.00092,
load,dummy loads,u_gate_mac,10,0.00224,0.00000,0.00041,0.00265,
load,dummy loads,u_gate_regs,4,0.00000,0.00000,0.00001,0.00001,
load,dummy loads,u_gate_search,7,0.02588,0.00000,0.00014,0.02602,
load,dummy loads,u_gate_trace,4,0.00693,0.00000,0.00006,0.00699,
load,flip-flop clock pins,none,60,0.00000,0.00000,0.00000,0.00000,0.00000
load,flip-flop clock pins,clk,475,0.46797,0.00000,0.00000,0.46797,0.41622
load,flip-flop clock pins,hclk,87,0.02727,0.00000,0.00000,0.02727,0.02727
load,flip-flop clock pins,u_gate_mac,1176,0.08789,0.00000,0.00000,0.08789,0.08259
load,flip-flop clock pins,u_gate_regs,1711,0.00019,0.00000,0.00000,0.00019,0.00019
load,flip-flop clock pins,u_gate_search,3094,2.90140,0.00000,0.00000,2.90140,2.61573
load,flip-flop clock pins,u_gate_trace,1782,1.79451,0.00000,0.00000,1.79451,1.79260
idle,root clock gates,u_gate_mac,1,0.00027,0.00000,0.00000,0.00027,
idle,root clock gates,u_gate_regs,1,0.00027,0.00000,0.00000,0.00027,
idle,root clock gates,u_gate_search,1,0.00027,0.00000,0.00000,0.00027,
idle,root clock gates,u_gate_trace,1,0.00027,0.00000,0.00000,0.00027,
idle,trunk buffers,clk,12,0.09592,0.06376,0.00054,0.16022,
idle,trunk buffers,hclk,1,0.00180,0.00178,0.00004,0.00361,
idle,trunk buffers,u_gate_mac,5,0.00000,0.00000,0.00043,0.00043,
idle,trunk buffers,u_gate_regs,5,0.00000,0.00000,0.00043,0.00043,
idle,trunk buffers,u_gate_search,11,0.00000,0.00000,0.00100,0.00100,
idle,trunk buffers,u_gate_trace,7,0.00000,0.00000,0.00071,0.00071,
idle,leaf buffers,clk,19,0.16499,0.19231,0.00086,0.35816,
idle,leaf buffers,hclk,8,0.01608,0.00842,0.00029,0.02478,
idle,leaf buffers,u_gate_mac,34,0.00000,0.00000,0.00256,0.00256,
idle,leaf buffers,u_gate_regs,43,0.00000,0.00000,0.00313,0.00313,
idle,leaf buffers,u_gate_search,78,0.00000,0.00000,0.00611,0.00611,
idle,leaf buffers,u_gate_trace,46,0.00000,0.00000,0.00370,0.00370,
idle,dummy loads,clk,6,0.01071,0.00000,0.00007,0.01077,
idle,dummy loads,hclk,7,0.00090,0.00000,0.00002,0.00092,
idle,dummy loads,u_gate_mac,10,0.00000,0.00000,0.00045,0.00045,
idle,dummy loads,u_gate_regs,4,0.00000,0.00000,0.00001,0.00001,
idle,dummy loads,u_gate_search,7,0.00000,0.00000,0.00028,0.00028,
idle,dummy loads,u_gate_trace,4,0.00000,0.00000,0.00012,0.00012,
idle,flip-flop clock pins,none,60,0.00000,0.00000,0.00000,0.00000,0.00000
idle,flip-flop clock pins,clk,475,0.47228,0.00000,0.00000,0.47228,0.42428
idle,flip-flop clock pins,hclk,87,0.02727,0.00000,0.00000,0.02727,0.02727
idle,flip-flop clock pins,u_gate_mac,1176,0.00000,0.00000,0.00000,0.00000,0.00000
idle,flip-flop clock pins,u_gate_regs,1711,0.00000,0.00000,0.00000,0.00000,0.00000
idle,flip-flop clock pins,u_gate_search,3094,0.00000,0.00000,0.00000,0.00000,0.00000
idle,flip-flop clock pins,u_gate_trace,1782,0.00000,0.00000,0.00000,0.00000,0.00000
