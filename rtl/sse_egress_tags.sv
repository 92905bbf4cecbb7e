module sse_egress_tags #(
  parameter int NUM_TAGS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         alloc_valid,
  input  logic [$clog2(NUM_TAGS)-1:0] alloc_tag,
  input  logic [7:0]   alloc_tile,
  input  logic [143:0] alloc_onehot,
  input  logic         alloc_last,

  input  logic         finish_valid,
  input  logic [4:0]   finish_slot,
  input  logic         finish_has_tag,
  input  logic [$clog2(NUM_TAGS)-1:0] finish_tag,

  input  logic         skip_valid,
  input  logic [4:0]   skip_slot,

  input  logic         free_valid,
  input  logic [$clog2(NUM_TAGS)-1:0] free_tag,
  input  logic [4:0]   free_slot,
  input  logic [7:0]   free_tile,

  input  logic [$clog2(NUM_TAGS)-1:0] next_tag,
  output logic         next_tag_busy,
  output logic [143:0] tile_busy,
  output logic [5:0]   tags_outstanding,
  output logic         slot_release
);

  localparam int TAG_BITS = $clog2(NUM_TAGS);

  logic [NUM_TAGS-1:0] tag_busy;
  logic [7:0]          owner_tile [NUM_TAGS];
  logic [NUM_TAGS-1:0] tag_newest;
  logic [NUM_TAGS-1:0] tag_ends_slot;
  logic [NUM_TAGS-1:0] same_tile;
  logic [143:0] free_onehot;
  logic         free_clears_tile;
  logic         finish_waits;
  logic [31:0]  slot_done;
  logic [31:0]  slot_done_set;
  logic [4:0]   slot_oldest;
  logic         tile_busy_load;
  logic         tile_busy_clk;

  // tags of the tile being allocated, because only the newest tag of a tile clears its busy bit
  always_comb begin
    for (int k = 0; k < NUM_TAGS; k++) begin
      same_tile[k] = tag_busy[k] && (owner_tile[k] == alloc_tile);
    end
  end

  // each tag keeps its tile in its own block, because synthesis cannot map an array written on several clocks
  for (genvar tag = 0; tag < NUM_TAGS; tag++) begin : gen_tag
    logic       tile_clk;
    logic [7:0] tag_tile;

    sse_icg u_icg (
      .clk(clk),
      .enable(alloc_valid && alloc_tag == TAG_BITS'(tag)),
      .test_enable(scan_en),
      .gated_clk(tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      tag_tile <= alloc_tile;
    end

    assign owner_tile[tag] = tag_tile;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_TAGS; k++) begin
      if (alloc_valid && alloc_tag == TAG_BITS'(k)) begin
        tag_newest[k] <= 1'b1;
      end else if (alloc_valid && same_tile[k]) begin
        tag_newest[k] <= 1'b0;
      end
    end
  end

  // a finished pattern waits for its last tag when that tag is still out
  assign finish_waits = finish_valid && finish_has_tag && tag_busy[finish_tag] &&
                        !(free_valid && free_tag == finish_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_busy <= '0;
      tag_ends_slot <= '0;
    end else begin
      for (int k = 0; k < NUM_TAGS; k++) begin
        if (alloc_valid && alloc_tag == TAG_BITS'(k)) begin
          tag_busy[k] <= 1'b1;
          tag_ends_slot[k] <= alloc_last;
        end else if (free_valid && free_tag == TAG_BITS'(k)) begin
          tag_busy[k] <= 1'b0;
          tag_ends_slot[k] <= 1'b0;
        end else if (finish_waits && finish_tag == TAG_BITS'(k)) begin
          tag_ends_slot[k] <= 1'b1;
        end
      end
    end
  end

  assign next_tag_busy = tag_busy[next_tag];

  // tiles with a tag outstanding
  assign free_clears_tile = free_valid && tag_newest[free_tag];

  sse_egress_decode u_free_decode (
    .valid(free_clears_tile),
    .tile(free_tile),
    .onehot(free_onehot)
  );

  // busy bits change only on a free or an allocation, and the reset must clear them
  assign tile_busy_load = free_valid || alloc_valid || !rst_n;

  sse_icg u_tile_busy_icg (
    .clk(clk),
    .enable(tile_busy_load),
    .test_enable(scan_en),
    .gated_clk(tile_busy_clk)
  );

  always_ff @(posedge tile_busy_clk) begin
    if (!rst_n) begin
      tile_busy <= '0;
    end else begin
      tile_busy <= (tile_busy & ~free_onehot) | alloc_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_outstanding <= '0;
    end else begin
      tags_outstanding <= tags_outstanding + {5'd0, alloc_valid} - {5'd0, free_valid};
    end
  end

  // slots are released in order once done
  always_comb begin
    for (int s = 0; s < 32; s++) begin
      slot_done_set[s] = (free_valid && tag_ends_slot[free_tag] && free_slot == 5'(s)) ||
                         (finish_valid && !finish_waits && finish_slot == 5'(s)) ||
                         (skip_valid && skip_slot == 5'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done <= '0;
      slot_oldest <= '0;
      slot_release <= 1'b0;
    end else begin
      slot_release <= slot_done[slot_oldest];
      if (slot_done[slot_oldest]) begin
        slot_oldest <= slot_oldest + 5'd1;
      end
      for (int s = 0; s < 32; s++) begin
        if (slot_done_set[s]) begin
          slot_done[s] <= 1'b1;
        end else if (slot_done[slot_oldest] && slot_oldest == 5'(s)) begin
          slot_done[s] <= 1'b0;
        end
      end
    end
  end

endmodule
