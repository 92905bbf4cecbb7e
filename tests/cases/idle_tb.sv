`timescale 1ps/100fs

module idle_tb;

  // Periods are the signed-off ones. The core half period of 454.5 ps needs the 100 fs
  // precision, which keeps the core clock at exactly 909 ps.
  localparam real CORE_HALF_PS = 454.5;
  localparam real LINK_HALF_PS = 500.0;
  localparam real RING_HALF_PS = 5000.0;
  localparam real LINK_OFFSET_PS = 137.0;
  localparam real RING_OFFSET_PS = 2310.0;
  localparam real CORE_RELEASE_PS = 100250.0;
  localparam real LINK_RELEASE_PS = 130250.0;
  localparam real RING_RELEASE_PS = 152500.0;
  localparam real WINDOW_START_PS = 1200000.0;
  localparam int MIN_WINDOW_NS = 2000;
  localparam int REPORTED = 5;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         phy_rx_ready;
  logic         phy_tx_valid;
  logic [255:0] phy_tx_data;
  logic [1:0]   phy_tx_beat;
  logic [7:0]   phy_tx_seq;
  logic [1:0]   fab_tx_send;
  logic [255:0] fab_tx_flit;
  logic         fab_rx_accept;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [15:0]  scan_out;

  // clocks, first rising edges at 454.5 ps (core), 637 ps (link) and 7,310 ps (ring)
  always #(CORE_HALF_PS) core_clk = ~core_clk;

  initial begin
    #(LINK_OFFSET_PS);
    forever #(LINK_HALF_PS) link_clk = ~link_clk;
  end

  initial begin
    #(RING_OFFSET_PS);
    forever #(RING_HALF_PS) ring_clk = ~ring_clk;
  end

  // No beat, flit, credit or ring word is offered, and every neighbour is ready: the tester
  // takes returned beats, the fabric accepts on both channels and the next node takes words.
  sse_top dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .ring_rst_n(ring_rst_n),
    .phy_rx_valid(1'b0),
    .phy_rx_sop(1'b0),
    .phy_rx_data(256'd0),
    .phy_rx_ready(phy_rx_ready),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_data(phy_tx_data),
    .phy_tx_beat(phy_tx_beat),
    .phy_tx_seq(phy_tx_seq),
    .phy_tx_ready(1'b1),
    .fab_tx_send(fab_tx_send),
    .fab_tx_flit(fab_tx_flit),
    .fab_tx_accept(2'b11),
    .fab_rx_send(1'b0),
    .fab_rx_flit(256'd0),
    .fab_rx_tag(5'd0),
    .fab_rx_beat(2'd0),
    .fab_rx_src(8'd0),
    .fab_rx_accept(fab_rx_accept),
    .fab_cr_valid(1'b0),
    .fab_cr_vc(1'b0),
    .fab_cr_tile(8'd0),
    .ring_in_valid(1'b0),
    .ring_in_data(64'd0),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_ready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // quiet ports in the window
  bit measuring = 1'b0;
  int errors = 0;

  task automatic miss(input string text);
    errors++;
    if (errors <= REPORTED) begin
      $display("IDLE ERROR %s at %0.1f ns", text, $realtime / 1000.0);
    end
  endtask

  always @(negedge core_clk) begin
    if (measuring) begin
      if (fab_tx_send !== 2'b00) miss($sformatf("fab_tx_send is %b", fab_tx_send));
      if (fab_rx_accept !== 1'b1) miss($sformatf("fab_rx_accept is %b", fab_rx_accept));
      if (scan_out !== 16'd0) miss($sformatf("scan_out is %h", scan_out));
    end
  end

  always @(negedge link_clk) begin
    if (measuring) begin
      if (phy_tx_valid !== 1'b0) miss($sformatf("phy_tx_valid is %b", phy_tx_valid));
      if (phy_rx_ready !== 1'b1) miss($sformatf("phy_rx_ready is %b", phy_rx_ready));
    end
  end

  always @(negedge ring_clk) begin
    if (measuring) begin
      if (ring_out_valid !== 1'b0) miss($sformatf("ring_out_valid is %b", ring_out_valid));
      if ((^ring_in_ready) === 1'bx) miss("ring_in_ready is unknown");
    end
  end

  // CONTROL keeps its reset value 0, so SESSION_ENABLE stays clear: no ring request is sent.
  initial begin
    string vcd;
    int window_ns;
    real end_ps;

    if (!$value$plusargs("vcd=%s", vcd)) begin
      vcd = "idle.vcd";
    end
    if (!$value$plusargs("window_ns=%d", window_ns)) begin
      window_ns = MIN_WINDOW_NS;
    end
    if (window_ns < MIN_WINDOW_NS) begin
      $display("IDLE ERROR window of %0d ns is shorter than %0d ns", window_ns, MIN_WINDOW_NS);
      $finish;
    end
    end_ps = WINDOW_START_PS + window_ns * 1000.0;

    // Every reset is asserted from time 0. The core reset is released 30 ns ahead of the
    // link reset, and no release meets an edge of its own clock.
    #(CORE_RELEASE_PS);
    core_rst_n = 1'b1;
    #(LINK_RELEASE_PS - CORE_RELEASE_PS);
    link_rst_n = 1'b1;
    #(RING_RELEASE_PS - LINK_RELEASE_PS);
    ring_rst_n = 1'b1;
    $display("idle: resets released at %0.2f, %0.2f and %0.2f ns (core, link, ring)",
             CORE_RELEASE_PS / 1000.0, LINK_RELEASE_PS / 1000.0, RING_RELEASE_PS / 1000.0);

    // about 1,150 core and link cycles and 100 ring cycles to settle
    #(WINDOW_START_PS - RING_RELEASE_PS);
    $dumpfile(vcd);
    $dumpvars(1, dut);
    measuring = 1'b1;
    $display("IDLE_WINDOW from_ns %0.3f to_ns %0.3f", WINDOW_START_PS / 1000.0, end_ps / 1000.0);

    #(end_ps - WINDOW_START_PS);
    measuring = 1'b0;
    $dumpflush;
    $display("IDLE quiet_errors %0d window_ns %0d", errors, window_ns);
    $finish;
  end

endmodule
