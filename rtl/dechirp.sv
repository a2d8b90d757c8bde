// Complex multiply of one sample by exp(-j theta) in two cycles. The sample arrives as radix-4 Booth digits,
// each a magnitude select (two, one) and, for each of the four products, the sign of its row, which already
// holds the sign of cosine or sine. Cosine and sine arrive as magnitudes, so a row only selects the magnitude or
// twice it and inverts it when negative. The first cycle reduces the rows in carry-save form and the second adds
// the two vectors of each part. Everything is summed modulo 2^18, which holds both sums exactly because
// |x| <= 128 and |table| <= 511.
module dechirp (
  input  logic            clk,
  input  logic            vector_enable,
  input  logic            result_enable,
  input  logic [3:0][1:0] i_select,
  input  logic [3:0][1:0] q_select,
  input  logic [3:0]      i_cos_negative,
  input  logic [3:0]      q_sin_negative,
  input  logic [3:0]      q_cos_negative,
  input  logic [3:0]      i_sin_negative,
  input  logic [8:0]      cos_magnitude,
  input  logic [8:0]      sin_magnitude,
  output logic [31:0]     result
);

  // Every row and partial sum is kept in a 32-bit word, so that simulation works on whole words. Only bits 17:0
  // are summed into the result, and carries only move up, so the upper bits never reach them.

  // Row of one digit: 0, m or 2m shifted by two bits a digit, inverted when negative. The +1 that completes a
  // negative row goes into the free low bits of the next row of the same product.
  function automatic logic [31:0] digit_row(input logic [1:0] digit, input logic [8:0] magnitude,
                                            input logic negative, input int position);
    logic [10:0] multiple;
    multiple = digit[0] ? {2'b00, magnitude} : (digit[1] ? {1'b0, magnitude, 1'b0} : 11'd0);
    return 32'(({7'd0, multiple} ^ {18{negative}}) << (2 * position));
  endfunction

  function automatic logic [31:0] csa_sum(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] csa_carry(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Nine rows of x * m + y * n, with the sign of every row of each product given
  function automatic logic [8:0][31:0] product_rows(input logic [3:0][1:0] x, input logic [3:0] x_negative,
                                                    input logic [8:0] m, input logic [3:0][1:0] y,
                                                    input logic [3:0] y_negative, input logic [8:0] n);
    logic [8:0][31:0] rows;
    logic [31:0]      x_row;
    logic [31:0]      y_row;
    for (int position = 0; position < 4; position++) begin
      x_row = digit_row(x[position], m, x_negative[position], position);
      y_row = digit_row(y[position], n, y_negative[position], position);
      if (position > 0) begin
        x_row[2 * position - 2] = x_negative[position - 1];
        y_row[2 * position - 2] = y_negative[position - 1];
      end
      rows[position] = x_row;
      rows[4 + position] = y_row;
    end
    rows[8] = 32'({1'b0, x_negative[3]} + {1'b0, y_negative[3]}) << 6;
    return rows;
  endfunction

  function automatic logic [1:0][17:0] reduce(input logic [8:0][31:0] rows);
    logic [5:0][31:0] level_1;
    logic [3:0][31:0] level_2;
    logic [2:0][31:0] level_3;
    for (int group = 0; group < 3; group++) begin
      level_1[2 * group] = csa_sum(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
      level_1[2 * group + 1] = csa_carry(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      level_2[2 * group] = csa_sum(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
      level_2[2 * group + 1] = csa_carry(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
    end
    level_3[0] = csa_sum(level_2[0], level_2[1], level_2[2]);
    level_3[1] = csa_carry(level_2[0], level_2[1], level_2[2]);
    level_3[2] = level_2[3];
    return {18'(csa_carry(level_3[0], level_3[1], level_3[2])), 18'(csa_sum(level_3[0], level_3[1], level_3[2]))};
  endfunction

  // re = x_i cos + x_q sin and im = x_q cos - x_i sin
  logic [1:0][17:0] real_vectors;
  logic [1:0][17:0] imag_vectors;
  logic [17:0]      real_sum;
  logic [17:0]      imag_sum;

  always_ff @(posedge clk) begin
    if (vector_enable) begin
      real_vectors <= reduce(product_rows(i_select, i_cos_negative, cos_magnitude, q_select, q_sin_negative,
                                          sin_magnitude));
      imag_vectors <= reduce(product_rows(q_select, q_cos_negative, cos_magnitude, i_select, i_sin_negative,
                                          sin_magnitude));
    end
  end

  assign real_sum = real_vectors[0] + real_vectors[1];
  assign imag_sum = imag_vectors[0] + imag_vectors[1];

  always_ff @(posedge clk) begin
    if (result_enable) begin
      result <= {real_sum[17:2], imag_sum[17:2]};
    end
  end

endmodule
