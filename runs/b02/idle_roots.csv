# register_activity.py, run r20, idle window 124686 to 126686 ns of /var/cache/usfd/rel11/build/usfd/power/design/idle.vcd; note: a register reloaded with its own value counts as holding, so the open-and-holding share is an upper bound of the cycles in which it is not loaded
root,groups,flops,flop_cycles,open_flop_cycles,removable_flop_cycles,open_share,holding_share,holding_share_open
clk,53,475,760000,760000,587200,1.0000,0.7726,0.7726
hclk,16,87,43500,43500,43500,1.0000,1.0000,1.0000
u_gate_mac,37,1176,1881600,0,0,0.0000,0.0000,-
u_gate_regs,19,1711,2737600,0,0,0.0000,0.0000,-
u_gate_search,54,3094,4950400,0,0,0.0000,0.0000,-
u_gate_trace,71,1782,2851200,0,0,0.0000,0.0000,-
all,250,8325,13224300,803500,630700,0.0608,0.0477,0.7849
