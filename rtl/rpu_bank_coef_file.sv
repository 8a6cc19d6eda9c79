// Bank coefficient register file

module rpu_bank_coef_file
  import rpu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // allocation link
  input  logic write_enable,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic [7:0] write_coef,

  // read port, the coefficient times x^i for i = 0 to 7
  input  logic [SLOT_W-1:0] read_slot,
  output logic [7:0][7:0] read_multiples
);

  logic [7:0] coef [SLOTS];

  // write one slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;
    logic [7:0] value;

    rpu_clock_gate u_coef_gate (
      .clk(clk),
      .enable(write_enable && write_slot == SLOT_W'(slot)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= write_coef;
    end

    assign coef[slot] = value;
  end

  // Scale the coefficient here, ahead of the GF input register, so that the multiplier needs no reduction.
  assign read_multiples[0] = coef[read_slot];

  for (genvar power = 1; power < 8; power++) begin : g_power
    assign read_multiples[power] = {read_multiples[power-1][6:0], 1'b0} ^ (read_multiples[power-1][7] ? GF_POLY : 8'h00);
  end

endmodule
