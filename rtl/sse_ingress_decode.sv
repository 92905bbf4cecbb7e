module sse_ingress_decode (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  input  logic         rd_valid,
  input  logic [255:0] rd_data,
  input  logic         rd_sop,
  output logic         rd_take,
  input  logic         rd_flushing,

  output logic         pbuf_we,
  output logic         pbuf_entry,
  output logic [1:0]   pbuf_beat,
  output logic [255:0] pbuf_data,
  output logic         commit_valid,
  output logic         commit_entry,
  output logic [4:0]   commit_slot,
  output logic [15:0]  commit_seq,
  output logic [143:0] commit_mask,
  input  logic         pbuf_release,
  input  logic         slot_release,

  output logic         exp_we,
  output logic [4:0]   exp_slot,
  output logic [1:0]   exp_beat,
  output logic         exp_sel,
  output logic [255:0] exp_data,

  output logic         ev_committed,
  output logic         ev_crc_error,
  output logic         ev_malformed,
  output logic         ev_aborted,
  output logic         ev_stray,
  output logic [5:0]   slots_used
);

  localparam logic [7:0] PACKET_TYPE = 8'hC5;

  // beat register behind the FIFO
  logic         beat_valid;
  logic         beat_sop;
  logic         beat_good;
  logic [255:0] beat_data;
  logic         beat_free;
  logic         beat_consume;
  logic         header_blocked;
  logic         beat_clk;

  // packet in decode
  logic         in_packet;
  logic [3:0]   beat_index;
  logic [15:0]  header_seq;
  logic [143:0] header_mask;
  logic         header_clk;
  logic         header_accept;
  logic         header_reject;
  logic         body;
  logic         stray;
  logic         trailer;
  logic         commit;
  logic         aborted;
  logic [31:0]  crc;

  // free pattern buffer entries and slots
  logic         entry_next;
  logic [4:0]   slot_next;
  logic [1:0]   entries_used;

  assign beat_free = !beat_valid || beat_consume;
  assign rd_take = rd_valid && beat_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (rd_flushing) begin
      beat_valid <= 1'b0;
    end else if (beat_free) begin
      beat_valid <= rd_valid;
    end
  end

  // the header check is made on the way in, so the take decision stays short
  sse_icg u_beat_icg (
    .clk(clk),
    .enable(rd_take),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_sop <= rd_sop;
    beat_data <= rd_data;
    beat_good <= (rd_data[255:248] == PACKET_TYPE) && (|rd_data[143:0]);
  end

  assign header_blocked = beat_sop && beat_good && (entries_used[1] || slots_used[5]);
  assign beat_consume = beat_valid && !header_blocked && !rd_flushing;

  assign header_accept = beat_consume && beat_sop && beat_good;
  assign header_reject = beat_consume && beat_sop && !beat_good;
  assign body = beat_consume && !beat_sop && in_packet;
  assign stray = beat_consume && !beat_sop && !in_packet;
  assign trailer = body && (beat_index == 4'd13);
  assign commit = trailer && (crc == beat_data[31:0]);

  // a header held back for space counts as a packet in decode when a flush meets it
  assign aborted = (beat_consume && beat_sop && in_packet) ||
                   (rd_flushing && (in_packet || (beat_valid && beat_sop && beat_good)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (rd_flushing) begin
      in_packet <= 1'b0;
    end else if (beat_consume && beat_sop) begin
      in_packet <= beat_good;
    end else if (trailer) begin
      in_packet <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      beat_index <= 4'd1;
    end else if (body) begin
      beat_index <= beat_index + 4'd1;
    end
  end

  sse_icg u_header_icg (
    .clk(clk),
    .enable(header_accept),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_seq <= beat_data[247:232];
    header_mask <= beat_data[143:0];
  end

  sse_crc32 u_crc (
    .clk(clk),
    .scan_en(scan_en),
    .beat_take(header_accept || (body && beat_index != 4'd13)),
    .beat_first(header_accept),
    .beat_data(beat_data),
    .crc(crc)
  );

  // writes of scan-in, expected and mask beats
  assign pbuf_we = body && (beat_index <= 4'd4);
  assign pbuf_entry = entry_next;
  assign pbuf_beat = beat_index[1:0] - 2'd1;
  assign pbuf_data = beat_data;
  assign exp_we = body && (beat_index >= 4'd5) && (beat_index <= 4'd12);
  assign exp_slot = slot_next;
  assign exp_beat = beat_index[1:0] - 2'd1;
  assign exp_sel = beat_index >= 4'd9;
  assign exp_data = beat_data;

  // commit and space
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_next <= 1'b0;
      slot_next <= '0;
      entries_used <= '0;
      slots_used <= '0;
    end else begin
      if (commit) begin
        entry_next <= !entry_next;
        slot_next <= slot_next + 5'd1;
      end
      if (commit && !pbuf_release) begin
        entries_used <= entries_used + 2'd1;
      end else if (pbuf_release && !commit) begin
        entries_used <= entries_used - 2'd1;
      end
      if (commit && !slot_release) begin
        slots_used <= slots_used + 6'd1;
      end else if (slot_release && !commit) begin
        slots_used <= slots_used - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      commit_entry <= entry_next;
      commit_slot <= slot_next;
    end
  end

  assign commit_seq = header_seq;
  assign commit_mask = header_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      ev_committed <= 1'b0;
      ev_crc_error <= 1'b0;
      ev_malformed <= 1'b0;
      ev_aborted <= 1'b0;
      ev_stray <= 1'b0;
    end else begin
      commit_valid <= commit;
      ev_committed <= commit;
      ev_crc_error <= trailer && !commit;
      ev_malformed <= header_reject;
      ev_aborted <= aborted;
      ev_stray <= stray;
    end
  end

endmodule
