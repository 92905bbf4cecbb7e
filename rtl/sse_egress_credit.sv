module sse_egress_credit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         session_enable,
  input  logic         session_start,
  input  logic [1:0]   credit_init,

  input  logic         fab_cr_valid,
  input  logic         fab_cr_vc,
  input  logic [7:0]   fab_cr_tile,

  input  logic         load_sent,
  input  logic [143:0] load_mask,
  input  logic         unload_sent,
  input  logic [7:0]   unload_tile,

  input  logic [143:0] head_onehot,
  input  logic [7:0]   head_tile,
  output logic [143:0] has_vc0,
  output logic         head_has_vc1,

  output logic         ev_credit_drop,
  output logic         ev_credit_error
);

  logic         return_valid;
  logic         return_vc;
  logic [7:0]   return_tile;
  logic         return_usable;
  logic [143:0] return_onehot;

  logic         load_counted;
  logic         unload_counted;
  logic [7:0]   unload_counted_tile;
  logic [143:0] unload_onehot;
  logic         unload_tile_clk;

  logic [1:0]   credit_vc0 [144];
  logic [1:0]   credit_vc1 [144];
  logic [143:0] take_vc0;
  logic [143:0] take_vc1;
  logic [143:0] add_vc0;
  logic [143:0] add_vc1;
  logic [143:0] refused;

  logic [1:0]   head_credit;
  logic         pending_now;
  logic         pending_last;
  logic [1:0]   pending;

  logic [3:0]   below_limit;
  logic         vc0_load;
  logic         vc1_load;
  logic         vc0_clk;
  logic         vc1_clk;

  function automatic logic [1:0] next_count(
    input logic [1:0] count,
    input logic       below,
    input logic       add,
    input logic       take
  );
    logic up;
    logic down;
    up = add && !take && below;
    down = take && !add;
    return {count[1] ^ ((up && count[0]) || (down && !count[0])), count[0] ^ (up || down)};
  endfunction

  // credit return port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= fab_cr_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_vc <= fab_cr_vc;
    return_tile <= fab_cr_tile;
  end

  assign return_usable = return_valid && session_enable && !session_start;

  sse_egress_decode u_return_decode (
    .valid(return_usable),
    .tile(return_tile),
    .onehot(return_onehot)
  );

  // a send is counted one cycle after it leaves, together with the returns sampled in its cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_counted <= 1'b0;
      unload_counted <= 1'b0;
    end else begin
      load_counted <= load_sent;
      unload_counted <= unload_sent;
    end
  end

  // the tile is read only while unload_counted is high
  sse_icg u_unload_tile_icg (
    .clk(clk),
    .enable(unload_sent),
    .test_enable(scan_en),
    .gated_clk(unload_tile_clk)
  );

  always_ff @(posedge unload_tile_clk) begin
    unload_counted_tile <= unload_tile;
  end

  sse_egress_decode u_unload_decode (
    .valid(unload_counted),
    .tile(unload_counted_tile),
    .onehot(unload_onehot)
  );

  assign take_vc0 = load_counted ? load_mask : 144'd0;
  assign take_vc1 = unload_onehot;
  assign add_vc0 = return_vc ? 144'd0 : return_onehot;
  assign add_vc1 = return_vc ? return_onehot : 144'd0;

  // counters, where below_limit[v] tells whether a count of v may still grow
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      below_limit[v] = 2'(v) < credit_init;
    end
  end

  // a channel's counters change only at the session start, on a usable return or on a counted send
  assign vc0_load = session_start || load_counted || (return_usable && !return_vc);
  assign vc1_load = session_start || unload_counted || (return_usable && return_vc);

  sse_icg u_vc0_icg (
    .clk(clk),
    .enable(vc0_load),
    .test_enable(scan_en),
    .gated_clk(vc0_clk)
  );

  sse_icg u_vc1_icg (
    .clk(clk),
    .enable(vc1_load),
    .test_enable(scan_en),
    .gated_clk(vc1_clk)
  );

  always_ff @(posedge vc0_clk) begin
    for (int t = 0; t < 144; t++) begin
      if (session_start) begin
        credit_vc0[t] <= credit_init;
      end else begin
        credit_vc0[t] <= next_count(credit_vc0[t], below_limit[credit_vc0[t]], add_vc0[t], take_vc0[t]);
      end
    end
  end

  always_ff @(posedge vc1_clk) begin
    for (int t = 0; t < 144; t++) begin
      if (session_start) begin
        credit_vc1[t] <= credit_init;
      end else begin
        credit_vc1[t] <= next_count(credit_vc1[t], below_limit[credit_vc1[t]], add_vc1[t], take_vc1[t]);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 144; t++) begin
      refused[t] = (add_vc0[t] && !take_vc0[t] && !below_limit[credit_vc0[t]]) ||
                   (add_vc1[t] && !take_vc1[t] && !below_limit[credit_vc1[t]]);
      has_vc0[t] = |credit_vc0[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_credit_drop <= 1'b0;
      ev_credit_error <= 1'b0;
    end else begin
      ev_credit_drop <= return_valid && (!return_usable || return_tile > 8'd143);
      ev_credit_error <= |refused;
    end
  end

  // channel 1 credit of the head UNLOAD, less the sends that are not counted yet
  always_comb begin
    head_credit = '0;
    for (int t = 0; t < 144; t++) begin
      head_credit = head_credit | (head_onehot[t] ? credit_vc1[t] : 2'd0);
    end
  end

  assign pending_now = unload_sent && (unload_tile == head_tile);
  assign pending_last = unload_counted && (unload_counted_tile == head_tile);
  assign pending = {pending_now && pending_last, pending_now ^ pending_last};
  assign head_has_vc1 = head_credit > pending;

endmodule
