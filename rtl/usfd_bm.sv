// ---------------------------------------------------------------
// usfd_bm.sv : parent store and four branch-metric lanes
// ---------------------------------------------------------------
module usfd_bm #(
  parameter  int M  = 32,
  localparam int IW = $clog2(M),
  localparam int EW = 39 + IW
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 free_clk,
  input  logic                 root_enable,
  input  logic [1:0]           cfg_mod,
  input  logic [3:0]           cfg_bm_shift,
  input  logic [4:0][11:0]     chan_i,
  input  logic [4:0][11:0]     chan_q,
  input  logic [19:0]          hist,
  input  logic [15:0]          y_i,
  input  logic [15:0]          y_q,
  input  logic                 stage_start,
  input  logic                 first_stage,
  input  logic [M-1:0][EW-1:0] list_entries,
  output logic                 cand_valid,
  output logic [3:0][EW-1:0]   cand,
  output logic                 stage_done,
  output logic [M-1:0]         parent_valid,
  output logic [M-1:0][17:0]   parent_metric,
  output logic [M-1:0][19:0]   parent_symbols
);

  localparam int VALID_BIT  = EW - 1;
  localparam int METRIC_TOP = EW - 2;
  localparam int METRIC_LOW = EW - 19;
  localparam int SUM_WIDTH  = 34;

  localparam logic [IW-1:0] LAST_PARENT = IW'(M - 1);

  // Coordinate code {negative, magnitude 5, magnitude 3}, magnitude 1 when
  // neither magnitude bit is set.
  function automatic logic [5:0] point_code(input logic [1:0] modulation,
                                            input logic [4:0] index);
    logic signed [3:0] x_i;
    logic signed [3:0] x_q;
    logic [3:0]        row;
    logic [2:0]        column;
    logic signed [3:0] level;
    logic [3:0]        mag_i;
    logic [3:0]        mag_q;
    case (modulation)
      2'd0: begin
        x_i = index[0] ? -4'sd1 : 4'sd1;
        x_q = index[1] ? -4'sd1 : 4'sd1;
      end
      2'd1: begin
        x_i = 4'sd2 * $signed({2'b00, index[1:0]}) - 4'sd3;
        x_q = 4'sd2 * $signed({2'b00, index[3:2]}) - 4'sd3;
      end
      default: begin
        if (index < 5'd4) begin
          row    = 4'd0;
          column = 3'(index) + 3'd1;
        end else if (index < 5'd28) begin
          row    = 4'(5'(index - 5'd4) / 5'd6) + 4'd1;
          column = 3'(5'(index - 5'd4) % 5'd6);
        end else begin
          row    = 4'd5;
          column = 3'(index - 5'd28) + 3'd1;
        end
        level = 4'sd2 * $signed(row) - 4'sd5;
        x_q   = level;
        x_i   = 4'sd2 * $signed({1'b0, column}) - 4'sd5;
      end
    endcase
    mag_i = x_i[3] ? 4'(-x_i) : 4'(x_i);
    mag_q = x_q[3] ? 4'(-x_q) : 4'(x_q);
    point_code = {x_i[3], mag_i == 4'd5, mag_i == 4'd3,
                  x_q[3], mag_q == 4'd5, mag_q == 4'd3};
  endfunction

  // Product h * x from the precomputed multiples, complemented when the sum
  // takes it negated. The missing +1 of the negation goes in as a carry.
  function automatic logic [14:0] term(input logic [11:0] tap,
                                       input logic [13:0] tap3,
                                       input logic [14:0] tap5,
                                       input logic [1:0]  code,
                                       input logic        negate);
    logic [14:0] magnitude;
    logic        pick1;
    pick1     = ~code[1] & ~code[0];
    magnitude = ({15{pick1}} & {{3{tap[11]}}, tap})
              | ({15{code[0]}} & {tap3[13], tap3})
              | ({15{code[1]}} & tap5);
    term = magnitude ^ {15{negate}};
  endfunction

  // ---------------------------------------------------------------
  // Tap multiples
  // ---------------------------------------------------------------
  logic [4:0][13:0] tap3_i;
  logic [4:0][13:0] tap3_q;
  logic [4:0][14:0] tap5_i;
  logic [4:0][14:0] tap5_q;
  logic [11:0]      tap_i;
  logic [11:0]      tap_q;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      tap_i = chan_i[k];
      tap_q = chan_q[k];
      tap3_i[k] = {{2{tap_i[11]}}, tap_i} + {tap_i[11], tap_i, 1'b0};
      tap3_q[k] = {{2{tap_q[11]}}, tap_q} + {tap_q[11], tap_q, 1'b0};
      tap5_i[k] = {{3{tap_i[11]}}, tap_i} + {tap_i[11], tap_i, 2'b00};
      tap5_q[k] = {{3{tap_q[11]}}, tap_q} + {tap_q[11], tap_q, 2'b00};
    end
  end

  // ---------------------------------------------------------------
  // Parent store
  // ---------------------------------------------------------------
  logic [M-1:0]       store_valid;
  logic [M-1:0][17:0] store_metric;
  logic [M-1:0][4:0]  store_sym;
  logic [M-1:0][14:0] store_hist;
  logic [17:0]        offset;
  logic [15:0]        stage_y_i;
  logic [15:0]        stage_y_q;
  logic [14:0]        first_hist;
  logic [M-1:0]       list_valid;
  logic [M-1:0][17:0] list_metric;
  logic [M-1:0][4:0]  list_sym;
  logic [M-1:0][14:0] list_hist;

  assign first_hist = {hist[9:5], hist[14:10], hist[19:15]};

  for (genvar k = 0; k < M; k++) begin : g_entry
    assign list_valid[k]  = list_entries[k][VALID_BIT];
    assign list_metric[k] = list_entries[k][METRIC_TOP:METRIC_LOW];
    assign list_sym[k]    = list_entries[k][19:15];
    assign list_hist[k]   = list_entries[k][14:0];
  end

  // The store also takes the list at stage_done, so that the soft values
  // can read the final list of the last stage too. A copy of stage_done
  // loads it, to keep 39 x M enables off the net that starts the next stage.
  logic store_done;
  logic store_clk;

  // Store clock gate
  // The store and the stage registers hold for all but two cycles of a
  // stage, so they run on a gate of their own. Reset opens it, as for
  // every gate of the block. The gate takes the free clock and the root
  // gate's enable, which passes the same edges as a gate below the root
  // gate and keeps the second gate delay out of the clock tree.
  usfd_clock_gate u_gate_store (
    .clk         (free_clk),
    .enable      (root_enable & (stage_start | store_done | rst)),
    .test_enable (scan_en),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (stage_start | store_done) begin
      store_valid  <= list_valid;
      store_metric <= list_metric;
      store_sym    <= list_sym;
      store_hist   <= list_hist;
      if (first_stage) begin
        store_valid[0]  <= 1'b1;
        store_metric[0] <= '0;
        store_sym[0]    <= hist[4:0];
        store_hist[0]   <= first_hist;
      end
    end
  end

  always_ff @(posedge store_clk) begin
    if (stage_start) begin
      if (first_stage) begin
        offset <= '0;
      end else begin
        offset <= list_entries[0][METRIC_TOP:METRIC_LOW];
      end
      stage_y_i <= y_i;
      stage_y_q <= y_q;
    end
  end

  always_comb begin
    for (int k = 0; k < M; k++) begin
      parent_valid[k]   = store_valid[k];
      parent_metric[k]  = store_metric[k];
      parent_symbols[k] = {store_sym[k], store_hist[k]};
    end
  end

  // ---------------------------------------------------------------
  // Issue sequence
  // ---------------------------------------------------------------
  // Group 0 of parent 0 issues in the stage_start cycle itself, straight from
  // the final list (or from HIST), while the store loads. The store serves
  // every later group.
  logic          running;
  logic [IW-1:0] parent_count;
  logic [2:0]    group_count;
  logic [IW-1:0] last_parent;
  logic [2:0]    last_group;
  logic          issue;
  logic [IW-1:0] issue_parent;
  logic [2:0]    issue_group;
  logic          issue_group_end;
  logic          issue_last;
  logic [IW-1:0] final_parent;
  logic [IW-1:0] next_parent;
  logic [2:0]    next_group;

  always_comb begin
    case (cfg_mod)
      2'd0:    last_group = 3'd0;
      2'd1:    last_group = 3'd3;
      default: last_group = 3'd7;
    endcase
    issue           = stage_start | running;
    issue_parent    = stage_start ? '0 : parent_count;
    issue_group     = stage_start ? '0 : group_count;
    final_parent    = stage_start ? (first_stage ? '0 : LAST_PARENT) : last_parent;
    issue_group_end = issue_group == last_group;
    issue_last      = issue & issue_group_end & (issue_parent == final_parent);
    next_parent     = issue_group_end ? issue_parent + 1'b1 : issue_parent;
    next_group      = issue_group_end ? 3'd0 : issue_group + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      parent_count <= '0;
      group_count  <= '0;
      last_parent  <= '0;
    end else begin
      if (stage_start) begin
        last_parent <= first_stage ? '0 : LAST_PARENT;
      end
      if (issue) begin
        running      <= ~issue_last;
        parent_count <= next_parent;
        group_count  <= next_group;
      end
    end
  end

  // ---------------------------------------------------------------
  // Parent fetch
  // ---------------------------------------------------------------
  // The parent and the point codes of the next group are read one cycle
  // ahead, to keep the store multiplexer out of stage 1. In the stage_start
  // cycle the store is still loading, so that read comes from the list.
  logic        entry_valid;
  logic [17:0] entry_metric;
  logic [4:0]  entry_sym;
  logic [14:0] entry_hist;
  logic        pick_valid;
  logic [17:0] pick_metric;
  logic [4:0]  pick_sym;
  logic [14:0] pick_hist;

  always_comb begin
    entry_valid  = first_stage | list_entries[0][VALID_BIT];
    entry_metric = first_stage ? '0 : list_entries[0][METRIC_TOP:METRIC_LOW];
    entry_sym    = first_stage ? hist[4:0] : list_entries[0][19:15];
    entry_hist   = first_stage ? first_hist : list_entries[0][14:0];

    if (!stage_start) begin
      pick_valid  = store_valid[next_parent];
      pick_metric = store_metric[next_parent];
      pick_sym    = store_sym[next_parent];
      pick_hist   = store_hist[next_parent];
    end else if (next_parent == '0) begin
      pick_valid  = entry_valid;
      pick_metric = entry_metric;
      pick_sym    = entry_sym;
      pick_hist   = entry_hist;
    end else begin
      pick_valid  = list_entries[1][VALID_BIT];
      pick_metric = list_entries[1][METRIC_TOP:METRIC_LOW];
      pick_sym    = list_entries[1][19:15];
      pick_hist   = list_entries[1][14:0];
    end
  end

  logic            fetch_valid;
  logic [17:0]     fetch_metric;
  logic [4:0]      fetch_sym;
  logic [9:0]      fetch_hist;
  logic [3:0][5:0] fetch_parent_code;
  logic [3:0][5:0] fetch_group_code;

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_valid          <= pick_valid;
      fetch_metric         <= pick_metric;
      fetch_sym            <= pick_sym;
      fetch_hist           <= pick_hist[14:5];
      fetch_parent_code[0] <= point_code(cfg_mod, pick_sym);
      fetch_parent_code[1] <= point_code(cfg_mod, pick_hist[14:10]);
      fetch_parent_code[2] <= point_code(cfg_mod, pick_hist[9:5]);
      fetch_parent_code[3] <= point_code(cfg_mod, pick_hist[4:0]);
      for (int j = 0; j < 4; j++) begin
        fetch_group_code[j] <= point_code(cfg_mod, {next_group, 2'(j)});
      end
    end
  end

  // ---------------------------------------------------------------
  // Stage 1: tap products
  // ---------------------------------------------------------------
  logic            read_valid;
  logic [17:0]     read_metric;
  logic [4:0]      read_sym;
  logic [9:0]      read_hist;
  logic            issue_live;
  logic [3:0][5:0] parent_code;
  logic [3:0][5:0] group_code;

  always_comb begin
    if (stage_start) begin
      read_valid     = entry_valid;
      read_metric    = entry_metric;
      read_sym       = entry_sym;
      read_hist      = entry_hist[14:5];
      parent_code[0] = point_code(cfg_mod, entry_sym);
      parent_code[1] = point_code(cfg_mod, entry_hist[14:10]);
      parent_code[2] = point_code(cfg_mod, entry_hist[9:5]);
      parent_code[3] = point_code(cfg_mod, entry_hist[4:0]);
      for (int j = 0; j < 4; j++) begin
        group_code[j] = point_code(cfg_mod, {3'd0, 2'(j)});
      end
    end else begin
      read_valid  = fetch_valid;
      read_metric = fetch_metric;
      read_sym    = fetch_sym;
      read_hist   = fetch_hist;
      parent_code = fetch_parent_code;
      group_code  = fetch_group_code;
    end
    issue_live = issue & read_valid;
  end

  // Complex product h * x taken negated, as e = y - sum hk * x(n-k). Index 0
  // to 3 are the taps h1 to h4 on the parent's symbols, 4 to 7 the tap h0 on
  // the four points of the group.
  logic [7:0][5:0]  product_code;
  logic [7:0][11:0] product_tap_i;
  logic [7:0][11:0] product_tap_q;
  logic [7:0][13:0] product_tap3_i;
  logic [7:0][13:0] product_tap3_q;
  logic [7:0][14:0] product_tap5_i;
  logic [7:0][14:0] product_tap5_q;
  logic [7:0][3:0]  product_carry;
  logic [7:0][15:0] product_i;
  logic [7:0][15:0] product_q;
  logic [5:0]       code;
  logic [3:0]       carry;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      if (n < 4) begin
        product_code[n]   = parent_code[n];
        product_tap_i[n]  = chan_i[n+1];
        product_tap_q[n]  = chan_q[n+1];
        product_tap3_i[n] = tap3_i[n+1];
        product_tap3_q[n] = tap3_q[n+1];
        product_tap5_i[n] = tap5_i[n+1];
        product_tap5_q[n] = tap5_q[n+1];
      end else begin
        product_code[n]   = group_code[n-4];
        product_tap_i[n]  = chan_i[0];
        product_tap_q[n]  = chan_q[0];
        product_tap3_i[n] = tap3_i[0];
        product_tap3_q[n] = tap3_q[0];
        product_tap5_i[n] = tap5_i[0];
        product_tap5_q[n] = tap5_q[0];
      end

      // Re(-h x) = -hi xi + hq xq, Im(-h x) = -hi xq - hq xi
      code = product_code[n];
      carry[0] = ~code[5];
      carry[1] = code[2];
      carry[2] = ~code[2];
      carry[3] = ~code[5];
      product_carry[n] = carry;
      product_i[n] = 16'(signed'(term(product_tap_i[n], product_tap3_i[n], product_tap5_i[n],
                                      code[4:3], carry[0])))
                   + 16'(signed'(term(product_tap_q[n], product_tap3_q[n], product_tap5_q[n],
                                      code[1:0], carry[1])))
                   + 16'(carry[0])
                   + 16'(carry[1]);
      product_q[n] = 16'(signed'(term(product_tap_i[n], product_tap3_i[n], product_tap5_i[n],
                                      code[1:0], carry[2])))
                   + 16'(signed'(term(product_tap_q[n], product_tap3_q[n], product_tap5_q[n],
                                      code[4:3], carry[3])))
                   + 16'(carry[2])
                   + 16'(carry[3]);
    end
  end

  logic             s1_valid;
  logic             s1_last;
  logic [7:0][15:0] s1_product_i;
  logic [7:0][15:0] s1_product_q;
  logic [17:0]      s1_metric;
  logic [IW-1:0]    s1_parent;
  logic [14:0]      s1_hist;
  logic [2:0]       s1_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_last  <= 1'b0;
    end else begin
      s1_valid <= issue_live;
      s1_last  <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_live) begin
      s1_product_i <= product_i;
      s1_product_q <= product_q;
      s1_metric    <= read_metric;
      s1_parent    <= issue_parent;
      s1_hist      <= {read_sym, read_hist};
      s1_group     <= issue_group;
    end
  end

  // ---------------------------------------------------------------
  // Stage 2: ISI sum, renormalization
  // ---------------------------------------------------------------
  logic [17:0] common_i;
  logic [17:0] common_q;

  always_comb begin
    common_i = 18'(signed'(stage_y_i));
    common_q = 18'(signed'(stage_y_q));
    for (int n = 0; n < 4; n++) begin
      common_i = common_i + 18'(signed'(s1_product_i[n]));
      common_q = common_q + 18'(signed'(s1_product_q[n]));
    end
  end

  logic             s2_valid;
  logic             s2_last;
  logic [17:0]      s2_common_i;
  logic [17:0]      s2_common_q;
  logic [3:0][15:0] s2_point_i;
  logic [3:0][15:0] s2_point_q;
  logic [17:0]      s2_metric;
  logic [IW-1:0]    s2_parent;
  logic [14:0]      s2_hist;
  logic [2:0]       s2_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_last  <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_last  <= s1_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_common_i <= common_i;
      s2_common_q <= common_q;
      s2_point_i  <= s1_product_i[7:4];
      s2_point_q  <= s1_product_q[7:4];
      s2_metric   <= s1_metric - offset;
      s2_parent   <= s1_parent;
      s2_hist     <= s1_hist;
      s2_group    <= s1_group;
    end
  end

  // ---------------------------------------------------------------
  // Stage 3: error, saturation, squarer operands
  // ---------------------------------------------------------------
  // The squarer takes |e| as (e ^ s) + s, so it gets the one's complement
  // magnitude and the sign, and adds the 2a + 1 correction itself.
  function automatic logic [15:0] square_operand(input logic [17:0] common,
                                                 input logic [15:0] point);
    logic [18:0] error;
    logic [15:0] limited;
    error = 19'(signed'(common)) + 19'(signed'(point));
    if (error[18:15] == 4'b0000 || error[18:15] == 4'b1111) begin
      limited = error[15:0];
    end else begin
      limited = {error[18], {15{~error[18]}}};
    end
    square_operand = {limited[15], limited[14:0] ^ {15{limited[15]}}};
  endfunction

  logic [3:0][15:0]      operand_i;
  logic [3:0][15:0]      operand_q;
  logic [SUM_WIDTH-1:0]  metric_scaled;

  // The parent metric is scaled up by the shift and the rounding half is
  // placed below it, so one sum and one right shift give the rounded branch
  // metric already added to the parent metric.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      operand_i[j] = square_operand(s2_common_i, s2_point_i[j]);
      operand_q[j] = square_operand(s2_common_q, s2_point_q[j]);
    end
    metric_scaled = SUM_WIDTH'(s2_metric) << cfg_bm_shift;
    if (cfg_bm_shift != 4'd0) begin
      metric_scaled = metric_scaled | (SUM_WIDTH'(1) << (cfg_bm_shift - 4'd1));
    end
  end

  logic                 s3_valid;
  logic                 s3_last;
  logic [3:0][15:0]     s3_operand_i;
  logic [3:0][15:0]     s3_operand_q;
  logic [SUM_WIDTH-1:0] s3_metric;
  logic [IW-1:0]        s3_parent;
  logic [14:0]          s3_hist;
  logic [2:0]           s3_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_last  <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_last  <= s2_last;
    end
  end

  // Squarer operands hold while no valid group passes.
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_operand_i <= operand_i;
      s3_operand_q <= operand_q;
      s3_metric    <= metric_scaled;
      s3_parent    <= s2_parent;
      s3_hist      <= s2_hist;
      s3_group     <= s2_group;
    end
  end

  // ---------------------------------------------------------------
  // Stage 4: squares and metric sum
  // ---------------------------------------------------------------
  logic [3:0][SUM_WIDTH-1:0] total;

  for (genvar j = 0; j < 4; j++) begin : g_lane
    usfd_bm_lane #(
      .SUM_WIDTH (SUM_WIDTH)
    ) u_lane (
      .operand_i (s3_operand_i[j]),
      .operand_q (s3_operand_q[j]),
      .metric    (s3_metric),
      .total     (total[j])
    );
  end

  logic                      s4_valid;
  logic                      s4_last;
  logic [3:0][SUM_WIDTH-1:0] s4_total;
  logic [IW-1:0]             s4_parent;
  logic [14:0]               s4_hist;
  logic [2:0]                s4_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_last  <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_last  <= s3_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_total  <= total;
      s4_parent <= s3_parent;
      s4_hist   <= s3_hist;
      s4_group  <= s3_group;
    end
  end

  // ---------------------------------------------------------------
  // Stage 5: scaling, saturation, four-way sort
  // ---------------------------------------------------------------
  logic [SUM_WIDTH-1:0] overflow_mask;
  logic [3:0][17:0]     key;
  logic [3:0][3:0]      ahead;
  logic [3:0][1:0]      rank;
  logic [3:0][3:0]      slot_pick;
  logic [3:0][17:0]     sorted_metric;
  logic [3:0][1:0]      sorted_point;
  logic [3:0]           leads;
  logic [3:0]           pick;

  always_comb begin
    overflow_mask = ~((SUM_WIDTH'(1) << (6'd18 + 6'(cfg_bm_shift))) - SUM_WIDTH'(1));
    for (int j = 0; j < 4; j++) begin
      key[j] = 18'(s4_total[j] >> cfg_bm_shift) | {18{|(s4_total[j] & overflow_mask)}};
    end

    // ahead[a][b]: candidate a sorts before candidate b
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (a < b) begin
          leads[b] = key[a] <= key[b];
        end else if (a > b) begin
          leads[b] = key[a] < key[b];
        end else begin
          leads[b] = 1'b0;
        end
      end
      ahead[a] = leads;
    end

    for (int b = 0; b < 4; b++) begin
      rank[b] = 2'(ahead[0][b]) + 2'(ahead[1][b]) + 2'(ahead[2][b]) + 2'(ahead[3][b]);
    end

    for (int r = 0; r < 4; r++) begin
      sorted_metric[r] = '0;
      sorted_point[r]  = '0;
      for (int b = 0; b < 4; b++) begin
        pick[b]          = rank[b] == 2'(r);
        sorted_metric[r] = sorted_metric[r] | ({18{pick[b]}} & key[b]);
        sorted_point[r]  = sorted_point[r] | ({2{pick[b]}} & 2'(b));
      end
      slot_pick[r] = pick;
    end
  end

  logic s5_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
      s5_last    <= 1'b0;
      stage_done <= 1'b0;
    end else begin
      cand_valid <= s4_valid;
      s5_last    <= s4_last;
      stage_done <= s5_last;
    end
  end

  // No reset, or synthesis merges the copy back into stage_done. s5_last is
  // reset, so the copy is 0 from the second reset cycle on.
  always_ff @(posedge clk) begin
    store_done <= s5_last;
  end

  // All four candidates share the parent, so only metric and point differ.
  always_ff @(posedge clk) begin
    if (s4_valid) begin
      for (int r = 0; r < 4; r++) begin
        cand[r] <= {1'b1, sorted_metric[r], s4_parent, s4_group, sorted_point[r], s4_hist};
      end
    end
  end

endmodule
