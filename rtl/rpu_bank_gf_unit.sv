// Bank GF multiply and XOR

module rpu_bank_gf_unit
  import rpu_pkg::*;
(
  input  logic [7:0][7:0] multiples,
  input  logic [HALF_W-1:0] delta,
  input  logic [HALF_W-1:0] p,
  input  logic [HALF_W-1:0] q,
  output logic [HALF_W-1:0] p_next,
  output logic [HALF_W-1:0] q_next
);

  // add the delta to P
  assign p_next = p ^ delta;

  // add the scaled delta to Q, byte by byte
  always_comb begin
    for (int position = 0; position < HALF_W / 8; position++) begin
      logic [7:0] product;
      product = 8'h00;
      for (int power = 0; power < 8; power++) begin
        product = product ^ (multiples[power] & {8{delta[8*position+power]}});
      end
      q_next[8*position +: 8] = q[8*position +: 8] ^ product;
    end
  end

endmodule
