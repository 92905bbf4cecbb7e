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

  always_ff @(posedge clk) begin
    if (access) begin
      ring_read_data <= read_value;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_step <= 1'b0;
      tx_step <= 1'b0;
      rx_beats <= '0;
      tx_beats <= '0;
    end else begin
      rx_step <= ev_link_rx_beat;
      tx_step <= ev_link_tx_beat;
      rx_beats <= rx_beats + {31'd0, rx_step};
      tx_beats <= tx_beats + {31'd0, tx_step};
    end
  end

endmodule
