// Stale marks beside a credit queue

module rpu_stale_queue #(
  parameter int KEY_W = 6,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,

  // the queue's own load and pop
  input  logic in_valid,
  input  logic [KEY_W-1:0] in_key,
  input  logic pop,

  // key restarted in the cycle before
  input  logic mark_valid,
  input  logic [KEY_W-1:0] mark_key,

  // marks of the head and of the store's next entry
  output logic head_stale,
  output logic store_stale
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = $clog2(STORE);
  localparam int COUNT_W = $clog2(STORE + 1);

  logic head_valid;
  logic [KEY_W-1:0] head_key;
  logic head_mark;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;
  logic [KEY_W-1:0] slot_key [STORE];
  logic slot_mark [STORE];

  logic head_free;
  logic store_empty;
  logic store_read;
  logic store_write;
  logic [KEY_W-1:0] next_key;
  logic next_mark;

  // follow the credit queue's head and store
  assign head_free = !head_valid || pop;
  assign store_empty = count == '0;
  assign store_read = head_free && !store_empty;
  assign store_write = in_valid && !(head_free && store_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == POINTER_W'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= (read_pointer == POINTER_W'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(store_write) - COUNT_W'(store_read);
      head_valid <= (head_free && (in_valid || !store_empty)) || !head_free;
    end
  end

  // A beat that arrives never takes the mark of its own cycle, which
  // names a key restarted one cycle before the beat was sent. Every later
  // restart of its key marks it.
  always_comb begin
    next_key = in_key;
    next_mark = 1'b0;
    for (int slot = 0; slot < STORE; slot++) begin
      if (!store_empty && read_pointer == POINTER_W'(slot)) begin
        next_key = slot_key[slot];
        next_mark = slot_mark[slot] || (mark_valid && slot_key[slot] == mark_key);
      end
    end
  end

  assign store_stale = next_mark;
  assign head_stale = head_mark || (mark_valid && head_key == mark_key);

  // store slots
  for (genvar slot = 0; slot < STORE; slot++) begin : gen_store
    always_ff @(posedge clk) begin
      if (store_write && write_pointer == POINTER_W'(slot)) begin
        slot_key[slot] <= in_key;
        slot_mark[slot] <= 1'b0;
      end else begin
        slot_mark[slot] <= slot_mark[slot] || (mark_valid && slot_key[slot] == mark_key);
      end
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_key <= next_key;
      head_mark <= next_mark;
    end else begin
      head_mark <= head_stale;
    end
  end

endmodule
