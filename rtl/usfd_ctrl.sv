// ---------------------------------------------------------------
// usfd_ctrl.sv : burst lifecycle, stage sequencing and clock enables
// ---------------------------------------------------------------
module usfd_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Burst buffers
  input  logic        full_valid,
  output logic        take,
  output logic        release_buf,

  // MAC lanes
  output logic        est_start,
  input  logic        est_done,
  output logic        pf_start,
  output logic [7:0]  pf_symbol,
  input  logic        pf_done,
  input  logic        mac_busy,

  // Tree search
  output logic        stage_start,
  output logic        first_stage,
  output logic        list_clear,
  input  logic        stage_done,
  output logic        tb_wr_en,
  output logic [5:0]  tb_wr_row,

  // Traceback and correlation
  output logic        trace_start,
  input  logic        trace_done,
  output logic        corr_start,
  input  logic        corr_done,
  input  logic [2:0]  dec_usf,
  input  logic [23:0] dec_margin,

  // Register bank
  input  logic        cmd_start,
  input  logic [1:0]  cmd_index,
  input  logic [7:0]  span_start,
  input  logic [5:0]  span_len,
  input  logic        reg_req,
  input  logic        drop_event,
  output logic [2:0]  state,
  output logic        est_event,
  output logic        burst_event,
  output logic        result_event,
  output logic [15:0] search_cy,
  output logic [15:0] busy_cy,

  // Result port
  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  // Root clock gate enables
  output logic        mac_enable,
  output logic        search_enable,
  output logic        trace_enable,
  output logic        regs_enable
);

  localparam logic [2:0] IDLE      = 3'd0;
  localparam logic [2:0] ESTIMATE  = 3'd1;
  localparam logic [2:0] WAIT_TAPS = 3'd2;
  localparam logic [2:0] SEARCH    = 3'd3;
  localparam logic [2:0] TRACE     = 3'd4;
  localparam logic [2:0] CORR      = 3'd5;
  localparam logic [2:0] DECIDE    = 3'd6;

  logic [2:0]  state_q;
  logic [2:0]  state_next;
  logic        in_search;
  logic        in_trace;
  logic        in_corr;
  logic        in_decide;
  logic        counted;
  logic        search_start;
  logic        search_end;
  logic        corr_end;
  logic        decide_write;

  logic        est_start_q;
  logic        pf_start_q;
  logic [7:0]  pf_symbol_q;
  logic        mac_run_q;
  logic        pf_ready_q;
  logic        stage_run_q;
  logic        last_started_q;
  logic [5:0]  next_stage_q;
  logic [5:0]  row_q;
  logic        last_stage;
  logic        trace_start_q;
  logic        corr_start_q;
  logic        trace_tail_q;

  logic [4:0]  block_q;
  logic [15:0] search_count_q;
  logic [15:0] busy_count_q;
  logic [15:0] busy_last_q;
  logic [15:0] busy_step;

  assign in_search = state_q == SEARCH;
  assign in_trace  = state_q == TRACE;
  assign in_corr   = state_q == CORR;
  assign in_decide = state_q == DECIDE;
  assign counted   = (state_q != IDLE) & (state_q != WAIT_TAPS);

  // ---------------------------------------------------------------
  // Lifecycle events
  // ---------------------------------------------------------------
  assign take         = (state_q == IDLE) & full_valid;
  assign search_start = (state_q == WAIT_TAPS) & cmd_start;
  assign search_end   = in_search & stage_run_q & stage_done & last_started_q;
  assign corr_end     = in_corr & corr_done;
  assign decide_write = in_decide & ~res_valid;

  assign release_buf  = (corr_end & (cmd_index != 2'd3)) | decide_write;
  assign est_event    = (state_q == ESTIMATE) & est_done;
  assign burst_event  = release_buf;
  assign result_event = decide_write;

  always_comb begin
    state_next = state_q;
    unique case (state_q)
      IDLE:      if (full_valid) state_next = ESTIMATE;
      ESTIMATE:  if (est_done) state_next = WAIT_TAPS;
      WAIT_TAPS: if (cmd_start) state_next = SEARCH;
      SEARCH:    if (search_end) state_next = TRACE;
      TRACE:     if (trace_done) state_next = CORR;
      CORR:      if (corr_done) state_next = (cmd_index == 2'd3) ? DECIDE : IDLE;
      DECIDE:    if (!res_valid) state_next = IDLE;
      default:   state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // ---------------------------------------------------------------
  // Stage sequencing
  // ---------------------------------------------------------------
  // Symbol n+1 is prefiltered while stage n runs. A stage starts once its
  // prefilter value is ready and, in the cycle of stage_done, the next stage
  // starts at once so that the refill stays at five cycles. A span length
  // of zero runs as one stage.
  assign last_stage  = ({1'b0, next_stage_q} + 7'd1) >= {1'b0, span_len};
  assign stage_start = in_search & pf_ready_q & ~last_started_q & (~stage_run_q | stage_done);
  assign first_stage = stage_start & (next_stage_q == 6'd0);
  assign list_clear  = stage_start;
  assign tb_wr_en    = in_search & stage_run_q & stage_done;
  assign tb_wr_row   = row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_ready_q     <= 1'b0;
      stage_run_q    <= 1'b0;
      last_started_q <= 1'b0;
      next_stage_q   <= '0;
      row_q          <= '0;
    end else if (search_start) begin
      pf_ready_q     <= 1'b0;
      stage_run_q    <= 1'b0;
      last_started_q <= 1'b0;
      next_stage_q   <= '0;
    end else begin
      if (stage_start) begin
        pf_ready_q <= 1'b0;
      end else if (pf_done && in_search) begin
        pf_ready_q <= 1'b1;
      end

      if (stage_start) begin
        stage_run_q    <= 1'b1;
        last_started_q <= last_stage;
        next_stage_q   <= next_stage_q + 6'd1;
        row_q          <= next_stage_q;
      end else if (stage_done) begin
        stage_run_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Unit start pulses
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      est_start_q   <= 1'b0;
      pf_start_q    <= 1'b0;
      pf_symbol_q   <= '0;
      trace_start_q <= 1'b0;
      corr_start_q  <= 1'b0;
    end else begin
      est_start_q   <= take;
      pf_start_q    <= search_start | (stage_start & ~last_stage);
      trace_start_q <= search_end;
      corr_start_q  <= in_trace & trace_done;

      if (search_start) begin
        pf_symbol_q <= span_start;
      end else if (stage_start) begin
        pf_symbol_q <= pf_symbol_q + 8'd1;
      end
    end
  end

  assign est_start   = est_start_q;
  assign pf_start    = pf_start_q;
  assign pf_symbol   = pf_symbol_q;
  assign trace_start = trace_start_q;
  assign corr_start  = corr_start_q;

  // ---------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      if (decide_write) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  // The result word loads once a radio block, so it runs on a gate.
  logic result_clk;

  usfd_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (decide_write | rst),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      res_data <= '0;
      block_q  <= '0;
    end else if (decide_write) begin
      res_data <= {block_q, dec_usf, dec_margin};
      block_q  <= block_q + 5'd1;
    end
  end

  // ---------------------------------------------------------------
  // Cycle counters
  // ---------------------------------------------------------------
  // BUSY_CY reads a copy taken when the buffer is freed, because the next
  // burst may already be estimating when the last one is read out.
  assign busy_step = (busy_count_q == 16'hFFFF) ? busy_count_q : busy_count_q + 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_count_q <= '0;
      busy_count_q   <= '0;
      busy_last_q    <= '0;
    end else begin
      if (search_start) begin
        search_count_q <= '0;
      end else if (in_search && search_count_q != 16'hFFFF) begin
        search_count_q <= search_count_q + 16'd1;
      end

      if (take) begin
        busy_count_q <= '0;
      end else if (counted) begin
        busy_count_q <= busy_step;
      end

      if (release_buf) begin
        busy_last_q <= busy_step;
      end
    end
  end

  assign search_cy = search_count_q;
  assign busy_cy   = busy_last_q;
  assign state     = state_q;

  // ---------------------------------------------------------------
  // Root clock gate enables
  // ---------------------------------------------------------------
  // Every enable holds during reset so that the synchronous resets behind
  // the gates see clock edges. A unit's gate stays open through the cycle of
  // its done pulse, so that the pulse register can fall again.
  always_ff @(posedge clk) begin
    if (rst) begin
      mac_run_q    <= 1'b0;
      trace_tail_q <= 1'b0;
    end else begin
      if (est_start_q || pf_start_q) begin
        mac_run_q <= 1'b1;
      end else if (est_done || pf_done) begin
        mac_run_q <= 1'b0;
      end

      trace_tail_q <= in_corr;
    end
  end

  assign mac_enable    = rst | est_start_q | pf_start_q | mac_run_q | mac_busy;
  assign search_enable = rst | stage_run_q | (in_search & pf_ready_q & ~last_started_q);
  // Soft values are formed from each stage's list while the search runs.
  assign trace_enable  = rst | in_search | in_trace | in_corr | trace_tail_q;
  assign regs_enable   = rst | reg_req | est_done | burst_event | result_event | drop_event;

endmodule
