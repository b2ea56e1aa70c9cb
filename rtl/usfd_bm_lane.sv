// ---------------------------------------------------------------
// usfd_bm_lane.sv : squared error magnitude plus scaled metric
// ---------------------------------------------------------------
module usfd_bm_lane #(
  parameter int SUM_WIDTH = 34
) (
  input  logic [15:0]          operand_i,
  input  logic [15:0]          operand_q,
  input  logic [SUM_WIDTH-1:0] metric,
  output logic [SUM_WIDTH-1:0] total
);

  // Operands are {sign, a} with |e| = a + sign, so |e|^2 = a^2 + sign * (2a + 1).
  logic [14:0] mag_i;
  logic [14:0] mag_q;

  assign mag_i = operand_i[14:0];
  assign mag_q = operand_q[14:0];

  // ---------------------------------------------------------------
  // Squarer partial products
  // ---------------------------------------------------------------
  // Row k holds a[k] at weight 2k and a[k] & a[j] at weight k + j + 1 for
  // every j above k, which folds the symmetric half of the product array.
  logic [14:0][29:0] rows_i;
  logic [14:0][29:0] rows_q;
  logic [29:0]       row_i;
  logic [29:0]       row_q;

  always_comb begin
    for (int k = 0; k < 15; k++) begin
      row_i = '0;
      row_q = '0;
      row_i[2*k] = mag_i[k];
      row_q[2*k] = mag_q[k];
      for (int j = k + 1; j < 15; j++) begin
        row_i[k+j+1] = mag_i[k] & mag_i[j];
        row_q[k+j+1] = mag_q[k] & mag_q[j];
      end
      rows_i[k] = row_i;
      rows_q[k] = row_q;
    end
  end

  // ---------------------------------------------------------------
  // Sum of squares and metric
  // ---------------------------------------------------------------
  always_comb begin
    total = metric;
    total = total + SUM_WIDTH'({16{operand_i[15]}} & {mag_i, 1'b1});
    total = total + SUM_WIDTH'({16{operand_q[15]}} & {mag_q, 1'b1});
    for (int k = 0; k < 15; k++) begin
      total = total + SUM_WIDTH'(rows_i[k]) + SUM_WIDTH'(rows_q[k]);
    end
  end

endmodule
