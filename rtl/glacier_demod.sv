// Glacier-DEMOD top level: clock controllers, resets, memories and the units between them

// The five-channel derivative is this design under its own name, set by its design file
`ifdef GLACIER_DEMOD_5CH
module glacier_demod_5ch #(
  parameter int CHANNELS = 5
`else
module glacier_demod #(
  parameter int CHANNELS = 4
`endif
) (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [2:0]  smp_chan,
  input  logic        smp_valid,
  input  logic [31:0] cfg_data,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  output logic [31:0] sym_data,
  output logic        sym_valid,
  input  logic        sym_ready,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_trig_core,
  input  logic        scan_trig_smp
);

  // Clock controllers
  logic core_clk;
  logic smp_clk;

  clock_controller u_clock_ctrl_core (
    .clk_func  (clk_core),
    .clk_scan  (clk_scan),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .trigger   (scan_trig_core),
    .clk_out   (core_clk)
  );

  clock_controller u_clock_ctrl_smp (
    .clk_func  (clk_smp),
    .clk_scan  (clk_scan),
    .rst_n     (rst_smp_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .trigger   (scan_trig_smp),
    .clk_out   (smp_clk)
  );

  // Reset synchronizers
  logic core_rst_n;
  logic smp_rst_n;

  reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reset_sync_smp (
    .clk       (smp_clk),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_out_n (smp_rst_n)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Front end and sample crossing
  logic        write_open;
  logic        push;
  logic [18:0] push_data;
  logic [15:0] input_drops_gray;
  logic        core_run;
  logic        pop_valid;
  logic [18:0] pop_data;
  logic        pop;
  logic        smp_running;

  front_end #(.CHANNELS(CHANNELS)) u_front_end (
    .clk             (smp_clk),
    .rst_n           (smp_rst_n),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_chan        (smp_chan),
    .smp_valid       (smp_valid),
    .write_open      (write_open),
    .push            (push),
    .push_data       (push_data),
    .drop_count_gray (input_drops_gray)
  );

  sample_crossing u_sample_crossing (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .write_open  (write_open),
    .push        (push),
    .push_data   (push_data),
    .core_run    (core_run),
    .pop_valid   (pop_valid),
    .pop_data    (pop_data),
    .pop         (pop),
    .smp_running (smp_running)
  );

  // Ring port phase: even cycles read, odd cycles write
  logic ring_phase;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_phase <= 1'b0;
    end else begin
      ring_phase <= ~ring_phase;
    end
  end

  // Ring writer
  logic [CHANNELS-1:0]       ring_write;
  logic [CHANNELS-1:0][7:0]  ring_write_address;
  logic [CHANNELS-1:0][63:0] ring_write_data;
  logic [CHANNELS-1:0][23:0] level;
  logic                      sample_reset_event;

  ring_writer #(.CHANNELS(CHANNELS)) u_ring_writer (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .pop_valid          (pop_valid),
    .pop_data           (pop_data),
    .pop                (pop),
    .smp_running        (smp_running),
    .write_phase        (ring_phase),
    .ring_write         (ring_write),
    .ring_write_address (ring_write_address),
    .ring_write_data    (ring_write_data),
    .level              (level),
    .sample_reset_event (sample_reset_event)
  );

  // Sample rings
  logic [CHANNELS-1:0]       ring_read;
  logic [7:0]                ring_read_address;
  logic [CHANNELS-1:0][63:0] ring_read_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_ring
    ram_1p_256x64 u_ring (
      .clk        (core_clk),
      .enable     (ring_write[c] | ring_read[c]),
      .write      (ring_write[c]),
      .address    (ring_write[c] ? ring_write_address[c] : ring_read_address),
      .write_data (ring_write_data[c]),
      .read_data  (ring_read_data[c])
    );
  end

  // Configuration and output
  logic                     engine_run;
  logic                     search_run;
  logic [7:0]               alpha;
  logic [3:0]               run_min;
  logic [15:0]              rate_step;
  logic [2:0]               loss_limit;
  logic [7:0]               max_symbols;
  logic [CHANNELS-1:0]      channel_enable;
  logic [CHANNELS-1:0][1:0] channel_sf;
  logic [CHANNELS-1:0]      channel_changed;
  logic                     job_drop;
  logic                     no_row;
  logic                     merged;
  logic [19:0]              rows_valid;
  logic [15:0]              transform_cycles;
  logic                     engine_active;
  logic                     record_valid;
  logic [31:0]              record_data;
  logic                     close_valid;
  logic [31:0]              close_record;
  logic                     close_accept;

  config_output #(.CHANNELS(CHANNELS)) u_config_output (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .core_run         (core_run),
    .cfg_data         (cfg_data),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .sym_data         (sym_data),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .engine_run       (engine_run),
    .search_run       (search_run),
    .alpha            (alpha),
    .run_min          (run_min),
    .rate_step        (rate_step),
    .loss_limit       (loss_limit),
    .max_symbols      (max_symbols),
    .channel_enable   (channel_enable),
    .channel_sf       (channel_sf),
    .channel_changed  (channel_changed),
    .input_drops_gray (input_drops_gray),
    .job_drop         (job_drop),
    .no_row           (no_row),
    .merged           (merged),
    .rows_valid       (rows_valid),
    .transform_cycles (transform_cycles),
    .engine_active    (engine_active),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .close_valid      (close_valid),
    .close_record     (close_record),
    .close_accept     (close_accept)
  );

  // Burst-state memory and its port
  logic        tracker_request;
  logic [7:0]  tracker_address;
  logic [63:0] tracker_write_data;
  logic        tracker_grant;
  logic        open_request;
  logic [7:0]  open_address;
  logic [63:0] open_write_data;
  logic        open_grant;
  logic        schedule_request;
  logic [7:0]  schedule_address;
  logic        schedule_grant;
  logic        search_request;
  logic        search_write;
  logic [7:0]  search_address;
  logic [63:0] search_write_data;
  logic        search_grant;
  logic [63:0] state_read_data;
  logic        state_enable;
  logic        state_write;
  logic [7:0]  state_address;
  logic [63:0] state_write_data;
  logic [63:0] state_ram_read_data;

  burst_state_port u_burst_state_port (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .sweep_done         (core_run),
    .tracker_request    (tracker_request),
    .tracker_address    (tracker_address),
    .tracker_write_data (tracker_write_data),
    .tracker_grant      (tracker_grant),
    .open_request       (open_request),
    .open_address       (open_address),
    .open_write_data    (open_write_data),
    .open_grant         (open_grant),
    .schedule_request   (schedule_request),
    .schedule_address   (schedule_address),
    .schedule_grant     (schedule_grant),
    .search_request     (search_request),
    .search_write       (search_write),
    .search_address     (search_address),
    .search_write_data  (search_write_data),
    .search_grant       (search_grant),
    .read_data          (state_read_data),
    .ram_enable         (state_enable),
    .ram_write          (state_write),
    .ram_address        (state_address),
    .ram_write_data     (state_write_data),
    .ram_read_data      (state_ram_read_data)
  );

  ram_1p_256x64 u_burst_state (
    .clk        (core_clk),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .read_data  (state_ram_read_data)
  );

  // Scheduler
  logic        job_start;
  logic [2:0]  job_channel;
  logic [23:0] job_window;
  logic [1:0]  job_sf;
  logic [23:0] job_f0;
  logic [23:0] job_r;
  logic [1:0]  job_refine;
  logic [2:0]  job_fraction;
  logic        engine_busy;
  logic        result_valid;
  logic        search_result_valid;
  logic        search_down;
  logic [2:0]  search_channel;
  logic        search_phase;
  logic [1:0]  search_hyp;
  logic [23:0] search_window;
  logic [1:0]  search_sf;
  logic [CHANNELS-1:0] channel_restart;
  logic        open_valid;
  logic [2:0]  open_channel;
  logic [23:0] open_start;
  logic [9:0]  open_nu2;
  logic [23:0] open_f_b;
  logic [23:0] open_r_b;
  logic [1:0]  open_sf;
  logic        open_ready;
  logic        track_valid;
  logic        track_missed;
  logic [4:0]  track_row;
  logic [1:0]  track_sf;
  logic [23:0] track_f_b;
  logic [23:0] track_r_b;
  logic [4:0]  track_rate_fraction;
  logic [7:0]  track_symbol_count;
  logic [2:0]  track_miss_count;
  logic        track_closing;
  logic [1:0]  track_refine;
  logic        track_acquire;
  logic        track_fractional;
  logic        done_valid;
  logic [4:0]  done_row;
  logic        done_close;
  logic [1:0]  done_reason;
  logic [7:0]  done_symbol_count;
  logic [1:0]  done_refine;
  logic        done_shift_valid;
  logic [4:0]  done_shift;
  logic        done_acquire;

  scheduler #(.CHANNELS(CHANNELS)) u_scheduler (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .engine_run          (engine_run),
    .search_run          (search_run),
    .channel_enable      (channel_enable),
    .channel_sf          (channel_sf),
    .channel_changed     (channel_changed),
    .rate_step           (rate_step),
    .level               (level),
    .sample_reset_event  (sample_reset_event),
    .job_start           (job_start),
    .job_channel         (job_channel),
    .job_window          (job_window),
    .job_sf              (job_sf),
    .job_f0              (job_f0),
    .job_r               (job_r),
    .job_refine          (job_refine),
    .job_fraction        (job_fraction),
    .engine_busy         (engine_busy),
    .result_valid        (result_valid),
    .search_result_valid (search_result_valid),
    .search_down         (search_down),
    .search_channel      (search_channel),
    .search_phase        (search_phase),
    .search_hyp          (search_hyp),
    .search_window       (search_window),
    .search_sf           (search_sf),
    .channel_restart     (channel_restart),
    .open_valid          (open_valid),
    .open_channel        (open_channel),
    .open_start          (open_start),
    .open_nu2            (open_nu2),
    .open_f_b            (open_f_b),
    .open_r_b            (open_r_b),
    .open_sf             (open_sf),
    .open_ready          (open_ready),
    .open_request        (open_request),
    .open_address        (open_address),
    .open_write_data     (open_write_data),
    .open_grant          (open_grant),
    .track_valid         (track_valid),
    .track_missed        (track_missed),
    .track_row           (track_row),
    .track_sf            (track_sf),
    .track_f_b           (track_f_b),
    .track_r_b           (track_r_b),
    .track_rate_fraction (track_rate_fraction),
    .track_symbol_count  (track_symbol_count),
    .track_miss_count    (track_miss_count),
    .track_closing       (track_closing),
    .track_refine        (track_refine),
    .track_acquire       (track_acquire),
    .track_fractional    (track_fractional),
    .done_valid          (done_valid),
    .done_row            (done_row),
    .done_close          (done_close),
    .done_reason         (done_reason),
    .done_symbol_count   (done_symbol_count),
    .done_refine         (done_refine),
    .done_shift_valid    (done_shift_valid),
    .done_shift          (done_shift),
    .done_acquire        (done_acquire),
    .schedule_request    (schedule_request),
    .schedule_address    (schedule_address),
    .schedule_grant      (schedule_grant),
    .read_data           (state_read_data),
    .close_valid         (close_valid),
    .close_record        (close_record),
    .close_accept        (close_accept),
    .job_drop            (job_drop),
    .no_row              (no_row),
    .merged              (merged),
    .rows_valid          (rows_valid),
    .transform_cycles    (transform_cycles),
    .engine_active       (engine_active)
  );

  // Replay and dechirp
  logic        fill_valid;
  logic [7:0]  fill_pair;
  logic [31:0] fill_even;
  logic [31:0] fill_odd;

  replay #(.CHANNELS(CHANNELS)) u_replay (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .job_start         (job_start),
    .job_channel       (job_channel),
    .job_window        (job_window),
    .job_sf            (job_sf),
    .job_f0            (job_f0),
    .job_r             (job_r),
    .job_refine        (job_refine),
    .job_fraction      (job_fraction),
    .read_phase        (~ring_phase),
    .ring_read         (ring_read),
    .ring_read_address (ring_read_address),
    .ring_read_data    (ring_read_data),
    .fill_valid        (fill_valid),
    .fill_pair         (fill_pair),
    .fill_even         (fill_even),
    .fill_odd          (fill_odd)
  );

  // FFT engine and its banks
  logic        stream_valid;
  logic [7:0]  stream_index;
  logic [31:0] stream_low;
  logic [31:0] stream_high;
  logic        stream_last;
  logic        bank0_read;
  logic [7:0]  bank0_read_address;
  logic [31:0] bank0_read_data;
  logic        bank0_write;
  logic [7:0]  bank0_write_address;
  logic [31:0] bank0_write_data;
  logic        bank1_read;
  logic [7:0]  bank1_read_address;
  logic [31:0] bank1_read_data;
  logic        bank1_write;
  logic [7:0]  bank1_write_address;
  logic [31:0] bank1_write_data;

  fft_engine u_fft_engine (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .start               (job_start),
    .sf                  (job_sf),
    .fill_valid          (fill_valid),
    .fill_pair           (fill_pair),
    .fill_even           (fill_even),
    .fill_odd            (fill_odd),
    .busy                (engine_busy),
    .stream_valid        (stream_valid),
    .stream_index        (stream_index),
    .stream_low          (stream_low),
    .stream_high         (stream_high),
    .stream_last         (stream_last),
    .bank0_read          (bank0_read),
    .bank0_read_address  (bank0_read_address),
    .bank0_read_data     (bank0_read_data),
    .bank0_write         (bank0_write),
    .bank0_write_address (bank0_write_address),
    .bank0_write_data    (bank0_write_data),
    .bank1_read          (bank1_read),
    .bank1_read_address  (bank1_read_address),
    .bank1_read_data     (bank1_read_data),
    .bank1_write         (bank1_write),
    .bank1_write_address (bank1_write_address),
    .bank1_write_data    (bank1_write_data)
  );

  ram_2p_256x32 u_bank_0 (
    .clk           (core_clk),
    .read_enable   (bank0_read),
    .read_address  (bank0_read_address),
    .read_data     (bank0_read_data),
    .write_enable  (bank0_write),
    .write_address (bank0_write_address),
    .write_data    (bank0_write_data)
  );

  ram_2p_256x32 u_bank_1 (
    .clk           (core_clk),
    .read_enable   (bank1_read),
    .read_address  (bank1_read_address),
    .read_data     (bank1_read_data),
    .write_enable  (bank1_write),
    .write_address (bank1_write_address),
    .write_data    (bank1_write_data)
  );

  // Peak detector
  logic [2:0][8:0]    peak_bin;
  logic [2:0][31:0]   peak_power;
  logic [2:0]         peak_above;
  logic [2:0][31:0]   left_power;
  logic [2:0][31:0]   right_power;
  logic signed [32:0] cross_numerator;
  logic [33:0]        cross_denominator;
  logic [39:0]        threshold;

  peak_detector u_peak_detector (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .alpha             (alpha),
    .stream_valid      (stream_valid),
    .stream_index      (stream_index),
    .stream_low        (stream_low),
    .stream_high       (stream_high),
    .stream_last       (stream_last),
    .result_valid      (result_valid),
    .peak_bin          (peak_bin),
    .peak_power        (peak_power),
    .peak_above        (peak_above),
    .left_power        (left_power),
    .right_power       (right_power),
    .cross_numerator   (cross_numerator),
    .cross_denominator (cross_denominator),
    .threshold         (threshold)
  );

  // Preamble search
  preamble_search #(.CHANNELS(CHANNELS)) u_preamble_search (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .search_result_valid (search_result_valid),
    .search_down         (search_down),
    .search_channel      (search_channel),
    .search_phase        (search_phase),
    .search_hyp          (search_hyp),
    .search_window       (search_window),
    .search_sf           (search_sf),
    .channel_restart     (channel_restart),
    .peak_bin            (peak_bin),
    .peak_power          (peak_power),
    .peak_above          (peak_above),
    .peak_left_power     (left_power[0]),
    .peak_right_power    (right_power[0]),
    .run_min             (run_min),
    .rate_step           (rate_step),
    .search_request      (search_request),
    .search_write        (search_write),
    .search_address      (search_address),
    .search_write_data   (search_write_data),
    .search_grant        (search_grant),
    .read_data           (state_read_data),
    .open_valid          (open_valid),
    .open_channel        (open_channel),
    .open_start          (open_start),
    .open_nu2            (open_nu2),
    .open_f_b            (open_f_b),
    .open_r_b            (open_r_b),
    .open_sf             (open_sf),
    .open_ready          (open_ready)
  );

  // Burst tracker
  burst_tracker u_burst_tracker (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .track_valid        (track_valid),
    .track_missed       (track_missed),
    .track_row          (track_row),
    .track_sf           (track_sf),
    .track_f_b          (track_f_b),
    .track_r_b          (track_r_b),
    .track_rate_fraction (track_rate_fraction),
    .track_symbol_count (track_symbol_count),
    .track_miss_count   (track_miss_count),
    .track_closing      (track_closing),
    .track_refine       (track_refine),
    .track_acquire      (track_acquire),
    .track_fractional   (track_fractional),
    .peak_bin           (peak_bin[0]),
    .peak_power         (peak_power[0]),
    .peak_above         (peak_above[0]),
    .left_power         (left_power[0]),
    .right_power        (right_power[0]),
    .cross_numerator    (cross_numerator),
    .cross_denominator  (cross_denominator),
    .loss_limit         (loss_limit),
    .max_symbols        (max_symbols),
    .tracker_request    (tracker_request),
    .tracker_address    (tracker_address),
    .tracker_write_data (tracker_write_data),
    .tracker_grant      (tracker_grant),
    .record_valid       (record_valid),
    .record_data        (record_data),
    .done_valid         (done_valid),
    .done_row           (done_row),
    .done_close         (done_close),
    .done_reason        (done_reason),
    .done_symbol_count  (done_symbol_count),
    .done_refine        (done_refine),
    .done_shift_valid   (done_shift_valid),
    .done_shift         (done_shift),
    .done_acquire       (done_acquire)
  );

endmodule
