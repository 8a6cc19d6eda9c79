// Command decoder

module rpu_decoder
  import rpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // command port
  input  logic cmd_valid,
  input  logic [63:0] cmd_data,
  output logic cmd_credit,

  // update link to the scoreboard
  output logic up_valid,
  output logic [39:0] up_stripe,
  output logic [5:0] up_strip,
  output logic [13:0] up_tag,
  output logic [7:0] up_coef,
  input  logic up_credit,

  // unknown opcode
  output logic error_valid,
  output logic [13:0] error_info
);

  localparam int STRIPS = 64;
  localparam int UPD_COUNT_W = $clog2(UPD_DEPTH + 1);

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // command queue
  logic head_valid;
  logic [63:0] head;
  logic pop;

  rpu_credit_queue #(
    .WIDTH(64),
    .DEPTH(CMD_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .in_valid(cmd_valid),
    .in_data(cmd_data),
    .head_valid(head_valid),
    .head_data(head),
    .pop(pop),
    .head_load(),
    .from_store(),
    .store_key()
  );

  rpu_credit_return #(
    .DEPTH(CMD_DEPTH)
  ) u_credit (
    .clk(clk),
    .rst_n(local_rst_n),
    .release_item(pop),
    .credit(cmd_credit)
  );

  // decode the head command
  logic [3:0] opcode;
  logic [5:0] strip;
  logic is_update;
  logic is_config;
  logic send;

  logic [UPD_COUNT_W-1:0] update_credits;

  assign opcode = head[63:60];
  assign strip = head[19:14];
  assign is_update = head_valid && opcode == OP_UPDATE;
  assign is_config = head_valid && opcode == OP_CONFIG;
  assign send = is_update && update_credits != '0;
  assign pop = send || is_config || error_valid;

  assign error_valid = head_valid && opcode != OP_UPDATE && opcode != OP_CONFIG;
  assign error_info = head[13:0];

  // count update link credits
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      update_credits <= '0;
    end else begin
      update_credits <= update_credits + UPD_COUNT_W'(up_credit) - UPD_COUNT_W'(send);
    end
  end

  // g^i for strip i, built one product at a time to keep elaboration short
  function automatic logic [STRIPS*8-1:0] powers_of_two();
    logic [STRIPS*8-1:0] powers;
    logic [7:0] value;
    value = 8'h01;
    for (int index = 0; index < STRIPS; index++) begin
      powers[index*8 +: 8] = value;
      value = gf_mul(value, 8'h02);
    end
    return powers;
  endfunction

  localparam logic [STRIPS*8-1:0] RESET_COEFFICIENT = powers_of_two();

  // coefficient table
  logic [7:0] coefficient [STRIPS];

  always_ff @(posedge clk) begin
    for (int index = 0; index < STRIPS; index++) begin
      if (!local_rst_n) begin
        coefficient[index] <= RESET_COEFFICIENT[index*8 +: 8];
      end else if (is_config && strip == 6'(index)) begin
        coefficient[index] <= head[7:0];
      end
    end
  end

  // update link registers
  logic update_clk;

  rpu_clock_gate u_update_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    up_stripe <= head[59:20];
    up_strip <= strip;
    up_tag <= head[13:0];
    up_coef <= coefficient[strip];
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      up_valid <= 1'b0;
    end else begin
      up_valid <= send;
    end
  end

endmodule
