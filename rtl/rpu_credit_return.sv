// Ingress credit return

module rpu_credit_return #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic release_item,
  output logic credit
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0] owed;
  logic pulse;

  // return a released place at once, or one still owed
  assign pulse = release_item || owed != '0;

  // owe the full depth once reset ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= COUNT_W'(DEPTH);
      credit <= 1'b0;
    end else begin
      owed <= owed + COUNT_W'(release_item) - COUNT_W'(pulse);
      credit <= pulse;
    end
  end

endmodule
