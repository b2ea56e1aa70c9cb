// ---------------------------------------------------------------
// usfd_traceback.sv : eight-path traceback and soft values
// ---------------------------------------------------------------
module usfd_traceback #(
  parameter  int M  = 32,
  localparam int IW = $clog2(M),
  localparam int EW = 39 + IW
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  start,
  input  logic [5:0]            span_len,
  // Only the valid bits and metrics of the first eight entries are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [M-1:0][EW-1:0]  list_entries,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0][5:0]      usf_offset,
  input  logic [31:0][2:0]      usf_bit,
  input  logic [5:0]            usf_cnt,

  output logic                  rd_en,
  output logic [5:0]            rd_addr,
  input  logic [31:0][9:0]      rd_data,

  output logic [31:0][15:0]     soft_value,
  output logic                  done
);

  // A row holds 32 fields of {parent[4:0], symbol[4:0]}, so larger lists do
  // not fit. Elaboration stops on the missing module below when M > 32.
  if (M > 32) begin : g_m_limit
    usfd_traceback_m_above_32 u_m_limit ();
  end

  // ---------------------------------------------------------------
  // Followed paths and their metrics
  // ---------------------------------------------------------------
  logic [7:0][17:0] metric;
  logic [7:0]       valid_rank;
  logic [2:0]       last_path;

  for (genvar k = 0; k < 8; k++) begin : g_rank
    assign valid_rank[k] = list_entries[k][EW-1];
    assign metric[k] = list_entries[k][EW-2 -: 18];
  end

  // The list is sorted with valid entries first, so the last valid rank
  // among the first eight gives V - 1. An empty list follows rank 0 alone.
  always_comb begin
    last_path = '0;
    for (int k = 1; k < 8; k++) begin
      if (valid_rank[k]) begin
        last_path = k[2:0];
      end
    end
  end

  // ---------------------------------------------------------------
  // Row reads, rows N-1 down to 0, two paths a pass
  // ---------------------------------------------------------------
  logic       reading;
  logic [1:0] pass;
  logic [1:0] data_pass;
  logic [5:0] data_row;
  logic       data_valid;
  logic       data_last;
  logic       last_pass;
  logic       read_last;

  always_comb begin
    last_pass = ({1'b0, pass, 1'b1} >= {1'b0, last_path}) | (pass == 2'd3);
    read_last = (rd_addr == 6'd0) & last_pass;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (reading & read_last) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rd_addr <= span_len - 6'd1;
      pass <= '0;
    end else if (reading) begin
      if (rd_addr == 6'd0) begin
        rd_addr <= span_len - 6'd1;
        pass <= pass + 2'd1;
      end else begin
        rd_addr <= rd_addr - 6'd1;
      end
    end
  end

  assign rd_en = reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    data_row <= rd_addr;
    data_pass <= pass;
    data_last <= read_last;
  end

  // ---------------------------------------------------------------
  // Pointer step, one row a cycle
  // ---------------------------------------------------------------
  logic [4:0] pointer_a;
  logic [4:0] pointer_b;
  logic [9:0] field_a;
  logic [9:0] field_b;

  always_comb begin
    field_a = rd_data[pointer_a];
    field_b = rd_data[pointer_b];
  end

  // Row 0 ends a pass, so the pointers reload with the next pair of ranks.
  always_ff @(posedge clk) begin
    if (start) begin
      pointer_a <= 5'd0;
      pointer_b <= 5'd1;
    end else if (data_valid) begin
      if (data_row == 6'd0) begin
        pointer_a <= {2'd0, data_pass + 2'd1, 1'b0};
        pointer_b <= {2'd0, data_pass + 2'd1, 1'b1};
      end else begin
        pointer_a <= field_a[9:5];
        pointer_b <= field_b[9:5];
      end
    end
  end

  // ---------------------------------------------------------------
  // Symbol record at each USF position
  // ---------------------------------------------------------------
  logic       record_valid;
  logic       record_last;
  logic [5:0] record_row;
  logic [1:0] record_pass;
  logic [4:0] symbol_a;
  logic [4:0] symbol_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      record_last <= 1'b0;
    end else begin
      record_valid <= data_valid;
      record_last <= data_valid & data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      record_row <= data_row;
      record_pass <= data_pass;
      symbol_a <= field_a[4:0];
      symbol_b <= field_b[4:0];
    end
  end

  logic [31:0]      best_bit;
  logic [31:0]      found;
  logic [31:0][2:0] found_rank;
  logic [2:0]       rank_a;
  logic [2:0]       rank_b;
  logic             path_b;

  always_comb begin
    rank_a = {record_pass, 1'b0};
    rank_b = {record_pass, 1'b1};
    path_b = rank_b <= last_path;
  end

  logic [31:0] bit_a;
  logic [31:0] bit_b;
  logic [31:0] reference;
  logic [31:0] hit;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      bit_a[q] = symbol_a[usf_bit[q]];
      bit_b[q] = symbol_b[usf_bit[q]];
      reference[q] = (record_pass == 2'd0) ? bit_a[q] : best_bit[q];
      hit[q] = record_valid & (usf_offset[q] == record_row);
    end
  end

  // Pass 0 sets path 0's bit, later passes look for the first disagreement.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 32; q++) begin
      if (hit[q] & (record_pass == 2'd0)) begin
        best_bit[q] <= bit_a[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      found <= '0;
    end else begin
      for (int q = 0; q < 32; q++) begin
        if (hit[q] & ~found[q]) begin
          if ((record_pass != 2'd0) & (bit_a[q] != reference[q])) begin
            found[q] <= 1'b1;
            found_rank[q] <= rank_a;
          end else if (path_b & (bit_b[q] != reference[q])) begin
            found[q] <= 1'b1;
            found_rank[q] <= rank_b;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Soft values, one position a cycle
  // ---------------------------------------------------------------
  logic        scoring;
  logic [4:0]  position;
  logic        gap_valid;
  logic [4:0]  gap_position;
  logic [17:0] gap_metric;
  logic        gap_sign;
  logic        gap_zero;
  logic [2:0]  select_rank;
  logic        position_zero;
  logic [17:0] gap;
  logic [15:0] magnitude;

  always_comb begin
    select_rank = found[position] ? found_rank[position] : last_path;
    position_zero = ({1'b0, position} >= usf_cnt) | (usf_offset[position] >= span_len) | (usf_bit[position] > 3'd4);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scoring <= 1'b0;
      position <= '0;
      gap_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      if (record_last) begin
        scoring <= 1'b1;
      end else if (position == 5'd31) begin
        scoring <= 1'b0;
      end
      if (scoring) begin
        position <= position + 5'd1;
      end
      gap_valid <= scoring;
      done <= gap_valid & (gap_position == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    if (scoring) begin
      gap_position <= position;
      gap_metric <= metric[select_rank];
      gap_sign <= best_bit[position];
      gap_zero <= position_zero;
    end
  end

  always_comb begin
    gap = gap_metric - metric[0];
    magnitude = (gap > 18'd32767) ? 16'd32767 : {1'b0, gap[14:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_value <= '0;
    end else if (gap_valid) begin
      if (gap_zero) begin
        soft_value[gap_position] <= '0;
      end else if (gap_sign) begin
        soft_value[gap_position] <= -magnitude;
      end else begin
        soft_value[gap_position] <= magnitude;
      end
    end
  end

endmodule
