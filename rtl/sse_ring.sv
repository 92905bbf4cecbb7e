module sse_ring (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic        ring_out_ready,

  output logic        core_req,
  input  logic        core_ack,
  input  logic [31:0] core_read_data,
  output logic        link_req,
  input  logic        link_ack,
  input  logic [31:0] link_read_data,
  output logic [7:0]  request_address,
  output logic        request_write,
  output logic [15:0] request_write_data
);

  typedef enum logic [1:0] {
    EMPTY,
    EXECUTE,
    WAIT,
    SEND
  } state_t;

  localparam logic [7:0] BLOCK_CORE = 8'h00;
  localparam logic [7:0] BLOCK_LINK = 8'h01;
  localparam logic [7:0] BLOCK_RING = 8'h02;

  state_t      state;
  logic        in_ready_held;
  logic [63:0] word;
  logic [31:0] scratch;
  logic        core_ack_seen;
  logic        link_ack_seen;
  logic        own_request;
  logic        is_write;
  logic [7:0]  block;
  logic        local_block;
  logic        scratch_selected;
  logic        acknowledged;
  logic        respond;
  logic [31:0] response_data;
  logic        take;
  logic        scratch_load;
  logic        scratch_clk;
  logic        address_clk;
  logic        kind_clk;
  logic        data_clk;

  sse_sync #(.WIDTH(1)) u_core_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_ack),
    .q(core_ack_seen)
  );

  sse_sync #(.WIDTH(1)) u_link_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(link_ack),
    .q(link_ack_seen)
  );

  // word fields
  assign own_request = !ring_in_data[63] && (ring_in_data[61:56] == 6'd0);
  assign is_write = word[62];
  assign block = word[47:40];

  assign ring_out_data = word;
  assign request_address = word[39:32];
  assign request_write = is_write;
  assign request_write_data = word[15:0];

  // The synchronized reset clears the ready register one edge after it falls, so the output
  // is also gated with it. Otherwise a request could be taken at an edge at which the node
  // is already in reset, and lost.
  assign ring_in_ready = in_ready_held && rst_n;

  // node control
  // a request to a core or link register waits until the previous handshake with that domain
  // has ended, so an acknowledge still up from before a ring reset is never taken for a new one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EMPTY;
      in_ready_held <= 1'b0;
      ring_out_valid <= 1'b0;
      core_req <= 1'b0;
      link_req <= 1'b0;
    end else begin
      case (state)
        EMPTY: begin
          if (ring_in_valid && ring_in_ready) begin
            in_ready_held <= 1'b0;
            if (own_request) begin
              state <= EXECUTE;
            end else begin
              ring_out_valid <= 1'b1;
              state <= SEND;
            end
          end else begin
            in_ready_held <= 1'b1;
          end
        end
        EXECUTE: begin
          if (block == BLOCK_CORE) begin
            if (!core_ack_seen) begin
              core_req <= 1'b1;
              state <= WAIT;
            end
          end else if (block == BLOCK_LINK) begin
            if (!link_ack_seen) begin
              link_req <= 1'b1;
              state <= WAIT;
            end
          end else begin
            ring_out_valid <= 1'b1;
            state <= SEND;
          end
        end
        WAIT: begin
          if (acknowledged) begin
            core_req <= 1'b0;
            link_req <= 1'b0;
            ring_out_valid <= 1'b1;
            state <= SEND;
          end
        end
        SEND: begin
          if (ring_out_ready) begin
            ring_out_valid <= 1'b0;
            in_ready_held <= 1'b1;
            state <= EMPTY;
          end
        end
        default: state <= EMPTY;
      endcase
    end
  end

  // word held, turned into the response in place
  assign local_block = block != BLOCK_CORE && block != BLOCK_LINK;
  assign scratch_selected = block == BLOCK_RING && word[39:32] == 8'h00;
  assign acknowledged = (core_req && core_ack_seen) || (link_req && link_ack_seen);
  assign respond = (state == EXECUTE && local_block) || (state == WAIT && acknowledged);

  always_comb begin
    if (core_req) begin
      response_data = core_read_data;
    end else if (link_req) begin
      response_data = link_read_data;
    end else if (scratch_selected) begin
      response_data = scratch;
    end else begin
      response_data = '0;
    end
  end

  // RING_SCRATCH, written in EXECUTE and set by the reset
  assign scratch_load = (state == EXECUTE && scratch_selected && is_write) || !rst_n;

  sse_icg u_scratch_icg (
    .clk(clk),
    .enable(scratch_load),
    .test_enable(scan_en),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= word[31:0];
    end
  end

  // The word is taken from ring_in on the transfer itself, so the edge that takes a ring word
  // is always clocked. Node number and address are loaded only there, kind and the zero
  // field also at a response, and the data also at a read response.
  assign take = state == EMPTY && ring_in_valid && ring_in_ready;

  sse_icg u_address_icg (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    word[61:56] <= ring_in_data[61:56];
    word[47:32] <= ring_in_data[47:32];
  end

  sse_icg u_kind_icg (
    .clk(clk),
    .enable(take || respond),
    .test_enable(scan_en),
    .gated_clk(kind_clk)
  );

  always_ff @(posedge kind_clk) begin
    if (take) begin
      word[63:62] <= ring_in_data[63:62];
      word[55:48] <= ring_in_data[55:48];
    end else begin
      word[63:62] <= {1'b1, is_write};
      word[55:48] <= '0;
    end
  end

  sse_icg u_data_icg (
    .clk(clk),
    .enable(take || (respond && !is_write)),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    word[31:0] <= take ? ring_in_data[31:0] : response_data;
  end

endmodule
