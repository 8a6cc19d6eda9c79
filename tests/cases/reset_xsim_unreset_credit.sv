// Credit return without a counter reset

// The owed count is left out of reset, so every ingress credit of the top
// stays unknown after reset. The reset X check must fail on it.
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

  assign pulse = release_item || owed != '0;

  always_ff @(posedge clk) begin
    owed <= owed + COUNT_W'(release_item) - COUNT_W'(pulse);
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pulse;
    end
  end

endmodule
