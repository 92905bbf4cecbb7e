module sse_compare (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         link_clk,
  input  logic         link_rst_n,

  input  logic         take_valid,
  input  logic         timeout_valid,
  input  logic [4:0]   take_tag,
  input  logic [1:0]   take_beat,
  input  logic [7:0]   take_tile,
  input  logic [15:0]  take_seq,
  input  logic         take_return,
  input  logic [2:0]   skip_count,
  input  logic [255:0] rob_data,
  input  logic [255:0] expected_data,
  input  logic [255:0] mask_data,

  input  logic         rec_valid,
  input  logic [1:0]   rec_kind,
  input  logic [15:0]  rec_seq,
  input  logic [7:0]   rec_tile,
  output logic         rec_ack,

  output logic         return_room,
  input  logic         return_reserve,

  input  logic [1:0]   fence_new_valid,
  input  logic [7:0]   fence_new_tile0,
  input  logic [7:0]   fence_new_tile1,

  input  logic         log_rd_req,
  input  logic [7:0]   log_rd_index,
  output logic         log_rd_ack,
  output logic [127:0] log_rd_data,
  input  logic         log_clear,

  output logic         return_flushing,
  output logic [8:0]   log_count,
  output logic         log_overflow,
  output logic [143:0] sticky,

  output logic         ev_compared,
  output logic         ev_failed,
  output logic         ev_link_tx_beat,

  output logic         phy_tx_valid,
  output logic [255:0] phy_tx_data,
  output logic [1:0]   phy_tx_beat,
  output logic [7:0]   phy_tx_seq,
  input  logic         phy_tx_ready
);

  // four slices, only any, count and first index leave a slice
  logic [255:0] returned;
  logic [3:0]   slice_any;
  logic [3:0]   slice_any_sixth;
  logic [6:0]   slice_count [4];
  logic [5:0]   slice_first [4];

  for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
    sse_compare_slice u_slice (
      .clk(clk),
      .rob_data(rob_data[64 * slice +: 64]),
      .expected_data(expected_data[64 * slice +: 64]),
      .mask_data(mask_data[64 * slice +: 64]),
      .returned(returned[64 * slice +: 64]),
      .slice_any(slice_any[slice]),
      .slice_count(slice_count[slice]),
      .slice_first(slice_first[slice])
    );
  end

  always_ff @(posedge clk) begin
    slice_any_sixth <= slice_any;
  end

  // pipeline control, stages 2 to 6 after the take
  logic        take_second;
  logic        take_third;
  logic        take_fourth;
  logic        take_fifth;
  logic        timeout_second;
  logic        timeout_third;
  logic        timeout_fourth;
  logic        timeout_fifth;
  logic        timeout_sixth;
  logic        return_second;
  logic        return_write;
  logic        fail_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_second <= 1'b0;
      take_third <= 1'b0;
      take_fourth <= 1'b0;
      take_fifth <= 1'b0;
      ev_compared <= 1'b0;
      timeout_second <= 1'b0;
      timeout_third <= 1'b0;
      timeout_fourth <= 1'b0;
      timeout_fifth <= 1'b0;
      timeout_sixth <= 1'b0;
      return_write <= 1'b0;
      fail_flag <= 1'b0;
    end else begin
      take_second <= take_valid;
      take_third <= take_second;
      take_fourth <= take_third;
      take_fifth <= take_fourth;
      ev_compared <= take_fifth;
      timeout_second <= timeout_valid;
      timeout_third <= timeout_second;
      timeout_fourth <= timeout_third;
      timeout_fifth <= timeout_fourth;
      timeout_sixth <= timeout_fifth;
      return_write <= take_second & return_second;
      fail_flag <= take_fifth & (|slice_any);
    end
  end

  assign ev_failed = fail_flag;

  // record fields travel with the beat
  logic [30:0] info_second;
  logic [30:0] info_third;
  logic [30:0] info_fourth;
  logic [30:0] info_fifth;
  logic [30:0] info_sixth;

  always_ff @(posedge clk) begin
    info_second <= {take_tag, take_beat, take_tile, take_seq};
    return_second <= take_return;
    info_third <= info_second;
    info_fourth <= info_third;
    info_fifth <= info_fourth;
    info_sixth <= info_fifth;
  end

  // fail count and first failing bit
  logic [7:0] low_count;
  logic [7:0] high_count;
  logic [8:0] fail_count;
  logic [7:0] fail_first;

  assign low_count = {1'b0, slice_count[0]} + {1'b0, slice_count[1]};
  assign high_count = {1'b0, slice_count[2]} + {1'b0, slice_count[3]};
  assign fail_count = {1'b0, low_count} + {1'b0, high_count};

  always_comb begin
    fail_first = 8'd0;
    for (int slice = 3; slice >= 0; slice--) begin
      if (slice_any_sixth[slice]) begin
        fail_first = {2'(slice), slice_first[slice]};
      end
    end
  end

  // fail log
  sse_log u_log (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .stage_fail(fail_flag),
    .stage_timeout(timeout_sixth),
    .stage_count(fail_count),
    .stage_first(fail_first),
    .stage_seq(info_sixth[15:0]),
    .stage_tile(info_sixth[23:16]),
    .stage_beat(info_sixth[25:24]),
    .stage_tag(info_sixth[30:26]),
    .rec_valid(rec_valid),
    .rec_kind(rec_kind),
    .rec_seq(rec_seq),
    .rec_tile(rec_tile),
    .rec_ack(rec_ack),
    .log_rd_req(log_rd_req),
    .log_clear(log_clear),
    .log_rd_index(log_rd_index),
    .log_rd_ack(log_rd_ack),
    .log_rd_data(log_rd_data),
    .log_count(log_count),
    .log_overflow(log_overflow)
  );

  // sticky fail bits
  // one gate covers the bank, since no bit changes without a fail flag, a fence or the reset
  logic sticky_load;
  logic sticky_clk;

  assign sticky_load = fail_flag | (|fence_new_valid) | ~rst_n;

  sse_icg u_sticky_icg (
    .clk(clk),
    .enable(sticky_load),
    .test_enable(scan_en),
    .gated_clk(sticky_clk)
  );

  always_ff @(posedge sticky_clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      for (int tile = 0; tile < 144; tile++) begin
        if ((fail_flag && info_sixth[23:16] == 8'(tile)) || (fence_new_valid[0] && fence_new_tile0 == 8'(tile)) || (fence_new_valid[1] && fence_new_tile1 == 8'(tile))) begin
          sticky[tile] <= 1'b1;
        end
      end
    end
  end

  // return fifo
  logic [6:0]   write_free;
  logic         write_flushing;
  logic         read_valid;
  logic [255:0] read_data;
  logic [9:0]   read_side;
  logic         read_take;

  // the read side reports empty while it flushes, so its flush flag is not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic         read_flushing;
  /* verilator lint_on UNUSEDSIGNAL */

  sse_fifo_2clk #(
    .SIDE_WIDTH(10)
  ) u_return (
    .scan_en(scan_en),
    .wr_clk(clk),
    .wr_rst_n(rst_n),
    .wr_valid(return_write),
    .wr_data(returned),
    .wr_side({info_third[25:24], info_third[7:0]}),
    .wr_free(write_free),
    .wr_flushing(write_flushing),
    .rd_clk(link_clk),
    .rd_rst_n(link_rst_n),
    .rd_valid(read_valid),
    .rd_data(read_data),
    .rd_side(read_side),
    .rd_take(read_take),
    .rd_flushing(read_flushing)
  );

  assign return_flushing = write_flushing;

  sse_compare_transmit u_transmit (
    .clk(link_clk),
    .scan_en(scan_en),
    .rst_n(link_rst_n),
    .rd_valid(read_valid),
    .rd_data(read_data),
    .rd_side(read_side),
    .rd_take(read_take),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_data(phy_tx_data),
    .phy_tx_beat(phy_tx_beat),
    .phy_tx_seq(phy_tx_seq),
    .phy_tx_ready(phy_tx_ready),
    .ev_link_tx_beat(ev_link_tx_beat)
  );

  // return fifo reservation
  // a written beat gives up its reservation one cycle late, when wr_free first shows the write
  logic       release_last;
  logic [7:0] reserved;
  logic [7:0] reserved_next;

  assign reserved_next = reserved + (return_reserve ? 8'd4 : 8'd0) - 8'(skip_count) - 8'(release_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_last <= 1'b0;
      reserved <= 8'd0;
      return_room <= 1'b0;
    end else begin
      release_last <= return_write;
      reserved <= reserved_next;
      return_room <= ~write_flushing & ({2'b0, write_free} >= {1'b0, reserved_next} + 9'd4);
    end
  end

  // every take gives its fail flag five edges after the take is registered
  assert property (@(posedge clk) disable iff (!rst_n) !($past(take_valid, 5) && $past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1)) || ev_compared);
  assert property (@(posedge clk) disable iff (!rst_n) !ev_compared || $past(take_valid, 5));
  assert property (@(posedge clk) disable iff (!rst_n) !fail_flag || ev_compared);
  assert property (@(posedge clk) disable iff (!rst_n) {1'b0, reserved} + (return_reserve ? 9'd4 : 9'd0) >= 9'(skip_count) + 9'(release_last));

endmodule
