// Delta former

module rpu_bank_delta_former
  import rpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // slot allocation
  input  logic clear_valid,
  input  logic [SLOT_W-1:0] clear_slot,

  // seen bits for the queue entry register
  input  logic [SLOT_W+3:0] entry_index,
  output logic [1:0] entry_seen,

  // queue head
  input  logic head_valid,
  input  logic [1:0] head_kind,
  input  logic [SLOT_W+3:0] head_index,
  input  logic [DATA_W-1:0] head_data,
  input  logic [1:0] head_seen,
  input  logic [SLOT_W+3:0] behind_index,
  output logic pop,
  output logic accept,

  // delta SRAM groups
  input  logic [1:0] parity_read,
  output logic [1:0] fold_read,
  output logic [6:0] fold_address,
  input  logic [1:0][HALF_W-1:0] read_data,
  output logic [1:0] write_enable,
  output logic [6:0] write_address,
  output logic [1:0][HALF_W-1:0] write_data,

  // delta ready and dropped beats
  output logic rd_valid,
  output logic [SLOT_W-1:0] rd_slot,
  output logic er_valid,
  output logic [SLOT_W-1:0] er_slot
);

  logic [1:0] seen [SLOTS][DATA_BEATS];

  logic duplicate;
  logic fold;
  logic merge;
  logic read_needed;
  logic head_group;
  logic stall;

  logic write_valid;
  logic write_fold;
  logic [SLOT_W+3:0] write_index;
  logic [DATA_W-1:0] write_delta;
  logic write_clk;
  logic [SLOT_W-1:0] write_slot;
  logic slot_full;

  // classify the head beat
  assign duplicate = |(head_kind & head_seen);
  assign fold = ~duplicate & |head_seen;
  assign head_group = head_index[0];

  // The SRAM returns the old row when the other contribution is written on the same edge, so that contribution is taken from the write stage instead.
  // Compare the next head with the beat entering the write stage a cycle early, which keeps the queue read off the 256-bit select.
  // The select needs no fold term, because an accepted beat that meets its half-row there is always the second contribution.
  always_ff @(posedge clk) begin
    merge <= accept & (behind_index == head_index);
  end

  assign read_needed = fold & ~merge;

  // give parity reads the SRAM read port
  assign stall = read_needed & parity_read[head_group];
  assign pop = head_valid & ~stall;
  assign accept = pop & ~duplicate;

  // read the row to fold into
  assign fold_read[0] = accept & read_needed & ~head_group;
  assign fold_read[1] = accept & read_needed & head_group;
  assign fold_address = head_index[SLOT_W+3:1];

  // load the write stage
  rpu_clock_gate u_write_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_fold <= read_needed;
    write_index <= head_index;
    write_delta <= head_data ^ (write_delta & {DATA_W{merge}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  // write the row
  assign write_address = write_index[SLOT_W+3:1];
  assign write_enable[0] = write_valid & ~write_index[0];
  assign write_enable[1] = write_valid & write_index[0];
  assign write_data[0] = write_delta ^ (read_data[0] & {HALF_W{write_fold}});
  assign write_data[1] = write_delta ^ (read_data[1] & {HALF_W{write_fold}});

  // track seen bits per slot
  // The allocation link clears a slot's bits before its first beat, so they need no reset.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_seen
    logic cleared;
    logic marked;
    logic seen_clk;

    assign cleared = clear_valid && clear_slot == SLOT_W'(slot);
    assign marked = accept && head_index[SLOT_W+3:4] == SLOT_W'(slot);

    rpu_clock_gate u_seen_gate (
      .clk(clk),
      .enable(cleared | marked),
      .test_enable(scan_en),
      .gated_clk(seen_clk)
    );

    for (genvar beat = 0; beat < DATA_BEATS; beat++) begin : g_beat
      logic [1:0] set;
      logic [1:0] bits;

      assign set = (marked && head_index[3:0] == 4'(beat)) ? head_kind : 2'b00;

      always_ff @(posedge seen_clk) begin
        bits <= (bits & {2{~cleared}}) | set;
      end

      assign seen[slot][beat] = bits;
    end
  end

  // look up the entry register beat
  assign entry_seen = seen[entry_index[SLOT_W+3:4]][entry_index[3:0]];

  // report a complete slot once
  // Only the beat that completes a slot reaches the write stage with every bit of the slot set, because later beats of the slot are duplicates.
  assign write_slot = write_index[SLOT_W+3:4];

  always_comb begin
    slot_full = 1'b1;
    for (int beat = 0; beat < DATA_BEATS; beat++) begin
      slot_full = slot_full & (&seen[write_slot][beat]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      er_valid <= 1'b0;
    end else begin
      rd_valid <= write_valid & slot_full;
      er_valid <= pop & duplicate;
    end
  end

  always_ff @(posedge clk) begin
    rd_slot <= write_slot;
    er_slot <= head_index[SLOT_W+3:4];
  end

endmodule
