// ---------------------------------------------------------------
// usfd_cmac.sv : one complex multiply-accumulate lane
// ---------------------------------------------------------------
module usfd_cmac (
  input  logic        clk,
  input  logic        operand_load,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [11:0] coef_i,
  input  logic [11:0] coef_q,
  input  logic        accumulate,
  input  logic        restart,
  input  logic [31:0] bias,
  input  logic        resolve,
  output logic [31:0] sum_re,
  output logic [31:0] sum_im
);

  // Every Booth row carries an inverted sign bit in place of its sign
  // extension. The extensions removed from the twelve rows of a product pair
  // add up to this constant (modulo 2^32).
  localparam logic [31:0] SIGN_FIX = 32'hEAAC_0000;

  // Radix-4 Booth digits of a 12-bit coefficient, {neg, two, one} each
  function automatic logic [5:0][2:0] booth_digits(input logic [11:0] b);
    logic [12:0]     bx;
    logic            one;
    logic            two;
    logic            neg;
    logic [5:0][2:0] digits;
    bx = {b, 1'b0};
    for (int i = 0; i < 6; i++) begin
      one = bx[2*i+1] ^ bx[2*i];
      two = (bx[2*i+2] & ~bx[2*i+1] & ~bx[2*i]) | (~bx[2*i+2] & bx[2*i+1] & bx[2*i]);
      neg = bx[2*i+2];
      digits[i] = {neg, two, one};
    end
    return digits;
  endfunction

  // Booth rows of one 16 x 12 product
  // Row 6 holds only the negate bit of the last digit, at bit 10.
  function automatic logic [6:0][31:0] booth_rows(input logic [15:0] a, input logic [5:0][2:0] digits, input logic negate);
    logic [17:0]      single;
    logic [17:0]      double;
    logic [17:0]      partial;
    logic [2:0]       digit;
    logic             neg;
    logic [31:0]      row;
    logic [6:0][31:0] rows;
    single = {{2{a[15]}}, a};
    double = {a[15], a, 1'b0};
    rows = '0;
    for (int i = 0; i < 6; i++) begin
      digit = digits[i];
      neg = digit[2] ^ negate;
      partial = (({18{digit[0]}} & single) | ({18{digit[1]}} & double)) ^ {18{neg}};
      row = rows[i];
      row[2*i +: 18] = {~partial[17], partial[16:0]};
      rows[i] = row;
      row = '0;
      row[2*i] = neg;
      rows[i+1] = row;
    end
    return rows;
  endfunction

  function automatic logic [1:0][31:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [1:0][31:0] pair;
    pair[0] = a ^ b ^ c;
    pair[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return pair;
  endfunction

  // Wallace reduction of 13 rows to a sum and carry pair
  function automatic logic [1:0][31:0] reduce13(input logic [12:0][31:0] rows);
    logic [8:0][31:0] level1;
    logic [5:0][31:0] level2;
    logic [3:0][31:0] level3;
    logic [2:0][31:0] level4;
    logic [1:0][31:0] pair;
    for (int g = 0; g < 4; g++) begin
      pair = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level1[2*g] = pair[0];
      level1[2*g+1] = pair[1];
    end
    level1[8] = rows[12];
    for (int g = 0; g < 3; g++) begin
      pair = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g] = pair[0];
      level2[2*g+1] = pair[1];
    end
    for (int g = 0; g < 2; g++) begin
      pair = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g] = pair[0];
      level3[2*g+1] = pair[1];
    end
    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return compress(level4[0], level4[1], level4[2]);
  endfunction

  // Operand registers, held while no product is needed
  logic [15:0]     operand_i;
  logic [15:0]     operand_q;
  logic [5:0][2:0] digits_i;
  logic [5:0][2:0] digits_q;

  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand_i <= sample_i;
      operand_q <= sample_q;
      digits_i <= booth_digits(coef_i);
      digits_q <= booth_digits(coef_q);
    end
  end

  // Partial products of (I + jQ)(ci + j cq)
  logic [6:0][31:0]  rows_ac;
  logic [6:0][31:0]  rows_bd;
  logic [6:0][31:0]  rows_ad;
  logic [6:0][31:0]  rows_bc;
  logic [12:0][31:0] rows_re;
  logic [12:0][31:0] rows_im;
  logic [1:0][31:0]  product_re;
  logic [1:0][31:0]  product_im;

  always_comb begin
    rows_ac = booth_rows(operand_i, digits_i, 1'b0);
    rows_bd = booth_rows(operand_q, digits_q, 1'b1);
    rows_ad = booth_rows(operand_i, digits_q, 1'b0);
    rows_bc = booth_rows(operand_q, digits_i, 1'b0);

    for (int r = 0; r < 6; r++) begin
      rows_re[r] = rows_ac[r];
      rows_re[r+6] = rows_bd[r];
      rows_im[r] = rows_ad[r];
      rows_im[r+6] = rows_bc[r];
    end
    rows_re[12] = SIGN_FIX | {20'd0, rows_ac[6][10] & rows_bd[6][10], rows_ac[6][10] ^ rows_bd[6][10], 10'd0};
    rows_im[12] = SIGN_FIX | {20'd0, rows_ad[6][10] & rows_bc[6][10], rows_ad[6][10] ^ rows_bc[6][10], 10'd0};

    product_re = reduce13(rows_re);
    product_im = reduce13(rows_im);
  end

  // Carry-save accumulators, restarting from the rounding bias
  logic [1:0][31:0] acc_re;
  logic [1:0][31:0] acc_im;
  logic [1:0][31:0] base_re;
  logic [1:0][31:0] base_im;
  logic [1:0][31:0] partial_re;
  logic [1:0][31:0] partial_im;
  logic [1:0][31:0] next_re;
  logic [1:0][31:0] next_im;

  always_comb begin
    base_re = restart ? {32'd0, bias} : acc_re;
    base_im = restart ? {32'd0, bias} : acc_im;
    partial_re = compress(product_re[0], product_re[1], base_re[0]);
    partial_im = compress(product_im[0], product_im[1], base_im[0]);
    next_re = compress(partial_re[0], partial_re[1], base_re[1]);
    next_im = compress(partial_im[0], partial_im[1], base_im[1]);
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      acc_re <= next_re;
      acc_im <= next_im;
    end
  end

  // Carry-propagate once a sum is complete
  always_ff @(posedge clk) begin
    if (resolve) begin
      sum_re <= acc_re[0] + acc_re[1];
      sum_im <= acc_im[0] + acc_im[1];
    end
  end

endmodule
