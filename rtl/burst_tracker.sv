// Burst tracker
//
// Every tracked result and every missed window enters a ten-stage pipeline with its row's context in its
// track_valid cycle, so jobs may follow each other at any spacing, and the new row word is written back ten cycles
// later. A data job interpolates its peak on the peak bundle, which the peak detector holds for at least 600 cycles
// after each result, and then runs the loop update, the close decision and the symbol record. A refinement job
// sends the larger neighbour's ratio to the peak through the same reciprocal and multiplier, looks up the fine
// offset in a table and folds it into the row's frequency, with no record. The stages are clocked only while a job
// is in flight.
module burst_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        track_valid,
  input  logic        track_missed,
  input  logic [1:0]  track_refine,
  input  logic        track_acquire,
  input  logic        track_fractional,
  input  logic [4:0]  track_row,
  input  logic [1:0]  track_sf,
  input  logic [23:0] track_f_b,
  input  logic [23:0] track_r_b,
  input  logic [4:0]  track_rate_fraction,
  input  logic [7:0]  track_symbol_count,
  input  logic [2:0]  track_miss_count,
  input  logic        track_closing,
  input  logic [8:0]  peak_bin,
  input  logic [31:0] peak_power,
  input  logic        peak_above,
  input  logic [31:0] left_power,
  input  logic [31:0] right_power,
  input  logic signed [32:0] cross_numerator,
  input  logic [33:0] cross_denominator,
  input  logic [2:0]  loss_limit,
  input  logic [7:0]  max_symbols,
  output logic        tracker_request,
  output logic [7:0]  tracker_address,
  output logic [63:0] tracker_write_data,
  input  logic        tracker_grant,
  output logic        record_valid,
  output logic [31:0] record_data,
  output logic        done_valid,
  output logic [4:0]  done_row,
  output logic        done_close,
  output logic [1:0]  done_reason,
  output logic [7:0]  done_symbol_count,
  output logic [1:0]  done_refine,
  output logic        done_shift_valid,
  output logic [4:0]  done_shift,
  output logic        done_acquire
);

  localparam int LAST = 10;

  typedef struct packed {
    logic [4:0]  row;
    logic [1:0]  sf;
    logic [1:0]  refine;
    logic        acquire;
    logic        fractional;
    logic        missed;
    logic        weak_symbol;
    logic        right_larger;
    logic [23:0] f_b;
    logic [23:0] r_b;
    logic [4:0]  rate_fraction;
    logic [7:0]  count;
    logic [2:0]  miss;
  } symbol_t;

  // Stage occupancy
  logic [LAST:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:1], track_valid};
    end
  end

  // Datapath clock enable. The stages load only while a symbol is entering or in flight, which leaves every
  // symbol's values as before, because each stage reads only earlier stages and the inputs, and every consumer
  // reads the outputs under their valids.
  logic advance;

  assign advance = track_valid || (|stage_valid);

  // Row context
  symbol_t incoming;
  symbol_t marked;
  symbol_t [8:1] symbol;
  logic          right_larger;

  always_comb begin
    incoming.row = track_row;
    incoming.sf = track_sf;
    incoming.refine = track_refine;
    incoming.acquire = track_acquire;
    incoming.fractional = track_fractional;
    incoming.missed = track_missed;
    incoming.weak_symbol = 1'b0;
    incoming.right_larger = 1'b0;
    incoming.f_b = track_f_b;
    incoming.r_b = track_r_b;
    incoming.rate_fraction = track_rate_fraction;
    incoming.count = track_symbol_count;
    incoming.miss = track_miss_count;
    marked = symbol[1];
    marked.weak_symbol = symbol[1].missed || !peak_above;
    marked.right_larger = right_larger;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      symbol[1] <= incoming;
      symbol[2] <= marked;
      for (int stage = 3; stage <= 8; stage++) begin
        symbol[stage] <= symbol[stage - 1];
      end
    end
  end

  // Cycle 1: numerator Pp - Pm and denominator 2*P0 - Pm - Pp, or P0 for a refinement job. Both carry-propagate
  // adds, and those of cycle 6, are parallel-prefix (Kogge-Stone) adders, six levels for 34 bits.
  function automatic logic [33:0] prefix_sum(input logic [33:0] a, input logic [33:0] b, input logic carry_in);
    logic [33:0] propagate;
    logic [33:0] group_generate;
    logic [33:0] group_propagate;
    propagate = a ^ b;
    group_generate = (a & b) | {33'd0, propagate[0] & carry_in};
    group_propagate = propagate;

    // Each level works on whole words, because a loop over single bits simulates many times slower. The
    // shifted-in zeros and the mask of ones leave the positions below the distance as they are.
    for (int distance = 1; distance < 34; distance = 2 * distance) begin
      group_generate = group_generate | (group_propagate & (group_generate << distance));
      group_propagate = group_propagate & ((group_propagate << distance) | ((34'd1 << distance) - 34'd1));
    end
    return propagate ^ {group_generate[32:0], carry_in};
  endfunction

  logic [32:0]        power_difference;
  logic signed [32:0] numerator;
  logic signed [33:0] denominator;
  logic               refinement_next;
  logic               refinement_result;

  // A data job divides the peak detector's Cm - Cp by (2 P0 - Cm - Cp) / 2, a refinement job the neighbours'
  // power difference by P0. The +1 of the negation is the carry input.
  assign power_difference = 33'(prefix_sum({2'b00, right_power}, {2'b11, ~left_power}, 1'b1));

  // The clamp in cycle 7 reads positive and saturated as the stages recompute them from the held peak bundle, not
  // as they were loaded for its job. The selects are therefore held with the bundle. They follow the last job that
  // was not missed, because a missed job uses no peak.
  assign refinement_next = (track_valid && !track_missed) ? (|track_refine) : refinement_result;

  always_ff @(posedge clk) begin
    if (advance) begin
      numerator <= refinement_next ? power_difference : cross_numerator;
      denominator <= refinement_next ? {2'b00, peak_power} : cross_denominator;
      refinement_result <= refinement_next;
    end
  end

  // A tie goes to the left neighbour
  assign right_larger = !numerator[32] && (|numerator[31:0]);

  // Cycle 2: leading one of the denominator at bit e, the six bits below it, and the shifts that follow from e.
  // An OR smeared down the word marks e and every bit below it, so its top edge is the leading one. Each result
  // bit is then an OR over the positions that set it, which keeps the search shallow and word-wide.
  // The masks are flat words of six 33-bit fields, one a weight, because Icarus takes no packed-array parameter.
  function automatic logic [197:0] position_masks(input int offset, input int direction);
    logic [197:0] masks;
    for (int weight = 0; weight < 6; weight++) begin
      for (int position = 0; position <= 32; position++) begin
        masks[33 * weight + position] = 1'(((offset + direction * position) >> weight) & 1);
      end
    end
    return masks;
  endfunction

  localparam logic [197:0] ZEROS_MASKS = position_masks(32, -1);
  localparam logic [197:0] LIMIT_MASKS = position_masks(2, 1);
  localparam logic [197:0] WIDTH_MASKS = position_masks(1, 1);

  function automatic logic [32:0] leading_one(input logic [32:0] word);
    logic [32:0] smeared;
    smeared = word;
    for (int distance = 1; distance <= 32; distance = 2 * distance) begin
      smeared = smeared | (smeared >> distance);
    end
    return smeared & ~(smeared >> 1);
  endfunction

  logic [32:0] magnitude;
  logic [38:0] padded;
  logic [32:0] leading;
  logic        found;
  logic [5:0]  index_next;
  logic [5:0]  zeros_next;
  logic [5:0]  limit_next;
  logic        positive;
  logic [5:0]  index;
  logic [5:0]  leading_zeros;
  logic [5:0]  fit_shift;

  // The smear's levels are kept as wires. Without them synthesis maps the smear as a chain of 33 OR gates, which
  // with the wire to the index flops missed the cycle by 0.6 ns at the clock tree stage.
  (* keep *) logic [32:0] smeared_1;
  (* keep *) logic [32:0] smeared_2;
  (* keep *) logic [32:0] smeared_4;
  (* keep *) logic [32:0] smeared_8;
  (* keep *) logic [32:0] smeared_16;
  logic [32:0] smeared_32;

  assign smeared_1 = denominator[32:0] | (denominator[32:0] >> 1);
  assign smeared_2 = smeared_1 | (smeared_1 >> 2);
  assign smeared_4 = smeared_2 | (smeared_2 >> 4);
  assign smeared_8 = smeared_4 | (smeared_4 >> 8);
  assign smeared_16 = smeared_8 | (smeared_8 >> 16);
  assign smeared_32 = smeared_16 | (smeared_16 >> 32);

  always_comb begin
    magnitude = denominator[32:0];
    padded = {magnitude, 6'd0};
    leading = smeared_32 & ~(smeared_32 >> 1);
    found = |magnitude;
    for (int weight = 0; weight < 6; weight++) begin
      index_next[weight] = |(leading & 33'(padded >> weight));
      zeros_next[weight] = |(leading & ZEROS_MASKS[33 * weight +: 33]);
      limit_next[weight] = |(leading & LIMIT_MASKS[33 * weight +: 33]);
    end
  end

  // Cycle 2 also finds how many bits the numerator needs besides its sign: one more than the highest bit that
  // differs from the sign, the same way.
  logic [31:0] numerator_flipped;
  logic [32:0] flipped_leading;
  logic [5:0]  numerator_width_next;
  logic [5:0]  numerator_width;

  always_comb begin
    numerator_flipped = numerator[31:0] ^ {32{numerator[32]}};
    flipped_leading = leading_one({1'b0, numerator_flipped});
    for (int weight = 0; weight < 6; weight++) begin
      numerator_width_next[weight] = |(flipped_leading & WIDTH_MASKS[33 * weight +: 33]);
    end
  end

  // A refinement job takes eps as 0, so the loop update leaves its rate as it was
  always_ff @(posedge clk) begin
    if (advance) begin
      positive <= !denominator[33] && found && !refinement_result;
      leading_zeros <= zeros_next;
      fit_shift <= limit_next;
      numerator_width <= numerator_width_next;
    end
  end

  // The index flops have a reset only so that synthesis keeps them ahead of the reciprocal table instead of folding
  // them into a registered table read, which would put the leading-one search and the table into one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else if (advance) begin
      index <= index_next;
    end
  end

  // Cycle 3: reciprocal in radix-4 Booth digits, and the numerator aligned so that the quotient always sits at bit
  // 41. A numerator that needs more than e + 2 bits besides its sign always clamps, because R is at least 8256 and
  // the quotient then reaches 64, so the aligned value num << (32 - e) fits 35 bits whenever it is used.
  // A refinement job aligns the larger neighbour one bit higher instead, which puts its ratio at bits 47:39. The
  // neighbour is never above the peak, so it is below 2^(e + 1) and the aligned value fits 34 bits.
  logic [14:0]        reciprocal_next;
  logic [15:0]        multiplier;
  logic [7:0]         digit_one_next;
  logic [7:0]         digit_two_next;
  logic [7:0]         digit_negative_next;
  logic [7:0]         digit_one;
  logic [7:0]         digit_two;
  logic [7:0]         digit_negative;
  logic [31:0]        side_power;
  logic [34:0]        dividend;
  logic signed [34:0] aligned;
  logic               saturated;

  reciprocal_rom u_reciprocal_rom (
    .index (index),
    .value (reciprocal_next)
  );

  always_comb begin
    multiplier = {1'b0, reciprocal_next};
    for (int digit = 0; digit < 8; digit++) begin
      logic low;
      low = (digit == 0) ? 1'b0 : multiplier[2 * digit - 1];
      digit_one_next[digit] = multiplier[2 * digit] ^ low;
      digit_two_next[digit] = (multiplier[2 * digit + 1] && !multiplier[2 * digit] && !low)
                           || (!multiplier[2 * digit + 1] && multiplier[2 * digit] && low);
      digit_negative_next[digit] = multiplier[2 * digit + 1];
    end
  end

  always_comb begin
    side_power = symbol[2].right_larger ? right_power : left_power;
    if (|symbol[2].refine) begin
      dividend = {2'b00, side_power, 1'b0};
    end else begin
      dividend = {{2{numerator[32]}}, numerator};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      digit_one <= digit_one_next;
      digit_two <= digit_two_next;
      digit_negative <= digit_negative_next;
      aligned <= dividend <<< leading_zeros;
      saturated <= numerator_width > fit_shift;
    end
  end

  // The aligned width above rests on this
  always_ff @(posedge clk) begin
    if (stage_valid[2] && (|symbol[2].refine)) begin
      assert (side_power <= peak_power);
    end
  end

  // Cycles 4 and 5: aligned numerator times reciprocal, the Booth rows into a carry-save tree that is registered
  // halfway. A negative row is the inverted multiple plus one. Each row keeps 36 bits with its sign bit inverted,
  // and the constant SIGN_OFFSET undoes the inversions. The plus ones and that constant share the extra row.
  localparam logic [48:0] SIGN_OFFSET = 49'h1_5558_0000_0000;

  logic [35:0] multiplicand;
  logic [48:0] rows [8:0];
  logic [48:0] level_1 [5:0];
  logic [48:0] level_2 [3:0];
  logic [48:0] product_rows [3:0];
  logic [48:0] level_3 [2:0];
  logic [48:0] product_sum;
  logic [48:0] product_carry;

  function automatic logic [48:0] csa_sum(input logic [48:0] a, input logic [48:0] b, input logic [48:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [48:0] csa_carry(input logic [48:0] a, input logic [48:0] b, input logic [48:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  always_comb begin
    multiplicand = {aligned[34], aligned};
    rows[8] = SIGN_OFFSET;
    for (int digit = 0; digit < 8; digit++) begin
      logic [35:0] multiple;
      logic [35:0] selected;
      multiple = ({36{digit_one[digit]}} & multiplicand) | ({36{digit_two[digit]}} & {multiplicand[34:0], 1'b0});
      selected = multiple ^ {36{digit_negative[digit]}};
      rows[digit] = 49'({~selected[35], selected[34:0]}) << (2 * digit);
      rows[8][2 * digit] = digit_negative[digit];
    end

    for (int group = 0; group < 3; group++) begin
      level_1[2 * group] = csa_sum(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
      level_1[2 * group + 1] = csa_carry(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end

    for (int group = 0; group < 2; group++) begin
      level_2[2 * group] = csa_sum(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
      level_2[2 * group + 1] = csa_carry(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
    end

    level_3[0] = csa_sum(product_rows[0], product_rows[1], product_rows[2]);
    level_3[1] = csa_carry(product_rows[0], product_rows[1], product_rows[2]);
    level_3[2] = product_rows[3];
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int row = 0; row < 4; row++) begin
        product_rows[row] <= level_2[row];
      end
      product_sum <= csa_sum(level_3[0], level_3[1], level_3[2]);
      product_carry <= csa_carry(level_3[0], level_3[1], level_3[2]);
    end
  end

  // Cycle 6: product bits 48:39 for either carry out of the low 24 bits, and that carry, all with the prefix adder
  logic       low_carry;
  logic [9:0] quotient_0;
  logic [9:0] quotient_1;

  always_ff @(posedge clk) begin
    if (advance) begin
      low_carry <= 1'(prefix_sum({10'd0, product_sum[23:0]}, {10'd0, product_carry[23:0]}, 1'b0) >> 24);
      quotient_0 <= 10'(prefix_sum({9'd0, product_sum[48:24]}, {9'd0, product_carry[48:24]}, 1'b0) >> 15);
      quotient_1 <= 10'(prefix_sum({9'd0, product_sum[48:24]}, {9'd0, product_carry[48:24]}, 1'b1) >> 15);
    end
  end

  // Cycle 7: clamp, eps of the held peak
  logic [9:0]        product_high;
  logic signed [7:0] quotient;
  logic signed [5:0] eps_next;
  logic signed [5:0] peak_eps;

  always_comb begin
    product_high = low_carry ? quotient_1 : quotient_0;
    quotient = product_high[9:2];
    if (!positive) begin
      eps_next = '0;
    end else if (saturated) begin
      eps_next = numerator[32] ? -6'sd32 : 6'sd31;
    end else if (quotient > 8'sd31) begin
      eps_next = 6'sd31;
    end else if (quotient < -8'sd32) begin
      eps_next = -6'sd32;
    end else begin
      eps_next = quotient[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      peak_eps <= eps_next;
    end
  end

  // Cycle 7: a refinement job's ratio, at most 259, clamped to 255, and its fine offset from the table
  logic [7:0] ratio;
  logic [5:0] distance_next;
  logic [5:0] distance_7;

  assign ratio = product_high[7:0] | {8{product_high[8]}};

  refine_rom u_refine_rom (
    .index (ratio),
    .down  (symbol[6].refine[1]),
    .value (distance_next)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      distance_7 <= distance_next;
    end
  end

  // Loop update. eps is floored, so c = 2 eps + 1 is the centred error, and ferr = c << (17 - SF). The rate R is
  // held in 1/32 steps, r_b above the row word's five fraction bits q. The new rate is R + rate_change and the new
  // frequency f_b + (R << (SF - 5)) + (step << 4), where rate_change and step are small multiples of c. The first
  // data symbol after a completed refinement (track_acquire) takes gains of 1/2 on frequency and 3/8 on rate,
  // because its error is what the burst's own rate has walked the tone since the up refinement, 2 7/8 symbols
  // earlier. A mid-wrap symbol at a fractional start (value's top three bits 011 or 100, start fraction not 0)
  // takes the ordinary gains instead, and the mark stays with the row for its next data symbol (done_acquire),
  // because its reading can be a quarter bin off. Other symbols take 1/8 on frequency, and on rate 1/32 at SF 7
  // and 8 and 1/8 at SF 9. A weak or missed symbol only adds the rate:
  //   SF 7: rate_change = 8 c, step = 10 c; first symbol 96 c, 56 c
  //   SF 8: rate_change = 2 c, step = 5 c;  first symbol 24 c, 28 c
  //   SF 9: rate_change = 2 c, step = 4 c;  first symbol 6 c,  14 c
  // f_b + (R << (SF - 5)) does not depend on eps and is summed a byte per cycle ahead of it. Bits 15:4 of each
  // final sum are added in cycle 8, and cycle 9 picks the upper bits from three precomputed values. A refinement
  // job takes eps and the rate as 0 here, which leaves R as it was and f_b for its own step in cycle 9.

  // Cycles 6 to 8: f_b + (R << (SF - 5)) a byte at a time. The fraction bits sit in the low byte only.
  function automatic logic [7:0] shifted_rate_byte(input logic [23:0] rate, input logic [1:0] sf,
                                                   input int byte_index);
    logic [23:0] shifted;
    case (sf)
      2'd0: shifted = rate << 7;
      2'd1: shifted = rate << 8;
      default: shifted = rate << 9;
    endcase
    return shifted[8 * byte_index +: 8];
  endfunction

  function automatic logic [8:0] shifted_fraction(input logic [4:0] fraction, input logic [1:0] sf);
    case (sf)
      2'd0: return {2'b00, fraction, 2'b00};
      2'd1: return {1'b0, fraction, 3'b000};
      default: return {fraction, 4'b0000};
    endcase
  endfunction

  logic [7:0] base_low_7;
  logic [1:0] base_carry_7;
  logic [7:0] base_low_8;
  logic [7:0] base_middle_8;
  logic       base_carry_8;
  logic [7:0] base_low_9;
  logic [7:0] base_high_sum;
  logic [7:0] base_high_9;
  logic [7:0] base_high_up_9;
  logic [7:0] base_high_down_9;
  logic [7:0] shifted_low;
  logic [8:0] fraction_low;
  logic [7:0] shifted_middle;
  logic [7:0] shifted_high;

  assign shifted_low = (|symbol[6].refine) ? 8'd0 : shifted_rate_byte(symbol[6].r_b, symbol[6].sf, 0);
  assign fraction_low = (|symbol[6].refine) ? 9'd0 : shifted_fraction(symbol[6].rate_fraction, symbol[6].sf);
  assign shifted_middle = (|symbol[7].refine) ? 8'd0 : shifted_rate_byte(symbol[7].r_b, symbol[7].sf, 1);
  assign shifted_high = (|symbol[8].refine) ? 8'd0 : shifted_rate_byte(symbol[8].r_b, symbol[8].sf, 2);
  assign base_high_sum = symbol[8].f_b[23:16] + shifted_high;

  // The low byte's sum is below 3 x 2^8, so its carry into the middle byte is 0, 1 or 2, and the middle byte's
  // carry out is at most 1.
  always_ff @(posedge clk) begin
    if (advance) begin
      {base_carry_7, base_low_7} <= {2'b00, symbol[6].f_b[7:0]} + {2'b00, shifted_low} + {1'b0, fraction_low};

      base_low_8 <= base_low_7;
      {base_carry_8, base_middle_8} <= {1'b0, symbol[7].f_b[15:8]} + {1'b0, shifted_middle} + {7'd0, base_carry_7};

      base_low_9 <= base_low_8;
      base_high_9 <= base_high_sum + {7'd0, base_carry_8};
      base_high_up_9 <= base_high_sum + {7'd0, base_carry_8} + 8'd1;
      base_high_down_9 <= base_high_sum + {7'd0, base_carry_8} - 8'd1;
    end
  end

  // Cycles 7 and 8: the upper rate bits, and the same plus and minus one
  logic [8:0]  rate_middle_up_8;
  logic [8:0]  rate_middle_down_8;
  logic [15:0] rate_high_9;
  logic [15:0] rate_high_up_9;
  logic [15:0] rate_high_down_9;

  always_ff @(posedge clk) begin
    if (advance) begin
      rate_middle_up_8 <= {1'b0, symbol[7].r_b[15:8]} + 9'd1;
      rate_middle_down_8 <= {1'b0, symbol[7].r_b[15:8]} - 9'd1;

      rate_high_9 <= symbol[8].r_b[23:8];
      rate_high_up_9 <= {symbol[8].r_b[23:16] + {7'd0, rate_middle_up_8[8]}, rate_middle_up_8[7:0]};
      rate_high_down_9 <= {symbol[8].r_b[23:16] - {7'd0, rate_middle_down_8[8]}, rate_middle_down_8[7:0]};
    end
  end

  // Cycle 7: eps of the symbol, 0 when weak, the rate change and the frequency step
  logic signed [5:0]  eps_7;
  logic [2:0]         top_bits_7;
  logic               mid_wrap_7;
  logic               first_7;
  logic               keep_acquire_8;
  logic signed [6:0]  centred_7;
  logic signed [5:0]  eps_8;
  logic signed [13:0] rate_change_8;
  logic signed [12:0] frequency_step_8;

  always_comb begin
    eps_7 = symbol[7].weak_symbol ? 6'sd0 : peak_eps;
    case (symbol[7].sf)
      2'd0: top_bits_7 = peak_bin[6:4];
      2'd1: top_bits_7 = peak_bin[7:5];
      default: top_bits_7 = peak_bin[8:6];
    endcase
    mid_wrap_7 = symbol[7].fractional && !symbol[7].missed && (top_bits_7 == 3'b011 || top_bits_7 == 3'b100);
    first_7 = symbol[7].acquire && !mid_wrap_7;
    centred_7 = {eps_7, 1'b1};
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      eps_8 <= eps_7;
      keep_acquire_8 <= symbol[7].acquire && mid_wrap_7 && !(|symbol[7].refine);
      if ((|symbol[7].refine) || symbol[7].weak_symbol) begin
        rate_change_8 <= 14'sd0;
        frequency_step_8 <= 13'sd0;
      end else if (first_7) begin
        case (symbol[7].sf)
          2'd0: begin
            rate_change_8 <= (14'(centred_7) <<< 6) + (14'(centred_7) <<< 5);
            frequency_step_8 <= (13'(centred_7) <<< 5) + (13'(centred_7) <<< 4) + (13'(centred_7) <<< 3);
          end
          2'd1: begin
            rate_change_8 <= (14'(centred_7) <<< 4) + (14'(centred_7) <<< 3);
            frequency_step_8 <= (13'(centred_7) <<< 4) + (13'(centred_7) <<< 3) + (13'(centred_7) <<< 2);
          end
          default: begin
            rate_change_8 <= (14'(centred_7) <<< 2) + (14'(centred_7) <<< 1);
            frequency_step_8 <= (13'(centred_7) <<< 3) + (13'(centred_7) <<< 2) + (13'(centred_7) <<< 1);
          end
        endcase
      end else begin
        case (symbol[7].sf)
          2'd0: begin
            rate_change_8 <= 14'(centred_7) <<< 3;
            frequency_step_8 <= (13'(centred_7) <<< 3) + (13'(centred_7) <<< 1);
          end
          2'd1: begin
            rate_change_8 <= 14'(centred_7) <<< 1;
            frequency_step_8 <= (13'(centred_7) <<< 2) + 13'(centred_7);
          end
          default: begin
            rate_change_8 <= 14'(centred_7) <<< 1;
            frequency_step_8 <= 13'(centred_7) <<< 2;
          end
        endcase
      end
    end
  end

  // Cycle 8: bits 7:0 of r_b with the fraction, and bits 15:4 of the new frequency, each with its carry and
  // borrow above
  logic signed [14:0] rate_low_9;
  logic signed [13:0] frequency_low_9;

  always_ff @(posedge clk) begin
    if (advance) begin
      rate_low_9 <= $signed({2'b00, symbol[8].r_b[7:0], symbol[8].rate_fraction}) + 15'(rate_change_8);
      frequency_low_9 <= $signed({2'b00, base_middle_8, base_low_8[7:4]}) + 14'(frequency_step_8);
    end
  end

  // Cycle 7: fine position 64 k + d toward the larger neighbour, wrapped to SF + 6 bits. The up job's window starts
  // 3N/8 into the chirp, so 3N/8 bins come off its position.
  logic [5:0]         position_fine;
  logic               position_borrow;
  logic [8:0]         window_bins;
  logic [8:0]         position_bins;
  logic signed [14:0] offset_next;
  logic signed [14:0] offset_8;

  always_comb begin
    if (symbol[7].right_larger) begin
      position_fine = distance_7;
      position_borrow = 1'b0;
    end else begin
      position_fine = 6'd0 - distance_7;
      position_borrow = |distance_7;
    end

    if (symbol[7].refine[1]) begin
      window_bins = 9'd0;
    end else begin
      case (symbol[7].sf)
        2'd0: window_bins = 9'd48;
        2'd1: window_bins = 9'd96;
        default: window_bins = 9'd192;
      endcase
    end
    position_bins = peak_bin - window_bins - {8'd0, position_borrow};

    case (symbol[7].sf)
      2'd0: offset_next = {{2{position_bins[6]}}, position_bins[6:0], position_fine};
      2'd1: offset_next = {position_bins[7], position_bins[7:0], position_fine};
      default: offset_next = {position_bins, position_fine};
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      offset_8 <= offset_next;
    end
  end

  // Cycle 8: an up job's offset (1/64 bin) goes into f_b at 2^(18 - SF) when it is at most 128. A down job's
  // offset is rounded to a shift in eighths of a sample, which goes in at 2^(21 - SF) when it is at most 15. Both
  // steps sit at bit 8 of f_b or above.
  logic signed [14:0] rounded;
  logic               accept_next;
  logic signed [11:0] step_next;
  logic [1:0]         refine_9;
  logic               accept_9;
  logic signed [11:0] step_9;
  logic [4:0]         shift_9;

  always_comb begin
    rounded = (offset_8 + 15'sd8) >>> 4;
    if (symbol[8].refine[1]) begin
      accept_next = (rounded >= -15'sd15) && (rounded <= 15'sd15);
      case (symbol[8].sf)
        2'd0: step_next = 12'(rounded) <<< 6;
        2'd1: step_next = 12'(rounded) <<< 5;
        default: step_next = 12'(rounded) <<< 4;
      endcase
    end else begin
      accept_next = (offset_8 >= -15'sd128) && (offset_8 <= 15'sd128);
      case (symbol[8].sf)
        2'd0: step_next = 12'(offset_8) <<< 3;
        2'd1: step_next = 12'(offset_8) <<< 2;
        default: step_next = 12'(offset_8) <<< 1;
      endcase
    end
    accept_next = accept_next && !symbol[8].weak_symbol;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      refine_9 <= symbol[8].refine;
      accept_9 <= accept_next;
      step_9 <= accept_next ? step_next : 12'sd0;
      shift_9 <= rounded[4:0];
    end
  end

  // Cycle 8: counts and the close decision, none of which a refinement job changes
  logic       data_job;
  logic [7:0] count_next;
  logic [2:0] miss_next;
  logic [2:0] miss_limit;
  logic       lost;
  logic       long_enough;

  always_comb begin
    data_job = !(|symbol[8].refine);
    count_next = symbol[8].count + {7'd0, data_job};
    if (!data_job) begin
      miss_next = symbol[8].miss;
    end else if (!symbol[8].weak_symbol) begin
      miss_next = 3'd0;
    end else if (symbol[8].miss == 3'd7) begin
      miss_next = 3'd7;
    end else begin
      miss_next = symbol[8].miss + 3'd1;
    end
    miss_limit = (loss_limit == 3'd0) ? 3'd1 : loss_limit;
    lost = data_job && symbol[8].weak_symbol && (miss_next >= miss_limit);
    long_enough = data_job && (max_symbols != 8'd0) && (count_next == max_symbols);
  end

  // Cycle 9: new rate and frequency, row word and symbol record
  logic [4:0]        row_9;
  logic [23:0]       rate;
  logic [4:0]        rate_fraction_9;
  logic [23:0]       frequency;
  logic [15:0]       refined_high;
  logic [6:0]        count_9;
  logic [7:0]        count_next_9;
  logic [2:0]        miss_next_9;
  logic              weak_9;
  logic              missed_9;
  logic signed [5:0] eps_9;
  logic              close_9;
  logic [1:0]        reason_9;
  logic [8:0]        value;

  assign value = missed_9 ? 9'd0 : peak_bin;

  always_comb begin
    rate_fraction_9 = rate_low_9[4:0];
    if (rate_low_9[14]) begin
      rate = {rate_high_down_9, rate_low_9[12:5]};
    end else if (rate_low_9[13]) begin
      rate = {rate_high_up_9, rate_low_9[12:5]};
    end else begin
      rate = {rate_high_9, rate_low_9[12:5]};
    end
    if (frequency_low_9[13]) begin
      frequency = {base_high_down_9, frequency_low_9[11:0], base_low_9[3:0]};
    end else if (frequency_low_9[12]) begin
      frequency = {base_high_up_9, frequency_low_9[11:0], base_low_9[3:0]};
    end else begin
      frequency = {base_high_9, frequency_low_9[11:0], base_low_9[3:0]};
    end
    refined_high = {base_high_9, frequency_low_9[11:4]} + 16'(step_9);
    if (|refine_9) begin
      frequency = {refined_high, frequency_low_9[3:0], base_low_9[3:0]};
    end
  end

  // Cycle 10: write-back unless the row closed meanwhile
  logic [4:0]  row_10;
  logic [63:0] word_10;
  logic [31:0] record_10;
  logic [7:0]  count_10;
  logic        close_10;
  logic [1:0]  reason_10;
  logic        refinement_10;
  logic [1:0]  next_refine_10;
  logic        shift_valid_10;
  logic [4:0]  shift_10;
  logic        keep_acquire_9;
  logic        keep_acquire_10;

  assign tracker_request = stage_valid[10] && !track_closing;
  assign tracker_address = {3'd0, row_10};
  assign tracker_write_data = word_10;

  always_ff @(posedge clk) begin
    if (advance) begin
      row_9 <= symbol[8].row;
      count_9 <= symbol[8].count[6:0];
      count_next_9 <= count_next;
      miss_next_9 <= miss_next;
      weak_9 <= symbol[8].weak_symbol;
      missed_9 <= symbol[8].missed;
      eps_9 <= eps_8;
      close_9 <= lost || long_enough;
      reason_9 <= lost ? 2'd0 : 2'd3;
      keep_acquire_9 <= keep_acquire_8;

      row_10 <= row_9;
      word_10 <= {frequency, rate, count_next_9, miss_next_9, rate_fraction_9};
      record_10 <= {2'b00, row_9, weak_9, missed_9, value, {eps_9[5], eps_9}, count_9};
      count_10 <= count_next_9;
      close_10 <= close_9;
      reason_10 <= reason_9;
      refinement_10 <= |refine_9;
      next_refine_10 <= (refine_9 == 2'd1 && accept_9) ? 2'd2 : 2'd0;
      shift_valid_10 <= (refine_9 == 2'd2) && accept_9;
      shift_10 <= shift_9;
      keep_acquire_10 <= keep_acquire_9;

      record_data <= record_10;
      done_row <= row_10;
      done_close <= track_closing || close_10;
      done_reason <= reason_10;
      done_symbol_count <= count_10;
      done_refine <= next_refine_10;
      done_shift_valid <= shift_valid_10;
      done_shift <= shift_10;
      done_acquire <= keep_acquire_10;
    end
  end

  // Cycle 11: record, and the done report with the row's next refinement step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      record_valid <= stage_valid[10] && !track_closing && !refinement_10;
      done_valid <= stage_valid[10];
    end
  end

  // The burst-state port serves the tracker first after the sweep, so the write-back is granted ten cycles after
  // track_valid, inside the twelve cycles allowed before the row's next job.
  always_ff @(posedge clk) begin
    if (tracker_request) begin
      assert (tracker_grant);
    end
  end

endmodule
