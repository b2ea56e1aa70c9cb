# register_activity.py, run r20, load window 35347 to 46911 ns of /var/cache/usfd/rel11/build/usfd/power/design/load.vcd; note: a register reloaded with its own value counts as holding, so the open-and-holding share is an upper bound of the cycles in which it is not loaded
group,unit,root,flops,cycles,open_cycles,open_cycles_min,changed_cycles,changed_closed_cycles,holding_cycles,open_share,holding_share,holding_share_open,removable_flop_cycles
u_ahb/error_first_q,u_ahb,hclk,1,2891,2891,2891,0,0,2891,1.0000,1.0000,1.0000,2891
u_ahb/error_second_q,u_ahb,hclk,1,2891,2891,2891,0,0,2891,1.0000,1.0000,1.0000,2891
u_ahb/hrdata,u_ahb,hclk,32,2891,2891,2891,1,0,2890,1.0000,0.9997,0.9997,92480
u_ahb/req,u_ahb,hclk,1,2891,2891,2891,2,0,2889,1.0000,0.9993,0.9993,2889
u_ahb/req_addr,u_ahb,hclk,10,2891,2891,2891,1,0,2890,1.0000,0.9997,0.9997,28900
u_ahb/req_wdata,u_ahb,hclk,32,2891,2891,2891,1,0,2890,1.0000,0.9997,0.9997,92480
u_ahb/req_write,u_ahb,hclk,1,2891,2891,2891,1,0,2890,1.0000,0.9997,0.9997,2890
u_ahb/u_ack_sync/meta,u_ahb,hclk,1,2891,2891,2891,2,0,2889,1.0000,0.9993,0.9993,2889
u_ahb/u_ack_sync/q,u_ahb,hclk,1,2891,2891,2891,3,0,2888,1.0000,0.9990,0.9990,2888
u_ahb/u_compute_rst_sync/meta,u_ahb,hclk,1,2891,2891,2891,0,0,2891,1.0000,1.0000,1.0000,2891
u_ahb/u_compute_rst_sync/q,u_ahb,hclk,1,2891,2891,2891,0,0,2891,1.0000,1.0000,1.0000,2891
u_ahb/u_irq_sync/meta,u_ahb,hclk,1,2891,2891,2891,0,0,2891,1.0000,1.0000,1.0000,2891
u_ahb/u_irq_sync/q,u_ahb,hclk,1,2891,2891,2891,0,0,2891,1.0000,1.0000,1.0000,2891
u_ahb/wait_q,u_ahb,hclk,1,2891,2891,2891,2,0,2889,1.0000,0.9993,0.9993,2889
u_bm/cand,u_bm,u_gate_search,103,9251,9247,9247,9007,0,240,0.9996,0.0259,0.0260,24720
u_bm/cand_valid,u_bm,u_gate_search,1,9251,9247,9247,95,0,9152,0.9996,0.9893,0.9897,9152
u_bm/fetch_group_code,u_bm,u_gate_search,24,9251,9247,9247,9011,0,236,0.9996,0.0255,0.0255,5664
u_bm/fetch_hist,u_bm,u_gate_search,10,9251,9247,9247,397,0,8850,0.9996,0.9567,0.9571,88500
u_bm/fetch_metric,u_bm,u_gate_search,18,9251,9247,9247,1172,0,8075,0.9996,0.8729,0.8733,145350
u_bm/fetch_parent_code,u_bm,u_gate_search,24,9251,9247,9247,604,0,8643,0.9996,0.9343,0.9347,207432
u_bm/fetch_sym,u_bm,u_gate_search,5,9251,9247,9247,294,0,8953,0.9996,0.9678,0.9682,44765
u_bm/fetch_valid,u_bm,u_gate_search,1,9251,9247,9247,93,0,9154,0.9996,0.9895,0.9899,9154
u_bm/group_count,u_bm,u_gate_search,3,9251,9247,9247,9011,0,236,0.9996,0.0255,0.0255,708
u_bm/last_parent,u_bm,u_gate_search,1,9251,9247,9247,2,0,9245,0.9996,0.9994,0.9998,9245
u_bm/offset,u_bm,u_gate_search,18,9251,9247,9247,48,0,9199,0.9996,0.9944,0.9948,165582
u_bm/parent_count,u_bm,u_gate_search,5,9251,9247,9247,1174,0,8073,0.9996,0.8727,0.8730,40365
u_bm/parent_metric,u_bm,u_gate_search,432,9251,9247,9247,48,0,9199,0.9996,0.9944,0.9948,3973968
u_bm/parent_symbols,u_bm,u_gate_search,480,9251,9247,9247,48,0,9199,0.9996,0.9944,0.9948,4415520
u_bm/parent_valid,u_bm,u_gate_search,24,9251,9247,9247,0,0,9247,0.9996,0.9996,1.0000,221928
u_bm/running,u_bm,u_gate_search,1,9251,9247,9247,95,0,9152,0.9996,0.9893,0.9897,9152
u_bm/s1_group,u_bm,u_gate_search,3,9251,9247,9247,9011,0,236,0.9996,0.0255,0.0255,708
u_bm/s1_hist,u_bm,u_gate_search,15,9251,9247,9247,484,0,8763,0.9996,0.9472,0.9477,131445
u_bm/s1_last,u_bm,u_gate_search,1,9251,9247,9247,94,0,9153,0.9996,0.9894,0.9898,9153
u_bm/s1_metric,u_bm,u_gate_search,18,9251,9247,9247,1126,0,8121,0.9996,0.8779,0.8782,146178
u_bm/s1_parent,u_bm,u_gate_search,5,9251,9247,9247,1126,0,8121,0.9996,0.8779,0.8782,40605
u_bm/s1_product_i,u_bm,u_gate_search,128,9251,9247,9247,9011,0,236,0.9996,0.0255,0.0255,30208
u_bm/s1_product_q,u_bm,u_gate_search,128,9251,9247,9247,9011,0,236,0.9996,0.0255,0.0255,30208
u_bm/s1_valid,u_bm,u_gate_search,1,9251,9247,9247,95,0,9152,0.9996,0.9893,0.9897,9152
u_bm/s2_common_i,u_bm,u_gate_search,18,9251,9247,9247,557,0,8690,0.9996,0.9394,0.9398,156420
u_bm/s2_common_q,u_bm,u_gate_search,18,9251,9247,9247,557,0,8690,0.9996,0.9394,0.9398,156420
u_bm/s2_group,u_bm,u_gate_search,3,9251,9247,9247,9010,0,237,0.9996,0.0256,0.0256,711
u_bm/s2_hist,u_bm,u_gate_search,15,9251,9247,9247,484,0,8763,0.9996,0.9472,0.9477,131445
u_bm/s2_last,u_bm,u_gate_search,1,9251,9247,9247,94,0,9153,0.9996,0.9894,0.9898,9153
u_bm/s2_metric,u_bm,u_gate_search,18,9251,9247,9247,1125,0,8122,0.9996,0.8780,0.8783,146196
u_bm/s2_parent,u_bm,u_gate_search,5,9251,9247,9247,1126,0,8121,0.9996,0.8779,0.8782,40605
u_bm/s2_point_i,u_bm,u_gate_search,64,9251,9247,9247,9010,0,237,0.9996,0.0256,0.0256,15168
u_bm/s2_point_q,u_bm,u_gate_search,64,9251,9247,9247,9010,0,237,0.9996,0.0256,0.0256,15168
u_bm/s2_valid,u_bm,u_gate_search,1,9251,9247,9247,95,0,9152,0.9996,0.9893,0.9897,9152
u_bm/s3_group,u_bm,u_gate_search,3,9251,9247,9247,9009,0,238,0.9996,0.0257,0.0257,714
u_bm/s3_hist,u_bm,u_gate_search,15,9251,9247,9247,484,0,8763,0.9996,0.9472,0.9477,131445
u_bm/s3_last,u_bm,u_gate_search,1,9251,9247,9247,94,0,9153,0.9996,0.9894,0.9898,9153
u_bm/s3_metric,u_bm,u_gate_search,33,9251,9247,9247,1125,0,8122,0.9996,0.8780,0.8783,268026
u_bm/s3_operand_i,u_bm,u_gate_search,64,9251,9247,9247,9009,0,238,0.9996,0.0257,0.0257,15232
u_bm/s3_operand_q,u_bm,u_gate_search,64,9251,9247,9247,9009,0,238,0.9996,0.0257,0.0257,15232
u_bm/s3_parent,u_bm,u_gate_search,5,9251,9247,9247,1126,0,8121,0.9996,0.8779,0.8782,40605
u_bm/s3_valid,u_bm,u_gate_search,1,9251,9247,9247,95,0,9152,0.9996,0.9893,0.9897,9152
u_bm/s4_group,u_bm,u_gate_search,3,9251,9247,9247,9008,0,239,0.9996,0.0258,0.0258,717
u_bm/s4_hist,u_bm,u_gate_search,15,9251,9247,9247,484,0,8763,0.9996,0.9472,0.9477,131445
u_bm/s4_last,u_bm,u_gate_search,1,9251,9247,9247,94,0,9153,0.9996,0.9894,0.9898,9153
u_bm/s4_parent,u_bm,u_gate_search,5,9251,9247,9247,1125,0,8122,0.9996,0.8780,0.8783,40610
u_bm/s4_total,u_bm,u_gate_search,136,9251,9247,9247,9008,0,239,0.9996,0.0258,0.0258,32504
u_bm/s4_valid,u_bm,u_gate_search,1,9251,9247,9247,95,0,9152,0.9996,0.9893,0.9897,9152
u_bm/s5_last,u_bm,u_gate_search,1,9251,9247,9247,94,0,9153,0.9996,0.9894,0.9898,9153
u_bm/stage_done,u_bm,u_gate_search,1,9251,9247,9247,94,0,9153,0.9996,0.9894,0.9898,9153
u_bm/stage_y_i,u_bm,u_gate_search,16,9251,9247,9247,48,0,9199,0.9996,0.9944,0.9948,147184
u_bm/stage_y_q,u_bm,u_gate_search,16,9251,9247,9247,48,0,9199,0.9996,0.9944,0.9948,147184
u_bm/store_done,u_bm,u_gate_search,1,9251,9247,9247,94,0,9153,0.9996,0.9894,0.9898,9153
u_bridge/ack,u_bridge,clk,1,9251,9251,9251,2,0,9249,1.0000,0.9998,0.9998,9249
u_bridge/active_q,u_bridge,clk,1,9251,9251,9251,2,0,9249,1.0000,0.9998,0.9998,9249
u_bridge/armed_q,u_bridge,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_bridge/reg_addr,u_bridge,clk,10,9251,9251,9251,1,0,9250,1.0000,0.9999,0.9999,92500
u_bridge/reg_req,u_bridge,clk,1,9251,9251,9251,2,0,9249,1.0000,0.9998,0.9998,9249
u_bridge/reg_wdata,u_bridge,clk,32,9251,9251,9251,1,0,9250,1.0000,0.9999,0.9999,296000
u_bridge/reg_write,u_bridge,clk,1,9251,9251,9251,1,0,9250,1.0000,0.9999,0.9999,9250
u_bridge/response_q,u_bridge,clk,1,9251,9251,9251,2,0,9249,1.0000,0.9998,0.9998,9249
u_bridge/rsp_error,u_bridge,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_bridge/rsp_rdata,u_bridge,clk,32,9251,9251,9251,1,0,9250,1.0000,0.9999,0.9999,296000
u_bridge/u_req_sync/meta,u_bridge,clk,1,9251,9251,9251,2,0,9249,1.0000,0.9998,0.9998,9249
u_bridge/u_req_sync/q,u_bridge,clk,1,9251,9251,9251,2,0,9249,1.0000,0.9998,0.9998,9249
u_corr/best,u_corr,u_gate_trace,24,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,222024
u_corr/best_index,u_corr,u_gate_trace,3,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,27753
u_corr/candidate,u_corr,u_gate_trace,3,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,27753
u_corr/corr,u_corr,u_gate_trace,192,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,1776192
u_corr/dec_margin,u_corr,u_gate_trace,24,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,222024
u_corr/dec_usf,u_corr,u_gate_trace,3,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,27753
u_corr/done,u_corr,u_gate_trace,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_corr/last_block,u_corr,u_gate_trace,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_corr/margin_load,u_corr,u_gate_trace,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_corr/position,u_corr,u_gate_trace,5,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,46255
u_corr/running,u_corr,u_gate_trace,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_corr/scanning,u_corr,u_gate_trace,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_corr/second,u_corr,u_gate_trace,24,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,222024
u_corr/sum,u_corr,u_gate_trace,200,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,1850200
u_corr/sum_last,u_corr,u_gate_trace,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_corr/term_last,u_corr,u_gate_trace,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_corr/term_soft,u_corr,u_gate_trace,16,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,148016
u_corr/term_valid,u_corr,u_gate_trace,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_corr/term_word,u_corr,u_gate_trace,8,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,74008
u_ctrl/block_q,u_ctrl,clk,5,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,46255
u_ctrl/busy_count_q,u_ctrl,clk,16,9251,9251,9251,9251,0,0,1.0000,0.0000,0.0000,0
u_ctrl/busy_cy,u_ctrl,clk,16,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,148016
u_ctrl/corr_start,u_ctrl,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_ctrl/est_start,u_ctrl,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_ctrl/last_started_q,u_ctrl,clk,1,9251,9251,9251,1,0,9250,1.0000,0.9999,0.9999,9250
u_ctrl/mac_run_q,u_ctrl,clk,1,9251,9251,9251,95,0,9156,1.0000,0.9897,0.9897,9156
u_ctrl/next_stage_q,u_ctrl,clk,6,9251,9251,9251,48,0,9203,1.0000,0.9948,0.9948,55218
u_ctrl/pf_ready_q,u_ctrl,clk,1,9251,9251,9251,96,0,9155,1.0000,0.9896,0.9896,9155
u_ctrl/pf_start,u_ctrl,clk,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_ctrl/pf_symbol,u_ctrl,clk,8,9251,9251,9251,48,0,9203,1.0000,0.9948,0.9948,73624
u_ctrl/res_data,u_ctrl,clk,32,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,296032
u_ctrl/res_valid,u_ctrl,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_ctrl/search_cy,u_ctrl,clk,16,9251,9251,9251,9251,0,0,1.0000,0.0000,0.0000,0
u_ctrl/stage_run_q,u_ctrl,clk,1,9251,9251,9251,3,0,9248,1.0000,0.9997,0.9997,9248
u_ctrl/state,u_ctrl,clk,3,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,27753
u_ctrl/tb_wr_row,u_ctrl,clk,6,9251,9251,9251,48,0,9203,1.0000,0.9948,0.9948,55218
u_ctrl/trace_start,u_ctrl,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_ctrl/trace_tail_q,u_ctrl,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_hrst_sync/meta,u_hrst_sync,hclk,1,2891,2891,2891,0,0,2891,1.0000,1.0000,1.0000,2891
u_hrst_sync/rst,u_hrst_sync,hclk,1,2891,2891,2891,0,0,2891,1.0000,1.0000,1.0000,2891
u_list/entries,u_list,u_gate_search,1056,9251,9247,9247,2263,0,6984,0.9996,0.7549,0.7553,7375104
u_mac/base_addr,u_mac,u_gate_mac,8,9251,707,707,47,0,660,0.0764,0.0713,0.9335,5280
u_mac/count_k,u_mac,u_gate_mac,3,9251,707,707,94,0,613,0.0764,0.0663,0.8670,1839
u_mac/count_n,u_mac,u_gate_mac,5,9251,707,707,376,0,331,0.0764,0.0358,0.4682,1655
u_mac/delay,u_mac,u_gate_mac,15,9251,707,707,470,0,237,0.0764,0.0256,0.3352,3555
u_mac/est_done,u_mac,u_gate_mac,1,9251,707,707,0,0,707,0.0764,0.0764,1.0000,707
u_mac/est_mode,u_mac,u_gate_mac,1,9251,707,707,0,0,707,0.0764,0.0764,1.0000,707
u_mac/est_taps,u_mac,u_gate_mac,512,9251,707,707,0,0,707,0.0764,0.0764,1.0000,361984
u_mac/first,u_mac,u_gate_mac,3,9251,707,707,282,0,425,0.0764,0.0459,0.6011,1275
u_mac/index_data,u_mac,u_gate_mac,5,9251,707,707,376,0,331,0.0764,0.0358,0.4682,1655
u_mac/index_read,u_mac,u_gate_mac,5,9251,707,707,376,0,331,0.0764,0.0358,0.4682,1655
u_mac/last,u_mac,u_gate_mac,4,9251,707,707,235,0,472,0.0764,0.0510,0.6676,1888
u_mac/next_addr,u_mac,u_gate_mac,8,9251,707,707,376,0,331,0.0764,0.0358,0.4682,2648
u_mac/pf_done,u_mac,u_gate_mac,1,9251,707,707,96,0,611,0.0764,0.0660,0.8642,611
u_mac/pf_y_i,u_mac,u_gate_mac,16,9251,707,707,48,0,659,0.0764,0.0712,0.9321,10544
u_mac/pf_y_q,u_mac,u_gate_mac,16,9251,707,707,48,0,659,0.0764,0.0712,0.9321,10544
u_mac/rd_addr,u_mac,u_gate_mac,8,9251,707,707,376,0,331,0.0764,0.0358,0.4682,2648
u_mac/run,u_mac,u_gate_mac,1,9251,707,707,94,0,613,0.0764,0.0663,0.8670,613
u_mac/total_im,u_mac,u_gate_mac,23,9251,707,707,47,0,660,0.0764,0.0713,0.9335,15180
u_mac/total_re,u_mac,u_gate_mac,23,9251,707,707,47,0,660,0.0764,0.0713,0.9335,15180
u_mac/total_valid,u_mac,u_gate_mac,1,9251,707,707,95,0,612,0.0764,0.0662,0.8656,612
u_mac/u_lane0/acc_im,u_mac,u_gate_mac,62,9251,707,707,376,0,331,0.0764,0.0358,0.4682,20522
u_mac/u_lane0/acc_re,u_mac,u_gate_mac,62,9251,707,707,376,0,331,0.0764,0.0358,0.4682,20522
u_mac/u_lane0/digits_i,u_mac,u_gate_mac,18,9251,707,707,329,0,378,0.0764,0.0409,0.5347,6804
u_mac/u_lane0/digits_q,u_mac,u_gate_mac,18,9251,707,707,282,0,425,0.0764,0.0459,0.6011,7650
u_mac/u_lane0/operand_i,u_mac,u_gate_mac,16,9251,707,707,376,0,331,0.0764,0.0358,0.4682,5296
u_mac/u_lane0/operand_q,u_mac,u_gate_mac,16,9251,707,707,376,0,331,0.0764,0.0358,0.4682,5296
u_mac/u_lane0/sum_im,u_mac,u_gate_mac,32,9251,707,707,47,0,660,0.0764,0.0713,0.9335,21120
u_mac/u_lane0/sum_re,u_mac,u_gate_mac,32,9251,707,707,47,0,660,0.0764,0.0713,0.9335,21120
u_mac/u_lane1/acc_im,u_mac,u_gate_mac,62,9251,707,707,376,0,331,0.0764,0.0358,0.4682,20522
u_mac/u_lane1/acc_re,u_mac,u_gate_mac,62,9251,707,707,376,0,331,0.0764,0.0358,0.4682,20522
u_mac/u_lane1/digits_i,u_mac,u_gate_mac,18,9251,707,707,282,0,425,0.0764,0.0459,0.6011,7650
u_mac/u_lane1/digits_q,u_mac,u_gate_mac,18,9251,707,707,376,0,331,0.0764,0.0358,0.4682,5958
u_mac/u_lane1/operand_i,u_mac,u_gate_mac,16,9251,707,707,376,0,331,0.0764,0.0358,0.4682,5296
u_mac/u_lane1/operand_q,u_mac,u_gate_mac,16,9251,707,707,376,0,331,0.0764,0.0358,0.4682,5296
u_mac/u_lane1/sum_im,u_mac,u_gate_mac,32,9251,707,707,47,0,660,0.0764,0.0713,0.9335,21120
u_mac/u_lane1/sum_re,u_mac,u_gate_mac,32,9251,707,707,47,0,660,0.0764,0.0713,0.9335,21120
u_mac/valid,u_mac,u_gate_mac,5,9251,707,707,423,0,284,0.0764,0.0307,0.4017,1420
u_regs/cfg_q,u_regs,u_gate_regs,30,9251,1,1,0,0,1,0.0001,0.0001,1.0000,30
u_regs/chan_i,u_regs,u_gate_regs,60,9251,1,1,0,0,1,0.0001,0.0001,1.0000,60
u_regs/chan_q,u_regs,u_gate_regs,60,9251,1,1,0,0,1,0.0001,0.0001,1.0000,60
u_regs/cmd_index,u_regs,u_gate_regs,2,9251,1,1,0,0,1,0.0001,0.0001,1.0000,2
u_regs/est_q,u_regs,u_gate_regs,512,9251,1,1,0,0,1,0.0001,0.0001,1.0000,512
u_regs/hist,u_regs,u_gate_regs,20,9251,1,1,0,0,1,0.0001,0.0001,1.0000,20
u_regs/irq_en_q,u_regs,u_gate_regs,4,9251,1,1,0,0,1,0.0001,0.0001,1.0000,4
u_regs/irq_level,u_regs,u_gate_regs,1,9251,1,1,0,0,1,0.0001,0.0001,1.0000,1
u_regs/irq_q,u_regs,u_gate_regs,4,9251,1,1,0,0,1,0.0001,0.0001,1.0000,4
u_regs/pf_i,u_regs,u_gate_regs,192,9251,1,1,0,0,1,0.0001,0.0001,1.0000,192
u_regs/pf_q,u_regs,u_gate_regs,192,9251,1,1,0,0,1,0.0001,0.0001,1.0000,192
u_regs/span_q,u_regs,u_gate_regs,14,9251,1,1,0,0,1,0.0001,0.0001,1.0000,14
u_regs/tb_row,u_regs,u_gate_regs,6,9251,1,1,0,0,1,0.0001,0.0001,1.0000,6
u_regs/tsc0_q,u_regs,u_gate_regs,32,9251,1,1,0,0,1,0.0001,0.0001,1.0000,32
u_regs/tsc1_q,u_regs,u_gate_regs,32,9251,1,1,0,0,1,0.0001,0.0001,1.0000,32
u_regs/usf_bit,u_regs,u_gate_regs,96,9251,1,1,0,0,1,0.0001,0.0001,1.0000,96
u_regs/usf_cnt,u_regs,u_gate_regs,6,9251,1,1,0,0,1,0.0001,0.0001,1.0000,6
u_regs/usf_cw,u_regs,u_gate_regs,256,9251,1,1,0,0,1,0.0001,0.0001,1.0000,256
u_regs/usf_offset,u_regs,u_gate_regs,192,9251,1,1,0,0,1,0.0001,0.0001,1.0000,192
u_rst_sync/meta,u_rst_sync,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_rst_sync/rst,u_rst_sync,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_sample_if/buf_seq,u_sample_if,clk,16,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,148016
u_sample_if/buf_state,u_sample_if,clk,4,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,37004
u_sample_if/burst_seq,u_sample_if,clk,8,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,74008
u_sample_if/busy_buf,u_sample_if,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_sample_if/drop_count,u_sample_if,clk,8,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,74008
u_sample_if/drop_event,u_sample_if,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_sample_if/even_sample,u_sample_if,clk,32,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,296032
u_sample_if/fill_buf,u_sample_if,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_sample_if/last_word,u_sample_if,clk,8,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,74008
u_sample_if/middle,u_sample_if,clk,36,9251,9251,9251,9251,0,0,1.0000,0.0000,0.0000,0
u_sample_if/odd,u_sample_if,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_sample_if/oldest_full,u_sample_if,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_sample_if/open,u_sample_if,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_sample_if/smp_out,u_sample_if,clk,36,9251,9251,9251,9251,0,0,1.0000,0.0000,0.0000,0
u_sample_if/west,u_sample_if,clk,36,9251,9251,9251,9251,0,0,1.0000,0.0000,0.0000,0
u_sample_if/word_addr,u_sample_if,clk,8,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,74008
u_sample_if/wr_addr,u_sample_if,clk,8,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,74008
u_sample_if/wr_buf,u_sample_if,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_sample_if/wr_data,u_sample_if,clk,64,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,592064
u_sample_if/wr_en,u_sample_if,clk,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_traceback/a_end,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/a_pair,u_traceback,u_gate_trace,4,9251,9251,9251,752,0,8499,1.0000,0.9187,0.9187,33996
u_traceback/a_valid,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/b_end,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/b_pair,u_traceback,u_gate_trace,4,9251,9251,9251,752,0,8499,1.0000,0.9187,0.9187,33996
u_traceback/b_valid,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/c_end,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/c_pair,u_traceback,u_gate_trace,4,9251,9251,9251,752,0,8499,1.0000,0.9187,0.9187,33996
u_traceback/c_valid,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/closing,u_traceback,u_gate_trace,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_traceback/copy,u_traceback,u_gate_trace,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_traceback/d_best,u_traceback,u_gate_trace,18,9251,9251,9251,47,0,9204,1.0000,0.9949,0.9949,165672
u_traceback/d_end,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/d_pair,u_traceback,u_gate_trace,4,9251,9251,9251,752,0,8499,1.0000,0.9187,0.9187,33996
u_traceback/d_valid,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/done,u_traceback,u_gate_trace,1,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,9251
u_traceback/g_lane[0].a_select,u_traceback,u_gate_trace,20,9251,9251,9251,329,0,8922,1.0000,0.9644,0.9644,178440
u_traceback/g_lane[0].a_write,u_traceback,u_gate_trace,1,9251,9251,9251,102,0,9149,1.0000,0.9890,0.9890,9149
u_traceback/g_lane[0].a_zero,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/g_lane[0].b_differ,u_traceback,u_gate_trace,23,9251,9251,9251,236,0,9015,1.0000,0.9745,0.9745,207345
u_traceback/g_lane[0].b_sign,u_traceback,u_gate_trace,1,9251,9251,9251,171,0,9080,1.0000,0.9815,0.9815,9080
u_traceback/g_lane[0].b_write,u_traceback,u_gate_trace,1,9251,9251,9251,102,0,9149,1.0000,0.9890,0.9890,9149
u_traceback/g_lane[0].b_zero,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/g_lane[0].c_choose,u_traceback,u_gate_trace,24,9251,9251,9251,228,0,9023,1.0000,0.9754,0.9754,216552
u_traceback/g_lane[0].c_sign,u_traceback,u_gate_trace,1,9251,9251,9251,171,0,9080,1.0000,0.9815,0.9815,9080
u_traceback/g_lane[0].c_write,u_traceback,u_gate_trace,1,9251,9251,9251,102,0,9149,1.0000,0.9890,0.9890,9149
u_traceback/g_lane[0].c_zero,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/g_lane[0].d_metric,u_traceback,u_gate_trace,18,9251,9251,9251,239,0,9012,1.0000,0.9742,0.9742,162216
u_traceback/g_lane[0].d_sign,u_traceback,u_gate_trace,1,9251,9251,9251,171,0,9080,1.0000,0.9815,0.9815,9080
u_traceback/g_lane[0].d_write,u_traceback,u_gate_trace,1,9251,9251,9251,102,0,9149,1.0000,0.9890,0.9890,9149
u_traceback/g_lane[0].d_zero,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/g_lane[1].a_select,u_traceback,u_gate_trace,20,9251,9251,9251,329,0,8922,1.0000,0.9644,0.9644,178440
u_traceback/g_lane[1].a_write,u_traceback,u_gate_trace,1,9251,9251,9251,102,0,9149,1.0000,0.9890,0.9890,9149
u_traceback/g_lane[1].a_zero,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/g_lane[1].b_differ,u_traceback,u_gate_trace,23,9251,9251,9251,260,0,8991,1.0000,0.9719,0.9719,206793
u_traceback/g_lane[1].b_sign,u_traceback,u_gate_trace,1,9251,9251,9251,181,0,9070,1.0000,0.9804,0.9804,9070
u_traceback/g_lane[1].b_write,u_traceback,u_gate_trace,1,9251,9251,9251,102,0,9149,1.0000,0.9890,0.9890,9149
u_traceback/g_lane[1].b_zero,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/g_lane[1].c_choose,u_traceback,u_gate_trace,24,9251,9251,9251,252,0,8999,1.0000,0.9728,0.9728,215976
u_traceback/g_lane[1].c_sign,u_traceback,u_gate_trace,1,9251,9251,9251,181,0,9070,1.0000,0.9804,0.9804,9070
u_traceback/g_lane[1].c_write,u_traceback,u_gate_trace,1,9251,9251,9251,102,0,9149,1.0000,0.9890,0.9890,9149
u_traceback/g_lane[1].c_zero,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/g_lane[1].d_metric,u_traceback,u_gate_trace,18,9251,9251,9251,259,0,8992,1.0000,0.9720,0.9720,161856
u_traceback/g_lane[1].d_sign,u_traceback,u_gate_trace,1,9251,9251,9251,181,0,9070,1.0000,0.9804,0.9804,9070
u_traceback/g_lane[1].d_write,u_traceback,u_gate_trace,1,9251,9251,9251,102,0,9149,1.0000,0.9890,0.9890,9149
u_traceback/g_lane[1].d_zero,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/pair,u_traceback,u_gate_trace,4,9251,9251,9251,752,0,8499,1.0000,0.9187,0.9187,33996
u_traceback/scan_stage,u_traceback,u_gate_trace,6,9251,9251,9251,47,0,9204,1.0000,0.9949,0.9949,55224
u_traceback/scanning,u_traceback,u_gate_trace,1,9251,9251,9251,94,0,9157,1.0000,0.9898,0.9898,9157
u_traceback/soft_value,u_traceback,u_gate_trace,512,9251,9251,9251,0,0,9251,1.0000,1.0000,1.0000,4736512
u_traceback/work_even,u_traceback,u_gate_trace,256,9251,9251,9251,6,0,9245,1.0000,0.9994,0.9994,2366720
u_traceback/work_odd,u_traceback,u_gate_trace,256,9251,9251,9251,5,0,9246,1.0000,0.9995,0.9995,2366976
