// Credit queue with a head register

module rpu_credit_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  parameter int KEY_W = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop,

  // whether the head loads, whether it loads from the store, and the
  // leading bits of the store's next entry
  output logic head_load,
  output logic from_store,
  output logic [KEY_W-1:0] store_key
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = $clog2(STORE);
  localparam int COUNT_W = $clog2(STORE + 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;
  logic [WIDTH-1:0] store [STORE];
  logic [WIDTH-1:0] next_data;

  logic head_free;
  logic store_empty;
  logic store_read;
  logic store_write;

  // route the input around an empty store
  assign head_free = !head_valid || pop;
  assign store_empty = count == '0;
  assign store_read = head_free && !store_empty;
  assign store_write = in_valid && !(head_free && store_empty);
  assign head_load = head_free && (in_valid || !store_empty);
  assign from_store = !store_empty;

  // select the next head one-hot
  always_comb begin
    next_data = in_data & {WIDTH{store_empty}};
    for (int slot = 0; slot < STORE; slot++) begin
      next_data = next_data | (store[slot] & {WIDTH{!store_empty && read_pointer == POINTER_W'(slot)}});
    end
  end

  // A check on the next head takes the input and the store apart, so that a
  // late input does not wait for the store's select.
  always_comb begin
    store_key = '0;
    for (int slot = 0; slot < STORE; slot++) begin
      store_key = store_key | (store[slot][WIDTH-1 -: KEY_W] & {KEY_W{read_pointer == POINTER_W'(slot)}});
    end
  end

  // store pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == POINTER_W'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= (read_pointer == POINTER_W'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(store_write) - COUNT_W'(store_read);
    end
  end

  // store entries, each on its own gated clock
  for (genvar slot = 0; slot < STORE; slot++) begin : gen_store
    logic write_slot;
    logic slot_clk;
    logic [WIDTH-1:0] slot_data;

    // The slot at the write pointer loads whenever it is free, so that a late
    // in_valid from a port does not reach the gate's enable. A load that is
    // not counted is never read.
    assign write_slot = count != COUNT_W'(STORE) && write_pointer == POINTER_W'(slot);

    rpu_clock_gate u_gate (
      .clk(clk),
      .enable(write_slot),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= in_data;
    end

    assign store[slot] = slot_data;
  end

  // head register, which also loads whenever it is free
  logic head_clk;

  rpu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_free),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load || !head_free;
    end
  end

endmodule
