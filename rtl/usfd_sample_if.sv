// ---------------------------------------------------------------
// usfd_sample_if.sv : sample bus pass-through and burst capture
// ---------------------------------------------------------------
module usfd_sample_if (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [35:0]      smp_in,
  output logic [35:0]      smp_out,

  input  logic             cfg_enable,
  input  logic [1:0]       cfg_stream,
  input  logic [7:0]       cfg_words,

  output logic             wr_en,
  output logic             wr_buf,
  output logic [7:0]       wr_addr,
  output logic [63:0]      wr_data,

  input  logic             take,
  input  logic             release_buf,
  output logic             full_valid,
  output logic             busy_buf,
  output logic [1:0][1:0]  buf_state,
  output logic [7:0]       busy_seq,
  output logic [7:0]       drop_count,
  output logic             drop_event
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] BUSY = 2'd3;

  // ---------------------------------------------------------------
  // Pass-through, no reset
  // ---------------------------------------------------------------
  logic [35:0] west;
  logic [35:0] middle;
  logic [35:0] east;

  always_ff @(posedge clk) begin
    west <= smp_in;
    middle <= west;
    east <= middle;
  end

  assign smp_out = east;

  // ---------------------------------------------------------------
  // Capture decisions
  // ---------------------------------------------------------------
  logic            open;
  logic            fill_buf;
  logic [7:0]      word_addr;
  logic [7:0]      last_word;
  logic            odd;
  logic [31:0]     even_sample;
  logic [7:0]      burst_seq;
  logic [1:0][7:0] buf_seq;
  logic            oldest_full;
  logic [1:0]      open_stream;

  logic            taken;
  logic            same_cfg;
  logic            cut;
  logic            burst_start;
  logic            restart_fill;
  logic            start_free;
  logic            new_buf;
  logic            store_odd;
  logic            burst_end;
  logic [7:0]      next_seq;
  logic [1:0][1:0] next_state;

  assign taken        = west[35] & cfg_enable & (west[33:32] == cfg_stream);
  assign burst_start  = taken & west[34];
  // A CFG write that clears ENABLE or changes STREAM while a burst is open
  // drops the partial burst and frees its buffer.
  assign same_cfg     = cfg_enable & (cfg_stream == open_stream);
  assign cut          = open & ~same_cfg & ~burst_start;
  assign restart_fill = burst_start & open;
  assign start_free   = burst_start & ~open & ((buf_state[0] == FREE) | (buf_state[1] == FREE));
  assign new_buf      = restart_fill ? fill_buf : (buf_state[0] != FREE);
  assign store_odd    = taken & ~west[34] & open & same_cfg & odd;
  assign burst_end    = store_odd & (word_addr == last_word);
  assign next_seq     = burst_seq + 8'd1;

  // ---------------------------------------------------------------
  // Buffer states
  // ---------------------------------------------------------------
  always_comb begin
    next_state = buf_state;
    for (int b = 0; b < 2; b++) begin
      if (take & (buf_state[b] == FULL) & (oldest_full == 1'(b))) begin
        next_state[b] = BUSY;
      end
      if (release_buf & (buf_state[b] == BUSY)) begin
        next_state[b] = FREE;
      end
      if (start_free & (new_buf == 1'(b))) begin
        next_state[b] = FILL;
      end
      if (burst_end & (fill_buf == 1'(b))) begin
        next_state[b] = FULL;
      end
      if (cut & (fill_buf == 1'(b))) begin
        next_state[b] = FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_state <= {FREE, FREE};
      oldest_full <= 1'b0;
      busy_buf <= 1'b0;
    end else begin
      buf_state <= next_state;
      if ((next_state[0] == FULL) & (next_state[1] != FULL)) begin
        oldest_full <= 1'b0;
      end else if ((next_state[1] == FULL) & (next_state[0] != FULL)) begin
        oldest_full <= 1'b1;
      end
      if (take & full_valid) begin
        busy_buf <= oldest_full;
      end
    end
  end

  assign full_valid = (buf_state[0] == FULL) | (buf_state[1] == FULL);
  assign busy_seq = buf_seq[busy_buf];

  // ---------------------------------------------------------------
  // Open burst, sequence and drop counters
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      open_stream <= '0;
      fill_buf <= 1'b0;
      odd <= 1'b0;
      burst_seq <= '0;
      drop_count <= '0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= (burst_start & ~start_free) | cut;
      if (burst_start) begin
        burst_seq <= next_seq;
        open <= restart_fill | start_free;
        open_stream <= cfg_stream;
        fill_buf <= new_buf;
        odd <= 1'b1;
        if (~start_free & (drop_count != 8'hff)) begin
          drop_count <= drop_count + 8'd1;
        end
      end else if (cut) begin
        open <= 1'b0;
        if (drop_count != 8'hff) begin
          drop_count <= drop_count + 8'd1;
        end
      end else if (taken & open) begin
        odd <= ~odd;
        if (burst_end) begin
          open <= 1'b0;
        end
      end
    end
  end

  // The burst's sequence number goes with its buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      buf_seq <= '0;
    end else if (restart_fill | start_free) begin
      buf_seq[new_buf] <= next_seq;
    end
  end

  // ---------------------------------------------------------------
  // Packing, two samples a word
  // ---------------------------------------------------------------
  // The packing registers load only on samples of the own stream, so they
  // run on a gate that stays shut while other streams hold the bus.
  logic pack_clk;

  usfd_clock_gate u_gate_pack (
    .clk         (clk),
    .enable      (burst_start | (taken & open) | rst),
    .test_enable (scan_en),
    .gclk        (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (burst_start) begin
      last_word <= cfg_words;
      word_addr <= '0;
    end else if (store_odd) begin
      word_addr <= word_addr + 8'd1;
    end
    if (burst_start | (taken & open & ~odd)) begin
      even_sample <= west[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= store_odd;
    end
  end

  always_ff @(posedge pack_clk) begin
    if (store_odd) begin
      wr_buf <= fill_buf;
      wr_addr <= word_addr;
      wr_data <= {west[31:0], even_sample};
    end
  end

endmodule
