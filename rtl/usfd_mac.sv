// ---------------------------------------------------------------
// usfd_mac.sv : channel estimate and prefilter on two MAC lanes
// ---------------------------------------------------------------
module usfd_mac (
  input  logic              clk,
  input  logic              rst,

  input  logic              est_start,
  input  logic [7:0]        cfg_tsc_word,
  input  logic [4:0]        cfg_tsc_len,
  input  logic [63:0]       tsc,

  input  logic              pf_start,
  input  logic [7:0]        pf_symbol,
  input  logic [15:0][11:0] pf_i,
  input  logic [15:0][11:0] pf_q,

  output logic              rd_en,
  output logic [7:0]        rd_addr,
  input  logic [63:0]       rd_data,

  output logic              est_done,
  output logic [15:0][31:0] est_taps,
  output logic              pf_done,
  output logic [15:0]       pf_y_i,
  output logic [15:0]       pf_y_q,
  output logic              busy
);

  localparam logic [31:0] EST_BIAS = 32'd32;
  localparam logic [31:0] PF_BIAS  = 32'd512;

  function automatic logic [15:0] sat16(input logic [25:0] value);
    if (&value[25:15] | ~|value[25:15]) begin
      return value[15:0];
    end else begin
      return value[25] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  // Lane sum scaled by 2^-10, carry from the low bits by comparison
  function automatic logic [22:0] scaled_sum(input logic [31:0] lane0, input logic [31:0] lane1);
    logic carry;
    carry = lane0[9:0] > ~lane1[9:0];
    return {lane0[31], lane0[31:10]} + {lane1[31], lane1[31:10]} + {22'd0, carry};
  endfunction

  // ---------------------------------------------------------------
  // Read sequencer
  // ---------------------------------------------------------------
  logic       run;
  logic       est_mode;
  logic [4:0] count_n;
  logic [2:0] count_k;
  logic [7:0] base_addr;
  logic [7:0] next_addr;

  logic       issue;
  logic       issue_est;
  logic [4:0] cur_n;
  logic [2:0] cur_k;
  logic [7:0] cur_base;
  logic [7:0] cur_addr;
  logic       cur_last_n;
  logic       cur_last_k;

  // A start issues its first read in the same cycle.
  always_comb begin
    issue = est_start | pf_start | run;
    issue_est = est_start | (est_mode & ~pf_start);
    if (est_start) begin
      cur_n = '0;
      cur_k = '0;
      cur_base = cfg_tsc_word;
      cur_addr = cfg_tsc_word;
    end else if (pf_start) begin
      cur_n = '0;
      cur_k = '0;
      cur_base = pf_symbol;
      cur_addr = pf_symbol;
    end else begin
      cur_n = count_n;
      cur_k = count_k;
      cur_base = base_addr;
      cur_addr = next_addr;
    end
    cur_last_n = issue_est ? (cur_n == cfg_tsc_len) : (cur_n[2:0] == 3'd7);
    cur_last_k = issue_est ? (cur_k == 3'd7) : 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      est_mode <= 1'b0;
    end else begin
      run <= issue & ~(cur_last_n & cur_last_k);
      if (est_start | pf_start) begin
        est_mode <= est_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      if (cur_last_n) begin
        count_n <= '0;
        count_k <= cur_k + 3'd1;
        base_addr <= cur_base + 8'd1;
        next_addr <= cur_base + 8'd1;
      end else begin
        count_n <= cur_n + 5'd1;
        count_k <= cur_k;
        base_addr <= cur_base;
        next_addr <= cur_addr + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Control pipeline: read, operands, accumulate, resolve
  // ---------------------------------------------------------------
  logic [5:1] valid;
  logic [3:1] first;
  logic [4:1] last;
  logic [4:0] index_read;
  logic [4:0] index_data;
  logic [5:1][2:0] delay;
  logic       resolve;

  assign resolve = valid[4] & last[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {resolve, valid[3:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= cur_addr;
    first <= {first[2:1], cur_n == 5'd0};
    last <= {last[3:1], cur_last_n};
    delay <= {delay[4:1], cur_k};
    index_read <= cur_n;
    index_data <= index_read;
  end

  assign rd_en = valid[1];

  // ---------------------------------------------------------------
  // Coefficients, selected while the read data is on the bus
  // ---------------------------------------------------------------
  logic [1:0]  tsc_symbol;
  logic [11:0] coef_i0;
  logic [11:0] coef_q0;
  logic [11:0] coef_i1;
  logic [11:0] coef_q1;
  logic [31:0] bias0;
  logic [31:0] bias1;

  // Training coefficient is (t_I, -t_Q), each +1 or -1.
  always_comb begin
    tsc_symbol = tsc[2*index_data +: 2];
    if (est_mode) begin
      coef_i0 = tsc_symbol[0] ? 12'hfff : 12'h001;
      coef_q0 = tsc_symbol[1] ? 12'h001 : 12'hfff;
      coef_i1 = coef_i0;
      coef_q1 = coef_q0;
      bias0 = EST_BIAS;
      bias1 = EST_BIAS;
    end else begin
      coef_i0 = pf_i[{index_data[2:0], 1'b0}];
      coef_q0 = pf_q[{index_data[2:0], 1'b0}];
      coef_i1 = pf_i[{index_data[2:0], 1'b1}];
      coef_q1 = pf_q[{index_data[2:0], 1'b1}];
      bias0 = PF_BIAS;
      bias1 = '0;
    end
  end

  // ---------------------------------------------------------------
  // Lanes: 0 even phase, 1 odd phase
  // ---------------------------------------------------------------
  logic [31:0] acc0_re;
  logic [31:0] acc0_im;
  logic [31:0] acc1_re;
  logic [31:0] acc1_im;

  usfd_cmac u_lane0 (
    .clk          (clk),
    .operand_load (valid[2]),
    .sample_i     (rd_data[15:0]),
    .sample_q     (rd_data[31:16]),
    .coef_i       (coef_i0),
    .coef_q       (coef_q0),
    .accumulate   (valid[3]),
    .restart      (first[3]),
    .bias         (bias0),
    .resolve      (resolve),
    .sum_re       (acc0_re),
    .sum_im       (acc0_im)
  );

  usfd_cmac u_lane1 (
    .clk          (clk),
    .operand_load (valid[2]),
    .sample_i     (rd_data[47:32]),
    .sample_q     (rd_data[63:48]),
    .coef_i       (coef_i1),
    .coef_q       (coef_q1),
    .accumulate   (valid[3]),
    .restart      (first[3]),
    .bias         (bias1),
    .resolve      (resolve),
    .sum_re       (acc1_re),
    .sum_im       (acc1_im)
  );

  // ---------------------------------------------------------------
  // Estimate taps, two a delay
  // ---------------------------------------------------------------
  logic final_sum;

  assign final_sum = valid[5];

  always_ff @(posedge clk) begin
    if (final_sum & est_mode) begin
      est_taps[{delay[5], 1'b0}] <= {sat16(acc0_im[31:6]), sat16(acc0_re[31:6])};
      est_taps[{delay[5], 1'b1}] <= {sat16(acc1_im[31:6]), sat16(acc1_re[31:6])};
    end
  end

  // ---------------------------------------------------------------
  // Prefilter output, both lanes summed
  // ---------------------------------------------------------------
  logic [22:0] total_re;
  logic [22:0] total_im;
  logic        total_valid;

  // Lane sum and saturation take one cycle each to stay short of the period.
  always_ff @(posedge clk) begin
    if (final_sum & ~est_mode) begin
      total_re <= scaled_sum(acc0_re, acc1_re);
      total_im <= scaled_sum(acc0_im, acc1_im);
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      pf_y_i <= sat16({{3{total_re[22]}}, total_re});
      pf_y_q <= sat16({{3{total_im[22]}}, total_im});
    end
  end

  // ---------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      est_done <= 1'b0;
      total_valid <= 1'b0;
      pf_done <= 1'b0;
    end else begin
      est_done <= final_sum & est_mode & (delay[5] == 3'd7);
      total_valid <= final_sum & ~est_mode;
      pf_done <= total_valid;
    end
  end

  assign busy = run | (|valid) | total_valid;

endmodule
