package sse_model_pkg;

  localparam int TILES = 144;
  localparam int TAGS = 32;
  localparam int SLOTS = 32;
  localparam int LOG_RECORDS = 256;
  localparam int RETURN_ENTRIES = 64;

  // beats that the link side may hold outside the return FIFO
  localparam int RETURN_STAGING = 4;

  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [7:0] PACKET_TYPE = 8'hC5;
  localparam logic [31:0] ID_VALUE = 32'h53534531;

  localparam int KIND_COMPARE = 0;
  localparam int KIND_HEAD_TIMEOUT = 1;
  localparam int KIND_LOAD_CREDIT = 2;
  localparam int KIND_UNLOAD_CREDIT = 3;

  localparam int RING_READ = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_READ_RESPONSE = 2;
  localparam int RING_WRITE_RESPONSE = 3;

  // register map
  localparam int REG_ID = 'h000;
  localparam int REG_CONTROL = 'h001;
  localparam int REG_CREDIT_INIT = 'h002;
  localparam int REG_TIMEOUT = 'h003;
  localparam int REG_RETURN_TILE = 'h004;
  localparam int REG_STATUS = 'h005;
  localparam int REG_COUNT_BASE = 'h010;
  localparam int REG_LOG_STATUS = 'h020;
  localparam int REG_LOG_INDEX = 'h021;
  localparam int REG_LOG_DATA0 = 'h022;
  localparam int REG_LOG_CONTROL = 'h026;
  localparam int REG_STICKY_FAIL0 = 'h030;
  localparam int REG_FENCE0 = 'h038;
  localparam int REG_LINK_RX_BEATS = 'h100;
  localparam int REG_LINK_TX_BEATS = 'h101;
  localparam int REG_RING_SCRATCH = 'h200;

  // counters, in address order from REG_COUNT_BASE
  localparam int CNT_COMMITTED = 0;
  localparam int CNT_CRC_ERROR = 1;
  localparam int CNT_MALFORMED = 2;
  localparam int CNT_ABORTED = 3;
  localparam int CNT_STRAY = 4;
  localparam int CNT_RX_DROP = 5;
  localparam int CNT_CREDIT_DROP = 6;
  localparam int CNT_CREDIT_ERROR = 7;
  localparam int CNT_LOADS = 8;
  localparam int CNT_UNLOADS = 9;
  localparam int CNT_COMPARED = 10;
  localparam int CNT_FAILED = 11;
  localparam int CNT_NO_RESPONSE = 12;
  localparam int COUNTERS = 13;

  typedef logic [255:0] beat_t;
  typedef logic [143:0] mask_t;
  typedef logic [127:0] record_t;

  function automatic logic [31:0] crc_update(logic [31:0] crc, beat_t data);
    for (int i = 255; i >= 0; i--) begin
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ data[i]) ? CRC_POLY : 32'h0);
    end
    return crc;
  endfunction

  function automatic record_t make_record(int kind, int count, int first, int seq, int tile, int beat, int tag);
    record_t record;
    record = '0;
    record[8:0] = 9'(count);
    record[23:16] = 8'(first);
    record[47:32] = 16'(seq);
    record[55:48] = 8'(tile);
    record[57:56] = 2'(beat);
    record[62:58] = 5'(tag);
    record[65:64] = 2'(kind);
    return record;
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("kind %0d seq %04h tile %0d beat %0d tag %0d count %0d first %0d",
                     record[65:64], record[47:32], record[55:48], record[57:56], record[62:58],
                     record[8:0], record[23:16]);
  endfunction

  function automatic logic [63:0] ring_word(int kind, int node, int address, logic [31:0] data);
    return {2'(kind), 6'(node), 8'h00, 16'(address), data};
  endfunction

  function automatic int lowest_set(beat_t value);
    for (int i = 0; i < 256; i++) begin
      if (value[i]) return i;
    end
    return 0;
  endfunction

  class pattern;
    logic [15:0] seq;
    mask_t mask;
    beat_t scan_in[4];
    beat_t expected[4];
    beat_t care[4];
    int slot;
    mask_t load_mask;
    int load_flits;
    bit resolved;
    bit maybe;
    bit lost;
    int next_tile;
    int unloads;

    function new();
      seq = '0;
      mask = '0;
      foreach (scan_in[i]) begin
        scan_in[i] = '0;
        expected[i] = '0;
        care[i] = '0;
      end
      slot = 0;
      load_mask = '0;
      load_flits = 0;
      resolved = 0;
      maybe = 0;
      lost = 0;
      next_tile = 0;
      unloads = 0;
    endfunction
  endclass

  // a test port packet as beats with their start flags
  class packet;
    beat_t beats[$];
    bit sops[$];
    pattern source;

    function new();
      source = null;
    endfunction

    function void build(pattern source_pattern, logic [7:0] packet_type, logic [87:0] filler,
                        logic [223:0] trailer_filler, bit corrupt_crc);
      beat_t header;
      logic [31:0] crc;
      source = source_pattern;
      header = {packet_type, source.seq, filler, source.mask};
      beats.delete();
      sops.delete();
      beats.push_back(header);
      for (int i = 0; i < 4; i++) beats.push_back(source.scan_in[i]);
      for (int i = 0; i < 4; i++) beats.push_back(source.expected[i]);
      for (int i = 0; i < 4; i++) beats.push_back(source.care[i]);
      crc = 32'hFFFFFFFF;
      foreach (beats[i]) crc = crc_update(crc, beats[i]);
      if (corrupt_crc) crc = crc ^ 32'h00010000;
      beats.push_back({trailer_filler, crc});
      foreach (beats[i]) sops.push_back(i == 0);
    endfunction
  endclass

  // one response of the selected tile, followed from its takes to phy_tx
  class tester_response;
    logic [7:0] seq;
    int taken;
    int delivered;
    bit accepted;

    function new(logic [7:0] response_seq);
      seq = response_seq;
      taken = 0;
      delivered = 0;
      accepted = 0;
    endfunction
  endclass

  class tag_entry;
    bit busy;
    bit ever;
    pattern owner;
    int tile;
    bit marked;
    bit received[4];
    beat_t data[4];
    int beats_coming;
    int unload_cycle;
    int freed_cycle;
    bit timed_out;
    tester_response response;

    function new();
      busy = 0;
      ever = 0;
      owner = null;
      tile = 0;
      marked = 0;
      foreach (received[i]) begin
        received[i] = 0;
        data[i] = '0;
      end
      beats_coming = 4;
      unload_cycle = 0;
      freed_cycle = 0;
      timed_out = 0;
      response = null;
    endfunction
  endclass

  class misc_record;
    record_t record;
    int after_compares;
  endclass

  class return_beat;
    beat_t data;
    int beat;
    logic [7:0] seq;
    int take_cycle;
    tester_response response;
  endclass

  class returned_credit;
    int vc;
    int tile;
  endclass

  class sse_model;

    // core registers
    bit session_enable;
    bit return_enable;
    bit session_started;
    int credit_init;
    int timeout;
    logic [31:0] control_posted;
    bit control_posted_valid;
    int return_tile;
    int log_index;
    logic [31:0] scratch;
    int unsigned counter[COUNTERS];
    int unsigned link_rx_beats;
    int unsigned link_tx_beats;

    // tiles
    bit sticky[TILES];
    bit fence_pred[TILES];
    bit fence_seen[TILES];
    bit doomed[TILES];
    int expect_kind[TILES];
    int credit[TILES][2];
    int last_load_cycle[TILES];
    int last_arrival[TILES];
    int last_head_pass[TILES];
    int previous_unload_cycle;
    int timeout_write_cycle;
    bit tags_full;
    int tags_free_cycle;
    int head_delay_until;
    int fence_cycle[TILES];
    int fence_sure[TILES];
    returned_credit credit_pending[$];

    // decode
    bit in_packet;
    int beat_index;
    logic [31:0] crc;
    pattern building;

    // egress
    pattern patterns[$];
    int load_index;
    int unload_index;
    int slot_count;
    int next_tag;
    pattern loading;

    // reorder buffer and head
    tag_entry tags[TAGS];
    int head_tag;
    int head_beat;
    int head_arrive_cycle;

    // fail log
    record_t compares[$];
    misc_record miscs[$];

    // return stream
    return_beat returns[$];
    return_beat stale[$];
    int marked_unloads;
    int returned;
    int released;
    bit link_resync;
    int link_release_cycle;
    bit reservation_check;
    int lost_returns;

    // the tester's rule: beats 0 to 3 of one sequence number in order make a response
    tester_response responses[$];
    tester_response assembly[4];
    int assembly_next;
    logic [7:0] assembly_seq;
    int responses_accepted;
    int responses_discarded;

    // history of compared beats, for reads in traffic
    int unsigned compared_history[256];

    // LOG_CLEAR, judged from the idle state between the take of the write at ring_in and its answer
    bit log_control_seen;
    bit log_control_idle;
    bit log_control_changed;
    int log_control_cycle;
    int busy_since;
    int log_clear_plan;

    int cycle;
    bit unload_skip_bound;
    int arrival_edge;
    int aborted_slack;
    int errors;
    string first_error;

    function new();
      errors = 0;
      first_error = "";
      cycle = 0;
      unload_skip_bound = 0;
      arrival_edge = 0;
      aborted_slack = 0;
      link_rx_beats = 0;
      link_tx_beats = 0;
      scratch = '0;
      stale.delete();
      returns.delete();
      foreach (tags[i]) tags[i] = new();
      foreach (expect_kind[i]) begin
        expect_kind[i] = -1;
        doomed[i] = 0;
      end
      reservation_check = 1;
      link_resync = 0;
      link_release_cycle = 0;
      lost_returns = 0;
      assembly_next = 0;
      assembly_seq = '0;
      responses_accepted = 0;
      responses_discarded = 0;
      log_control_seen = 0;
      log_control_idle = 0;
      log_control_changed = 0;
      log_control_cycle = 0;
      busy_since = 0;
      log_clear_plan = -2;
      core_reset();
    endfunction

    function void error(string text);
      errors++;
      if (errors == 1) first_error = text;
      $display("ERROR core cycle %0d: %s", cycle, text);
    endfunction

    function void tick(int core_cycle);
      cycle = core_cycle;
      advance_head(0);
      compared_history[core_cycle % 256] = counter[CNT_COMPARED];
      if (log_control_seen && idle() != log_control_idle) log_control_changed = 1;
    endfunction

    // reset of the core domain
    function void core_reset();
      session_enable = 0;
      return_enable = 0;
      session_started = 0;
      control_posted_valid = 0;
      credit_init = 2;
      timeout = 1024;
      return_tile = 0;
      log_index = 0;
      foreach (counter[i]) counter[i] = 0;
      foreach (sticky[i]) begin
        sticky[i] = 0;
        fence_pred[i] = 0;
        fence_seen[i] = 0;
        credit[i][0] = 0;
        credit[i][1] = 0;
        last_load_cycle[i] = 0;
        last_arrival[i] = 0;
        last_head_pass[i] = 0;
        fence_cycle[i] = 0;
        fence_sure[i] = 0;
      end
      credit_pending.delete();
      previous_unload_cycle = 0;
      timeout_write_cycle = 0;
      tags_full = 0;
      tags_free_cycle = 0;
      head_delay_until = 0;
      in_packet = 0;
      beat_index = 0;
      crc = '1;
      building = null;
      patterns.delete();
      load_index = 0;
      unload_index = 0;
      slot_count = 0;
      next_tag = 0;
      loading = null;
      foreach (tags[i]) tags[i] = new();
      head_tag = 0;
      head_beat = 0;
      head_arrive_cycle = cycle;
      compares.delete();
      miscs.delete();
      foreach (returns[i]) stale.push_back(returns[i]);
      returns.delete();
      marked_unloads = 0;
      returned = 0;
      released = 0;
      foreach (compared_history[i]) compared_history[i] = 0;
      aborted_slack = 0;
    endfunction

    // reset of the link domain: the flush may lose packets still in the ingress FIFO
    function void link_reset();
      link_rx_beats = 0;
      link_tx_beats = 0;
      aborted_slack++;
      if (in_packet) begin
        in_packet = 0;
        building = null;
      end
      for (int i = load_index; i < patterns.size(); i++) begin
        patterns[i].maybe = 1;
      end
      reservation_check = 0;
    endfunction

    function void link_released();
      link_release_cycle = cycle;
      link_resync = 1;
    endfunction

    // a beat taken on phy_rx just before a flush reached the link side
    function void phy_rx_lost(bit counted);
      if (counted) link_rx_beats++;
    endfunction

    // tiles that a run makes fail, with the kind of fence that it must cause
    function void doom(int tile, int kind);
      doomed[tile] = 1;
      expect_kind[tile] = kind;
    endfunction

    function void clear_dooms();
      foreach (doomed[i]) begin
        doomed[i] = 0;
        expect_kind[i] = -1;
      end
    endfunction

    function bit any_doomed();
      foreach (doomed[i]) if (doomed[i]) return 1;
      return 0;
    endfunction

    // test port beats taken on phy_rx
    function void phy_rx(bit sop, beat_t data);
      link_rx_beats++;
      if (sop) begin
        if (in_packet) counter[CNT_ABORTED]++;
        in_packet = 0;
        building = null;
        if (data[255:248] != PACKET_TYPE || data[143:0] == '0) begin
          counter[CNT_MALFORMED]++;
          return;
        end
        building = new();
        building.seq = data[247:232];
        building.mask = data[143:0];
        crc = crc_update(32'hFFFFFFFF, data);
        beat_index = 1;
        in_packet = 1;
        return;
      end
      if (!in_packet) begin
        counter[CNT_STRAY]++;
        return;
      end
      if (beat_index <= 12) begin
        crc = crc_update(crc, data);
        if (beat_index <= 4) building.scan_in[beat_index - 1] = data;
        else if (beat_index <= 8) building.expected[beat_index - 5] = data;
        else building.care[beat_index - 9] = data;
        beat_index++;
        return;
      end
      in_packet = 0;
      if (data[31:0] == crc) begin
        counter[CNT_COMMITTED]++;
        if (idle()) busy_since = cycle;
        patterns.push_back(building);
      end else begin
        counter[CNT_CRC_ERROR]++;
      end
      building = null;
    endfunction

    function pattern find_pattern(logic [15:0] seq);
      for (int i = patterns.size() - 1; i >= 0; i--) begin
        if (patterns[i].seq == seq && !patterns[i].lost) return patterns[i];
      end
      return null;
    endfunction

    function bit skippable(int tile);
      return doomed[tile] || fence_pred[tile];
    endfunction

    // A credit timer cannot have started before the tile's last LOAD, last beat or the UNLOAD
    // before the waiting one, and only UNLOAD skips are seen soon enough to bound it from above.
    function void check_fence_time(int tile, int kind);
      int start;
      int latest;
      start = last_arrival[tile];
      if (kind == KIND_LOAD_CREDIT && last_load_cycle[tile] > start) start = last_load_cycle[tile];
      if (kind == KIND_UNLOAD_CREDIT && previous_unload_cycle > start) start = previous_unload_cycle;
      if (timeout == 0 || start < timeout_write_cycle) return;
      if (cycle < start + timeout - 4) begin
        error($sformatf("tile %0d fenced by kind %0d at cycle %0d, before its wait from cycle %0d could reach TIMEOUT %0d",
                        tile, kind, cycle, start, timeout));
      end
      if (kind == KIND_UNLOAD_CREDIT && unload_skip_bound) begin
        latest = last_head_pass[tile] > previous_unload_cycle ? last_head_pass[tile] : previous_unload_cycle;
        if (tags_free_cycle > latest) latest = tags_free_cycle;
        if (head_delay_until > latest) latest = head_delay_until;
        if (cycle > latest + timeout + 160) begin
          error($sformatf("tile %0d fenced by kind 3 only at cycle %0d, its wait began by cycle %0d with TIMEOUT %0d",
                          tile, cycle, latest, timeout));
        end
      end
    endfunction

    // a fence seen first in the flits: predict its record
    function void infer_fence(int tile, int kind, pattern source);
      misc_record item;
      fence_seen[tile] = 1;
      if (fence_pred[tile]) return;
      check_fence_time(tile, kind);
      if (!doomed[tile]) begin
        error($sformatf("tile %0d left out of seq %04h without cause", tile, source.seq));
        return;
      end
      if (expect_kind[tile] != kind) begin
        error($sformatf("tile %0d fenced by kind %0d, the run provokes kind %0d", tile, kind,
                        expect_kind[tile]));
      end
      fence_pred[tile] = 1;
      fence_cycle[tile] = cycle;
      fence_sure[tile] = cycle;
      sticky[tile] = 1;
      counter[CNT_NO_RESPONSE]++;
      item = new();
      item.record = make_record(kind, 0, 0, source.seq, tile, 0, 0);
      item.after_compares = 0;
      miscs.push_back(item);
    endfunction

    function void lose_maybes(int from);
      for (int i = from; i < patterns.size(); i++) begin
        if (patterns[i].maybe && !patterns[i].lost) begin
          patterns[i].lost = 1;
          patterns[i].resolved = 1;
          counter[CNT_COMMITTED]--;
        end
      end
    endfunction

    // walk to the pattern whose LOAD carries seq, passing patterns that send nothing
    function pattern next_load(logic [15:0] seq);
      pattern p;
      mask_t effective;
      while (load_index < patterns.size()) begin
        p = patterns[load_index];
        if (p.lost) begin
          load_index++;
          continue;
        end
        if (p.seq == seq) begin
          p.maybe = 0;
          p.resolved = 1;
          p.slot = slot_count % SLOTS;
          slot_count++;
          load_index++;
          return p;
        end
        if (p.maybe) begin
          lose_maybes(load_index);
          continue;
        end
        effective = p.mask;
        for (int t = 0; t < TILES; t++) begin
          if (fence_seen[t]) effective[t] = 0;
        end
        for (int t = 0; t < TILES; t++) begin
          if (effective[t] && !skippable(t)) return null;
        end
        for (int t = 0; t < TILES; t++) begin
          if (effective[t]) infer_fence(t, KIND_LOAD_CREDIT, p);
        end
        p.resolved = 1;
        p.slot = slot_count % SLOTS;
        slot_count++;
        p.load_mask = '0;
        p.load_flits = 5;
        load_index++;
      end
      return null;
    endfunction

    // remaining UNLOADs of a pattern below limit are skipped: each tile must be fenced
    function bit skip_unloads(pattern p, int limit);
      for (int t = p.next_tile; t < limit && t < TILES; t++) begin
        if (p.load_mask[t] && !fence_seen[t]) begin
          if (!skippable(t)) return 0;
        end
      end
      for (int t = p.next_tile; t < limit && t < TILES; t++) begin
        if (p.load_mask[t] && !fence_seen[t]) infer_fence(t, KIND_UNLOAD_CREDIT, p);
      end
      if (limit > p.next_tile) p.next_tile = limit;
      return 1;
    endfunction

    function bit unloads_done(pattern p);
      for (int t = p.next_tile; t < TILES; t++) begin
        if (p.load_mask[t] && !fence_seen[t]) return 0;
      end
      return 1;
    endfunction

    // flits sent on fab_tx
    // A CONTROL write in the ring is carried out before its response comes back, so a pattern
    // that was committed while the session was disabled may leave before the model hears of it.
    function void control_taken(logic [31:0] data);
      control_posted = data;
      control_posted_valid = 1;
    endfunction

    function void log_control_taken();
      log_control_seen = 1;
      log_control_idle = idle();
      log_control_changed = 0;
      log_control_cycle = cycle;
    endfunction

    function void tx_flit(int vc, beat_t flit);
      if (!session_enable && control_posted_valid && control_posted[0]) reg_write(REG_CONTROL, control_posted);
      if (!session_enable) error($sformatf("flit sent on channel %0d while the session is disabled", vc));
      if (vc == 0) load_flit(flit);
      else unload_flit(flit);
    endfunction

    function void load_flit(beat_t flit);
      pattern p;
      pattern current;
      mask_t observed;
      mask_t allowed;
      logic [15:0] seq;
      int previous;
      if (loading != null) begin
        if (flit !== loading.scan_in[loading.load_flits - 1]) begin
          error($sformatf("LOAD seq %04h payload flit %0d differs from scan-in beat", loading.seq,
                          loading.load_flits - 1));
        end
        loading.load_flits++;
        if (loading.load_flits == 5) loading = null;
        return;
      end
      if (flit[255:252] !== 4'h1) begin
        error($sformatf("channel 0 flit is not a LOAD header (type %h)", flit[255:252]));
        return;
      end
      seq = flit[251:236];
      p = next_load(seq);
      if (p == null) begin
        error($sformatf("LOAD header seq %04h is not the next committed pattern", seq));
        return;
      end

      // every pattern before the one being unloaded must be done
      previous = -1;
      foreach (patterns[i]) begin
        if (patterns[i] == p) break;
        if (!patterns[i].lost && patterns[i].load_mask != '0) previous = i;
      end
      for (int i = unload_index; i < previous; i++) begin
        current = patterns[i];
        if (current.lost || current.load_mask == '0) continue;
        if (!skip_unloads(current, TILES)) begin
          error($sformatf("LOAD seq %04h while seq %04h still has UNLOADs to send", seq, current.seq));
        end
      end
      if (previous > unload_index) unload_index = previous;

      if (flit[235:231] !== 5'(p.slot)) begin
        error($sformatf("LOAD seq %04h slot %0d, expected %0d", seq, flit[235:231], p.slot));
      end
      if (flit[230:144] !== '0) error($sformatf("LOAD seq %04h has nonzero bits 230:144", seq));
      observed = flit[143:0];
      allowed = p.mask;
      for (int t = 0; t < TILES; t++) begin
        if (fence_seen[t]) allowed[t] = 0;
      end
      for (int t = 0; t < TILES; t++) begin
        if (observed[t] && !allowed[t]) begin
          error($sformatf("LOAD seq %04h includes tile %0d, which is fenced or not masked", seq, t));
        end
        if (allowed[t] && !observed[t]) begin
          if (!skippable(t)) error($sformatf("LOAD seq %04h leaves out tile %0d", seq, t));
          else infer_fence(t, KIND_LOAD_CREDIT, p);
        end
      end
      for (int t = 0; t < TILES; t++) begin
        if (observed[t] && fence_pred[t] && cycle > fence_sure[t]) begin
          error($sformatf("LOAD seq %04h includes tile %0d, fenced since cycle %0d", seq, t, fence_cycle[t]));
        end
      end
      for (int t = 0; t < TILES; t++) begin
        if (observed[t]) begin
          if (credit[t][0] <= 0) error($sformatf("LOAD seq %04h to tile %0d without a channel 0 credit", seq, t));
          credit[t][0]--;
          last_load_cycle[t] = cycle;
        end
      end
      p.load_mask = observed;
      p.load_flits = 1;
      p.next_tile = 0;
      loading = p;
      counter[CNT_LOADS]++;
    endfunction

    function void unload_flit(beat_t flit);
      pattern p;
      tag_entry entry;
      logic [15:0] seq;
      int slot;
      int tag;
      int tile;
      int occupancy;
      if (flit[255:252] !== 4'h2) begin
        error($sformatf("channel 1 flit is not an UNLOAD (type %h)", flit[255:252]));
        return;
      end
      if (flit[225:8] !== '0) error("UNLOAD has nonzero bits 225:8");
      seq = flit[251:236];
      slot = flit[235:231];
      tag = flit[230:226];
      tile = flit[7:0];

      // find its pattern; earlier patterns must have nothing left to send
      p = null;
      while (unload_index < patterns.size()) begin
        if (patterns[unload_index].lost || (patterns[unload_index].resolved && patterns[unload_index].load_mask == '0)) begin
          unload_index++;
          continue;
        end
        if (patterns[unload_index].seq == seq) begin
          p = patterns[unload_index];
          break;
        end
        if (!patterns[unload_index].resolved) break;
        if (!skip_unloads(patterns[unload_index], TILES)) begin
          error($sformatf("UNLOAD seq %04h tile %0d while seq %04h has UNLOADs to send", seq, tile,
                          patterns[unload_index].seq));
          return;
        end
        unload_index++;
      end
      if (p == null) begin
        error($sformatf("UNLOAD seq %04h tile %0d is not expected", seq, tile));
        return;
      end
      if (p.load_flits < 5) begin
        error($sformatf("UNLOAD seq %04h tile %0d before its LOAD completed", seq, tile));
      end
      if (tile >= TILES || !p.load_mask[tile] || fence_seen[tile]) begin
        error($sformatf("UNLOAD seq %04h to tile %0d, which is fenced or not in the LOAD", seq, tile));
        return;
      end
      if (tile < p.next_tile) begin
        error($sformatf("UNLOAD seq %04h tile %0d out of ascending order", seq, tile));
        return;
      end
      if (fence_pred[tile] && cycle > fence_sure[tile]) begin
        error($sformatf("UNLOAD seq %04h to tile %0d, fenced since cycle %0d", seq, tile, fence_cycle[tile]));
      end
      unload_skip_bound = 1;
      if (!skip_unloads(p, tile)) begin
        error($sformatf("UNLOAD seq %04h tile %0d skips an UNLOAD to a live tile", seq, tile));
      end
      unload_skip_bound = 0;
      p.next_tile = tile + 1;
      p.unloads++;
      if (slot != p.slot) error($sformatf("UNLOAD seq %04h tile %0d slot %0d, expected %0d", seq, tile, slot, p.slot));
      if (tag != next_tag) error($sformatf("UNLOAD seq %04h tile %0d tag %0d, expected %0d", seq, tile, tag, next_tag));
      tag = next_tag;

      // the design may end a timed-out head tag a few cycles before the model
      if (tags[tag].busy) advance_head(12);
      entry = tags[tag];
      if (entry.busy) begin
        error($sformatf("tag %0d sent again to tile %0d while it is outstanding for tile %0d", tag, tile, entry.tile));
      end else if (entry.ever && entry.freed_cycle != 0 && cycle < entry.freed_cycle + 2) begin
        error($sformatf("tag %0d reused %0d cycles after its last beat arrived", tag, cycle - entry.freed_cycle));
      end else if (entry.timed_out && entry.unload_cycle >= timeout_write_cycle && cycle < entry.unload_cycle + timeout - 4) begin
        error($sformatf("tag %0d ended by a head timeout and reused %0d cycles after its UNLOAD, TIMEOUT is %0d",
                        tag, cycle - entry.unload_cycle, timeout));
      end
      if (credit[tile][1] <= 0) error($sformatf("UNLOAD to tile %0d without a channel 1 credit", tile));
      credit[tile][1]--;
      entry = new();
      entry.busy = 1;
      entry.ever = 1;
      entry.owner = p;
      entry.tile = tile;
      entry.marked = return_enable && tile == return_tile;
      entry.unload_cycle = cycle;
      tags[tag] = entry;
      previous_unload_cycle = cycle;
      if (entry.marked) begin
        marked_unloads++;
        occupancy = 4 * marked_unloads - returned - released - lost_returns;
        if (reservation_check && occupancy > RETURN_ENTRIES + RETURN_STAGING) begin
          error($sformatf("UNLOAD to the return tile with %0d return beats in flight", occupancy));
        end
      end
      next_tag = (next_tag + 1) % TAGS;
      counter[CNT_UNLOADS]++;
      if (outstanding_tags() == TAGS) tags_full = 1;
    endfunction

    // number of beats that the tile will send for the tag just sent
    function void set_beats_coming(int tag, int beats);
      tags[tag].beats_coming = beats;
      advance_head(0);
    endfunction

    function int last_tag();
      return (next_tag + TAGS - 1) % TAGS;
    endfunction

    function int head_start(tag_entry entry);
      return head_arrive_cycle > entry.unload_cycle ? head_arrive_cycle : entry.unload_cycle;
    endfunction

    // The head timer runs from the cycle in which its tag is outstanding at the head. The model
    // takes beats at their arrival, a cycle or two before the design, so it ends a tag early if anything.
    function int head_expiry(tag_entry entry);
      int expiry;
      expiry = head_start(entry) + timeout;
      return expiry > timeout_write_cycle ? expiry : timeout_write_cycle;
    endfunction

    // the latest expiry, also for a timer that stood still while TIMEOUT was zero
    function int head_expiry_latest(tag_entry entry);
      int start;
      start = head_start(entry);
      if (timeout_write_cycle > start) start = timeout_write_cycle;
      return start + timeout;
    endfunction

    function void end_tag(tag_entry entry, bit record_it);
      misc_record item;
      if (record_it) begin
        item = new();
        item.record = make_record(KIND_HEAD_TIMEOUT, 0, 0, entry.owner.seq, entry.tile, head_beat, head_tag);
        item.after_compares = compares.size();
        miscs.push_back(item);
        fence_pred[entry.tile] = 1;
        fence_cycle[entry.tile] = cycle;
        fence_sure[entry.tile] = head_expiry_latest(entry) + 24;
        if (fence_sure[entry.tile] < cycle + 24) fence_sure[entry.tile] = cycle + 24;
        sticky[entry.tile] = 1;
        counter[CNT_NO_RESPONSE]++;
      end
      if (entry.marked) released += 4 - head_beat;
      entry.timed_out = record_it;
      last_head_pass[entry.tile] = cycle;

      // every later tag may free that much later in the design
      if (record_it) begin
        if (head_delay_until < fence_sure[entry.tile] + 160) head_delay_until = fence_sure[entry.tile] + 160;
      end
      if (tags_full) begin
        tags_full = 0;
        tags_free_cycle = cycle;
      end
      entry.busy = 0;
      entry.freed_cycle = 0;
      head_beat = 0;
      head_tag = (head_tag + 1) % TAGS;
      head_arrive_cycle = cycle;
    endfunction

    function void take(tag_entry entry);
      beat_t fail;
      int count;
      int first;
      pattern p;
      return_beat item;
      p = entry.owner;
      fail = (entry.data[head_beat] ^ p.expected[head_beat]) & p.care[head_beat];
      count = $countones(fail);
      first = lowest_set(fail);
      counter[CNT_COMPARED]++;
      if (count != 0) begin
        counter[CNT_FAILED]++;
        sticky[entry.tile] = 1;
        compares.push_back(make_record(KIND_COMPARE, count, first, p.seq, entry.tile, head_beat, head_tag));
      end
      if (entry.marked) begin
        if (head_beat == 0 || entry.response == null) begin
          entry.response = new(p.seq[7:0]);
          responses.push_back(entry.response);
        end
        entry.response.taken++;
        item = new();
        item.data = entry.data[head_beat];
        item.beat = head_beat;
        item.seq = p.seq[7:0];
        item.take_cycle = cycle;
        item.response = entry.response;
        returns.push_back(item);
      end
      head_beat++;
      if (head_beat == 4) begin
        last_head_pass[entry.tile] = arrival_edge;
        if (tags_full) begin
          tags_full = 0;
          tags_free_cycle = arrival_edge;
        end
        entry.busy = 0;
        entry.freed_cycle = arrival_edge;
        head_beat = 0;
        head_tag = (head_tag + 1) % TAGS;
        head_arrive_cycle = arrival_edge > cycle ? arrival_edge : cycle;
      end
    endfunction

    // a head beat that will never come ends its tag when the head timer expires, slack cycles early at most
    function void advance_head(int slack);
      tag_entry entry;
      forever begin
        entry = tags[head_tag];
        if (!entry.busy) break;
        if (fence_pred[entry.tile]) end_tag(entry, 0);
        else if (entry.received[head_beat]) take(entry);
        else if (entry.beats_coming <= head_beat && timeout != 0 && cycle + slack >= head_expiry(entry)) end_tag(entry, 1);
        else break;
      end
    endfunction

    // response beats taken on fab_rx, with the cycle of their sampling edge
    function void rx_beat(int tag, int beat, int source, beat_t data, int edge_cycle);
      tag_entry entry;
      entry = tags[tag];
      if (source < TILES && fence_pred[source] && !fence_seen[source] && edge_cycle >= fence_cycle[source] &&
          edge_cycle <= fence_sure[source]) begin
        error($sformatf("beat of tile %0d arrives at cycle %0d, too close to its fence for the bench to judge", source, edge_cycle));
      end
      if (!session_enable || !entry.busy || entry.received[beat] || source != entry.tile ||
          (source < TILES && (fence_pred[source] || fence_seen[source]))) begin
        counter[CNT_RX_DROP]++;
        return;
      end
      entry.received[beat] = 1;
      entry.data[beat] = data;
      last_arrival[source] = edge_cycle;
      arrival_edge = edge_cycle;
      advance_head(0);
    endfunction

    // a return driven now is on fab_cr in the same cycle as the flits seen at the next edge
    function void credit_return(int vc, int tile);
      returned_credit item;
      item = new();
      item.vc = vc;
      item.tile = tile;
      credit_pending.push_back(item);
    endfunction

    // called after the flits of the cycle, so a return and a send of one cycle leave the counter as it was
    function void apply_returns();
      foreach (credit_pending[i]) begin
        if (credit_pending[i].tile >= TILES || !session_enable) begin
          counter[CNT_CREDIT_DROP]++;
        end else if (credit[credit_pending[i].tile][credit_pending[i].vc] >= credit_init) begin
          counter[CNT_CREDIT_ERROR]++;
        end else begin
          credit[credit_pending[i].tile][credit_pending[i].vc]++;
        end
      end
      credit_pending.delete();
    endfunction

    // register writes as the ring answers them
    function void reg_write(int address, logic [31:0] data);
      case (address)
        REG_CONTROL: begin
          control_posted_valid = 0;
          session_enable = data[0];
          return_enable = data[1];
          if (data[0] && !session_started) begin
            session_started = 1;
            foreach (credit[i]) begin
              credit[i][0] = credit_init;
              credit[i][1] = credit_init;
            end
          end
        end
        REG_CREDIT_INIT: if (data[1:0] != 2'b00) credit_init = data[1:0];
        REG_TIMEOUT: begin
          timeout = data[15:0];
          timeout_write_cycle = cycle;
          advance_head(0);
        end
        REG_RETURN_TILE: return_tile = data[7:0];
        REG_LOG_INDEX: log_index = data[7:0];
        REG_RING_SCRATCH: scratch = data;
        REG_LOG_CONTROL: log_control(data);
        default: ;
      endcase
    endfunction

    // The design carries the write out some cycles after its take at ring_in, so the model needs
    // the same idle state over that whole time. The engine must also have been busy for a while
    // before an ignored clear, because a committed pattern reaches the egress some cycles late.
    // A case that times the clear against the compare pipeline plans its outcome instead: the
    // records kept, or -1 for a clear that is ignored.
    function void log_control(logic [31:0] data);
      bit seen;
      seen = log_control_seen;
      log_control_seen = 0;
      if (!data[0]) return;
      if (log_clear_plan >= -1) begin
        if (log_clear_plan >= 0) log_clear(log_clear_plan);
        log_clear_plan = -2;
      end else if (seen && !log_control_changed && log_control_idle && idle()) begin
        log_clear(0);
      end else if (!(seen && !log_control_changed && !log_control_idle && !idle() && log_control_cycle - busy_since >= 64)) begin
        error("LOG_CLEAR written too close to a change of the idle state for the bench to judge");
      end
    endfunction

    // the log empties, and records written in the clear's cycle or later stay from index 0 on
    function void log_clear(int kept);
      record_t tail[$];
      misc_record rest[$];
      int first;
      first = compares.size() - kept;
      if (first < 0) begin
        error($sformatf("LOG_CLEAR planned to keep %0d records of %0d", kept, compares.size()));
        first = 0;
      end
      for (int i = first; i < compares.size(); i++) tail.push_back(compares[i]);
      foreach (miscs[i]) begin
        if (miscs[i].after_compares > first) begin
          miscs[i].after_compares -= first;
          rest.push_back(miscs[i]);
        end
      end
      compares = tail;
      miscs = rest;
    endfunction

    // at the end of traffic: patterns and UNLOADs never seen must belong to fenced tiles
    function void settle();
      pattern p;
      mask_t effective;

      // with the session disabled a committed pattern waits
      if (!session_enable) return;
      while (load_index < patterns.size()) begin
        p = patterns[load_index];
        if (p.lost) begin
          load_index++;
          continue;
        end
        if (p.maybe) begin
          lose_maybes(load_index);
          continue;
        end
        effective = p.mask;
        for (int t = 0; t < TILES; t++) begin
          if (effective[t] && !fence_seen[t]) begin
            if (!skippable(t)) begin
              error($sformatf("seq %04h was committed and never loaded", p.seq));
              return;
            end
            infer_fence(t, KIND_LOAD_CREDIT, p);
          end
        end
        p.resolved = 1;
        p.load_mask = '0;
        p.load_flits = 5;
        slot_count++;
        load_index++;
      end
      for (int i = unload_index; i < patterns.size(); i++) begin
        if (patterns[i].lost || patterns[i].load_mask == '0) continue;
        if (!skip_unloads(patterns[i], TILES)) begin
          error($sformatf("seq %04h never sent its UNLOAD to tile %0d", patterns[i].seq, patterns[i].next_tile));
          return;
        end
      end
      unload_index = patterns.size();
      advance_head(0);
    endfunction

    function int log_count();
      int total;
      total = compares.size() + miscs.size();
      return total > LOG_RECORDS ? LOG_RECORDS : total;
    endfunction

    function bit log_overflow();
      return compares.size() + miscs.size() > LOG_RECORDS;
    endfunction

    function int outstanding_tags();
      int count;
      count = 0;
      foreach (tags[i]) if (tags[i].busy) count++;
      return count;
    endfunction

    // Slots are freed in order, each once its UNLOADs are done and its tags are free. Patterns
    // beyond the two pattern buffer entries still wait in the ingress FIFO and hold no slot.
    function int used_slots();
      int used;
      int buffered;
      bit freeing;
      used = 0;
      buffered = 0;
      freeing = 1;
      foreach (patterns[i]) begin
        if (patterns[i].lost) continue;
        if (freeing && patterns[i].resolved && (patterns[i].load_mask == '0 || unloads_done(patterns[i]))) begin
          foreach (tags[k]) begin
            if (tags[k].owner == patterns[i]) begin
              if (tags[k].busy) freeing = 0;
            end
          end
          if (freeing) continue;
        end
        freeing = 0;
        if (!patterns[i].resolved || patterns[i].load_flits < 5) begin
          if (buffered == 2) continue;
          buffered++;
        end
        used++;
      end
      return used;
    endfunction

    function bit idle();
      if (loading != null) return 0;
      if (load_index < patterns.size() || outstanding_tags() != 0) return 0;
      for (int i = unload_index; i < patterns.size(); i++) begin
        if (!patterns[i].lost && !unloads_done(patterns[i])) return 0;
      end
      return 1;
    endfunction

    // the value a register must read when nothing is in flight
    function logic [31:0] reg_value(int address);
      logic [31:0] value;
      value = '0;
      if (address >= REG_COUNT_BASE && address < REG_COUNT_BASE + COUNTERS) begin
        return counter[address - REG_COUNT_BASE];
      end
      if (address >= REG_STICKY_FAIL0 && address < REG_STICKY_FAIL0 + 5) begin
        for (int j = 0; j < 32; j++) begin
          if ((address - REG_STICKY_FAIL0) * 32 + j < TILES) value[j] = sticky[(address - REG_STICKY_FAIL0) * 32 + j];
        end
        return value;
      end
      if (address >= REG_FENCE0 && address < REG_FENCE0 + 5) begin
        for (int j = 0; j < 32; j++) begin
          if ((address - REG_FENCE0) * 32 + j < TILES) value[j] = fence_pred[(address - REG_FENCE0) * 32 + j];
        end
        return value;
      end
      case (address)
        REG_ID: value = ID_VALUE;
        REG_CONTROL: value = {30'b0, return_enable, session_enable};
        REG_CREDIT_INIT: value = 32'(credit_init);
        REG_TIMEOUT: value = 32'(timeout);
        REG_RETURN_TILE: value = 32'(return_tile);
        REG_STATUS: begin
          value[0] = session_started;
          value[3] = log_overflow();
          value[4] = idle();
          value[13:8] = 6'(outstanding_tags());
          value[21:16] = 6'(used_slots());
        end
        REG_LOG_STATUS: value = {log_overflow(), 22'b0, 9'(log_count())};
        REG_LOG_INDEX: value = 32'(log_index);
        REG_LINK_RX_BEATS: value = link_rx_beats;
        REG_LINK_TX_BEATS: value = link_tx_beats;
        REG_RING_SCRATCH: value = scratch;
        default: value = '0;
      endcase
      return value;
    endfunction

    // the log as read back, against the records in the order of the takes
    function void check_log(record_t log[$], int written, bit overflow);
      int compare_index;
      bit found;
      misc_record pending[$];
      pending = miscs;
      compare_index = 0;
      if (written != log_count()) error($sformatf("LOG_STATUS shows %0d records, expected %0d", written, log_count()));
      if (overflow != log_overflow()) error($sformatf("LOG_OVERFLOW is %0d, expected %0d", overflow, log_overflow()));
      foreach (log[i]) begin
        if (log[i][65:64] == KIND_COMPARE) begin
          if (compare_index >= compares.size()) begin
            error($sformatf("log record %0d is an extra compare record: %s", i, record_text(log[i])));
            return;
          end
          if (log[i] !== compares[compare_index]) begin
            error($sformatf("log record %0d is %s, expected %s", i, record_text(log[i]),
                            record_text(compares[compare_index])));
            return;
          end
          compare_index++;
        end else begin
          found = 0;
          foreach (pending[j]) begin
            if (pending[j].record === log[i] && pending[j].after_compares <= compare_index) begin
              pending.delete(j);
              found = 1;
              break;
            end
          end
          if (!found) begin
            error($sformatf("log record %0d is an unexpected no-response record: %s", i, record_text(log[i])));
            return;
          end
        end
      end
      if (!log_overflow()) begin
        if (compare_index != compares.size()) error($sformatf("log is missing compare record %s", record_text(compares[compare_index])));
        if (pending.size() != 0) error($sformatf("log is missing no-response record %s", record_text(pending[0].record)));
      end
    endfunction

    // beats leaving on phy_tx
    // counted is clear for a beat taken after the link reset port fell, which the reset clears
    function void phy_tx(beat_t data, int beat, logic [7:0] seq, bit counted);
      return_beat item;
      int position;
      if (counted) link_tx_beats++;
      if (stale.size() != 0) begin
        if (stale[0].data === data && stale[0].beat == beat && stale[0].seq === seq) begin
          item = stale.pop_front();
          assemble(beat, seq, item.response);
          return;
        end
        stale.delete();
      end
      if (link_resync) begin
        link_resync = 0;
        position = -1;
        foreach (returns[i]) begin
          if (returns[i].data === data && returns[i].beat == beat && returns[i].seq === seq) begin
            position = i;
            break;
          end
        end
        if (position < 0) begin
          error($sformatf("return beat %0d of seq %02h after the link reset is not expected", beat, seq));
          return;
        end
        for (int i = 0; i < position; i++) begin
          if (returns[0].take_cycle > link_release_cycle + 200) begin
            error($sformatf("return beat %0d of seq %02h taken after the link reset is lost",
                            returns[0].beat, returns[0].seq));
          end
          void'(returns.pop_front());
          lost_returns++;
        end
      end
      if (returns.size() == 0) begin
        error($sformatf("return beat %0d of seq %02h appears with none expected", beat, seq));
        return;
      end
      item = returns.pop_front();
      returned++;
      if (item.data !== data || item.beat != beat || item.seq !== seq) begin
        error($sformatf("return beat %0d of seq %02h, expected beat %0d of seq %02h, data differs in bit %0d",
                        beat, seq, item.beat, item.seq, lowest_set(data ^ item.data)));
        return;
      end
      assemble(beat, seq, item.response);
    endfunction

    // the tester's discard rule on each beat that leaves on phy_tx, with the response it came from
    function void assemble(int beat, logic [7:0] seq, tester_response source);
      if (source != null) source.delivered++;
      if (beat == 0) begin
        if (assembly_next != 0) responses_discarded++;
        assembly_seq = seq;
        assembly[0] = source;
        assembly_next = 1;
      end else if (assembly_next == beat && seq == assembly_seq) begin
        assembly[beat] = source;
        assembly_next++;
      end else begin
        if (assembly_next != 0) responses_discarded++;
        assembly_next = 0;
      end
      if (assembly_next == 4) begin
        assembly_next = 0;
        if (assembly[0] == null || assembly[0].taken != 4 || assembly[1] != assembly[0] ||
            assembly[2] != assembly[0] || assembly[3] != assembly[0]) begin
          error($sformatf("the tester takes beats 0 to 3 of seq %02h as one response, but they are not one complete response", seq));
        end else begin
          assembly[0].accepted = 1;
          responses_accepted++;
        end
      end
    endfunction

    // every complete response whose four beats left on phy_tx must have been accepted
    function void check_responses();
      foreach (responses[i]) begin
        if (responses[i].taken == 4 && responses[i].delivered == 4 && !responses[i].accepted) begin
          error($sformatf("complete response of seq %02h left on phy_tx and was discarded by the tester's rule", responses[i].seq));
        end
      end
    endfunction

  endclass

endpackage
