// ---------------------------------------------------------------
// usfd_regs.sv : register bank, access rules and read multiplexer
// ---------------------------------------------------------------
module usfd_regs #(
  parameter  int M  = 32,
  localparam int IW = $clog2(M),
  localparam int EW = 39 + IW
) (
  input  logic                 clk,
  input  logic                 rst,

  // Bridge access
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [9:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_error,
  output logic [31:0]          reg_rdata,

  // Configuration
  output logic                 cfg_enable,
  output logic [1:0]           cfg_stream,
  output logic [1:0]           cfg_mod,
  output logic [3:0]           cfg_bm_shift,
  output logic [7:0]           cfg_words,
  output logic [4:0]           cfg_tsc_len,
  output logic [7:0]           cfg_tsc_word,
  output logic [63:0]          tsc,
  output logic [7:0]           span_start,
  output logic [5:0]           span_len,
  output logic [19:0]          hist,
  output logic [5:0]           usf_cnt,
  output logic [15:0][11:0]    pf_i,
  output logic [15:0][11:0]    pf_q,
  output logic [4:0][11:0]     chan_i,
  output logic [4:0][11:0]     chan_q,
  output logic [31:0][5:0]     usf_offset,
  output logic [31:0][2:0]     usf_bit,
  output logic [31:0][7:0]     usf_cw,
  output logic                 cmd_start,
  output logic [1:0]           cmd_index,

  // Detector state and events
  input  logic [2:0]           state,
  input  logic                 est_done,
  input  logic [15:0][31:0]    est_taps,
  input  logic                 est_event,
  input  logic                 burst_event,
  input  logic                 result_event,
  input  logic                 drop_event,
  output logic                 irq_level,

  // Status sources
  input  logic [1:0][1:0]      buf_state,
  input  logic                 res_full,
  input  logic [7:0]           busy_seq,
  input  logic [7:0]           drop_count,
  input  logic [15:0]          search_cy,
  input  logic [15:0]          busy_cy,

  // Results
  input  logic [31:0][15:0]    soft_values,
  input  logic [7:0][23:0]     corr,
  input  logic [M-1:0][EW-1:0] list_entries,

  // Traceback memory read
  output logic                 tb_rd_en,
  output logic [5:0]           tb_row,
  input  logic [319:0]         tb_rd_data
);

  localparam logic [2:0] IDLE      = 3'd0;
  localparam logic [2:0] WAIT_TAPS = 3'd2;
  localparam logic [2:0] SEARCH    = 3'd3;
  localparam logic [2:0] TRACE     = 3'd4;

  localparam logic [31:0] ID_VALUE = 32'h5553_4644;

  localparam int LIST_SHOWN = (M < 32) ? M : 32;

  // ---------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------
  logic [29:0]        cfg_q;
  logic [31:0]        tsc0_q;
  logic [31:0]        tsc1_q;
  logic [13:0]        span_q;
  logic [19:0]        hist_q;
  logic [5:0]         usf_cnt_q;
  logic [1:0]         index_q;
  logic [3:0]         irq_q;
  logic [3:0]         irq_en_q;
  logic [5:0]         tb_row_q;
  logic [15:0][31:0]  est_q;
  logic [15:0][11:0]  pf_i_q;
  logic [15:0][11:0]  pf_q_q;
  logic [4:0][11:0]   chan_i_q;
  logic [4:0][11:0]   chan_q_q;
  logic [31:0][5:0]   offset_q;
  logic [31:0][2:0]   bit_q;
  logic [31:0][7:0]   cw_q;

  // ---------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------
  logic sel_id;
  logic sel_cfg;
  logic sel_tsc0;
  logic sel_tsc1;
  logic sel_span;
  logic sel_hist;
  logic sel_usf_cnt;
  logic sel_cmd;
  logic sel_status;
  logic sel_irq;
  logic sel_irq_en;
  logic sel_tb_row;
  logic sel_search_cy;
  logic sel_busy_cy;
  logic sel_est;
  logic sel_pf;
  logic sel_chan;
  logic sel_usfmap;
  logic sel_soft;
  logic sel_corr;
  logic sel_list;
  logic sel_tbdata;
  logic mapped;
  logic read_only;

  assign sel_id        = reg_addr == 10'h000;
  assign sel_cfg       = reg_addr == 10'h001;
  assign sel_tsc0      = reg_addr == 10'h002;
  assign sel_tsc1      = reg_addr == 10'h003;
  assign sel_span      = reg_addr == 10'h004;
  assign sel_hist      = reg_addr == 10'h005;
  assign sel_usf_cnt   = reg_addr == 10'h006;
  assign sel_cmd       = reg_addr == 10'h007;
  assign sel_status    = reg_addr == 10'h008;
  assign sel_irq       = reg_addr == 10'h009;
  assign sel_irq_en    = reg_addr == 10'h00A;
  assign sel_tb_row    = reg_addr == 10'h00B;
  assign sel_search_cy = reg_addr == 10'h00C;
  assign sel_busy_cy   = reg_addr == 10'h00D;
  assign sel_est       = reg_addr[9:4] == 6'h01;
  assign sel_pf        = reg_addr[9:4] == 6'h02;
  assign sel_chan      = (reg_addr[9:4] == 6'h03) & (reg_addr[3:0] < 4'd5);
  assign sel_usfmap    = reg_addr[9:5] == 5'h02;
  assign sel_soft      = reg_addr[9:4] == 6'h06;
  assign sel_corr      = reg_addr[9:3] == 7'h0E;
  assign sel_list      = reg_addr[9:5] == 5'h04;
  assign sel_tbdata    = (reg_addr[9:4] == 6'h0A) & (reg_addr[3:0] < 4'd10);

  assign mapped = sel_id | sel_cfg | sel_tsc0 | sel_tsc1 | sel_span | sel_hist
                | sel_usf_cnt | sel_cmd | sel_status | sel_irq | sel_irq_en
                | sel_tb_row | sel_search_cy | sel_busy_cy | sel_est | sel_pf
                | sel_chan | sel_usfmap | sel_soft | sel_corr | sel_list
                | sel_tbdata;

  assign read_only = sel_id | sel_status | sel_search_cy | sel_busy_cy | sel_est
                   | sel_soft | sel_corr | sel_list | sel_tbdata;

  // ---------------------------------------------------------------
  // Access rules
  // ---------------------------------------------------------------
  logic idle;
  logic taps;
  logic searching;
  logic write_refused;
  logic read_refused;
  logic write_ok;

  assign idle      = state == IDLE;
  assign taps      = idle | (state == WAIT_TAPS);
  assign searching = (state == SEARCH) | (state == TRACE);

  assign write_refused = ~mapped
                       | read_only
                       | ((sel_cfg | sel_tsc0 | sel_tsc1) & ~idle)
                       | ((sel_span | sel_hist | sel_usf_cnt | sel_pf | sel_chan | sel_usfmap) & ~taps)
                       | (sel_cmd & reg_wdata[8] & (state != WAIT_TAPS))
                       | (sel_cfg & (reg_wdata[4:3] == 2'd3))
                       | (sel_span & ((reg_wdata[13:8] == 6'd0) | (reg_wdata[13:8] > 6'd48)))
                       | (sel_usf_cnt & (reg_wdata[5:0] > 6'd32));

  assign read_refused = ~mapped
                      | ((sel_list | sel_tbdata) & searching)
                      | (sel_soft & (state == TRACE));

  assign reg_error = reg_write ? write_refused : read_refused;
  assign write_ok  = reg_req & reg_write & ~write_refused;
  assign cmd_start = write_ok & sel_cmd & reg_wdata[8];

  // Only a granted read of TBDATA touches the traceback memory.
  assign tb_rd_en = reg_req & ~reg_write & sel_tbdata & ~searching;
  assign tb_row   = tb_row_q;

  // ---------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_q     <= '0;
      tsc0_q    <= '0;
      tsc1_q    <= '0;
      span_q    <= '0;
      hist_q    <= '0;
      usf_cnt_q <= '0;
      index_q   <= '0;
      irq_en_q  <= '0;
      tb_row_q  <= '0;
    end else if (write_ok) begin
      if (sel_cfg) begin
        cfg_q <= reg_wdata[29:0];
      end
      if (sel_tsc0) begin
        tsc0_q <= reg_wdata;
      end
      if (sel_tsc1) begin
        tsc1_q <= reg_wdata;
      end
      if (sel_span) begin
        span_q <= reg_wdata[13:0];
      end
      if (sel_hist) begin
        hist_q <= reg_wdata[19:0];
      end
      if (sel_usf_cnt) begin
        usf_cnt_q <= reg_wdata[5:0];
      end
      if (sel_cmd && reg_wdata[8]) begin
        index_q <= reg_wdata[1:0];
      end
      if (sel_irq_en) begin
        irq_en_q <= reg_wdata[3:0];
      end
      if (sel_tb_row) begin
        tb_row_q <= reg_wdata[5:0];
      end
    end
  end

  // ---------------------------------------------------------------
  // Interrupts
  // ---------------------------------------------------------------
  // An event in the cycle of a clearing write wins, so that it is never lost.
  // The level is registered from the next values to feed the synchronizer
  // from one flop in the same clock edge as the bits.
  logic [3:0] irq_clear;
  logic [3:0] irq_next;
  logic [3:0] irq_en_next;

  always_comb begin
    irq_clear   = (write_ok & sel_irq) ? reg_wdata[3:0] : 4'd0;
    irq_next    = (irq_q & ~irq_clear) | {drop_event, result_event, burst_event, est_event};
    irq_en_next = (write_ok & sel_irq_en) ? reg_wdata[3:0] : irq_en_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_q     <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_q     <= irq_next;
      irq_level <= |(irq_next & irq_en_next);
    end
  end

  // ---------------------------------------------------------------
  // Tap, channel and USF map tables
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      pf_i_q   <= '0;
      pf_q_q   <= '0;
      chan_i_q <= '0;
      chan_q_q <= '0;
      offset_q <= '0;
      bit_q    <= '0;
      cw_q     <= '0;
    end else if (write_ok) begin
      for (int k = 0; k < 16; k++) begin
        if (sel_pf && reg_addr[3:0] == k[3:0]) begin
          pf_i_q[k] <= reg_wdata[11:0];
          pf_q_q[k] <= reg_wdata[27:16];
        end
      end
      for (int k = 0; k < 5; k++) begin
        if (sel_chan && reg_addr[3:0] == k[3:0]) begin
          chan_i_q[k] <= reg_wdata[11:0];
          chan_q_q[k] <= reg_wdata[27:16];
        end
      end
      for (int k = 0; k < 32; k++) begin
        if (sel_usfmap && reg_addr[4:0] == k[4:0]) begin
          offset_q[k] <= reg_wdata[5:0];
          bit_q[k]    <= reg_wdata[8:6];
          cw_q[k]     <= reg_wdata[23:16];
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Estimate copy
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      est_q <= '0;
    end else if (est_done) begin
      est_q <= est_taps;
    end
  end

  // ---------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------
  // The bridge holds the address, so the word is selected in the cycle after
  // the access, when traceback memory data is also out.
  logic [31:0] status_word;
  logic [31:0] low_word;
  logic [31:0] table_word;

  assign status_word = {6'd0, index_q, drop_count, busy_seq, res_full, buf_state[1], buf_state[0], state};

  always_comb begin
    unique case (reg_addr[3:0])
      4'h0:    low_word = ID_VALUE;
      4'h1:    low_word = {2'd0, cfg_q};
      4'h2:    low_word = tsc0_q;
      4'h3:    low_word = tsc1_q;
      4'h4:    low_word = {18'd0, span_q};
      4'h5:    low_word = {12'd0, hist_q};
      4'h6:    low_word = {26'd0, usf_cnt_q};
      4'h8:    low_word = status_word;
      4'h9:    low_word = {28'd0, irq_q};
      4'hA:    low_word = {28'd0, irq_en_q};
      4'hB:    low_word = {26'd0, tb_row_q};
      4'hC:    low_word = {16'd0, search_cy};
      4'hD:    low_word = {16'd0, busy_cy};
      default: low_word = 32'd0;
    endcase
  end

  always_comb begin
    table_word = 32'd0;
    for (int k = 0; k < 16; k++) begin
      if (sel_est && reg_addr[3:0] == k[3:0]) begin
        table_word = est_q[k];
      end
      if (sel_pf && reg_addr[3:0] == k[3:0]) begin
        table_word = {4'd0, pf_q_q[k], 4'd0, pf_i_q[k]};
      end
      if (sel_soft && reg_addr[3:0] == k[3:0]) begin
        table_word = {soft_values[2*k+1], soft_values[2*k]};
      end
    end
    for (int k = 0; k < 5; k++) begin
      if (sel_chan && reg_addr[3:0] == k[3:0]) begin
        table_word = {4'd0, chan_q_q[k], 4'd0, chan_i_q[k]};
      end
    end
    for (int k = 0; k < 32; k++) begin
      if (sel_usfmap && reg_addr[4:0] == k[4:0]) begin
        table_word = {8'd0, cw_q[k], 7'd0, bit_q[k], offset_q[k]};
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (sel_corr && reg_addr[2:0] == k[2:0]) begin
        table_word = 32'(signed'(corr[k]));
      end
    end
    for (int k = 0; k < LIST_SHOWN; k++) begin
      if (sel_list && reg_addr[4:0] == k[4:0]) begin
        table_word = list_word(list_entries[k]);
      end
    end
    for (int k = 0; k < 10; k++) begin
      if (sel_tbdata && reg_addr[3:0] == k[3:0]) begin
        table_word = tb_rd_data[32*k +: 32];
      end
    end
  end

  assign reg_rdata = (reg_addr[9:4] == 6'h00) ? low_word : table_word;

  // LIST format: valid, parent, symbol and metric of one entry
  function automatic logic [31:0] list_word(input logic [EW-1:0] entry);
    logic [4:0] parent;
    parent = '0;
    for (int b = 0; b < IW && b < 5; b++) begin
      parent[b] = entry[20+b];
    end
    return {entry[EW-1], 3'd0, parent, entry[19:15], entry[EW-2:EW-19]};
  endfunction

  // ---------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------
  assign cfg_enable   = cfg_q[0];
  assign cfg_stream   = cfg_q[2:1];
  assign cfg_mod      = cfg_q[4:3];
  assign cfg_bm_shift = cfg_q[8:5];
  assign cfg_words    = cfg_q[16:9];
  assign cfg_tsc_len  = cfg_q[21:17];
  assign cfg_tsc_word = cfg_q[29:22];
  assign tsc          = {tsc1_q, tsc0_q};
  assign span_start   = span_q[7:0];
  assign span_len     = span_q[13:8];
  assign hist         = hist_q;
  assign usf_cnt      = usf_cnt_q;
  assign pf_i         = pf_i_q;
  assign pf_q         = pf_q_q;
  assign chan_i       = chan_i_q;
  assign chan_q       = chan_q_q;
  assign usf_offset   = offset_q;
  assign usf_bit      = bit_q;
  assign usf_cw       = cw_q;
  assign cmd_index    = index_q;

  // The history fields of the list and the top data bits have no register.
  logic unused_inputs;
  assign unused_inputs = ^{reg_wdata[31:30], list_entries};

endmodule
