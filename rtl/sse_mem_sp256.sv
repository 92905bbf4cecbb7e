module sse_mem_sp256 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // the clock pin runs only in the cycles of a read or a write
  sse_icg u_icg (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
