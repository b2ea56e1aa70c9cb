# register_activity.py, run r20, idle window 124686 to 126686 ns of /var/cache/usfd/rel11/build/usfd/power/design/idle.vcd; note: a register reloaded with its own value counts as holding, so the open-and-holding share is an upper bound of the cycles in which it is not loaded
group,unit,root,flops,cycles,open_cycles,open_cycles_min,changed_cycles,changed_closed_cycles,holding_cycles,open_share,holding_share,holding_share_open,removable_flop_cycles
u_ahb/error_first_q,u_ahb,hclk,1,500,500,500,0,0,500,1.0000,1.0000,1.0000,500
u_ahb/error_second_q,u_ahb,hclk,1,500,500,500,0,0,500,1.0000,1.0000,1.0000,500
u_ahb/hrdata,u_ahb,hclk,32,500,500,500,0,0,500,1.0000,1.0000,1.0000,16000
u_ahb/req,u_ahb,hclk,1,500,500,500,0,0,500,1.0000,1.0000,1.0000,500
u_ahb/req_addr,u_ahb,hclk,10,500,500,500,0,0,500,1.0000,1.0000,1.0000,5000
u_ahb/req_wdata,u_ahb,hclk,32,500,500,500,0,0,500,1.0000,1.0000,1.0000,16000
u_ahb/req_write,u_ahb,hclk,1,500,500,500,0,0,500,1.0000,1.0000,1.0000,500
u_ahb/u_ack_sync/meta,u_ahb,hclk,1,500,500,500,0,0,500,1.0000,1.0000,1.0000,500
u_ahb/u_ack_sync/q,u_ahb,hclk,1,500,500,500,0,0,500,1.0000,1.0000,1.0000,500
u_ahb/u_compute_rst_sync/meta,u_ahb,hclk,1,500,500,500,0,0,500,1.0000,1.0000,1.0000,500
u_ahb/u_compute_rst_sync/q,u_ahb,hclk,1,500,500,500,0,0,500,1.0000,1.0000,1.0000,500
u_ahb/u_irq_sync/meta,u_ahb,hclk,1,500,500,500,0,0,500,1.0000,1.0000,1.0000,500
u_ahb/u_irq_sync/q,u_ahb,hclk,1,500,500,500,0,0,500,1.0000,1.0000,1.0000,500
u_ahb/wait_q,u_ahb,hclk,1,500,500,500,0,0,500,1.0000,1.0000,1.0000,500
u_bm/cand,u_bm,u_gate_search,103,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/cand_valid,u_bm,u_gate_search,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/fetch_group_code,u_bm,u_gate_search,24,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/fetch_hist,u_bm,u_gate_search,10,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/fetch_metric,u_bm,u_gate_search,18,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/fetch_parent_code,u_bm,u_gate_search,24,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/fetch_sym,u_bm,u_gate_search,5,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/fetch_valid,u_bm,u_gate_search,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/group_count,u_bm,u_gate_search,3,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/last_parent,u_bm,u_gate_search,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/offset,u_bm,u_gate_search,18,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/parent_count,u_bm,u_gate_search,5,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/parent_metric,u_bm,u_gate_search,432,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/parent_symbols,u_bm,u_gate_search,480,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/parent_valid,u_bm,u_gate_search,24,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/running,u_bm,u_gate_search,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s1_group,u_bm,u_gate_search,3,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s1_hist,u_bm,u_gate_search,15,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s1_last,u_bm,u_gate_search,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s1_metric,u_bm,u_gate_search,18,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s1_parent,u_bm,u_gate_search,5,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s1_product_i,u_bm,u_gate_search,128,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s1_product_q,u_bm,u_gate_search,128,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s1_valid,u_bm,u_gate_search,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s2_common_i,u_bm,u_gate_search,18,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s2_common_q,u_bm,u_gate_search,18,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s2_group,u_bm,u_gate_search,3,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s2_hist,u_bm,u_gate_search,15,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s2_last,u_bm,u_gate_search,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s2_metric,u_bm,u_gate_search,18,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s2_parent,u_bm,u_gate_search,5,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s2_point_i,u_bm,u_gate_search,64,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s2_point_q,u_bm,u_gate_search,64,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s2_valid,u_bm,u_gate_search,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s3_group,u_bm,u_gate_search,3,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s3_hist,u_bm,u_gate_search,15,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s3_last,u_bm,u_gate_search,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s3_metric,u_bm,u_gate_search,33,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s3_operand_i,u_bm,u_gate_search,64,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s3_operand_q,u_bm,u_gate_search,64,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s3_parent,u_bm,u_gate_search,5,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s3_valid,u_bm,u_gate_search,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s4_group,u_bm,u_gate_search,3,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s4_hist,u_bm,u_gate_search,15,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s4_last,u_bm,u_gate_search,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s4_parent,u_bm,u_gate_search,5,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s4_total,u_bm,u_gate_search,136,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s4_valid,u_bm,u_gate_search,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/s5_last,u_bm,u_gate_search,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/stage_done,u_bm,u_gate_search,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/stage_y_i,u_bm,u_gate_search,16,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/stage_y_q,u_bm,u_gate_search,16,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bm/store_done,u_bm,u_gate_search,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_bridge/ack,u_bridge,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_bridge/active_q,u_bridge,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_bridge/armed_q,u_bridge,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_bridge/reg_addr,u_bridge,clk,10,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,16000
u_bridge/reg_req,u_bridge,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_bridge/reg_wdata,u_bridge,clk,32,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,51200
u_bridge/reg_write,u_bridge,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_bridge/response_q,u_bridge,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_bridge/rsp_error,u_bridge,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_bridge/rsp_rdata,u_bridge,clk,32,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,51200
u_bridge/u_req_sync/meta,u_bridge,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_bridge/u_req_sync/q,u_bridge,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_corr/best,u_corr,u_gate_trace,24,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/best_index,u_corr,u_gate_trace,3,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/candidate,u_corr,u_gate_trace,3,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/corr,u_corr,u_gate_trace,192,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/dec_margin,u_corr,u_gate_trace,24,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/dec_usf,u_corr,u_gate_trace,3,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/done,u_corr,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/last_block,u_corr,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/margin_load,u_corr,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/position,u_corr,u_gate_trace,5,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/running,u_corr,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/scanning,u_corr,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/second,u_corr,u_gate_trace,24,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/sum,u_corr,u_gate_trace,200,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/sum_last,u_corr,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/term_last,u_corr,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/term_soft,u_corr,u_gate_trace,16,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/term_valid,u_corr,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_corr/term_word,u_corr,u_gate_trace,8,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_ctrl/block_q,u_ctrl,clk,5,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,8000
u_ctrl/busy_count_q,u_ctrl,clk,16,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,25600
u_ctrl/busy_cy,u_ctrl,clk,16,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,25600
u_ctrl/corr_start,u_ctrl,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_ctrl/est_start,u_ctrl,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_ctrl/last_started_q,u_ctrl,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_ctrl/mac_run_q,u_ctrl,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_ctrl/next_stage_q,u_ctrl,clk,6,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,9600
u_ctrl/pf_ready_q,u_ctrl,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_ctrl/pf_start,u_ctrl,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_ctrl/pf_symbol,u_ctrl,clk,8,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,12800
u_ctrl/res_data,u_ctrl,clk,32,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,51200
u_ctrl/res_valid,u_ctrl,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_ctrl/search_cy,u_ctrl,clk,16,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,25600
u_ctrl/stage_run_q,u_ctrl,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_ctrl/state,u_ctrl,clk,3,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,4800
u_ctrl/tb_wr_row,u_ctrl,clk,6,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,9600
u_ctrl/trace_start,u_ctrl,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_ctrl/trace_tail_q,u_ctrl,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_hrst_sync/meta,u_hrst_sync,hclk,1,500,500,500,0,0,500,1.0000,1.0000,1.0000,500
u_hrst_sync/rst,u_hrst_sync,hclk,1,500,500,500,0,0,500,1.0000,1.0000,1.0000,500
u_list/entries,u_list,u_gate_search,1056,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/base_addr,u_mac,u_gate_mac,8,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/count_k,u_mac,u_gate_mac,3,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/count_n,u_mac,u_gate_mac,5,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/delay,u_mac,u_gate_mac,15,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/est_done,u_mac,u_gate_mac,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/est_mode,u_mac,u_gate_mac,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/est_taps,u_mac,u_gate_mac,512,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/first,u_mac,u_gate_mac,3,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/index_data,u_mac,u_gate_mac,5,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/index_read,u_mac,u_gate_mac,5,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/last,u_mac,u_gate_mac,4,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/next_addr,u_mac,u_gate_mac,8,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/pf_done,u_mac,u_gate_mac,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/pf_y_i,u_mac,u_gate_mac,16,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/pf_y_q,u_mac,u_gate_mac,16,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/rd_addr,u_mac,u_gate_mac,8,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/run,u_mac,u_gate_mac,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/total_im,u_mac,u_gate_mac,23,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/total_re,u_mac,u_gate_mac,23,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/total_valid,u_mac,u_gate_mac,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/u_lane0/acc_im,u_mac,u_gate_mac,62,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/u_lane0/acc_re,u_mac,u_gate_mac,62,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/u_lane0/digits_i,u_mac,u_gate_mac,18,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/u_lane0/digits_q,u_mac,u_gate_mac,18,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/u_lane0/operand_i,u_mac,u_gate_mac,16,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/u_lane0/operand_q,u_mac,u_gate_mac,16,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/u_lane0/sum_im,u_mac,u_gate_mac,32,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/u_lane0/sum_re,u_mac,u_gate_mac,32,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/u_lane1/acc_im,u_mac,u_gate_mac,62,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/u_lane1/acc_re,u_mac,u_gate_mac,62,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/u_lane1/digits_i,u_mac,u_gate_mac,18,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/u_lane1/digits_q,u_mac,u_gate_mac,18,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/u_lane1/operand_i,u_mac,u_gate_mac,16,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/u_lane1/operand_q,u_mac,u_gate_mac,16,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/u_lane1/sum_im,u_mac,u_gate_mac,32,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/u_lane1/sum_re,u_mac,u_gate_mac,32,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_mac/valid,u_mac,u_gate_mac,5,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/cfg_q,u_regs,u_gate_regs,30,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/chan_i,u_regs,u_gate_regs,60,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/chan_q,u_regs,u_gate_regs,60,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/cmd_index,u_regs,u_gate_regs,2,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/est_q,u_regs,u_gate_regs,512,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/hist,u_regs,u_gate_regs,20,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/irq_en_q,u_regs,u_gate_regs,4,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/irq_level,u_regs,u_gate_regs,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/irq_q,u_regs,u_gate_regs,4,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/pf_i,u_regs,u_gate_regs,192,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/pf_q,u_regs,u_gate_regs,192,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/span_q,u_regs,u_gate_regs,14,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/tb_row,u_regs,u_gate_regs,6,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/tsc0_q,u_regs,u_gate_regs,32,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/tsc1_q,u_regs,u_gate_regs,32,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/usf_bit,u_regs,u_gate_regs,96,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/usf_cnt,u_regs,u_gate_regs,6,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/usf_cw,u_regs,u_gate_regs,256,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_regs/usf_offset,u_regs,u_gate_regs,192,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_rst_sync/meta,u_rst_sync,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_rst_sync/rst,u_rst_sync,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_sample_if/buf_seq,u_sample_if,clk,16,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,25600
u_sample_if/buf_state,u_sample_if,clk,4,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,6400
u_sample_if/burst_seq,u_sample_if,clk,8,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,12800
u_sample_if/busy_buf,u_sample_if,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_sample_if/drop_count,u_sample_if,clk,8,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,12800
u_sample_if/drop_event,u_sample_if,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_sample_if/even_sample,u_sample_if,clk,32,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,51200
u_sample_if/fill_buf,u_sample_if,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_sample_if/last_word,u_sample_if,clk,8,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,12800
u_sample_if/middle,u_sample_if,clk,36,1600,1600,1600,1600,0,0,1.0000,0.0000,0.0000,0
u_sample_if/odd,u_sample_if,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_sample_if/oldest_full,u_sample_if,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_sample_if/open,u_sample_if,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_sample_if/smp_out,u_sample_if,clk,36,1600,1600,1600,1600,0,0,1.0000,0.0000,0.0000,0
u_sample_if/west,u_sample_if,clk,36,1600,1600,1600,1600,0,0,1.0000,0.0000,0.0000,0
u_sample_if/word_addr,u_sample_if,clk,8,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,12800
u_sample_if/wr_addr,u_sample_if,clk,8,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,12800
u_sample_if/wr_buf,u_sample_if,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_sample_if/wr_data,u_sample_if,clk,64,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,102400
u_sample_if/wr_en,u_sample_if,clk,1,1600,1600,1600,0,0,1600,1.0000,1.0000,1.0000,1600
u_traceback/a_end,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/a_pair,u_traceback,u_gate_trace,4,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/a_valid,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/b_end,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/b_pair,u_traceback,u_gate_trace,4,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/b_valid,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/c_end,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/c_pair,u_traceback,u_gate_trace,4,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/c_valid,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/closing,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/copy,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/d_best,u_traceback,u_gate_trace,18,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/d_end,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/d_pair,u_traceback,u_gate_trace,4,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/d_valid,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/done,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[0].a_select,u_traceback,u_gate_trace,20,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[0].a_write,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[0].a_zero,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[0].b_differ,u_traceback,u_gate_trace,23,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[0].b_sign,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[0].b_write,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[0].b_zero,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[0].c_choose,u_traceback,u_gate_trace,24,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[0].c_sign,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[0].c_write,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[0].c_zero,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[0].d_metric,u_traceback,u_gate_trace,18,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[0].d_sign,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[0].d_write,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[0].d_zero,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[1].a_select,u_traceback,u_gate_trace,20,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[1].a_write,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[1].a_zero,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[1].b_differ,u_traceback,u_gate_trace,23,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[1].b_sign,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[1].b_write,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[1].b_zero,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[1].c_choose,u_traceback,u_gate_trace,24,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[1].c_sign,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[1].c_write,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[1].c_zero,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[1].d_metric,u_traceback,u_gate_trace,18,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[1].d_sign,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[1].d_write,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/g_lane[1].d_zero,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/pair,u_traceback,u_gate_trace,4,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/scan_stage,u_traceback,u_gate_trace,6,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/scanning,u_traceback,u_gate_trace,1,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/soft_value,u_traceback,u_gate_trace,512,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/work_even,u_traceback,u_gate_trace,256,1600,0,0,0,0,0,0.0000,0.0000,-,0
u_traceback/work_odd,u_traceback,u_gate_trace,256,1600,0,0,0,0,0,0.0000,0.0000,-,0
