// Delta bank

module rpu_bank
  import rpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // allocation link
  input  logic al_valid,
  input  logic [SLOT_W-1:0] al_slot,
  input  logic [7:0] al_coef,

  // data link
  input  logic dl_valid,
  input  logic [1:0] dl_kind,
  input  logic [SLOT_W-1:0] dl_slot,
  input  logic [3:0] dl_beat,
  input  logic [DATA_W-1:0] dl_data,
  output logic dl_credit,

  // parity link, one half per cycle
  input  logic pl_valid,
  input  logic pl_half,
  input  logic [SLOT_W-1:0] pl_slot,
  input  logic [2:0] pl_beat,
  input  logic [HALF_W-1:0] pl_p,
  input  logic [HALF_W-1:0] pl_q,

  // result link, one half per cycle
  output logic rl_valid,
  output logic [HALF_W-1:0] rl_p,
  output logic [HALF_W-1:0] rl_q,

  // delta ready and dropped beats
  output logic rd_valid,
  output logic [SLOT_W-1:0] rd_slot,
  output logic er_valid,
  output logic [SLOT_W-1:0] er_slot
);

endmodule
