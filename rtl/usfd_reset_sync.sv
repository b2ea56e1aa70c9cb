// ---------------------------------------------------------------
// usfd_reset_sync.sv : reset synchronizer, active-high output
// ---------------------------------------------------------------
// ASYNC_ASSERT = 0: both stages load the raw level, so the reset asserts
// two edges after the pin falls and releases two edges after it rises.
// ASYNC_ASSERT = 1: the pin sets both stages at once, so the reset asserts
// as the pin falls and releases two edges after it rises.
module usfd_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic meta;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_n_async) begin
      if (!rst_n_async) begin
        meta <= 1'b1;
        rst  <= 1'b1;
      end else begin
        meta <= 1'b0;
        rst  <= meta;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      meta <= ~rst_n_async;
      rst  <= meta;
    end
  end

endmodule
