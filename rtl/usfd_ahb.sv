// ---------------------------------------------------------------
// usfd_ahb.sv : AHB-Lite slave and fabric side of the bridge
// ---------------------------------------------------------------
module usfd_ahb (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        compute_rst,
  input  logic        irq_level,
  output logic        irq,

  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  logic compute_in_reset;
  logic ack_sync;
  logic accept;
  logic refuse;
  logic raise;
  logic answer;
  logic abort;
  logic wait_q;
  logic error_first_q;
  logic error_second_q;

  // ---------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------
  // The compute reset copy resets to "running": a request raised before the
  // copy shows the reset is dropped with ERROR two cycles later.
  usfd_sync #(.RESET_VALUE(1'b0)) u_compute_rst_sync (
    .clk (hclk),
    .rst (hrst),
    .d   (compute_rst),
    .q   (compute_in_reset)
  );

  usfd_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk (hclk),
    .rst (hrst),
    .d   (ack),
    .q   (ack_sync)
  );

  usfd_sync #(.RESET_VALUE(1'b0)) u_irq_sync (
    .clk (hclk),
    .rst (hrst),
    .d   (irq_level),
    .q   (irq)
  );

  // ---------------------------------------------------------------
  // Transfer decode
  // ---------------------------------------------------------------
  assign accept = hsel & hready & htrans[1];
  assign refuse = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | compute_in_reset;

  // A new request waits for the previous acknowledge to fall.
  assign raise  = wait_q & ~req & ~ack_sync & ~compute_in_reset;
  assign answer = wait_q & req & ack_sync & ~compute_in_reset;
  assign abort  = wait_q & compute_in_reset;

  // ---------------------------------------------------------------
  // Handshake and response state
  // ---------------------------------------------------------------
  // An address phase taken while the synchronized reset is still active is answered
  // with ERROR, so the first error flop loads accept instead of clearing.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      req            <= 1'b0;
      wait_q         <= 1'b0;
      error_first_q  <= accept;
      error_second_q <= error_first_q;
    end else begin
      if (abort || answer) begin
        req <= 1'b0;
      end else if (raise) begin
        req <= 1'b1;
      end

      if (abort || answer) begin
        wait_q <= 1'b0;
      end else if (accept && !refuse) begin
        wait_q <= 1'b1;
      end

      error_first_q  <= (accept & refuse) | abort | (answer & rsp_error);
      error_second_q <= error_first_q;
    end
  end

  // ---------------------------------------------------------------
  // Held request and response
  // ---------------------------------------------------------------
  // No reset here: the compute side may still sample these after a fabric
  // reset, so they change only on a new transfer.
  // The held access and the read data load in single cycles of a transfer,
  // so they run on a gate of their own.
  logic held_clk;

  usfd_clock_gate u_gate_held (
    .clk         (hclk),
    .enable      (accept | raise | answer | hrst),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (accept && !hrst) begin
      req_addr  <= haddr[11:2];
      req_write <= hwrite;
    end

    if (raise && !hrst) begin
      req_wdata <= hwdata;
    end

    if (answer && !hrst) begin
      hrdata <= rsp_rdata;
    end
  end

  assign hreadyout = ~(wait_q | error_first_q);
  assign hresp     = error_first_q | error_second_q;

  // SEQ and NONSEQ are served alike.
  logic unused_htrans;
  assign unused_htrans = htrans[0];

endmodule
