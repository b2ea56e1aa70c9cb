// ---------------------------------------------------------------
// usfd_traceback.sv : USF soft values from the stage lists
// ---------------------------------------------------------------
module usfd_traceback #(
  parameter  int M = 32
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  free_clk,
  input  logic                  root_enable,

  input  logic                  start,
  input  logic [5:0]            span_len,
  input  logic                  list_done,
  input  logic [5:0]            list_stage,
  input  logic [M-1:0]          parent_valid,
  input  logic [M-1:0][17:0]    parent_metric,
  input  logic [M-1:0][19:0]    parent_symbols,
  input  logic [31:0][5:0]      usf_offset,
  input  logic [31:0][2:0]      usf_bit,
  input  logic [5:0]            usf_cnt,

  output logic [31:0][15:0]     soft_value,
  output logic                  done
);

  // The parent store holds a list for M x P/4 + 5 cycles, and a scan reads
  // it up to 19 cycles after the load. Elaboration stops on the missing
  // module below when even QPSK would change the store during a scan.
  if (M < 14) begin : g_m_limit
    usfd_traceback_m_below_14 u_m_limit ();
  end

  // ---------------------------------------------------------------
  // Scan sequence, two positions a cycle
  // ---------------------------------------------------------------
  logic       scanning;
  logic [3:0] pair;
  logic [5:0] scan_stage;
  logic       closing;

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
      pair <= '0;
    end else if (list_done) begin
      scanning <= 1'b1;
      pair <= '0;
    end else if (scanning) begin
      scanning <= pair != 4'd15;
      pair <= pair + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (list_done) begin
      scan_stage <= list_stage;
    end
  end

  // ---------------------------------------------------------------
  // Pipeline control, shared by the two lanes
  // ---------------------------------------------------------------
  logic       a_valid;
  logic       a_end;
  logic [3:0] a_pair;
  logic       b_valid;
  logic       b_end;
  logic [3:0] b_pair;
  logic       c_valid;
  logic       c_end;
  logic [3:0] c_pair;
  logic       d_valid;
  logic       d_end;
  logic [3:0] d_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      a_valid <= scanning;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scanning) begin
      a_end <= pair == 4'd15;
      a_pair <= pair;
    end
    if (a_valid) begin
      b_end <= a_end;
      b_pair <= a_pair;
    end
    if (b_valid) begin
      c_end <= b_end;
      c_pair <= b_pair;
    end
    if (c_valid) begin
      d_end <= c_end;
      d_pair <= c_pair;
    end
  end

  // Valid entries come first in the list, so the last valid entry is the
  // one whose successor is invalid.
  logic [M-1:0] last_valid;
  logic [17:0]  d_best;

  always_comb begin
    for (int k = 0; k < M; k++) begin
      if (k == M - 1) begin
        last_valid[k] = parent_valid[k];
      end else begin
        last_valid[k] = parent_valid[k] & ~parent_valid[k+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      d_best <= parent_metric[0];
    end
  end

  // ---------------------------------------------------------------
  // Lanes: even and odd positions
  // ---------------------------------------------------------------
  logic [1:0]       lane_write;
  logic [1:0][15:0] lane_value;

  for (genvar l = 0; l < 2; l++) begin : g_lane

    // Issue: position q reads the list of stage min(offset + 3, N - 1),
    // where its symbol sits at depth stage - offset of the {x(n), x(n-1),
    // x(n-2), x(n-3)} field. A position without a soft value writes zero
    // in every scan.
    logic [4:0]  position;
    logic [5:0]  offset;
    logic [2:0]  bit_index;
    logic        in_use;
    logic        late;
    logic [5:0]  source;
    logic [1:0]  depth;
    logic        write;
    logic [19:0] select;

    assign position = {pair, 1'(l)};
    assign offset = usf_offset[position];
    assign bit_index = usf_bit[position];
    assign in_use = ({1'b0, position} < usf_cnt) & (offset < span_len) & (bit_index <= 3'd4);
    assign late = ({1'b0, offset} + 7'd4) >= {1'b0, span_len};
    assign source = late ? span_len - 6'd1 : offset + 6'd3;
    assign depth = 2'(scan_stage - offset);
    assign write = ~in_use | (source == scan_stage);

    always_comb begin
      for (int f = 0; f < 4; f++) begin
        for (int b = 0; b < 5; b++) begin
          select[5*f+b] = (depth == 2'(3 - f)) & (bit_index == 3'(b));
        end
      end
    end

    logic        a_write;
    logic        a_zero;
    logic [19:0] a_select;

    always_ff @(posedge clk) begin
      if (scanning) begin
        a_write <= write;
        a_zero <= ~in_use;
        a_select <= select;
      end
    end

    // Stage A: bit of every entry against the best entry
    logic [M-1:0] picked;
    logic [M-1:0] differ;

    always_comb begin
      for (int k = 0; k < M; k++) begin
        picked[k] = |(parent_symbols[k] & a_select);
      end
      differ = parent_valid & (picked ^ {M{picked[0]}});
    end

    logic         b_write;
    logic         b_zero;
    logic         b_sign;
    logic [M-1:0] b_differ;

    always_ff @(posedge clk) begin
      if (a_valid) begin
        b_write <= a_write;
        b_zero <= a_zero;
        b_sign <= picked[0];
        b_differ <= differ;
      end
    end

    // Stage B: first disagreeing entry, else the last valid one
    logic [M-1:0] ahead;
    logic [M-1:0] choose;
    logic         seen;

    always_comb begin
      seen = 1'b0;
      for (int k = 0; k < M; k++) begin
        ahead[k] = seen;
        seen = seen | b_differ[k];
      end
      if (|b_differ) begin
        choose = b_differ & ~ahead;
      end else begin
        choose = last_valid;
      end
    end

    logic         c_write;
    logic         c_zero;
    logic         c_sign;
    logic [M-1:0] c_choose;

    always_ff @(posedge clk) begin
      if (b_valid) begin
        c_write <= b_write;
        c_zero <= b_zero;
        c_sign <= b_sign;
        c_choose <= choose;
      end
    end

    // Stage C: metric of the chosen entry
    logic [17:0] chosen_metric;

    always_comb begin
      chosen_metric = '0;
      for (int k = 0; k < M; k++) begin
        chosen_metric = chosen_metric | ({18{c_choose[k]}} & parent_metric[k]);
      end
    end

    logic        d_write;
    logic        d_zero;
    logic        d_sign;
    logic [17:0] d_metric;

    always_ff @(posedge clk) begin
      if (c_valid) begin
        d_write <= c_write;
        d_zero <= c_zero;
        d_sign <= c_sign;
        d_metric <= chosen_metric;
      end
    end

    // Stage D: gap, saturation and sign
    logic [17:0] gap;
    logic [15:0] magnitude;
    logic [15:0] value;

    always_comb begin
      gap = d_metric - d_best;
      magnitude = (gap > 18'd32767) ? 16'd32767 : {1'b0, gap[14:0]};
      if (d_zero) begin
        value = '0;
      end else if (d_sign) begin
        value = -magnitude;
      end else begin
        value = magnitude;
      end
    end

    assign lane_write[l] = d_valid & d_write;
    assign lane_value[l] = value;

  end

  // ---------------------------------------------------------------
  // Working registers
  // ---------------------------------------------------------------
  // Soft values collect here during the search, because SOFT must keep the
  // last burst's values until this burst is traced.
  logic [15:0][15:0] work_even;
  logic [15:0][15:0] work_odd;
  logic              work_clk;

  // The working and soft-value registers load in few cycles of a burst.
  // Their gates take the free clock under the root gate's enable.

  usfd_clock_gate u_gate_work (
    .clk         (free_clk),
    .enable      (root_enable & (lane_write[0] | lane_write[1] | rst)),
    .test_enable (scan_en),
    .gclk        (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (lane_write[0]) begin
      work_even[d_pair] <= lane_value[0];
    end
    if (lane_write[1]) begin
      work_odd[d_pair] <= lane_value[1];
    end
  end

  // ---------------------------------------------------------------
  // Hand-over after the scan of the final list
  // ---------------------------------------------------------------
  logic copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      closing <= 1'b0;
      copy <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        closing <= 1'b1;
      end else if (copy) begin
        closing <= 1'b0;
      end
      copy <= closing & d_valid & d_end;
      done <= copy;
    end
  end

  logic soft_clk;

  usfd_clock_gate u_gate_soft (
    .clk         (free_clk),
    .enable      (root_enable & (copy | rst)),
    .test_enable (scan_en),
    .gclk        (soft_clk)
  );

  always_ff @(posedge soft_clk) begin
    if (rst) begin
      soft_value <= '0;
    end else if (copy) begin
      for (int p = 0; p < 16; p++) begin
        soft_value[2*p] <= work_even[p];
        soft_value[2*p+1] <= work_odd[p];
      end
    end
  end

endmodule
