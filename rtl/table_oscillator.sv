// Chirp oscillator for two samples a cycle. Three 24-bit accumulators hold the phase of the even
// sample, the frequency f and the pair step g = 2f + r, each closing in one add and a
// load-or-accumulate select. The odd sample's phase (phase + f) is formed one stage later, and a
// quarter-wave table gives the magnitudes of cosine and sine of both phases two cycles after the
// advance. Their signs come out a cycle earlier, for the dechirp to fold into its digits.
module table_oscillator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              load,
  input  logic [23:0]       f0,
  input  logic [23:0]       r,
  input  logic              advance,
  input  logic              lookup_enable,
  output logic [3:0]        sign_ahead,
  output logic [8:0]        sin_even,
  output logic [8:0]        cos_even,
  output logic [8:0]        sin_odd,
  output logic [8:0]        cos_odd
);

  logic        prime;
  logic [23:0] phase;
  logic [23:0] frequency;
  logic [23:0] pair_step;

  // f0 and r are held for the whole job. The load leaves pair_step at 2 f0 and the priming cycle
  // after it adds r, so that one adder serves pair_step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime <= 1'b0;
    end else begin
      prime <= load;
    end
  end

  // Accumulators. The phase has its load condition as the outer if, because Yosys puts no clock
  // gate on a flop whose synchronous clear outranks its enable.
  always_ff @(posedge clk) begin
    if (load || (advance && !prime)) begin
      if (load) begin
        phase <= '0;
      end else begin
        phase <= phase + pair_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      frequency <= f0;
      pair_step <= {f0[22:0], 1'b0};
    end else if (prime) begin
      pair_step <= pair_step + r;
    end else if (advance) begin
      frequency <= frequency + {r[22:0], 1'b0};
      pair_step <= pair_step + {r[21:0], 2'b00};
    end
  end

  // The load and its priming cycle must be over before the first advance
  always_ff @(posedge clk) begin
    if (advance) begin
      assert (!load && !prime);
    end
  end

  // Phases of the pair. Only the top 10 bits address the table, and the register already holds
  // the table index and sign of each lookup so that the table decode starts at a flop.
  logic [23:0] phase_odd;

  assign phase_odd = phase + frequency;

  logic [3:0][7:0] table_index;
  logic [3:0]      negative;

  // These flops have a reset only to keep synthesis from merging them into the table as a
  // registered read port, which would move them behind the table and into the adder's cycle.
  // They and the table outputs are clocked only for a pair on its way to the dechirp (advance,
  // then lookup_enable), since the replay reads signs and magnitudes only for such a pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_index <= '0;
      negative <= '0;
    end else if (advance) begin
      table_index[0] <= phase[22] ? ~phase[21:14] : phase[21:14];
      table_index[1] <= phase[22] ? phase[21:14] : ~phase[21:14];
      table_index[2] <= phase_odd[22] ? ~phase_odd[21:14] : phase_odd[21:14];
      table_index[3] <= phase_odd[22] ? phase_odd[21:14] : ~phase_odd[21:14];
      negative[0] <= phase[23];
      negative[1] <= phase[23] ^ phase[22];
      negative[2] <= phase_odd[23];
      negative[3] <= phase_odd[23] ^ phase_odd[22];
    end
  end

  // Quarter-wave lookup: sine and cosine of the even phase, then of the odd phase. Quadrants 1
  // and 3 read the table backwards (255 - i is ~i), and cosine is sine one quadrant on, so sine
  // is negative in quadrants 2 and 3 and cosine in quadrants 1 and 2.
  logic [3:0][8:0] magnitude;
  logic [3:0][8:0] value;

  for (genvar k = 0; k < 4; k++) begin : g_lookup
    sine_rom u_rom (
      .index (table_index[k]),
      .value (magnitude[k])
    );

    always_ff @(posedge clk) begin
      if (lookup_enable) begin
        value[k] <= magnitude[k];
      end
    end
  end

  // Signs in the order sine and cosine of the even phase, then of the odd phase
  assign sign_ahead = negative;

  assign sin_even = value[0];
  assign cos_even = value[1];
  assign sin_odd = value[2];
  assign cos_odd = value[3];

endmodule
