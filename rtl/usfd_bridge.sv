// ---------------------------------------------------------------
// usfd_bridge.sv : compute side of the register bridge
// ---------------------------------------------------------------
module usfd_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        req,
  input  logic [9:0]  req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  logic req_sync;
  logic armed_q;
  logic active_q;
  logic response_q;
  logic issue;

  // ---------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------
  // The copy resets high, so that a request still standing when the reset
  // ends is never taken for a new one.
  usfd_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_sync)
  );

  assign issue = armed_q & req_sync & ~active_q & ~ack;

  // ---------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q    <= 1'b0;
      active_q   <= 1'b0;
      reg_req    <= 1'b0;
      response_q <= 1'b0;
      ack        <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed_q <= 1'b1;
      end

      if (issue) begin
        active_q <= 1'b1;
      end else if (response_q) begin
        active_q <= 1'b0;
      end

      reg_req    <= issue;
      response_q <= reg_req;

      if (response_q) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Held access and response
  // ---------------------------------------------------------------
  // The fabric side samples the response only while ack is high, so these
  // registers need no reset. They load in three cycles of an access and run
  // on a gate of their own.
  logic held_clk;

  usfd_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (issue | reg_req | response_q | rst),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (issue) begin
      reg_addr  <= req_addr;
      reg_write <= req_write;
      reg_wdata <= req_wdata;
    end

    if (reg_req) begin
      rsp_error <= reg_error;
    end

    if (response_q) begin
      rsp_rdata <= reg_rdata;
    end
  end

endmodule
