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

endmodule
