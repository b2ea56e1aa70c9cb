// ---------------------------------------------------------------
// usfd_list.sv : sorted survivor list with four-candidate merge
// ---------------------------------------------------------------
module usfd_list #(
  parameter  int M  = 32,
  localparam int IW = $clog2(M),
  localparam int EW = 39 + IW
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 free_clk,
  input  logic                 root_enable,
  input  logic                 clear,
  input  logic                 cand_valid,
  input  logic [3:0][EW-1:0]   cand,
  output logic [M-1:0][EW-1:0] entries
);

  localparam int VALID_BIT  = EW - 1;
  localparam int METRIC_TOP = EW - 2;
  localparam int METRIC_LOW = EW - 19;

  logic [3:0]        cand_live;
  logic [3:0][M-1:0] entry_first;
  logic [M-1:0][EW-1:0] merged;

  // ---------------------------------------------------------------
  // Comparators
  // ---------------------------------------------------------------
  // entry_first[j][k] is set when entry k stays ahead of candidate j. Entries
  // are sorted, so each row is a thermometer code, and the candidates are
  // sorted, so row j+1 covers row j.
  for (genvar j = 0; j < 4; j++) begin : g_compare
    assign cand_live[j] = cand_valid & cand[j][VALID_BIT];
    for (genvar k = 0; k < M; k++) begin : g_entry
      assign entry_first[j][k] = ~cand_live[j]
                               | (entries[k][VALID_BIT]
                                  & (entries[k][METRIC_TOP:METRIC_LOW] <= cand[j][METRIC_TOP:METRIC_LOW]));
    end
  end

  // ---------------------------------------------------------------
  // Slot selects and AND-OR multiplexers
  // ---------------------------------------------------------------
  // Entry k moves to slot k + i when candidates 0 to i-1 go ahead of it and
  // candidate i does not. Candidate j lands in slot s when exactly s - j
  // entries stay ahead of it.
  for (genvar s = 0; s < M; s++) begin : g_slot
    localparam int SOURCES = (s < 4) ? s + 1 : 5;
    localparam int CANDS   = (s < 3) ? s + 1 : 4;

    logic [SOURCES-1:0] take_entry;
    logic [CANDS-1:0]   take_cand;
    logic [M-1:0]       first_row;

    always_comb begin
      for (int i = 0; i < SOURCES; i++) begin
        take_entry[i] = 1'b1;
        if (i > 0) begin
          first_row = entry_first[i-1];
          take_entry[i] = take_entry[i] & ~first_row[s-i];
        end
        if (i < 4) begin
          first_row = entry_first[i];
          take_entry[i] = take_entry[i] & first_row[s-i];
        end
      end

      for (int j = 0; j < CANDS; j++) begin
        first_row = entry_first[j];
        take_cand[j] = ~first_row[s-j];
        if (s > j) begin
          take_cand[j] = take_cand[j] & first_row[s-j-1];
        end
      end

      merged[s] = '0;
      for (int i = 0; i < SOURCES; i++) begin
        merged[s] = merged[s] | ({EW{take_entry[i]}} & entries[s-i]);
      end
      for (int j = 0; j < CANDS; j++) begin
        merged[s] = merged[s] | ({EW{take_cand[j]}} & cand[j]);
      end
    end
  end

  // ---------------------------------------------------------------
  // List registers
  // ---------------------------------------------------------------
  // The list holds in every cycle without a candidate, so it runs on a
  // gate of its own, on the free clock under the root gate's enable.
  logic list_clk;

  usfd_clock_gate u_gate_list (
    .clk         (free_clk),
    .enable      (root_enable & (cand_valid | clear | rst)),
    .test_enable (scan_en),
    .gclk        (list_clk)
  );

  // An invalid entry must read as zero, so clear and reset zero every field.
  always_ff @(posedge list_clk) begin
    if (rst || clear) begin
      entries <= '0;
    end else begin
      entries <= merged;
    end
  end

endmodule
