module sse_link_regs (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        ring_req,
  input  logic [7:0]  ring_address,
  output logic        ring_ack,
  output logic [31:0] ring_read_data,

  input  logic        ev_link_rx_beat,
  input  logic        ev_link_tx_beat
);

  logic        request_seen;
  logic        access;
  logic        rx_step;
  logic        tx_step;
  logic [31:0] rx_beats;
  logic [31:0] tx_beats;
  logic [31:0] read_value;
  logic        read_clk;
  logic        rx_clk;
  logic        tx_clk;

  // ring handshake
  // both registers are read-only, so a write needs only the acknowledge
  sse_sync #(.WIDTH(1)) u_ring_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_req),
    .q(request_seen)
  );

  assign access = request_seen && !ring_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_ack <= 1'b0;
    end else if (access) begin
      ring_ack <= 1'b1;
    end else if (!request_seen) begin
      ring_ack <= 1'b0;
    end
  end

  always_comb begin
    case (ring_address)
      8'h00: read_value = rx_beats;
      8'h01: read_value = tx_beats;
      default: read_value = '0;
    endcase
  end

  sse_icg u_read_icg (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    ring_read_data <= read_value;
  end

  // counters, each clocked only for a registered beat and for the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_step <= 1'b0;
      tx_step <= 1'b0;
    end else begin
      rx_step <= ev_link_rx_beat;
      tx_step <= ev_link_tx_beat;
    end
  end

  sse_icg u_rx_icg (
    .clk(clk),
    .enable(rx_step || !rst_n),
    .test_enable(scan_en),
    .gated_clk(rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      rx_beats <= '0;
    end else begin
      rx_beats <= rx_beats + 32'd1;
    end
  end

  sse_icg u_tx_icg (
    .clk(clk),
    .enable(tx_step || !rst_n),
    .test_enable(scan_en),
    .gated_clk(tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    if (!rst_n) begin
      tx_beats <= '0;
    end else begin
      tx_beats <= tx_beats + 32'd1;
    end
  end

endmodule
