// Data arbiter and bank data links

module rpu_data_arbiter
  import rpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // checked new head
  input  logic new_offer,
  input  logic [ENTRY_W-1:0] new_entry,
  input  logic [3:0] new_beat,
  input  logic [DATA_W-1:0] new_data,
  output logic new_forward,

  // checked old head
  input  logic old_offer,
  input  logic [ENTRY_W-1:0] old_entry,
  input  logic [3:0] old_beat,
  input  logic [DATA_W-1:0] old_data,
  output logic old_forward,

  // data links, one payload shared by the banks
  output logic [BANKS-1:0] dl_valid,
  output logic [1:0] dl_kind,
  output logic [SLOT_W-1:0] dl_slot,
  output logic [3:0] dl_beat,
  output logic [DATA_W-1:0] dl_data,
  input  logic [BANKS-1:0] dl_credit
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int CREDIT_W = $clog2(BANK_DAT_DEPTH + 1);

  // Two's complement, wide enough for every beat of every entry in one stream.
  localparam int LEAD_W = ENTRY_W + $clog2(DATA_BEATS) + 2;

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // beats forwarded from the new stream minus those from the old stream
  logic signed [LEAD_W-1:0] lead;

  // Unless the heads are a pair, a stream waits while the other offers a beat and
  // has forwarded fewer beats, and the new stream waits on a tie. The lagging
  // stream then catches up and pairs again, and at most one beat leaves per cycle.
  logic pair;
  logic new_wants;
  logic old_wants;

  assign pair = new_offer && old_offer && new_entry == old_entry && new_beat == old_beat;
  assign new_wants = new_offer && !(old_offer && !pair && lead >= 0);
  assign old_wants = old_offer && !(new_offer && !pair && lead < 0);

  // send when the bank holds a credit
  logic [BANK_W-1:0] bank;
  logic [CREDIT_W-1:0] bank_credits [BANKS];
  logic send;

  assign bank = new_wants ? new_entry[BANK_W-1:0] : old_entry[BANK_W-1:0];
  assign send = (new_wants || old_wants) && bank_credits[bank] != '0;
  assign new_forward = send && new_wants;
  assign old_forward = send && old_wants;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      lead <= '0;
    end else begin
      lead <= lead + LEAD_W'(new_forward) - LEAD_W'(old_forward);
    end
  end

  // count data link credits per bank
  for (genvar index = 0; index < BANKS; index++) begin : gen_bank
    logic take;

    assign take = send && bank == BANK_W'(index);

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        bank_credits[index] <= '0;
        dl_valid[index] <= 1'b0;
      end else begin
        bank_credits[index] <= bank_credits[index] + CREDIT_W'(dl_credit[index]) - CREDIT_W'(take);
        dl_valid[index] <= take;
      end
    end
  end

  // merge a pair into one beat
  logic link_clk;

  rpu_clock_gate u_link_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    dl_kind <= {old_wants, new_wants};
    dl_slot <= new_wants ? new_entry[ENTRY_W-1:BANK_W] : old_entry[ENTRY_W-1:BANK_W];
    dl_beat <= new_wants ? new_beat : old_beat;
    dl_data <= (new_data & {DATA_W{new_wants}}) ^ (old_data & {DATA_W{old_wants}});
  end

endmodule
