module sse_compare_transmit (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  input  logic         rd_valid,
  input  logic [255:0] rd_data,
  input  logic [9:0]   rd_side,
  output logic         rd_take,

  output logic         phy_tx_valid,
  output logic [255:0] phy_tx_data,
  output logic [1:0]   phy_tx_beat,
  output logic [7:0]   phy_tx_seq,
  input  logic         phy_tx_ready,

  output logic         ev_link_tx_beat
);

  // the spare register takes the head entry while the port stalls, so phy_tx_ready never reaches the fifo pointers
  logic         spare_valid;
  logic [255:0] spare_data;
  logic [9:0]   spare_side;
  logic         output_free;

  assign rd_take = rd_valid & ~spare_valid;
  assign output_free = ~phy_tx_valid | phy_tx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_tx_valid <= 1'b0;
      spare_valid <= 1'b0;
      ev_link_tx_beat <= 1'b0;
    end else begin
      if (output_free) begin
        phy_tx_valid <= spare_valid | rd_take;
      end
      spare_valid <= (spare_valid | rd_take) & ~output_free;
      ev_link_tx_beat <= phy_tx_valid & phy_tx_ready;
    end
  end

  // output and spare banks
  logic output_clk;
  logic spare_clk;

  sse_icg u_output_icg (
    .clk(clk),
    .enable(output_free),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  sse_icg u_spare_icg (
    .clk(clk),
    .enable(~spare_valid),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge output_clk) begin
    phy_tx_data <= spare_valid ? spare_data : rd_data;
    {phy_tx_beat, phy_tx_seq} <= spare_valid ? spare_side : rd_side;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= rd_data;
    spare_side <= rd_side;
  end

endmodule
