// P'/Q' egress join

module rpu_egress
  import rpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // accepted parity beat
  input  logic accept,
  input  logic [ENTRY_W-1:0] accept_entry,
  input  logic [2:0] accept_beat,

  // result links, one half per cycle
  input  logic [BANKS-1:0][HALF_W-1:0] rl_p,
  input  logic [BANKS-1:0][HALF_W-1:0] rl_q,

  // new parity port
  output logic pqo_valid,
  output logic [ENTRY_W-1:0] pqo_entry,
  output logic [2:0] pqo_beat,
  output logic [PAR_W-1:0] pqo_p,
  output logic [PAR_W-1:0] pqo_q
);

  localparam int BANK_W = $clog2(BANKS);

  // The lower result half arrives four cycles after acceptance and the upper half
  // one cycle later, because every bank has the same latency.
  localparam int LOWER_STAGE = 4;
  localparam int STAGES = LOWER_STAGE + 1;

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // follow each accepted beat to its results
  logic [STAGES:1] stage_valid;
  logic [ENTRY_W-1:0] stage_entry [STAGES:1];
  logic [2:0] stage_beat [STAGES:1];

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], accept};
    end
  end

  always_ff @(posedge clk) begin
    stage_entry[1] <= accept_entry;
    stage_beat[1] <= accept_beat;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_entry[stage] <= stage_entry[stage-1];
      stage_beat[stage] <= stage_beat[stage-1];
    end
  end

  // select the lower and the upper half by bank, one-hot
  logic [HALF_W-1:0] lower_p;
  logic [HALF_W-1:0] lower_q;
  logic [HALF_W-1:0] upper_p;
  logic [HALF_W-1:0] upper_q;

  always_comb begin
    lower_p = '0;
    lower_q = '0;
    upper_p = '0;
    upper_q = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lower_p = lower_p | (rl_p[bank] & {HALF_W{stage_entry[LOWER_STAGE][BANK_W-1:0] == BANK_W'(bank)}});
      lower_q = lower_q | (rl_q[bank] & {HALF_W{stage_entry[LOWER_STAGE][BANK_W-1:0] == BANK_W'(bank)}});
      upper_p = upper_p | (rl_p[bank] & {HALF_W{stage_entry[STAGES][BANK_W-1:0] == BANK_W'(bank)}});
      upper_q = upper_q | (rl_q[bank] & {HALF_W{stage_entry[STAGES][BANK_W-1:0] == BANK_W'(bank)}});
    end
  end

  // join the lower half
  logic join_clk;
  logic [HALF_W-1:0] join_p;
  logic [HALF_W-1:0] join_q;

  rpu_clock_gate u_join_gate (
    .clk(clk),
    .enable(stage_valid[LOWER_STAGE]),
    .test_enable(scan_en),
    .gated_clk(join_clk)
  );

  always_ff @(posedge join_clk) begin
    join_p <= lower_p;
    join_q <= lower_q;
  end

  // port register with both halves
  logic port_clk;

  rpu_clock_gate u_port_gate (
    .clk(clk),
    .enable(stage_valid[STAGES]),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    pqo_entry <= stage_entry[STAGES];
    pqo_beat <= stage_beat[STAGES];
    pqo_p <= {upper_p, join_p};
    pqo_q <= {upper_q, join_q};
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      pqo_valid <= 1'b0;
    end else begin
      pqo_valid <= stage_valid[STAGES];
    end
  end

endmodule
