module sse_crc32 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         beat_take,
  input  logic         beat_first,
  input  logic [255:0] beat_data,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLY = 32'h04C11DB7;

  // row j of each matrix selects the data or state bits whose parity gives bit j after a 256-bit step
  // the rows are kept flat (256 or 32 bits each) because Icarus has no packed array parameters
  function automatic logic [32*256-1:0] data_rows();
    logic [32*256-1:0] rows;
    logic [255:0]      feedback;
    rows = '0;
    for (int i = 255; i >= 0; i--) begin
      feedback = rows[256*31 +: 256];
      feedback[i] = !feedback[i];
      for (int j = 31; j > 0; j--) begin
        rows[256*j +: 256] = POLY[j] ? (rows[256*(j-1) +: 256] ^ feedback) : rows[256*(j-1) +: 256];
      end
      rows[0 +: 256] = feedback;
    end
    return rows;
  endfunction

  function automatic logic [32*32-1:0] state_rows();
    logic [32*32-1:0] rows;
    logic [31:0]      feedback;
    for (int j = 0; j < 32; j++) begin
      rows[32*j +: 32] = 32'd1 << j;
    end
    for (int i = 0; i < 256; i++) begin
      feedback = rows[32*31 +: 32];
      for (int j = 31; j > 0; j--) begin
        rows[32*j +: 32] = POLY[j] ? (rows[32*(j-1) +: 32] ^ feedback) : rows[32*(j-1) +: 32];
      end
      rows[0 +: 32] = feedback;
    end
    return rows;
  endfunction

  function automatic logic [31:0] initial_step();
    logic [32*32-1:0] rows;
    logic [31:0]      step;
    rows = state_rows();
    for (int j = 0; j < 32; j++) begin
      step[j] = ^rows[32*j +: 32];
    end
    return step;
  endfunction

  localparam logic [32*256-1:0] DATA_ROWS = data_rows();
  localparam logic [32*32-1:0]  STATE_ROWS = state_rows();
  localparam logic [31:0]       INITIAL_STEP = initial_step();

  logic [31:0] data_term;
  logic [31:0] data_term_next;
  logic [31:0] state_term;
  logic [31:0] state;
  logic        fold;
  logic        fold_first;
  logic        data_clk;
  logic        state_clk;

  // the data part of a beat is registered and folded into the state in the next cycle
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      data_term_next[j] = ^(beat_data & DATA_ROWS[256*j +: 256]);
      state_term[j] = ^(state & STATE_ROWS[32*j +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    fold <= beat_take;
    fold_first <= beat_first;
  end

  // data term and state load only for a fold, because crc shows the held state otherwise
  sse_icg u_data_icg (
    .clk(clk),
    .enable(beat_take),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_term <= data_term_next;
  end

  sse_icg u_state_icg (
    .clk(clk),
    .enable(fold),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= crc;
  end

  assign crc = fold ? ((fold_first ? INITIAL_STEP : state_term) ^ data_term) : state;

endmodule
