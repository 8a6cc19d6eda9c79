// Reset pipeline

module rpu_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic partition_rst_n
);

  logic port_rst_n;

  // register at the port, then once more toward the units
  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
    partition_rst_n <= port_rst_n;
  end

endmodule
