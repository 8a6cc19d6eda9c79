// Data port with the per-entry beat check

module rpu_data_port
  import rpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // port
  input  logic in_valid,
  input  logic [ENTRY_W-1:0] in_entry,
  input  logic [3:0] in_beat,
  input  logic [DATA_W-1:0] in_data,
  output logic credit,

  // allocation starts the data phase
  input  logic al_valid,
  input  logic [ENTRY_W-1:0] al_entry,

  // checked head toward the arbiter
  output logic offer,
  output logic [ENTRY_W-1:0] offer_entry,
  output logic [3:0] offer_beat,
  output logic [DATA_W-1:0] offer_data,
  input  logic forward,

  // dropped beat
  output logic error_valid,
  output logic [3:0] error_code,
  output logic [ENTRY_W-1:0] error_entry,
  output logic [3:0] error_beat
);

  localparam int ENTRIES = 2 ** ENTRY_W;
  localparam int WORD_W = ENTRY_W + 4 + DATA_W;

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // The queue is one place short of the depth, because the checked head holds
  // the last credited beat.
  logic queue_valid;
  logic [WORD_W-1:0] queue_word;
  logic queue_pop;

  rpu_credit_queue #(
    .WIDTH(WORD_W),
    .DEPTH(DAT_DEPTH - 1)
  ) u_queue (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data({in_entry, in_beat, in_data}),
    .head_valid(queue_valid),
    .head_data(queue_word),
    .pop(queue_pop),
    .head_load(),
    .from_store(),
    .store_key()
  );

  // A beat that waits in the queue while its entry is allocated again was
  // sent before that ALLOC, so it never counts for the new update. Each
  // queued beat is marked when the allocation link restarts its entry, and
  // a marked beat fails the check as not in its data phase. The marks
  // compare registered values only, because the port's entry arrives late.
  logic al_valid_q;
  logic [ENTRY_W-1:0] al_entry_q;
  logic stale;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      al_valid_q <= 1'b0;
    end else begin
      al_valid_q <= al_valid;
    end
  end

  always_ff @(posedge clk) begin
    al_entry_q <= al_entry;
  end

  rpu_stale_queue #(
    .KEY_W(ENTRY_W),
    .DEPTH(DAT_DEPTH - 1)
  ) u_stale (
    .clk(clk),
    .rst_n(local_rst_n),
    .in_valid(in_valid),
    .in_key(in_entry),
    .pop(queue_pop),
    .mark_valid(al_valid_q),
    .mark_key(al_entry_q),
    .head_stale(stale),
    .store_stale()
  );

  logic [ENTRY_W-1:0] queue_entry;
  logic [3:0] queue_beat;

  assign queue_entry = queue_word[WORD_W-1 -: ENTRY_W];
  assign queue_beat = queue_word[DATA_W +: 4];

  // data phase and next beat of every entry on this port
  logic in_phase [ENTRIES];
  logic [3:0] next_beat [ENTRIES];

  // checked head
  logic checked_valid;
  logic checked_ok;
  logic checked_in_phase;
  logic [ENTRY_W-1:0] checked_entry;
  logic [3:0] checked_beat;
  logic checked_release;

  // check the queue head against its entry
  logic follows;
  logic expect_phase;
  logic [3:0] expect_beat;
  logic beat_ok;

  // A beat that follows the checked head of its own entry is checked against
  // that head, because the head's own update lands only at the end of this cycle.
  assign follows = checked_valid && checked_ok && checked_entry == queue_entry;
  assign expect_phase = !stale && (follows ? checked_beat != 4'd15 : in_phase[queue_entry]);
  assign expect_beat = follows ? checked_beat + 4'd1 : next_beat[queue_entry];
  assign beat_ok = expect_beat == queue_beat;

  // move the queue head into the checked head
  assign checked_release = checked_valid && (forward || !checked_ok);
  assign queue_pop = queue_valid && (!checked_valid || checked_release);

  logic checked_clk;

  rpu_clock_gate u_checked_gate (
    .clk(clk),
    .enable(queue_pop),
    .test_enable(scan_en),
    .gated_clk(checked_clk)
  );

  always_ff @(posedge checked_clk) begin
    checked_ok <= expect_phase && beat_ok;
    checked_in_phase <= expect_phase;
    checked_entry <= queue_entry;
    checked_beat <= queue_beat;
    offer_data <= queue_word[DATA_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= queue_pop || (checked_valid && !checked_release);
    end
  end

  assign offer = checked_valid && checked_ok;
  assign offer_entry = checked_entry;
  assign offer_beat = checked_beat;

  // advance the entry, or restart it on allocation
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (!local_rst_n) begin
        in_phase[index] <= 1'b0;
      end else if (al_valid && al_entry == ENTRY_W'(index)) begin
        in_phase[index] <= 1'b1;
      end else if (forward && checked_entry == ENTRY_W'(index)) begin
        in_phase[index] <= checked_beat != 4'd15;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (al_valid && al_entry == ENTRY_W'(index)) begin
        next_beat[index] <= 4'd0;
      end else if (forward && checked_entry == ENTRY_W'(index)) begin
        next_beat[index] <= checked_beat + 4'd1;
      end
    end
  end

  // drop a failed beat
  assign error_valid = checked_valid && !checked_ok;
  assign error_code = checked_in_phase ? ERR_DATA_ORDER : ERR_DATA_ENTRY;
  assign error_entry = checked_entry;
  assign error_beat = checked_beat;

  rpu_credit_return #(
    .DEPTH(DAT_DEPTH)
  ) u_credit (
    .clk(clk),
    .rst_n(local_rst_n),
    .release_item(checked_release),
    .credit(credit)
  );

endmodule
