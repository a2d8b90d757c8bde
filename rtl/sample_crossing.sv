// Asynchronous FIFO of eight 19-bit samples from clk_smp to clk_core, with Gray pointers through
// two-flop synchronizers and a first-word fall-through read side. Each side is reset only by its
// own domain's reset and learns of the other side through a synchronized run level. The write
// side clears its pointer while core_run is low, and the read side follows the write pointer,
// discarding every entry, while it may not pop. The falling edge of smp_running is the sample
// reset event.
module sample_crossing (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        write_open,
  input  logic        push,
  input  logic [18:0] push_data,
  input  logic        core_run,
  output logic        pop_valid,
  output logic [18:0] pop_data,
  input  logic        pop,
  output logic        smp_running
);

  logic [7:0][18:0] entries;

  // Write side (clk_smp)

  // Run level, counted from the synchronized reset: smp_run rises after 4 cycles and writes
  // open 4 cycles later
  logic [2:0] settle_count;
  logic       smp_run;
  logic       smp_settled;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      settle_count <= '0;
      smp_run <= 1'b0;
      smp_settled <= 1'b0;
    end else begin
      if (settle_count != 3'd7) begin
        settle_count <= settle_count + 3'd1;
      end
      if (settle_count == 3'd3) begin
        smp_run <= 1'b1;
      end
      if (settle_count == 3'd7) begin
        smp_settled <= 1'b1;
      end
    end
  end

  // No clk_smp reset here: it would drop core_run_sync and clear the write pointer, and that jump
  // could reach the read side before the read side sees smp_run fall.
  logic core_run_sync;

  sync_2ff u_core_run_sync (
    .clk   (smp_clk),
    .rst_n (1'b1),
    .d     (core_run),
    .q     (core_run_sync)
  );

  assign write_open = smp_settled & core_run_sync;

  // Read pointer into clk_smp, for the full flag
  logic [3:0] read_gray;
  logic [3:0] read_gray_smp;

  for (genvar b = 0; b < 4; b++) begin : g_read_sync
    sync_2ff u_sync (
      .clk   (smp_clk),
      .rst_n (smp_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_smp[b])
    );
  end

  // Write pointer, held only as a Gray code, and without a reset: a reset-time jump of the pointer could reach
  // the read side before the read side sees smp_run fall, so it is cleared only while the synchronized core_run
  // is low, when the read side ignores it. The entry is written at the accepting edge and the pointer steps one
  // edge later, under write_step. A clk_smp reset that falls around the accepting edge clears write_step before
  // the next edge, so an entry that the reset left half written is never shown, and a reset that falls around
  // the stepping edge can only decide whether the single changing Gray bit moves.
  logic [3:0] write_gray;
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic       write_step;
  logic       full;
  logic       accept;

  assign write_binary[3] = write_gray[3];
  assign write_binary[2] = write_binary[3] ^ write_gray[2];
  assign write_binary[1] = write_binary[2] ^ write_gray[1];
  assign write_binary[0] = write_binary[1] ^ write_gray[0];
  assign write_binary_next = write_binary + 4'd1;

  assign full = write_gray == {~read_gray_smp[3:2], read_gray_smp[1:0]};
  assign accept = push & write_open & ~full;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_step <= 1'b0;
    end else begin
      write_step <= accept;
    end
  end

  always_ff @(posedge smp_clk) begin
    if (!core_run_sync) begin
      write_gray <= '0;
    end else if (write_step) begin
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge smp_clk) begin
    if (accept) begin
      entries[write_binary[2:0]] <= push_data;
    end
  end

  // Each step moves one bit of the pointer, and no push comes while a step is pending
  logic [3:0] step_change;

  assign step_change = write_gray ^ write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge smp_clk) begin
    if (core_run_sync && write_step) begin
      assert (step_change != 4'd0 && (step_change & (step_change - 4'd1)) == 4'd0);
      assert (!accept);
    end
  end

  // The front end pushes at most once in 8 clk_smp cycles against a pop every clk_core cycle
  always_ff @(posedge smp_clk) begin
    if (push && write_open) begin
      assert (!full);
    end
  end

  // Read side (clk_core)

  sync_2ff u_smp_run_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (smp_run),
    .q     (smp_running)
  );

  logic [3:0] write_gray_core;

  for (genvar b = 0; b < 4; b++) begin : g_write_sync
    sync_2ff u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_core[b])
    );
  end

  // Read pointer. It follows the write pointer whenever the read side may not pop. Following it
  // while core_run is low too matters after a short clk_core reset: smp_running restarts low for
  // two cycles and would otherwise freeze a write pointer that the write side has not yet cleared.
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] write_binary_core;

  assign write_binary_core[3] = write_gray_core[3];
  assign write_binary_core[2] = write_binary_core[3] ^ write_gray_core[2];
  assign write_binary_core[1] = write_binary_core[2] ^ write_gray_core[1];
  assign write_binary_core[0] = write_binary_core[1] ^ write_gray_core[0];
  assign read_binary_next = read_binary + 4'd1;

  // core_run comes from the burst-state sweep at the other end of the block, so the read side uses a
  // registered copy. Nothing is pushed in the extra cycle, because the write side only sees core_run
  // through its synchronizer.
  logic core_run_local;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_run_local <= 1'b0;
    end else begin
      core_run_local <= core_run;
    end
  end

  assign pop_valid = core_run_local & smp_running & (read_gray != write_gray_core);

  // A one-hot copy of the read pointer selects the head entry, so that no pointer bit fans out
  // to the whole 8-to-1 multiplexer
  logic [7:0] read_select;

  always_comb begin
    pop_data = '0;
    for (int entry = 0; entry < 8; entry++) begin
      pop_data = pop_data | ({19{read_select[entry]}} & entries[entry]);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_select <= 8'd1;
    end else if (!smp_running || !core_run_local) begin
      read_binary <= write_binary_core;
      read_gray <= write_gray_core;
      read_select <= 8'd1 << write_binary_core[2:0];
    end else if (pop && pop_valid) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      read_select <= {read_select[6:0], read_select[7]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop_valid) begin
      assert (read_select == 8'd1 << read_binary[2:0]);
    end
  end

endmodule
