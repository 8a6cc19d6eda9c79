// Modra-RPU top level

module rpu_top
  import rpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // command
  input  logic cmd_valid,
  input  logic [63:0] cmd_data,
  output logic cmd_credit,

  // new data
  input  logic dat_new_valid,
  input  logic [ENTRY_W-1:0] dat_new_entry,
  input  logic [3:0] dat_new_beat,
  input  logic [DATA_W-1:0] dat_new_data,
  output logic dat_new_credit,

  // old data
  input  logic dat_old_valid,
  input  logic [ENTRY_W-1:0] dat_old_entry,
  input  logic [3:0] dat_old_beat,
  input  logic [DATA_W-1:0] dat_old_data,
  output logic dat_old_credit,

  // old parity
  input  logic par_valid,
  input  logic [ENTRY_W-1:0] par_entry,
  input  logic [2:0] par_beat,
  input  logic [PAR_W-1:0] par_p,
  input  logic [PAR_W-1:0] par_q,
  output logic par_credit,

  // new parity
  output logic pqo_valid,
  output logic [ENTRY_W-1:0] pqo_entry,
  output logic [2:0] pqo_beat,
  output logic [PAR_W-1:0] pqo_p,
  output logic [PAR_W-1:0] pqo_q,
  input  logic pqo_credit,

  // completion
  output logic cpl_valid,
  output logic [31:0] cpl_data,
  input  logic cpl_credit,

  // scan
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BANK_W = $clog2(BANKS);

  // Scan chains run from the scan inputs through the partitions' segments
  // in a fixed order to the scan outputs. Layout stitches the top's own
  // flops between the last segment and the scan outputs.
  logic [SCAN_CHAINS-1:0] scan_board_out;
  logic [SCAN_CHAINS-1:0] scan_bank0_out;
  logic [SCAN_CHAINS-1:0] scan_bank3_out;
  logic [SCAN_CHAINS-1:0] scan_bank2_out;
  logic [SCAN_CHAINS-1:0] scan_bank1_out;

  assign scan_out = scan_bank1_out;

  // reset pipeline
  logic partition_rst_n;

  rpu_reset_pipe u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .partition_rst_n(partition_rst_n)
  );

  // command decoder
  logic up_valid;
  logic [39:0] up_stripe;
  logic [5:0] up_strip;
  logic [13:0] up_tag;
  logic [7:0] up_coef;
  logic up_credit;
  logic cmd_error_valid;
  logic [13:0] cmd_error_info;

  rpu_decoder u_decoder (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit),
    .up_valid(up_valid),
    .up_stripe(up_stripe),
    .up_strip(up_strip),
    .up_tag(up_tag),
    .up_coef(up_coef),
    .up_credit(up_credit),
    .error_valid(cmd_error_valid),
    .error_info(cmd_error_info)
  );

  // scoreboard
  logic al_valid;
  logic [ENTRY_W-1:0] al_entry;
  logic [7:0] al_coef;
  logic fe_valid;
  logic [ENTRY_W-1:0] fe_entry;
  logic [BANKS-1:0] rd_valid;
  logic [BANKS-1:0][SLOT_W-1:0] rd_slot;
  logic [BANKS-1:0] bank_rd_valid;
  logic [BANKS-1:0][SLOT_W-1:0] bank_rd_slot;

  // Register the ready lines once at the junction. The line from u_bank3 runs
  // about 500 um to the scoreboard and missed setup unregistered, and a ready
  // notice has no fixed latency.
  always_ff @(posedge clk) begin
    if (!partition_rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= bank_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_slot <= bank_rd_slot;
  end

  // Register the allocation link once at the junction as well, one copy for
  // each bank, so that every bank's allocation inputs come from a top
  // register within the bank's input budget. The data ports take the link
  // unregistered. The bank then clears the slot a cycle later than before,
  // still two cycles ahead of the entry's earliest beat at the bank's pins.
  logic [BANKS-1:0] bank_al_valid;
  logic [BANKS-1:0][SLOT_W-1:0] bank_al_slot;
  logic [BANKS-1:0][7:0] bank_al_coef;

  for (genvar index = 0; index < BANKS; index++) begin : gen_allocation
    logic [SLOT_W-1:0] al_slot_copy;
    logic [7:0] al_coef_copy;

    always_ff @(posedge clk) begin
      if (!partition_rst_n) begin
        bank_al_valid[index] <= 1'b0;
      end else begin
        bank_al_valid[index] <= al_valid && al_entry[BANK_W-1:0] == BANK_W'(index);
      end
    end

    always_ff @(posedge clk) begin
      al_slot_copy <= al_entry[ENTRY_W-1:BANK_W];
      al_coef_copy <= al_coef;
    end

    assign bank_al_slot[index] = al_slot_copy;
    assign bank_al_coef[index] = al_coef_copy;
  end

  logic lb_valid;
  logic [ENTRY_W-1:0] lb_entry;
  logic er_valid;
  logic [3:0] er_code;
  logic [1:0] er_source;
  logic [ENTRY_W-1:0] er_entry;
  logic [13:0] er_info;
  logic er_credit;
  logic cp_valid;
  logic [31:0] cp_data;
  logic cp_credit;

  rpu_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_board_out),
    .up_valid(up_valid),
    .up_stripe(up_stripe),
    .up_strip(up_strip),
    .up_tag(up_tag),
    .up_coef(up_coef),
    .up_credit(up_credit),
    .al_valid(al_valid),
    .al_entry(al_entry),
    .al_coef(al_coef),
    .fe_valid(fe_valid),
    .fe_entry(fe_entry),
    .rd_valid(rd_valid),
    .rd_slot(rd_slot),
    .lb_valid(lb_valid),
    .lb_entry(lb_entry),
    .er_valid(er_valid),
    .er_code(er_code),
    .er_source(er_source),
    .er_entry(er_entry),
    .er_info(er_info),
    .er_credit(er_credit),
    .cp_valid(cp_valid),
    .cp_data(cp_data),
    .cp_credit(cp_credit)
  );

  // completion port
  rpu_completion_port u_completion (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .cp_valid(cp_valid),
    .cp_data(cp_data),
    .cp_credit(cp_credit),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_credit(cpl_credit)
  );

  // data ports
  logic new_offer;
  logic [ENTRY_W-1:0] new_entry;
  logic [3:0] new_beat;
  logic [DATA_W-1:0] new_data;
  logic new_forward;
  logic new_error_valid;
  logic [3:0] new_error_code;
  logic [ENTRY_W-1:0] new_error_entry;
  logic [3:0] new_error_beat;

  rpu_data_port u_data_new (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .in_valid(dat_new_valid),
    .in_entry(dat_new_entry),
    .in_beat(dat_new_beat),
    .in_data(dat_new_data),
    .credit(dat_new_credit),
    .al_valid(al_valid),
    .al_entry(al_entry),
    .offer(new_offer),
    .offer_entry(new_entry),
    .offer_beat(new_beat),
    .offer_data(new_data),
    .forward(new_forward),
    .error_valid(new_error_valid),
    .error_code(new_error_code),
    .error_entry(new_error_entry),
    .error_beat(new_error_beat)
  );

  logic old_offer;
  logic [ENTRY_W-1:0] old_entry;
  logic [3:0] old_beat;
  logic [DATA_W-1:0] old_data;
  logic old_forward;
  logic old_error_valid;
  logic [3:0] old_error_code;
  logic [ENTRY_W-1:0] old_error_entry;
  logic [3:0] old_error_beat;

  rpu_data_port u_data_old (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .in_valid(dat_old_valid),
    .in_entry(dat_old_entry),
    .in_beat(dat_old_beat),
    .in_data(dat_old_data),
    .credit(dat_old_credit),
    .al_valid(al_valid),
    .al_entry(al_entry),
    .offer(old_offer),
    .offer_entry(old_entry),
    .offer_beat(old_beat),
    .offer_data(old_data),
    .forward(old_forward),
    .error_valid(old_error_valid),
    .error_code(old_error_code),
    .error_entry(old_error_entry),
    .error_beat(old_error_beat)
  );

  // data arbiter
  logic [BANKS-1:0] dl_valid;
  logic [1:0] dl_kind;
  logic [SLOT_W-1:0] dl_slot;
  logic [3:0] dl_beat;
  logic [DATA_W-1:0] dl_data;
  logic [BANKS-1:0] dl_credit;

  rpu_data_arbiter u_arbiter (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .new_offer(new_offer),
    .new_entry(new_entry),
    .new_beat(new_beat),
    .new_data(new_data),
    .new_forward(new_forward),
    .old_offer(old_offer),
    .old_entry(old_entry),
    .old_beat(old_beat),
    .old_data(old_data),
    .old_forward(old_forward),
    .dl_valid(dl_valid),
    .dl_kind(dl_kind),
    .dl_slot(dl_slot),
    .dl_beat(dl_beat),
    .dl_data(dl_data),
    .dl_credit(dl_credit)
  );

  // parity port
  logic [BANKS-1:0] pl_valid;
  logic [BANKS-1:0] pl_half;
  logic [BANKS-1:0][SLOT_W-1:0] pl_slot;
  logic [BANKS-1:0][2:0] pl_beat;
  logic [BANKS-1:0][HALF_W-1:0] pl_p;
  logic [BANKS-1:0][HALF_W-1:0] pl_q;
  logic accept;
  logic [ENTRY_W-1:0] accept_entry;
  logic [2:0] accept_beat;
  logic par_error_valid;
  logic [3:0] par_error_code;
  logic [ENTRY_W-1:0] par_error_entry;
  logic [2:0] par_error_beat;

  rpu_parity_port u_parity (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .par_valid(par_valid),
    .par_entry(par_entry),
    .par_beat(par_beat),
    .par_p(par_p),
    .par_q(par_q),
    .par_credit(par_credit),
    .pqo_credit(pqo_credit),
    .fe_valid(fe_valid),
    .fe_entry(fe_entry),
    .pl_valid(pl_valid),
    .pl_half(pl_half),
    .pl_slot(pl_slot),
    .pl_beat(pl_beat),
    .pl_p(pl_p),
    .pl_q(pl_q),
    .accept(accept),
    .accept_entry(accept_entry),
    .accept_beat(accept_beat),
    .lb_valid(lb_valid),
    .lb_entry(lb_entry),
    .error_valid(par_error_valid),
    .error_code(par_error_code),
    .error_entry(par_error_entry),
    .error_beat(par_error_beat)
  );

  // egress
  logic [BANKS-1:0][HALF_W-1:0] rl_p;
  logic [BANKS-1:0][HALF_W-1:0] rl_q;

  rpu_egress u_egress (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .accept(accept),
    .accept_entry(accept_entry),
    .accept_beat(accept_beat),
    .rl_p(rl_p),
    .rl_q(rl_q),
    .pqo_valid(pqo_valid),
    .pqo_entry(pqo_entry),
    .pqo_beat(pqo_beat),
    .pqo_p(pqo_p),
    .pqo_q(pqo_q)
  );

  // error collector
  logic [BANKS-1:0] bank_error_valid;
  logic [BANKS-1:0][SLOT_W-1:0] bank_error_slot;
  logic [BANKS-1:0] error_valid_q;
  logic [BANKS-1:0][SLOT_W-1:0] error_slot_q;

  // Register the banks' dropped-beat lines once at the junction, as the
  // ready lines are. The line from u_bank3 runs about 380 um to the error
  // collector beside the scoreboard, and an ERROR has no fixed latency.
  always_ff @(posedge clk) begin
    if (!partition_rst_n) begin
      error_valid_q <= '0;
    end else begin
      error_valid_q <= bank_error_valid;
    end
  end

  always_ff @(posedge clk) begin
    error_slot_q <= bank_error_slot;
  end

  rpu_error_collector u_errors (
    .clk(clk),
    .rst_n(partition_rst_n),
    .cmd_valid(cmd_error_valid),
    .cmd_info(cmd_error_info),
    .new_valid(new_error_valid),
    .new_code(new_error_code),
    .new_entry(new_error_entry),
    .new_beat(new_error_beat),
    .old_valid(old_error_valid),
    .old_code(old_error_code),
    .old_entry(old_error_entry),
    .old_beat(old_error_beat),
    .par_valid(par_error_valid),
    .par_code(par_error_code),
    .par_entry(par_error_entry),
    .par_beat(par_error_beat),
    .bank_valid(error_valid_q),
    .bank_slot(error_slot_q),
    .er_valid(er_valid),
    .er_code(er_code),
    .er_source(er_source),
    .er_entry(er_entry),
    .er_info(er_info),
    .er_credit(er_credit)
  );

  // The result valid is left open, because the egress knows from the acceptance
  // in which cycle each half returns.
  rpu_bank u_bank0 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_board_out),
    .scan_out(scan_bank0_out),
    .al_valid(bank_al_valid[0]),
    .al_slot(bank_al_slot[0]),
    .al_coef(bank_al_coef[0]),
    .dl_valid(dl_valid[0]),
    .dl_kind(dl_kind),
    .dl_slot(dl_slot),
    .dl_beat(dl_beat),
    .dl_data(dl_data),
    .dl_credit(dl_credit[0]),
    .pl_valid(pl_valid[0]),
    .pl_half(pl_half[0]),
    .pl_slot(pl_slot[0]),
    .pl_beat(pl_beat[0]),
    .pl_p(pl_p[0]),
    .pl_q(pl_q[0]),
    .rl_valid(),
    .rl_p(rl_p[0]),
    .rl_q(rl_q[0]),
    .rd_valid(bank_rd_valid[0]),
    .rd_slot(bank_rd_slot[0]),
    .er_valid(bank_error_valid[0]),
    .er_slot(bank_error_slot[0])
  );

  rpu_bank u_bank1 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_bank2_out),
    .scan_out(scan_bank1_out),
    .al_valid(bank_al_valid[1]),
    .al_slot(bank_al_slot[1]),
    .al_coef(bank_al_coef[1]),
    .dl_valid(dl_valid[1]),
    .dl_kind(dl_kind),
    .dl_slot(dl_slot),
    .dl_beat(dl_beat),
    .dl_data(dl_data),
    .dl_credit(dl_credit[1]),
    .pl_valid(pl_valid[1]),
    .pl_half(pl_half[1]),
    .pl_slot(pl_slot[1]),
    .pl_beat(pl_beat[1]),
    .pl_p(pl_p[1]),
    .pl_q(pl_q[1]),
    .rl_valid(),
    .rl_p(rl_p[1]),
    .rl_q(rl_q[1]),
    .rd_valid(bank_rd_valid[1]),
    .rd_slot(bank_rd_slot[1]),
    .er_valid(bank_error_valid[1]),
    .er_slot(bank_error_slot[1])
  );

  rpu_bank u_bank2 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_bank3_out),
    .scan_out(scan_bank2_out),
    .al_valid(bank_al_valid[2]),
    .al_slot(bank_al_slot[2]),
    .al_coef(bank_al_coef[2]),
    .dl_valid(dl_valid[2]),
    .dl_kind(dl_kind),
    .dl_slot(dl_slot),
    .dl_beat(dl_beat),
    .dl_data(dl_data),
    .dl_credit(dl_credit[2]),
    .pl_valid(pl_valid[2]),
    .pl_half(pl_half[2]),
    .pl_slot(pl_slot[2]),
    .pl_beat(pl_beat[2]),
    .pl_p(pl_p[2]),
    .pl_q(pl_q[2]),
    .rl_valid(),
    .rl_p(rl_p[2]),
    .rl_q(rl_q[2]),
    .rd_valid(bank_rd_valid[2]),
    .rd_slot(bank_rd_slot[2]),
    .er_valid(bank_error_valid[2]),
    .er_slot(bank_error_slot[2])
  );

  rpu_bank u_bank3 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_bank0_out),
    .scan_out(scan_bank3_out),
    .al_valid(bank_al_valid[3]),
    .al_slot(bank_al_slot[3]),
    .al_coef(bank_al_coef[3]),
    .dl_valid(dl_valid[3]),
    .dl_kind(dl_kind),
    .dl_slot(dl_slot),
    .dl_beat(dl_beat),
    .dl_data(dl_data),
    .dl_credit(dl_credit[3]),
    .pl_valid(pl_valid[3]),
    .pl_half(pl_half[3]),
    .pl_slot(pl_slot[3]),
    .pl_beat(pl_beat[3]),
    .pl_p(pl_p[3]),
    .pl_q(pl_q[3]),
    .rl_valid(),
    .rl_p(rl_p[3]),
    .rl_q(rl_q[3]),
    .rd_valid(bank_rd_valid[3]),
    .rd_slot(bank_rd_slot[3]),
    .er_valid(bank_error_valid[3]),
    .er_slot(bank_error_slot[3])
  );

endmodule
