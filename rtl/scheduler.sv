// Job scheduler for the FFT engine, owner of the tracked-row flops, burst opens and close records.
// Whenever the engine and the tracker are idle we pick one job, a tracked row first in round-robin order of rows,
// else a search job in round-robin order of channels. A newly opened row first runs an up and a down refinement
// job on the preamble, and the tracker's answer to them moves the row's data windows by eighths of a sample. A
// tracked job reads its row from burst state, and an overrun window goes to the tracker as a missed job instead
// of the engine.
module scheduler #(
  parameter int CHANNELS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          engine_run,
  input  logic                          search_run,
  input  logic [CHANNELS-1:0]           channel_enable,
  input  logic [CHANNELS-1:0][1:0]      channel_sf,
  input  logic [CHANNELS-1:0]           channel_changed,
  input  logic [15:0]                   rate_step,
  input  logic [CHANNELS-1:0][23:0]     level,
  input  logic                          sample_reset_event,
  output logic                          job_start,
  output logic [2:0]                    job_channel,
  output logic [23:0]                   job_window,
  output logic [1:0]                    job_sf,
  output logic [23:0]                   job_f0,
  output logic [23:0]                   job_r,
  output logic [1:0]                    job_refine,
  output logic [2:0]                    job_fraction,
  input  logic                          engine_busy,
  input  logic                          result_valid,
  output logic                          search_result_valid,
  output logic                          search_down,
  output logic [2:0]                    search_channel,
  output logic                          search_phase,
  output logic [1:0]                    search_hyp,
  output logic [23:0]                   search_window,
  output logic [1:0]                    search_sf,
  output logic [CHANNELS-1:0]           channel_restart,
  input  logic                          open_valid,
  input  logic [2:0]                    open_channel,
  input  logic [23:0]                   open_start,
  input  logic [9:0]                    open_nu2,
  input  logic [23:0]                   open_f_b,
  input  logic [23:0]                   open_r_b,
  input  logic [1:0]                    open_sf,
  output logic                          open_ready,
  output logic                          open_request,
  output logic [7:0]                    open_address,
  output logic [63:0]                   open_write_data,
  input  logic                          open_grant,
  output logic                          track_valid,
  output logic                          track_missed,
  output logic [4:0]                    track_row,
  output logic [1:0]                    track_sf,
  output logic [23:0]                   track_f_b,
  output logic [23:0]                   track_r_b,
  output logic [4:0]                    track_rate_fraction,
  output logic [7:0]                    track_symbol_count,
  output logic [2:0]                    track_miss_count,
  output logic                          track_closing,
  output logic [1:0]                    track_refine,
  output logic                          track_acquire,
  output logic                          track_fractional,
  input  logic                          done_valid,
  input  logic [4:0]                    done_row,
  input  logic                          done_close,
  input  logic [1:0]                    done_reason,
  input  logic [7:0]                    done_symbol_count,
  input  logic [1:0]                    done_refine,
  input  logic                          done_shift_valid,
  input  logic [4:0]                    done_shift,
  input  logic                          done_acquire,
  output logic                          schedule_request,
  output logic [7:0]                    schedule_address,
  input  logic                          schedule_grant,
  input  logic [63:0]                   read_data,
  output logic                          close_valid,
  output logic [31:0]                   close_record,
  input  logic                          close_accept,
  output logic                          job_drop,
  output logic                          no_row,
  output logic                          merged,
  output logic [19:0]                   rows_valid,
  output logic [15:0]                   transform_cycles,
  output logic                          engine_active
);

  localparam int ROWS = 4 * CHANNELS;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int CHANNEL_BITS = $clog2(CHANNELS);

  localparam logic [1:0] REASON_CONFIG = 2'd1;
  localparam logic [1:0] REASON_SAMPLE_RESET = 2'd2;

  // SF code 0, 1, 2 for SF 7, 8, 9
  function automatic logic [23:0] symbol_length(input logic [1:0] sf);
    case (sf)
      2'd0: return 24'd128;
      2'd1: return 24'd256;
      default: return 24'd512;
    endcase
  endfunction

  function automatic logic [23:0] half_symbol(input logic [1:0] sf);
    case (sf)
      2'd0: return 24'd64;
      2'd1: return 24'd128;
      default: return 24'd256;
    endcase
  endfunction

  // (2^23 >> SF) - 2^23, modulo 2^24
  function automatic logic [23:0] up_f0_base(input logic [1:0] sf);
    case (sf)
      2'd0: return 24'h810000;
      2'd1: return 24'h808000;
      default: return 24'h804000;
    endcase
  endfunction

  // 2^23 - (2^23 >> SF)
  function automatic logic [23:0] down_f0(input logic [1:0] sf);
    case (sf)
      2'd0: return 24'h7F0000;
      2'd1: return 24'h7F8000;
      default: return 24'h7FC000;
    endcase
  endfunction

  // 2^24 >> SF
  function automatic logic [23:0] chirp_rate(input logic [1:0] sf);
    case (sf)
      2'd0: return 24'h020000;
      2'd1: return 24'h010000;
      default: return 24'h008000;
    endcase
  endfunction

  // 5N/8, the data start less the up refinement window, modulo N
  function automatic logic [8:0] five_eighths(input logic [1:0] sf);
    case (sf)
      2'd0: return 9'd80;
      2'd1: return 9'd160;
      default: return 9'd320;
    endcase
  endfunction

  // How far a row's window lies before its data start: 21N/8 for the up refinement, 2N for the down refinement
  function automatic logic [11:0] refine_offset(input logic [1:0] refine, input logic [1:0] sf);
    logic [11:0] length;
    length = 12'(symbol_length(sf));
    case (refine)
      2'd1: return (length << 1) + (length >> 1) + (length >> 3);
      2'd2: return length << 1;
      default: return 12'd0;
    endcase
  endfunction

  // Readiness from level - start as a signed 24-bit difference. A burst opens with its first window ahead of the
  // level, so a negative difference must read as not ready rather than as overrun.
  function automatic logic window_ready(input logic [23:0] difference, input logic [1:0] sf);
    return ~difference[23] & ((|difference[22:9]) | (difference[8] & ~sf[1]) | (difference[7] & (sf == 2'd0)));
  endfunction

  function automatic logic window_overrun(input logic [23:0] difference);
    return ~difference[23] & ((|difference[22:10]) | ((&difference[9:2]) & (|difference[1:0])));
  endfunction

  // Restart events
  logic [CHANNELS-1:0] restart_now;
  logic                restart_any;
  logic [1:0]          event_reason;

  assign restart_now = channel_changed | {CHANNELS{sample_reset_event}};
  assign restart_any = |restart_now;
  assign event_reason = sample_reset_event ? REASON_SAMPLE_RESET : REASON_CONFIG;
  assign channel_restart = restart_now;

  // Tracked rows
  logic [ROWS-1:0]        row_valid;
  logic [ROWS-1:0]        row_pending;
  logic [ROWS-1:0]        row_closing;
  logic [ROWS-1:0]        row_close_pending;
  logic [ROWS-1:0][1:0]   row_reason;
  logic [ROWS-1:0][1:0]   row_sf;
  logic [ROWS-1:0][1:0]   row_refine;
  logic [ROWS-1:0][2:0]   row_fraction;
  logic [ROWS-1:0]        row_acquire;
  logic [ROWS-1:0]        row_up_early;
  logic [ROWS-1:0]        row_down_early;

  // The wide row fields are unpacked arrays, because Verilator handles a packed array wider than 64 bits as
  // a multi-word vector and shifts and masks it on every access. row_window is the first sample of the row's
  // next job, which lies 21N/8 (up refinement) or 2N (down refinement) before the data start while the row
  // refines, so the window tests need no add per row.
  logic [7:0]             row_count [ROWS-1:0];
  logic [23:0]            row_window [ROWS-1:0];
  logic [9:0]             row_nu2 [ROWS-1:0];

  // Search walk per channel, and its base at the last restart
  logic [23:0]               search_next [CHANNELS-1:0];
  logic [12:0]               channel_base [CHANNELS-1:0];
  logic [CHANNELS-1:0]       channel_fresh;
  logic [CHANNELS-1:0]       search_next_phase;
  logic [2:0]                search_next_job [CHANNELS-1:0];

  // Window flags, one cycle behind the row and channel state. Every flag is qualified with the live valid, pending
  // and restart state, and the state machine spends a cycle in S_SETTLE after it moves a search window, so a stale
  // flag is never acted on.
  logic [ROWS-1:0]     row_ready;
  logic [ROWS-1:0]     row_overrun;
  logic [CHANNELS-1:0] search_ready;
  logic [CHANNELS-1:0] search_overrun;

  logic [23:0] channel_level [CHANNELS-1:0];
  logic [23:0] row_difference [ROWS-1:0];
  logic [23:0] search_difference [CHANNELS-1:0];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_search_difference
    assign channel_level[c] = level[c];
    assign search_difference[c] = channel_level[c] - search_next[c];
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row_difference
    assign row_difference[r] = channel_level[r / 4] - row_window[r];
  end

  // The base test holds only while the ring may still reach back past the base. The level - base difference wraps
  // after 2^23 samples, so the flag clears once the level has moved 256 words (1,024 samples) past the base, which
  // is when its word bits 9:2 come back to the base's after having left them, and the test stops. The level moves
  // one word at a time between restarts.
  logic [CHANNELS-1:0] level_left_base;
  logic [CHANNELS-1:0] level_at_base;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel_fresh
    assign level_at_base[c] = (channel_level[c][9:2] == channel_base[c][9:2]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_fresh[c] <= 1'b1;
        level_left_base[c] <= 1'b0;
      end else if (restart_now[c]) begin
        channel_fresh[c] <= 1'b1;
        level_left_base[c] <= 1'b0;
      end else if (channel_fresh[c]) begin
        level_left_base[c] <= level_left_base[c] | ~level_at_base[c];
        if (level_left_base[c] && level_at_base[c]) begin
          channel_fresh[c] <= 1'b0;
        end
      end
    end
  end

  // A refinement window that starts before its channel's base is dropped at once, ready or not, because the
  // ring may hold a gap there. Both windows are fixed from the open on and a restart closes the row, so the
  // test is made once at the open.
  logic [ROWS-1:0] row_early;
  logic [ROWS-1:0] row_one_more;

  for (genvar r = 0; r < ROWS; r++) begin : g_row_early
    assign row_early[r] = (row_refine[r] == 2'd1) ? row_up_early[r] : ((row_refine[r] == 2'd2) & row_down_early[r]);
    // A window at a fraction of a sample reads one sample more
    assign row_one_more[r] = (row_fraction[r] != 3'd0) & (row_difference[r] == symbol_length(row_sf[r]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ready <= '0;
      row_overrun <= '0;
      search_ready <= '0;
      search_overrun <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        row_ready[r] <= row_valid[r] & ((window_ready(row_difference[r], row_sf[r]) & ~row_one_more[r]) | row_early[r]);
        row_overrun[r] <= window_overrun(row_difference[r]) | row_early[r];
      end
      for (int c = 0; c < CHANNELS; c++) begin
        search_ready[c] <= ~restart_now[c] & window_ready(search_difference[c], channel_sf[c]);
        search_overrun[c] <= window_overrun(search_difference[c]);
      end
    end
  end

  // Job state machine
  typedef enum logic [3:0] {
    S_IDLE,
    S_SELECT,
    S_SETTLE,
    S_READ,
    S_WAIT,
    S_CAPTURE,
    S_OPERANDS,
    S_PARAMS,
    S_START,
    S_MISS
  } job_state_t;

  job_state_t job_state;

  logic        in_flight;
  logic        tracker_busy;
  logic        tracker_closing;
  logic        job_tracked;
  logic        job_overrun;
  logic        job_acquire;
  logic        job_cancelled;
  logic [4:0]  job_row;
  logic        job_down;
  logic        job_phase;
  logic [1:0]  job_hyp;
  logic [23:0] job_f_b;
  logic [23:0] job_r_b;
  logic [4:0]  job_rate_fraction;
  logic [7:0]  job_symbol_count;
  logic [2:0]  job_miss_count;
  logic [4:0]  last_row;
  logic [2:0]  last_channel;
  logic        refine_settle;

  // Round-robin pick
  logic [ROWS-1:0]     row_eligible;
  logic [CHANNELS-1:0] search_eligible;
  logic                can_pick;
  logic                pick_row;
  logic                pick_search;
  logic [4:0]          picked_row;
  logic [2:0]          picked_channel;

  assign row_eligible = row_ready & row_valid & ~row_pending;
  assign search_eligible = search_ready & channel_enable & {CHANNELS{search_run}};
  assign can_pick = (job_state == S_IDLE) & engine_run & ~in_flight & ~job_start & ~tracker_busy & ~refine_settle
                  & ~restart_any;
  assign pick_row = can_pick & (|row_eligible);
  assign pick_search = can_pick & (|search_eligible);

  always_comb begin
    picked_row = 5'd0;
    for (int r = ROWS - 1; r >= 0; r--) begin
      if (row_eligible[r]) begin
        picked_row = 5'(r);
      end
    end
    for (int r = ROWS - 1; r >= 0; r--) begin
      if (row_eligible[r] && 5'(r) > last_row) begin
        picked_row = 5'(r);
      end
    end
  end

  always_comb begin
    picked_channel = 3'd0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (search_eligible[c]) begin
        picked_channel = 3'(c);
      end
    end
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (search_eligible[c] && 3'(c) > last_channel) begin
        picked_channel = 3'(c);
      end
    end
  end

  // Selected row or channel. A data row's window advances when its read is granted, at least one cycle into
  // S_READ, so the sum is taken from flops. A channel's window advances in S_SELECT so that S_SETTLE sees it.
  // The sum is only clocked in S_READ, because the grant is its only reader and job_window and job_sf hold
  // from S_SELECT on.
  logic [23:0] advanced_row_start;
  logic [23:0] selected_search_next;

  always_ff @(posedge clk) begin
    if (job_state == S_READ) begin
      advanced_row_start <= job_window + symbol_length(job_sf);
    end
  end

  assign selected_search_next = search_next[job_channel[CHANNEL_BITS-1:0]];

  // A search job whose channel restarts before it starts is not started
  logic search_abort;

  assign search_abort = ~job_tracked & (job_cancelled | restart_now[job_channel[CHANNEL_BITS-1:0]]);

  // Rate hypothesis h * RATE_STEP, h = hyp - 1
  logic [23:0] rate_step_wide;
  logic [23:0] hypothesis_rate;

  assign rate_step_wide = {{8{rate_step[15]}}, rate_step};

  always_comb begin
    case (job_hyp)
      2'd0: hypothesis_rate = -rate_step_wide;
      2'd2: hypothesis_rate = rate_step_wide;
      default: hypothesis_rate = 24'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_state <= S_IDLE;
      job_tracked <= 1'b0;
      job_overrun <= 1'b0;
      job_row <= 5'd0;
      job_channel <= 3'd0;
      job_window <= 24'd0;
      job_sf <= 2'd0;
      job_down <= 1'b0;
      job_phase <= 1'b0;
      job_hyp <= 2'd0;
      job_f_b <= 24'd0;
      job_r_b <= 24'd0;
      job_rate_fraction <= 5'd0;
      job_symbol_count <= 8'd0;
      job_miss_count <= 3'd0;
      job_f0 <= 24'd0;
      job_r <= 24'd0;
      job_refine <= 2'd0;
      job_acquire <= 1'b0;
      job_fraction <= 3'd0;
      last_row <= 5'(ROWS - 1);
      last_channel <= 3'(CHANNELS - 1);
      job_drop <= 1'b0;
    end else begin
      job_drop <= 1'b0;
      case (job_state)
        S_IDLE: begin
          if (pick_row) begin
            job_tracked <= 1'b1;
            job_row <= picked_row;
            job_channel <= picked_row[4:2];
            job_overrun <= row_overrun[picked_row[ROW_BITS-1:0]];
            last_row <= picked_row;
            job_state <= S_SELECT;
          end else if (pick_search) begin
            job_tracked <= 1'b0;
            job_channel <= picked_channel;
            job_overrun <= search_overrun[picked_channel[CHANNEL_BITS-1:0]];
            last_channel <= picked_channel;
            job_state <= S_SELECT;
          end
        end

        S_SELECT: begin
          job_drop <= job_overrun;
          if (job_tracked) begin
            job_window <= row_window[job_row[ROW_BITS-1:0]];
            job_sf <= row_sf[job_row];
            job_refine <= row_refine[job_row];
            job_acquire <= row_acquire[job_row[ROW_BITS-1:0]];
            job_fraction <= row_fraction[job_row];
            job_down <= 1'b0;
            job_state <= S_READ;
          end else begin
            job_window <= selected_search_next;
            job_sf <= channel_sf[job_channel];
            job_refine <= 2'd0;
            job_acquire <= 1'b0;
            job_fraction <= 3'd0;
            job_phase <= search_next_phase[job_channel[CHANNEL_BITS-1:0]];
            job_down <= (search_next_job[job_channel] >= 3'd3);
            // The centre hypothesis first, then h = -1 and h = +1, for the up and the down jobs alike
            case (search_next_job[job_channel])
              3'd0, 3'd3: job_hyp <= 2'd1;
              3'd1, 3'd4: job_hyp <= 2'd0;
              default: job_hyp <= 2'd2;
            endcase
            if (job_overrun) begin
              job_state <= S_SETTLE;
            end else begin
              job_state <= S_OPERANDS;
            end
          end
        end

        S_SETTLE: begin
          job_state <= S_IDLE;
        end

        S_READ: begin
          if (schedule_grant) begin
            job_state <= S_WAIT;
          end
        end

        S_WAIT: begin
          job_state <= S_CAPTURE;
        end

        S_CAPTURE: begin
          job_f_b <= read_data[63:40];
          job_r_b <= read_data[39:16];
          job_symbol_count <= read_data[15:8];
          job_miss_count <= read_data[7:5];
          job_rate_fraction <= read_data[4:0];
          if (job_overrun) begin
            job_state <= S_MISS;
          end else begin
            job_state <= S_OPERANDS;
          end
        end

        S_OPERANDS: begin
          if (!job_tracked) begin
            job_f_b <= 24'd0;
            job_r_b <= hypothesis_rate;
          end
          job_state <= S_PARAMS;
        end

        // A search job's f_b is 0, so both references add it
        S_PARAMS: begin
          if (job_down || job_refine == 2'd2) begin
            job_f0 <= down_f0(job_sf) + job_f_b;
            job_r <= job_r_b - chirp_rate(job_sf);
          end else begin
            job_f0 <= up_f0_base(job_sf) + job_f_b;
            job_r <= job_r_b + chirp_rate(job_sf);
          end
          job_state <= S_START;
        end

        S_START: begin
          job_state <= S_IDLE;
        end

        S_MISS: begin
          job_state <= S_IDLE;
        end

        default: begin
          job_state <= S_IDLE;
        end
      endcase
    end
  end

  // job_start leaves from a flop, one cycle after S_START. The job fields hold in that cycle because the pick
  // waits for it. A restart of the channel in that cycle can no longer stop a search job, but it sets
  // job_cancelled, so the result is discarded.
  logic job_launch;

  assign job_launch = (job_state == S_START) & ~search_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_start <= 1'b0;
    end else begin
      job_start <= job_launch;
    end
  end

  assign schedule_request = (job_state == S_READ);
  assign schedule_address = {3'd0, job_row};

  // Search walk: six jobs per window, a dropped window moves on at once. The next window of every channel is kept
  // ready in flops. Neither search_next nor channel_sf changes in the pick cycle without a restart, and a restart
  // overrides the step, so the copy is never stale when S_SELECT takes it. The copies are clocked only in a
  // search pick, because the S_SELECT that follows it is their only reader.
  logic [CHANNELS-1:0][23:0] search_step;

  always_ff @(posedge clk) begin
    if (pick_search) begin
      for (int c = 0; c < CHANNELS; c++) begin
        search_step[c] <= search_next[c] + half_symbol(channel_sf[c]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        channel_base[c] <= '0;
        search_next[c] <= '0;
        search_next_job[c] <= '0;
      end
      search_next_phase <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (restart_now[c]) begin
          channel_base[c] <= 13'(level[c]);
          search_next[c] <= level[c];
          search_next_phase[c] <= 1'b0;
          search_next_job[c] <= 3'd0;
        end else if (job_state == S_SELECT && !job_tracked && job_channel == 3'(c)) begin
          if (job_overrun || search_next_job[c] == 3'd5) begin
            search_next[c] <= search_step[c];
            search_next_phase[c] <= ~search_next_phase[c];
            search_next_job[c] <= 3'd0;
          end else begin
            search_next_job[c] <= search_next_job[c] + 3'd1;
          end
        end
      end
    end
  end

  // Engine and tracker occupancy
  logic [15:0] elapsed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      elapsed <= 16'd0;
      transform_cycles <= 16'd0;
      tracker_busy <= 1'b0;
      tracker_closing <= 1'b0;
      refine_settle <= 1'b0;
      job_cancelled <= 1'b0;
    end else begin
      if (job_start) begin
        in_flight <= 1'b1;
        elapsed <= 16'd1;
      end else if (in_flight) begin
        elapsed <= elapsed + 16'd1;
      end
      if (result_valid) begin
        in_flight <= 1'b0;
        transform_cycles <= elapsed;
      end
      // The closing bit shown to the tracker is frozen until done_valid, so a close that arrives meanwhile lets
      // this symbol through and closes the row after it, and we always know which count the close record takes.
      if (track_valid) begin
        tracker_busy <= 1'b1;
        tracker_closing <= row_closing[job_row[ROW_BITS-1:0]];
      end else if (done_valid) begin
        tracker_busy <= 1'b0;
      end
      // A refinement job moves the row's window at done_valid, and the row's window flags catch up one cycle
      // later, so the next pick waits for them.
      refine_settle <= done_valid & (job_refine != 2'd0);
      if (can_pick) begin
        job_cancelled <= 1'b0;
      end else if (restart_now[job_channel[CHANNEL_BITS-1:0]]) begin
        job_cancelled <= 1'b1;
      end
    end
  end

  assign engine_active = in_flight;

  // Results
  assign track_valid = (job_state == S_MISS) | (result_valid & job_tracked);
  assign track_missed = job_overrun;
  assign track_row = job_row;
  assign track_sf = job_sf;
  assign track_f_b = job_f_b;
  assign track_r_b = job_r_b;
  assign track_rate_fraction = job_rate_fraction;
  assign track_symbol_count = job_symbol_count;
  assign track_miss_count = job_miss_count;
  // The tracker reads the closing bit only at its write-back decision, while it is busy, so it gets the copy frozen
  // at track_valid straight from the flop. The live bit would put a row mux in front of the burst-state port.
  assign track_closing = tracker_closing;
  assign track_refine = job_refine;
  assign track_acquire = job_acquire;
  assign track_fractional = |job_fraction;

  assign search_result_valid = result_valid & ~job_tracked & ~job_cancelled & ~restart_now[job_channel[CHANNEL_BITS-1:0]];
  assign search_down = job_down;
  assign search_channel = job_channel;
  assign search_phase = job_phase;
  assign search_hyp = job_hyp;
  assign search_window = job_window;
  assign search_sf = job_sf;

  // Opens from a search result taken before a restart of their channel are discarded
  logic [CHANNELS-1:0] open_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_blocked <= '1;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (restart_now[c]) begin
          open_blocked[c] <= 1'b1;
        end else if (search_result_valid && job_channel == 3'(c)) begin
          open_blocked[c] <= 1'b0;
        end
      end
    end
  end

  // Open: duplicate test against the channel's valid rows, then the lowest free row
  typedef enum logic [2:0] {
    O_IDLE,
    O_TEST,
    O_DECIDE,
    O_WRITE,
    O_DONE
  } open_state_t;

  open_state_t open_state;

  logic [3:0] open_duplicate;
  logic [3:0] open_free;
  logic [4:0] open_row;
  logic       open_discard;
  logic       open_written;
  logic       open_commit;

  logic [3:0] open_duplicate_next;
  logic [3:0] open_free_next;

  // First window of a new row (the up refinement), and whether either refinement window starts before the
  // channel's base
  logic [23:0] open_window;
  // While the channel is fresh the level is at most 1,024 past the base, and a new row's windows lie at most
  // 13N/8 + 1,020 behind the level, so both distances fit 13 bits signed.
  logic [12:0] open_up_distance;
  logic [12:0] open_down_distance;
  logic        open_up_early;
  logic        open_down_early;

`ifdef GLACIER_DEMOD_5CH
  // With five channels, channel numbers 5 to 7 would index past the channel and row arrays, where the RTL
  // leaves the read undefined, and synthesis and the comparison with the RTL filled it in differently. No
  // search reports such a channel (asserted below), so they read channel 0. The four-channel block indexes
  // in range and keeps its released elaboration.
  logic [CHANNEL_BITS-1:0] open_index;

  assign open_index = (open_channel < 3'(CHANNELS)) ? open_channel[CHANNEL_BITS-1:0] : '0;
  `define OPEN_INDEX open_index
  `define OPEN_ROW_CHANNEL open_index
`else
  `define OPEN_INDEX open_channel[CHANNEL_BITS-1:0]
  `define OPEN_ROW_CHANNEL open_channel
`endif

  assign open_up_distance = open_window[12:0] - channel_base[`OPEN_INDEX];
  assign open_down_distance = open_up_distance + 13'(five_eighths(open_sf));

  // The search sets open_sf when its job starts, long before it asks to open, so the window is formed from a copy
  // taken next to it. The search sits over a millimetre away.
  logic [1:0] open_sf_held;

  always_ff @(posedge clk) begin
    open_sf_held <= open_sf;
  end

  always_ff @(posedge clk) begin
    if (open_state == O_IDLE && open_valid) begin
      assert (open_sf_held == open_sf);
      assert (open_channel < 3'(CHANNELS));
    end
  end

  always_ff @(posedge clk) begin
    if (open_state == O_IDLE) begin
      open_window <= open_start - 24'(refine_offset(2'd1, open_sf_held));
    end
    if (open_state == O_TEST) begin
      open_up_early <= channel_fresh[`OPEN_INDEX] & open_up_distance[12];
      open_down_early <= channel_fresh[`OPEN_INDEX] & open_down_distance[12];
    end
  end

  // The channel's four rows are copied in O_IDLE and compared in O_TEST. A row's data start is its window plus
  // 5N/8 during the up refinement and its window otherwise, modulo N.
  for (genvar k = 0; k < 4; k++) begin : g_open_test
    logic [ROW_BITS-1:0] row;
    logic [8:0]          row_start_low;
    logic [9:0]          row_nu2_word;
    logic                row_taken;
    logic                row_held;
    logic [8:0]          start_offset;
    logic [8:0]          wrapped_offset;
    logic [10:0]         nu2_offset;
    logic                start_match;
    logic                nu2_match;

    assign row = ROW_BITS'({`OPEN_ROW_CHANNEL, 2'(k)});

    always_ff @(posedge clk) begin
      if (open_state == O_IDLE) begin
        row_start_low <= 9'(row_window[row]) + ((row_refine[row] == 2'd1) ? five_eighths(row_sf[row]) : 9'd0);
        row_nu2_word <= row_nu2[row];
        row_taken <= row_valid[row];
        row_held <= row_close_pending[row];
      end
    end

    assign start_offset = open_start[8:0] - row_start_low + 9'd2;
    assign nu2_offset = {open_nu2[9], open_nu2} - {row_nu2_word[9], row_nu2_word};

    // Distance modulo N, offset by 2 so that a match is 0 to 4
    assign wrapped_offset = start_offset & {open_sf[1], open_sf[1] | open_sf[0], 7'h7F};

    assign start_match = (wrapped_offset <= 9'd4);
    assign nu2_match = ($signed(nu2_offset) >= -11'sd4) & ($signed(nu2_offset) <= 11'sd4);
    assign open_duplicate_next[k] = row_taken & start_match & nu2_match;
    assign open_free_next[k] = ~row_taken & ~row_held;
  end

  assign open_discard = open_blocked[`OPEN_INDEX] | restart_now[`OPEN_INDEX];
  assign open_written = (open_state == O_WRITE) & open_grant;
  assign open_commit = open_written & ~open_discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_state <= O_IDLE;
      open_duplicate <= 4'd0;
      open_free <= 4'd0;
      open_row <= 5'd0;
      merged <= 1'b0;
      no_row <= 1'b0;
    end else begin
      merged <= 1'b0;
      no_row <= 1'b0;
      case (open_state)
        O_IDLE: begin
          if (open_valid) begin
            open_state <= O_TEST;
          end
        end

        O_TEST: begin
          open_duplicate <= open_duplicate_next;
          open_free <= open_free_next;
          open_state <= O_DECIDE;
        end

        O_DECIDE: begin
          if (open_discard) begin
            open_state <= O_DONE;
          end else if (|open_duplicate) begin
            merged <= 1'b1;
            open_state <= O_DONE;
          end else if (|open_free) begin
            open_row[4:2] <= open_channel;
            if (open_free[0]) begin
              open_row[1:0] <= 2'd0;
            end else if (open_free[1]) begin
              open_row[1:0] <= 2'd1;
            end else if (open_free[2]) begin
              open_row[1:0] <= 2'd2;
            end else begin
              open_row[1:0] <= 2'd3;
            end
            open_state <= O_WRITE;
          end else begin
            no_row <= 1'b1;
            open_state <= O_DONE;
          end
        end

        O_WRITE: begin
          if (open_grant || open_discard) begin
            open_state <= O_DONE;
          end
        end

        default: begin
          open_state <= O_IDLE;
        end
      endcase
    end
  end

  `undef OPEN_INDEX
  `undef OPEN_ROW_CHANNEL

  assign open_ready = (open_state == O_DONE);
  assign open_request = (open_state == O_WRITE);
  assign open_address = {3'd0, open_row};
  assign open_write_data = {open_f_b, open_r_b, 16'd0};

  // Close record of one close-pending row at a time
  logic [4:0] close_row;
  logic [4:0] lowest_close;

  always_comb begin
    lowest_close = 5'd0;
    for (int r = ROWS - 1; r >= 0; r--) begin
      if (row_close_pending[r]) begin
        lowest_close = 5'(r);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_row <= 5'd0;
      close_record <= 32'd0;
    end else if (close_valid) begin
      if (close_accept) begin
        close_valid <= 1'b0;
      end
    end else if (|row_close_pending) begin
      close_valid <= 1'b1;
      close_row <= lowest_close;
      close_record <= {2'b01, lowest_close, row_reason[lowest_close], 15'd0, row_count[lowest_close]};
    end
  end

  // Row state
  logic [ROWS-1:0] row_close_event;

  for (genvar r = 0; r < ROWS; r++) begin : g_row_close_event
    assign row_close_event[r] = restart_now[r / 4] & row_valid[r];
  end

  // The per-row decisions are one-hot masks and whole-word updates, because a loop of row compares runs
  // every cycle in simulation. A row index of ROWS or more selects no row.
  logic [ROWS-1:0] done_hit;
  logic [ROWS-1:0] pick_hit;
  logic [ROWS-1:0] grant_hit;
  logic [ROWS-1:0] open_hit;
  logic [ROWS-1:0] commit_hit;
  logic [ROWS-1:0] accept_hit;
  logic [ROWS-1:0] count_hit;
  logic [ROWS-1:0] refine_hit;
  logic [ROWS-1:0] window_hit;
  logic [ROWS-1:0] done_closing;
  logic [ROWS-1:0] done_closed;
  logic [ROWS-1:0] event_deferred;
  logic [ROWS-1:0] event_closed;
  logic [ROWS-1:0] row_reason_event;

  assign done_hit = {ROWS{done_valid}} & (ROWS'(1) << done_row);
  assign pick_hit = {ROWS{pick_row}} & (ROWS'(1) << picked_row);
  assign grant_hit = {ROWS{(job_state == S_READ) & schedule_grant & (job_refine == 2'd0)}} & (ROWS'(1) << job_row);
  assign open_hit = {ROWS{open_written}} & (ROWS'(1) << open_row);
  assign commit_hit = {ROWS{open_commit}} & (ROWS'(1) << open_row);

  // close_row is decoded with compares rather than a shift, so that synthesis keeps treating it as a state register
  for (genvar r = 0; r < ROWS; r++) begin : g_accept_hit
    assign accept_hit[r] = close_valid & close_accept & (close_row == 5'(r));
  end

  assign done_closing = done_hit & (row_closing | row_close_event);
  assign done_closed = done_hit & ~(row_closing | row_close_event) & {ROWS{done_close}};
  assign event_deferred = ~done_hit & row_close_event & row_pending;
  assign event_closed = ~done_hit & row_close_event & ~row_pending;
  assign row_reason_event = (event_deferred & ~row_closing) | event_closed | (done_closing & ~row_closing);

  assign count_hit = done_hit & ~(done_closing & {ROWS{tracker_closing}}) & {ROWS{job_refine == 2'd0}};
  assign refine_hit = done_hit & {ROWS{job_refine != 2'd0}};

  // A refinement job's done moves the row's window from the job's window by the difference of the two windows'
  // offsets, and a successful down refinement adds its shift in whole samples (shift >>> 3)
  // Both steps that a refinement's done can choose are formed while the job runs, so that the done adds only the
  // chosen step and the shift's whole samples to the job's window.
  logic [11:0] step_to_data;
  logic [11:0] step_to_down;
  logic [11:0] refine_step;
  logic [23:0] refined_window;

  always_ff @(posedge clk) begin
    if (job_state == S_READ) begin
      step_to_data <= refine_offset(job_refine, job_sf);
      step_to_down <= refine_offset(job_refine, job_sf) - refine_offset(2'd2, job_sf);
    end
  end

  assign refine_step = ((done_refine == 2'd2) ? step_to_down : step_to_data)
                     + (done_shift_valid ? {{10{done_shift[4]}}, done_shift[4:3]} : 12'd0);
  assign refined_window = job_window + {{12{refine_step[11]}}, refine_step};

  // A data job moves its row's window on the grant and a refinement job on its done, so one value serves both
  logic [23:0] window_update;

  assign window_hit = grant_hit | refine_hit;
  assign window_update = (job_refine != 2'd0) ? refined_window : advanced_row_start;

  // A closing row closes at its write-back. Its count stays if the tracker discarded that symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= '0;
      row_pending <= '0;
      row_closing <= '0;
      row_close_pending <= '0;
      row_reason <= '0;
    end else begin
      row_valid <= (row_valid & ~(done_closing | done_closed | event_closed)) | commit_hit;
      row_pending <= (row_pending & ~done_hit) | pick_hit;
      row_closing <= (row_closing & ~done_closing) | event_deferred;
      row_close_pending <= (row_close_pending | done_closing | done_closed | event_closed) & ~accept_hit;
      for (int r = 0; r < ROWS; r++) begin
        if (row_reason_event[r]) begin
          row_reason[r] <= event_reason;
        end else if (done_closed[r]) begin
          row_reason[r] <= done_reason;
        end
      end
    end
  end

  // The fields of the chosen row are written on the grant even when the open is discarded, because that
  // row stays free until open_commit and its fields are unused meanwhile. Each row's fields keep their own
  // enable, so that synthesis still gates their clocks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < ROWS; r++) begin
        row_count[r] <= '0;
        row_window[r] <= '0;
        row_nu2[r] <= '0;
      end
      row_sf <= '0;
      row_refine <= '0;
      row_fraction <= '0;
      row_acquire <= '0;
      row_up_early <= '0;
      row_down_early <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (count_hit[r]) begin
          row_count[r] <= done_symbol_count;
        end
        if (window_hit[r]) begin
          row_window[r] <= window_update;
        end
        if (refine_hit[r]) begin
          row_refine[r] <= done_refine;
        end
        if (refine_hit[r] && done_shift_valid) begin
          row_fraction[r] <= done_shift[2:0];
        end

        // A completed refinement marks the row for the first data symbol's loop gains. The mark stays when the
        // tracker kept it (done_acquire, a mid-wrap symbol at a fractional start).
        if (refine_hit[r] && done_shift_valid) begin
          row_acquire[r] <= 1'b1;
        end else if (done_hit[r] && job_refine == 2'd0 && !done_acquire) begin
          row_acquire[r] <= 1'b0;
        end
        if (open_hit[r]) begin
          row_count[r] <= 8'd0;
          row_window[r] <= open_window;
          row_sf[r] <= open_sf;
          row_nu2[r] <= open_nu2;
          row_refine[r] <= 2'd1;
          row_fraction[r] <= 3'd0;
          row_acquire[r] <= 1'b0;
          row_up_early[r] <= open_up_early;
          row_down_early[r] <= open_down_early;
        end
      end
    end
  end

  assign rows_valid = 20'(row_valid);

  // Interface rules this unit relies on
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(job_start && engine_busy));
      assert (!result_valid || in_flight);
      assert (!done_valid || tracker_busy);
      // A refinement job ends the refinement, moves on from the up to the down job, or keeps its step for a
      // closing row
      assert (!done_valid || job_refine == 2'd0 || done_refine == 2'd0 || done_refine == job_refine
              || (job_refine == 2'd1 && done_refine == 2'd2));
      assert (!done_valid || !done_shift_valid || (job_refine == 2'd2 && done_refine == 2'd0));
    end
  end

endmodule
