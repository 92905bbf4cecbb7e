module sse_fifo_2clk #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  scan_en,

  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_valid,
  input  logic [255:0]          wr_data,
  input  logic [SIDE_WIDTH-1:0] wr_side,
  output logic [6:0]            wr_free,
  output logic                  wr_flushing,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  output logic [255:0]          rd_data,
  output logic [SIDE_WIDTH-1:0] rd_side,
  input  logic                  rd_take,
  output logic                  rd_flushing
);

  // a flush lasts at least sixteen cycles of its side and clears the pointer in the ninth, which gives
  // the far side time to stop as long as the two clock periods are within a factor of two of each other
  localparam logic [3:0] CLEAR_COUNT = 4'd8;

  logic                  wr_flush;
  logic [3:0]            wr_flush_count;
  logic                  wr_run;
  logic                  wr_active;
  logic                  wr_clear;
  logic                  wr_write;
  logic [6:0]            wr_ptr;
  logic [6:0]            wr_ptr_next;
  logic [6:0]            wr_gray;
  logic [6:0]            wr_gray_seen;
  logic                  wr_flush_seen;
  logic                  wr_ack;
  logic                  wr_ack_seen;
  logic [6:0]            wr_seen_bin;
  logic [6:0]            free_stay;
  logic [6:0]            free_step;

  logic                  rd_flush;
  logic [3:0]            rd_flush_count;
  logic                  rd_run;
  logic                  rd_active;
  logic                  rd_clear;
  logic                  rd_fetch;
  logic                  rd_taken;
  logic [6:0]            rd_ptr;
  logic [6:0]            rd_ptr_next;
  logic [6:0]            fetch_ptr;
  logic [6:0]            rd_gray;
  logic [6:0]            rd_gray_seen;
  logic                  rd_flush_seen;
  logic                  rd_ack;
  logic                  rd_ack_seen;
  logic [6:0]            rd_seen_bin;

  logic [SIDE_WIDTH-1:0] side_column [64];

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // crossings
  sse_sync #(.WIDTH(7)) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_seen)
  );

  sse_sync #(.WIDTH(1)) u_wr_flush_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_flush),
    .q(wr_flush_seen)
  );

  sse_sync #(.WIDTH(7)) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_seen)
  );

  sse_sync #(.WIDTH(1)) u_rd_flush_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_flush),
    .q(rd_flush_seen)
  );

  sse_sync #(.WIDTH(1)) u_wr_ack_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_ack),
    .q(wr_ack_seen)
  );

  sse_sync #(.WIDTH(1)) u_rd_ack_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_ack),
    .q(rd_ack_seen)
  );

  // write side flush
  // A local reset or a new flush of the read side starts one. The pointer is cleared only after the
  // read side has had time to stop, because a jump of a Gray pointer is not safe to synchronize.
  // wr_ack is high while this side sees the read side in a flush, and answers that flush. A flush
  // ends only while this side sees the read side's flush or its answer, so that with the read
  // clock stopped it waits for that clock instead of leaving the read side with its old pointer.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_flush <= 1'b1;
      wr_flush_count <= '0;
      wr_ack <= 1'b0;
      wr_run <= 1'b0;
    end else begin
      wr_ack <= rd_flush_seen;
      wr_run <= !wr_flush && !rd_flush_seen;
      if (rd_flush_seen && !wr_ack) begin
        wr_flush <= 1'b1;
        wr_flush_count <= '0;
      end else if (wr_flush) begin
        if (wr_flush_count != 4'hF) begin
          wr_flush_count <= wr_flush_count + 4'd1;
        end else if (rd_ack_seen || wr_ack) begin
          wr_flush <= 1'b0;
        end
      end
    end
  end

  assign wr_active = wr_run && !wr_flush && !rd_flush_seen;
  assign wr_clear = wr_flush && (wr_flush_count == CLEAR_COUNT);

  // write pointer
  assign wr_write = wr_valid && (wr_free != 7'd0);
  assign wr_ptr_next = wr_clear ? 7'd0 : wr_ptr + {6'd0, wr_write};

  always_ff @(posedge wr_clk) begin
    wr_ptr <= wr_ptr_next;
    wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
  end

  // free entries
  always_ff @(posedge wr_clk) begin
    rd_seen_bin <= gray_to_binary(rd_gray_seen);
  end

  // 64 minus the occupancy is the difference read minus write with bit 6 inverted
  assign free_stay = (rd_seen_bin - wr_ptr) ^ 7'h40;
  assign free_step = (rd_seen_bin - wr_ptr - 7'd1) ^ 7'h40;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_free <= '0;
      wr_flushing <= 1'b1;
    end else begin
      wr_free <= !wr_active ? 7'd0 : (wr_write ? free_step : free_stay);
      wr_flushing <= !wr_active;
    end
  end

  // storage
  for (genvar k = 0; k < 4; k++) begin : gen_lane
    sse_mem_rf64 u_mem (
      .scan_en(scan_en),
      .write_clk(wr_clk),
      .write_enable(wr_write),
      .write_address(wr_ptr[5:0]),
      .write_data(wr_data[64*k +: 64]),
      .read_clk(rd_clk),
      .read_enable(rd_fetch),
      .read_address(fetch_ptr[5:0]),
      .read_data(rd_data[64*k +: 64])
    );
  end

  // a sideband of eight bits or more gets one gate for the column, which stays a single memory
  if (SIDE_WIDTH >= 8) begin : gen_side_gated
    logic column_clk;

    sse_icg u_icg (
      .clk(wr_clk),
      .enable(wr_write),
      .test_enable(scan_en),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk) begin
      side_column[wr_ptr[5:0]] <= wr_side;
    end
  end else begin : gen_side_held
    always_ff @(posedge wr_clk) begin
      if (wr_write) begin
        side_column[wr_ptr[5:0]] <= wr_side;
      end
    end
  end

  // read side flush
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_flush <= 1'b1;
      rd_flush_count <= '0;
      rd_ack <= 1'b0;
      rd_run <= 1'b0;
    end else begin
      rd_ack <= wr_flush_seen;
      rd_run <= !rd_flush && !wr_flush_seen;
      if (wr_flush_seen && !rd_ack) begin
        rd_flush <= 1'b1;
        rd_flush_count <= '0;
      end else if (rd_flush) begin
        if (rd_flush_count != 4'hF) begin
          rd_flush_count <= rd_flush_count + 4'd1;
        end else if (wr_ack_seen || rd_ack) begin
          rd_flush <= 1'b0;
        end
      end
    end
  end

  assign rd_active = rd_run && !rd_flush && !wr_flush_seen;
  assign rd_clear = rd_flush && (rd_flush_count == CLEAR_COUNT);

  // read pointers
  // the macro output register holds the head entry, so fetch_ptr runs one entry ahead of rd_ptr
  // while rd_valid is high
  always_ff @(posedge rd_clk) begin
    wr_seen_bin <= gray_to_binary(wr_gray_seen);
  end

  assign rd_taken = rd_take && rd_valid;
  assign rd_fetch = rd_active && (rd_taken || !rd_valid) && (fetch_ptr != wr_seen_bin);
  assign rd_ptr_next = rd_clear ? 7'd0 : rd_ptr + {6'd0, rd_taken};

  always_ff @(posedge rd_clk) begin
    rd_ptr <= rd_ptr_next;
    rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    if (rd_clear) begin
      fetch_ptr <= '0;
    end else if (rd_fetch) begin
      fetch_ptr <= fetch_ptr + 7'd1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
      rd_flushing <= 1'b1;
    end else begin
      rd_flushing <= !rd_active;
      if (!rd_active) begin
        rd_valid <= 1'b0;
      end else if (rd_fetch) begin
        rd_valid <= 1'b1;
      end else if (rd_taken) begin
        rd_valid <= 1'b0;
      end
    end
  end

  // sideband, qualified by the synchronized write pointer through rd_fetch
  if (SIDE_WIDTH >= 8) begin : gen_read_side_gated
    logic side_clk;

    sse_icg u_icg (
      .clk(rd_clk),
      .enable(rd_fetch),
      .test_enable(scan_en),
      .gated_clk(side_clk)
    );

    always_ff @(posedge side_clk) begin
      rd_side <= side_column[fetch_ptr[5:0]];
    end
  end else begin : gen_read_side_held
    always_ff @(posedge rd_clk) begin
      if (rd_fetch) begin
        rd_side <= side_column[fetch_ptr[5:0]];
      end
    end
  end

endmodule
