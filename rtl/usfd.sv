// ---------------------------------------------------------------
// usfd.sv : USF detector macro top level
// ---------------------------------------------------------------
module usfd #(
  parameter int M = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [35:0] smp_in,
  output logic [35:0] smp_out,

  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int IW = $clog2(M);
  localparam int EW = 39 + IW;

  // ---------------------------------------------------------------
  // Resets and root clock gates
  // ---------------------------------------------------------------
  logic rst;
  logic hrst;
  logic mac_enable;
  logic search_enable;
  logic trace_enable;
  logic regs_enable;
  logic mac_clk;
  logic search_clk;
  logic trace_clk;
  logic regs_clk;

  usfd_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  // The fabric reset asserts as hresetn falls, so that the bus slave
  // raises no request and loads no bus data once its master is in reset.
  usfd_reset_sync #(.ASYNC_ASSERT(1'b1)) u_hrst_sync (
    .clk         (hclk),
    .rst_n_async (hresetn),
    .rst         (hrst)
  );

  usfd_clock_gate u_gate_mac (
    .clk         (clk),
    .enable      (mac_enable),
    .test_enable (scan_en),
    .gclk        (mac_clk)
  );

  usfd_clock_gate u_gate_search (
    .clk         (clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gclk        (search_clk)
  );

  usfd_clock_gate u_gate_trace (
    .clk         (clk),
    .enable      (trace_enable),
    .test_enable (scan_en),
    .gclk        (trace_clk)
  );

  usfd_clock_gate u_gate_regs (
    .clk         (clk),
    .enable      (regs_enable),
    .test_enable (scan_en),
    .gclk        (regs_clk)
  );

  // ---------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------
  // Configuration
  logic                 cfg_enable;
  logic [1:0]           cfg_stream;
  logic [1:0]           cfg_mod;
  logic [3:0]           cfg_bm_shift;
  logic [7:0]           cfg_words;
  logic [4:0]           cfg_tsc_len;
  logic [7:0]           cfg_tsc_word;
  logic [63:0]          tsc;
  logic [7:0]           span_start;
  logic [5:0]           span_len;
  logic [19:0]          hist;
  logic [5:0]           usf_cnt;
  logic [15:0][11:0]    pf_i;
  logic [15:0][11:0]    pf_q;
  logic [4:0][11:0]     chan_i;
  logic [4:0][11:0]     chan_q;
  logic [31:0][5:0]     usf_offset;
  logic [31:0][2:0]     usf_bit;
  logic [31:0][7:0]     usf_cw;
  logic                 cmd_start;
  logic [1:0]           cmd_index;

  // Sample interface and burst buffers
  logic                 wr_en;
  logic                 wr_buf;
  logic [7:0]           wr_addr;
  logic [63:0]          wr_data;
  logic                 take;
  logic                 release_buf;
  logic                 full_valid;
  logic                 busy_buf;
  logic [1:0][1:0]      buf_state;
  logic [7:0]           busy_seq;
  logic [7:0]           drop_count;
  logic                 drop_event;
  logic [1:0]           bb_enable;
  logic [1:0]           bb_write;
  logic [7:0]           bb_address [2];
  logic [63:0]          bb_read_data [2];

  // MAC lanes
  logic                 est_start;
  logic                 est_done;
  logic [15:0][31:0]    est_taps;
  logic                 pf_start;
  logic [7:0]           pf_symbol;
  logic                 pf_done;
  logic [15:0]          pf_y_i;
  logic [15:0]          pf_y_q;
  logic                 mac_busy;
  logic                 mac_rd_en;
  logic [7:0]           mac_rd_addr;
  logic [63:0]          mac_rd_data;

  // Search
  logic                 stage_start;
  logic                 first_stage;
  logic                 list_clear;
  logic                 stage_done;
  logic                 cand_valid;
  logic [3:0][EW-1:0]   cand;
  logic [M-1:0][EW-1:0] list_entries;
  logic [M-1:0]         parent_valid;
  logic [M-1:0][17:0]   parent_metric;
  logic [M-1:0][19:0]   parent_symbols;

  // Traceback, correlation and traceback memory
  logic                 trace_start;
  logic                 trace_done;
  logic [31:0][15:0]    soft_values;
  logic                 corr_start;
  logic                 corr_done;
  logic [7:0][23:0]     corr;
  logic [2:0]           dec_usf;
  logic [23:0]          dec_margin;
  logic                 tb_wr_en;
  logic [5:0]           tb_wr_row;
  logic                 regs_tb_rd_en;
  logic [5:0]           tb_row;
  logic                 tb_enable;
  logic [5:0]           tb_address;
  logic [255:0]         tb0_write_data;
  logic [255:0]         tb1_write_data;
  logic [255:0]         tb0_read_data;
  logic [255:0]         tb1_read_data;
  logic [319:0]         tb_rd_data;

  // Register access
  logic                 req;
  logic [9:0]           req_addr;
  logic                 req_write;
  logic [31:0]          req_wdata;
  logic                 ack;
  logic [31:0]          rsp_rdata;
  logic                 rsp_error;
  logic                 reg_req;
  logic                 reg_write;
  logic [9:0]           reg_addr;
  logic [31:0]          reg_wdata;
  logic                 reg_error;
  logic [31:0]          reg_rdata;
  logic                 irq_level;

  // Control
  logic [2:0]           state;
  logic                 est_event;
  logic                 burst_event;
  logic                 result_event;
  logic [15:0]          search_cy;
  logic [15:0]          busy_cy;

  // ---------------------------------------------------------------
  // Sample interface and burst buffers
  // ---------------------------------------------------------------
  usfd_sample_if u_sample_if (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .smp_in      (smp_in),
    .smp_out     (smp_out),
    .cfg_enable  (cfg_enable),
    .cfg_stream  (cfg_stream),
    .cfg_words   (cfg_words),
    .wr_en       (wr_en),
    .wr_buf      (wr_buf),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .take        (take),
    .release_buf (release_buf),
    .full_valid  (full_valid),
    .busy_buf    (busy_buf),
    .buf_state   (buf_state),
    .busy_seq    (busy_seq),
    .drop_count  (drop_count),
    .drop_event  (drop_event)
  );

  // The sample interface never writes the busy buffer, and the MAC lanes
  // read only the busy buffer, so a buffer sees one of the two at a time.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bb_write[b]   = wr_en & (wr_buf == b[0]);
      bb_enable[b]  = bb_write[b] | (mac_rd_en & (busy_buf == b[0]));
      bb_address[b] = bb_write[b] ? wr_addr : mac_rd_addr;
    end
  end

  usfd_sram_bb u_bb0 (
    .clk        (clk),
    .enable     (bb_enable[0]),
    .write      (bb_write[0]),
    .address    (bb_address[0]),
    .write_data (wr_data),
    .read_data  (bb_read_data[0])
  );

  usfd_sram_bb u_bb1 (
    .clk        (clk),
    .enable     (bb_enable[1]),
    .write      (bb_write[1]),
    .address    (bb_address[1]),
    .write_data (wr_data),
    .read_data  (bb_read_data[1])
  );

  assign mac_rd_data = busy_buf ? bb_read_data[1] : bb_read_data[0];

  // ---------------------------------------------------------------
  // MAC lanes
  // ---------------------------------------------------------------
  usfd_mac u_mac (
    .clk          (mac_clk),
    .rst          (rst),
    .est_start    (est_start),
    .cfg_tsc_word (cfg_tsc_word),
    .cfg_tsc_len  (cfg_tsc_len),
    .tsc          (tsc),
    .pf_start     (pf_start),
    .pf_symbol    (pf_symbol),
    .pf_i         (pf_i),
    .pf_q         (pf_q),
    .rd_en        (mac_rd_en),
    .rd_addr      (mac_rd_addr),
    .rd_data      (mac_rd_data),
    .est_done     (est_done),
    .est_taps     (est_taps),
    .pf_done      (pf_done),
    .pf_y_i       (pf_y_i),
    .pf_y_q       (pf_y_q),
    .busy         (mac_busy)
  );

  // ---------------------------------------------------------------
  // Tree search
  // ---------------------------------------------------------------
  usfd_bm #(.M(M)) u_bm (
    .clk            (search_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .free_clk       (clk),
    .root_enable    (search_enable),
    .cfg_mod        (cfg_mod),
    .cfg_bm_shift   (cfg_bm_shift),
    .chan_i         (chan_i),
    .chan_q         (chan_q),
    .hist           (hist),
    .y_i            (pf_y_i),
    .y_q            (pf_y_q),
    .stage_start    (stage_start),
    .first_stage    (first_stage),
    .list_entries   (list_entries),
    .cand_valid     (cand_valid),
    .cand           (cand),
    .stage_done     (stage_done),
    .parent_valid   (parent_valid),
    .parent_metric  (parent_metric),
    .parent_symbols (parent_symbols)
  );

  usfd_list #(.M(M)) u_list (
    .clk        (search_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .free_clk   (clk),
    .root_enable(search_enable),
    .clear      (list_clear),
    .cand_valid (cand_valid),
    .cand       (cand),
    .entries    (list_entries)
  );

  // ---------------------------------------------------------------
  // Traceback memory
  // ---------------------------------------------------------------
  // Row n holds {parent, symbol} of every final entry of stage n, entries
  // 0 to 15 in u_tb0 and the rest in u_tb1. Rows are written in SEARCH and
  // read by the register bank outside SEARCH and TRACE.
  always_comb begin
    tb0_write_data = '0;
    tb1_write_data = '0;
    for (int i = 0; i < M; i++) begin
      if (i < 16) begin
        tb0_write_data[10*i +: 10] = row_field(list_entries[i]);
      end else begin
        tb1_write_data[10*(i-16) +: 10] = row_field(list_entries[i]);
      end
    end
  end

  function automatic logic [9:0] row_field(input logic [EW-1:0] entry);
    logic [4:0] parent;
    parent = '0;
    for (int b = 0; b < IW && b < 5; b++) begin
      parent[b] = entry[20+b];
    end
    return {parent, entry[19:15]};
  endfunction

  // A row holds 32 fields of {parent[4:0], symbol[4:0]}, so larger lists do
  // not fit. Elaboration stops on the missing module below when M > 32.
  if (M > 32) begin : g_m_limit
    usfd_row_m_above_32 u_m_limit ();
  end

  assign tb_enable  = tb_wr_en | regs_tb_rd_en;
  assign tb_address = tb_wr_en ? tb_wr_row : tb_row;

  usfd_sram_tb u_tb0 (
    .clk        (clk),
    .enable     (tb_enable),
    .write      (tb_wr_en),
    .address    (tb_address),
    .write_data (tb0_write_data),
    .read_data  (tb0_read_data)
  );

  usfd_sram_tb u_tb1 (
    .clk        (clk),
    .enable     (tb_enable),
    .write      (tb_wr_en),
    .address    (tb_address),
    .write_data (tb1_write_data),
    .read_data  (tb1_read_data)
  );

  assign tb_rd_data = {tb1_read_data[159:0], tb0_read_data[159:0]};

  logic unused_tb_bits;
  assign unused_tb_bits = ^{tb1_read_data[255:160], tb0_read_data[255:160]};

  // ---------------------------------------------------------------
  // Traceback and correlation
  // ---------------------------------------------------------------
  usfd_traceback #(.M(M)) u_traceback (
    .clk            (trace_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .free_clk       (clk),
    .root_enable    (trace_enable),
    .start          (trace_start),
    .span_len       (span_len),
    .list_done      (tb_wr_en),
    .list_stage     (tb_wr_row),
    .parent_valid   (parent_valid),
    .parent_metric  (parent_metric),
    .parent_symbols (parent_symbols),
    .usf_offset     (usf_offset),
    .usf_bit        (usf_bit),
    .usf_cnt        (usf_cnt),
    .soft_value     (soft_values),
    .done           (trace_done)
  );

  usfd_corr u_corr (
    .clk         (trace_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .free_clk    (clk),
    .root_enable (trace_enable),
    .start       (corr_start),
    .burst_index (cmd_index),
    .soft_value  (soft_values),
    .usf_cw      (usf_cw),
    .usf_cnt     (usf_cnt),
    .corr        (corr),
    .done        (corr_done),
    .dec_usf     (dec_usf),
    .dec_margin  (dec_margin)
  );

  // ---------------------------------------------------------------
  // Register bank and control
  // ---------------------------------------------------------------
  usfd_regs #(.M(M)) u_regs (
    .clk          (regs_clk),
    .rst          (rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata),
    .cfg_enable   (cfg_enable),
    .cfg_stream   (cfg_stream),
    .cfg_mod      (cfg_mod),
    .cfg_bm_shift (cfg_bm_shift),
    .cfg_words    (cfg_words),
    .cfg_tsc_len  (cfg_tsc_len),
    .cfg_tsc_word (cfg_tsc_word),
    .tsc          (tsc),
    .span_start   (span_start),
    .span_len     (span_len),
    .hist         (hist),
    .usf_cnt      (usf_cnt),
    .pf_i         (pf_i),
    .pf_q         (pf_q),
    .chan_i       (chan_i),
    .chan_q       (chan_q),
    .usf_offset   (usf_offset),
    .usf_bit      (usf_bit),
    .usf_cw       (usf_cw),
    .cmd_start    (cmd_start),
    .cmd_index    (cmd_index),
    .state        (state),
    .est_done     (est_done),
    .est_taps     (est_taps),
    .est_event    (est_event),
    .burst_event  (burst_event),
    .result_event (result_event),
    .drop_event   (drop_event),
    .irq_level    (irq_level),
    .buf_state    (buf_state),
    .res_full     (res_valid),
    .busy_seq     (busy_seq),
    .drop_count   (drop_count),
    .search_cy    (search_cy),
    .busy_cy      (busy_cy),
    .soft_values  (soft_values),
    .corr         (corr),
    .list_entries (list_entries),
    .tb_rd_en     (regs_tb_rd_en),
    .tb_row       (tb_row),
    .tb_rd_data   (tb_rd_data)
  );

  usfd_ctrl u_ctrl (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .full_valid    (full_valid),
    .take          (take),
    .release_buf   (release_buf),
    .est_start     (est_start),
    .est_done      (est_done),
    .pf_start      (pf_start),
    .pf_symbol     (pf_symbol),
    .pf_done       (pf_done),
    .mac_busy      (mac_busy),
    .stage_start   (stage_start),
    .first_stage   (first_stage),
    .list_clear    (list_clear),
    .stage_done    (stage_done),
    .tb_wr_en      (tb_wr_en),
    .tb_wr_row     (tb_wr_row),
    .trace_start   (trace_start),
    .trace_done    (trace_done),
    .corr_start    (corr_start),
    .corr_done     (corr_done),
    .dec_usf       (dec_usf),
    .dec_margin    (dec_margin),
    .cmd_start     (cmd_start),
    .cmd_index     (cmd_index),
    .span_start    (span_start),
    .span_len      (span_len),
    .reg_req       (reg_req),
    .drop_event    (drop_event),
    .state         (state),
    .est_event     (est_event),
    .burst_event   (burst_event),
    .result_event  (result_event),
    .search_cy     (search_cy),
    .busy_cy       (busy_cy),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .mac_enable    (mac_enable),
    .search_enable (search_enable),
    .trace_enable  (trace_enable),
    .regs_enable   (regs_enable)
  );

  // ---------------------------------------------------------------
  // Register bridge and AHB-Lite slave
  // ---------------------------------------------------------------
  usfd_bridge u_bridge (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .req       (req),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .ack       (ack),
    .rsp_rdata (rsp_rdata),
    .rsp_error (rsp_error),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_error (reg_error),
    .reg_rdata (reg_rdata)
  );

  usfd_ahb u_ahb (
    .hclk        (hclk),
    .hrst        (hrst),
    .scan_en     (scan_en),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .compute_rst (rst),
    .irq_level   (irq_level),
    .irq         (irq),
    .req         (req),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .rsp_rdata   (rsp_rdata),
    .rsp_error   (rsp_error)
  );

  // ---------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------
  // Chains are stitched at scan insertion.
  assign scan_out = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

endmodule
