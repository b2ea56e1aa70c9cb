// ---------------------------------------------------------------
// usfd_corr.sv : USF codeword correlation and block decision
// ---------------------------------------------------------------
module usfd_corr (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             free_clk,
  input  logic             root_enable,

  input  logic             start,
  input  logic [1:0]       burst_index,
  input  logic [31:0][15:0] soft_value,
  input  logic [31:0][7:0] usf_cw,
  input  logic [5:0]       usf_cnt,

  output logic [7:0][23:0] corr,
  output logic             done,
  output logic [2:0]       dec_usf,
  output logic [23:0]      dec_margin
);

  // ---------------------------------------------------------------
  // Position sequence, one soft value a cycle
  // ---------------------------------------------------------------
  logic        running;
  logic [4:0]  position;
  logic        last_block;
  logic        term_valid;
  logic        term_last;
  logic [15:0] term_soft;
  logic [7:0]  term_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      position <= '0;
      term_valid <= 1'b0;
      term_last <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (position == 5'd31) begin
        running <= 1'b0;
      end
      if (running) begin
        position <= position + 5'd1;
      end
      term_valid <= running & ({1'b0, position} < usf_cnt);
      term_last <= running & (position == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_block <= burst_index == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      term_soft <= soft_value[position];
      term_word <= usf_cw[position];
    end
  end

  // ---------------------------------------------------------------
  // Burst sums on top of the running correlation
  // ---------------------------------------------------------------
  logic [7:0][24:0] sum;
  logic             sum_last;

  logic [7:0][24:0] flipped;
  logic [7:0][24:0] carried;
  logic [7:0][23:0] clipped;

  for (genvar c = 0; c < 8; c++) begin : g_word
    assign carried[c] = {corr[c][23], corr[c]};
    assign clipped[c] = (sum[c][24] != sum[c][23]) ? {sum[c][24], {23{~sum[c][24]}}} : sum[c][23:0];
  end

  // A subtraction is done as ~(~sum + soft) to keep one adder a codeword.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      flipped[c] = (sum[c] ^ {25{term_word[c]}}) + {{9{term_soft[15]}}, term_soft};
    end
  end

  // Sums, results and the decision each load in a few cycles of a burst,
  // so each set runs on a gate of its own, on the free clock under the
  // root gate's enable.
  logic sum_clk;
  logic corr_clk;

  usfd_clock_gate u_gate_sum (
    .clk         (free_clk),
    .enable      (root_enable & (start | term_valid | rst)),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  usfd_clock_gate u_gate_corr (
    .clk         (free_clk),
    .enable      (root_enable & (sum_last | rst)),
    .test_enable (scan_en),
    .gclk        (corr_clk)
  );

  // Index 0 restarts the radio block.
  always_ff @(posedge sum_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (start) begin
        sum[c] <= (burst_index == 2'd0) ? '0 : carried[c];
      end else if (term_valid) begin
        sum[c] <= flipped[c] ^ {25{term_word[c]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_last <= 1'b0;
    end else begin
      sum_last <= term_last;
    end
  end

  always_ff @(posedge corr_clk) begin
    if (rst) begin
      corr <= '0;
    end else if (sum_last) begin
      corr <= clipped;
    end
  end

  // ---------------------------------------------------------------
  // Decision after the fourth burst
  // ---------------------------------------------------------------
  logic        scanning;
  logic [2:0]  candidate;
  logic [23:0] best;
  logic [2:0]  best_index;
  logic [23:0] second;
  logic        margin_load;
  logic [23:0] value;

  assign value = corr[candidate];

  logic decision_clk;

  usfd_clock_gate u_gate_decision (
    .clk         (free_clk),
    .enable      (root_enable & (scanning | margin_load | rst)),
    .test_enable (scan_en),
    .gclk        (decision_clk)
  );

  // The lowest codeword keeps a tie because only a larger value replaces it.
  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
      candidate <= '0;
      margin_load <= 1'b0;
    end else begin
      if (sum_last & last_block) begin
        scanning <= 1'b1;
      end else if (candidate == 3'd7) begin
        scanning <= 1'b0;
      end
      if (scanning) begin
        candidate <= candidate + 3'd1;
      end
      margin_load <= scanning & (candidate == 3'd7);
    end
  end

  always_ff @(posedge decision_clk) begin
    if (scanning) begin
      if (candidate == 3'd0) begin
        best <= value;
        best_index <= '0;
        second <= 24'h800000;
      end else if ($signed(value) > $signed(best)) begin
        best <= value;
        best_index <= candidate;
        second <= best;
      end else if ($signed(value) > $signed(second)) begin
        second <= value;
      end
    end
  end

  always_ff @(posedge decision_clk) begin
    if (rst) begin
      dec_usf <= '0;
      dec_margin <= '0;
    end else if (margin_load) begin
      dec_usf <= best_index;
      dec_margin <= best - second;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= (sum_last & ~last_block) | margin_load;
    end
  end

endmodule
