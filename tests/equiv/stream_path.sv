// The FFT engine's stream into the peak detector, wired as in glacier_demod, out of reset
module stream_path (
  input  logic              clk,
  input  logic [7:0]        alpha,
  input  logic              start,
  input  logic [1:0]        sf,
  input  logic              fill_valid,
  input  logic [7:0]        fill_pair,
  input  logic [31:0]       fill_even,
  input  logic [31:0]       fill_odd,
  input  logic [31:0]       bank0_read_data,
  input  logic [31:0]       bank1_read_data,
  output logic              busy,
  output logic              bank0_read,
  output logic [7:0]        bank0_read_address,
  output logic              bank0_write,
  output logic [7:0]        bank0_write_address,
  output logic [31:0]       bank0_write_data,
  output logic              bank1_read,
  output logic [7:0]        bank1_read_address,
  output logic              bank1_write,
  output logic [7:0]        bank1_write_address,
  output logic [31:0]       bank1_write_data,
  output logic              result_valid,
  output logic [2:0][8:0]   peak_bin,
  output logic [2:0][31:0]  peak_power,
  output logic [2:0]        peak_above,
  output logic [2:0][31:0]  left_power,
  output logic [2:0][31:0]  right_power,
  output logic [39:0]       threshold
);

  // The proof holds the reset inactive. A clk_core reset clears the stream tags at once, while the
  // stage registers keep what they hold, so across a reset the two designs' stages may hold different
  // values that nothing reads until the next stream word loads them.
  logic        rst_n;
  logic        stream_valid;
  logic [7:0]  stream_index;
  logic [31:0] stream_low;
  logic [31:0] stream_high;
  logic        stream_last;

  assign rst_n = 1'b1;

  fft_engine u_fft_engine (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (start),
    .sf                  (sf),
    .fill_valid          (fill_valid),
    .fill_pair           (fill_pair),
    .fill_even           (fill_even),
    .fill_odd            (fill_odd),
    .busy                (busy),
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

  peak_detector u_peak_detector (
    .clk          (clk),
    .rst_n        (rst_n),
    .alpha        (alpha),
    .stream_valid (stream_valid),
    .stream_index (stream_index),
    .stream_low   (stream_low),
    .stream_high  (stream_high),
    .stream_last  (stream_last),
    .result_valid (result_valid),
    .peak_bin     (peak_bin),
    .peak_power   (peak_power),
    .peak_above   (peak_above),
    .left_power   (left_power),
    .right_power  (right_power),
    .threshold    (threshold)
  );

endmodule
