// Bank data link queue

module rpu_bank_data_queue
  import rpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // data link
  input  logic dl_valid,
  input  logic [1:0] dl_kind,
  input  logic [SLOT_W-1:0] dl_slot,
  input  logic [3:0] dl_beat,
  input  logic [DATA_W-1:0] dl_data,
  output logic dl_credit,

  // seen bits of the beat in the entry register
  output logic [SLOT_W+3:0] entry_index,
  input  logic [1:0] entry_seen,

  // queue head
  output logic head_valid,
  output logic [1:0] head_kind,
  output logic [SLOT_W+3:0] head_index,
  output logic [DATA_W-1:0] head_data,
  output logic [1:0] head_seen,
  output logic [SLOT_W+3:0] behind_index,
  input  logic pop,
  input  logic accept
);

  // The entry register holds the last of the credited beats, so the FIFO is one shorter than the credit count.
  localparam int FIFO_DEPTH = BANK_DAT_DEPTH - 1;
  localparam logic [1:0] LAST_POINTER = 2'(FIFO_DEPTH - 1);

  logic entry_valid;
  logic [1:0] entry_kind;
  logic [DATA_W-1:0] entry_data;
  logic entry_clk;
  logic entry_load;
  logic [1:0] entry_marked;
  logic push;

  logic [1:0] fifo_kind [FIFO_DEPTH];
  logic [SLOT_W+3:0] fifo_index [FIFO_DEPTH];
  logic [DATA_W-1:0] fifo_data [FIFO_DEPTH];
  logic [1:0] fifo_seen [FIFO_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] initial_credits;

  // Load the entry register unless it holds a beat for a full FIFO. dl_valid
  // comes too late for a clock gate's enable, and no beat can arrive while
  // the register holds, because no credit is out then.
  assign entry_load = ~(entry_valid & (count == 3'(FIFO_DEPTH)));

  rpu_clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_load),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_kind <= dl_kind;
    entry_index <= {dl_slot, dl_beat};
    entry_data <= dl_data;
  end

  // The entry register holds its beat only while the FIFO is full, and then no credit is out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= dl_valid | (entry_valid & ~push);
    end
  end

  // A beat accepted this cycle sets seen bits that the lookup does not show yet, so queued beats of the same half-row take them from the head.
  assign entry_marked = (accept && head_index == entry_index) ? head_kind : 2'b00;

  assign push = entry_valid & ((count != 3'(FIFO_DEPTH)) | pop);

  // store the beats
  for (genvar position = 0; position < FIFO_DEPTH; position++) begin : g_fifo
    logic load;
    logic fifo_clk;
    logic [1:0] marked;
    logic [1:0] kind;
    logic [SLOT_W+3:0] index;
    logic [DATA_W-1:0] data;

    assign load = push && write_pointer == 2'(position);
    assign marked = (accept && head_index == fifo_index[position]) ? head_kind : 2'b00;

    rpu_clock_gate u_fifo_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      kind <= entry_kind;
      index <= entry_index;
      data <= entry_data;
    end

    assign fifo_kind[position] = kind;
    assign fifo_index[position] = index;
    assign fifo_data[position] = data;

    always_ff @(posedge clk) begin
      if (load) begin
        fifo_seen[position] <= entry_seen | entry_marked;
      end else begin
        fifo_seen[position] <= fifo_seen[position] | marked;
      end
    end
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_POINTER) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_POINTER) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // read the head
  assign head_valid = count != 3'd0;
  assign head_kind = fifo_kind[read_pointer];
  assign head_index = fifo_index[read_pointer];
  assign head_data = fifo_data[read_pointer];
  assign head_seen = fifo_seen[read_pointer];

  // find the beat behind the head
  assign behind_index = (count == 3'd1) ? entry_index : fifo_index[(read_pointer == LAST_POINTER) ? 2'd0 : read_pointer + 2'd1];

  // return credits
  // The first beat can arrive only after the last initial credit has been returned, so the two never share a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= 3'(BANK_DAT_DEPTH);
      dl_credit <= 1'b0;
    end else begin
      dl_credit <= pop | (initial_credits != 3'd0);
      if (initial_credits != 3'd0) begin
        initial_credits <= initial_credits - 3'd1;
      end
    end
  end

endmodule
