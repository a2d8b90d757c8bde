// Halfband decimate-by-two for every channel with one multiply-accumulate each for I and Q. A
// sample shifts into its channel's 15-entry delay lines, and every second sample of a channel
// starts five select, pre-add, multiply and accumulate steps over the folded taps of that channel.
// The result is ready 8 cycles after the sample, so the next accepted sample (8 cycles on at the
// earliest) can start the next one.
module halfband_decimator #(
  parameter int CHANNELS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     sample_valid,
  input  logic [2:0]               sample_channel,
  input  logic [11:0]              sample_i,
  input  logic [11:0]              sample_q,
  output logic                     out_valid,
  output logic [2:0]               out_channel,
  output logic signed [12:0]       out_i,
  output logic signed [12:0]       out_q
);

  logic [CHANNELS-1:0][14:0][11:0] line_i;
  logic [CHANNELS-1:0][14:0][11:0] line_q;
  logic [CHANNELS-1:0]             odd_count;
  logic                            start;

  // Delay lines and input parity
  always_comb begin
    start = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (sample_channel == 3'(c)) begin
        start = sample_valid & odd_count[c];
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_line
    logic take;

    assign take = sample_valid && sample_channel == 3'(c);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        odd_count[c] <= 1'b0;
      end else if (clear) begin
        odd_count[c] <= 1'b0;
      end else if (take) begin
        odd_count[c] <= ~odd_count[c];
      end
    end

    // The load condition stands alone as the outer if, because Yosys puts no clock gate on a flop whose
    // synchronous clear outranks its enable.
    always_ff @(posedge clk) begin
      if (clear || take) begin
        if (clear) begin
          line_i[c] <= '0;
          line_q[c] <= '0;
        end else begin
          line_i[c] <= {line_i[c][13:0], sample_i};
          line_q[c] <= {line_q[c][13:0], sample_q};
        end
      end
    end
  end

  // Step sequencer
  logic [2:0] step;
  logic       stepping;
  logic [2:0] channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      step <= '0;
      channel <= '0;
    end else if (clear) begin
      stepping <= 1'b0;
      step <= '0;
    end else if (start) begin
      stepping <= 1'b1;
      step <= '0;
      channel <= sample_channel;
    end else if (stepping) begin
      stepping <= step != 3'd4;
      step <= step + 3'd1;
    end
  end

  // Taps and coefficients of each step. The centre tap enters as d[7] + d[7] with half its
  // coefficient (1024 for 2048), so every coefficient fits 12 bits.
  logic [3:0]         tap_newer;
  logic [3:0]         tap_older;
  logic signed [11:0] coefficient;

  always_comb begin
    case (step)
      3'd0: begin
        tap_newer = 4'd7;
        tap_older = 4'd7;
        coefficient = 12'sd1024;
      end
      3'd1: begin
        tap_newer = 4'd6;
        tap_older = 4'd8;
        coefficient = 12'sd1223;
      end
      3'd2: begin
        tap_newer = 4'd4;
        tap_older = 4'd10;
        coefficient = -12'sd241;
      end
      3'd3: begin
        tap_newer = 4'd2;
        tap_older = 4'd12;
        coefficient = 12'sd45;
      end
      default: begin
        tap_newer = 4'd0;
        tap_older = 4'd14;
        coefficient = -12'sd3;
      end
    endcase
  end

  logic [14:0][11:0] channel_i;
  logic [14:0][11:0] channel_q;

  always_comb begin
    channel_i = '0;
    channel_q = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel == 3'(c)) begin
        channel_i = line_i[c];
        channel_q = line_q[c];
      end
    end
  end

  // Pre-add
  logic signed [11:0] newer_i;
  logic signed [11:0] older_i;
  logic signed [11:0] newer_q;
  logic signed [11:0] older_q;
  logic signed [12:0] folded_i;
  logic signed [12:0] folded_q;
  logic signed [11:0] weight;
  logic [2:0]         select_flags;

  assign newer_i = channel_i[tap_newer];
  assign older_i = channel_i[tap_older];
  assign newer_q = channel_q[tap_newer];
  assign older_q = channel_q[tap_older];

  // Pre-add and multiply are clocked only for a step in them, because the accumulator takes a product only
  // under multiply_flags[0]. A clear drops the flags, so a step it cuts off is never read.
  always_ff @(posedge clk) begin
    if (stepping) begin
      folded_i <= newer_i + older_i;
      folded_q <= newer_q + older_q;
      weight <= coefficient;
    end
  end

  // Multiply
  logic signed [24:0] product_i;
  logic signed [24:0] product_q;
  logic [2:0]         multiply_flags;

  always_ff @(posedge clk) begin
    if (select_flags[0]) begin
      product_i <= folded_i * weight;
      product_q <= folded_q * weight;
    end
  end

  // Accumulate
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic               sum_done;

  always_ff @(posedge clk) begin
    if (multiply_flags[1]) begin
      sum_i <= product_i;
      sum_q <= product_q;
    end else if (multiply_flags[0]) begin
      sum_i <= sum_i + product_i;
      sum_q <= sum_q + product_q;
    end
  end

  // Step flags through the pipeline: [0] valid, [1] first step, [2] last step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_flags <= '0;
      multiply_flags <= '0;
      sum_done <= 1'b0;
      out_valid <= 1'b0;
    end else if (clear) begin
      select_flags <= '0;
      multiply_flags <= '0;
      sum_done <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      select_flags <= {stepping && step == 3'd4, stepping && step == 3'd0, stepping};
      multiply_flags <= select_flags;
      sum_done <= multiply_flags[0] & multiply_flags[2];
      out_valid <= sum_done;
    end
  end

  // Round to 13 bits
  logic signed [24:0] rounded_i;
  logic signed [24:0] rounded_q;

  assign rounded_i = sum_i + 25'sd2048;
  assign rounded_q = sum_q + 25'sd2048;

  always_ff @(posedge clk) begin
    if (sum_done) begin
      out_i <= rounded_i[24:12];
      out_q <= rounded_q[24:12];
      out_channel <= channel;
    end
  end

endmodule
