module sse_log (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  input  logic         stage_fail,
  input  logic         stage_timeout,
  input  logic [8:0]   stage_count,
  input  logic [7:0]   stage_first,
  input  logic [15:0]  stage_seq,
  input  logic [7:0]   stage_tile,
  input  logic [1:0]   stage_beat,
  input  logic [4:0]   stage_tag,

  input  logic         rec_valid,
  input  logic [1:0]   rec_kind,
  input  logic [15:0]  rec_seq,
  input  logic [7:0]   rec_tile,
  output logic         rec_ack,

  input  logic         log_rd_req,
  input  logic [7:0]   log_rd_index,
  output logic         log_rd_ack,
  output logic [127:0] log_rd_data,

  // LOG_CONTROL bit 0, already qualified by the engine being idle
  input  logic         log_clear,

  output logic [8:0]   log_count,
  output logic         log_overflow
);

  // port arbitration: pipeline records first, then egress records, then ring reads
  logic stage_record;
  logic record_request;
  logic [8:0] count_start;
  logic log_full;
  logic write;
  logic read_pending;
  logic read_start;

  assign stage_record = stage_fail | stage_timeout;
  assign rec_ack = rec_valid & ~stage_record;
  assign record_request = stage_record | rec_valid;
  // a clear empties the log first, so a record in the clear's cycle is written at index 0
  assign count_start = log_clear ? 9'd0 : log_count;
  assign log_full = count_start[8];
  assign write = record_request & ~log_full;
  assign read_start = log_rd_req & ~write & ~read_pending & ~log_rd_ack;

  // record layout
  logic [127:0] record;

  always_comb begin
    record = '0;
    record[8:0] = stage_fail ? stage_count : 9'd0;
    record[23:16] = stage_fail ? stage_first : 8'd0;
    record[47:32] = stage_record ? stage_seq : rec_seq;
    record[55:48] = stage_record ? stage_tile : rec_tile;
    record[57:56] = stage_record ? stage_beat : 2'd0;
    record[62:58] = stage_record ? stage_tag : 5'd0;
    record[65:64] = stage_timeout ? 2'd1 : (stage_fail ? 2'd0 : rec_kind);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_count <= 9'd0;
      log_overflow <= 1'b0;
      read_pending <= 1'b0;
      log_rd_ack <= 1'b0;
    end else begin
      log_count <= count_start + 9'(write);
      log_overflow <= (log_overflow & ~log_clear) | (record_request & log_full);
      read_pending <= read_start;
      log_rd_ack <= read_pending;
    end
  end

  // macro port registers
  logic         port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [127:0] port_data;
  logic         read_written;
  logic [127:0] read_data;

  always_ff @(posedge clk) begin
    port_enable <= write | read_start;
    port_write <= write;
    port_address <= write ? count_start[7:0] : log_rd_index;
    port_data <= record;
  end

  // a record not written since the core reset reads as zero
  always_ff @(posedge clk) begin
    if (read_start) begin
      read_written <= {1'b0, log_rd_index} < log_count;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : gen_half
    sse_mem_sp256 u_mem (
      .clk(clk),
      .scan_en(scan_en),
      .enable(port_enable),
      .write_enable(port_write),
      .address(port_address),
      .write_data(port_data[64 * half +: 64]),
      .read_data(read_data[64 * half +: 64])
    );
  end

  assign log_rd_data = read_data & {128{read_written}};

endmodule
