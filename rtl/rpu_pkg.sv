// Modra-RPU package

package rpu_pkg;

  // scoreboard depth, 48 to 64 accepted
  localparam int SB_DEPTH = 64;
  localparam int ENTRY_W = 6;

  // banks and slots
  localparam int BANKS = 4;
  localparam int SLOTS = 16;
  localparam int SLOT_W = 4;

  // beats of one sector
  localparam int DATA_BEATS = 16;
  localparam int PAR_BEATS = 8;
  localparam int DATA_W = 256;
  localparam int HALF_W = 256;
  localparam int PAR_W = 512;

  // scan chains, at every level
  localparam int SCAN_CHAINS = 8;

  // queue depths, which are also the credits returned after reset
  localparam int CMD_DEPTH = 4;
  localparam int DAT_DEPTH = 5;
  localparam int PAR_DEPTH = 3;

  // The update link and each bank's data link take five cycles from a send
  // to the next send on its returned credit, so each needs five credits to
  // carry one item every cycle. Errors are rare and need no full rate.
  localparam int UPD_DEPTH = 5;
  localparam int BANK_DAT_DEPTH = 5;
  localparam int ERR_DEPTH = 2;

  // egress credit counters saturate here
  localparam int EGRESS_CREDIT_MAX = 15;

  // parity beat to P'/Q' beat, in cycles, for every bank
  localparam int PQ_LATENCY = 7;

  // command opcodes, cmd_data[63:60]
  localparam logic [3:0] OP_UPDATE = 4'h1;
  localparam logic [3:0] OP_CONFIG = 4'h2;

  // completion kinds, cpl_data[31:30]
  localparam logic [1:0] CPL_ALLOC = 2'd0;
  localparam logic [1:0] CPL_FETCH = 2'd1;
  localparam logic [1:0] CPL_DONE = 2'd2;
  localparam logic [1:0] CPL_ERROR = 2'd3;

  // error codes, cpl_data[23:20]
  localparam logic [3:0] ERR_OPCODE = 4'd1;
  localparam logic [3:0] ERR_DATA_ENTRY = 4'd2;
  localparam logic [3:0] ERR_DATA_ORDER = 4'd3;
  localparam logic [3:0] ERR_PAR_ENTRY = 4'd4;
  localparam logic [3:0] ERR_PAR_ORDER = 4'd5;
  localparam logic [3:0] ERR_BANK_DUP = 4'd6;

  // error sources, cpl_data[19:18]
  localparam logic [1:0] SRC_CMD = 2'd0;
  localparam logic [1:0] SRC_DAT_NEW = 2'd1;
  localparam logic [1:0] SRC_DAT_OLD = 2'd2;
  localparam logic [1:0] SRC_PAR = 2'd3;

  // data link kinds
  localparam logic [1:0] KIND_NEW = 2'b01;
  localparam logic [1:0] KIND_OLD = 2'b10;
  localparam logic [1:0] KIND_BOTH = 2'b11;

  // GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
  localparam logic [7:0] GF_POLY = 8'h1d;

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? GF_POLY : 8'h00);
    end
    return product;
  endfunction

  // g^i, the reset value of strip i's coefficient
  function automatic logic [7:0] gf_pow2(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent; i++) begin
      value = gf_mul(value, 8'h02);
    end
    return value;
  endfunction

endpackage
