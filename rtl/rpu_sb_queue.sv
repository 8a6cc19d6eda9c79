// Scoreboard queue

module rpu_sb_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  // Only the gated slots use scan_en.
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_en,
  // verilator lint_on UNUSEDSIGNAL

  input  logic push,
  input  logic [WIDTH-1:0] push_data,

  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

  // Each pointer carries a lap bit, so the queue is empty when both pointers
  // and both laps are equal, and a pop only selects the next pointer.
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic write_lap;
  logic read_lap;
  logic [WIDTH-1:0] slot_data [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      write_lap <= 1'b0;
      read_lap <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
        write_lap <= write_lap ^ (write_pointer == LAST);
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
        read_lap <= read_lap ^ (read_pointer == LAST);
      end
    end
  end

  // slots
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic write_slot;
    logic [WIDTH-1:0] data;

    assign write_slot = push && write_pointer == POINTER_W'(slot);

    if (GATED) begin : g_gated
      logic slot_clk;

      rpu_clock_gate u_gate (
        .clk(clk),
        .enable(write_slot),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (write_slot) begin
          data <= push_data;
        end
      end
    end

    assign slot_data[slot] = data;
  end

  // head
  assign head_valid = write_pointer != read_pointer || write_lap != read_lap;
  assign head_data = slot_data[read_pointer];

endmodule
