module sse_top #(
  parameter int NUM_TAGS = 32
) (
  input  logic         core_clk,
  input  logic         link_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         link_rst_n,
  input  logic         ring_rst_n,

  input  logic         phy_rx_valid,
  input  logic         phy_rx_sop,
  input  logic [255:0] phy_rx_data,
  output logic         phy_rx_ready,
  output logic         phy_tx_valid,
  output logic [255:0] phy_tx_data,
  output logic [1:0]   phy_tx_beat,
  output logic [7:0]   phy_tx_seq,
  input  logic         phy_tx_ready,

  output logic [1:0]   fab_tx_send,
  output logic [255:0] fab_tx_flit,
  input  logic [1:0]   fab_tx_accept,
  input  logic         fab_rx_send,
  input  logic [255:0] fab_rx_flit,
  input  logic [4:0]   fab_rx_tag,
  input  logic [1:0]   fab_rx_beat,
  input  logic [7:0]   fab_rx_src,
  output logic         fab_rx_accept,
  input  logic         fab_cr_valid,
  input  logic         fab_cr_vc,
  input  logic [7:0]   fab_cr_tile,

  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic         ring_out_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  // scan chains are stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic link_reset_n;
  logic ring_reset_n;

  sse_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_async_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_reset_n)
  );

  sse_reset_sync u_link_reset (
    .clk(link_clk),
    .rst_async_n(link_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(link_reset_n)
  );

  sse_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_async_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ring_reset_n)
  );

  assign scan_out = '0;

  // control
  logic         session_enable;
  logic         session_start;
  logic         return_enable;
  logic [7:0]   return_tile;
  logic [1:0]   credit_init;
  logic [15:0]  timeout;

  // ingress to egress and expect
  logic         pbuf_we;
  logic         pbuf_entry;
  logic [1:0]   pbuf_beat;
  logic [255:0] pbuf_data;
  logic         commit_valid;
  logic         commit_entry;
  logic [4:0]   commit_slot;
  logic [15:0]  commit_seq;
  logic [143:0] commit_mask;
  logic         pbuf_release;
  logic         slot_release;
  logic         exp_we;
  logic [4:0]   exp_slot;
  logic [1:0]   exp_beat;
  logic         exp_sel;
  logic [255:0] exp_data;

  // egress and rob
  logic         alloc_valid;
  logic [$clog2(NUM_TAGS)-1:0] alloc_tag;
  logic [7:0]   alloc_tile;
  logic [4:0]   alloc_slot;
  logic [15:0]  alloc_seq;
  logic         alloc_return;
  logic         free_valid;
  logic [$clog2(NUM_TAGS)-1:0] free_tag;
  logic [4:0]   free_slot;
  logic [7:0]   free_tile;
  logic         head_fence_valid;
  logic [7:0]   head_fence_tile;
  logic [143:0] fenced;
  logic [1:0]   fence_new_valid;
  logic [7:0]   fence_new_tile0;
  logic [7:0]   fence_new_tile1;

  // egress and compare
  logic         rec_valid;
  logic [1:0]   rec_kind;
  logic [15:0]  rec_seq;
  logic [7:0]   rec_tile;
  logic         rec_ack;
  logic         return_room;
  logic         return_reserve;

  // rob to expect and compare
  logic         read_valid;
  logic [4:0]   read_slot;
  logic [1:0]   read_beat;
  logic         take_valid;
  logic         timeout_valid;
  logic [4:0]   take_tag;
  logic [1:0]   take_beat;
  logic [7:0]   take_tile;
  logic [15:0]  take_seq;
  logic         take_return;
  logic [2:0]   skip_count;
  logic [255:0] rob_data;
  logic [255:0] expected_data;
  logic [255:0] mask_data;

  // events and status
  logic         ev_committed;
  logic         ev_crc_error;
  logic         ev_malformed;
  logic         ev_aborted;
  logic         ev_stray;
  logic         ev_link_rx_beat;
  logic         ev_rx_drop;
  logic         ev_credit_drop;
  logic         ev_credit_error;
  logic         ev_load;
  logic         ev_unload;
  logic [1:0]   ev_fence;
  logic         ev_compared;
  logic         ev_failed;
  logic         ev_link_tx_beat;
  logic         ingress_flushing;
  logic [5:0]   slots_used;
  logic         egress_idle;
  logic [5:0]   tags_outstanding;
  logic         return_flushing;
  logic [8:0]   log_count;
  logic         log_overflow;
  logic [143:0] sticky;

  // log read
  logic         log_rd_req;
  logic [7:0]   log_rd_index;
  logic         log_rd_ack;
  logic [127:0] log_rd_data;
  logic         log_clear;

  // ring requests
  logic         core_req;
  logic         core_ack;
  logic [31:0]  core_read_data;
  logic         link_req;
  logic         link_ack;
  logic [31:0]  link_read_data;
  logic [7:0]   request_address;
  logic         request_write;
  logic [15:0]  request_write_data;

  // units
  sse_ingress u_ingress (
    .clk(core_clk),
    .scan_en(scan_en),
    .rst_n(core_reset_n),
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .phy_rx_valid(phy_rx_valid),
    .phy_rx_sop(phy_rx_sop),
    .phy_rx_data(phy_rx_data),
    .phy_rx_ready(phy_rx_ready),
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
    .ev_link_rx_beat(ev_link_rx_beat),
    .ingress_flushing(ingress_flushing),
    .slots_used(slots_used)
  );

  sse_egress #(
    .NUM_TAGS(NUM_TAGS)
  ) u_egress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .session_enable(session_enable),
    .session_start(session_start),
    .return_enable(return_enable),
    .return_tile(return_tile),
    .credit_init(credit_init),
    .timeout(timeout),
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
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .alloc_tile(alloc_tile),
    .alloc_slot(alloc_slot),
    .alloc_seq(alloc_seq),
    .alloc_return(alloc_return),
    .free_valid(free_valid),
    .free_tag(free_tag),
    .free_slot(free_slot),
    .free_tile(free_tile),
    .head_fence_valid(head_fence_valid),
    .head_fence_tile(head_fence_tile),
    .fenced(fenced),
    .fence_new_valid(fence_new_valid),
    .fence_new_tile0(fence_new_tile0),
    .fence_new_tile1(fence_new_tile1),
    .rec_valid(rec_valid),
    .rec_kind(rec_kind),
    .rec_seq(rec_seq),
    .rec_tile(rec_tile),
    .rec_ack(rec_ack),
    .return_room(return_room),
    .return_reserve(return_reserve),
    .ev_credit_drop(ev_credit_drop),
    .ev_credit_error(ev_credit_error),
    .ev_load(ev_load),
    .ev_unload(ev_unload),
    .ev_fence(ev_fence),
    .egress_idle(egress_idle),
    .tags_outstanding(tags_outstanding),
    .fab_tx_send(fab_tx_send),
    .fab_tx_flit(fab_tx_flit),
    .fab_tx_accept(fab_tx_accept),
    .fab_cr_valid(fab_cr_valid),
    .fab_cr_vc(fab_cr_vc),
    .fab_cr_tile(fab_cr_tile)
  );

  sse_expect u_expect (
    .clk(core_clk),
    .scan_en(scan_en),
    .exp_we(exp_we),
    .exp_slot(exp_slot),
    .exp_beat(exp_beat),
    .exp_sel(exp_sel),
    .exp_data(exp_data),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_beat(read_beat),
    .expected_data(expected_data),
    .mask_data(mask_data)
  );

  sse_rob #(
    .NUM_TAGS(NUM_TAGS)
  ) u_rob (
    .clk(core_clk),
    .scan_en(scan_en),
    .rst_n(core_reset_n),
    .session_enable(session_enable),
    .timeout(timeout),
    .fab_rx_send(fab_rx_send),
    .fab_rx_flit(fab_rx_flit),
    .fab_rx_tag(fab_rx_tag),
    .fab_rx_beat(fab_rx_beat),
    .fab_rx_src(fab_rx_src),
    .fab_rx_accept(fab_rx_accept),
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .alloc_tile(alloc_tile),
    .alloc_slot(alloc_slot),
    .alloc_seq(alloc_seq),
    .alloc_return(alloc_return),
    .free_valid(free_valid),
    .free_tag(free_tag),
    .free_slot(free_slot),
    .free_tile(free_tile),
    .head_fence_valid(head_fence_valid),
    .head_fence_tile(head_fence_tile),
    .fenced(fenced),
    .fence_new_valid(fence_new_valid),
    .fence_new_tile1(fence_new_tile1),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_beat(read_beat),
    .take_valid(take_valid),
    .timeout_valid(timeout_valid),
    .take_tag(take_tag),
    .take_beat(take_beat),
    .take_tile(take_tile),
    .take_seq(take_seq),
    .take_return(take_return),
    .skip_count(skip_count),
    .rob_data(rob_data),
    .ev_rx_drop(ev_rx_drop)
  );

  sse_compare u_compare (
    .clk(core_clk),
    .scan_en(scan_en),
    .rst_n(core_reset_n),
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .take_valid(take_valid),
    .timeout_valid(timeout_valid),
    .take_tag(take_tag),
    .take_beat(take_beat),
    .take_tile(take_tile),
    .take_seq(take_seq),
    .take_return(take_return),
    .skip_count(skip_count),
    .rob_data(rob_data),
    .expected_data(expected_data),
    .mask_data(mask_data),
    .rec_valid(rec_valid),
    .rec_kind(rec_kind),
    .rec_seq(rec_seq),
    .rec_tile(rec_tile),
    .rec_ack(rec_ack),
    .return_room(return_room),
    .return_reserve(return_reserve),
    .fence_new_valid(fence_new_valid),
    .fence_new_tile0(fence_new_tile0),
    .fence_new_tile1(fence_new_tile1),
    .log_rd_req(log_rd_req),
    .log_rd_index(log_rd_index),
    .log_rd_ack(log_rd_ack),
    .log_rd_data(log_rd_data),
    .log_clear(log_clear),
    .return_flushing(return_flushing),
    .log_count(log_count),
    .log_overflow(log_overflow),
    .sticky(sticky),
    .ev_compared(ev_compared),
    .ev_failed(ev_failed),
    .ev_link_tx_beat(ev_link_tx_beat),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_data(phy_tx_data),
    .phy_tx_beat(phy_tx_beat),
    .phy_tx_seq(phy_tx_seq),
    .phy_tx_ready(phy_tx_ready)
  );

  // registers and ring node
  sse_regs u_regs (
    .clk(core_clk),
    .scan_en(scan_en),
    .rst_n(core_reset_n),
    .ring_req(core_req),
    .ring_address(request_address),
    .ring_write(request_write),
    .ring_write_data(request_write_data),
    .ring_ack(core_ack),
    .ring_read_data(core_read_data),
    .session_enable(session_enable),
    .session_start(session_start),
    .return_enable(return_enable),
    .return_tile(return_tile),
    .credit_init(credit_init),
    .timeout(timeout),
    .ev_committed(ev_committed),
    .ev_crc_error(ev_crc_error),
    .ev_malformed(ev_malformed),
    .ev_aborted(ev_aborted),
    .ev_stray(ev_stray),
    .ev_rx_drop(ev_rx_drop),
    .ev_credit_drop(ev_credit_drop),
    .ev_credit_error(ev_credit_error),
    .ev_load(ev_load),
    .ev_unload(ev_unload),
    .ev_compared(ev_compared),
    .ev_failed(ev_failed),
    .ev_fence(ev_fence),
    .ingress_flushing(ingress_flushing),
    .slots_used(slots_used),
    .egress_idle(egress_idle),
    .tags_outstanding(tags_outstanding),
    .return_flushing(return_flushing),
    .log_count(log_count),
    .log_overflow(log_overflow),
    .sticky(sticky),
    .fenced(fenced),
    .log_rd_req(log_rd_req),
    .log_rd_index(log_rd_index),
    .log_rd_ack(log_rd_ack),
    .log_rd_data(log_rd_data),
    .log_clear(log_clear)
  );

  sse_link_regs u_link_regs (
    .clk(link_clk),
    .scan_en(scan_en),
    .rst_n(link_reset_n),
    .ring_req(link_req),
    .ring_address(request_address),
    .ring_ack(link_ack),
    .ring_read_data(link_read_data),
    .ev_link_rx_beat(ev_link_rx_beat),
    .ev_link_tx_beat(ev_link_tx_beat)
  );

  sse_ring u_ring (
    .clk(ring_clk),
    .scan_en(scan_en),
    .rst_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_ready(ring_out_ready),
    .core_req(core_req),
    .core_ack(core_ack),
    .core_read_data(core_read_data),
    .link_req(link_req),
    .link_ack(link_ack),
    .link_read_data(link_read_data),
    .request_address(request_address),
    .request_write(request_write),
    .request_write_data(request_write_data)
  );

endmodule
