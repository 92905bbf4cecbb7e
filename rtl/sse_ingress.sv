module sse_ingress (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         link_clk,
  input  logic         link_rst_n,

  input  logic         phy_rx_valid,
  input  logic         phy_rx_sop,
  input  logic [255:0] phy_rx_data,
  output logic         phy_rx_ready,

  output logic         pbuf_we,
  output logic         pbuf_entry,
  output logic [1:0]   pbuf_beat,
  output logic [255:0] pbuf_data,
  output logic         commit_valid,
  output logic         commit_entry,
  output logic [4:0]   commit_slot,
  output logic [15:0]  commit_seq,
  output logic [143:0] commit_mask,
  input  logic         pbuf_release,
  input  logic         slot_release,

  output logic         exp_we,
  output logic [4:0]   exp_slot,
  output logic [1:0]   exp_beat,
  output logic         exp_sel,
  output logic [255:0] exp_data,

  output logic         ev_committed,
  output logic         ev_crc_error,
  output logic         ev_malformed,
  output logic         ev_aborted,
  output logic         ev_stray,
  output logic         ev_link_rx_beat,
  output logic         ingress_flushing,
  output logic [5:0]   slots_used
);

  // ready stays low unless four entries are free: a beat in the input register, two more that
  // the registered ready can let through, and one write that wr_free may not show yet
  localparam logic [6:0] READY_FREE = 7'd4;

  logic         rx_valid;
  logic         rx_sop;
  logic [255:0] rx_data;
  logic [6:0]   wr_free;
  logic         wr_flushing;
  logic         rd_valid;
  logic [255:0] rd_data;
  logic         rd_sop;
  logic         rd_take;
  logic         rx_ready_held;
  logic         rx_load;
  logic         rx_clk;

  // The synchronized reset clears the ready register one edge after it falls, so the output
  // is also gated with it. Otherwise a beat could be taken at an edge at which the link
  // side is already in reset, and lost.
  assign phy_rx_ready = rx_ready_held && link_rst_n;

  // PHY input registers
  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      rx_valid <= 1'b0;
      rx_ready_held <= 1'b0;
    end else begin
      rx_valid <= rx_load;
      rx_ready_held <= !wr_flushing && (wr_free >= READY_FREE);
    end
  end

  // The gate opens on the transfer itself, never on a registered copy of it, so the edge that
  // takes a beat from the PHY is always clocked.
  assign rx_load = phy_rx_valid && phy_rx_ready;

  sse_icg u_rx_icg (
    .clk(link_clk),
    .enable(rx_load),
    .test_enable(scan_en),
    .gated_clk(rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    rx_sop <= phy_rx_sop;
    rx_data <= phy_rx_data;
  end

  assign ev_link_rx_beat = rx_valid;

  sse_fifo_2clk #(.SIDE_WIDTH(1)) u_fifo (
    .scan_en(scan_en),
    .wr_clk(link_clk),
    .wr_rst_n(link_rst_n),
    .wr_valid(rx_valid),
    .wr_data(rx_data),
    .wr_side(rx_sop),
    .wr_free(wr_free),
    .wr_flushing(wr_flushing),
    .rd_clk(clk),
    .rd_rst_n(rst_n),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_side(rd_sop),
    .rd_take(rd_take),
    .rd_flushing(ingress_flushing)
  );

  sse_ingress_decode u_decode (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_sop(rd_sop),
    .rd_take(rd_take),
    .rd_flushing(ingress_flushing),
    .pbuf_we(pbuf_we),
    .pbuf_entry(pbuf_entry),
    .pbuf_beat(pbuf_beat),
    .pbuf_data(pbuf_data),
    .commit_valid(commit_valid),
    .commit_entry(commit_entry),
    .commit_slot(commit_slot),
    .commit_seq(commit_seq),
    .commit_mask(commit_mask),
    .pbuf_release(pbuf_release),
    .slot_release(slot_release),
    .exp_we(exp_we),
    .exp_slot(exp_slot),
    .exp_beat(exp_beat),
    .exp_sel(exp_sel),
    .exp_data(exp_data),
    .ev_committed(ev_committed),
    .ev_crc_error(ev_crc_error),
    .ev_malformed(ev_malformed),
    .ev_aborted(ev_aborted),
    .ev_stray(ev_stray),
    .slots_used(slots_used)
  );

endmodule
