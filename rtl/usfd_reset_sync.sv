// ---------------------------------------------------------------
// usfd_reset_sync.sv : reset synchronizer, active-high output
// ---------------------------------------------------------------
module usfd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic meta;

  // Both stages load the raw level, so the reset asserts two edges after
  // the pin falls and releases two edges after it rises.
  always_ff @(posedge clk) begin
    meta <= ~rst_n_async;
    rst  <= meta;
  end

endmodule
