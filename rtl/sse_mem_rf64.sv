module sse_mem_rf64 (
  input  logic        scan_en,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_gated_clk;
  logic read_gated_clk;

  // each clock pin runs only in the cycles of its own access
  sse_icg u_write_icg (
    .clk(write_clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_gated_clk)
  );

  sse_icg u_read_icg (
    .clk(read_clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_gated_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk(write_gated_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_gated_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
