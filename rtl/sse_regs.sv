module sse_regs (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  input  logic         ring_req,
  input  logic [7:0]   ring_address,
  input  logic         ring_write,
  input  logic [15:0]  ring_write_data,
  output logic         ring_ack,
  output logic [31:0]  ring_read_data,

  output logic         session_enable,
  output logic         session_start,
  output logic         return_enable,
  output logic [7:0]   return_tile,
  output logic [1:0]   credit_init,
  output logic [15:0]  timeout,

  input  logic         ev_committed,
  input  logic         ev_crc_error,
  input  logic         ev_malformed,
  input  logic         ev_aborted,
  input  logic         ev_stray,
  input  logic         ev_rx_drop,
  input  logic         ev_credit_drop,
  input  logic         ev_credit_error,
  input  logic         ev_load,
  input  logic         ev_unload,
  input  logic         ev_compared,
  input  logic         ev_failed,
  input  logic [1:0]   ev_fence,

  input  logic         ingress_flushing,
  input  logic [5:0]   slots_used,
  input  logic         egress_idle,
  input  logic [5:0]   tags_outstanding,
  input  logic         return_flushing,
  input  logic [8:0]   log_count,
  input  logic         log_overflow,
  input  logic [143:0] sticky,
  input  logic [143:0] fenced,

  output logic         log_rd_req,
  output logic [7:0]   log_rd_index,
  input  logic         log_rd_ack,
  input  logic [127:0] log_rd_data,

  output logic         log_clear
);

  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL     = 8'h01;
  localparam logic [7:0] ADDRESS_CREDIT_INIT = 8'h02;
  localparam logic [7:0] ADDRESS_TIMEOUT     = 8'h03;
  localparam logic [7:0] ADDRESS_RETURN_TILE = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h05;
  localparam logic [7:0] ADDRESS_LOG_STATUS  = 8'h20;
  localparam logic [7:0] ADDRESS_LOG_INDEX   = 8'h21;

  localparam int COUNTERS = 13;

  logic        request_seen;
  logic        access;
  logic        write_access;
  logic        log_access;
  logic        session_started;
  logic [31:0] read_value;
  logic [31:0] status_word;
  logic [3:0]  counter_index;
  logic [31:0] counter_value;
  logic [1:0]  word_select;
  logic        read_load;
  logic        read_clk;
  logic        timeout_load;
  logic        timeout_clk;
  logic        return_tile_load;
  logic        return_tile_clk;
  logic        log_index_load;
  logic        log_index_clk;

  logic [1:0]  event_step [COUNTERS];
  logic [1:0]  event_step_next [COUNTERS];
  logic [31:0] counts [COUNTERS];

  // ring handshake
  sse_sync #(.WIDTH(1)) u_ring_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_req),
    .q(request_seen)
  );

  // address, write flag and data are held by the ring node while its request is up
  assign access = request_seen && !ring_ack && !log_rd_req;
  assign write_access = access && ring_write;
  assign log_access = access && !ring_write && (ring_address[7:1] == 7'b0010001 || ring_address[7:1] == 7'b0010010);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_ack <= 1'b0;
      log_rd_req <= 1'b0;
    end else if (log_access) begin
      log_rd_req <= 1'b1;
    end else if (log_rd_req && !request_seen) begin
      // the ring node was reset while the read waited, so the read is dropped unanswered
      log_rd_req <= 1'b0;
      ring_ack <= 1'b0;
    end else if (log_rd_req && log_rd_ack) begin
      log_rd_req <= 1'b0;
      ring_ack <= 1'b1;
    end else if (access) begin
      ring_ack <= 1'b1;
    end else if (ring_ack && !request_seen) begin
      ring_ack <= 1'b0;
    end
  end

  // LOG_DATA0 to LOG_DATA3 sit at 0x22 to 0x25
  assign word_select = ring_address[1:0] ^ 2'b10;

  assign read_load = (log_rd_req && log_rd_ack) || access;

  sse_icg u_read_icg (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (log_rd_req && log_rd_ack) begin
      ring_read_data <= log_rd_data[32 * word_select +: 32];
    end else begin
      ring_read_data <= read_value;
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      session_enable <= 1'b0;
      session_start <= 1'b0;
      session_started <= 1'b0;
      return_enable <= 1'b0;
      credit_init <= 2'd2;
    end else begin
      session_start <= 1'b0;
      if (write_access) begin
        case (ring_address)
          ADDRESS_CONTROL: begin
            session_enable <= ring_write_data[0];
            return_enable <= ring_write_data[1];
            if (ring_write_data[0] && !session_started) begin
              session_start <= 1'b1;
              session_started <= 1'b1;
            end
          end
          ADDRESS_CREDIT_INIT: begin
            if (ring_write_data[1:0] != 2'd0) begin
              credit_init <= ring_write_data[1:0];
            end
          end
          default: ;
        endcase
      end
    end
  end

  // register banks of eight bits or more, each clocked for its own write and for the reset
  assign timeout_load = (write_access && ring_address == ADDRESS_TIMEOUT) || !rst_n;
  assign return_tile_load = (write_access && ring_address == ADDRESS_RETURN_TILE) || !rst_n;
  assign log_index_load = (write_access && ring_address == ADDRESS_LOG_INDEX) || !rst_n;

  sse_icg u_timeout_icg (
    .clk(clk),
    .enable(timeout_load),
    .test_enable(scan_en),
    .gated_clk(timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (!rst_n) begin
      timeout <= 16'd1024;
    end else begin
      timeout <= ring_write_data[15:0];
    end
  end

  sse_icg u_return_tile_icg (
    .clk(clk),
    .enable(return_tile_load),
    .test_enable(scan_en),
    .gated_clk(return_tile_clk)
  );

  always_ff @(posedge return_tile_clk) begin
    if (!rst_n) begin
      return_tile <= '0;
    end else begin
      return_tile <= ring_write_data[7:0];
    end
  end

  sse_icg u_log_index_icg (
    .clk(clk),
    .enable(log_index_load),
    .test_enable(scan_en),
    .gated_clk(log_index_clk)
  );

  always_ff @(posedge log_index_clk) begin
    if (!rst_n) begin
      log_rd_index <= '0;
    end else begin
      log_rd_index <= ring_write_data[7:0];
    end
  end

  // counters
  // event pulses are registered first, because they come from every corner of the block
  assign event_step_next[0] = {1'b0, ev_committed};
  assign event_step_next[1] = {1'b0, ev_crc_error};
  assign event_step_next[2] = {1'b0, ev_malformed};
  assign event_step_next[3] = {1'b0, ev_aborted};
  assign event_step_next[4] = {1'b0, ev_stray};
  assign event_step_next[5] = {1'b0, ev_rx_drop};
  assign event_step_next[6] = {1'b0, ev_credit_drop};
  assign event_step_next[7] = {1'b0, ev_credit_error};
  assign event_step_next[8] = {1'b0, ev_load};
  assign event_step_next[9] = {1'b0, ev_unload};
  assign event_step_next[10] = {1'b0, ev_compared};
  assign event_step_next[11] = {1'b0, ev_failed};
  assign event_step_next[12] = ev_fence;

  // a counter is clocked only for a registered event and for the reset
  // each counter keeps its register in its own block, because synthesis cannot map an array written on several clocks
  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic        counter_clk;
    logic [31:0] counter;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_step[index] <= '0;
      end else begin
        event_step[index] <= event_step_next[index];
      end
    end

    sse_icg u_icg (
      .clk(clk),
      .enable((|event_step[index]) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        counter <= '0;
      end else begin
        counter <= counter + {30'd0, event_step[index]};
      end
    end

    assign counts[index] = counter;
  end

  // read multiplexer
  assign counter_index = ring_address[3:0];
  assign counter_value = counts[counter_index];

  assign status_word[0] = session_started;
  assign status_word[1] = ingress_flushing;
  assign status_word[2] = return_flushing;
  assign status_word[3] = log_overflow;
  assign status_word[4] = egress_idle && (tags_outstanding == 6'd0);
  assign status_word[7:5] = '0;
  assign status_word[13:8] = tags_outstanding;
  assign status_word[15:14] = '0;
  assign status_word[21:16] = slots_used;
  assign status_word[31:22] = '0;

  // LOG_CONTROL: a write with bit 0 set empties the log while the engine is idle
  assign log_clear = write_access && ring_address == 8'h26 && ring_write_data[0] && status_word[4];

  always_comb begin
    case (ring_address)
      ADDRESS_ID: read_value = 32'h5353_4531;
      ADDRESS_CONTROL: read_value = {30'd0, return_enable, session_enable};
      ADDRESS_CREDIT_INIT: read_value = {30'd0, credit_init};
      ADDRESS_TIMEOUT: read_value = {16'd0, timeout};
      ADDRESS_RETURN_TILE: read_value = {24'd0, return_tile};
      ADDRESS_STATUS: read_value = status_word;
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C: read_value = counter_value;
      ADDRESS_LOG_STATUS: read_value = {log_overflow, 22'd0, log_count};
      ADDRESS_LOG_INDEX: read_value = {24'd0, log_rd_index};
      8'h30: read_value = sticky[31:0];
      8'h31: read_value = sticky[63:32];
      8'h32: read_value = sticky[95:64];
      8'h33: read_value = sticky[127:96];
      8'h34: read_value = {16'd0, sticky[143:128]};
      8'h38: read_value = fenced[31:0];
      8'h39: read_value = fenced[63:32];
      8'h3A: read_value = fenced[95:64];
      8'h3B: read_value = fenced[127:96];
      8'h3C: read_value = {16'd0, fenced[143:128]};
      default: read_value = '0;
    endcase
  end

endmodule
