register,endpoints,worst
port:hrdata[*],32,1685.33
port:hreadyout,1,1643.94
port:hresp,1,1638.93
port:irq,1,1689.98
port:res_data[*],32,341.71
port:res_valid,1,333.13
port:scan_out[*],8,423.50
port:smp_out[*],36,238.06
sram:u_bb0/u_ram/addr_in[*],8,651.08
sram:u_bb0/u_ram/ce_in,1,558.78
sram:u_bb0/u_ram/wd_in[*],64,764.32
sram:u_bb0/u_ram/we_in,1,622.68
sram:u_bb1/u_ram/addr_in[*],8,612.36
sram:u_bb1/u_ram/ce_in,1,645.13
sram:u_bb1/u_ram/wd_in[*],64,766.58
sram:u_bb1/u_ram/we_in,1,726.86
sram:u_tb0/u_ram/addr_in[*],6,502.76
sram:u_tb0/u_ram/ce_in,1,379.76
sram:u_tb0/u_ram/wd_in[*],160,751.47
sram:u_tb0/u_ram/we_in,1,601.95
sram:u_tb1/u_ram/addr_in[*],6,514.18
sram:u_tb1/u_ram/ce_in,1,398.05
sram:u_tb1/u_ram/wd_in[*],80,827.42
sram:u_tb1/u_ram/we_in,1,607.62
u_ahb/error_first_q,3,91.66
u_ahb/error_second_q,3,37.94
u_ahb/hrdata[*],96,22.53
u_ahb/req,3,91.71
u_ahb/req_addr[*],30,100.50
u_ahb/req_wdata[*],96,40.38
u_ahb/req_write,3,153.45
u_ahb/u_ack_sync/meta,3,111.25
u_ahb/u_ack_sync/q,3,54.45
u_ahb/u_compute_rst_sync/meta,3,111.29
u_ahb/u_compute_rst_sync/q,3,56.65
u_ahb/u_gate_held/u_icg,2,85.24
u_ahb/u_irq_sync/meta,3,38.16
u_ahb/u_irq_sync/q,3,38.00
u_ahb/wait_q,3,37.90
u_bm/cand[*],309,20.25
u_bm/cand_valid,3,101.79
u_bm/fetch_group_code[*],72,45.91
u_bm/fetch_hist[*],30,131.18
u_bm/fetch_metric[*],54,22.42
u_bm/fetch_parent_code[*],72,20.04
u_bm/fetch_sym[*],15,135.10
u_bm/fetch_valid,3,52.39
u_bm/group_count[*],9,189.41
u_bm/last_parent[*],3,52.03
u_bm/offset[*],54,54.66
u_bm/parent_count[*],15,191.65
u_bm/parent_metric[*],1296,57.18
u_bm/parent_symbols[*],1440,62.62
u_bm/parent_valid[*],72,57.82
u_bm/running,3,159.71
u_bm/s1_group[*],9,109.82
u_bm/s1_hist[*],45,71.09
u_bm/s1_last,3,211.72
u_bm/s1_metric[*],54,53.92
u_bm/s1_parent[*],15,68.41
u_bm/s1_product_i[*],384,20.35
u_bm/s1_product_q[*],384,20.14
u_bm/s1_valid,3,41.71
u_bm/s2_common_i[*],54,24.59
u_bm/s2_common_q[*],54,24.42
u_bm/s2_group[*],9,88.10
u_bm/s2_hist[*],45,68.27
u_bm/s2_last,3,328.56
u_bm/s2_metric[*],54,79.69
u_bm/s2_parent[*],15,69.75
u_bm/s2_point_i[*],192,44.76
u_bm/s2_point_q[*],192,49.98
u_bm/s2_valid,3,212.07
u_bm/s3_group[*],9,75.98
u_bm/s3_hist[*],45,53.84
u_bm/s3_last,3,331.83
u_bm/s3_metric[*],99,93.94
u_bm/s3_operand_i[*],192,26.74
u_bm/s3_operand_q[*],192,36.31
u_bm/s3_parent[*],15,52.94
u_bm/s3_valid,3,93.88
u_bm/s4_group[*],9,64.95
u_bm/s4_hist[*],45,52.39
u_bm/s4_last,3,332.52
u_bm/s4_parent[*],15,53.06
u_bm/s4_total[*],408,20.06
u_bm/s4_valid,3,116.64
u_bm/s5_last,3,332.56
u_bm/stage_done,3,202.82
u_bm/stage_y_i[*],48,209.21
u_bm/stage_y_q[*],48,118.30
u_bm/store_done,3,203.07
u_bm/u_gate_store/u_icg,2,48.70
u_bridge/ack,3,256.09
u_bridge/active_q,3,256.08
u_bridge/armed_q,3,256.68
u_bridge/reg_addr[*],30,139.62
u_bridge/reg_req,3,189.82
u_bridge/reg_wdata[*],96,110.18
u_bridge/reg_write,3,237.24
u_bridge/response_q,3,306.21
u_bridge/rsp_error,3,292.73
u_bridge/rsp_rdata[*],96,13.56
u_bridge/u_gate_held/u_icg,2,60.20
u_bridge/u_req_sync/meta,3,275.03
u_bridge/u_req_sync/q,3,272.97
u_corr/best[*],72,78.51
u_corr/best_index[*],9,91.43
u_corr/candidate[*],9,185.34
u_corr/corr[*],576,144.42
u_corr/dec_margin[*],72,30.04
u_corr/dec_usf[*],9,178.95
u_corr/done,3,164.58
u_corr/last_block,3,140.39
u_corr/margin_load,3,148.17
u_corr/position[*],15,19.17
u_corr/running,3,181.18
u_corr/scanning,3,139.92
u_corr/second[*],72,22.11
u_corr/sum[*],600,21.16
u_corr/sum_last,3,193.56
u_corr/term_last,3,160.44
u_corr/term_soft[*],48,44.27
u_corr/term_valid,3,165.75
u_corr/term_word[*],24,152.19
u_corr/u_gate_corr/u_icg,2,72.08
u_corr/u_gate_decision/u_icg,2,67.95
u_corr/u_gate_sum/u_icg,2,72.08
u_ctrl/block_q[*],15,162.66
u_ctrl/busy_count_q[*],48,130.00
u_ctrl/busy_cy[*],48,131.29
u_ctrl/corr_start,3,199.42
u_ctrl/est_start,3,407.78
u_ctrl/last_started_q,3,114.97
u_ctrl/mac_run_q,3,286.46
u_ctrl/next_stage_q[*],18,105.59
u_ctrl/pf_ready_q,3,117.95
u_ctrl/pf_start,3,192.26
u_ctrl/pf_symbol[*],24,120.63
u_ctrl/res_data[*],96,152.11
u_ctrl/res_valid,3,187.31
u_ctrl/search_cy[*],48,101.93
u_ctrl/stage_run_q,3,113.34
u_ctrl/state[*],9,104.46
u_ctrl/tb_wr_row[*],18,113.38
u_ctrl/trace_start,3,231.66
u_ctrl/trace_tail_q,3,223.99
u_ctrl/u_gate_result/u_icg,2,81.96
u_gate_mac/u_icg,2,93.62
u_gate_regs/u_icg,2,64.84
u_gate_search/u_icg,2,61.28
u_gate_trace/u_icg,2,168.23
u_hrst_sync/meta,3,179.54
u_hrst_sync/rst,3,179.38
u_list/entries[*],3168,9.80
u_list/u_gate_list/u_icg,2,39.67
u_mac/base_addr[*],24,228.34
u_mac/count_k[*],9,193.93
u_mac/count_n[*],15,244.05
u_mac/delay[*],45,78.82
u_mac/est_done,3,143.09
u_mac/est_mode,3,259.48
u_mac/est_taps[*],1536,64.58
u_mac/first[*],9,78.34
u_mac/index_data[*],15,258.46
u_mac/index_read[*],15,256.63
u_mac/last[*],12,85.29
u_mac/next_addr[*],24,225.26
u_mac/pf_done,3,246.13
u_mac/pf_y_i[*],48,190.03
u_mac/pf_y_q[*],48,139.49
u_mac/rd_addr[*],24,87.19
u_mac/run,3,194.75
u_mac/total_im[*],69,44.93
u_mac/total_re[*],69,28.29
u_mac/total_valid,3,294.07
u_mac/u_lane0/acc_im[*],186,20.89
u_mac/u_lane0/acc_re[*],186,21.03
u_mac/u_lane0/digits_i[*],54,121.94
u_mac/u_lane0/digits_q[*],54,121.78
u_mac/u_lane0/operand_i[*],48,116.41
u_mac/u_lane0/operand_q[*],48,117.05
u_mac/u_lane0/sum_im[*],96,39.57
u_mac/u_lane0/sum_re[*],96,42.10
u_mac/u_lane1/acc_im[*],186,20.20
u_mac/u_lane1/acc_re[*],186,22.47
u_mac/u_lane1/digits_i[*],54,103.70
u_mac/u_lane1/digits_q[*],54,103.76
u_mac/u_lane1/operand_i[*],48,130.93
u_mac/u_lane1/operand_q[*],48,132.81
u_mac/u_lane1/sum_im[*],96,42.67
u_mac/u_lane1/sum_re[*],96,37.37
u_mac/valid[*],15,76.36
u_regs/cfg_q[*],90,77.20
u_regs/chan_i[*],180,59.38
u_regs/chan_q[*],180,59.22
u_regs/cmd_index[*],6,53.23
u_regs/est_q[*],1536,53.13
u_regs/hist[*],60,97.76
u_regs/irq_en_q[*],12,218.14
u_regs/irq_level,3,65.04
u_regs/irq_q[*],12,191.79
u_regs/pf_i[*],576,15.10
u_regs/pf_q[*],576,16.13
u_regs/span_q[*],42,151.97
u_regs/tb_row[*],18,203.52
u_regs/tsc0_q[*],96,80.36
u_regs/tsc1_q[*],96,96.03
u_regs/usf_bit[*],288,30.17
u_regs/usf_cnt[*],18,216.10
u_regs/usf_cw[*],768,18.79
u_regs/usf_offset[*],576,22.88
u_rst_sync/meta,3,391.78
u_rst_sync/rst,3,406.70
u_sample_if/buf_seq[*],48,123.77
u_sample_if/buf_state[*],12,127.24
u_sample_if/burst_seq[*],24,246.43
u_sample_if/busy_buf,3,125.65
u_sample_if/drop_count[*],24,286.83
u_sample_if/drop_event,3,232.37
u_sample_if/even_sample[*],96,36.50
u_sample_if/fill_buf,3,256.90
u_sample_if/last_word[*],24,217.41
u_sample_if/middle[*],108,127.64
u_sample_if/odd,3,252.31
u_sample_if/oldest_full,3,128.51
u_sample_if/open,3,255.69
u_sample_if/smp_out[*],108,117.76
u_sample_if/u_gate_pack/u_icg,2,109.31
u_sample_if/west[*],108,71.36
u_sample_if/word_addr[*],24,231.03
u_sample_if/wr_addr[*],24,83.57
u_sample_if/wr_buf,3,218.51
u_sample_if/wr_data[*],192,35.94
u_sample_if/wr_en,3,127.50
u_traceback/a_end,3,204.32
u_traceback/a_pair[*],12,203.44
u_traceback/a_valid,3,153.01
u_traceback/b_end,3,204.57
u_traceback/b_pair[*],12,206.30
u_traceback/b_valid,3,206.84
u_traceback/c_end,3,204.38
u_traceback/c_pair[*],12,178.79
u_traceback/c_valid,3,208.98
u_traceback/closing,3,174.95
u_traceback/copy,3,185.73
u_traceback/d_best[*],54,156.04
u_traceback/d_end,3,181.66
u_traceback/d_pair[*],12,145.08
u_traceback/d_valid,3,187.28
u_traceback/done,3,212.87
u_traceback/g_lane[*].a_select[*],120,92.30
u_traceback/g_lane[*].a_write,6,29.19
u_traceback/g_lane[*].a_zero,6,190.61
u_traceback/g_lane[*].b_differ[*],138,87.61
u_traceback/g_lane[*].b_sign,6,170.44
u_traceback/g_lane[*].b_write,6,299.86
u_traceback/g_lane[*].b_zero,6,298.37
u_traceback/g_lane[*].c_choose[*],144,109.00
u_traceback/g_lane[*].c_sign,6,206.24
u_traceback/g_lane[*].c_write,6,178.48
u_traceback/g_lane[*].c_zero,6,299.45
u_traceback/g_lane[*].d_metric[*],108,136.49
u_traceback/g_lane[*].d_sign,6,299.65
u_traceback/g_lane[*].d_write,6,188.54
u_traceback/g_lane[*].d_zero,6,298.37
u_traceback/pair[*],12,203.46
u_traceback/scan_stage[*],18,142.31
u_traceback/scanning,3,204.13
u_traceback/soft_value[*],1536,47.51
u_traceback/u_gate_soft/u_icg,2,47.11
u_traceback/u_gate_work/u_icg,2,160.37
u_traceback/work_even[*],768,24.40
u_traceback/work_odd[*],768,20.43
