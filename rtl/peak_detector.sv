// Peak detector on the last FFT stage. Each stream cycle brings bins k and k + N/2, and three stages later their
// powers go into a carry-save sum and, one stream each, into two sorted top-three lists that take one candidate
// bin a cycle together with both its neighbours' powers. The first slot of each list also keeps the words of its
// bin and both neighbours. After the last bin the lists are merged, the largest bin's neighbour products pass one
// product-sum tree, the sum becomes the threshold and all results load together with result_valid. The transform
// size is taken from the index of the last bin.
module peak_detector (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        alpha,
  input  logic              stream_valid,
  input  logic [7:0]        stream_index,
  input  logic [31:0]       stream_low,
  input  logic [31:0]       stream_high,
  input  logic              stream_last,
  output logic              result_valid,
  output logic [2:0][8:0]   peak_bin,
  output logic [2:0][31:0]  peak_power,
  output logic [2:0]        peak_above,
  output logic [2:0][31:0]  left_power,
  output logic [2:0][31:0]  right_power,
  output logic signed [32:0] cross_numerator,
  output logic [33:0]       cross_denominator,
  output logic [39:0]       threshold
);

  // Input registers
  logic        input_valid;
  logic        input_first;
  logic        input_last;
  logic [7:0]  input_index;
  logic [31:0] input_low;
  logic [31:0] input_high;
  logic [31:0] input_low_inverted;
  logic [31:0] input_high_inverted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last <= 1'b0;
      input_index <= 8'd0;
    end else begin
      input_valid <= stream_valid;
      input_first <= stream_valid && stream_index == 8'd0;
      input_last <= stream_valid && stream_last;
      input_index <= stream_index;
    end
  end

  // The stream stages load only when the stage before them has just loaded. The engine moves
  // stream_low and stream_high only with stream_valid, so every stage holds exactly the value that it
  // would take again, and the enables leave every register as it was.
  always_ff @(posedge clk) begin
    if (stream_valid) begin
      input_low <= stream_low;
      input_high <= stream_high;
      input_low_inverted <= ~stream_low;
      input_high_inverted <= ~stream_high;
    end
  end

  // Power, first stage: re^2 + im^2 of both bins in carry-save form
  logic [31:0] low_sum;
  logic [31:0] low_carry;
  logic [31:0] high_sum;
  logic [31:0] high_carry;

  square_sum_csa u_low_power (
    .a          (input_low[31:16]),
    .a_inverted (input_low_inverted[31:16]),
    .b          (input_low[15:0]),
    .b_inverted (input_low_inverted[15:0]),
    .sum        (low_sum),
    .carry      (low_carry)
  );

  square_sum_csa u_high_power (
    .a          (input_high[31:16]),
    .a_inverted (input_high_inverted[31:16]),
    .b          (input_high[15:0]),
    .b_inverted (input_high_inverted[15:0]),
    .sum        (high_sum),
    .carry      (high_carry)
  );

  logic [31:0] low_sum_square;
  logic [31:0] low_carry_square;
  logic [31:0] high_sum_square;
  logic [31:0] high_carry_square;

  always_ff @(posedge clk) begin
    if (input_valid) begin
      low_sum_square <= low_sum;
      low_carry_square <= low_carry;
      high_sum_square <= high_sum;
      high_carry_square <= high_carry;
    end
  end

  // Power tags through the first two stages
  logic [1:0]      square_valid;
  logic [1:0]      square_first;
  logic [1:0]      square_last;
  logic [1:0][7:0] square_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= '0;
      square_first <= '0;
      square_last <= '0;
      square_index <= '0;
    end else begin
      square_valid <= {square_valid[0], input_valid};
      square_first <= {square_first[0], input_first};
      square_last <= {square_last[0], input_last};
      square_index <= {square_index[0], input_index};
    end
  end

  // Power, second stage: lower halves with their carry, upper halves without
  logic [16:0] low_lower;
  logic [15:0] low_upper;
  logic [16:0] high_lower;
  logic [15:0] high_upper;

  always_ff @(posedge clk) begin
    if (square_valid[0]) begin
      low_lower <= {1'b0, low_sum_square[15:0]} + {1'b0, low_carry_square[15:0]};
      low_upper <= low_sum_square[31:16] + low_carry_square[31:16];
      high_lower <= {1'b0, high_sum_square[15:0]} + {1'b0, high_carry_square[15:0]};
      high_upper <= high_sum_square[31:16] + high_carry_square[31:16];
    end
  end

  // Top three of each stream, [0] largest, in slots of power, stream, index and neighbours. The high list is
  // drained into the low one after the last bin, so the low list ends with the overall top three.
  logic [1:0][2:0][31:0] slot_power;
  logic [1:0][2:0]       slot_high;
  logic [1:0][2:0][7:0]  slot_index;
  logic [1:0][2:0][31:0] slot_left;
  logic [1:0][2:0][31:0] slot_right;
  logic [1:0][2:0]       slot_pending;
  logic [1:0][31:0]      slot_left_word;
  logic [1:0][31:0]      slot_word;
  logic [1:0][31:0]      slot_right_word;
  logic [1:0]            slot_left_unknown;

  // Finish after the last bin: three cycles for the lists to settle, three to drain the high one. drain_n is
  // finish[3:1] inverted in a register of its own, which synthesis does not merge with finish, so the drain
  // selects are split between the two.
  logic       merge_valid;
  logic       merge_first;
  logic       merge_last;
  logic       merge_high;
  logic [7:0] merge_index;
  logic [6:0] finish;
  logic [2:0] drain_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= '0;
      drain_n <= '1;
    end else begin
      finish <= {finish[5:0], merge_valid && merge_last};
      drain_n <= ~finish[2:0];
    end
  end

  // Power, third stage. While draining, the low power register takes the high list's bins one by one, so they
  // reach the low list as ordinary candidates.
  logic [31:0] power_low;
  logic [31:0] power_high;
  logic [31:0] power_low_next;
  logic [31:0] power_high_next;
  logic [31:0] power_low_inverted;
  logic [31:0] power_high_inverted;

  always_comb begin
    if (!drain_n[0]) begin
      power_low_next = slot_power[1][0];
    end else if (!drain_n[1]) begin
      power_low_next = slot_power[1][1];
    end else if (!drain_n[2]) begin
      power_low_next = slot_power[1][2];
    end else begin
      power_low_next = {low_upper + {15'd0, low_lower[16]}, low_lower[15:0]};
    end
  end

  assign power_high_next = {high_upper + {15'd0, high_lower[16]}, high_lower[15:0]};

  // The list comparisons read an inverted copy, which keeps their load off the power registers. The low
  // side also loads while draining (finish[3:1]) and in the cycle after, when its select returns to the
  // stream.
  logic power_low_load;

  assign power_low_load = square_valid[1] || (|finish[4:1]);

  always_ff @(posedge clk) begin
    if (power_low_load) begin
      power_low <= power_low_next;
      power_low_inverted <= ~power_low_next;
    end
    if (square_valid[1]) begin
      power_high <= power_high_next;
      power_high_inverted <= ~power_high_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_first <= 1'b0;
      merge_last <= 1'b0;
      merge_high <= 1'b0;
      merge_index <= 8'd0;
    end else begin
      merge_valid <= square_valid[1];
      merge_first <= square_first[1];
      merge_last <= square_last[1];
      merge_high <= drain_n != 3'b111;
      if (!drain_n[0]) begin
        merge_index <= slot_index[1][0];
      end else if (!drain_n[1]) begin
        merge_index <= slot_index[1][1];
      end else if (!drain_n[2]) begin
        merge_index <= slot_index[1][2];
      end else begin
        merge_index <= square_index[1];
      end
    end
  end

  // Bin words for the products. Each stream's own words pass through a four-stage history, so that when a bin is
  // in the power register the words of the bin and its neighbours are in stages 1 to 3. The first words stay for the
  // right neighbour of the other stream's last bin. The history shifts only while a stream's tags are in flight,
  // which keeps it aligned through the last bin's decision and leaves its clock gated between transforms.
  logic [1:0][31:0]      input_word;
  logic [1:0][3:0][31:0] word_history;
  logic [1:0][31:0]      first_word;
  logic                  history_shift;

  assign input_word = {input_high, input_low};
  assign history_shift = input_valid || (|square_valid) || merge_valid;

  always_ff @(posedge clk) begin
    if (history_shift) begin
      word_history[0] <= {word_history[0][2:0], input_word[0]};
      word_history[1] <= {word_history[1][2:0], input_word[1]};
    end
    if (input_first) begin
      first_word <= input_word;
    end
  end

  // Stream history. Bin k - 1 is the candidate while bin k streams, so both its neighbours are known, and the
  // last bin of each stream follows in the tail cycle with the first bin of the other stream on its right. The
  // engine streams a transform's bins on consecutive cycles, so the history shifts in every cycle of a
  // stream and of the drain.
  logic [1:0][31:0] power;
  logic [1:0][31:0] previous_power;
  logic [1:0][31:0] earlier_power;
  logic [1:0][31:0] first_power;
  logic [1:0][31:0] last_power;
  logic [7:0]       previous_index;
  logic             previous_high;
  logic             previous_low;
  logic             tail;
  logic [1:0][31:0] power_compared;

  assign power = {power_high, power_low};
  assign power_compared = ~{power_high_inverted, power_low_inverted};

  // The history loads one and two cycles after the power registers did
  logic previous_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid || (|finish[5:2])) begin
      previous_power[0] <= power[0];
    end
    if (merge_valid) begin
      previous_power[1] <= power[1];
    end
    if (previous_valid || (|finish[6:3])) begin
      earlier_power[0] <= previous_power[0];
    end
    if (previous_valid) begin
      earlier_power[1] <= previous_power[1];
    end
    previous_index <= merge_index;
    if (merge_valid && merge_first) begin
      first_power <= power;
    end
    if (merge_valid && merge_last) begin
      last_power <= power;
    end
  end

  // previous_low is an inverted copy of previous_high for the candidate's key and right neighbour
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_high <= 1'b0;
      previous_low <= 1'b1;
      tail <= 1'b0;
    end else begin
      previous_high <= merge_high;
      previous_low <= !merge_high;
      tail <= merge_valid && merge_last;
    end
  end

  // Neighbours of a drained bin, in step with its power in previous_power. The left neighbour of bin N/2 is
  // filled in here, so a pending left neighbour in the low list is always the last high bin. The right ones
  // are selected by a late copy of drain_n, so that each select line drives half the bits.
  logic [2:0][31:0] high_left;
  logic [31:0]      drained_left;
  logic [31:0]      drained_right;
  logic [2:0]       drain_late_n;

  for (genvar j = 0; j < 3; j++) begin : g_drained
    assign high_left[j] = slot_pending[1][j] ? last_power[0] : slot_left[1][j];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_late_n <= '1;
    end else begin
      drain_late_n <= drain_n;
    end
  end

  always_ff @(posedge clk) begin
    if (finish[4:2] != 3'd0) begin
      drained_left <= ({32{finish[2]}} & high_left[0]) | ({32{finish[3]}} & high_left[1])
                    | ({32{finish[4]}} & high_left[2]);
    end
    if (drain_late_n != 3'b111) begin
      drained_right <= ({32{!drain_late_n[0]}} & slot_right[1][0]) | ({32{!drain_late_n[1]}} & slot_right[1][1])
                     | ({32{!drain_late_n[2]}} & slot_right[1][2]);
    end
  end

  // Lists are emptied after every result and in the first cycle out of reset
  logic clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b1;
    end else begin
      clear <= result_valid;
    end
  end

  // {power, ~high, ~index} orders the bins like their powers, ties to the lower bin. An empty slot has key 0,
  // which only bin 511 with zero power shares, and that bin cannot be among the top three of 128 or more.
  function automatic logic beats(input logic [31:0] power_a, input logic high_a, input logic [7:0] index_a,
                                 input logic [31:0] power_b, input logic high_b, input logic [7:0] index_b);
    return {power_a, ~high_a, ~index_a} > {power_b, ~high_b, ~index_b};
  endfunction

  // A candidate beats slot i in the cycle it is offered exactly when it beats what that slot will hold by then,
  // so the comparisons are made one cycle ahead against the three values the slot can take, and the insertion
  // runs from registered results.
  logic [1:0][2:0] candidate_beats;
  logic [1:0]      candidate_valid;

  assign candidate_valid[0] = (merge_valid && !merge_first) || tail || previous_high;
  assign candidate_valid[1] = (merge_valid && !merge_first) || tail;

  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    logic        next_valid;
    logic        next_high;
    logic        candidate_high;
    logic        candidate_key_high;
    logic [31:0] candidate_left;
    logic [31:0] candidate_right;
    logic        candidate_pending;
    logic [2:0]  next_beats_slot;
    logic        next_beats_candidate;
    logic [2:0]  next_beats;

    if (stream == 0) begin : g_low
      assign next_valid = (square_valid[1] && !square_first[1]) || (merge_valid && merge_last) || merge_high;
      assign next_high = merge_high;
      assign candidate_high = previous_high;
      assign candidate_key_high = !previous_low;
      assign candidate_left = previous_high ? drained_left : earlier_power[0];
      assign candidate_right = !previous_low ? drained_right : (tail ? first_power[1] : power[0]);
      assign candidate_pending = previous_low && previous_index == 8'd0;
    end else begin : g_high
      assign next_valid = (square_valid[1] && !square_first[1]) || (merge_valid && merge_last);
      assign next_high = 1'b1;
      assign candidate_high = 1'b1;
      assign candidate_key_high = 1'b1;
      assign candidate_left = earlier_power[1];
      assign candidate_right = tail ? first_power[0] : power[1];
      assign candidate_pending = previous_index == 8'd0;
    end

    for (genvar i = 0; i < 3; i++) begin : g_compare
      assign next_beats_slot[i] = beats(power_compared[stream], next_high, merge_index,
                                        slot_power[stream][i], slot_high[stream][i], slot_index[stream][i]);
    end

    assign next_beats_candidate = beats(power_compared[stream], next_high, merge_index,
                                        previous_power[stream], candidate_key_high, previous_index);

    // Slot i will hold what slot i - 1 held if the candidate beat that, the candidate if it beat slot i only,
    // and its own value otherwise
    assign next_beats[0] = next_valid && (candidate_beats[stream][0] ? next_beats_candidate : next_beats_slot[0]);

    for (genvar i = 1; i < 3; i++) begin : g_lookahead
      assign next_beats[i] = next_valid && (candidate_beats[stream][i-1] ? next_beats_slot[i-1] :
                                            (candidate_beats[stream][i] ? next_beats_candidate : next_beats_slot[i]));
    end

    // The neighbours move with an inverted copy of the decisions, which synthesis keeps apart, so that no
    // decision drives more than one field group
    logic [2:0] candidate_skips;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate_beats[stream] <= '0;
        candidate_skips <= '1;
      end else begin
        candidate_beats[stream] <= next_beats;
        candidate_skips <= ~next_beats;
      end
    end

    // Words only for slot 0. They load one cycle ahead of the slot, on the decision itself, which saves a history
    // stage. A bin enters a list at its own place and then only moves down, so the overall largest bin is the slot
    // 0 bin of its own stream's list. Drained bins leave the low words alone, which are read while the high list
    // drains. A left neighbour in the other stream is resolved after the stream, like the powers.
    logic        take_words;
    logic [31:0] right_word;

    assign take_words = next_beats[0] && (stream == 1 || !merge_high);
    assign right_word = (merge_valid && merge_last) ? first_word[1-stream] : word_history[stream][1];

    always_ff @(posedge clk) begin
      if (take_words) begin
        slot_left_word[stream] <= word_history[stream][3];
        slot_word[stream] <= word_history[stream][2];
        slot_right_word[stream] <= right_word;
        slot_left_unknown[stream] <= merge_first;
      end
    end

    // Insertion: a slot takes the one above it when the candidate beat that, or else the candidate when the
    // candidate beat the slot
    for (genvar i = 0; i < 3; i++) begin : g_slot
      logic        shift;
      logic        shift_neighbours;
      logic [31:0] above_power;
      logic        above_high;
      logic [7:0]  above_index;
      logic [31:0] above_left;
      logic [31:0] above_right;
      logic        above_pending;

      if (i == 0) begin : g_top
        assign shift = 1'b0;
        assign shift_neighbours = 1'b0;
        assign above_power = '0;
        assign above_high = 1'b0;
        assign above_index = '0;
        assign above_left = '0;
        assign above_right = '0;
        assign above_pending = 1'b0;
      end else begin : g_below
        assign shift = candidate_beats[stream][i-1];
        assign shift_neighbours = !candidate_skips[i-1];
        assign above_power = slot_power[stream][i-1];
        assign above_high = slot_high[stream][i-1];
        assign above_index = slot_index[stream][i-1];
        assign above_left = slot_left[stream][i-1];
        assign above_right = slot_right[stream][i-1];
        assign above_pending = slot_pending[stream][i-1];
      end

      // The load condition stands alone as the outer if, because Yosys puts no clock gate on a flop whose
      // synchronous clear outranks its enable.
      always_ff @(posedge clk) begin
        if (clear || shift || candidate_beats[stream][i]) begin
          if (clear) begin
            slot_power[stream][i] <= '0;
            slot_high[stream][i] <= 1'b1;
            slot_index[stream][i] <= '1;
          end else if (shift) begin
            slot_power[stream][i] <= above_power;
            slot_high[stream][i] <= above_high;
            slot_index[stream][i] <= above_index;
          end else begin
            slot_power[stream][i] <= previous_power[stream];
            slot_high[stream][i] <= candidate_high;
            slot_index[stream][i] <= previous_index;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (shift_neighbours) begin
          slot_left[stream][i] <= above_left;
          slot_right[stream][i] <= above_right;
          slot_pending[stream][i] <= above_pending;
        end else if (!candidate_skips[i]) begin
          slot_left[stream][i] <= candidate_left;
          slot_right[stream][i] <= candidate_right;
          slot_pending[stream][i] <= candidate_pending;
        end
      end
    end
  end

  // Sum of all powers, kept in carry-save form so the loop has no carry chain
  logic [40:0] total_sum;
  logic [40:0] total_carry;
  logic [40:0] total_sum_next;
  logic [40:0] total_carry_next;
  logic [3:0][40:0] total_rows;

  assign total_rows[0] = merge_first ? 41'd0 : total_sum;
  assign total_rows[1] = merge_first ? 41'd0 : total_carry;
  assign total_rows[2] = {9'd0, power_low};
  assign total_rows[3] = {9'd0, power_high};

  carry_save_tree #(
    .ROWS  (4),
    .WIDTH (41)
  ) u_total (
    .rows  (total_rows),
    .sum   (total_sum_next),
    .carry (total_carry_next)
  );

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      total_sum <= total_sum_next;
      total_carry <= total_carry_next;
    end
  end

  // Threshold: resolve the sum, mean = sum >> SF, thr = (alpha * mean) >> 4. Alpha is read four cycles before
  // result_valid. The stages are clocked from the first merged bin to the cycle of finish[6], which covers every
  // cycle in which the sum or the size can move them, and the threshold is taken in that last cycle.
  logic       summing;
  logic [1:0] size;

  assign summing = merge_valid || (|finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size <= 2'd0;
    end else if (merge_valid && merge_last) begin
      size <= merge_index[7] ? 2'd2 : {1'b0, merge_index[6]};
    end
  end

  logic [21:0] total_lower;
  logic [19:0] total_upper;
  logic [40:0] total;
  logic [33:0] mean;

  always_ff @(posedge clk) begin
    if (summing) begin
      total_lower <= {1'b0, total_sum[20:0]} + {1'b0, total_carry[20:0]};
      total_upper <= total_sum[40:21] + total_carry[40:21];
      total <= {total_upper + {19'd0, total_lower[21]}, total_lower[20:0]};
      mean <= 34'(total >> (4'd7 + {2'd0, size}));
    end
  end

  logic [7:0][41:0] scaled_rows;
  logic [41:0]      scaled_sum_next;
  logic [41:0]      scaled_carry_next;
  logic [41:0]      scaled_sum;
  logic [41:0]      scaled_carry;
  logic [21:0]      scaled_lower;
  logic [20:0]      scaled_upper;
  logic [37:0]      level;

  for (genvar i = 0; i < 8; i++) begin : g_scaled
    assign scaled_rows[i] = alpha[i] ? {8'd0, mean} << i : 42'd0;
  end

  carry_save_tree #(
    .ROWS  (8),
    .WIDTH (42)
  ) u_scaled (
    .rows  (scaled_rows),
    .sum   (scaled_sum_next),
    .carry (scaled_carry_next)
  );

  always_ff @(posedge clk) begin
    if (summing) begin
      scaled_sum <= scaled_sum_next;
      scaled_carry <= scaled_carry_next;
      scaled_lower <= {1'b0, scaled_sum[20:0]} + {1'b0, scaled_carry[20:0]};
      scaled_upper <= scaled_sum[41:21] + scaled_carry[41:21];
      level <= 38'({scaled_upper + {20'd0, scaled_lower[21]}, scaled_lower[20:0]} >> 4);
    end
  end

  // Results from the low list, which holds the overall top three once drained. They hold until the next
  // transform's.
  logic [2:0][8:0]  bin_result;
  logic [2:0]       above_result;
  logic [2:0][31:0] left_result;

  for (genvar k = 0; k < 3; k++) begin : g_result
    assign bin_result[k] = {1'b0, slot_index[0][k]} | (slot_high[0][k] ? 9'd64 << size : 9'd0);
    assign above_result[k] = {6'd0, slot_power[0][k]} > level;
    assign left_result[k] = slot_pending[0][k] ? last_power[1] : slot_left[0][k];
  end

  // Neighbour products of the largest bin, Cm = Re(X(k - 1) X(k)*) and Cp = Re(X(k + 1) X(k)*), on one
  // product-sum tree after the stream. The stream of the largest bin is known from the two slot 0 powers (ties to
  // the low one), Cm and Cp pass the tree in turn, and each is resolved in the cycle after its tree stage.
  //   finish[1]  winner
  //   finish[2]  operands of Cm
  //   finish[3]  operands of Cp, tree stage of Cm
  //   finish[4]  tree stage of Cp, Cm resolved
  //   finish[5]  Cp resolved
  //   finish[6]  numerator and denominator with the results

  // Radix-4 Booth digits {negative, two, one}
  function automatic logic [7:0][2:0] booth_digits(input logic [15:0] value);
    logic [16:0] extended;
    logic        one;
    logic        two;
    extended = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      one = extended[2*j+1] ^ extended[2*j];
      two = extended[2*j+:3] == 3'b100 || extended[2*j+:3] == 3'b011;
      booth_digits[j] = {extended[2*j+2] && (one || two), two, one};
    end
  endfunction

  // Parallel-prefix adder. A ripple carry over this width does not fit the cycle.
  function automatic logic [34:0] prefix_sum(input logic [34:0] a, input logic [34:0] b, input logic carry_in);
    logic [34:0] propagate;
    logic [34:0] group_generate;
    logic [34:0] group_propagate;
    propagate = a ^ b;
    group_generate = (a & b) | {34'd0, propagate[0] & carry_in};
    group_propagate = propagate;
    for (int distance = 1; distance < 35; distance = 2 * distance) begin
      group_generate = group_generate | (group_propagate & (group_generate << distance));
      group_propagate = group_propagate & ((group_propagate << distance) | ((35'd1 << distance) - 35'd1));
    end
    return propagate ^ {group_generate[33:0], carry_in};
  endfunction

  logic winner_high;

  always_ff @(posedge clk) begin
    if (finish[1]) begin
      winner_high <= slot_power[1][0] > slot_power[0][0];
    end
  end

  logic [31:0]         winner_word;
  logic [31:0]         winner_left;
  logic [31:0]         winner_right;
  logic [31:0]         multiplicand;
  logic [1:0][7:0][2:0] digits;
  logic [31:0]         tree_sum_next;
  logic [31:0]         tree_carry_next;
  logic [31:0]         tree_sum;
  logic [31:0]         tree_carry;
  logic [31:0]         product;
  logic [31:0]         left_product;
  logic [31:0]         right_product;

  // The input registers still hold both streams' last bins, the left neighbours of bins N/2 and 0
  always_comb begin
    if (winner_high) begin
      winner_word = slot_word[1];
      winner_left = slot_left_unknown[1] ? input_low : slot_left_word[1];
      winner_right = slot_right_word[1];
    end else begin
      winner_word = slot_word[0];
      winner_left = slot_left_unknown[0] ? input_high : slot_left_word[0];
      winner_right = slot_right_word[0];
    end
  end

  always_ff @(posedge clk) begin
    if (finish[2]) begin
      multiplicand <= winner_word;
    end
    if (finish[2] || finish[3]) begin
      digits <= finish[2] ? {booth_digits(winner_left[31:16]), booth_digits(winner_left[15:0])}
                          : {booth_digits(winner_right[31:16]), booth_digits(winner_right[15:0])};
    end
  end

  product_sum_csa u_product (
    .x0                 (multiplicand[31:16]),
    .x0_inverted        (~multiplicand[31:16]),
    .y0_digits          (digits[1]),
    .y0_digits_inverted (~digits[1]),
    .x1                 (multiplicand[15:0]),
    .x1_inverted        (~multiplicand[15:0]),
    .y1_digits          (digits[0]),
    .y1_digits_inverted (~digits[0]),
    .sum                (tree_sum_next),
    .carry              (tree_carry_next)
  );

  assign product = 32'(prefix_sum({3'd0, tree_sum}, {3'd0, tree_carry}, 1'b0));

  always_ff @(posedge clk) begin
    if (finish[3] || finish[4]) begin
      tree_sum <= tree_sum_next;
      tree_carry <= tree_carry_next;
    end
    if (finish[4]) begin
      left_product <= product;
    end
    if (finish[5]) begin
      right_product <= product;
    end
  end

  // num = Cm - Cp and den = (2 P0 - Cm - Cp) >> 1, with P0 from the low list, which holds the largest bin from
  // the first drain cycle on. The two +1 of the negations in den go into the free bit 0 of the carry row and the
  // carry input.
  logic [34:0]        denominator_rows [3];
  logic [34:0]        denominator_sum;
  logic [34:0]        denominator_carry;
  logic signed [32:0] numerator_result;
  logic [33:0]        denominator_result;

  assign denominator_rows[0] = {2'd0, slot_power[0][0], 1'b0};
  assign denominator_rows[1] = ~{{3{left_product[31]}}, left_product};
  assign denominator_rows[2] = ~{{3{right_product[31]}}, right_product};
  assign denominator_sum = denominator_rows[0] ^ denominator_rows[1] ^ denominator_rows[2];
  assign denominator_carry = {(denominator_rows[0][33:0] & denominator_rows[1][33:0])
                              | (denominator_rows[0][33:0] & denominator_rows[2][33:0])
                              | (denominator_rows[1][33:0] & denominator_rows[2][33:0]), 1'b1};
  assign numerator_result = 33'(prefix_sum({{3{left_product[31]}}, left_product},
                                           ~{{3{right_product[31]}}, right_product}, 1'b1));
  assign denominator_result = 34'(prefix_sum(denominator_sum, denominator_carry, 1'b1) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      peak_bin <= '0;
      peak_power <= '0;
      peak_above <= '0;
      left_power <= '0;
      right_power <= '0;
      cross_numerator <= '0;
      cross_denominator <= '0;
      threshold <= '0;
    end else begin
      result_valid <= finish[6];
      if (finish[6]) begin
        peak_bin <= bin_result;
        peak_power <= slot_power[0];
        peak_above <= above_result;
        left_power <= left_result;
        right_power <= slot_right[0];
        cross_numerator <= numerator_result;
        cross_denominator <= denominator_result;
        threshold <= {2'd0, level};
      end
    end
  end

  // The history shifts once a cycle, so a transform's bins must come on consecutive cycles, and the lists must
  // not change before they are copied out
  logic stream_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_expected <= 1'b0;
    end else begin
      stream_expected <= stream_valid && !stream_last;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (stream_expected) begin
        assert (stream_valid);
      end
      if (stream_valid) begin
        assert (finish == 7'd0);
      end
      if (candidate_beats[0] != 3'd0) begin
        assert (candidate_valid[0]);
      end
      if (candidate_beats[1] != 3'd0) begin
        assert (candidate_valid[1]);
      end
    end
  end

endmodule
