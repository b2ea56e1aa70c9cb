// ---------------------------------------------------------------
// usfd_traceback.sv : USF soft values from the stage lists
// ---------------------------------------------------------------
module usfd_traceback #(
  parameter  int M = 32
) (
  input  logic                  clk,
  input  logic                  rst,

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
  // Issue: source stage and symbol bit of each position
  // ---------------------------------------------------------------
  // Position q reads the list of stage min(offset + 3, N - 1), where its
  // symbol sits at depth stage - offset of the {x(n), x(n-1), x(n-2),
  // x(n-3)} field. A position without a soft value writes zero every scan.
  logic [1:0][4:0]  position;
  logic [1:0][5:0]  offset;
  logic [1:0][2:0]  bit_index;
  logic [1:0]       in_use;
  logic [1:0]       late;
  logic [1:0][5:0]  source;
  logic [1:0][1:0]  depth;
  logic [1:0]       write;
  logic [1:0][19:0] select;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      position[l] = {pair, l[0]};
      offset[l] = usf_offset[position[l]];
      bit_index[l] = usf_bit[position[l]];
      in_use[l] = ({1'b0, position[l]} < usf_cnt) & (offset[l] < span_len) & (bit_index[l] <= 3'd4);
      late[l] = ({1'b0, offset[l]} + 7'd4) >= {1'b0, span_len};
      source[l] = late[l] ? span_len - 6'd1 : offset[l] + 6'd3;
      depth[l] = 2'(scan_stage - offset[l]);
      write[l] = ~in_use[l] | (source[l] == scan_stage);
      for (int f = 0; f < 4; f++) begin
        for (int b = 0; b < 5; b++) begin
          select[l][5*f+b] = (depth[l] == 2'(3 - f)) & (bit_index[l] == 3'(b));
        end
      end
    end
  end

  logic             a_valid;
  logic             a_end;
  logic [3:0]       a_pair;
  logic [1:0]       a_write;
  logic [1:0]       a_zero;
  logic [1:0][19:0] a_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= scanning;
    end
  end

  always_ff @(posedge clk) begin
    if (scanning) begin
      a_end <= pair == 4'd15;
      a_pair <= pair;
      a_write <= write;
      a_zero <= ~in_use;
      a_select <= select;
    end
  end

  // ---------------------------------------------------------------
  // Stage A: bit of every entry against the best entry
  // ---------------------------------------------------------------
  logic [1:0][M-1:0] picked;
  logic [1:0][M-1:0] differ;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < M; k++) begin
        picked[l][k] = |(parent_symbols[k] & a_select[l]);
        differ[l][k] = parent_valid[k] & (picked[l][k] ^ picked[l][0]);
      end
    end
  end

  logic              b_valid;
  logic              b_end;
  logic [3:0]        b_pair;
  logic [1:0]        b_write;
  logic [1:0]        b_zero;
  logic [1:0]        b_sign;
  logic [1:0][M-1:0] b_differ;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_end <= a_end;
      b_pair <= a_pair;
      b_write <= a_write;
      b_zero <= a_zero;
      for (int l = 0; l < 2; l++) begin
        b_sign[l] <= picked[l][0];
        b_differ[l] <= differ[l];
      end
    end
  end

  // ---------------------------------------------------------------
  // Stage B: first disagreeing entry, else the last valid one
  // ---------------------------------------------------------------
  // Valid entries come first in the list, so the last valid entry is the
  // one whose successor is invalid.
  logic [M-1:0]      last_valid;
  logic [1:0][M-1:0] ahead;
  logic [1:0][M-1:0] choose;

  always_comb begin
    for (int k = 0; k < M; k++) begin
      if (k == M - 1) begin
        last_valid[k] = parent_valid[k];
      end else begin
        last_valid[k] = parent_valid[k] & ~parent_valid[k+1];
      end
    end

    for (int l = 0; l < 2; l++) begin
      ahead[l][0] = 1'b0;
      for (int k = 1; k < M; k++) begin
        ahead[l][k] = ahead[l][k-1] | b_differ[l][k-1];
      end
      if (|b_differ[l]) begin
        choose[l] = b_differ[l] & ~ahead[l];
      end else begin
        choose[l] = last_valid;
      end
    end
  end

  logic              c_valid;
  logic              c_end;
  logic [3:0]        c_pair;
  logic [1:0]        c_write;
  logic [1:0]        c_zero;
  logic [1:0]        c_sign;
  logic [1:0][M-1:0] c_choose;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_end <= b_end;
      c_pair <= b_pair;
      c_write <= b_write;
      c_zero <= b_zero;
      c_sign <= b_sign;
      c_choose <= choose;
    end
  end

  // ---------------------------------------------------------------
  // Stage C: metric of the chosen entry
  // ---------------------------------------------------------------
  logic [1:0][17:0] chosen_metric;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      chosen_metric[l] = '0;
      for (int k = 0; k < M; k++) begin
        chosen_metric[l] = chosen_metric[l] | ({18{c_choose[l][k]}} & parent_metric[k]);
      end
    end
  end

  logic             d_valid;
  logic             d_end;
  logic [3:0]       d_pair;
  logic [1:0]       d_write;
  logic [1:0]       d_zero;
  logic [1:0]       d_sign;
  logic [1:0][17:0] d_metric;
  logic [17:0]      d_best;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      d_end <= c_end;
      d_pair <= c_pair;
      d_write <= c_write;
      d_zero <= c_zero;
      d_sign <= c_sign;
      d_metric <= chosen_metric;
      d_best <= parent_metric[0];
    end
  end

  // ---------------------------------------------------------------
  // Stage D: gap, saturation and sign
  // ---------------------------------------------------------------
  // Soft values collect in their own registers during the search, because
  // SOFT must keep the last burst's values until this burst is traced.
  logic [1:0][17:0]  gap;
  logic [1:0][15:0]  magnitude;
  logic [1:0][15:0]  value;
  logic [31:0][15:0] work;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      gap[l] = d_metric[l] - d_best;
      magnitude[l] = (gap[l] > 18'd32767) ? 16'd32767 : {1'b0, gap[l][14:0]};
      if (d_zero[l]) begin
        value[l] = '0;
      end else if (d_sign[l]) begin
        value[l] = -magnitude[l];
      end else begin
        value[l] = magnitude[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (d_valid & d_write[l]) begin
        work[{d_pair, l[0]}] <= value[l];
      end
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

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_value <= '0;
    end else if (copy) begin
      soft_value <= work;
    end
  end

endmodule
