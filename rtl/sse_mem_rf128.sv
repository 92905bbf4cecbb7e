module sse_mem_rf128 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // each clock pin runs only in the cycles of its own access
  sse_icg u_write_icg (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  sse_icg u_read_icg (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
