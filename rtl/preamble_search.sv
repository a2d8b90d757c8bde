// Preamble search
//
// Each search result updates one slot (channel, window phase, rate hypothesis), a burst-state row that holds a run
// of up-chirp peaks or a candidate waiting for its down-chirps. We read the slot, update it on an up job or pair it
// on a down job, write it back, and for a found preamble compute the burst's start, frequency and rate in a few
// short steps and ask the scheduler to open it. Results arrive hundreds of cycles apart, so one job at a time is
// enough, every decision can take a registered step of its own, and the peak bundle stays valid throughout the job.
module preamble_search #(
  parameter int CHANNELS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                search_result_valid,
  input  logic                search_down,
  input  logic [2:0]          search_channel,
  input  logic                search_phase,
  input  logic [1:0]          search_hyp,
  input  logic [23:0]         search_window,
  input  logic [1:0]          search_sf,
  input  logic [CHANNELS-1:0] channel_restart,
  input  logic [2:0][8:0]     peak_bin,
  input  logic [2:0][31:0]    peak_power,
  input  logic [2:0]          peak_above,
  input  logic [31:0]         peak_left_power,
  input  logic [31:0]         peak_right_power,
  input  logic [3:0]          run_min,
  input  logic [15:0]         rate_step,
  output logic                search_request,
  output logic                search_write,
  output logic [7:0]          search_address,
  output logic [63:0]         search_write_data,
  input  logic                search_grant,
  input  logic [63:0]         read_data,
  output logic                open_valid,
  output logic [2:0]          open_channel,
  output logic [23:0]         open_start,
  output logic [9:0]          open_nu2,
  output logic [23:0]         open_f_b,
  output logic [23:0]         open_r_b,
  output logic [1:0]          open_sf,
  input  logic                open_ready
);

  localparam int SLOTS = 6 * CHANNELS;
  localparam int SLOT_BASE = 4 * CHANNELS;

  localparam logic [1:0] SLOT_IDLE = 2'd0;
  localparam logic [1:0] SLOT_RUN = 2'd1;
  localparam logic [1:0] SLOT_CANDIDATE = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    ACCEPT,
    READ,
    CAPTURE,
    MATCH,
    DECIDE,
    UPDATE,
    STORE,
    WRITE,
    PAIR_SUM,
    PAIR_FREQUENCY,
    PAIR_DELTA,
    PAIR_OFFSET,
    PAIR_START,
    PAIR_END,
    OPEN
  } step_t;

  typedef struct packed {
    logic [1:0]  state;
    logic [3:0]  count;
    logic [8:0]  bin;
    logic [31:0] power;
  } slot_t;

  step_t                  step;
  logic [SLOTS-1:0]       slot_valid;

  // Job context
  logic                   job_down;
  logic [2:0]             job_channel;
  logic [1:0]             job_hyp;
  logic [23:0]            job_window;
  logic [1:0]             job_sf;
  logic [4:0]             job_slot;
  logic [3:0]             job_run_min;
  logic [15:0]            job_rate;
  slot_t                  slot;
  logic                   granted;
  logic                   found;
  logic                   down_right_larger;
  logic                   up_matched;
  logic [8:0]             hit_bin;
  logic [31:0]            hit_power;

  // Incoming slot, and the valid flop of the job's slot
  logic [4:0]             incoming_slot;
  logic                   incoming_restart;
  logic                   job_slot_valid;

  always_comb begin
    incoming_slot = 5'(search_channel) * 5'd6 + (search_phase ? 5'd3 : 5'd0) + 5'(search_hyp);
    job_slot_valid = 1'b0;
    incoming_restart = 1'b0;
    for (int index = 0; index < SLOTS; index++) begin
      if (job_slot == 5'(index)) begin
        job_slot_valid = slot_valid[index];
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (search_channel == 3'(channel)) begin
        incoming_restart = channel_restart[channel];
      end
    end
  end

  // A restart of the job's channel ends the job at once, without write-back or open request, unless the open
  // request is already out
  logic cancel;

  always_comb begin
    cancel = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (job_channel == 3'(channel)) begin
        cancel = channel_restart[channel];
      end
    end
  end

  // Symbol length, registered from job_sf, which settles in IDLE at least a cycle before any use
  logic [9:0] size;
  logic [8:0] mask;

  always_ff @(posedge clk) begin
    case (job_sf)
      2'd0: size <= 10'd128;
      2'd1: size <= 10'd256;
      default: size <= 10'd512;
    endcase
  end

  // The bin mask is decoded from size rather than registered on its own. As a register it shared a bit with size,
  // synthesis merged the two, and the netlist's flops then no longer matched the RTL's by name.
  assign mask = 9'(size - 10'd1);

  // Matches of the three bins against the slot's bin, within one bin modulo N
  logic [2:0] near;
  logic [2:0] hit;
  logic [8:0] distance [3];
  logic [8:0] hit_bin_next;
  logic [31:0] hit_power_next;

  always_comb begin
    for (int peak = 0; peak < 3; peak++) begin
      distance[peak] = (peak_bin[peak] - slot.bin) & mask;
      near[peak] = (distance[peak] == 9'd0) || (distance[peak] == 9'd1) || (distance[peak] == mask);
    end
  end

  logic [2:0] hit_next;
  logic       found_next;

  assign hit_next = peak_above & near;
  assign found_next = (slot.state == SLOT_CANDIDATE) && peak_above[0] && (peak_power[0] > slot.power);

  // First of the three bins that matches
  always_comb begin
    if (hit[0]) begin
      hit_bin_next = peak_bin[0];
      hit_power_next = peak_power[0];
    end else if (hit[1]) begin
      hit_bin_next = peak_bin[1];
      hit_power_next = peak_power[1];
    end else begin
      hit_bin_next = peak_bin[2];
      hit_power_next = peak_power[2];
    end
  end

  // Up-job slot update. DECIDE registers which of five new slot values UPDATE takes, so UPDATE is one
  // multiplexer behind registered selects. The select is kept as one flag for each value but the fresh run, all low
  // for that one, because synthesis recoded an encoded select one-hot and its flops no longer matched the RTL's.
  typedef enum logic [2:0] {
    TAKE_FRESH,
    TAKE_EXTEND,
    TAKE_PROMOTE,
    TAKE_WAIT,
    TAKE_CLEAR
  } update_t;

  logic        take_extend;
  logic        take_promote;
  logic        take_wait;
  logic        take_clear;
  update_t     update_kind_next;
  slot_t       fresh;
  slot_t       updated;
  logic [3:0]  count_next;
  logic [3:0]  run_length;

  always_comb begin
    run_length = (job_run_min == 4'd0) ? 4'd1 : job_run_min;
    count_next = slot.count + 4'd1;

    update_kind_next = TAKE_FRESH;
    case (slot.state)
      SLOT_RUN: begin
        if (hit != 3'b000) begin
          update_kind_next = update_t'((count_next >= run_length) ? TAKE_PROMOTE : TAKE_EXTEND);
        end
      end
      SLOT_CANDIDATE: begin
        if (hit != 3'b000) begin
          update_kind_next = TAKE_PROMOTE;
        end else if (count_next >= 4'd4) begin
          update_kind_next = TAKE_CLEAR;
        end else begin
          update_kind_next = TAKE_WAIT;
        end
      end
      default: begin
      end
    endcase

    // New run from the largest bin, already a candidate when one window is enough
    fresh = '0;
    if (peak_above[0]) begin
      fresh.bin = peak_bin[0];
      if (run_length == 4'd1) begin
        fresh.state = SLOT_CANDIDATE;
        fresh.power = peak_power[0];
      end else begin
        fresh.state = SLOT_RUN;
        fresh.count = 4'd1;
      end
    end

    if (take_extend) begin
      updated.state = SLOT_RUN;
      updated.count = count_next;
      updated.bin = hit_bin;
      updated.power = '0;
    end else if (take_promote) begin
      updated.state = SLOT_CANDIDATE;
      updated.count = 4'd0;
      updated.bin = hit_bin;
      updated.power = hit_power;
    end else if (take_wait) begin
      updated.state = SLOT_CANDIDATE;
      updated.count = count_next;
      updated.bin = slot.bin;
      updated.power = '0;
    end else if (take_clear) begin
      updated = '0;
    end else begin
      updated = fresh;
    end
  end

  // Pairing with the down-chirp peak, one short add per step. The rate is negated and the start added in two
  // halves, each carry registered in between.
  logic [11:0]        pair_value;
  logic signed [9:0]  nu2;
  logic [8:0]         pair_sum;
  logic signed [11:0] twice_offset;
  logic [8:0]         delta;
  logic [11:0]        start_offset;
  logic signed [23:0] rate_wide;
  logic signed [23:0] nu2_wide;
  logic [12:0]        rate_negated_low;
  logic               start_carry;
  logic signed [11:0] delta_rounding;
  logic               starts_in_up;

  always_comb begin
    pair_sum = (slot.bin + peak_bin[0]) & mask;
    // With t odd, k_u - k_d is odd and one of the two peaks was rounded up. A down peak whose right neighbour is
    // the larger was rounded down, so the up peak was the one rounded up and delta rounds down.
    delta_rounding = (nu2[0] && down_right_larger) ? -12'sd1 : 12'sd1;
    twice_offset = $signed({2'b00, slot.bin, 1'b0}) - $signed({{2{nu2[9]}}, nu2}) + delta_rounding;
    delta = 9'(twice_offset >>> 1) & mask;
    // The window starts in the last up-chirp when its own up job continued the run (pu not 0) and delta is at
    // least N/4, or when delta is at least 9N/16. Near N/2 the two powers of such a window are nearly equal, so the
    // up job's match, not delta or the comparison that found the preamble, tells the two windows apart.
    starts_in_up = (pair_value[8:0] >= 9'((size >> 1) + (size >> 4)))
                   || (up_matched && (pair_value[8:0] >= 9'(size >> 2)));
    start_offset = {size, 1'b0} + (starts_in_up ? 12'(size) : 12'd0) - 12'(pair_value[8:0]);
    rate_wide = {{8{job_rate[15]}}, job_rate};
    nu2_wide = {{14{nu2[9]}}, nu2};
  end

  // Sequencer. Grants are registered, so a granted request is dropped in the cycle after its grant and the step
  // moves on then. The read data still arrives in CAPTURE, two cycles after the grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      granted <= 1'b0;
    end else begin
      granted <= search_grant;
      if (cancel && step != IDLE && step != OPEN) begin
        step <= IDLE;
      end else begin
        case (step)
          IDLE: begin
            if (search_result_valid && !incoming_restart) begin
              step <= ACCEPT;
            end
          end
          ACCEPT: begin
            if (job_slot_valid) begin
              step <= READ;
            end else if (!job_down) begin
              step <= MATCH;
            end else begin
              step <= IDLE;
            end
          end
          READ: begin
            if (granted) begin
              step <= CAPTURE;
            end
          end
          CAPTURE: begin
            step <= MATCH;
          end
          MATCH: begin
            step <= DECIDE;
          end
          DECIDE: begin
            if (!job_down) begin
              step <= UPDATE;
            end else if (found) begin
              step <= PAIR_SUM;
            end else begin
              step <= IDLE;
            end
          end
          UPDATE: begin
            step <= STORE;
          end
          STORE: begin
            if (slot.state == SLOT_IDLE) begin
              step <= IDLE;
            end else begin
              step <= WRITE;
            end
          end
          WRITE: begin
            if (granted) begin
              step <= IDLE;
            end
          end
          PAIR_SUM: begin
            step <= PAIR_FREQUENCY;
          end
          PAIR_FREQUENCY: begin
            step <= PAIR_DELTA;
          end
          PAIR_DELTA: begin
            step <= PAIR_OFFSET;
          end
          PAIR_OFFSET: begin
            step <= PAIR_START;
          end
          PAIR_START: begin
            step <= PAIR_END;
          end
          PAIR_END: begin
            step <= OPEN;
          end
          OPEN: begin
            if (open_ready) begin
              step <= IDLE;
            end
          end
          default: begin
            step <= IDLE;
          end
        endcase
      end
    end
  end

  // Slot valid flops: set by a write-back, cleared when a slot falls back to IDLE and by a restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int index = 0; index < SLOTS; index++) begin
        if (channel_restart[index / 6]) begin
          slot_valid[index] <= 1'b0;
        end else if (job_slot == 5'(index)) begin
          if (step == WRITE && granted) begin
            slot_valid[index] <= 1'b1;
          end else if (step == STORE && slot.state == SLOT_IDLE) begin
            slot_valid[index] <= 1'b0;
          end else if (step == DECIDE && job_down && found) begin
            slot_valid[index] <= 1'b0;
          end
        end
      end
    end
  end

  // Job and slot data
  always_ff @(posedge clk) begin
    case (step)
      IDLE: begin
        job_down <= search_down;
        job_channel <= search_channel;
        job_hyp <= search_hyp;
        job_window <= search_window;
        job_sf <= search_sf;
        job_slot <= incoming_slot;
        job_run_min <= run_min;
        job_rate <= rate_step;
        slot <= '0;
      end
      CAPTURE: begin
        slot <= read_data[63:17];
      end
      MATCH: begin
        hit <= hit_next;
        found <= found_next;
        // Registered here, two steps before PAIR_DELTA uses it, because the comparison and the delta adder together
        // take longer than a cycle
        down_right_larger <= peak_right_power > peak_left_power;
        up_matched <= |slot.power;
      end
      DECIDE: begin
        hit_bin <= hit_bin_next;
        hit_power <= hit_power_next;
        take_extend <= (update_kind_next == TAKE_EXTEND);
        take_promote <= (update_kind_next == TAKE_PROMOTE);
        take_wait <= (update_kind_next == TAKE_WAIT);
        take_clear <= (update_kind_next == TAKE_CLEAR);
      end
      UPDATE: begin
        slot <= updated;
      end
      PAIR_SUM: begin
        pair_value <= 12'(pair_sum);
        rate_negated_low <= {1'b0, ~job_rate[11:0]} + 13'd1;
      end
      PAIR_FREQUENCY: begin
        nu2 <= (pair_value[8:0] > 9'(size >> 1)) ? 10'(pair_value[8:0]) - size : 10'(pair_value[8:0]);
        case (job_hyp)
          2'd0: open_r_b <= {~rate_wide[23:12] + {11'd0, rate_negated_low[12]}, rate_negated_low[11:0]};
          2'd2: open_r_b <= rate_wide;
          default: open_r_b <= '0;
        endcase
      end
      PAIR_DELTA: begin
        pair_value <= 12'(delta);
      end
      PAIR_OFFSET: begin
        pair_value <= start_offset;
      end
      PAIR_START: begin
        {start_carry, open_start[11:0]} <= {1'b0, job_window[11:0]} + {1'b0, pair_value};
        case (job_sf)
          2'd0: open_f_b <= nu2_wide <<< 16;
          2'd1: open_f_b <= nu2_wide <<< 15;
          default: open_f_b <= nu2_wide <<< 14;
        endcase
      end
      PAIR_END: begin
        open_start[23:12] <= job_window[23:12] + {11'd0, start_carry};
      end
      default: begin
      end
    endcase
  end

  // Burst-state port
  assign search_request = ((step == READ) || (step == WRITE)) && !granted;
  assign search_write = (step == WRITE);
  assign search_address = 8'(SLOT_BASE) + 8'(job_slot);
  assign search_write_data = {slot, 17'd0};

  // Open request
  assign open_valid = (step == OPEN);
  assign open_channel = job_channel;
  assign open_nu2 = nu2;
  assign open_sf = job_sf;

  // One search result at a time: the scheduler spaces them by a whole transform
  always_ff @(posedge clk) begin
    if (search_result_valid) begin
      assert (step == IDLE);
    end
  end

endmodule
