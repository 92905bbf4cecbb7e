`timescale 1ns/1ps

module latency_probe (
  input logic       clk,
  input logic       port_reset_n,
  input logic       reset_n,
  input logic       rx_valid,
  input logic [4:0] rx_tag,
  input logic [1:0] rx_beat,
  input logic       ev_rx_drop,
  input logic [4:0] head_tag,
  input logic [1:0] head_beat,
  input logic       head_valid,
  input logic       head_outstanding,
  input logic       head_fenced,
  input logic       take_valid,
  input logic       take_second,
  input logic       take_third,
  input logic       take_fourth,
  input logic       take_fifth,
  input logic       ev_compared,
  input logic       fail_flag
);

  int trace = 0;
  int cycle = 0;
  string path;

  initial begin
    if ($value$plusargs("latency_trace=%s", path)) begin
      trace = $fopen(path, "w");
    end
    if (trace != 0) begin
      $fdisplay(trace, "# cycle core_rst_n rx_valid rx_index ev_rx_drop head_index head_valid head_outstanding head_fenced take_valid take_second take_third take_fourth take_fifth ev_compared fail_flag");
    end
  end

  // Values are sampled on the falling edge, so that every flop of the cycle has settled.
  // The beat index is written as 0 without a beat and the fence bit as 0 without a head tag,
  // because both come from flops without reset whose start values differ between the models.
  always @(negedge clk) begin
    if (reset_n !== 1'b1) begin
      cycle = 0;
    end else begin
      if (trace != 0) begin
        $fdisplay(trace, "%0d %b %b %0d %b %0d %b %b %b %b %b %b %b %b %b %b", cycle, port_reset_n,
                  rx_valid, rx_valid === 1'b1 ? {rx_tag, rx_beat} : 7'd0, ev_rx_drop,
                  {head_tag, head_beat}, head_valid, head_outstanding, head_outstanding === 1'b1 ? head_fenced : 1'b0,
                  take_valid, take_second, take_third, take_fourth, take_fifth, ev_compared, fail_flag);
      end
      cycle++;
    end
  end

  final begin
    if (trace != 0) $fclose(trace);
  end

endmodule
