// Ordering scoreboard

module rpu_scoreboard
  import rpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // update link from the decoder
  input  logic up_valid,
  input  logic [39:0] up_stripe,
  input  logic [5:0] up_strip,
  input  logic [13:0] up_tag,
  input  logic [7:0] up_coef,
  output logic up_credit,

  // allocation link toward the banks
  output logic al_valid,
  output logic [ENTRY_W-1:0] al_entry,
  output logic [7:0] al_coef,

  // parity enable toward the crossbar
  output logic fe_valid,
  output logic [ENTRY_W-1:0] fe_entry,

  // delta ready, one per bank
  input  logic [BANKS-1:0] rd_valid,
  input  logic [BANKS*SLOT_W-1:0] rd_slot,

  // last parity beat accepted
  input  logic lb_valid,
  input  logic [ENTRY_W-1:0] lb_entry,

  // errors from the top
  input  logic er_valid,
  input  logic [3:0] er_code,
  input  logic [1:0] er_source,
  input  logic [ENTRY_W-1:0] er_entry,
  input  logic [13:0] er_info,
  output logic er_credit,

  // completion stream
  output logic cp_valid,
  output logic [31:0] cp_data,
  input  logic cp_credit
);

  localparam int UPDATE_W = 40 + 6 + 14 + 8;
  localparam int ERROR_W = 4 + 2 + ENTRY_W + 14;
  localparam int CREDIT_W = $clog2(EGRESS_CREDIT_MAX + 1);
  localparam int KINDS = 4;

  // completion requesters, in their round-robin order
  localparam int REQ_ALLOC = 0;
  localparam int REQ_FETCH = 1;
  localparam int REQ_DONE = 2;
  localparam int REQ_ERROR = 3;

  // Scan chains are stitched in layout, so the RTL leaves them open.
  assign scan_out = '0;

  // internal reset
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // input registers
  logic up_valid_q;
  logic [UPDATE_W-1:0] up_data_q;
  logic [BANKS-1:0] rd_valid_q;
  logic [BANKS*SLOT_W-1:0] rd_slot_q;
  logic lb_valid_q;
  logic [ENTRY_W-1:0] lb_entry_q;
  logic er_valid_q;
  logic [ERROR_W-1:0] er_data_q;
  logic cp_credit_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      up_valid_q <= 1'b0;
      rd_valid_q <= '0;
      lb_valid_q <= 1'b0;
      er_valid_q <= 1'b0;
    end else begin
      up_valid_q <= up_valid;
      rd_valid_q <= rd_valid;
      lb_valid_q <= lb_valid;
      er_valid_q <= er_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_slot_q <= rd_slot;
    lb_entry_q <= lb_entry;
  end

  // The credit register has no reset, so a pulse that arrives with the last
  // cycle of the internal reset is still counted in the first cycle after it.
  always_ff @(posedge clk) begin
    cp_credit_q <= cp_credit;
  end

  // Register the update and error links on every edge. Their valids arrive
  // late from the top, too late for a clock gate's enable, and the registered
  // valids mark the data.
  always_ff @(posedge clk) begin
    up_data_q <= {up_stripe, up_strip, up_tag, up_coef};
    er_data_q <= {er_code, er_source, er_entry, er_info};
  end

  // completion arbiter signals, decided further down
  logic [KINDS-1:0] request;
  logic [KINDS-1:0] grant;
  logic grant_any;
  logic allocate;
  logic advance;

  // S1: the head register of the update queue
  logic s1_valid;
  logic [UPDATE_W-1:0] s1_data;
  logic [39:0] s1_stripe;

  // verilator lint_off PINCONNECTEMPTY
  rpu_credit_queue #(
    .WIDTH(UPDATE_W),
    .DEPTH(UPD_DEPTH)
  ) u_update_queue (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .in_valid(up_valid_q),
    .in_data(up_data_q),
    .head_valid(s1_valid),
    .head_data(s1_data),
    .pop(s1_valid && advance),
    .head_load(),
    .from_store(),
    .store_key()
  );
  // verilator lint_on PINCONNECTEMPTY

  rpu_credit_return #(
    .DEPTH(UPD_DEPTH)
  ) u_update_credit (
    .clk(clk),
    .rst_n(local_rst_n),
    .release_item(s1_valid && advance),
    .credit(up_credit)
  );

  assign s1_stripe = s1_data[UPDATE_W-1 -: 40];

  // table rows
  logic [SB_DEPTH-1:0] row_busy;
  logic [SB_DEPTH-1:0] row_tail;
  logic [SB_DEPTH-1:0] row_has_pred;
  logic [SB_DEPTH-1:0] row_has_succ;
  logic [SB_DEPTH-1:0] row_ready;
  logic [SB_DEPTH-1:0] row_fetched;
  logic [ENTRY_W-1:0] row_successor [SB_DEPTH];
  logic [39:0] row_stripe [SB_DEPTH];

  // entry selects of this cycle
  logic alloc_valid;
  logic [ENTRY_W-1:0] alloc_entry;
  logic ending_valid;
  logic [ENTRY_W-1:0] ending_entry;
  logic [SB_DEPTH-1:0] alloc_select;
  logic [SB_DEPTH-1:0] allocate_select;
  logic [SB_DEPTH-1:0] ending_select;

  always_comb begin
    for (int i = 0; i < SB_DEPTH; i++) begin
      alloc_select[i] = alloc_entry == ENTRY_W'(i);
      allocate_select[i] = allocate && alloc_entry == ENTRY_W'(i);
      ending_select[i] = ending_valid && ending_entry == ENTRY_W'(i);
    end
  end

  // compare S1 with the table's tails and with S2 and S3
  logic s2_valid;
  logic [39:0] s2_stripe;
  logic s3_valid;
  logic [39:0] s3_stripe;
  logic [SB_DEPTH-1:0] table_hit;
  logic hit_s2;
  logic hit_s3;

  always_comb begin
    for (int i = 0; i < SB_DEPTH; i++) begin
      table_hit[i] = row_tail[i] && row_stripe[i] == s1_stripe && !ending_select[i];
    end
  end

  assign hit_s2 = s2_valid && s2_stripe == s1_stripe;
  assign hit_s3 = s3_valid && s3_stripe == s1_stripe;

  // S2 and S3 stage registers
  logic [UPDATE_W-1:0] s2_data;
  logic s2_ahead;
  logic [SB_DEPTH-1:0] s2_match;
  logic [UPDATE_W-1:0] s3_data;
  logic [SB_DEPTH-1:0] s3_match;
  logic s2_clk;
  logic s3_clk;
  logic match_clk;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  rpu_clock_gate u_s2_gate (
    .clk(clk),
    .enable(advance && s1_valid),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data <= s1_data;
    s2_ahead <= hit_s2;
  end

  rpu_clock_gate u_s3_gate (
    .clk(clk),
    .enable(advance && s2_valid),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_data <= s2_data;
  end

  // A match on an entry whose stripe match ends is cleared in every cycle,
  // stalled or not, so an update never links behind a finished entry. A hit
  // on the update in S3 or S2 names the entry that it takes at this edge.
  rpu_clock_gate u_match_gate (
    .clk(clk),
    .enable(advance || ending_valid),
    .test_enable(scan_en),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk) begin
    if (advance) begin
      s2_match <= hit_s3 ? alloc_select : table_hit;
      s3_match <= s2_ahead ? alloc_select : s2_match & ~ending_select;
    end else begin
      s2_match <= s2_match & ~ending_select;
      s3_match <= s3_match & ~ending_select;
    end
  end

  assign s2_stripe = s2_data[UPDATE_W-1 -: 40];
  assign s3_stripe = s3_data[UPDATE_W-1 -: 40];

  // S3 fields
  logic [5:0] s3_strip;
  logic [13:0] s3_tag;
  logic [7:0] s3_coef;

  assign s3_strip = s3_data[27:22];
  assign s3_tag = s3_data[21:8];
  assign s3_coef = s3_data[7:0];

  // An entry that ends in this cycle is not linked to, so the update starts
  // without a predecessor instead of waiting for a release that has passed.
  logic [SB_DEPTH-1:0] link;
  logic link_any;
  logic [SB_DEPTH-1:0] link_write;

  assign link = s3_match & ~ending_select;
  assign link_any = |link;
  assign link_write = allocate ? link : '0;

  // allocate the next free entry, round robin
  logic [SB_DEPTH-1:0] free_entries;
  logic free_found;
  logic [ENTRY_W-1:0] free_entry;

  assign free_entries = ~row_busy & ~(alloc_valid ? alloc_select : '0);

  rpu_sb_pick #(
    .WIDTH(SB_DEPTH),
    .INDEX_W(ENTRY_W)
  ) u_alloc_pick (
    .request(free_entries),
    .last(alloc_entry),
    .found(free_found),
    .index(free_entry)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      alloc_valid <= 1'b0;
      alloc_entry <= '0;
    end else if (!alloc_valid || allocate) begin
      alloc_valid <= free_found;
      if (free_found) begin
        alloc_entry <= free_entry;
      end
    end
  end

  // end an entry one cycle after its last-beat report
  logic [ENTRY_W-1:0] ending_successor;
  logic ending_has_succ;
  logic [SB_DEPTH-1:0] release_select;

  // Look the successor up a cycle early. A link written to the entry in that
  // cycle is taken from the allocation instead of the row.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      ending_valid <= 1'b0;
    end else begin
      ending_valid <= lb_valid_q;
    end
    ending_entry <= lb_entry_q;
    if (link_write[lb_entry_q]) begin
      ending_successor <= alloc_entry;
      ending_has_succ <= 1'b1;
    end else begin
      ending_successor <= row_successor[lb_entry_q];
      ending_has_succ <= row_has_succ[lb_entry_q];
    end
  end

  always_comb begin
    for (int i = 0; i < SB_DEPTH; i++) begin
      release_select[i] = ending_valid && ending_has_succ && ending_successor == ENTRY_W'(i);
    end
  end

  // delta ready, entry = {slot, bank}
  logic [SB_DEPTH-1:0] ready_select;

  always_comb begin
    for (int i = 0; i < SB_DEPTH; i++) begin
      ready_select[i] = rd_valid_q[i % BANKS] && rd_slot_q[(i % BANKS) * SLOT_W +: SLOT_W] == SLOT_W'(i / BANKS);
    end
  end

  // pick the next FETCH, round robin
  logic fetch_valid;
  logic [ENTRY_W-1:0] fetch_entry;
  logic [SB_DEPTH-1:0] fetch_candidate;
  logic [SB_DEPTH-1:0] fetch_eligible;
  logic fetch_found;
  logic [ENTRY_W-1:0] fetch_pick;
  logic [SB_DEPTH-1:0] fetch_select;

  // The held candidate is masked out, and its row is marked as it is sent.
  always_comb begin
    for (int i = 0; i < SB_DEPTH; i++) begin
      fetch_candidate[i] = fetch_valid && fetch_entry == ENTRY_W'(i);
      fetch_select[i] = grant[REQ_FETCH] && fetch_entry == ENTRY_W'(i);
    end
  end

  assign fetch_eligible = row_busy & row_ready & ~row_has_pred & ~row_fetched & ~fetch_candidate;

  rpu_sb_pick #(
    .WIDTH(SB_DEPTH),
    .INDEX_W(ENTRY_W)
  ) u_fetch_pick (
    .request(fetch_eligible),
    .last(fetch_entry),
    .found(fetch_found),
    .index(fetch_pick)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      fetch_valid <= 1'b0;
      fetch_entry <= '0;
    end else if (!fetch_valid || grant[REQ_FETCH]) begin
      fetch_valid <= fetch_found;
      if (fetch_found) begin
        fetch_entry <= fetch_pick;
      end
    end
  end

  // DONE queue in the order that entries end
  logic done_head_valid;
  logic [ENTRY_W-1:0] done_head;
  logic done_read;
  logic done_valid;
  logic [ENTRY_W-1:0] done_entry;
  logic [SB_DEPTH-1:0] free_select;

  rpu_sb_queue #(
    .WIDTH(ENTRY_W),
    .DEPTH(SB_DEPTH)
  ) u_done_queue (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .push(ending_valid),
    .push_data(ending_entry),
    .head_valid(done_head_valid),
    .head_data(done_head),
    .pop(done_read)
  );

  // The allocation write owns the attribute SRAM in its cycle, so the DONE
  // read waits. The SRAM holds its read data until the next read, and the
  // next read is issued only as the held DONE is sent.
  assign done_read = done_head_valid && !allocate && (!done_valid || grant[REQ_DONE]);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      done_valid <= 1'b0;
    end else if (done_read) begin
      done_valid <= 1'b1;
    end else if (grant[REQ_DONE]) begin
      done_valid <= 1'b0;
    end
    if (done_read) begin
      done_entry <= done_head;
    end
  end

  always_comb begin
    for (int i = 0; i < SB_DEPTH; i++) begin
      free_select[i] = grant[REQ_DONE] && done_entry == ENTRY_W'(i);
    end
  end

  // attribute SRAM, one row of {tag, strip, coefficient} per entry
  // The coefficient field is written for the row layout but DONE does not read it.
  // verilator lint_off UNUSEDSIGNAL
  logic [27:0] attribute_row;
  // verilator lint_on UNUSEDSIGNAL

  rpu_attr_ram u_attributes (
    .clk(clk),
    .enable(allocate || done_read),
    .write_enable(allocate),
    .address(allocate ? alloc_entry : done_head),
    .write_data({s3_tag, s3_strip, s3_coef}),
    .read_data(attribute_row)
  );

  // row state
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      row_busy <= '0;
      row_tail <= '0;
    end else begin
      for (int i = 0; i < SB_DEPTH; i++) begin
        if (allocate_select[i]) begin
          row_busy[i] <= 1'b1;
          row_tail[i] <= 1'b1;
        end else begin
          if (free_select[i]) begin
            row_busy[i] <= 1'b0;
          end
          if (link_write[i] || ending_select[i]) begin
            row_tail[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SB_DEPTH; i++) begin
      if (allocate_select[i]) begin
        row_has_pred[i] <= link_any;
        row_has_succ[i] <= 1'b0;
        row_ready[i] <= 1'b0;
        row_fetched[i] <= 1'b0;
      end else begin
        if (release_select[i]) begin
          row_has_pred[i] <= 1'b0;
        end
        if (link_write[i]) begin
          row_has_succ[i] <= 1'b1;
          row_successor[i] <= alloc_entry;
        end
        if (ready_select[i]) begin
          row_ready[i] <= 1'b1;
        end
        if (fetch_select[i]) begin
          row_fetched[i] <= 1'b1;
        end
      end
    end
  end

  // stripe of each row, on its own gated clock
  for (genvar row = 0; row < SB_DEPTH; row++) begin : g_row
    logic row_clk;
    logic [39:0] stripe;

    rpu_clock_gate u_gate (
      .clk(clk),
      .enable(allocate_select[row]),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      stripe <= s3_stripe;
    end

    assign row_stripe[row] = stripe;
  end

  // error queue
  logic error_valid;
  logic [ERROR_W-1:0] error_data;

  rpu_sb_queue #(
    .WIDTH(ERROR_W),
    .DEPTH(ERR_DEPTH),
    .GATED(1'b1)
  ) u_error_queue (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .push(er_valid_q),
    .push_data(er_data_q),
    .head_valid(error_valid),
    .head_data(error_data),
    .pop(grant[REQ_ERROR])
  );

  rpu_credit_return #(
    .DEPTH(ERR_DEPTH)
  ) u_error_credit (
    .clk(clk),
    .rst_n(local_rst_n),
    .release_item(grant[REQ_ERROR]),
    .credit(er_credit)
  );

  // completion credits, counted from the first cycle after the internal reset
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic credit_available;
  logic credit_full;

  assign credit_full = credits == CREDIT_W'(EGRESS_CREDIT_MAX);
  assign credits_next = credits + CREDIT_W'(cp_credit_q && !(credit_full && !grant_any)) - CREDIT_W'(grant_any);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      credits <= '0;
      credit_available <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_available <= credits_next != '0;
    end
  end

  // Round robin over ALLOC, FETCH, DONE and ERROR: the kinds after the one
  // granted last come first, so each kind waits at most three grants.
  logic [KINDS-1:0] priority_mask;
  logic [KINDS-1:0] masked_request;
  logic [KINDS-1:0] masked_grant;
  logic [KINDS-1:0] any_grant;

  assign request[REQ_ALLOC] = s3_valid && alloc_valid;
  assign request[REQ_FETCH] = fetch_valid;
  assign request[REQ_DONE] = done_valid;
  assign request[REQ_ERROR] = error_valid;
  assign masked_request = request & priority_mask;

  // take the lowest requesting kind, first among the masked ones
  always_comb begin
    masked_grant = '0;
    any_grant = '0;
    for (int kind = KINDS - 1; kind >= 0; kind--) begin
      if (masked_request[kind]) begin
        masked_grant = KINDS'(1) << kind;
      end
      if (request[kind]) begin
        any_grant = KINDS'(1) << kind;
      end
    end
  end

  assign grant = !credit_available ? '0 : masked_request != '0 ? masked_grant : any_grant;
  assign grant_any = grant != '0;
  assign allocate = grant[REQ_ALLOC];
  assign advance = !s3_valid || allocate;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      priority_mask <= '1;
    end else if (grant_any) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        priority_mask[kind] <= (grant & ((KINDS'(1) << kind) - 1'b1)) != '0;
      end
    end
  end

  // completion words
  logic [31:0] alloc_word;
  logic [31:0] fetch_word;
  logic [31:0] done_word;
  logic [31:0] error_word;
  logic [3:0] error_code;
  logic [1:0] error_source;
  logic [ENTRY_W-1:0] error_entry;
  logic [13:0] error_info;

  assign {error_code, error_source, error_entry, error_info} = error_data;

  assign alloc_word = {CPL_ALLOC, alloc_entry, 4'h0, s3_strip, s3_tag};
  assign fetch_word = {CPL_FETCH, fetch_entry, 24'h0};
  assign done_word = {CPL_DONE, done_entry, 4'h0, attribute_row[13:8], attribute_row[27:14]};
  assign error_word = {CPL_ERROR, error_entry, error_code, error_source, 4'h0, error_info};

  // completion port register
  logic cp_clk;

  rpu_clock_gate u_cp_gate (
    .clk(clk),
    .enable(grant_any),
    .test_enable(scan_en),
    .gated_clk(cp_clk)
  );

  always_ff @(posedge cp_clk) begin
    cp_data <= ({32{grant[REQ_ALLOC]}} & alloc_word)
             | ({32{grant[REQ_FETCH]}} & fetch_word)
             | ({32{grant[REQ_DONE]}} & done_word)
             | ({32{grant[REQ_ERROR]}} & error_word);
  end

  // allocation and parity enable links
  logic al_clk;

  rpu_clock_gate u_al_gate (
    .clk(clk),
    .enable(allocate),
    .test_enable(scan_en),
    .gated_clk(al_clk)
  );

  always_ff @(posedge al_clk) begin
    al_entry <= alloc_entry;
    al_coef <= s3_coef;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cp_valid <= 1'b0;
      al_valid <= 1'b0;
      fe_valid <= 1'b0;
    end else begin
      cp_valid <= grant_any;
      al_valid <= allocate;
      fe_valid <= grant[REQ_FETCH];
    end
    if (grant[REQ_FETCH]) begin
      fe_entry <= fetch_entry;
    end
  end

endmodule
