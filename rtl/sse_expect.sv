module sse_expect (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         exp_we,
  input  logic [4:0]   exp_slot,
  input  logic [1:0]   exp_beat,
  input  logic         exp_sel,
  input  logic [255:0] exp_data,

  input  logic         read_valid,
  input  logic [4:0]   read_slot,
  input  logic [1:0]   read_beat,
  output logic [255:0] expected_data,
  output logic [255:0] mask_data
);

  logic       expected_write;
  logic       mask_write;
  logic [6:0] write_address;

  assign expected_write = exp_we & ~exp_sel;
  assign mask_write = exp_we & exp_sel;
  assign write_address = {exp_slot, exp_beat};

  // expected data and care mask, one macro pair per 64-bit slice
  for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
    logic       read_enable;
    logic [6:0] read_address;

    // one register copy per slice, kept apart to split the fan-out to the macros
    (* keep *) always_ff @(posedge clk) begin
      read_enable <= read_valid;
      read_address <= {read_slot, read_beat};
    end

    sse_mem_rf128 u_expected (
      .clk(clk),
      .scan_en(scan_en),
      .write_enable(expected_write),
      .write_address(write_address),
      .write_data(exp_data[64 * slice +: 64]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(expected_data[64 * slice +: 64])
    );

    sse_mem_rf128 u_mask (
      .clk(clk),
      .scan_en(scan_en),
      .write_enable(mask_write),
      .write_address(write_address),
      .write_data(exp_data[64 * slice +: 64]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(mask_data[64 * slice +: 64])
    );
  end

endmodule
