# register_activity.py, run r20, load window 35347 to 46911 ns of /var/cache/usfd/rel11/build/usfd/power/design/load.vcd; note: a register reloaded with its own value counts as holding, so the open-and-holding share is an upper bound of the cycles in which it is not loaded
unit,groups,flops,flop_cycles,open_flop_cycles,removable_flop_cycles,open_share,holding_share,holding_share_open
u_ahb,14,85,245735,245735,245651,1.0000,0.9997,0.9997
u_bm,53,2038,18853538,18845386,11484267,0.9996,0.6091,0.6094
u_bridge,12,83,767833,767833,767746,1.0000,0.9999,0.9999
u_corr,19,510,4718010,4718010,4718010,1.0000,1.0000,1.0000
u_ctrl,19,118,1091618,1091618,794337,1.0000,0.7277,0.7277
u_hrst_sync,2,2,5782,5782,5782,1.0000,1.0000,1.0000
u_list,1,1056,9769056,9764832,7375104,0.9996,0.7549,0.7553
u_mac,37,1176,10879176,831432,658014,0.0764,0.0605,0.7914
u_regs,19,1711,15828461,1711,1711,0.0001,0.0001,1.0000
u_rst_sync,2,2,18502,18502,18502,1.0000,1.0000,1.0000
u_sample_if,20,272,2516272,2516272,1517164,1.0000,0.6029,0.6029
u_traceback,52,1272,11767272,11767272,11699766,1.0000,0.9943,0.9943
all,250,8325,76461255,50574385,39286054,0.6614,0.5138,0.7768
