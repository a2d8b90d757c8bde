// Packs each channel's popped samples four to a word and writes the word to the channel's ring in
// the next write slot. count is the channel's sample counter and level the count up to which words
// have been written. The falling edge of smp_running drops every partial word and rounds count up
// to a whole word, which leaves a gap in the ring that level then covers. The write strobe and the
// reset event leave from flops that are loaded with their next-cycle values.
module ring_writer #(
  parameter int CHANNELS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pop_valid,
  input  logic [18:0]               pop_data,
  output logic                      pop,
  input  logic                      smp_running,
  input  logic                      write_phase,
  output logic [CHANNELS-1:0]       ring_write,
  output logic [CHANNELS-1:0][7:0]  ring_write_address,
  output logic [CHANNELS-1:0][63:0] ring_write_data,
  output logic [CHANNELS-1:0][23:0] level,
  output logic                      sample_reset_event
);

  logic [CHANNELS-1:0][23:0] count;
  logic [CHANNELS-1:0]       word_ready;
  logic                      running_last;
  logic                      running_fell;
  logic [2:0]                sample_channel;
  logic [15:0]               sample;
  logic                      channel_busy;

  assign sample_channel = pop_data[18:16];
  assign sample = pop_data[15:0];
  assign running_fell = running_last & ~smp_running;

  // A channel whose full word still waits for its slot takes no sample, so the word register can
  // stay the write data. A word waits at most one cycle and a channel gets a sample at most every
  // 64 cycles, so this never stalls in operation.
  always_comb begin
    channel_busy = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (sample_channel == 3'(c)) begin
        channel_busy = word_ready[c];
      end
    end
  end

  assign pop = pop_valid & ~channel_busy;

  // Reset event. It waits until every full word has been written, at most two cycles, so that
  // each level shows the whole count in the cycle of the event. The event flop takes the value
  // that event_waiting & ~|word_ready will have in the next cycle.
  logic                event_waiting;
  logic                event_waiting_next;
  logic [CHANNELS-1:0] word_ready_next;

  always_comb begin
    event_waiting_next = event_waiting;
    if (running_fell) begin
      event_waiting_next = 1'b1;
    end else if (sample_reset_event) begin
      event_waiting_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_last <= 1'b0;
      event_waiting <= 1'b0;
      sample_reset_event <= 1'b0;
    end else begin
      running_last <= smp_running;
      event_waiting <= event_waiting_next;
      sample_reset_event <= event_waiting_next & ~|word_ready_next;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic        take;
    logic [1:0]  lane;
    logic [1:0]  count_step;
    logic [2:0]  lane_sum;
    logic [5:0]  count_middle_up;
    logic [15:0] count_high_up;
    logic [23:0] count_sum;

    assign take = pop_valid && sample_channel == 3'(c) && !word_ready[c];
    assign lane = count[c][1:0];

    // The count moves by one for a sample and up to the next whole word on the reset event, so
    // running_fell only selects a 2-bit step. The bits above the lane then only choose, by the
    // carry of lane + step, between values formed ahead of it. The upper part plus one is
    // registered a cycle ahead. It is stale only in the cycle after the upper part changed, when
    // bits 7:2 are 0 and cannot carry into it. It is clocked only for a count write while bits
    // 7:2 are 0. Bits 7:2 step by one at most, so the last such write comes after the upper part
    // last changed and before the next carry into it.
    always_comb begin
      count_step = 2'd0;
      if (running_fell) begin
        count_step = 2'd0 - lane;
      end else if (take) begin
        count_step = 2'd1;
      end
      lane_sum = {1'b0, lane} + {1'b0, count_step};
      count_middle_up = count[c][7:2] + 6'd1;
      count_sum[1:0] = lane_sum[1:0];
      count_sum[7:2] = lane_sum[2] ? count_middle_up : count[c][7:2];
      count_sum[23:8] = (lane_sum[2] && count[c][7:2] == 6'h3f) ? count_high_up : count[c][23:8];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_high_up <= 16'd1;
      end else if (count[c][7:2] == 6'd0 && (running_fell || take)) begin
        count_high_up[7:0] <= count[c][15:8] + 8'd1;
        count_high_up[15:8] <= count[c][23:16] + {7'd0, &count[c][15:8]};
      end
    end

    assign word_ready_next[c] = ring_write[c] ? 1'b0 : (word_ready[c] | (take && lane == 2'd3));

    // Counter, level and word state. write_phase alternates every cycle, so the write strobe of
    // the next cycle is the next word_ready in a cycle without write_phase.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[c] <= '0;
        level[c] <= '0;
        word_ready[c] <= 1'b0;
        ring_write[c] <= 1'b0;
        ring_write_address[c] <= '0;
      end else begin
        if (running_fell || take) begin
          count[c] <= count_sum;
        end

        if (ring_write[c]) begin
          level[c] <= count[c];
        end else if (running_fell && !word_ready[c]) begin
          level[c] <= count_sum;
        end

        word_ready[c] <= word_ready_next[c];
        ring_write[c] <= word_ready_next[c] & ~write_phase;

        if (take && lane == 2'd3) begin
          ring_write_address[c] <= count[c][9:2];
        end
      end
    end

    // Word assembly, I in the upper byte of each lane. We write every lane through a constant slice
    // because Yosys turns a lane-indexed part-select into a select at a negative offset, and a
    // simulation of that netlist in Verilator reads it as lane 0.
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (take && lane == 2'(slot)) begin
          ring_write_data[c][16 * slot +: 16] <= sample;
        end
      end
    end
  end

endmodule
