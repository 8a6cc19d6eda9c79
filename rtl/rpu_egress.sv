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

  // select the lower and the upper half by bank, one-hot. Each 32-bit slice
  // of each half takes its bank select from registers of its own, decoded a
  // stage early from the entry that moves into the stage that it selects
  // for: one decode of the entry drove the selects of all 512 bits, and
  // extraction read setup -150.0 ps on it (run T18). Synthesis keeps the
  // registers that end in _copy apart.
  localparam int SEL_W = 32;
  localparam int SEL_COPIES = HALF_W / SEL_W;

  logic [HALF_W-1:0] lower_p;
  logic [HALF_W-1:0] lower_q;
  logic [HALF_W-1:0] upper_p;
  logic [HALF_W-1:0] upper_q;

  for (genvar slice = 0; slice < SEL_COPIES; slice++) begin : gen_slice
    logic [BANKS-1:0] lower_p_copy;
    logic [BANKS-1:0] lower_q_copy;
    logic [BANKS-1:0] upper_p_copy;
    logic [BANKS-1:0] upper_q_copy;

    always_ff @(posedge clk) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        lower_p_copy[bank] <= stage_entry[LOWER_STAGE-1][BANK_W-1:0] == BANK_W'(bank);
        lower_q_copy[bank] <= stage_entry[LOWER_STAGE-1][BANK_W-1:0] == BANK_W'(bank);
        upper_p_copy[bank] <= stage_entry[STAGES-1][BANK_W-1:0] == BANK_W'(bank);
        upper_q_copy[bank] <= stage_entry[STAGES-1][BANK_W-1:0] == BANK_W'(bank);
      end
    end

    logic [SEL_W-1:0] lower_p_slice;
    logic [SEL_W-1:0] lower_q_slice;
    logic [SEL_W-1:0] upper_p_slice;
    logic [SEL_W-1:0] upper_q_slice;

    always_comb begin
      lower_p_slice = '0;
      lower_q_slice = '0;
      upper_p_slice = '0;
      upper_q_slice = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        lower_p_slice = lower_p_slice | (rl_p[bank][slice * SEL_W +: SEL_W] & {SEL_W{lower_p_copy[bank]}});
        lower_q_slice = lower_q_slice | (rl_q[bank][slice * SEL_W +: SEL_W] & {SEL_W{lower_q_copy[bank]}});
        upper_p_slice = upper_p_slice | (rl_p[bank][slice * SEL_W +: SEL_W] & {SEL_W{upper_p_copy[bank]}});
        upper_q_slice = upper_q_slice | (rl_q[bank][slice * SEL_W +: SEL_W] & {SEL_W{upper_q_copy[bank]}});
      end
    end

    assign lower_p[slice * SEL_W +: SEL_W] = lower_p_slice;
    assign lower_q[slice * SEL_W +: SEL_W] = lower_q_slice;
    assign upper_p[slice * SEL_W +: SEL_W] = upper_p_slice;
    assign upper_q[slice * SEL_W +: SEL_W] = upper_q_slice;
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
