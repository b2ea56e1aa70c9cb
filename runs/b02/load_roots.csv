# register_activity.py, run r20, load window 35347 to 46911 ns of /var/cache/usfd/rel11/build/usfd/power/design/load.vcd; note: a register reloaded with its own value counts as holding, so the open-and-holding share is an upper bound of the cycles in which it is not loaded
root,groups,flops,flop_cycles,open_flop_cycles,removable_flop_cycles,open_share,holding_share,holding_share_open
clk,53,475,4394225,4394225,3097749,1.0000,0.7050,0.7050
hclk,16,87,251517,251517,251433,1.0000,0.9997,0.9997
u_gate_mac,37,1176,10879176,831432,658014,0.0764,0.0605,0.7914
u_gate_regs,19,1711,15828461,1711,1711,0.0001,0.0001,1.0000
u_gate_search,54,3094,28622594,28610218,18859371,0.9996,0.6589,0.6592
u_gate_trace,71,1782,16485282,16485282,16417776,1.0000,0.9959,0.9959
all,250,8325,76461255,50574385,39286054,0.6614,0.5138,0.7768
