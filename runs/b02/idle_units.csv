# register_activity.py, run r20, idle window 124686 to 126686 ns of /var/cache/usfd/rel11/build/usfd/power/design/idle.vcd; note: a register reloaded with its own value counts as holding, so the open-and-holding share is an upper bound of the cycles in which it is not loaded
unit,groups,flops,flop_cycles,open_flop_cycles,removable_flop_cycles,open_share,holding_share,holding_share_open
u_ahb,14,85,42500,42500,42500,1.0000,1.0000,1.0000
u_bm,53,2038,3260800,0,0,0.0000,0.0000,-
u_bridge,12,83,132800,132800,132800,1.0000,1.0000,1.0000
u_corr,19,510,816000,0,0,0.0000,0.0000,-
u_ctrl,19,118,188800,188800,188800,1.0000,1.0000,1.0000
u_hrst_sync,2,2,1000,1000,1000,1.0000,1.0000,1.0000
u_list,1,1056,1689600,0,0,0.0000,0.0000,-
u_mac,37,1176,1881600,0,0,0.0000,0.0000,-
u_regs,19,1711,2737600,0,0,0.0000,0.0000,-
u_rst_sync,2,2,3200,3200,3200,1.0000,1.0000,1.0000
u_sample_if,20,272,435200,435200,262400,1.0000,0.6029,0.6029
u_traceback,52,1272,2035200,0,0,0.0000,0.0000,-
all,250,8325,13224300,803500,630700,0.0608,0.0477,0.7849
