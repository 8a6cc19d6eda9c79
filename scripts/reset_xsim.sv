// Reset X check bench

`timescale 1ps/1ps

module reset_xsim;

  // The specification's minimum reset length, in cycles
  localparam int RESET_CYCLES = 8;

  // Idle cycles after reset, past the 16 in which the ingress credits return
  localparam int IDLE_CYCLES = 40;

  logic clk;
  logic rst_n;

  logic cmd_valid;
  logic [63:0] cmd_data;
  logic cmd_credit;

  logic dat_new_valid;
  logic [5:0] dat_new_entry;
  logic [3:0] dat_new_beat;
  logic [255:0] dat_new_data;
  logic dat_new_credit;

  logic dat_old_valid;
  logic [5:0] dat_old_entry;
  logic [3:0] dat_old_beat;
  logic [255:0] dat_old_data;
  logic dat_old_credit;

  logic par_valid;
  logic [5:0] par_entry;
  logic [2:0] par_beat;
  logic [511:0] par_p;
  logic [511:0] par_q;
  logic par_credit;

  logic pqo_valid;
  logic [5:0] pqo_entry;
  logic [2:0] pqo_beat;
  logic [511:0] pqo_p;
  logic [511:0] pqo_q;
  logic pqo_credit;

  logic cpl_valid;
  logic [31:0] cpl_data;
  logic cpl_credit;

  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  rpu_top u_top (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit),
    .dat_new_valid(dat_new_valid),
    .dat_new_entry(dat_new_entry),
    .dat_new_beat(dat_new_beat),
    .dat_new_data(dat_new_data),
    .dat_new_credit(dat_new_credit),
    .dat_old_valid(dat_old_valid),
    .dat_old_entry(dat_old_entry),
    .dat_old_beat(dat_old_beat),
    .dat_old_data(dat_old_data),
    .dat_old_credit(dat_old_credit),
    .par_valid(par_valid),
    .par_entry(par_entry),
    .par_beat(par_beat),
    .par_p(par_p),
    .par_q(par_q),
    .par_credit(par_credit),
    .pqo_valid(pqo_valid),
    .pqo_entry(pqo_entry),
    .pqo_beat(pqo_beat),
    .pqo_p(pqo_p),
    .pqo_q(pqo_q),
    .pqo_credit(pqo_credit),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_credit(cpl_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 833 ps clock
  initial begin
    clk = 1'b0;
    forever begin
      #417 clk = 1'b1;
      #416 clk = 1'b0;
    end
  end

  // Every output but the wide P'/Q' data and the scan outputs
  // Entry, beat and completion words are payload qualified by their valid, so only valids and credits count.
  localparam int CONTROLS = 6;
  string control_name [CONTROLS] = '{"cmd_credit", "dat_new_credit", "dat_old_credit", "par_credit",
                                     "pqo_valid", "cpl_valid"};
  logic [31:0] control_value [CONTROLS];

  always_comb begin
    control_value[0] = 32'(cmd_credit);
    control_value[1] = 32'(dat_new_credit);
    control_value[2] = 32'(dat_old_credit);
    control_value[3] = 32'(par_credit);
    control_value[4] = 32'(pqo_valid);
    control_value[5] = 32'(cpl_valid);
  end

  int first_unknown [CONTROLS];
  int unknown_cycles [CONTROLS];
  int failures;

  initial begin
    // Hold every input idle, with reset asserted from time zero
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    dat_new_valid = 1'b0;
    dat_new_entry = '0;
    dat_new_beat = '0;
    dat_new_data = '0;
    dat_old_valid = 1'b0;
    dat_old_entry = '0;
    dat_old_beat = '0;
    dat_old_data = '0;
    par_valid = 1'b0;
    par_entry = '0;
    par_beat = '0;
    par_p = '0;
    par_q = '0;
    pqo_credit = 1'b0;
    cpl_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end

    // Reset at the minimum length
    $display("Reset X check: rst_n low for %0d cycles, every flop and memory unknown", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #100 rst_n = 1'b1;

    // Sample the outputs in the middle of each cycle
    $display("Reset X check: rst_n high, %0d idle cycles", IDLE_CYCLES);
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control_value[index])) begin
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
          unknown_cycles[index]++;
        end
      end
      if (cycle % 10 == 0) begin
        $display("Reset X check: cycle %0d after reset", cycle);
      end
    end

    // Report each output
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (first_unknown[index] < 0) begin
        $display("PASS %-16s known in every cycle after reset", control_name[index]);
      end else begin
        $display("FAIL %-16s X or Z in %0d of %0d cycles, first in cycle %0d after reset",
                 control_name[index], unknown_cycles[index], IDLE_CYCLES, first_unknown[index]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("Reset X check: PASS, %0d control outputs known after reset", CONTROLS);
    end else begin
      $display("Reset X check: FAIL, %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    end
    $finish;
  end

endmodule
