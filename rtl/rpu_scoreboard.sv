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

endmodule
