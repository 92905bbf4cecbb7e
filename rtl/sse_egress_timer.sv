module sse_egress_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic [15:0] timeout,
  input  logic        counting,
  input  logic        restart,
  output logic        expired
);

  // elapsed is the number of the current waiting cycle, so expiry falls on cycle TIMEOUT of the wait
  logic [15:0] elapsed;
  logic        elapsed_load;
  logic        elapsed_clk;

  // Active covers every cycle of counting. Outside it the count only returns to 1 and stays
  // there, so its clock stops once it is back at 1.
  assign elapsed_load = active || (elapsed != 16'd1) || !rst_n;

  sse_icg u_icg (
    .clk(clk),
    .enable(elapsed_load),
    .test_enable(scan_en),
    .gated_clk(elapsed_clk)
  );

  always_ff @(posedge elapsed_clk) begin
    if (!rst_n) begin
      elapsed <= 16'd1;
    end else if (!counting || restart || timeout == 16'd0) begin
      elapsed <= 16'd1;
    end else if (elapsed < timeout) begin
      elapsed <= elapsed + 16'd1;
    end
  end

  assign expired = counting && (timeout != 16'd0) && (elapsed >= timeout);

endmodule
