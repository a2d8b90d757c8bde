// Replay of one window from a sample ring into the FFT fill. We read one ring word in every read slot and keep
// the last two words, so a pair and the sample after it can come from either, and each word gives two pairs, in
// the cycle it arrives and the next. A window that does not start on a word boundary, or starts at a fraction of
// a sample, reads one extra word, whose first only fills the word pair. Fractional windows are interpolated in
// eighths between neighbouring samples, refinement windows have their band edges zeroed, and the table oscillator
// steps once a pair for the dechirp.
module replay #(
  parameter int CHANNELS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       job_start,
  input  logic [2:0]                 job_channel,
  input  logic [23:0]                job_window,
  input  logic [1:0]                 job_sf,
  input  logic [23:0]                job_f0,
  input  logic [23:0]                job_r,
  input  logic [1:0]                 job_refine,
  input  logic [2:0]                 job_fraction,
  input  logic                       read_phase,
  output logic [CHANNELS-1:0]        ring_read,
  output logic [7:0]                 ring_read_address,
  input  logic [CHANNELS-1:0][63:0]  ring_read_data,
  output logic                       fill_valid,
  output logic [7:0]                 fill_pair,
  output logic [31:0]                fill_even,
  output logic [31:0]                fill_odd
);

  logic [2:0]  channel;
  logic [2:0]  lane_base;
  logic [7:0]  words_left;
  logic        read_issued;
  logic [1:0]  read_delay;
  logic        word_arrived;
  logic        skip_word;
  logic        emit_second;
  logic        emit;
  logic [3:0]  valid_delay;
  logic [63:0] word_selected;
  logic [63:0] word_current;
  logic [63:0] word_previous;

  // Job fields, taken at job_start and used from the cycle after it, so that job_start, which comes
  // from the far end of the block, only enables these flops and sets start. The first read request
  // is formed from start directly, so the reads go out in the same slots as they would from
  // job_start.
  logic        start;
  logic [2:0]  start_channel;
  logic [9:0]  start_window;
  logic [1:0]  start_sf;
  logic [23:0] start_f0;
  logic [23:0] start_r;
  logic [1:0]  start_refine;
  logic [2:0]  start_fraction;

  always_ff @(posedge clk) begin
    if (job_start) begin
      start_channel <= job_channel;
      start_window <= job_window[9:0];
      start_sf <= job_sf;
      start_f0 <= job_f0;
      start_r <= job_r;
      start_refine <= job_refine;
      start_fraction <= job_fraction;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= job_start;
    end
  end

  // Job setup. A fractional window needs sample w + N as well, so it reads like a misaligned one.
  logic       misaligned;
  logic [7:0] quarter_length;

  assign misaligned = (start_window[1:0] != 2'd0) | (start_fraction != 3'd0);
  assign quarter_length = start_sf[1] ? 8'd128 : (start_sf[0] ? 8'd64 : 8'd32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
      lane_base <= '0;
      skip_word <= 1'b0;
    end else if (start) begin
      channel <= start_channel;
      lane_base <= misaligned ? {1'b0, start_window[1:0]} : 3'd4;
      skip_word <= misaligned;
    end else if (word_arrived) begin
      skip_word <= 1'b0;
    end
  end

  // Ring reads, one word in each read slot. The request is registered in the cycle before the
  // slot so that enable and address reach the macro straight from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
      ring_read_address <= '0;
      ring_read <= '0;
      read_issued <= 1'b0;
    end else begin
      if (start) begin
        words_left <= quarter_length + {7'd0, misaligned};
        ring_read_address <= start_window[9:2];
      end else if (read_issued) begin
        words_left <= words_left - 8'd1;
        ring_read_address <= ring_read_address + 8'd1;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        ring_read[c] <= !read_phase && ((start && start_channel == 3'(c)) || (words_left != 8'd0 && channel == 3'(c)));
      end
      read_issued <= !read_phase && (start || words_left != 8'd0);
    end
  end

  // Read data returns two cycles after the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      word_arrived <= 1'b0;
    end else begin
      read_delay <= {read_delay[0], read_issued};
      word_arrived <= read_delay[1];
    end
  end

  always_comb begin
    word_selected = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel == 3'(c)) begin
        word_selected = ring_read_data[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_delay[1]) begin
      word_current <= word_selected;
      word_previous <= word_current;
    end
  end

  // Pair emission: the arrival cycle and the one after it, each taking two lanes and the lane after them
  logic        emit_first;
  logic [2:0]  lane_even;
  logic [2:0]  lane_odd;
  logic [2:0]  lane_next;
  logic [7:0][15:0] lanes;

  assign emit_first = word_arrived && !skip_word;
  assign emit = emit_first || emit_second;
  assign lanes = {word_current, word_previous};

  // The lane pair of the coming cycle is registered, the second half two lanes on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_second <= 1'b0;
      lane_even <= '0;
      lane_odd <= '0;
      lane_next <= '0;
    end else begin
      emit_second <= emit_first;
      lane_even <= emit_first ? lane_base + 3'd2 : lane_base;
      lane_odd <= emit_first ? lane_base + 3'd3 : lane_base + 3'd1;
      lane_next <= emit_first ? lane_base + 3'd4 : lane_base + 3'd2;
    end
  end

  // Pairs emitted so far, for the band-edge masks
  logic [7:0] emit_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_count <= '0;
    end else if (start || emit) begin
      emit_count <= start ? 8'd0 : emit_count + 8'd1;
    end
  end

  // Samples n >= N/2 of an up refinement and n < N/8 or n >= 7N/8 of a down refinement are replaced by 0.
  // Both bounds are even, so whole pairs are masked.
  logic [7:0] up_end;
  logic [7:0] down_begin;
  logic [7:0] down_end;
  logic       edge_zero;

  assign up_end = quarter_length;
  assign down_begin = quarter_length >> 2;
  assign down_end = quarter_length + (quarter_length >> 1) + (quarter_length >> 2);
  assign edge_zero = ((start_refine == 2'd1) & (emit_count >= up_end))
                   | ((start_refine == 2'd2) & ((emit_count < down_begin) | (emit_count >= down_end)));

  // Sample at fraction / 8 of the way to the next one, for I and Q alike:
  // ((8 - fraction) * near + fraction * far + 4) >>> 3, formed as near + ((fraction * (far - near) + 4) >>> 3),
  // which stays within 8 bits. A fraction of 0 gives near.
  function automatic logic [7:0] between(input logic [7:0] near, input logic [7:0] far, input logic [2:0] fraction);
    logic [12:0] step;
    logic [12:0] weighted;
    step = {{5{far[7]}}, far} - {{5{near[7]}}, near};
    weighted = (fraction[2] ? step << 2 : 13'd0) + (fraction[1] ? step << 1 : 13'd0) + (fraction[0] ? step : 13'd0)
             + 13'd4;
    return near + weighted[10:3];
  endfunction

  function automatic logic [15:0] interpolate(input logic [15:0] near, input logic [15:0] far,
                                              input logic [2:0] fraction);
    return {between(near[15:8], far[15:8], fraction), between(near[7:0], far[7:0], fraction)};
  endfunction

  // Oscillator, two cycles from advance to cosine and sine. It loads two cycles after the job start, so that
  // the load can leave a flop, and is ready before the first pair, which comes five cycles after the job start
  // at the earliest.
  logic        oscillator_load;
  logic [3:0]  sign_ahead;
  logic [8:0]  sin_even;
  logic [8:0]  cos_even;
  logic [8:0]  sin_odd;
  logic [8:0]  cos_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oscillator_load <= 1'b0;
    end else begin
      oscillator_load <= start;
    end
  end

  table_oscillator u_oscillator (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (oscillator_load),
    .f0            (start_f0),
    .r             (start_r),
    .advance       (emit),
    .lookup_enable (valid_delay[0]),
    .sign_ahead    (sign_ahead),
    .sin_even      (sin_even),
    .cos_even      (cos_even),
    .sin_odd       (sin_odd),
    .cos_odd       (cos_odd)
  );

  // Samples wait two cycles for the oscillator, the second as radix-4 Booth digits for the dechirp. Each digit
  // keeps its magnitude select (two, one) and gets one sign per product, the digit's sign combined with the sign of
  // cosine or sine, which the oscillator gives a cycle ahead. The rows of -x_i sin take the opposite sign.
  typedef struct packed {
    logic [3:0][1:0] i_select;
    logic [3:0][1:0] q_select;
    logic [3:0]      i_cos_negative;
    logic [3:0]      q_sin_negative;
    logic [3:0]      q_cos_negative;
    logic [3:0]      i_sin_negative;
  } digits_t;

  function automatic digits_t booth_digits(input logic [15:0] sample, input logic sin_negative,
                                           input logic cos_negative);
    digits_t         digits;
    logic [8:0]      i_extended;
    logic [8:0]      q_extended;
    logic [3:0][1:0] i_select;
    logic [3:0][1:0] q_select;
    logic [3:0]      i_cos_negative;
    logic [3:0]      q_sin_negative;
    logic [3:0]      q_cos_negative;
    logic [3:0]      i_sin_negative;
    logic [1:0]      i_pair;
    logic [1:0]      q_pair;
    i_extended = {sample[15:8], 1'b0};
    q_extended = {sample[7:0], 1'b0};
    for (int position = 0; position < 4; position++) begin
      i_pair[0] = i_extended[2 * position + 1] ^ i_extended[2 * position];
      i_pair[1] = (i_extended[2 * position + 2] && !i_extended[2 * position + 1] && !i_extended[2 * position])
               || (!i_extended[2 * position + 2] && i_extended[2 * position + 1] && i_extended[2 * position]);
      q_pair[0] = q_extended[2 * position + 1] ^ q_extended[2 * position];
      q_pair[1] = (q_extended[2 * position + 2] && !q_extended[2 * position + 1] && !q_extended[2 * position])
               || (!q_extended[2 * position + 2] && q_extended[2 * position + 1] && q_extended[2 * position]);
      i_select[position] = i_pair;
      q_select[position] = q_pair;
      i_cos_negative[position] = i_extended[2 * position + 2] ^ cos_negative;
      q_sin_negative[position] = q_extended[2 * position + 2] ^ sin_negative;
      q_cos_negative[position] = q_extended[2 * position + 2] ^ cos_negative;
      i_sin_negative[position] = !(i_extended[2 * position + 2] ^ sin_negative);
    end
    digits.i_select = i_select;
    digits.q_select = q_select;
    digits.i_cos_negative = i_cos_negative;
    digits.q_sin_negative = q_sin_negative;
    digits.q_cos_negative = q_cos_negative;
    digits.i_sin_negative = i_sin_negative;
    return digits;
  endfunction

  logic [15:0] sample_even;
  logic [15:0] sample_odd;
  digits_t     even_digits;
  digits_t     odd_digits;

  // Each stage up to fill_even and fill_odd is clocked only while a pair is in it, since the FFT fill reads
  // them only under fill_valid. In that cycle a stage takes what it would take if clocked every cycle.
  always_ff @(posedge clk) begin
    if (emit) begin
      sample_even <= edge_zero ? 16'd0 : interpolate(lanes[lane_even], lanes[lane_odd], start_fraction);
      sample_odd <= edge_zero ? 16'd0 : interpolate(lanes[lane_odd], lanes[lane_next], start_fraction);
    end
    if (valid_delay[0]) begin
      even_digits <= booth_digits(sample_even, sign_ahead[0], sign_ahead[1]);
      odd_digits <= booth_digits(sample_odd, sign_ahead[2], sign_ahead[3]);
    end
  end

  // Pair numbers are counted at the output, where the pairs leave in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      fill_pair <= '0;
    end else begin
      valid_delay <= {valid_delay[2:0], emit};
      if (start) begin
        fill_pair <= '0;
      end else if (fill_valid) begin
        fill_pair <= fill_pair + 8'd1;
      end
    end
  end

  assign fill_valid = valid_delay[3];

  // Dechirp of both samples
  dechirp u_dechirp_even (
    .clk            (clk),
    .vector_enable  (valid_delay[1]),
    .result_enable  (valid_delay[2]),
    .i_select       (even_digits.i_select),
    .q_select       (even_digits.q_select),
    .i_cos_negative (even_digits.i_cos_negative),
    .q_sin_negative (even_digits.q_sin_negative),
    .q_cos_negative (even_digits.q_cos_negative),
    .i_sin_negative (even_digits.i_sin_negative),
    .cos_magnitude  (cos_even),
    .sin_magnitude  (sin_even),
    .result         (fill_even)
  );

  dechirp u_dechirp_odd (
    .clk            (clk),
    .vector_enable  (valid_delay[1]),
    .result_enable  (valid_delay[2]),
    .i_select       (odd_digits.i_select),
    .q_select       (odd_digits.q_select),
    .i_cos_negative (odd_digits.i_cos_negative),
    .q_sin_negative (odd_digits.q_sin_negative),
    .q_cos_negative (odd_digits.q_cos_negative),
    .i_sin_negative (odd_digits.i_sin_negative),
    .cos_magnitude  (cos_odd),
    .sin_magnitude  (sin_odd),
    .result         (fill_odd)
  );

  // A new job must not start while the previous one is still in flight
  always_ff @(posedge clk) begin
    if (rst_n && job_start) begin
      assert (words_left == 8'd0 && !read_issued && read_delay == 2'd0 && !word_arrived && !emit_second && valid_delay == 4'd0);
    end
  end

endmodule
