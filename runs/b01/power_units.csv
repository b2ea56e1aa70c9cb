window,unit,kind,cells,internal_mw,switching_mw,leakage_mw,total_mw
load,u_bm,all,24868,4.10975,2.12163,0.08614,6.31751
load,u_bm,flip-flops,2038,2.23540,0.19180,0.00536,2.43256
load,u_bm,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,u_bm,other logic,22830,1.87435,1.92983,0.08078,3.88495
load,u_list,all,15974,2.05245,1.30113,0.06806,3.42163
load,u_list,flip-flops,1056,1.02795,0.04602,0.00274,1.07671
load,u_list,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,u_list,other logic,14918,1.02450,1.25511,0.06531,2.34492
load,clock tree,all,307,1.30406,1.86671,0.01454,3.18531
load,clock tree,flip-flops,0,0.00000,0.00000,0.00000,0.00000
load,clock tree,clock cells,307,1.30406,1.86671,0.01454,3.18531
load,clock tree,other logic,0,0.00000,0.00000,0.00000,0.00000
load,u_traceback,all,7728,1.29419,0.02486,0.01700,1.33606
load,u_traceback,flip-flops,1272,1.27837,0.00166,0.00322,1.28325
load,u_traceback,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,u_traceback,other logic,6456,0.01582,0.02320,0.01379,0.05281
load,u_corr,all,7209,0.51843,0.00000,0.01201,0.53045
load,u_corr,flip-flops,510,0.51843,0.00000,0.00127,0.51970
load,u_corr,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,u_corr,other logic,6699,0.00000,0.00000,0.01074,0.01074
load,u_sample_if,all,967,0.33809,0.10018,0.00417,0.44244
load,u_sample_if,flip-flops,272,0.32727,0.04153,0.00069,0.36949
load,u_sample_if,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,u_sample_if,other logic,695,0.01082,0.05865,0.00348,0.07295
load,u_mac,all,12773,0.15834,0.06930,0.07511,0.30275
load,u_mac,flip-flops,1176,0.09563,0.00555,0.00333,0.10451
load,u_mac,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,u_mac,other logic,11597,0.06271,0.06375,0.07178,0.19824
load,repair buffers,all,883,0.02575,0.18539,0.00160,0.21275
load,repair buffers,flip-flops,0,0.00000,0.00000,0.00000,0.00000
load,repair buffers,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,repair buffers,other logic,883,0.02575,0.18539,0.00160,0.21275
load,u_ctrl,all,688,0.12702,0.00837,0.00334,0.13873
load,u_ctrl,flip-flops,118,0.12038,0.00343,0.00032,0.12413
load,u_ctrl,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,u_ctrl,other logic,570,0.00664,0.00493,0.00302,0.01459
load,hold buffers,all,3669,0.08313,0.03844,0.00041,0.12198
load,hold buffers,flip-flops,0,0.00000,0.00000,0.00000,0.00000
load,hold buffers,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,hold buffers,other logic,3669,0.08313,0.03844,0.00041,0.12198
load,u_bridge,all,374,0.08442,0.00002,0.00192,0.08637
load,u_bridge,flip-flops,83,0.08441,0.00000,0.00021,0.08462
load,u_bridge,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,u_bridge,other logic,291,0.00001,0.00002,0.00172,0.00175
load,port buffers,all,211,0.01484,0.03733,0.00030,0.05248
load,port buffers,flip-flops,0,0.00000,0.00000,0.00000,0.00000
load,port buffers,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,port buffers,other logic,211,0.01484,0.03733,0.00030,0.05248
load,u_regs,all,12389,0.00125,0.00126,0.04638,0.04888
load,u_regs,flip-flops,1711,0.00019,0.00000,0.00481,0.00501
load,u_regs,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,u_regs,other logic,10678,0.00105,0.00126,0.04157,0.04388
load,u_ahb,all,351,0.02666,0.00002,0.00241,0.02910
load,u_ahb,flip-flops,85,0.02665,0.00000,0.00021,0.02686
load,u_ahb,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,u_ahb,other logic,266,0.00002,0.00002,0.00220,0.00223
load,u_tb1,all,281,0.00217,0.00556,0.00002,0.00775
load,u_tb1,flip-flops,0,0.00000,0.00000,0.00000,0.00000
load,u_tb1,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,u_tb1,other logic,281,0.00217,0.00556,0.00002,0.00775
load,u_tb0,all,234,0.00120,0.00318,0.00003,0.00440
load,u_tb0,flip-flops,0,0.00000,0.00000,0.00000,0.00000
load,u_tb0,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,u_tb0,other logic,234,0.00120,0.00318,0.00003,0.00440
load,root clock gates,all,4,0.00216,0.00123,0.00000,0.00339
load,root clock gates,flip-flops,0,0.00000,0.00000,0.00000,0.00000
load,root clock gates,clock cells,4,0.00216,0.00123,0.00000,0.00339
load,root clock gates,other logic,0,0.00000,0.00000,0.00000,0.00000
load,top-level logic,all,182,0.00016,0.00041,0.00236,0.00292
load,top-level logic,flip-flops,0,0.00000,0.00000,0.00000,0.00000
load,top-level logic,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,top-level logic,other logic,182,0.00016,0.00041,0.00236,0.00292
load,spare cells,all,480,0.00000,0.00000,0.00249,0.00249
load,spare cells,flip-flops,60,0.00000,0.00000,0.00079,0.00079
load,spare cells,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,spare cells,other logic,420,0.00000,0.00000,0.00171,0.00171
load,u_rst_sync,all,5,0.00207,0.00000,0.00009,0.00216
load,u_rst_sync,flip-flops,2,0.00207,0.00000,0.00000,0.00208
load,u_rst_sync,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,u_rst_sync,other logic,3,0.00000,0.00000,0.00009,0.00009
load,u_hrst_sync,all,5,0.00063,0.00000,0.00005,0.00068
load,u_hrst_sync,flip-flops,2,0.00063,0.00000,0.00001,0.00063
load,u_hrst_sync,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,u_hrst_sync,other logic,3,0.00000,0.00000,0.00005,0.00005
load,u_bb1,all,55,0.00004,0.00010,0.00001,0.00015
load,u_bb1,flip-flops,0,0.00000,0.00000,0.00000,0.00000
load,u_bb1,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,u_bb1,other logic,55,0.00004,0.00010,0.00001,0.00015
load,u_bb0,all,16,0.00000,0.00000,0.00002,0.00002
load,u_bb0,flip-flops,0,0.00000,0.00000,0.00000,0.00000
load,u_bb0,clock cells,0,0.00000,0.00000,0.00000,0.00000
load,u_bb0,other logic,16,0.00000,0.00000,0.00002,0.00002
idle,clock tree,all,307,0.29039,0.26627,0.02072,0.57738
idle,clock tree,flip-flops,0,0.00000,0.00000,0.00000,0.00000
idle,clock tree,clock cells,307,0.29039,0.26627,0.02072,0.57738
idle,clock tree,other logic,0,0.00000,0.00000,0.00000,0.00000
idle,u_sample_if,all,967,0.33806,0.10013,0.00417,0.44237
idle,u_sample_if,flip-flops,272,0.32727,0.04155,0.00069,0.36951
idle,u_sample_if,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,u_sample_if,other logic,695,0.01079,0.05858,0.00349,0.07286
idle,u_bm,all,24868,0.00001,0.00000,0.13059,0.13060
idle,u_bm,flip-flops,2038,0.00001,0.00000,0.00576,0.00577
idle,u_bm,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,u_bm,other logic,22830,0.00000,0.00000,0.12482,0.12482
idle,u_ctrl,all,688,0.11990,0.00000,0.00382,0.12372
idle,u_ctrl,flip-flops,118,0.11990,0.00000,0.00032,0.12022
idle,u_ctrl,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,u_ctrl,other logic,570,0.00000,0.00000,0.00350,0.00350
idle,u_mac,all,12773,0.00000,0.00000,0.09532,0.09532
idle,u_mac,flip-flops,1176,0.00000,0.00000,0.00328,0.00328
idle,u_mac,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,u_mac,other logic,11597,0.00000,0.00000,0.09205,0.09205
idle,u_list,all,15974,0.00000,0.00000,0.09178,0.09178
idle,u_list,flip-flops,1056,0.00000,0.00000,0.00295,0.00295
idle,u_list,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,u_list,other logic,14918,0.00000,0.00000,0.08882,0.08882
idle,u_bridge,all,374,0.08442,0.00000,0.00194,0.08636
idle,u_bridge,flip-flops,83,0.08442,0.00000,0.00021,0.08463
idle,u_bridge,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,u_bridge,other logic,291,0.00000,0.00000,0.00174,0.00174
idle,hold buffers,all,3669,0.04207,0.01867,0.00049,0.06122
idle,hold buffers,flip-flops,0,0.00000,0.00000,0.00000,0.00000
idle,hold buffers,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,hold buffers,other logic,3669,0.04207,0.01867,0.00049,0.06122
idle,port buffers,all,211,0.01482,0.03726,0.00031,0.05239
idle,port buffers,flip-flops,0,0.00000,0.00000,0.00000,0.00000
idle,port buffers,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,port buffers,other logic,211,0.01482,0.03726,0.00031,0.05239
idle,u_regs,all,12389,0.00000,0.00000,0.04633,0.04633
idle,u_regs,flip-flops,1711,0.00000,0.00000,0.00482,0.00482
idle,u_regs,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,u_regs,other logic,10678,0.00000,0.00000,0.04151,0.04151
idle,u_ahb,all,351,0.02665,0.00000,0.00241,0.02907
idle,u_ahb,flip-flops,85,0.02664,0.00000,0.00021,0.02685
idle,u_ahb,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,u_ahb,other logic,266,0.00000,0.00000,0.00220,0.00221
idle,u_traceback,all,7728,0.00000,0.00000,0.01960,0.01960
idle,u_traceback,flip-flops,1272,0.00000,0.00000,0.00364,0.00364
idle,u_traceback,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,u_traceback,other logic,6456,0.00000,0.00000,0.01596,0.01596
idle,u_corr,all,7209,0.00000,0.00000,0.01220,0.01220
idle,u_corr,flip-flops,510,0.00000,0.00000,0.00143,0.00143
idle,u_corr,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,u_corr,other logic,6699,0.00000,0.00000,0.01077,0.01077
idle,repair buffers,all,883,0.00022,0.00110,0.00189,0.00321
idle,repair buffers,flip-flops,0,0.00000,0.00000,0.00000,0.00000
idle,repair buffers,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,repair buffers,other logic,883,0.00022,0.00110,0.00189,0.00321
idle,top-level logic,all,182,0.00000,0.00000,0.00253,0.00253
idle,top-level logic,flip-flops,0,0.00000,0.00000,0.00000,0.00000
idle,top-level logic,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,top-level logic,other logic,182,0.00000,0.00000,0.00253,0.00253
idle,spare cells,all,480,0.00000,0.00000,0.00249,0.00249
idle,spare cells,flip-flops,60,0.00000,0.00000,0.00079,0.00079
idle,spare cells,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,spare cells,other logic,420,0.00000,0.00000,0.00171,0.00171
idle,u_rst_sync,all,5,0.00207,0.00000,0.00009,0.00216
idle,u_rst_sync,flip-flops,2,0.00207,0.00000,0.00000,0.00208
idle,u_rst_sync,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,u_rst_sync,other logic,3,0.00000,0.00000,0.00009,0.00009
idle,root clock gates,all,4,0.00108,0.00000,0.00000,0.00108
idle,root clock gates,flip-flops,0,0.00000,0.00000,0.00000,0.00000
idle,root clock gates,clock cells,4,0.00108,0.00000,0.00000,0.00108
idle,root clock gates,other logic,0,0.00000,0.00000,0.00000,0.00000
idle,u_hrst_sync,all,5,0.00063,0.00000,0.00005,0.00068
idle,u_hrst_sync,flip-flops,2,0.00063,0.00000,0.00001,0.00063
idle,u_hrst_sync,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,u_hrst_sync,other logic,3,0.00000,0.00000,0.00005,0.00005
idle,u_tb0,all,234,0.00000,0.00000,0.00004,0.00004
idle,u_tb0,flip-flops,0,0.00000,0.00000,0.00000,0.00000
idle,u_tb0,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,u_tb0,other logic,234,0.00000,0.00000,0.00004,0.00004
idle,u_tb1,all,281,0.00000,0.00000,0.00003,0.00003
idle,u_tb1,flip-flops,0,0.00000,0.00000,0.00000,0.00000
idle,u_tb1,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,u_tb1,other logic,281,0.00000,0.00000,0.00003,0.00003
idle,u_bb0,all,16,0.00000,0.00000,0.00002,0.00002
idle,u_bb0,flip-flops,0,0.00000,0.00000,0.00000,0.00000
idle,u_bb0,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,u_bb0,other logic,16,0.00000,0.00000,0.00002,0.00002
idle,u_bb1,all,55,0.00000,0.00000,0.00001,0.00001
idle,u_bb1,flip-flops,0,0.00000,0.00000,0.00000,0.00000
idle,u_bb1,clock cells,0,0.00000,0.00000,0.00000,0.00000
idle,u_bb1,other logic,55,0.00000,0.00000,0.00001,0.00001
