// Completion port

module rpu_completion_port (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // completion stream from the scoreboard
  input  logic cp_valid,
  input  logic [31:0] cp_data,
  output logic cp_credit,

  // completion port
  output logic cpl_valid,
  output logic [31:0] cpl_data,
  input  logic cpl_credit
);

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // port register
  logic data_clk;

  rpu_clock_gate u_data_gate (
    .clk(clk),
    .enable(cp_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    cpl_data <= cp_data;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= cp_valid;
    end
  end

  // The scoreboard registers the credit once more, so the credit takes as many
  // registers as the reset and a pulse in the first cycle after rst_n rises is counted.
  logic [1:0] credit_pipe;

  always_ff @(posedge clk) begin
    credit_pipe <= {credit_pipe[0], cpl_credit};
  end

  assign cp_credit = credit_pipe[1];

endmodule
