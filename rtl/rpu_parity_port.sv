// Parity port and acceptance

module rpu_parity_port
  import rpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // old parity port
  input  logic par_valid,
  input  logic [ENTRY_W-1:0] par_entry,
  input  logic [2:0] par_beat,
  input  logic [PAR_W-1:0] par_p,
  input  logic [PAR_W-1:0] par_q,
  output logic par_credit,

  // egress credit from the port
  input  logic pqo_credit,

  // parity enable from the scoreboard
  input  logic fe_valid,
  input  logic [ENTRY_W-1:0] fe_entry,

  // parity links, lower half then upper half
  output logic [BANKS-1:0] pl_valid,
  output logic [BANKS-1:0] pl_half,
  output logic [BANKS-1:0][SLOT_W-1:0] pl_slot,
  output logic [BANKS-1:0][2:0] pl_beat,
  output logic [BANKS-1:0][HALF_W-1:0] pl_p,
  output logic [BANKS-1:0][HALF_W-1:0] pl_q,

  // accepted beat toward the egress
  output logic accept,
  output logic [ENTRY_W-1:0] accept_entry,
  output logic [2:0] accept_beat,

  // last beat of an entry
  output logic lb_valid,
  output logic [ENTRY_W-1:0] lb_entry,

  // dropped beat
  output logic error_valid,
  output logic [3:0] error_code,
  output logic [ENTRY_W-1:0] error_entry,
  output logic [2:0] error_beat
);

  localparam int ENTRIES = 2 ** ENTRY_W;
  localparam int BANK_W = $clog2(BANKS);
  localparam int WORD_W = ENTRY_W + 3 + 2 * PAR_W;
  localparam int EGRESS_W = $clog2(EGRESS_CREDIT_MAX + 1);

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // parity queue, whose head is the port register
  logic head_valid;
  logic [WORD_W-1:0] head;
  logic pop;
  logic head_load;
  logic from_store;
  logic [ENTRY_W+2:0] store_key;

  rpu_credit_queue #(
    .WIDTH(WORD_W),
    .DEPTH(PAR_DEPTH),
    .KEY_W(ENTRY_W + 3)
  ) u_queue (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .in_valid(par_valid),
    .in_data({par_entry, par_beat, par_p, par_q}),
    .head_valid(head_valid),
    .head_data(head),
    .pop(pop),
    .head_load(head_load),
    .from_store(from_store),
    .store_key(store_key)
  );

  // A beat that waits in the store while its entry gets a FETCH was sent
  // before that FETCH, so it never counts for the update. Each stored beat is
  // marked when the FETCH enables its entry, and a marked beat fails the
  // check as not enabled. A beat that goes straight to the port register is
  // checked in its own cycle and needs no mark.
  logic fe_valid_q;
  logic [ENTRY_W-1:0] fe_entry_q;
  logic store_stale;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      fe_valid_q <= 1'b0;
    end else begin
      fe_valid_q <= fe_valid;
    end
  end

  always_ff @(posedge clk) begin
    fe_entry_q <= fe_entry;
  end

  rpu_stale_queue #(
    .KEY_W(ENTRY_W),
    .DEPTH(PAR_DEPTH)
  ) u_stale (
    .clk(clk),
    .rst_n(local_rst_n),
    .in_valid(par_valid),
    .in_key(par_entry),
    .pop(pop),
    .mark_valid(fe_valid_q),
    .mark_key(fe_entry_q),
    .head_stale(),
    .store_stale(store_stale)
  );

  rpu_credit_return #(
    .DEPTH(PAR_DEPTH)
  ) u_credit (
    .clk(clk),
    .rst_n(local_rst_n),
    .release_item(pop),
    .credit(par_credit)
  );

  logic [ENTRY_W-1:0] head_entry;
  logic [2:0] head_beat;
  logic [BANK_W-1:0] head_bank;
  logic [PAR_W-1:0] head_p;
  logic [PAR_W-1:0] head_q;

  assign head_entry = head[WORD_W-1 -: ENTRY_W];
  assign head_beat = head[2 * PAR_W +: 3];
  assign head_bank = head_entry[BANK_W-1:0];
  assign head_p = head[PAR_W +: PAR_W];
  assign head_q = head[PAR_W-1:0];

  // parity enable and next expected beat of every entry
  logic enabled [ENTRIES];
  logic [2:0] expected [ENTRIES];

  // Check the next head against the state it will meet. The status is
  // computed as the beat enters the port register, so that acceptance needs
  // only registered inputs, and a beat that enters while the previous beat of
  // its entry is accepted must see that acceptance here. The input and the
  // store's next entry are checked apart and selected last.
  logic [1:0] source_ok;
  logic [1:0] source_enabled;
  logic head_ok;
  logic head_enabled;

  // The port's entry and beat arrive late, so the input's check tests every
  // entry against the beat at once and then selects one through OR gates of
  // four. The kept wires stop synthesis from folding the select into a chain
  // of one gate an entry, which missed setup by 155 ps (run T3).
  logic [ENTRIES-1:0] input_hit;
  logic [ENTRIES-1:0] input_hit_enabled;
  (* keep *) logic [ENTRIES/4-1:0] input_hit_quarter;
  (* keep *) logic [ENTRIES/4-1:0] input_enabled_quarter;
  (* keep *) logic [ENTRIES/16-1:0] input_hit_group;
  (* keep *) logic [ENTRIES/16-1:0] input_enabled_group;
  logic input_follows;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      input_hit_enabled[index] = par_entry == ENTRY_W'(index) && enabled[index];
      input_hit[index] = input_hit_enabled[index] && expected[index] == par_beat;
    end
  end

  always_comb begin
    for (int index = 0; index < ENTRIES / 4; index++) begin
      input_hit_quarter[index] = |input_hit[4*index +: 4];
      input_enabled_quarter[index] = |input_hit_enabled[4*index +: 4];
    end
    for (int index = 0; index < ENTRIES / 16; index++) begin
      input_hit_group[index] = |input_hit_quarter[4*index +: 4];
      input_enabled_group[index] = |input_enabled_quarter[4*index +: 4];
    end
  end

  assign input_follows = accept && head_entry == par_entry;
  assign source_enabled[0] = input_follows ? head_beat != 3'd7 : |input_enabled_group;
  assign source_ok[0] = input_follows ? head_beat != 3'd7 && head_beat + 3'd1 == par_beat : |input_hit_group;

  // store's next entry, from registers
  logic [ENTRY_W-1:0] store_entry;
  logic [2:0] store_beat;
  logic store_follows;
  logic [2:0] store_expected;

  assign store_entry = store_key[ENTRY_W+2:3];
  assign store_beat = store_key[2:0];
  assign store_follows = accept && head_entry == store_entry;
  assign source_enabled[1] = !store_stale && (store_follows ? head_beat != 3'd7 : enabled[store_entry]);
  assign store_expected = store_follows ? head_beat + 3'd1 : expected[store_entry];
  assign source_ok[1] = source_enabled[1] && store_expected == store_beat;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_ok <= source_ok[from_store];
      head_enabled <= source_enabled[from_store];
    end
  end

  // accept the head, or drop it
  // Held as upper_copy, with the slices' copies below, so that synthesis
  // keeps it apart from them rather than merging it into one of them
  logic [BANKS-1:0] upper_copy;
  logic [EGRESS_W-1:0] egress_credits;

  assign accept = head_valid && head_ok && !upper_copy[head_bank] && egress_credits != '0;
  assign pop = accept || error_valid;
  assign accept_entry = head_entry;
  assign accept_beat = head_beat;

  assign error_valid = head_valid && !head_ok;
  assign error_code = head_enabled ? ERR_PAR_ORDER : ERR_PAR_ENTRY;
  assign error_entry = head_entry;
  assign error_beat = head_beat;

  // advance the entry, or enable it on FETCH
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (!local_rst_n) begin
        enabled[index] <= 1'b0;
      end else if (fe_valid && fe_entry == ENTRY_W'(index)) begin
        enabled[index] <= 1'b1;
      end else if (accept && head_entry == ENTRY_W'(index) && head_beat == 3'd7) begin
        enabled[index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (fe_valid && fe_entry == ENTRY_W'(index)) begin
        expected[index] <= 3'd0;
      end else if (accept && head_entry == ENTRY_W'(index)) begin
        expected[index] <= head_beat + 3'd1;
      end
    end
  end

  // hold the upper half for the next cycle
  logic hold_clk;
  logic [HALF_W-1:0] hold_p;
  logic [HALF_W-1:0] hold_q;
  logic [SLOT_W-1:0] hold_slot;
  logic [2:0] hold_beat;

  rpu_clock_gate u_hold_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_p <= head_p[PAR_W-1:HALF_W];
    hold_q <= head_q[PAR_W-1:HALF_W];
    hold_slot <= head_entry[ENTRY_W-1:BANK_W];
    hold_beat <= head_beat;
  end

  // drive each bank's parity link
  localparam int SEL_W = 32;
  localparam int SEL_COPIES = HALF_W / SEL_W;

  for (genvar index = 0; index < BANKS; index++) begin : gen_bank
    logic take;

    assign take = accept && head_bank == BANK_W'(index);

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        upper_copy[index] <= 1'b0;
      end else begin
        upper_copy[index] <= take;
      end
    end

    assign pl_valid[index] = take || upper_copy[index];
    assign pl_half[index] = upper_copy[index];
    assign pl_slot[index] = upper_copy[index] ? hold_slot : head_entry[ENTRY_W-1:BANK_W];
    assign pl_beat[index] = upper_copy[index] ? hold_beat : head_beat;

    // Each slice of a link half takes its select from a copy of upper of
    // its own, so that no register drives the selects of a whole link:
    // one register for all 512 drove them along the far bank's pins, and
    // extraction read setup -203.5 ps on that net (run T17). Synthesis
    // keeps the registers that end in _copy apart.
    for (genvar slice = 0; slice < SEL_COPIES; slice++) begin : gen_slice
      logic upper_p_copy;
      logic upper_q_copy;

      always_ff @(posedge clk) begin
        if (!local_rst_n) begin
          upper_p_copy <= 1'b0;
          upper_q_copy <= 1'b0;
        end else begin
          upper_p_copy <= take;
          upper_q_copy <= take;
        end
      end

      assign pl_p[index][slice * SEL_W +: SEL_W] =
        (hold_p[slice * SEL_W +: SEL_W] & {SEL_W{upper_p_copy}}) |
        (head_p[slice * SEL_W +: SEL_W] & {SEL_W{!upper_p_copy}});
      assign pl_q[index][slice * SEL_W +: SEL_W] =
        (hold_q[slice * SEL_W +: SEL_W] & {SEL_W{upper_q_copy}}) |
        (head_q[slice * SEL_W +: SEL_W] & {SEL_W{!upper_q_copy}});
    end
  end

  // Delay the egress credit by as many registers as the reset takes to reach this
  // unit, so that a pulse in the first cycle after rst_n rises is counted.
  logic [2:0] credit_pipe;

  always_ff @(posedge clk) begin
    credit_pipe <= {credit_pipe[1:0], pqo_credit};
  end

  // reserve an egress credit at acceptance
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      egress_credits <= '0;
    end else if (credit_pipe[2] && !accept && egress_credits != EGRESS_W'(EGRESS_CREDIT_MAX)) begin
      egress_credits <= egress_credits + 1'b1;
    end else if (accept && !credit_pipe[2]) begin
      egress_credits <= egress_credits - 1'b1;
    end
  end

  // report the last beat
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      lb_valid <= 1'b0;
    end else begin
      lb_valid <= accept && head_beat == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      lb_entry <= head_entry;
    end
  end

endmodule
