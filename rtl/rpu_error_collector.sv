// Error collector

module rpu_error_collector
  import rpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // unknown opcode
  input  logic cmd_valid,
  input  logic [13:0] cmd_info,

  // dropped new data beat
  input  logic new_valid,
  input  logic [3:0] new_code,
  input  logic [ENTRY_W-1:0] new_entry,
  input  logic [3:0] new_beat,

  // dropped old data beat
  input  logic old_valid,
  input  logic [3:0] old_code,
  input  logic [ENTRY_W-1:0] old_entry,
  input  logic [3:0] old_beat,

  // dropped parity beat
  input  logic par_valid,
  input  logic [3:0] par_code,
  input  logic [ENTRY_W-1:0] par_entry,
  input  logic [2:0] par_beat,

  // duplicate beats dropped by the banks
  input  logic [BANKS-1:0] bank_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0] bank_slot,

  // error link to the scoreboard
  output logic er_valid,
  output logic [3:0] er_code,
  output logic [1:0] er_source,
  output logic [ENTRY_W-1:0] er_entry,
  output logic [13:0] er_info,
  input  logic er_credit
);

  localparam int SOURCES = 5;
  localparam int INDEX_W = $clog2(SOURCES);
  localparam int BANK_W = $clog2(BANKS);
  localparam int CREDIT_W = $clog2(ERR_DEPTH + 1);
  localparam int CMD_SOURCE = 0;
  localparam int BANK_SOURCE = 4;

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // pick the lowest bank that reports
  logic [BANK_W-1:0] bank_index;

  always_comb begin
    bank_index = '0;
    for (int index = BANKS - 1; index >= 0; index--) begin
      if (bank_valid[index]) begin
        bank_index = BANK_W'(index);
      end
    end
  end

  // arriving errors by source
  logic arrive [SOURCES];
  logic [3:0] arrive_code [SOURCES];
  logic [ENTRY_W-1:0] arrive_entry [SOURCES];
  logic [13:0] arrive_info [SOURCES];
  logic [1:0] source_field [SOURCES];

  assign arrive[CMD_SOURCE] = cmd_valid;
  assign arrive_code[CMD_SOURCE] = ERR_OPCODE;
  assign arrive_entry[CMD_SOURCE] = '0;
  assign arrive_info[CMD_SOURCE] = cmd_info;
  assign source_field[CMD_SOURCE] = SRC_CMD;

  assign arrive[1] = new_valid;
  assign arrive_code[1] = new_code;
  assign arrive_entry[1] = new_entry;
  assign arrive_info[1] = 14'(new_beat);
  assign source_field[1] = SRC_DAT_NEW;

  assign arrive[2] = old_valid;
  assign arrive_code[2] = old_code;
  assign arrive_entry[2] = old_entry;
  assign arrive_info[2] = 14'(old_beat);
  assign source_field[2] = SRC_DAT_OLD;

  assign arrive[3] = par_valid;
  assign arrive_code[3] = par_code;
  assign arrive_entry[3] = par_entry;
  assign arrive_info[3] = 14'(par_beat);
  assign source_field[3] = SRC_PAR;

  // A bank does not know which port a duplicate came from, so it is reported
  // as new data with the beat index unknown.
  assign arrive[BANK_SOURCE] = bank_valid != '0;
  assign arrive_code[BANK_SOURCE] = ERR_BANK_DUP;
  assign arrive_entry[BANK_SOURCE] = {bank_slot[bank_index], bank_index};
  assign arrive_info[BANK_SOURCE] = '0;
  assign source_field[BANK_SOURCE] = SRC_DAT_NEW;

  // held error per source
  logic held [SOURCES];
  logic [3:0] held_code [SOURCES];
  logic [ENTRY_W-1:0] held_entry [SOURCES];
  logic [13:0] held_info [SOURCES];

  // send in turn after the source sent last
  logic [CREDIT_W-1:0] credits;
  logic [INDEX_W-1:0] last;
  logic [INDEX_W-1:0] pick;
  logic pick_valid;
  logic send;

  always_comb begin
    pick = last;
    pick_valid = 1'b0;
    for (int step = 1; step <= SOURCES; step++) begin
      if (!pick_valid && held[(int'(last) + step) % SOURCES]) begin
        pick = INDEX_W'((int'(last) + step) % SOURCES);
        pick_valid = 1'b1;
      end
    end
  end

  assign send = pick_valid && credits != '0;

  // hold one error per source and drop the rest
  always_ff @(posedge clk) begin
    for (int index = 0; index < SOURCES; index++) begin
      if (!local_rst_n) begin
        held[index] <= 1'b0;
      end else if (arrive[index] && (!held[index] || (send && pick == INDEX_W'(index)))) begin
        held[index] <= 1'b1;
      end else if (send && pick == INDEX_W'(index)) begin
        held[index] <= 1'b0;
      end
    end
  end

  // Hold only the fields that a source varies. The command source reports
  // one code at entry 0 and the banks one code without a beat, and a register
  // that only ever loads a constant has no defined value before its first
  // load, so those fields come from the constants when sent.
  always_ff @(posedge clk) begin
    for (int index = 0; index < SOURCES; index++) begin
      if (arrive[index] && (!held[index] || (send && pick == INDEX_W'(index)))) begin
        if (index != CMD_SOURCE && index != BANK_SOURCE) begin
          held_code[index] <= arrive_code[index];
        end
        if (index != CMD_SOURCE) begin
          held_entry[index] <= arrive_entry[index];
        end
        if (index != BANK_SOURCE) begin
          held_info[index] <= arrive_info[index];
        end
      end
    end
  end

  logic [3:0] send_code;
  logic [ENTRY_W-1:0] send_entry;
  logic [13:0] send_info;

  always_comb begin
    send_code = held_code[pick];
    send_entry = held_entry[pick];
    send_info = held_info[pick];
    if (pick == INDEX_W'(CMD_SOURCE)) begin
      send_code = ERR_OPCODE;
      send_entry = '0;
    end
    if (pick == INDEX_W'(BANK_SOURCE)) begin
      send_code = ERR_BANK_DUP;
      send_info = '0;
    end
  end

  // count error link credits
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      credits <= '0;
      last <= INDEX_W'(SOURCES - 1);
      er_valid <= 1'b0;
    end else begin
      credits <= credits + CREDIT_W'(er_credit) - CREDIT_W'(send);
      if (send) begin
        last <= pick;
      end
      er_valid <= send;
    end
  end

  // error link register
  always_ff @(posedge clk) begin
    if (send) begin
      er_code <= send_code;
      er_source <= source_field[pick];
      er_entry <= send_entry;
      er_info <= send_info;
    end
  end

endmodule
