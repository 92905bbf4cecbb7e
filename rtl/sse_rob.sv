module sse_rob #(
  parameter int NUM_TAGS = 32
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  input  logic         session_enable,
  input  logic [15:0]  timeout,

  input  logic         fab_rx_send,
  input  logic [255:0] fab_rx_flit,
  input  logic [4:0]   fab_rx_tag,
  input  logic [1:0]   fab_rx_beat,
  input  logic [7:0]   fab_rx_src,
  output logic         fab_rx_accept,

  input  logic         alloc_valid,
  input  logic [$clog2(NUM_TAGS)-1:0] alloc_tag,
  input  logic [7:0]   alloc_tile,
  input  logic [4:0]   alloc_slot,
  input  logic [15:0]  alloc_seq,
  input  logic         alloc_return,

  output logic         free_valid,
  output logic [$clog2(NUM_TAGS)-1:0] free_tag,
  output logic [4:0]   free_slot,
  output logic [7:0]   free_tile,
  output logic         head_fence_valid,
  output logic [7:0]   head_fence_tile,

  input  logic [143:0] fenced,
  // lane 0 only repeats this unit's own head fence requests, which take effect here at once
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   fence_new_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   fence_new_tile1,

  output logic         read_valid,
  output logic [4:0]   read_slot,
  output logic [1:0]   read_beat,

  output logic         take_valid,
  output logic         timeout_valid,
  output logic [4:0]   take_tag,
  output logic [1:0]   take_beat,
  output logic [7:0]   take_tile,
  output logic [15:0]  take_seq,
  output logic         take_return,
  output logic [2:0]   skip_count,
  output logic [255:0] rob_data,

  output logic         ev_rx_drop
);

  // fabric receive registers
  logic         accept_last;
  logic         rx_valid;
  logic [255:0] rx_flit;
  logic [4:0]   rx_tag;
  logic [1:0]   rx_beat;
  logic [7:0]   rx_src;
  logic [6:0]   rx_index;

  // a beat counts only if accept was high in the cycle before it was sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rx_accept <= 1'b0;
      accept_last <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      fab_rx_accept <= 1'b1;
      accept_last <= fab_rx_accept;
      rx_valid <= fab_rx_send & accept_last;
    end
  end

  always_ff @(posedge clk) begin
    rx_flit <= fab_rx_flit;
    rx_tag <= fab_rx_tag;
    rx_beat <= fab_rx_beat;
    rx_src <= fab_rx_src;
  end

  assign rx_index = {rx_tag, rx_beat};

  // tag table and received bits
  // a beat is valid while its tag is outstanding, it is received and the head has not passed it,
  // so a take clears its valid bit by advancing the head and a tag end clears the valid bits of the tag
  localparam int TAG_BITS = $clog2(NUM_TAGS);
  localparam int BEATS = 4 * NUM_TAGS;
  localparam logic [TAG_BITS-1:0] TAG_LAST = TAG_BITS'(NUM_TAGS - 1);

  logic [7:0]          tag_tile [NUM_TAGS];
  logic [4:0]          tag_slot [NUM_TAGS];
  logic [15:0]         tag_seq [NUM_TAGS];
  logic [NUM_TAGS-1:0] tag_return;
  logic [NUM_TAGS-1:0] tag_fenced;
  logic [NUM_TAGS-1:0] tag_outstanding;
  logic [BEATS-1:0]    received;
  logic [127:0]        received_wide;

  // port tags from NUM_TAGS up read as not received
  assign received_wide = 128'(received);

  // head state, with a copy of the fields of the head tag that the head check needs
  logic [TAG_BITS-1:0] head_tag;
  logic [1:0]   head_beat;
  logic [6:0]   head_index;
  logic         head_valid;
  logic         head_outstanding;
  logic         head_fenced;
  logic [7:0]   head_tile;
  logic [15:0]  head_timer;

  assign head_index = {5'(head_tag), head_beat};

  // per-tag terms of the arrival check, compared in parallel to keep the tag lookup short
  logic [NUM_TAGS-1:0] source_hit;
  logic [NUM_TAGS-1:0] head_fence_hit;
  logic [NUM_TAGS-1:0] lane_fence_hit;
  logic [NUM_TAGS-1:0] tag_ready;
  logic [31:0]         tag_ready_wide;

  always_comb begin
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      source_hit[tag] = rx_src == tag_tile[tag];
      head_fence_hit[tag] = head_fence_valid & (tag_tile[tag] == head_fence_tile);
      lane_fence_hit[tag] = fence_new_valid[1] & (tag_tile[tag] == fence_new_tile1);
      tag_ready[tag] = tag_outstanding[tag] & ~tag_fenced[tag] & ~head_fence_hit[tag] & source_hit[tag];
    end
  end

  // arrival check
  logic arrival_accept;
  logic arrival_write;

  // port tags from NUM_TAGS up are never ready, so their beats are dropped as not outstanding
  assign tag_ready_wide = 32'(tag_ready);
  assign arrival_accept = rx_valid & session_enable & tag_ready_wide[rx_tag];
  assign arrival_write = arrival_accept & ~received_wide[rx_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_rx_drop <= 1'b0;
    end else begin
      ev_rx_drop <= rx_valid & ~arrival_write;
    end
  end

  // head check
  logic bypass;
  logic take;
  logic skip;
  logic timer_expired;
  logic expire;
  logic tag_end;
  logic advance;

  assign bypass = rx_valid & session_enable & head_outstanding & ~head_fenced & (rx_index == head_index) & (rx_src == head_tile);
  assign take = (head_valid & ~head_fenced) | bypass;
  assign skip = head_outstanding & head_fenced;
  assign timer_expired = session_enable & (timeout != 16'd0) & (head_timer >= timeout);
  assign expire = head_outstanding & ~head_fenced & timer_expired & ~take;
  assign tag_end = skip | expire;
  assign advance = tag_end | (take & (head_beat == 2'd3));

  // a tile fenced at the head is not yet in the egress fence vector for two cycles
  logic         recent_fence_valid;
  logic [7:0]   recent_fence_tile;
  logic         alloc_fenced;
  logic [255:0] fenced_wide;

  assign fenced_wide = {112'd0, fenced};
  assign alloc_fenced = fenced_wide[alloc_tile] | (expire & (alloc_tile == head_tile)) | (head_fence_valid & (alloc_tile == head_fence_tile)) | (recent_fence_valid & (alloc_tile == recent_fence_tile));

  // table update
  logic [NUM_TAGS-1:0] alloc_hit;

  always_comb begin
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      alloc_hit[tag] = alloc_valid & (alloc_tag == TAG_BITS'(tag));
    end
  end

  // one gate for the whole table keeps it a single memory in synthesis, and each tag keeps its select
  logic table_clk;

  sse_icg u_table_icg (
    .clk(clk),
    .enable(alloc_valid),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      if (alloc_hit[tag]) begin
        tag_tile[tag] <= alloc_tile;
        tag_slot[tag] <= alloc_slot;
        tag_seq[tag] <= alloc_seq;
        tag_return[tag] <= alloc_return;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      if (alloc_hit[tag]) begin
        tag_fenced[tag] <= alloc_fenced;
      end else if (head_fence_hit[tag] || lane_fence_hit[tag]) begin
        tag_fenced[tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_outstanding <= '0;
    end else begin
      for (int tag = 0; tag < NUM_TAGS; tag++) begin
        if (alloc_hit[tag]) begin
          tag_outstanding[tag] <= 1'b1;
        end else if (advance && head_tag == TAG_BITS'(tag)) begin
          tag_outstanding[tag] <= 1'b0;
        end
      end
    end
  end

  // a repeated beat sets its received bit again, which changes nothing
  always_ff @(posedge clk) begin
    for (int index = 0; index < BEATS; index++) begin
      if (alloc_hit[index / 4]) begin
        received[index] <= 1'b0;
      end else if (rx_valid && session_enable && tag_ready[index / 4] && rx_index == 7'(index)) begin
        received[index] <= 1'b1;
      end
    end
  end

  // next head candidates from registered state
  logic [TAG_BITS-1:0] next_tag;
  logic        next_outstanding;
  logic        next_fenced;
  logic [7:0]  next_tile;
  logic        next_valid;
  logic [1:0]  following_beat;
  logic        following_valid;
  logic        stay_fenced;

  assign next_outstanding = alloc_hit[next_tag] | tag_outstanding[next_tag];
  assign next_fenced = alloc_hit[next_tag] ? alloc_fenced : (tag_fenced[next_tag] | head_fence_hit[next_tag] | lane_fence_hit[next_tag] | (expire & (tag_tile[next_tag] == head_tile)));
  assign next_tile = alloc_hit[next_tag] ? alloc_tile : tag_tile[next_tag];
  assign next_valid = ~alloc_hit[next_tag] & tag_outstanding[next_tag] & (received_wide[{5'(next_tag), 2'd0}] | (arrival_accept & (rx_index == {5'(next_tag), 2'd0})));

  assign following_beat = head_beat + 2'd1;
  assign following_valid = received_wide[{5'(head_tag), following_beat}] | (rx_valid & session_enable & head_outstanding & ~head_fenced & (rx_index == {5'(head_tag), following_beat}) & (rx_src == head_tile));
  assign stay_fenced = head_fenced | (head_fence_valid & (head_tile == head_fence_tile)) | (fence_new_valid[1] & (head_tile == fence_new_tile1));

  // head pointer and head entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_tag <= '0;
      next_tag <= TAG_BITS'(1);
      head_beat <= 2'd0;
      head_valid <= 1'b0;
      head_outstanding <= 1'b0;
    end else if (advance) begin
      head_tag <= next_tag;
      next_tag <= (next_tag == TAG_LAST) ? '0 : next_tag + TAG_BITS'(1);
      head_beat <= 2'd0;
      head_valid <= next_valid;
      head_outstanding <= next_outstanding;
    end else begin
      if (take) begin
        head_beat <= following_beat;
      end
      head_valid <= take & following_valid;
      head_outstanding <= head_outstanding | alloc_hit[head_tag];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head_fenced <= next_fenced;
      head_tile <= next_tile;
    end else if (alloc_hit[head_tag]) begin
      head_fenced <= alloc_fenced;
      head_tile <= alloc_tile;
    end else begin
      head_fenced <= stay_fenced;
    end
  end

  // head timeout, held at zero while the session or the timeout is off
  always_ff @(posedge clk) begin
    if (take || advance || !head_outstanding || !session_enable || timeout == 16'd0) begin
      head_timer <= 16'd0;
    end else begin
      head_timer <= head_timer + 16'd1;
    end
  end

  // tag end and fence request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      head_fence_valid <= 1'b0;
      recent_fence_valid <= 1'b0;
    end else begin
      free_valid <= advance;
      head_fence_valid <= expire;
      recent_fence_valid <= head_fence_valid;
    end
  end

  // fields of the head tag that the head check does not need come from the table
  logic [4:0] head_slot;
  logic       head_return;

  assign head_slot = tag_slot[head_tag];
  assign head_return = tag_return[head_tag];

  always_ff @(posedge clk) begin
    free_tag <= head_tag;
    free_slot <= head_slot;
    free_tile <= head_tile;
    head_fence_tile <= head_tile;
    recent_fence_tile <= head_fence_tile;
  end

  // take to the compare pipeline
  assign read_valid = take;
  assign read_slot = head_slot;
  assign read_beat = head_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      timeout_valid <= 1'b0;
      skip_count <= 3'd0;
    end else begin
      take_valid <= take;
      timeout_valid <= expire;
      skip_count <= (tag_end & head_return) ? 3'd4 - 3'(head_beat) : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    take_tag <= 5'(head_tag);
    take_beat <= head_beat;
    take_tile <= head_tile;
    take_seq <= tag_seq[head_tag];
    take_return <= head_return;
  end

  // reorder buffer, one macro per 64-bit slice
  for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
    logic       read_enable;
    logic [6:0] read_address;

    // one register copy per slice, kept apart to split the fan-out to the macros
    (* keep *) always_ff @(posedge clk) begin
      read_enable <= take;
      read_address <= head_index;
    end

    sse_mem_rf128 u_mem (
      .clk(clk),
      .scan_en(scan_en),
      .write_enable(arrival_write),
      .write_address(rx_index),
      .write_data(rx_flit[64 * slice +: 64]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(rob_data[64 * slice +: 64])
    );
  end

  // head check in one cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(head_outstanding && !head_fenced && (received_wide[head_index] || bypass)) || take);
  assert property (@(posedge clk) disable iff (!rst_n) !head_outstanding || head_valid == received_wide[head_index]);
  assert property (@(posedge clk) disable iff (!rst_n) !(bypass && !head_valid) || arrival_write);
  assert property (@(posedge clk) disable iff (!rst_n) take_valid == $past(take));

  // head entry matches the table
  assert property (@(posedge clk) disable iff (!rst_n) next_tag == ((head_tag == TAG_LAST) ? '0 : head_tag + TAG_BITS'(1)));
  assert property (@(posedge clk) disable iff (!rst_n) head_outstanding == tag_outstanding[head_tag]);
  assert property (@(posedge clk) disable iff (!rst_n) !head_outstanding || (head_tile == tag_tile[head_tag] && head_fenced == (tag_fenced[head_tag] | (head_fence_valid && head_tile == head_fence_tile))));

  // no entry is written while it holds an untaken beat
  assert property (@(posedge clk) disable iff (!rst_n) !arrival_write || !received_wide[rx_index]);

  // only beats of an outstanding tag are written or taken
  assert property (@(posedge clk) disable iff (!rst_n) !arrival_write || (32'(tag_outstanding) & (32'd1 << rx_tag)) != 32'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !take || tag_outstanding[head_tag]);

endmodule
