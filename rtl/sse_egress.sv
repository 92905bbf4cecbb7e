module sse_egress #(
  parameter int NUM_TAGS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         session_enable,
  input  logic         session_start,
  input  logic         return_enable,
  input  logic [7:0]   return_tile,
  input  logic [1:0]   credit_init,
  input  logic [15:0]  timeout,

  input  logic         pbuf_we,
  input  logic         pbuf_entry,
  input  logic [1:0]   pbuf_beat,
  input  logic [255:0] pbuf_data,
  input  logic         commit_valid,
  input  logic         commit_entry,
  input  logic [4:0]   commit_slot,
  input  logic [15:0]  commit_seq,
  input  logic [143:0] commit_mask,
  output logic         pbuf_release,
  output logic         slot_release,

  output logic         alloc_valid,
  output logic [$clog2(NUM_TAGS)-1:0] alloc_tag,
  output logic [7:0]   alloc_tile,
  output logic [4:0]   alloc_slot,
  output logic [15:0]  alloc_seq,
  output logic         alloc_return,
  input  logic         free_valid,
  input  logic [$clog2(NUM_TAGS)-1:0] free_tag,
  input  logic [4:0]   free_slot,
  input  logic [7:0]   free_tile,
  input  logic         head_fence_valid,
  input  logic [7:0]   head_fence_tile,

  output logic [143:0] fenced,
  output logic [1:0]   fence_new_valid,
  output logic [7:0]   fence_new_tile0,
  output logic [7:0]   fence_new_tile1,

  output logic         rec_valid,
  output logic [1:0]   rec_kind,
  output logic [15:0]  rec_seq,
  output logic [7:0]   rec_tile,
  input  logic         rec_ack,

  input  logic         return_room,
  output logic         return_reserve,

  output logic         ev_credit_drop,
  output logic         ev_credit_error,
  output logic         ev_load,
  output logic         ev_unload,
  output logic [1:0]   ev_fence,
  output logic         egress_idle,
  output logic [5:0]   tags_outstanding,

  output logic [1:0]   fab_tx_send,
  output logic [255:0] fab_tx_flit,
  input  logic [1:0]   fab_tx_accept,
  input  logic         fab_cr_valid,
  input  logic         fab_cr_vc,
  input  logic [7:0]   fab_cr_tile
);

  localparam int TAG_BITS = $clog2(NUM_TAGS);
  localparam logic [TAG_BITS-1:0] TAG_LAST = TAG_BITS'(NUM_TAGS - 1);

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_WAIT,
    LOAD_SEND,
    LOAD_DONE
  } load_state_t;

  // committed patterns, one place per pattern buffer entry
  logic [1:0]   queue_valid;
  logic         queue_head;
  logic [4:0]   entry_slot [2];
  logic [15:0]  entry_seq [2];
  logic [143:0] entry_mask [2];

  // LOAD stage
  load_state_t  load_state;
  logic         load_entry;
  logic [4:0]   load_slot;
  logic [15:0]  load_seq;
  logic [143:0] load_mask;
  logic [2:0]   load_flit_index;
  logic         load_clk;
  logic         load_mask_load;
  logic         load_mask_clk;
  logic         load_start;
  logic [143:0] load_live;
  logic         load_any;
  logic         load_credit_ok;
  logic         load_checked;
  logic         load_order_ok;
  logic         header_ready;
  logic         load_ready;
  logic         load_skip;
  logic         load_take;
  logic         load_header_take;
  logic         load_last_take;
  logic         load_header_sent;
  logic [1:0]   loaded_count;
  logic [143:0] has_vc0;
  logic [255:0] pbuf_read;
  logic [255:0] load_flit;

  // UNLOAD tile finder
  logic         finder_active;
  logic [4:0]   finder_slot;
  logic [15:0]  finder_seq;
  logic [143:0] finder_remaining;
  logic [143:0] finder_live;
  logic         find_found;
  logic         find_several;
  logic [7:0]   find_index;
  logic [143:0] find_first;
  logic         finder_push;
  logic         finder_done;
  logic         finder_load;
  logic         finder_step;
  logic         finder_clk;
  logic         remaining_clk;

  // two UNLOAD candidates in tile order, front first
  logic         front_valid;
  logic         front_marker;
  logic         front_last;
  logic [7:0]   front_tile;
  logic [143:0] front_onehot;
  logic [15:0]  front_seq;
  logic [4:0]   front_slot;
  logic         back_valid;
  logic         back_marker;
  logic         back_last;
  logic [7:0]   back_tile;
  logic [143:0] back_onehot;
  logic [15:0]  back_seq;
  logic [4:0]   back_slot;

  // UNLOAD decision
  logic [143:0] sent_onehot;
  logic [143:0] tile_busy;
  logic [143:0] tile_busy_live;
  logic         front_real;
  logic         front_fenced;
  logic         front_busy;
  logic         front_has_vc1;
  logic         front_selected;
  logic         front_room;
  logic         next_tag_busy;
  logic [TAG_BITS-1:0] next_tag;
  logic [TAG_BITS-1:0] last_tag;
  logic         unload_ready;
  logic         unload_take;
  logic         unload_starving;
  logic         unload_expired;
  logic         unload_due;
  logic         unload_conflict;
  logic         unload_timeout;
  logic         front_skip;
  logic         front_pop;
  logic         unload_last;
  logic         unload_return;
  logic [255:0] unload_flit;
  logic [255:0] flit_both;
  logic [255:0] flit_unload;
  logic [255:0] flit_load;

  // pattern ends and slots
  logic         pattern_has_tag;
  logic         finish_valid;
  logic [4:0]   finish_slot;
  logic         finish_has_tag;

  // LOAD credit timeout
  logic [143:0] unload_pending;
  logic [143:0] starved;
  logic [143:0] candidates;
  logic [143:0] candidates_next;
  logic         candidates_seen;
  logic         candidates_load;
  logic         candidates_clk;
  logic         load_waiting;
  logic         load_starving;
  logic         load_expired;
  logic         load_due;
  logic         scan_active;
  logic [143:0] scan_left;
  logic [7:0]   scan_tile;
  logic [143:0] scan_onehot;
  logic         scan_fence;
  logic         scan_step;
  logic         scan_load;
  logic         scan_clk;

  // fences and records
  logic         record_free;
  logic         lane1_fire;
  logic [7:0]   lane1_tile;
  logic [143:0] lane1_onehot;
  logic [143:0] request_onehot;
  logic         lane0_fire;
  logic         fence_load;
  logic         fence_clk;
  logic         fence_tile1_clk;
  logic         record_clk;

  // pattern buffer
  sse_egress_pbuf u_pbuf (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(pbuf_we),
    .write_entry(pbuf_entry),
    .write_beat(pbuf_beat),
    .write_data(pbuf_data),
    .read_entry(load_entry),
    .read_beat(load_flit_index[1:0] - 2'd1),
    .read_data(pbuf_read)
  );

  // commit queue
  assign load_start = (load_state == LOAD_IDLE) && queue_valid[queue_head];

  // Each entry keeps its registers in its own block, because synthesis cannot map an array
  // whose elements are written on different clocks.
  for (genvar entry = 0; entry < 2; entry++) begin : gen_queue
    logic         queue_clk;
    logic [4:0]   queue_slot;
    logic [15:0]  queue_seq;
    logic [143:0] queue_mask;

    sse_icg u_icg (
      .clk(clk),
      .enable(commit_valid && commit_entry == 1'(entry)),
      .test_enable(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_slot <= commit_slot;
      queue_seq <= commit_seq;
      queue_mask <= commit_mask;
    end

    assign entry_slot[entry] = queue_slot;
    assign entry_seq[entry] = queue_seq;
    assign entry_mask[entry] = queue_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (commit_valid && commit_entry == 1'(e)) begin
          queue_valid[e] <= 1'b1;
        end else if (load_start && queue_head == 1'(e)) begin
          queue_valid[e] <= 1'b0;
        end
      end
      if (load_start) begin
        queue_head <= !queue_head;
      end
    end
  end

  // LOAD conditions
  assign load_live = load_mask & ~fenced;
  assign load_any = |load_live;
  assign load_order_ok = !loaded_count[1];
  assign header_ready = (load_state == LOAD_WAIT) && load_checked && load_any && load_credit_ok && load_order_ok &&
                        session_enable && !scan_active && !load_due;
  assign load_ready = header_ready || ((load_state == LOAD_SEND) && session_enable);
  assign load_skip = (load_state == LOAD_WAIT) && !load_any && !scan_active && !load_due;
  assign load_header_take = load_take && (load_state == LOAD_WAIT);
  assign load_last_take = load_take && (load_state == LOAD_SEND) && (load_flit_index == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_start) begin
            load_state <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          if (load_skip) begin
            load_state <= LOAD_IDLE;
          end else if (load_take) begin
            load_state <= LOAD_SEND;
          end
        end
        LOAD_SEND: begin
          if (load_last_take) begin
            load_state <= LOAD_DONE;
          end
        end
        LOAD_DONE: begin
          if (finder_load) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  sse_icg u_load_icg (
    .clk(clk),
    .enable(load_start),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_entry <= queue_head;
    load_slot <= entry_slot[queue_head];
    load_seq <= entry_seq[queue_head];
  end

  // the mask follows the fences until the header leaves, so the header and the credit count agree
  assign load_mask_load = load_start || (load_state == LOAD_WAIT);

  sse_icg u_load_mask_icg (
    .clk(clk),
    .enable(load_mask_load),
    .test_enable(scan_en),
    .gated_clk(load_mask_clk)
  );

  always_ff @(posedge load_mask_clk) begin
    load_mask <= load_start ? entry_mask[queue_head] : load_live;
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_flit_index <= 3'd0;
    end else if (load_take) begin
      load_flit_index <= load_flit_index + 3'd1;
    end
  end

  // the registered credit check can only lag in the safe direction, because fences shrink the mask,
  // returns add credits and no LOAD leaves while the stage waits
  always_ff @(posedge clk) begin
    load_credit_ok <= &(~load_live | has_vc0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_checked <= 1'b0;
    end else begin
      load_checked <= load_state == LOAD_WAIT;
    end
  end

  // patterns loaded whose UNLOADs are not all sent or skipped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_count <= '0;
    end else begin
      loaded_count <= loaded_count + {1'b0, load_header_take} - {1'b0, front_pop && front_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pbuf_release <= 1'b0;
      load_header_sent <= 1'b0;
    end else begin
      pbuf_release <= load_last_take || load_skip;
      load_header_sent <= load_header_take;
    end
  end

  assign load_flit = (load_flit_index == 3'd0) ? {4'h1, load_seq, load_slot, 87'd0, load_live} : pbuf_read;

  // tile finder
  assign finder_live = finder_remaining & ~fenced;

  sse_egress_find u_find (
    .candidates(finder_live),
    .found(find_found),
    .several(find_several),
    .index(find_index),
    .first(find_first)
  );

  assign finder_push = finder_active && !back_valid;
  assign finder_done = finder_push && !find_several;
  // a new pattern enters only an idle finder, which keeps the full tile search off the load path
  assign finder_load = (load_state == LOAD_DONE) && !finder_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finder_active <= 1'b0;
    end else if (finder_load) begin
      finder_active <= 1'b1;
    end else if (finder_done) begin
      finder_active <= 1'b0;
    end
  end

  sse_icg u_finder_icg (
    .clk(clk),
    .enable(finder_load),
    .test_enable(scan_en),
    .gated_clk(finder_clk)
  );

  always_ff @(posedge finder_clk) begin
    finder_slot <= load_slot;
    finder_seq <= load_seq;
  end

  assign finder_step = finder_load || finder_push;

  sse_icg u_remaining_icg (
    .clk(clk),
    .enable(finder_step),
    .test_enable(scan_en),
    .gated_clk(remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    finder_remaining <= finder_load ? load_mask : (finder_live & ~find_first);
  end

  // candidate queue, where an empty pattern leaves a marker that only ends it
  // each candidate keeps its tile one-hot as well, which saves a decoder on the accept path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      back_valid <= 1'b0;
    end else if (back_valid) begin
      if (front_pop) begin
        back_valid <= 1'b0;
      end
    end else if (front_valid && !front_pop) begin
      back_valid <= finder_push;
    end else begin
      front_valid <= finder_push;
    end
  end

  always_ff @(posedge clk) begin
    if (back_valid ? front_pop : (!front_valid || front_pop)) begin
      front_marker <= back_valid ? back_marker : !find_found;
      front_last <= back_valid ? back_last : !find_several;
      front_tile <= back_valid ? back_tile : find_index;
      front_onehot <= back_valid ? back_onehot : find_first;
      front_seq <= back_valid ? back_seq : finder_seq;
      front_slot <= back_valid ? back_slot : finder_slot;
    end
    if (!back_valid && front_valid && !front_pop) begin
      back_marker <= !find_found;
      back_last <= !find_several;
      back_tile <= find_index;
      back_onehot <= find_first;
      back_seq <= finder_seq;
      back_slot <= finder_slot;
    end
  end

  // UNLOAD conditions
  sse_egress_decode u_sent_decode (
    .valid(fab_tx_send[1]),
    .tile(fab_tx_flit[7:0]),
    .onehot(sent_onehot)
  );

  assign tile_busy_live = tile_busy | sent_onehot;
  assign front_fenced = |(front_onehot & fenced);
  assign front_busy = (|(front_onehot & tile_busy)) || (fab_tx_send[1] && fab_tx_flit[7:0] == front_tile);
  assign front_real = front_valid && !front_marker && !front_fenced;
  assign front_selected = return_enable && (front_tile == return_tile);

  // return_room does not yet count the reservation of the UNLOAD on the wire
  assign front_room = !front_selected || (return_room && !return_reserve);

  assign unload_ready = front_real && front_has_vc1 && !next_tag_busy && front_room && session_enable && !unload_due;
  assign unload_starving = front_real && !front_has_vc1 && !next_tag_busy && front_room && session_enable &&
                           !front_busy && !unload_due;
  assign front_skip = front_valid && (front_marker || front_fenced);
  assign front_pop = unload_take || front_skip || unload_timeout;

  sse_egress_timer u_unload_timer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .active(front_valid),
    .timeout(timeout),
    .counting(unload_starving),
    .restart(front_pop),
    .expired(unload_expired)
  );

  // an expired UNLOAD is held back and fenced from the next cycle on, once the record channel is free
  // a head fence of the same tile in that cycle takes its place
  assign unload_conflict = head_fence_valid && (head_fence_tile == front_tile);
  assign unload_timeout = unload_due && record_free && !unload_conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_due <= 1'b0;
    end else if (unload_expired) begin
      unload_due <= 1'b1;
    end else if (unload_timeout || unload_conflict) begin
      unload_due <= 1'b0;
    end
  end

  assign unload_flit = {4'h2, front_seq, front_slot, 5'(next_tag), 218'd0, front_tile};

  // fabric transmit, where accept only picks between holding and advancing
  assign unload_take = unload_ready && fab_tx_accept[1];
  assign load_take = load_ready && fab_tx_accept[0] && !unload_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_tx_send <= '0;
    end else begin
      fab_tx_send <= {unload_take, load_take};
    end
  end

  // the flit for each accept pattern is chosen from registered state, so accept only selects
  assign flit_both = unload_ready ? unload_flit : (load_ready ? load_flit : fab_tx_flit);
  assign flit_unload = unload_ready ? unload_flit : fab_tx_flit;
  assign flit_load = load_ready ? load_flit : fab_tx_flit;

  always_ff @(posedge clk) begin
    case (fab_tx_accept)
      2'b11: fab_tx_flit <= flit_both;
      2'b10: fab_tx_flit <= flit_unload;
      2'b01: fab_tx_flit <= flit_load;
      default: fab_tx_flit <= fab_tx_flit;
    endcase
  end

  always_ff @(posedge clk) begin
    if (unload_take) begin
      unload_last <= front_last;
      unload_return <= front_selected;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag <= '0;
    end else if (unload_take) begin
      next_tag <= (next_tag == TAG_LAST) ? '0 : next_tag + TAG_BITS'(1);
    end
  end

  assign last_tag = (next_tag == '0) ? TAG_LAST : next_tag - TAG_BITS'(1);

  assign alloc_valid = fab_tx_send[1];
  assign alloc_tag = fab_tx_flit[226 +: TAG_BITS];
  assign alloc_slot = fab_tx_flit[235:231];
  assign alloc_seq = fab_tx_flit[251:236];
  assign alloc_tile = fab_tx_flit[7:0];
  assign alloc_return = unload_return;
  assign return_reserve = fab_tx_send[1] && unload_return;

  // pattern end without an UNLOAD in its last place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pattern_has_tag <= 1'b0;
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= front_pop && front_last && !unload_take;
      if (front_pop && front_last) begin
        pattern_has_tag <= 1'b0;
      end else if (unload_take) begin
        pattern_has_tag <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    finish_slot <= front_slot;
    finish_has_tag <= pattern_has_tag;
  end

  // credits
  sse_egress_credit u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .session_enable(session_enable),
    .session_start(session_start),
    .credit_init(credit_init),
    .fab_cr_valid(fab_cr_valid),
    .fab_cr_vc(fab_cr_vc),
    .fab_cr_tile(fab_cr_tile),
    .load_sent(load_header_sent),
    .load_mask(load_mask),
    .unload_sent(fab_tx_send[1]),
    .unload_tile(fab_tx_flit[7:0]),
    .head_onehot(front_onehot),
    .head_tile(front_tile),
    .has_vc0(has_vc0),
    .head_has_vc1(front_has_vc1),
    .ev_credit_drop(ev_credit_drop),
    .ev_credit_error(ev_credit_error)
  );

  // tags, busy tiles and slots
  sse_egress_tags #(
    .NUM_TAGS(NUM_TAGS)
  ) u_tags (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .alloc_tile(alloc_tile),
    .alloc_onehot(sent_onehot),
    .alloc_last(unload_last),
    .finish_valid(finish_valid),
    .finish_slot(finish_slot),
    .finish_has_tag(finish_has_tag),
    .finish_tag(last_tag),
    .skip_valid(load_skip),
    .skip_slot(load_slot),
    .free_valid(free_valid),
    .free_tag(free_tag),
    .free_slot(free_slot),
    .free_tile(free_tile),
    .next_tag(next_tag),
    .next_tag_busy(next_tag_busy),
    .tile_busy(tile_busy),
    .tags_outstanding(tags_outstanding),
    .slot_release(slot_release)
  );

  // LOAD credit timeout, counted for idle tiles that lack a channel 0 credit
  assign unload_pending = (finder_active ? finder_remaining : 144'd0) | (front_valid ? front_onehot : 144'd0) |
                          (back_valid ? back_onehot : 144'd0);
  assign starved = load_live & ~has_vc0 & ~unload_pending & ~tile_busy_live;
  assign load_waiting = (load_state == LOAD_WAIT) && load_order_ok && session_enable && !scan_active && !load_due;
  assign load_starving = load_waiting && candidates_seen;

  // candidates are the tiles starved in every cycle since the timer started, so a tile that only becomes starved
  // later, such as a healthy tile whose credit return is still in the fabric, is not fenced with them
  // the set is loaded only in LOAD_WAIT, because before it the mask may still be that of the previous pattern
  assign candidates_next = starved & (load_starving ? candidates : {144{load_state == LOAD_WAIT}});

  // Outside LOAD_WAIT the set only stays at zero, so its clock runs only in LOAD_WAIT or while
  // the set is not empty. The reset term clears the set through the data path at reset.
  assign candidates_load = (load_state == LOAD_WAIT) || candidates_seen || !rst_n;

  sse_icg u_candidates_icg (
    .clk(clk),
    .enable(candidates_load),
    .test_enable(scan_en),
    .gated_clk(candidates_clk)
  );

  always_ff @(posedge candidates_clk) begin
    candidates <= candidates_next;
  end

  always_ff @(posedge clk) begin
    candidates_seen <= |candidates_next;
  end

  sse_egress_timer u_load_timer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .active(load_starving),
    .timeout(timeout),
    .counting(load_starving),
    .restart(load_expired),
    .expired(load_expired)
  );

  // the timer may count one cycle after the last candidate got its credit, so the scan checks the candidates again
  // in the cycle after expiry and fences the rest in tile order, one record each
  assign scan_fence = scan_active && scan_left[0] && record_free && !unload_timeout;
  assign scan_step = scan_active && (!scan_left[0] || scan_fence);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_due <= 1'b0;
      scan_active <= 1'b0;
    end else begin
      load_due <= load_expired;
      if (load_due) begin
        scan_active <= 1'b1;
      end else if (scan_step && !(|scan_left[143:1])) begin
        scan_active <= 1'b0;
      end
    end
  end

  assign scan_load = load_due || scan_step;

  sse_icg u_scan_icg (
    .clk(clk),
    .enable(scan_load),
    .test_enable(scan_en),
    .gated_clk(scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    if (load_due) begin
      scan_left <= candidates & starved;
      scan_tile <= '0;
    end else begin
      scan_left <= {1'b0, scan_left[143:1]};
      scan_tile <= scan_tile + 8'd1;
    end
  end

  sse_egress_decode u_scan_decode (
    .valid(1'b1),
    .tile(scan_tile),
    .onehot(scan_onehot)
  );

  // fences: lane 0 for head timeouts, lane 1 for this unit's timeouts
  assign record_free = !rec_valid || rec_ack;
  assign lane1_fire = unload_timeout || scan_fence;
  assign lane1_tile = unload_timeout ? front_tile : scan_tile;
  assign lane1_onehot = unload_timeout ? front_onehot : scan_onehot;

  sse_egress_decode u_request_decode (
    .valid(head_fence_valid),
    .tile(head_fence_tile),
    .onehot(request_onehot)
  );

  // a head fence of a tile that is fenced already is not a new fence
  // lane 1 never fences that tile in the same cycle, because an expired UNLOAD yields to the head fence
  // and a starved tile has no tag to time out
  assign lane0_fire = |(request_onehot & ~fenced);

  // fences change only on a fence request, and the reset must clear them
  assign fence_load = head_fence_valid || lane1_fire || !rst_n;

  sse_icg u_fence_icg (
    .clk(clk),
    .enable(fence_load),
    .test_enable(scan_en),
    .gated_clk(fence_clk)
  );

  always_ff @(posedge fence_clk) begin
    if (!rst_n) begin
      fenced <= '0;
    end else begin
      fenced <= fenced | request_onehot | (lane1_fire ? lane1_onehot : 144'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_new_valid <= '0;
    end else begin
      fence_new_valid <= {lane1_fire, lane0_fire};
    end
  end

  // fence_new_tile0 stays on the free clock, because synthesis shares its flops with the
  // copy of head_fence_tile in the reorder buffer
  always_ff @(posedge clk) begin
    fence_new_tile0 <= head_fence_tile;
  end

  // the new tile of lane 1 is read only with its valid bit
  sse_icg u_fence_tile1_icg (
    .clk(clk),
    .enable(lane1_fire),
    .test_enable(scan_en),
    .gated_clk(fence_tile1_clk)
  );

  always_ff @(posedge fence_tile1_clk) begin
    fence_new_tile1 <= lane1_tile;
  end

  assign ev_fence = {fence_new_valid[1] && fence_new_valid[0], fence_new_valid[1] ^ fence_new_valid[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (lane1_fire) begin
      rec_valid <= 1'b1;
    end else if (rec_ack) begin
      rec_valid <= 1'b0;
    end
  end

  sse_icg u_record_icg (
    .clk(clk),
    .enable(lane1_fire),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_kind <= unload_timeout ? 2'd3 : 2'd2;
    rec_seq <= unload_timeout ? front_seq : load_seq;
    rec_tile <= lane1_tile;
  end

  // events and status
  assign ev_load = load_header_sent;
  assign ev_unload = fab_tx_send[1];
  assign egress_idle = !(|queue_valid) && (load_state == LOAD_IDLE) && !finder_active && !front_valid &&
                       !(|fab_tx_send) && !scan_active && !rec_valid;

endmodule
