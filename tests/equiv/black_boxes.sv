// The butterfly and the twiddle table as black boxes, the same on both sides of the proof
(* blackbox *)
module fft_butterfly (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [15:0] twiddle_cos_magnitude,
  input  logic        twiddle_cos_negative,
  input  logic [15:0] twiddle_sin,
  input  logic        exchange,
  output logic [31:0] result_a,
  output logic [31:0] result_b
);
endmodule

(* blackbox *)
module twiddle_rom (
  input  logic [6:0]  index,
  output logic [14:0] value
);
endmodule

// Stand-in for the squarer, the same on both sides. The stream argument needs each stage to be a function
// of the stage before, not the squares themselves, and a multiplier's copies in different cycles are beyond
// the SAT steps of the proof.
module square_sum_csa (
  input  logic [15:0] a,
  input  logic [15:0] a_inverted,
  input  logic [15:0] b,
  input  logic [15:0] b_inverted,
  output logic [31:0] sum,
  output logic [31:0] carry
);
  assign sum = {a ^ b_inverted, b + a_inverted};
  assign carry = {a & b, a_inverted | b_inverted};
endmodule
