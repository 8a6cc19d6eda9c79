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


  logic local_rst_n;

  logic alloc_valid;
  logic [SLOT_W-1:0] alloc_slot;
  logic [7:0] alloc_coef;

  logic [SLOT_W+3:0] entry_index;
  logic [1:0] entry_seen;
  logic head_valid;
  logic [1:0] head_kind;
  logic [SLOT_W+3:0] head_index;
  logic [DATA_W-1:0] head_data;
  logic [1:0] head_seen;
  logic [SLOT_W+3:0] behind_index;
  logic pop;
  logic accept;

  logic [1:0] parity_read;
  logic [1:0] fold_read;
  logic [6:0] fold_address;
  logic [1:0] read_enable;
  logic [1:0][6:0] read_address;
  logic [1:0][HALF_W-1:0] read_data;
  logic [1:0] write_enable;
  logic [6:0] write_address;
  logic [1:0][HALF_W-1:0] write_data;

  logic link_valid;
  logic link_half;
  logic [SLOT_W-1:0] link_slot;
  logic [2:0] link_beat;
  logic [HALF_W-1:0] link_p;
  logic [HALF_W-1:0] link_q;

  logic access_valid;
  logic access_half;
  logic [SLOT_W-1:0] access_slot;
  logic [HALF_W-1:0] access_p;
  logic [HALF_W-1:0] access_q;
  logic access_clk;

  logic [7:0][7:0] coef_multiples;
  logic gf_valid;
  logic [7:0][7:0] gf_multiples;
  logic [HALF_W-1:0] gf_delta;
  logic [HALF_W-1:0] gf_p;
  logic [HALF_W-1:0] gf_q;
  logic gf_clk;

  logic [HALF_W-1:0] result_p;
  logic [HALF_W-1:0] result_q;
  logic result_clk;

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // register the reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // register the allocation link
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= al_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot <= al_slot;
    alloc_coef <= al_coef;
  end

  // queue the data link
  rpu_bank_data_queue u_data_queue (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .dl_valid(dl_valid),
    .dl_kind(dl_kind),
    .dl_slot(dl_slot),
    .dl_beat(dl_beat),
    .dl_data(dl_data),
    .dl_credit(dl_credit),
    .entry_index(entry_index),
    .entry_seen(entry_seen),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_index(head_index),
    .head_data(head_data),
    .head_seen(head_seen),
    .behind_index(behind_index),
    .pop(pop),
    .accept(accept)
  );

  // form the delta
  rpu_bank_delta_former u_delta_former (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .clear_valid(alloc_valid),
    .clear_slot(alloc_slot),
    .entry_index(entry_index),
    .entry_seen(entry_seen),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_index(head_index),
    .head_data(head_data),
    .head_seen(head_seen),
    .behind_index(behind_index),
    .pop(pop),
    .accept(accept),
    .parity_read(parity_read),
    .fold_read(fold_read),
    .fold_address(fold_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .rd_valid(rd_valid),
    .rd_slot(rd_slot),
    .er_valid(er_valid),
    .er_slot(er_slot)
  );

  // Register the parity link on every edge. pl_valid comes after the top's
  // acceptance decision, too late for a clock gate's enable, so the gate
  // moves to the next stage, which link_valid enables.
  always_ff @(posedge clk) begin
    link_half <= pl_half;
    link_slot <= pl_slot;
    link_beat <= pl_beat;
    link_p <= pl_p;
    link_q <= pl_q;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= pl_valid;
    end
  end

  // share the SRAM read ports
  assign parity_read[0] = link_valid & ~link_half;
  assign parity_read[1] = link_valid & link_half;

  for (genvar group = 0; group < 2; group++) begin : g_read
    assign read_enable[group] = parity_read[group] | fold_read[group];
    assign read_address[group] = parity_read[group] ? {link_slot, link_beat} : fold_address;
  end

  // place the delta SRAMs
  // Group 0 holds the even data beats and group 1 the odd ones, one 64-bit word of the half-row per SRAM.
  rpu_delta_ram u_ram_g0_w0 (
    .clk(clk),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_data(read_data[0][63:0]),
    .write_enable(write_enable[0]),
    .write_address(write_address),
    .write_data(write_data[0][63:0])
  );

  rpu_delta_ram u_ram_g0_w1 (
    .clk(clk),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_data(read_data[0][127:64]),
    .write_enable(write_enable[0]),
    .write_address(write_address),
    .write_data(write_data[0][127:64])
  );

  rpu_delta_ram u_ram_g0_w2 (
    .clk(clk),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_data(read_data[0][191:128]),
    .write_enable(write_enable[0]),
    .write_address(write_address),
    .write_data(write_data[0][191:128])
  );

  rpu_delta_ram u_ram_g0_w3 (
    .clk(clk),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_data(read_data[0][255:192]),
    .write_enable(write_enable[0]),
    .write_address(write_address),
    .write_data(write_data[0][255:192])
  );

  rpu_delta_ram u_ram_g1_w0 (
    .clk(clk),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_data(read_data[1][63:0]),
    .write_enable(write_enable[1]),
    .write_address(write_address),
    .write_data(write_data[1][63:0])
  );

  rpu_delta_ram u_ram_g1_w1 (
    .clk(clk),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_data(read_data[1][127:64]),
    .write_enable(write_enable[1]),
    .write_address(write_address),
    .write_data(write_data[1][127:64])
  );

  rpu_delta_ram u_ram_g1_w2 (
    .clk(clk),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_data(read_data[1][191:128]),
    .write_enable(write_enable[1]),
    .write_address(write_address),
    .write_data(write_data[1][191:128])
  );

  rpu_delta_ram u_ram_g1_w3 (
    .clk(clk),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_data(read_data[1][255:192]),
    .write_enable(write_enable[1]),
    .write_address(write_address),
    .write_data(write_data[1][255:192])
  );

  // wait for the SRAM read
  rpu_clock_gate u_access_gate (
    .clk(clk),
    .enable(link_valid),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_half <= link_half;
    access_slot <= link_slot;
    access_p <= link_p;
    access_q <= link_q;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= link_valid;
    end
  end

  // look up the coefficient
  rpu_bank_coef_file u_coef_file (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(alloc_valid),
    .write_slot(alloc_slot),
    .write_coef(alloc_coef),
    .read_slot(access_slot),
    .read_multiples(coef_multiples)
  );

  // select the group and load the GF input register
  rpu_clock_gate u_gf_gate (
    .clk(clk),
    .enable(access_valid),
    .test_enable(scan_en),
    .gated_clk(gf_clk)
  );

  always_ff @(posedge gf_clk) begin
    gf_multiples <= coef_multiples;
    gf_delta <= access_half ? read_data[1] : read_data[0];
    gf_p <= access_p;
    gf_q <= access_q;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      gf_valid <= 1'b0;
    end else begin
      gf_valid <= access_valid;
    end
  end

  // multiply and add
  rpu_bank_gf_unit u_gf_unit (
    .multiples(gf_multiples),
    .delta(gf_delta),
    .p(gf_p),
    .q(gf_q),
    .p_next(result_p),
    .q_next(result_q)
  );

  // register the result
  rpu_clock_gate u_result_gate (
    .clk(clk),
    .enable(gf_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    rl_p <= result_p;
    rl_q <= result_q;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      rl_valid <= 1'b0;
    end else begin
      rl_valid <= gf_valid;
    end
  end

endmodule
