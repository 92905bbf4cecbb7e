module sse_tb;

  import sse_model_pkg::*;
  import sse_tiles_pkg::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // test port
  logic phy_rx_valid = 1'b0;
  logic phy_rx_sop = 1'b0;
  logic [255:0] phy_rx_data = '0;
  logic phy_rx_ready;
  logic phy_tx_valid;
  logic [255:0] phy_tx_data;
  logic [1:0] phy_tx_beat;
  logic [7:0] phy_tx_seq;
  logic phy_tx_ready = 1'b0;

  // fabric
  logic [1:0] fab_tx_send;
  logic [255:0] fab_tx_flit;
  logic [1:0] fab_tx_accept = 2'b00;
  logic fab_rx_send = 1'b0;
  logic [255:0] fab_rx_flit = '0;
  logic [4:0] fab_rx_tag = '0;
  logic [1:0] fab_rx_beat = '0;
  logic [7:0] fab_rx_src = '0;
  logic fab_rx_accept;
  logic fab_cr_valid = 1'b0;
  logic fab_cr_vc = 1'b0;
  logic [7:0] fab_cr_tile = '0;

  // ring
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic ring_out_ready = 1'b0;

  // test
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sse_top dut (
    .core_clk       (core_clk),
    .link_clk       (link_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .link_rst_n     (link_rst_n),
    .ring_rst_n     (ring_rst_n),
    .phy_rx_valid   (phy_rx_valid),
    .phy_rx_sop     (phy_rx_sop),
    .phy_rx_data    (phy_rx_data),
    .phy_rx_ready   (phy_rx_ready),
    .phy_tx_valid   (phy_tx_valid),
    .phy_tx_data    (phy_tx_data),
    .phy_tx_beat    (phy_tx_beat),
    .phy_tx_seq     (phy_tx_seq),
    .phy_tx_ready   (phy_tx_ready),
    .fab_tx_send    (fab_tx_send),
    .fab_tx_flit    (fab_tx_flit),
    .fab_tx_accept  (fab_tx_accept),
    .fab_rx_send    (fab_rx_send),
    .fab_rx_flit    (fab_rx_flit),
    .fab_rx_tag     (fab_rx_tag),
    .fab_rx_beat    (fab_rx_beat),
    .fab_rx_src     (fab_rx_src),
    .fab_rx_accept  (fab_rx_accept),
    .fab_cr_valid   (fab_cr_valid),
    .fab_cr_vc      (fab_cr_vc),
    .fab_cr_tile    (fab_cr_tile),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.909;
  real link_period = 1.0;
  real ring_period = 10.0;
  real watchdog_ns = 40000.0;
  bit debug = 1'b0;

  sse_model model;
  fabric fab;
  int errors = 0;
  bit ending = 1'b0;
  bit started = 1'b0;
  bit checks_on = 1'b0;

  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    debug = $test$plusargs("debug");
    if ($value$plusargs("period_ns=%f", core_period)) ;
    void'($urandom(seed));

    // Outside the workload the ring clock runs 0.3% slow. At exactly ten link cycles its crossings
    // with the link domain would always meet the same phase.
    if (test_name != "workload") ring_period = 10.03;
  end

  // clocks, each with its own start phase; a case may stop the core or link clock while it is low
  bit core_clock_stopped = 1'b0;
  bit link_clock_stopped = 1'b0;

  initial begin
    int high_ps;
    int low_ps;
    #0.230;
    high_ps = int'(core_period * 1000.0) / 2;
    low_ps = int'(core_period * 1000.0) - high_ps;
    forever begin
      wait (!core_clock_stopped);
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
      #(low_ps / 1000.0);
    end
  end

  initial begin
    #0.610;
    forever begin
      wait (!link_clock_stopped);
      link_clk = 1'b1;
      #(link_period / 2.0);
      link_clk = 1'b0;
      #(link_period / 2.0);
    end
  end

  initial begin
    #3.170;
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  // the first error ends the run
  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t ns: %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    return errors + model.errors + fab.errors;
  endfunction

  task automatic finish_run();
    if (ending) return;
    ending = 1'b1;
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  endtask

  initial begin
    #1;
    while ($realtime < watchdog_ns) #100;
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // reset state seen by the port checkers
  realtime core_assert_time = 0.0;
  realtime core_release_time = 0.0;
  realtime link_assert_time = 0.0;
  realtime link_release_time = 0.0;
  realtime ring_assert_time = 0.0;
  realtime ring_release_time = 0.0;

  function automatic bit core_in_reset(realtime slack);
    return !core_rst_n && $realtime - core_assert_time > slack;
  endfunction

  function automatic bit link_in_reset(realtime slack);
    return !link_rst_n && $realtime - link_assert_time > slack;
  endfunction

  function automatic bit ring_in_reset(realtime slack);
    return !ring_rst_n && $realtime - ring_assert_time > slack;
  endfunction

  // core domain: fabric, tiles and checks
  int core_cycle = 0;
  realtime core_edge_time = 0.0;
  int rx_release_cycle = 0;
  logic [1:0] accept_before = 2'b00;
  int accept_percent[2] = '{100, 100};
  bit rx_enable = 1'b1;
  bit credit_enable = 1'b1;
  bit rx_rule_check = 1'b1;
  response rx_inject[$];
  credit_return credit_inject[$];
  int loads_seen = 0;
  int load_flit_index = 0;
  int unloads_seen = 0;
  int last_flit_cycle = 0;
  int first_unload_cycle = -1;
  int last_unload_cycle = 0;
  int arrivals[$];
  int core_edges_after_release = 0;
  int unload_hook_mode = 0;
  bit rx_storm = 1'b0;
  int reset_after_flit = -1;
  bit reset_trigger = 1'b0;
  bit vc0_gate = 1'b0;
  int load_flit_count = 0;
  int late_tiles[TAGS];
  response late_beats[$];
  credit_return late_credits[$];
  bit fab_tx_quiet = 1'b0;

  // directed cases: forced accepts, a stop of channel 0 after a number of flits, flits in order
  int accept_force[2] = '{-1, -1};
  int vc0_flits = 0;
  int vc0_stop_at = -1;
  bit sent_logging = 1'b0;
  int sent_cycle[$];
  int sent_vc[$];
  bit sent_header[$];
  beat_t sent_flit[$];
  credit_return planned_credit = null;
  int planned_credit_cycle = -1;
  int beats_driven[256];
  int last_beat_cycle[256];

  function automatic beat_t random_beat();
    beat_t value;
    for (int i = 0; i < 8; i++) value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  // misrouted, repeated and late beats made when an UNLOAD goes out
  function automatic void unload_hook(int tag, int tile);
    response item;
    int other;
    if (unload_hook_mode == 0) return;
    if (late_tiles[tag] >= 0 && late_tiles[tag] != tile && $urandom_range(99) < 40) begin
      item = new();
      item.tag = tag;
      item.beat = $urandom_range(3);
      item.source = late_tiles[tag];
      item.data = random_beat();
      rx_inject.push_back(item);
    end
    late_tiles[tag] = tile;
    if ($urandom_range(99) < 25) begin
      item = new();
      item.tag = tag;
      item.beat = $urandom_range(3);
      other = $urandom_range(255);
      if (other == tile) other = (tile + 1) % TILES;
      item.source = other;
      item.data = random_beat();
      rx_inject.push_back(item);
    end
  endfunction

  always @(posedge core_clk) begin
    response beat_item;
    credit_return credit_item;
    int vc;
    int promised;
    core_cycle = core_cycle + 1;
    core_edge_time = $realtime;
    if (started && !ending) begin
      model.tick(core_cycle);

      // port checks
      if (checks_on) begin
        if (core_in_reset(3.5 * core_period)) begin
          if (fab_tx_send !== 2'b00) fail("fab_tx_send high while the core domain is in reset");
          if (fab_rx_accept !== 1'b0) fail("fab_rx_accept high while the core domain is in reset");
        end
        if (core_rst_n && core_edges_after_release == 1 && fab_rx_accept !== 1'b0) begin
          fail("fab_rx_accept high on the first edge after the core reset was released");
        end
        if (core_rst_n && core_edges_after_release > 6 && fab_rx_accept !== 1'b1) begin
          fail("fab_rx_accept low while the core domain is out of reset");
        end
        if (core_rst_n && core_edges_after_release > 6 && $isunknown({fab_tx_send, fab_rx_accept})) begin
          fail("unknown value on a fabric control output");
        end
        if (fab_tx_send[0] && fab_tx_send[1]) fail("fab_tx_send has both channel bits high");
        for (int i = 0; i < 2; i++) begin
          if (fab_tx_send[i] === 1'b1 && !accept_before[i]) fail($sformatf("flit sent on channel %0d without accept in the cycle before", i));
        end
      end
      if (core_rst_n) core_edges_after_release++;
      else core_edges_after_release = 0;

      // flits taken from fab_tx
      if (core_rst_n && checks_on && (fab_tx_send == 2'b01 || fab_tx_send == 2'b10)) begin
        vc = fab_tx_send[1] ? 1 : 0;
        last_flit_cycle = core_cycle;
        if (fab_tx_quiet) begin
          fail($sformatf("flit on channel %0d (type %h, seq %h) with no beat taken on phy_rx since the core reset",
                         vc, fab_tx_flit[255:252], fab_tx_flit[251:236]));
        end
        if (debug) $display("core %0d: flit vc %0d type %h seq %h slot %0d tag %0d tile %0d", core_cycle, vc,
                            fab_tx_flit[255:252], fab_tx_flit[251:236], fab_tx_flit[235:231], fab_tx_flit[230:226], fab_tx_flit[7:0]);
        model.tx_flit(vc, fab_tx_flit);
        if (sent_logging) begin
          sent_cycle.push_back(core_cycle);
          sent_vc.push_back(vc);
          sent_header.push_back(vc == 0 && load_flit_index == 0);
          sent_flit.push_back(fab_tx_flit);
        end
        promised = fab.deliver(vc, fab_tx_flit, core_cycle);
        if (vc == 1) begin
          model.set_beats_coming(fab_tx_flit[230:226], promised);
          unloads_seen++;
          if (first_unload_cycle < 0) first_unload_cycle = core_cycle;
          last_unload_cycle = core_cycle;
          unload_hook(fab_tx_flit[230:226], fab_tx_flit[7:0]);
        end else begin
          if (load_flit_index == 0) loads_seen++;
          vc0_flits++;
          if (vc0_flits == vc0_stop_at) accept_force[0] = 0;
          load_flit_index = (load_flit_index + 1) % 5;
          load_flit_count = load_flit_index == 0 ? 5 : load_flit_index;
          if (reset_after_flit >= 0 && load_flit_count == reset_after_flit + 1) begin
            vc0_gate = 1'b1;
            reset_trigger = 1'b1;
          end
        end
      end
      accept_before = fab_tx_accept;
      model.apply_returns();

      // beats and credits against a core reset: credits stop at the release, beats when accept returns
      if (rx_storm) begin
        if (fab_rx_accept === 1'b1) begin
          rx_storm = 1'b0;
          rx_rule_check = 1'b1;
          rx_enable = 1'b1;
          credit_enable = 1'b1;
        end else begin
          fab_rx_send <= 1'b1;
          fab_rx_flit <= random_beat();
          fab_rx_tag <= 5'($urandom);
          fab_rx_beat <= 2'($urandom);
          fab_rx_src <= 8'($urandom_range(TILES - 1));
          fab_cr_valid <= !core_rst_n;
          fab_cr_vc <= 1'($urandom);
          fab_cr_tile <= 8'($urandom_range(TILES - 1));
        end
      end

      // tiles, then one response beat and one credit return
      fab.step(core_cycle);
      beat_item = null;
      if (core_rst_n && rx_enable && fab_rx_accept === 1'b1 && core_cycle >= rx_release_cycle) begin
        if (rx_inject.size() != 0) beat_item = rx_inject.pop_front();
        else beat_item = fab.next_beat(core_cycle, 1'b1);
      end
      if (beat_item != null) begin
        if (debug) $display("core %0d: beat tag %0d beat %0d source %0d", core_cycle, beat_item.tag, beat_item.beat, beat_item.source);
        beats_driven[beat_item.source % 256]++;
        last_beat_cycle[beat_item.source % 256] = core_cycle;
        model.rx_beat(beat_item.tag, beat_item.beat, beat_item.source, beat_item.data, core_cycle + 1);
        arrivals.push_back(core_cycle + 1);
        fab_rx_send <= 1'b1;
        fab_rx_flit <= beat_item.data;
        fab_rx_tag <= 5'(beat_item.tag);
        fab_rx_beat <= 2'(beat_item.beat);
        fab_rx_src <= 8'(beat_item.source);
      end else if (!rx_storm) begin
        fab_rx_send <= 1'b0;
        fab_rx_flit <= random_beat();
        fab_rx_tag <= 5'($urandom);
        fab_rx_beat <= 2'($urandom);
        fab_rx_src <= 8'($urandom);
      end
      credit_item = null;
      if (core_rst_n && credit_enable) begin
        if (planned_credit != null && core_cycle == planned_credit_cycle) begin
          credit_item = planned_credit;
          planned_credit = null;
        end else if (credit_inject.size() != 0) begin
          credit_item = credit_inject.pop_front();
        end else begin
          credit_item = fab.next_credit(core_cycle);
        end
      end
      if (credit_item != null) begin
        if (debug) $display("core %0d: credit vc %0d tile %0d model %0d", core_cycle, credit_item.vc, credit_item.tile, model.credit[credit_item.tile % TILES][credit_item.vc]);
        model.credit_return(credit_item.vc, credit_item.tile);
        fab_cr_valid <= 1'b1;
        fab_cr_vc <= 1'(credit_item.vc);
        fab_cr_tile <= 8'(credit_item.tile);
      end else if (!rx_storm) begin
        fab_cr_valid <= 1'b0;
        fab_cr_vc <= 1'($urandom);
        fab_cr_tile <= 8'($urandom);
      end
      for (int i = 0; i < 2; i++) begin
        if (accept_force[i] >= 0) fab_tx_accept[i] <= 1'(accept_force[i]);
        else fab_tx_accept[i] <= ($urandom_range(99) < accept_percent[i]) && !(i == 0 && vc0_gate);
      end
      if (total_errors() != 0) finish_run();
    end
  end

  // send and accept on both fabric directions
  assert property (@(posedge core_clk) disable iff (!checks_on || !core_rst_n) fab_tx_send[0] |-> $past(fab_tx_accept[0]))
    else fail("send/accept rule broken on fab_tx channel 0");
  assert property (@(posedge core_clk) disable iff (!checks_on || !core_rst_n) fab_tx_send[1] |-> $past(fab_tx_accept[1]))
    else fail("send/accept rule broken on fab_tx channel 1");
  assert property (@(posedge core_clk) disable iff (!checks_on || !rx_rule_check) fab_rx_send |-> $past(fab_rx_accept))
    else fail("send/accept rule broken on fab_rx");
  assert property (@(posedge core_clk) disable iff (!checks_on) $onehot0(fab_tx_send))
    else fail("more than one fab_tx_send bit");

  // link domain: test port tester
  packet rx_packets[$];
  packet rx_current = null;
  int rx_position = 0;
  int rx_gap_percent = 0;
  bit rx_restart = 1'b1;
  int rx_transfers = 0;
  int tx_ready_percent = 100;
  int tx_low_cycles = 0;
  int tx_high_cycles = 0;
  int tx_phase = 0;
  int tx_transfers = 0;
  int tx_transfer_limit = -1;
  int link_edges_after_release = 0;
  int rx_blackout = 0;
  bit rx_blackout_counted = 1'b0;
  int rx_ready_limit = 0;
  int rx_ready_low = 0;
  int rx_ready_edge = 0;
  int link_edges_in_core_reset = 0;
  int rx_last_core_cycle = 0;
  bit phy_tx_quiet = 1'b0;

  function automatic bit rx_busy();
    if (rx_current != null) return 1'b1;
    return rx_packets.size() != 0;
  endfunction

  // a reset of the link or core domain: the tester drops or keeps its packet
  function automatic void rx_on_reset(bit counted);
    if (rx_restart) begin
      rx_current = null;
      rx_position = 0;
    end
    rx_blackout = 10;
    rx_blackout_counted = counted;
  endfunction

  always @(posedge link_clk) begin
    bit ready_allowed;
    bit offer;
    if (started && !ending) begin
      if (checks_on) begin
        if (link_in_reset(3.5 * link_period) || core_in_reset(4.0 * core_period + 4.0 * link_period)) begin
          if (phy_rx_ready !== 1'b0) fail("phy_rx_ready high while a side of the ingress FIFO is in reset");
          if (phy_tx_valid !== 1'b0) fail("phy_tx_valid high while a side of the return FIFO is in reset");
        end
        if (link_rst_n && link_edges_after_release == 1) begin
          if (phy_rx_ready !== 1'b0) fail("phy_rx_ready high on the first edge after the link reset was released");
          if (phy_tx_valid !== 1'b0) fail("phy_tx_valid high on the first edge after the link reset was released");
        end
        if (link_rst_n && link_edges_after_release > 6 && $isunknown({phy_rx_ready, phy_tx_valid})) begin
          fail("unknown value on a test port control output");
        end
        if (!core_rst_n && link_edges_in_core_reset >= 6 && phy_rx_ready !== 1'b0) begin
          fail($sformatf("phy_rx_ready high on link edge %0d after core_rst_n fell", link_edges_in_core_reset + 1));
        end
      end
      if (!core_rst_n) link_edges_in_core_reset++;
      else link_edges_in_core_reset = 0;

      // recovery of phy_rx_ready after a link release
      if (rx_ready_edge > 0 && link_rst_n) begin
        if (core_assert_time > link_release_time) begin
          rx_ready_edge = 0;
        end else if (link_edges_after_release + 1 < rx_ready_edge && phy_rx_ready !== 1'b0) begin
          fail($sformatf("phy_rx_ready high on link edge %0d after the link release, first expected on edge %0d",
                         link_edges_after_release + 1, rx_ready_edge));
          rx_ready_edge = 0;
        end else if (link_edges_after_release + 1 == rx_ready_edge) begin
          if (phy_rx_ready !== 1'b1) fail($sformatf("phy_rx_ready low on link edge %0d after the link release", rx_ready_edge));
          rx_ready_edge = 0;
        end
      end
      if (link_rst_n) link_edges_after_release++;
      else link_edges_after_release = 0;

      // beats taken on phy_rx; one taken before a flush reaches the link side is lost
      if (checks_on && phy_rx_valid && phy_rx_ready === 1'b1) begin
        rx_transfers++;
        rx_last_core_cycle = core_cycle;
        if (rx_blackout > 0) model.phy_rx_lost(rx_blackout_counted);
        else model.phy_rx(phy_rx_sop, phy_rx_data);
        if (rx_current != null) begin
          rx_position++;
          if (rx_position == rx_current.beats.size()) begin
            rx_current = null;
            rx_position = 0;
          end
        end
      end
      if (rx_blackout > 0) rx_blackout--;

      // a case may bound how long phy_rx_ready stays low against an offered beat
      if (rx_ready_limit > 0 && link_rst_n && core_rst_n && phy_rx_valid && phy_rx_ready !== 1'b1) begin
        rx_ready_low++;
        if (rx_ready_low == rx_ready_limit) fail($sformatf("phy_rx_ready low for %0d link cycles against an offered beat", rx_ready_limit));
      end else begin
        rx_ready_low = 0;
      end
      // Handle tests stay out of logic chains, because Verilator 5.046 drops them there.
      if (rx_current == null) begin
        if (rx_packets.size() != 0 && rx_blackout == 0) begin
          rx_current = rx_packets.pop_front();
          rx_position = 0;
        end
      end
      offer = 1'b0;
      if (rx_current != null) begin
        offer = rx_blackout == 0 &&
                (rx_gap_percent == 0 || $urandom_range(99) >= rx_gap_percent || !link_rst_n || !core_rst_n);
      end
      if (offer) begin
        phy_rx_valid <= 1'b1;
        phy_rx_sop <= rx_current.sops[rx_position];
        phy_rx_data <= rx_current.beats[rx_position];
      end else begin
        phy_rx_valid <= 1'b0;
        phy_rx_sop <= 1'($urandom);
        phy_rx_data <= random_beat();
      end

      // beats leaving on phy_tx
      if (phy_tx_quiet && phy_tx_valid === 1'b1) begin
        fail($sformatf("phy_tx offers beat %0d of seq %02h after the link reset, with the return FIFO empty", phy_tx_beat, phy_tx_seq));
      end
      if (checks_on && phy_tx_valid === 1'b1 && phy_tx_ready) begin
        tx_transfers++;
        model.phy_tx(phy_tx_data, phy_tx_beat, phy_tx_seq, link_rst_n);
      end
      if (tx_low_cycles > 0) begin
        tx_phase = (tx_phase + 1) % (tx_low_cycles + tx_high_cycles);
        ready_allowed = tx_phase >= tx_low_cycles;
      end else begin
        ready_allowed = 1'b1;
      end
      if (tx_transfer_limit >= 0 && tx_transfers >= tx_transfer_limit) ready_allowed = 1'b0;
      phy_tx_ready <= ready_allowed && $urandom_range(99) < tx_ready_percent;
      if (total_errors() != 0) finish_run();
    end
  end

  // ring domain: ring master at node 0
  logic [63:0] ring_send[$];
  int ring_send_id[$];
  logic [63:0] ring_expect[$];
  int ring_expect_id[$];
  logic [31:0] ring_result[int];
  bit ring_lost[int];
  int ring_next_id = 1;
  int ring_out_percent = 100;
  int ring_edges_after_release = 0;
  bit ring_loss_pending = 1'b0;
  int ring_losses = 0;
  int ring_taken_id = 0;
  realtime ring_taken_time = 0.0;

  function automatic int ring_post(logic [63:0] word);
    int id;
    id = ring_next_id;
    ring_next_id++;
    ring_send.push_back(word);
    ring_send_id.push_back(id);
    return id;
  endfunction

  // a mismatch right after a ring reset may be the one request that the reset lost
  function automatic void ring_received(logic [63:0] word);
    logic [63:0] request;
    logic [63:0] expected;
    bit node_request;
    bit matched;
    int id;
    forever begin
      if (ring_expect.size() == 0) begin
        fail($sformatf("ring word %h appears with none expected", word));
        return;
      end
      request = ring_expect[0];
      id = ring_expect_id[0];
      node_request = request[61:56] == 6'd0 && request[63:62] <= 2'(RING_WRITE);
      expected = request;
      if (node_request) expected[63:62] = request[63:62] + 2'd2;
      if (node_request && request[63:62] == 2'(RING_READ)) matched = word[63:32] == expected[63:32];
      else matched = word === expected;
      if (matched || !ring_loss_pending) break;
      ring_loss_pending = 1'b0;
      ring_losses++;
      ring_lost[id] = 1'b1;
      void'(ring_expect.pop_front());
      void'(ring_expect_id.pop_front());
    end
    if (!matched) begin
      fail($sformatf("ring word %h out for %h in", word, request));
    end else if (node_request && request[63:62] == 2'(RING_WRITE)) begin
      if (debug) $display("core %0d: ring write %03h = %h answered", core_cycle, request[47:32], request[31:0]);
      model.reg_write(request[47:32], request[31:0]);
    end
    ring_result[id] = word[31:0];
    void'(ring_expect.pop_front());
    void'(ring_expect_id.pop_front());
  endfunction

  always @(posedge ring_clk) begin
    if (started && !ending) begin
      if (checks_on) begin
        if (ring_in_reset(3.5 * ring_period)) begin
          if (ring_in_ready !== 1'b0) fail("ring_in_ready high while the ring domain is in reset");
          if (ring_out_valid !== 1'b0) fail("ring_out_valid high while the ring domain is in reset");
        end
        if (ring_rst_n && ring_edges_after_release > 6 && $isunknown({ring_in_ready, ring_out_valid})) begin
          fail("unknown value on a ring control output");
        end
      end
      if (ring_rst_n) ring_edges_after_release++;
      else ring_edges_after_release = 0;

      // a request in the node at a ring reset is lost when nothing follows it
      if (ring_loss_pending && ring_edges_after_release == 40 && ring_send.size() == 0 && ring_expect.size() == 1) begin
        ring_loss_pending = 1'b0;
        ring_losses++;
        ring_lost[ring_expect_id[0]] = 1'b1;
        void'(ring_expect.pop_front());
        void'(ring_expect_id.pop_front());
      end

      if (checks_on && ring_out_valid === 1'b1 && ring_out_ready) ring_received(ring_out_data);
      if (checks_on && ring_in_valid && ring_in_ready === 1'b1) begin
        if (ring_in_data[63:62] == 2'(RING_WRITE) && ring_in_data[61:56] == 6'd0 && ring_in_data[47:32] == 16'(REG_CONTROL)) begin
          model.control_taken(ring_in_data[31:0]);
        end
        if (ring_in_data[63:62] == 2'(RING_WRITE) && ring_in_data[61:56] == 6'd0 && ring_in_data[47:32] == 16'(REG_LOG_CONTROL)) begin
          model.log_control_taken();
        end
        ring_taken_id = ring_send_id[0];
        ring_taken_time = $realtime;
        ring_expect.push_back(ring_send.pop_front());
        ring_expect_id.push_back(ring_send_id.pop_front());
      end
      if (ring_send.size() != 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_send[0];
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= {$urandom, $urandom};
      end
      ring_out_ready <= $urandom_range(99) < ring_out_percent;
      if (total_errors() != 0) finish_run();
    end
  end

  task automatic ring_wait(int id, output bit lost);
    int waited;
    waited = 0;
    lost = 1'b0;
    while (!ring_result.exists(id)) begin
      if (ring_lost.exists(id)) begin
        lost = 1'b1;
        return;
      end
      @(posedge ring_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("ring request %0d not answered", id));
        finish_run();
      end
    end
  endtask

  // A single process makes the register accesses of the tests and hands back the result, which
  // keeps the code of the access out of every call site.
  int access_kind = RING_READ;
  int access_address = 0;
  logic [31:0] access_value = '0;
  bit access_busy = 1'b0;

  initial begin
    int id;
    bit lost;
    forever begin
      wait (access_busy);
      do begin
        id = ring_post(ring_word(access_kind, 0, access_address, access_kind == RING_READ ? {$urandom} : access_value));
        ring_wait(id, lost);
      end while (lost);
      access_value = ring_result[id];
      ring_result.delete(id);
      access_busy = 1'b0;
    end
  end

  task automatic reg_read(int address, output logic [31:0] value);
    access_kind = RING_READ;
    access_address = address;
    access_busy = 1'b1;
    wait (!access_busy);
    value = access_value;
  endtask

  task automatic reg_write(int address, logic [31:0] value);
    access_kind = RING_WRITE;
    access_address = address;
    access_value = value;
    access_busy = 1'b1;
    wait (!access_busy);
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s (register %03h) reads %h, expected %h", what, address, value, expected));
  endtask

  // registers read in one batch when nothing is in flight
  task automatic check_registers_now(string when);
    int addresses[$];
    int ids[$];
    logic [31:0] value;
    logic [31:0] expected;
    bit lost;
    model.settle();
    addresses = '{REG_ID, REG_CONTROL, REG_CREDIT_INIT, REG_TIMEOUT, REG_RETURN_TILE, REG_STATUS,
                  REG_LOG_STATUS, REG_LOG_INDEX, REG_LINK_RX_BEATS, REG_LINK_TX_BEATS, REG_RING_SCRATCH,
                  'h006, 'h00F, 'h01D, 'h026, 'h035, 'h03D, 'h102, 'h201, 'h3FF, 'hFFFF};
    for (int i = 0; i < COUNTERS; i++) addresses.push_back(REG_COUNT_BASE + i);
    for (int i = 0; i < 5; i++) addresses.push_back(REG_STICKY_FAIL0 + i);
    for (int i = 0; i < 5; i++) addresses.push_back(REG_FENCE0 + i);
    foreach (addresses[i]) ids.push_back(ring_post(ring_word(RING_READ, 0, addresses[i], {$urandom})));
    foreach (ids[i]) begin
      ring_wait(ids[i], lost);
      if (lost) begin
        fail("ring request lost outside a ring reset");
        continue;
      end
      value = ring_result[ids[i]];
      ring_result.delete(ids[i]);
      expected = model.reg_value(addresses[i]);
      if (addresses[i] == REG_COUNT_BASE + CNT_ABORTED) begin
        if (value < expected || value > expected + model.aborted_slack) begin
          fail($sformatf("%s: COUNT_ABORTED reads %0d, expected %0d to %0d", when, value, expected, expected + model.aborted_slack));
        end
      end else if (value !== expected) begin
        fail($sformatf("%s: register %03h reads %h, expected %h", when, addresses[i], value, expected));
      end
    end
  endtask

  // the whole fail log, read through LOG_INDEX and LOG_DATA
  task automatic check_log_now();
    logic [31:0] status;
    record_t records[$];
    record_t record;
    record_t expected_log[$];
    int ids[$];
    int written;
    int above[$];
    bit lost;
    reg_read(REG_LOG_STATUS, status);
    written = status[8:0];

    // all requests are queued at once, so the ring stays busy
    for (int i = 0; i < written; i++) begin
      void'(ring_post(ring_word(RING_WRITE, 0, REG_LOG_INDEX, 32'(i) | {$urandom} << 8)));
      for (int k = 0; k < 4; k++) ids.push_back(ring_post(ring_word(RING_READ, 0, REG_LOG_DATA0 + k, {$urandom})));
    end
    for (int i = 0; i < written; i++) begin
      for (int k = 0; k < 4; k++) begin
        ring_wait(ids[4 * i + k], lost);
        record[32 * k +: 32] = ring_result[ids[4 * i + k]];
        ring_result.delete(ids[4 * i + k]);
      end
      records.push_back(record);
    end
    model.check_log(records, written, status[31]);

    // records at and above the written count read zero, also where an earlier session wrote
    if (written < LOG_RECORDS) begin
      above = '{written, written + $urandom_range(LOG_RECORDS - 1 - written)};
      foreach (above[j]) begin
        ids.delete();
        void'(ring_post(ring_word(RING_WRITE, 0, REG_LOG_INDEX, 32'(above[j]))));
        for (int k = 0; k < 4; k++) ids.push_back(ring_post(ring_word(RING_READ, 0, REG_LOG_DATA0 + k, {$urandom})));
        for (int k = 0; k < 4; k++) begin
          ring_wait(ids[k], lost);
          if (ring_result[ids[k]] !== 32'h0) begin
            fail($sformatf("LOG_DATA%0d of record %0d reads %h with %0d records written", k, above[j], ring_result[ids[k]], written));
          end
          ring_result.delete(ids[k]);
        end
      end
    end
  endtask

  // Both checks run in one process of their own and the tests hand them over, because Verilator
  // inlines a task at every call and the build time grows faster than the code.
  string check_when = "";
  bit check_with_log = 1'b0;
  bit check_busy = 1'b0;

  initial begin
    forever begin
      wait (check_busy);
      if (check_with_log) check_log_now();
      else check_registers_now(check_when);
      check_busy = 1'b0;
    end
  end

  task automatic check_registers(string when);
    check_when = when;
    check_with_log = 1'b0;
    check_busy = 1'b1;
    wait (!check_busy);
  endtask

  task automatic check_log();
    check_with_log = 1'b1;
    check_busy = 1'b1;
    wait (!check_busy);
  endtask

  // reset tasks, with the tester reacting as a tester that owns the reset would
  // stimulus
  logic [15:0] next_seq = 16'h0100;

  function automatic mask_t mask_of(int list[$]);
    mask_t mask;
    mask = '0;
    foreach (list[i]) mask[list[i]] = 1'b1;
    return mask;
  endfunction

  function automatic mask_t random_mask(int count);
    mask_t mask;
    mask = '0;
    while ($countones(mask) < count) mask[$urandom_range(TILES - 1)] = 1'b1;
    return mask;
  endfunction

  function automatic pattern new_pattern(mask_t mask, int care_percent);
    pattern p;
    p = new();
    p.seq = next_seq;
    next_seq = next_seq + 16'h0001 + 16'($urandom_range(3));
    p.mask = mask;
    for (int b = 0; b < 4; b++) begin
      p.scan_in[b] = random_beat();
      p.expected[b] = random_beat();
      if (care_percent >= 100) p.care[b] = '1;
      else if (care_percent >= 50) p.care[b] = random_beat() | random_beat();
      else if (care_percent > 0) p.care[b] = random_beat() & random_beat();
      else p.care[b] = '0;
    end
    return p;
  endfunction

  function automatic packet make_packet(pattern p, logic [7:0] packet_type, bit corrupt_crc);
    packet item;
    item = new();
    item.build(p, packet_type, {random_beat()}[87:0], {random_beat()}[223:0], corrupt_crc);
    return item;
  endfunction

  task automatic send_pattern(mask_t mask, int care_percent);
    rx_packets.push_back(make_packet(new_pattern(mask, care_percent), PACKET_TYPE, 1'b0));
  endtask

  function automatic packet stray_beats(int count);
    packet item;
    item = new();
    for (int i = 0; i < count; i++) begin
      item.beats.push_back(random_beat());
      item.sops.push_back(1'b0);
    end
    return item;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_until_unloads(int count, int limit);
    int waited;
    waited = 0;
    while (unloads_seen < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d UNLOADs after %0d cycles, %0d expected", unloads_seen, limit, count));
        finish_run();
      end
    end
  endtask

  // wait until every packet is sent, answered, compared and returned, with quiet cycles on fab_tx
  task automatic wait_idle(int quiet, int limit);
    int waited;
    waited = 0;
    forever begin
      @(posedge core_clk);
      waited++;
      if (!rx_busy() && !fab.busy() && rx_inject.size() == 0 && credit_inject.size() == 0 &&
          core_cycle - last_flit_cycle > quiet && core_cycle - rx_last_core_cycle > quiet && model.returns.size() == 0 &&
          (model.idle() || (model.any_doomed() && model.outstanding_tags() == 0) || model.timeout == 0)) begin
        break;
      end
      if (waited > limit) begin
        fail($sformatf("traffic not finished after %0d cycles (packets %0d, tile model busy %0d, outstanding tags %0d, return beats %0d)",
                       limit, rx_packets.size(), fab.busy(), model.outstanding_tags(), model.returns.size()));
        finish_run();
      end
    end
    wait_core(60);
  endtask

  // every pattern sent and answered; credit returns may still be held
  task automatic wait_settled(int quiet, int limit);
    int waited;
    waited = 0;
    while (rx_busy() || !model.idle() || fab.pending.size() != 0 || core_cycle - last_flit_cycle <= quiet) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic not settled after %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  task automatic configure(int credit_init, int timeout, int return_tile, bit return_enable);
    reg_write(REG_CREDIT_INIT, 32'(credit_init) | ({$urandom} << 2));
    reg_write(REG_TIMEOUT, 32'(timeout) | ({$urandom} << 16));
    reg_write(REG_RETURN_TILE, 32'(return_tile) | ({$urandom} << 8));
    fab.capacity = credit_init;
    reg_write(REG_CONTROL, {30'b0, return_enable, 1'b1});
  endtask

  // Every reset port changes a set part of a period after an edge of its own clock. In the time
  // step of the edge the simulator may let the synchronizer see the port at that edge or the
  // next, and a netlist with a buffered clock can then differ from the RTL.
  task automatic power_up();
    #20.0;
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    #2.0;
    @(posedge link_clk);
    #(link_period * 0.29);
    link_rst_n = 1'b1;
    link_release_time = $realtime;
    if (!test_mode) rx_ready_edge = 25;
    #10.0;
    @(posedge ring_clk);
    #(ring_period * 0.41);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    wait_core(8);
    checks_on = 1'b1;
    reg_expect(REG_ID, ID_VALUE, "ID");
  endtask

  task automatic print_figures();
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  task automatic end_run();
    int fences;
    wait_core(20);
    fences = 0;
    foreach (model.fence_pred[t]) if (model.fence_pred[t]) fences++;
    $display("summary %s: loads %0d, unloads %0d, compared %0d, failed %0d, fences %0d, log records %0d, rx drops %0d, credit drops %0d, credit errors %0d",
             test_name, model.counter[CNT_LOADS], model.counter[CNT_UNLOADS], model.counter[CNT_COMPARED], model.counter[CNT_FAILED],
             fences, model.compares.size() + model.miscs.size(), model.counter[CNT_RX_DROP], model.counter[CNT_CREDIT_DROP],
             model.counter[CNT_CREDIT_ERROR]);
    $display("summary %s: committed %0d, crc errors %0d, malformed %0d, aborted %0d, stray %0d, phy_rx beats %0d, phy_tx beats %0d, ring words %0d, rule 2 holds %0d",
             test_name, model.counter[CNT_COMMITTED], model.counter[CNT_CRC_ERROR], model.counter[CNT_MALFORMED],
             model.counter[CNT_ABORTED], model.counter[CNT_STRAY], rx_transfers, tx_transfers, ring_next_id - 1, fab.loads_held);
    $display("summary %s: responses of the selected tile accepted by the tester %0d, discarded %0d",
             test_name, model.responses_accepted, model.responses_discarded);
    model.check_responses();
    print_figures();
    finish_run();
  endtask

  // a core reset in traffic: the old session's beats and credits arrive late
  task automatic core_reset_sequence(int cycles);
    int read_id;
    bit lost;
    int waited;
    late_beats = fab.pending;
    late_credits = fab.credits;
    rx_enable = 1'b0;
    credit_enable = 1'b0;

    // callers come at a core edge or just after it
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    core_assert_time = $realtime;
    model.core_reset();
    rx_on_reset(1'b1);
    fab.reset();
    read_id = ring_post(ring_word(RING_READ, 0, REG_CONTROL, {$urandom}));
    wait_core(4);

    // beats sent against the low accept and credits inside the reset are lost
    rx_rule_check = 1'b0;
    rx_storm = 1'b1;
    wait_core(cycles);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    for (int i = 0; i < late_beats.size() && i < 6; i++) rx_inject.push_back(late_beats[i]);
    for (int i = 0; i < late_credits.size() && i < 6; i++) credit_inject.push_back(late_credits[i]);
    waited = 0;
    while (rx_storm || rx_inject.size() != 0 || credit_inject.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200) begin
        fail("fab_rx_accept did not return after the core reset");
        finish_run();
      end
    end
    vc0_gate = 1'b0;
    reset_after_flit = -1;
    reset_trigger = 1'b0;
    load_flit_index = 0;
    ring_wait(read_id, lost);
    if (!lost && ring_result[read_id] !== 32'h0) fail($sformatf("CONTROL read across the core reset gives %h", ring_result[read_id]));
    wait_core(20);
  endtask

  task automatic link_assert();
    link_rst_n = 1'b0;
    link_assert_time = $realtime;
    model.link_reset();
    rx_on_reset(1'b0);
  endtask

  // The ready edge is armed only with the core domain out of reset and out of its own flush,
  // and for a reset clear of the window in which the read side's flush may or may not still run.
  task automatic link_release();
    realtime held;
    #(link_period * 0.29);
    link_rst_n = 1'b1;
    link_release_time = $realtime;
    model.link_released();
    held = link_release_time - link_assert_time;
    if (!test_mode && core_rst_n && core_release_time < link_assert_time - 30.0) begin
      if (held > 20.0 * link_period) rx_ready_edge = 22;
      else if (held < 12.0 * link_period) rx_ready_edge = 25;
    end
  endtask

  function automatic int lowest_tile(mask_t mask);
    for (int t = 0; t < TILES; t++) if (mask[t]) return t;
    return 0;
  endfunction

  function automatic int highest_tile(mask_t mask);
    for (int t = TILES - 1; t >= 0; t--) if (mask[t]) return t;
    return 0;
  endfunction

  function automatic packet truncate(packet item, int length);
    packet cut;
    cut = new();
    for (int i = 0; i < length; i++) begin
      cut.beats.push_back(item.beats[i]);
      cut.sops.push_back(item.sops[i]);
    end
    return cut;
  endfunction

  // ring words for other nodes, responses and read-only registers
  task automatic ring_cases();
    int ids[$];
    bit lost;
    ids.push_back(ring_post(ring_word(RING_READ, 5, REG_ID, {$urandom})));
    ids.push_back(ring_post(ring_word(RING_WRITE, 63, REG_CONTROL, {$urandom})));
    ids.push_back(ring_post(ring_word(RING_READ_RESPONSE, 0, REG_TIMEOUT, {$urandom})));
    ids.push_back(ring_post(ring_word(RING_WRITE_RESPONSE, 0, REG_CONTROL, 32'h0)));
    ids.push_back(ring_post(ring_word(RING_WRITE, 0, REG_ID, {$urandom})));
    ids.push_back(ring_post(ring_word(RING_WRITE, 0, REG_COUNT_BASE + CNT_COMMITTED, 32'h0000_1234)));
    ids.push_back(ring_post(ring_word(RING_WRITE, 0, REG_STATUS, 32'hFFFF_FFFF)));
    ids.push_back(ring_post(ring_word(RING_WRITE, 0, 'h0FF, {$urandom})));
    ids.push_back(ring_post(ring_word(RING_WRITE, 0, REG_RING_SCRATCH, 32'h1357_9BDF)));
    foreach (ids[i]) begin
      ring_wait(ids[i], lost);
      ring_result.delete(ids[i]);
    end
    reg_expect('h0FF, 32'h0, "unmapped register after a write");
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_RING_SCRATCH, 32'h1357_9BDF, "RING_SCRATCH");
    reg_write(REG_CREDIT_INIT, 32'hFFFF_FFFF);
    reg_expect(REG_CREDIT_INIT, 32'h3, "CREDIT_INIT after writing ones");
    reg_write(REG_CREDIT_INIT, 32'hFFFF_FFFC);
    reg_expect(REG_CREDIT_INIT, 32'h3, "CREDIT_INIT after a write with bits 1:0 zero");
    reg_write(REG_CREDIT_INIT, 32'h1);
    reg_write(REG_CREDIT_INIT, 32'h0);
    reg_expect(REG_CREDIT_INIT, 32'h1, "CREDIT_INIT after a write of zero");
    reg_write(REG_RETURN_TILE, 32'hFFFF_FF8F);
    reg_expect(REG_RETURN_TILE, 32'h8F, "RETURN_TILE after writing ones");
    reg_write(REG_LOG_INDEX, 32'hFFFF_FF11);
    reg_expect(REG_LOG_INDEX, 32'h11, "LOG_INDEX after writing ones");
    reg_write(REG_TIMEOUT, 32'hFFFF_2345);
    reg_expect(REG_TIMEOUT, 32'h2345, "TIMEOUT after writing ones");
  endtask

  task automatic run_workload();
    mask_t all_tiles;
    int window_start;
    int window_end;
    int beats;
    watchdog_ns = 30000.0;
    fab.round_min = 128;
    fab.round_max = 128;
    fab.credit_delay_min = 1;
    fab.credit_delay_max = 3;
    fab.fail_percent = 1;
    power_up();
    configure(2, 1024, 77, 1'b1);
    all_tiles = '1;
    for (int i = 0; i < 8; i++) send_pattern(all_tiles, 60);
    wait_idle(200, 12000);

    // steady window: after the first round trip, up to the round trip of the last UNLOAD
    window_start = first_unload_cycle + 128;
    window_end = last_unload_cycle + 128;
    beats = 0;
    foreach (arrivals[i]) if (arrivals[i] > window_start && arrivals[i] <= window_end) beats++;
    $display("compare rate from fab_rx beats taken between core cycles %0d and %0d: %0d beats", window_start, window_end, beats);
    if (fab.late_beats != 0) $display("note: %0d response beats arrived after their round trip", fab.late_beats);
    $display("FIGURE compare_beats_per_kcycle %0d", (beats * 1000) / (window_end - window_start));
    check_registers("after the workload");
    check_log();
  endtask

  task automatic run_reset_core();
    mask_t mask;
    int waited;
    watchdog_ns = 90000.0;
    fab.round_min = 30;
    fab.round_max = 150;
    fab.early_percent = 20;
    fab.credit_delay_min = 1;
    fab.credit_delay_max = 20;
    fab.fail_percent = 3;
    accept_percent = '{85, 85};
    tx_ready_percent = 80;
    power_up();
    mask = random_mask(16);
    configure(2, 1024, lowest_tile(mask), 1'b1);
    rx_gap_percent = 90;
    for (int i = 0; i < 8; i++) send_pattern(mask, 60);
    wait_until_unloads(24, 20000);

    // in traffic, with the tester going on with its packet after the reset
    rx_restart = 1'b0;
    rx_packets.delete();
    core_reset_sequence(12);
    while (rx_busy()) @(posedge link_clk);
    wait_core(40);
    check_registers("after a core reset in traffic");
    rx_restart = 1'b1;
    rx_gap_percent = 0;
    fab.reset();
    mask = random_mask(10);
    configure(3, 1024, highest_tile(mask), 1'b1);
    for (int i = 0; i < 3; i++) send_pattern(mask, 60);
    wait_idle(100, 20000);
    check_registers("after the session that follows a core reset");
    check_log();

    // a core reset after each flit of a LOAD
    for (int flit = 0; flit < 5; flit++) begin
      mask = random_mask(8);
      send_pattern(mask, 60);
      send_pattern(mask, 60);
      reset_trigger = 1'b0;
      reset_after_flit = flit;
      waited = 0;
      while (!reset_trigger) begin
        @(posedge core_clk);
        #0.05;
        waited++;
        if (waited > 5000) begin
          fail($sformatf("LOAD flit %0d never seen", flit));
          finish_run();
        end
      end
      rx_packets.delete();
      core_reset_sequence(6 + flit);
      while (rx_busy()) @(posedge link_clk);
      fab.reset();
      configure(2, 1024, 0, 1'b0);
      send_pattern(random_mask(6), 60);
      wait_idle(100, 20000);
      check_registers($sformatf("after a core reset at LOAD flit %0d", flit));
    end
    check_log();
    case_load_header_reset();
    case_ingress_flush_link_stopped();
  endtask

  task automatic run_reset_link();
    mask_t mask;
    int id;
    int status_id;
    int scratch_id;
    int timeout_id;
    int start_count;
    int waited;
    bit lost;
    logic [31:0] value;
    watchdog_ns = 60000.0;
    fab.round_min = 30;
    fab.round_max = 120;
    fab.early_percent = 20;
    fab.fail_percent = 3;
    tx_ready_percent = 70;
    power_up();
    mask = random_mask(12);
    configure(2, 1000, lowest_tile(mask), 1'b1);
    reg_write(REG_RING_SCRATCH, 32'hA5C3_0F96);
    rx_gap_percent = 60;
    for (int i = 0; i < 12; i++) send_pattern(mask, 60);

    // link reset in the middle of a packet: both FIFOs flush, and a link register read waits
    while (rx_transfers < 3 * 14 + 6) @(posedge link_clk);
    #(link_period * 0.3);
    link_assert();
    repeat (8) @(posedge link_clk);
    status_id = ring_post(ring_word(RING_READ, 0, REG_STATUS, {$urandom}));
    id = ring_post(ring_word(RING_READ, 0, REG_LINK_RX_BEATS, {$urandom}));
    ring_wait(status_id, lost);
    if (!lost && ring_result[status_id][2:1] !== 2'b11) fail($sformatf("STATUS in a link reset reads %h, both flushing bits expected", ring_result[status_id]));
    repeat (20) @(posedge link_clk);
    if (ring_result.exists(id)) fail("link register read answered while the link domain is in reset");
    link_release();
    ring_wait(id, lost);
    if (!lost && ring_result[id] > model.link_rx_beats) begin
      fail($sformatf("LINK_RX_BEATS read across the link reset gives %0d, at most %0d expected", ring_result[id], model.link_rx_beats));
    end

    // link reset while the return stream flows
    start_count = tx_transfers;
    waited = 0;
    while (tx_transfers < start_count + 6 && waited < 20000) begin
      @(posedge link_clk);
      waited++;
    end
    if (tx_transfers < start_count + 6) fail("the return stream did not resume after the link reset");
    #(link_period * 0.3);
    link_assert();
    repeat (25) @(posedge link_clk);
    link_release();

    // ring reset with a read in the node, and a read held at ring_in through the reset
    scratch_id = ring_post(ring_word(RING_READ, 0, REG_RING_SCRATCH, {$urandom}));
    while (ring_send.size() != 0) @(negedge ring_clk);

    // the reset falls away from a ring_clk edge, because an edge and a blocking write in one
    // time step leave it to the simulator whether the synchronizer sees the port at that edge
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    ring_assert_time = $realtime;
    model.scratch = '0;
    ring_loss_pending = 1'b1;
    timeout_id = ring_post(ring_word(RING_READ, 0, REG_TIMEOUT, {$urandom}));
    repeat (6) @(posedge ring_clk);
    #(ring_period * 0.41);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    ring_wait(timeout_id, lost);
    if (lost || ring_result[timeout_id] !== 32'd1000) fail("TIMEOUT read held through the ring reset was not served");
    ring_wait(scratch_id, lost);
    if (!lost && ring_result[scratch_id] !== 32'hA5C3_0F96) fail($sformatf("RING_SCRATCH read in the ring reset gives %h", ring_result[scratch_id]));
    reg_expect(REG_RING_SCRATCH, 32'h0, "RING_SCRATCH after the ring reset");
    if (ring_losses > 1) fail($sformatf("%0d ring requests lost in one ring reset", ring_losses));

    wait_idle(100, 40000);
    check_registers("after the link and ring resets");
    check_log();

    // resets in test mode, then a ring reset in a handshake with each domain
    resets_in_test_mode();
    send_pattern(mask, 60);
    wait_idle(100, 20000);
    ring_reset_in_handshake(1'b0);
    ring_reset_in_handshake(1'b1);
    check_registers("after the ring resets in a handshake");
    case_ring_reset_log_read();
    case_return_flush_core_stopped(-1);
    case_return_flush_core_stopped(1);
    case_return_flush_core_stopped(5);
  endtask

  // In test mode the reset ports drive the domains without their synchronizers, so the ready
  // outputs that are gated with the reset fall with the port, with no clock edge between.
  task automatic resets_in_test_mode();
    @(posedge ring_clk);
    #(ring_period * 0.3);
    test_mode = 1'b1;

    // ring
    @(posedge ring_clk);
    #(ring_period * 0.3);
    if (ring_in_ready !== 1'b1) fail("ring_in_ready low in an idle ring node before the reset in test mode");
    ring_rst_n = 1'b0;
    ring_assert_time = $realtime;
    model.scratch = '0;
    #(ring_period * 0.1);
    if (ring_in_ready !== 1'b0) fail("ring_in_ready high after ring_rst_n fell in test mode");
    repeat (4) @(posedge ring_clk);
    #(ring_period * 0.41);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;

    // link
    @(posedge link_clk);
    #(link_period * 0.3);
    if (phy_rx_ready !== 1'b1) fail("phy_rx_ready low on an idle test port before the reset in test mode");
    link_assert();
    #(link_period * 0.1);
    if (phy_rx_ready !== 1'b0) fail("phy_rx_ready high after link_rst_n fell in test mode");
    repeat (8) @(posedge link_clk);
    link_release();

    // Test mode ends only after both synchronizers have taken the released ports. A functional
    // reset of both domains follows, so that the rest of the run starts from the usual state.
    repeat (3) @(posedge ring_clk);
    #(ring_period * 0.3);
    test_mode = 1'b0;
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    ring_assert_time = $realtime;
    @(posedge link_clk);
    #(link_period * 0.3);
    link_assert();
    repeat (8) @(posedge link_clk);
    link_release();
    repeat (4) @(posedge ring_clk);
    #(ring_period * 0.41);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    reg_expect(REG_RING_SCRATCH, 32'h0, "RING_SCRATCH after the resets in test mode");
  endtask

  // A ring reset meets the node while it waits for a register of the core or link domain, and
  // that domain's clock stops after its acknowledge has risen. The next request to the domain
  // finds the old acknowledge still up, and once the clock runs again it must be served with
  // its own data.
  task automatic ring_reset_in_handshake(bit link_side);
    int lost_address;
    int next_address;
    int next_id;
    int losses;
    bit lost;
    logic [31:0] expected;
    lost_address = link_side ? REG_LINK_TX_BEATS : REG_TIMEOUT;
    next_address = link_side ? REG_LINK_RX_BEATS : REG_RETURN_TILE;
    model.settle();
    expected = model.reg_value(next_address);
    if (expected === model.reg_value(lost_address)) begin
      fail($sformatf("registers %03h and %03h hold the same value, so a stale read would pass", lost_address, next_address));
    end
    losses = ring_losses;

    // the reset falls in the ring cycle after the request went out to the domain
    void'(ring_post(ring_word(RING_READ, 0, lost_address, {$urandom})));
    while (ring_send.size() != 0) @(negedge ring_clk);
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    ring_assert_time = $realtime;
    model.scratch = '0;
    ring_loss_pending = 1'b1;

    // The domain acknowledges three of its edges after the request rose, and its clock stops a
    // few edges later, before the ring node has seen the acknowledge.
    if (link_side) begin
      repeat (4) @(posedge link_clk);
      link_clock_stopped = 1'b1;
    end else begin
      repeat (4) @(posedge core_clk);
      core_clock_stopped = 1'b1;
    end
    next_id = ring_post(ring_word(RING_READ, 0, next_address, {$urandom}));
    repeat (4) @(posedge ring_clk);
    #(ring_period * 0.41);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;

    // the node takes the next request and waits until the old acknowledge falls
    repeat (12) @(posedge ring_clk);
    #(ring_period * 0.3);
    core_clock_stopped = 1'b0;
    link_clock_stopped = 1'b0;
    ring_wait(next_id, lost);
    if (lost) begin
      fail($sformatf("register %03h read after a ring reset in a handshake was lost", next_address));
    end else if (ring_result[next_id] !== expected) begin
      fail($sformatf("register %03h read after a ring reset in a handshake gives %h, expected %h", next_address, ring_result[next_id], expected));
    end
    ring_result.delete(next_id);
    if (ring_losses - losses > 1) fail($sformatf("%0d ring requests lost in one ring reset", ring_losses - losses));
  endtask

  task automatic run_packets();
    packet item;
    pattern empty;
    logic [31:0] value;
    watchdog_ns = 60000.0;
    fab.round_min = 20;
    fab.round_max = 60;
    fab.fail_percent = 5;
    rx_gap_percent = 20;
    ring_out_percent = 60;
    power_up();
    ring_cases();
    ring_pass_cases();
    configure(2, 1024, 5, 1'b1);

    rx_packets.push_back(stray_beats(3));
    send_pattern(mask_of('{5, 31, 32}), 60);

    // crc errors: in the trailer, then in a data beat
    rx_packets.push_back(make_packet(new_pattern(random_mask(3), 60), PACKET_TYPE, 1'b1));
    send_pattern(mask_of('{0, 143}), 60);
    item = make_packet(new_pattern(random_mask(4), 60), PACKET_TYPE, 1'b0);
    item.beats[7][100] = !item.beats[7][100];
    rx_packets.push_back(item);
    send_pattern(mask_of('{5, 64, 127, 128}), 60);

    // truncated packets: a start of packet after 1, 6 and 13 beats
    for (int i = 0; i < 3; i++) begin
      rx_packets.push_back(truncate(make_packet(new_pattern(random_mask(2), 60), PACKET_TYPE, 1'b0), i == 0 ? 1 : i == 1 ? 6 : 13));
      send_pattern(random_mask(3) | mask_of('{5}), 60);
    end

    // malformed headers: wrong type, empty mask, wrong type cut short
    rx_packets.push_back(make_packet(new_pattern(random_mask(2), 60), 8'hC4, 1'b0));
    empty = new_pattern('0, 60);
    rx_packets.push_back(make_packet(empty, PACKET_TYPE, 1'b0));
    rx_packets.push_back(truncate(make_packet(new_pattern(random_mask(2), 60), 8'h3A, 1'b0), 5));
    send_pattern(random_mask(2), 60);
    rx_packets.push_back(stray_beats(2));

    // slots wrap with discarded packets between
    for (int i = 0; i < 36; i++) begin
      if (i % 9 == 4) rx_packets.push_back(make_packet(new_pattern(random_mask(2), 60), PACKET_TYPE, 1'b1));
      send_pattern(random_mask(1 + i % 3) | mask_of('{5}), 60);
    end
    wait_idle(100, 40000);

    // after the slots wrapped: a pattern whose UNLOAD waits for a held credit keeps its slot
    fab.hold_credits[1] = 1'b1;
    for (int i = 0; i < 3; i++) send_pattern(mask_of('{5}), 60);
    while (rx_busy() || core_cycle - last_flit_cycle < 100 || model.outstanding_tags() != 0) @(posedge core_clk);
    reg_read(REG_STATUS, value);
    if (value[13:8] != 6'(model.outstanding_tags()) || value[21:16] != 6'(model.used_slots()) || value[4]) begin
      fail($sformatf("STATUS with an UNLOAD waiting reads %h, %0d tags and %0d slots expected", value,
                     model.outstanding_tags(), model.used_slots()));
    end
    fab.hold_credits[1] = 1'b0;
    wait_idle(100, 20000);
    check_registers("after the packet cases");
    check_log();
    case_slots_full();
    case_slots_full_shared();
    case_load_credit_every_tag();
    case_slots_two_tiles(8);
    case_finder_groups();
  endtask

  // poll the fence registers until every listed tile is fenced
  task automatic wait_fences(int list[$], int limit);
    logic [31:0] words[5];
    bit missing;
    int waited;
    waited = 0;
    forever begin
      for (int k = 0; k < 5; k++) reg_read(REG_FENCE0 + k, words[k]);
      missing = 1'b0;
      foreach (list[i]) if (!words[list[i] / 32][list[i] % 32]) missing = 1'b1;
      if (!missing) break;
      wait_core(200);
      waited += 200;
      if (waited > limit) begin
        fail("fences not set after the timeout");
        finish_run();
      end
    end
  endtask

  task automatic run_silent();
    mask_t mask;
    int silent_vc1;
    int silent_vc0;
    int credit_stop;
    int partial;
    int slow;
    int waited;
    logic [31:0] value;
    response item;
    watchdog_ns = 80000.0;
    silent_vc1 = 9;
    silent_vc0 = 40;
    credit_stop = 77;
    partial = 130;
    slow = 60;
    mask = random_mask(12) | mask_of('{silent_vc1, silent_vc0, credit_stop, partial, slow});
    fab.round_min = 20;
    fab.round_max = 80;
    fab.fail_percent = 4;
    fab.tiles[silent_vc1].answers_left = 1;
    fab.tiles[silent_vc0].vc0_credits_left = 5;
    fab.tiles[credit_stop].vc1_credits_left = 4;
    fab.tiles[partial].answers_left = 2;
    fab.tiles[partial].partial_beats = 2;

    // a slow tile ahead of the credit-stopped one keeps a tag outstanding while that UNLOAD waits
    fab.tiles[slow].extra_delay = 350;
    model.doom(silent_vc1, KIND_HEAD_TIMEOUT);
    model.doom(silent_vc0, KIND_LOAD_CREDIT);
    model.doom(credit_stop, KIND_UNLOAD_CREDIT);
    model.doom(partial, KIND_HEAD_TIMEOUT);
    power_up();
    configure(2, 0, highest_tile(mask), 1'b1);
    for (int i = 0; i < 6; i++) send_pattern(mask, 60);

    // with TIMEOUT at zero nothing is fenced and the head waits on the silent tile
    waited = 0;
    while (core_cycle - last_flit_cycle < 1500 || unloads_seen == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail("traffic did not stall on the silent tile");
        finish_run();
      end
    end
    for (int k = 0; k < 5; k++) reg_expect(REG_FENCE0 + k, 32'h0, "FENCE with TIMEOUT at zero");
    reg_expect(REG_COUNT_BASE + CNT_NO_RESPONSE, 32'h0, "COUNT_NO_RESPONSE with TIMEOUT at zero");
    reg_read(REG_STATUS, value);
    if (value[13:8] != 6'(model.outstanding_tags()) || value[21:16] != 6'(model.used_slots()) || value[4] || value[3]) begin
      fail($sformatf("STATUS in the stall reads %h, %0d tags and %0d slots expected", value, model.outstanding_tags(), model.used_slots()));
    end

    // a new TIMEOUT while the timers run
    reg_write(REG_TIMEOUT, 32'd600);
    wait_fences('{silent_vc1, partial}, 8000);

    // a mask of fenced tiles only sends nothing and frees its slot
    send_pattern(mask_of('{silent_vc1, partial}), 60);
    for (int i = 0; i < 3; i++) send_pattern(mask, 60);
    wait_fences('{silent_vc1, silent_vc0, credit_stop, partial}, 16000);
    wait_idle(800, 30000);

    // beats of a fenced tile fail the source check
    for (int i = 0; i < 3; i++) begin
      item = new();
      item.tag = $urandom_range(TAGS - 1);
      item.beat = i;
      item.source = i == 0 ? silent_vc1 : partial;
      item.data = random_beat();
      rx_inject.push_back(item);
    end
    wait_core(20);
    check_registers("after the silent tiles");
    check_log();
    case_unload_credit();
    case_load_credit_several();
    case_fence_neighbours();
    case_unload_credit_sweep();
    case_unload_timeout_long();
  endtask

  task automatic run_dead();
    mask_t all_tiles;
    int waited;
    watchdog_ns = 60000.0;
    fab.round_min = 20;
    fab.round_max = 60;
    fab.fail_percent = 1;
    fab.tiles[0].dead = 1'b1;
    model.doom(0, KIND_HEAD_TIMEOUT);
    power_up();
    configure(2, 1100, 1, 1'b1);
    all_tiles = '1;
    for (int i = 0; i < 4; i++) send_pattern(all_tiles, 60);

    // tag 0 goes to the dead tile first; its head timeout frees it for the waiting UNLOAD
    waited = 0;
    while (unloads_seen <= TAGS) begin
      @(posedge core_clk);
      waited++;
      if (waited > 6000) begin
        fail("tag 0 was never freed by the head timeout");
        finish_run();
      end
    end
    if (last_unload_cycle < first_unload_cycle + 1100 - 4 || last_unload_cycle > first_unload_cycle + 1100 + 64) begin
      fail($sformatf("tag 0 reused %0d cycles after its UNLOAD to the dead tile, TIMEOUT is 1100", last_unload_cycle - first_unload_cycle));
    end
    wait_idle(400, 20000);
    expect_fences('{0}, "with tile 0 dead in a mask of all tiles");
    check_registers("with tile 0 dead");
    check_log();
    case_dead_before_fence();
    case_fence_after_unload();
    case_fence_unload_sweep();
    case_dead_all();
    case_credit_records_in_fails();
    case_head_timeout_every_tile();
    case_head_timer_paused();
  endtask

  task automatic run_misroute();
    mask_t mask;
    response item;
    watchdog_ns = 40000.0;
    fab.round_min = 40;
    fab.round_max = 100;
    fab.early_percent = 30;
    fab.shuffle_percent = 40;
    fab.repeat_percent = 30;
    fab.fail_percent = 5;
    power_up();
    mask = random_mask(10);
    configure(2, 1024, lowest_tile(mask), 1'b1);

    // beats for tags that were never allocated
    for (int i = 0; i < 4; i++) begin
      item = new();
      item.tag = $urandom_range(TAGS - 1);
      item.beat = $urandom_range(3);
      item.source = i == 3 ? 200 : lowest_tile(mask);
      item.data = random_beat();
      rx_inject.push_back(item);
    end
    wait_core(20);

    unload_hook_mode = 1;
    for (int i = 0; i < 12; i++) send_pattern(mask, 60);
    wait_idle(100, 30000);

    // late beats for tags that are free again
    for (int i = 0; i < 6; i++) begin
      item = new();
      item.tag = $urandom_range(TAGS - 1);
      item.beat = $urandom_range(3);
      item.source = late_tiles[item.tag] >= 0 ? late_tiles[item.tag] : lowest_tile(mask);
      item.data = random_beat();
      rx_inject.push_back(item);
    end
    wait_core(20);
    check_registers("after misrouted and repeated beats");
    check_log();
    case_f1();
  endtask

  task automatic run_accept();
    mask_t mask;
    watchdog_ns = 40000.0;
    accept_percent = '{60, 35};
    fab.vc0_latency = 2;
    fab.vc1_latency_min = 30;
    fab.vc1_latency_max = 70;
    fab.round_min = 80;
    fab.round_max = 160;
    fab.early_percent = 20;
    fab.fail_percent = 3;
    power_up();
    mask = random_mask(24);
    configure(2, 1024, highest_tile(mask), 1'b1);
    for (int i = 0; i < 10; i++) send_pattern(mask, 60);
    wait_idle(100, 40000);
    $display("tile rule 2 held %0d LOADs", fab.loads_held);
    if (fab.loads_held == 0) fail("no LOAD was held by tile rule 2");
    check_registers("after random accepts");
    check_log();
    case_priority();
    case_fenced_candidate();
  endtask

  task automatic run_tx_stall();
    mask_t mask;
    int selected;
    int other;
    int start_count;
    int waited;
    int flits_before;
    logic [31:0] status;
    logic [31:0] compared;
    bit checked;
    watchdog_ns = 70000.0;
    fab.round_min = 30;
    fab.round_max = 80;
    fab.fail_percent = 3;
    power_up();
    mask = random_mask(10);
    selected = lowest_tile(mask);
    other = highest_tile(mask);
    configure(2, 1024, selected, 1'b1);
    tx_low_cycles = 700;
    tx_high_cycles = 40;
    for (int i = 0; i < 24; i++) send_pattern(mask, 60);

    // the head goes on while the return FIFO is full: nothing outstanding, all compared
    checked = 1'b0;
    waited = 0;
    while (!checked) begin
      @(posedge core_clk);
      waited++;
      if (waited > 40000) begin
        fail("the egress never stalled on the return FIFO");
        finish_run();
      end
      if (core_cycle - last_flit_cycle < 200 || model.marked_unloads < 17) continue;
      flits_before = last_flit_cycle;
      reg_read(REG_STATUS, status);
      reg_read(REG_COUNT_BASE + CNT_COMPARED, compared);
      if (last_flit_cycle != flits_before) continue;
      if (status[13:8] != 0 || status[21:16] != 6'(model.used_slots()) || compared != model.counter[CNT_COMPARED]) begin
        fail($sformatf("with the return FIFO full STATUS reads %h and COUNT_COMPARED %0d, %0d compared and %0d slots expected",
                       status, compared, model.counter[CNT_COMPARED], model.used_slots()));
      end
      checked = 1'b1;
    end
    wait_idle(100, 60000);

    // a new RETURN_TILE while the selected tile has tags outstanding
    tx_low_cycles = 0;
    tx_ready_percent = 60;
    fab.tiles[selected].extra_delay = 300;
    start_count = unloads_seen;
    for (int i = 0; i < 2; i++) send_pattern(mask, 60);
    wait_until_unloads(start_count + 2 * $countones(mask), 20000);
    if (model.tags[model.last_tag()].busy == 1'b0 && fab.pending.size() == 0) fail("no tag outstanding at the RETURN_TILE write");
    reg_write(REG_RETURN_TILE, 32'(other));
    fab.tiles[selected].extra_delay = 0;
    for (int i = 0; i < 2; i++) send_pattern(mask, 60);
    wait_idle(100, 20000);

    // no return stream with RETURN_ENABLE clear
    reg_write(REG_CONTROL, 32'h1);
    for (int i = 0; i < 2; i++) send_pattern(mask, 60);
    wait_idle(100, 20000);
    check_registers("after the return stalls");
    check_log();
    case_return_cut();
    case_return_full();
    case_return_full_aligned();
  endtask

  task automatic run_log();
    mask_t mask;
    pattern p;
    int index;
    int ids[4];
    int status_id;
    int lower;
    int upper;
    bit lost;
    bit clear_done;
    logic [31:0] status;
    record_t record;
    watchdog_ns = 150000.0;
    fab.round_min = 20;
    fab.round_max = 70;
    fab.early_percent = 30;
    fab.fail_percent = 45;
    fab.fail_bits_max = 40;
    power_up();

    // sequence numbers whose upper byte is the complement of the other runs'
    next_seq = 16'hFE40;
    mask = random_mask(14);
    configure(3, 1024, highest_tile(mask), 1'b1);
    fab.tiles[lowest_tile(mask)].invert = 1'b1;
    for (int i = 0; i < 10; i++) send_pattern(mask, 60);

    // all bits cared for, then only bit 255
    p = new_pattern(mask, 100);
    rx_packets.push_back(make_packet(p, PACKET_TYPE, 1'b0));
    p = new_pattern(mask, 0);
    foreach (p.care[b]) p.care[b][255] = 1'b1;
    rx_packets.push_back(make_packet(p, PACKET_TYPE, 1'b0));
    for (int i = 0; i < 2; i++) send_pattern(mask, 60);

    // log reads while the compare writes records
    clear_done = 1'b0;
    while (rx_busy() || model.counter[CNT_FAILED] < 300) begin
      wait_core(250);
      if (model.compares.size() < 24) continue;
      if (!clear_done && !model.idle()) begin
        case_log_clear_busy();
        clear_done = 1'b1;
      end
      index = $urandom_range(model.compares.size() - 20);
      if (index > 255) index = $urandom_range(255);
      void'(ring_post(ring_word(RING_WRITE, 0, REG_LOG_INDEX, 32'(index))));
      for (int k = 0; k < 4; k++) ids[k] = ring_post(ring_word(RING_READ, 0, REG_LOG_DATA0 + k, {$urandom}));
      lower = model.compares.size() - 16;
      status_id = ring_post(ring_word(RING_READ, 0, REG_LOG_STATUS, {$urandom}));
      for (int k = 0; k < 4; k++) begin
        ring_wait(ids[k], lost);
        record[32 * k +: 32] = ring_result[ids[k]];
      end
      if (record !== model.compares[index]) begin
        fail($sformatf("log record %0d read in traffic is %s, expected %s", index, record_text(record), record_text(model.compares[index])));
      end
      ring_wait(status_id, lost);
      status = ring_result[status_id];
      upper = model.compares.size();
      if (lower > 256) lower = 256;
      if (upper > 256) upper = 256;
      if (status[8:0] < lower || status[8:0] > upper) begin
        fail($sformatf("LOG_STATUS in traffic reads %0d records, %0d to %0d expected", status[8:0], lower, upper));
      end
    end
    wait_idle(100, 60000);
    check_registers("after the fail log filled");
    check_log();
    case_log_clear_full(lowest_tile(mask));
    case_log_busy();
    case_log_clear_sweep();
  endtask

  task automatic run_credit();
    mask_t mask;
    int list[$];
    credit_return item;
    response beat;
    watchdog_ns = 90000.0;
    fab.round_min = 20;
    fab.round_max = 80;
    fab.credit_delay_min = 50;
    fab.credit_delay_max = 300;
    fab.fail_percent = 3;
    power_up();
    mask = random_mask(16);

    // a CREDIT_INIT write with bits 1:0 zero before the session changes nothing
    reg_write(REG_CREDIT_INIT, 32'h1);
    reg_write(REG_CREDIT_INIT, {$urandom} & 32'hFFFF_FFFC);
    fab.capacity = 1;
    reg_write(REG_TIMEOUT, 32'd2048);
    reg_write(REG_RETURN_TILE, 32'(lowest_tile(mask)));
    reg_write(REG_CONTROL, 32'h3);
    reg_expect(REG_CREDIT_INIT, 32'h1, "CREDIT_INIT after a write with bits 1:0 zero");
    for (int i = 0; i < 8; i++) send_pattern(mask, 60);
    wait_idle(100, 60000);

    // returns beyond CREDIT_INIT on every tile and channel, and for tiles that do not exist
    for (int t = 0; t < TILES; t++) if (mask[t] && list.size() < 4) list.push_back(t);
    for (int t = 0; t < TILES; t++) begin
      for (int vc = 0; vc < 2; vc++) begin
        item = new();
        item.vc = vc;
        item.tile = t;
        credit_inject.push_back(item);
      end
    end
    for (int i = 0; i < 3; i++) begin
      item = new();
      item.vc = i % 2;
      item.tile = i == 0 ? 144 : i == 1 ? 200 : 255;
      credit_inject.push_back(item);
    end
    while (credit_inject.size() != 0) @(posedge core_clk);
    wait_core(40);
    reg_expect(REG_COUNT_BASE + CNT_CREDIT_ERROR, 32'd288, "COUNT_CREDIT_ERROR after a return beyond CREDIT_INIT on every tile and channel");
    check_registers("after excess credit returns");

    // with the returns of one channel held, the tile gets exactly CREDIT_INIT packets on it
    for (int vc = 0; vc < 2; vc++) begin
      fab.hold_credits[vc] = 1'b1;
      send_pattern(mask_of('{list[0]}), 60);
      send_pattern(mask_of('{list[0]}), 60);
      wait_core(500);
      fab.hold_credits[vc] = 1'b0;
      wait_idle(100, 20000);
    end

    // credits held while the session is disabled, then returned after it is enabled again
    fab.hold_credits = '{1'b1, 1'b1};
    send_pattern(mask, 60);
    wait_settled(100, 20000);
    reg_write(REG_CONTROL, 32'h2);
    foreach (list[i]) begin
      item = new();
      item.vc = i % 2;
      item.tile = list[i];
      credit_inject.push_back(item);
      beat = new();
      beat.tag = i;
      beat.beat = i % 4;
      beat.source = list[i];
      beat.data = random_beat();
      rx_inject.push_back(beat);
    end
    wait_core(40);
    reg_write(REG_CONTROL, 32'h3);
    fab.hold_credits = '{1'b0, 1'b0};
    for (int i = 0; i < 4; i++) send_pattern(mask, 60);
    wait_idle(100, 60000);
    check_registers("after returns in a disabled session");
    check_log();
    case_f2();
    case_same_cycle();
    case_same_cycle_sweep();
    case_rx_disabled();
    case_same_cycle_at_init();
    case_credit_init_three();
  endtask

  task automatic run_mix();
    mask_t mask;
    int id;
    int lower;
    bit lost;
    watchdog_ns = 60000.0;
    fab.round_min = 10 + $urandom_range(50);
    fab.round_max = fab.round_min + $urandom_range(150);
    fab.early_percent = $urandom_range(50);
    fab.shuffle_percent = 30;
    fab.repeat_percent = 10;
    fab.fail_percent = 3;
    fab.fail_bits_max = 8;
    fab.credit_delay_max = 1 + $urandom_range(40);
    accept_percent[0] = 50 + $urandom_range(50);
    accept_percent[1] = 50 + $urandom_range(50);
    tx_ready_percent = 40 + $urandom_range(60);
    ring_out_percent = 60 + $urandom_range(40);
    rx_gap_percent = $urandom_range(50);
    unload_hook_mode = 1;
    power_up();
    ring_cases();
    configure(1 + $urandom_range(2), 1024, $urandom_range(TILES - 1), 1'($urandom));
    for (int i = 0; i < 24; i++) begin
      mask = random_mask(1 + $urandom_range(39));
      case ($urandom_range(9))
        0: rx_packets.push_back(make_packet(new_pattern(mask, 60), PACKET_TYPE, 1'b1));
        1: rx_packets.push_back(truncate(make_packet(new_pattern(mask, 60), PACKET_TYPE, 1'b0), 1 + $urandom_range(12)));
        2: rx_packets.push_back(make_packet(new_pattern(mask, 60), 8'($urandom), 1'b0));
        default: ;
      endcase
      send_pattern(mask, $urandom_range(100));
    end

    // counter reads in traffic, bounded by the model before and after
    while (rx_busy() || unloads_seen < 100) begin
      wait_core(300);
      // the head takes one beat a cycle, so it may trail the model by a full reorder buffer
      lower = model.compared_history[(core_cycle - 160) % 256];
      id = ring_post(ring_word(RING_READ, 0, REG_COUNT_BASE + CNT_COMPARED, {$urandom}));
      ring_wait(id, lost);
      if (ring_result[id] < lower || ring_result[id] > model.counter[CNT_COMPARED]) begin
        fail($sformatf("COUNT_COMPARED in traffic reads %0d, %0d to %0d expected", ring_result[id], lower, model.counter[CNT_COMPARED]));
      end
    end
    wait_idle(100, 60000);
    check_registers("after the mix");
    check_log();
  endtask

  // directed cases

  // a fabric without random faults, reordering or stalls
  function automatic void plain_fabric(int round);
    fab.round_min = round;
    fab.round_max = round;
    fab.early_percent = 0;
    fab.shuffle_percent = 0;
    fab.repeat_percent = 0;
    fab.fail_percent = 0;
    fab.credit_delay_min = 1;
    fab.credit_delay_max = 4;
    fab.vc0_latency = 2;
    fab.vc1_latency_min = 2;
    fab.vc1_latency_max = 2;
    accept_percent = '{100, 100};
    unload_hook_mode = 0;
    rx_gap_percent = 0;
  endfunction

  // a quiet core reset, so that every case starts from tag 0 and slot 0
  task automatic fresh_session(int credit_init, int timeout, int return_tile, bit return_enable);
    wait_core(20);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    core_assert_time = $realtime;
    model.core_reset();
    model.clear_dooms();
    fab.clear_behaviour();
    fab.reset();
    accept_force = '{-1, -1};
    vc0_stop_at = -1;
    wait_core(8);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    wait_core(40);
    loads_seen = 0;
    unloads_seen = 0;
    load_flit_index = 0;
    vc0_flits = 0;
    first_unload_cycle = -1;
    foreach (beats_driven[i]) beats_driven[i] = 0;
    sent_cycle.delete();
    sent_vc.delete();
    sent_header.delete();
    sent_flit.delete();
    sent_logging = 1'b1;
    configure(credit_init, timeout, return_tile, return_enable);
  endtask

  task automatic wait_until_loads(int count, int limit);
    int waited;
    waited = 0;
    while (loads_seen < count || load_flit_index != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d LOADs after %0d cycles, %0d expected", loads_seen, limit, count));
        finish_run();
      end
    end
  endtask

  task automatic expect_fences(int list[$], string what);
    logic [31:0] words[5];
    foreach (words[k]) words[k] = '0;
    foreach (list[i]) words[list[i] / 32][list[i] % 32] = 1'b1;
    for (int k = 0; k < 5; k++) reg_expect(REG_FENCE0 + k, words[k], $sformatf("FENCE%0d %s", k, what));
    reg_expect(REG_COUNT_BASE + CNT_NO_RESPONSE, 32'(list.size()), $sformatf("COUNT_NO_RESPONSE %s", what));
  endtask

  task automatic read_record(int index, output record_t record);
    logic [31:0] word;
    reg_write(REG_LOG_INDEX, 32'(index));
    for (int k = 0; k < 4; k++) begin
      reg_read(REG_LOG_DATA0 + k, word);
      record[32 * k +: 32] = word;
    end
  endtask

  // a no-response record read back from the log
  task automatic expect_record(int index, int kind, int tile, logic [15:0] seq, int beat, int tag, string what);
    record_t record;
    read_record(index, record);
    if (record !== make_record(kind, 0, 0, seq, tile, beat, tag)) begin
      fail($sformatf("%s: log record %0d is %s, expected %s", what, index, record_text(record),
                     record_text(make_record(kind, 0, 0, seq, tile, beat, tag))));
    end
  endtask

  // flits of the current session from the log of sent flits
  function automatic int unloads_to(int tile, output int tags[$], output int cycles[$]);
    tags.delete();
    cycles.delete();
    foreach (sent_vc[i]) begin
      if (sent_vc[i] == 1 && sent_flit[i][7:0] == 8'(tile)) begin
        tags.push_back(sent_flit[i][230:226]);
        cycles.push_back(sent_cycle[i]);
      end
    end
    return tags.size();
  endfunction

  function automatic int load_header(int number, output mask_t mask);
    int count;
    count = 0;
    mask = '0;
    foreach (sent_vc[i]) begin
      if (sent_header[i]) begin
        if (count == number) begin
          mask = sent_flit[i][143:0];
          return sent_cycle[i];
        end
        count++;
      end
    end
    return -1;
  endfunction

  // F1: tag 0 of A times out, tag 1 of A is ended at once with its beats received, and the head
  // must not take them when it comes round to tag 1 again
  task automatic case_f1();
    int a;
    int b;
    logic [31:0] value;
    int tags[$];
    int cycles[$];
    a = 40;
    b = 90;
    plain_fabric(40);
    fresh_session(2, 256, 0, 1'b0);
    fab.drop_tag[0] = 1'b1;
    model.doom(a, KIND_HEAD_TIMEOUT);
    send_pattern(mask_of('{a}), 60);
    send_pattern(mask_of('{a, b}), 60);
    for (int i = 0; i < 30; i++) send_pattern(mask_of('{b}), 60);
    wait_idle(100, 20000);
    if (beats_driven[a] != 4) fail($sformatf("F1: %0d beats of tile %0d on fab_rx, the four of tag 1 expected", beats_driven[a], a));
    void'(unloads_to(b, tags, cycles));
    if (tags.size() != 31 || tags[30] != 0) fail("F1: the last pattern for B did not take tag 0");
    reg_expect(REG_COUNT_BASE + CNT_COMPARED, 32'd124, "F1 COUNT_COMPARED");
    reg_read(REG_STATUS, value);
    if (value[13:8] != 6'd0) fail($sformatf("F1: STATUS shows %0d outstanding tags after the last beat of B", value[13:8]));
    expect_fences('{a}, "after F1");
    reg_expect(REG_LOG_STATUS, 32'd1, "F1 LOG_STATUS");
    expect_record(0, KIND_HEAD_TIMEOUT, a, model.patterns[0].seq, 0, 0, "F1");
    check_registers("after F1");

    // tag 1 again, every bit failing, so the records show the beat order
    fab.tiles[b].invert = 1'b1;
    send_pattern(mask_of('{b}), 100);
    wait_idle(100, 5000);
    void'(unloads_to(b, tags, cycles));
    if (tags.size() != 32 || tags[31] != 1) fail("F1: the further pattern for B did not take tag 1");
    reg_expect(REG_COUNT_BASE + CNT_COMPARED, 32'd128, "F1 COUNT_COMPARED after the further pattern");
    check_registers("after F1 and a further pattern");
    check_log();
  endtask

  // F2: A never returns a channel 0 credit, B's returns are late; only A is fenced
  task automatic case_f2();
    int a;
    int b;
    int release_cycle;
    int load_cycle;
    int waited;
    mask_t mask;
    a = 40;
    b = 90;
    plain_fabric(40);
    fresh_session(2, 256, 0, 1'b0);
    fab.tiles[a].vc0_credits_left = 0;
    fab.tiles[b].hold_until[0] = 32'h7FFF_FFFF;
    model.doom(a, KIND_LOAD_CREDIT);
    for (int i = 0; i < 3; i++) send_pattern(mask_of('{a, b}), 60);
    waited = 0;
    while (beats_driven[a] < 8) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail("F2: tile A did not answer patterns 0 and 1");
        finish_run();
      end
    end
    release_cycle = last_beat_cycle[a] + 256 + 32;
    fab.tiles[b].hold_until[0] = release_cycle;
    wait_idle(100, 5000);
    load_cycle = load_header(2, mask);
    if (load_cycle < 0 || mask !== mask_of('{b})) fail("F2: the LOAD of pattern 2 is not for B alone");
    if (load_cycle < release_cycle || load_cycle > release_cycle + 60) begin
      fail($sformatf("F2: LOAD of pattern 2 at cycle %0d, B's credits return from cycle %0d", load_cycle, release_cycle));
    end
    reg_expect(REG_COUNT_BASE + CNT_COMPARED, 32'd20, "F2 COUNT_COMPARED");
    expect_fences('{a}, "after F2");
    reg_expect(REG_LOG_STATUS, 32'd1, "F2 LOG_STATUS");
    expect_record(0, KIND_LOAD_CREDIT, a, model.patterns[2].seq, 0, 0, "F2");
    check_registers("after F2");
    check_log();
  endtask

  // tile 5 never answers; patterns 2 and 3 are committed before its head timeout, and the
  // slots of the skipped patterns must come free for the many patterns that follow
  task automatic case_dead_before_fence();
    int dead;
    int start;
    int ids[2];
    bit lost;
    mask_t mask;
    logic [31:0] value;
    dead = 5;
    plain_fabric(40);
    fresh_session(2, 512, 0, 1'b0);
    fab.tiles[dead].dead = 1'b1;
    model.doom(dead, KIND_HEAD_TIMEOUT);
    rx_ready_limit = 2000;
    for (int i = 0; i < 4; i++) send_pattern(mask_of('{dead}), 60);
    wait_until_unloads(2, 2000);
    start = first_unload_cycle;
    while (rx_busy()) @(posedge link_clk);
    wait_core(20);
    ids[0] = ring_post(ring_word(RING_READ, 0, REG_COUNT_BASE + CNT_COMMITTED, {$urandom}));
    ids[1] = ring_post(ring_word(RING_READ, 0, REG_FENCE0, {$urandom}));
    for (int i = 0; i < 2; i++) ring_wait(ids[i], lost);
    if (core_cycle >= start + 512) fail("tile 5 case: the reads before the head timeout came too late");
    if (ring_result[ids[0]] !== 32'd4) fail($sformatf("tile 5 case: COUNT_COMMITTED reads %0d before the fence, 4 expected", ring_result[ids[0]]));
    if (ring_result[ids[1]] !== 32'd0) fail($sformatf("tile 5 case: FENCE0 reads %h before the head timeout", ring_result[ids[1]]));
    for (int i = 0; i < 34; i++) begin
      mask = random_mask(1 + i % 3);
      mask[dead] = 1'b0;
      if (mask == '0) mask[dead + 1] = 1'b1;
      send_pattern(mask, 60);
    end
    wait_idle(100, 30000);
    rx_ready_limit = 0;
    reg_expect(REG_COUNT_BASE + CNT_COMMITTED, 32'd38, "tile 5 case COUNT_COMMITTED");
    reg_read(REG_STATUS, value);
    if (value[21:16] != 6'd0 || value[13:8] != 6'd0 || !value[4]) fail($sformatf("tile 5 case: STATUS reads %h at the end", value));
    expect_fences('{dead}, "after the tile 5 case");
    check_registers("after the tile 5 case");
    check_log();
  endtask

  // tile 5 applies LOADs but never answers; tile 3's UNLOAD of mask {3, 5} leaves before the
  // fence, and later LOADs must leave out tile 5, whose channel 0 buffer is full
  task automatic case_fence_after_unload();
    int quiet;
    int other;
    int tags[$];
    int cycles[$];
    mask_t mask;
    quiet = 5;
    other = 3;
    plain_fabric(40);
    fresh_session(2, 300, 0, 1'b0);
    fab.tiles[quiet].answers_left = 0;
    model.doom(quiet, KIND_HEAD_TIMEOUT);
    send_pattern(mask_of('{quiet}), 60);
    send_pattern(mask_of('{quiet}), 60);
    send_pattern(mask_of('{other, quiet}), 60);
    wait_idle(100, 5000);
    void'(unloads_to(other, tags, cycles));
    if (tags.size() != 1 || cycles[0] >= first_unload_cycle + 300) fail("mask {3, 5}: tile 3's UNLOAD did not leave before the fence");
    if (unloads_to(quiet, tags, cycles) != 2) fail($sformatf("mask {3, 5}: %0d UNLOADs to tile 5, 2 expected", tags.size()));
    send_pattern(mask_of('{other, quiet}), 60);
    send_pattern(mask_of('{quiet, 8}), 60);
    for (int i = 0; i < 34; i++) send_pattern(mask_of('{other, quiet, 9 + i % 4}), 60);
    wait_idle(100, 30000);
    for (int n = 3; n < loads_seen; n++) begin
      void'(load_header(n, mask));
      if (mask[quiet]) fail($sformatf("LOAD %0d includes tile 5 after its fence", n));
    end
    expect_fences('{quiet}, "after the mask {3, 5} case");
    check_registers("after the mask {3, 5} case");
    check_log();
  endtask

  // tile 7 answers, but its channel 1 returns stop after two; its fifth UNLOAD times out
  // Tile 7 gets tags 6, 14, 22 and 30, each followed by an UNLOAD to tile 9.
  task automatic case_unload_credit();
    int stop;
    int later;
    int tags[$];
    int cycles[$];
    int last_beat;
    mask_t mask;
    stop = 7;
    later = 9;
    plain_fabric(40);
    fresh_session(2, 300, 0, 1'b0);
    fab.tiles[stop].vc1_credits_left = 2;
    model.doom(stop, KIND_UNLOAD_CREDIT);
    mask = mask_of('{1, 2, 3, 4, 5, 6, stop, later});
    for (int i = 0; i < 6; i++) send_pattern(mask, 60);
    wait_idle(500, 20000);
    last_beat = last_beat_cycle[stop];
    if (unloads_to(stop, tags, cycles) != 4 || tags[3] != 30) fail($sformatf("tile 7 case: %0d UNLOADs to tile 7, 4 expected with tag 30 last", tags.size()));
    if (unloads_to(later, tags, cycles) != 6) begin
      fail($sformatf("tile 7 case: %0d UNLOADs to tile 9, 6 expected", tags.size()));
    end else if (cycles[4] < last_beat + 300 - 4 || cycles[4] > last_beat + 300 + 80) begin
      fail($sformatf("tile 7 case: tile 9's fifth UNLOAD at cycle %0d, tile 7's last beat at %0d, TIMEOUT 300", cycles[4], last_beat));
    end
    expect_fences('{stop}, "after the tile 7 case");
    expect_record(0, KIND_UNLOAD_CREDIT, stop, model.patterns[4].seq, 0, 0, "tile 7 case");
    check_registers("after the tile 7 case");
    check_log();
  endtask

  // three tiles without channel 0 returns, idle when the LOAD starts to wait: one timeout fences all
  task automatic case_load_credit_several();
    int starved[$];
    starved = '{33, 64, 100};
    plain_fabric(40);
    fresh_session(2, 300, 0, 1'b0);
    foreach (starved[i]) begin
      fab.tiles[starved[i]].vc0_credits_left = 0;
      model.doom(starved[i], KIND_LOAD_CREDIT);
    end
    for (int i = 0; i < 2; i++) send_pattern(mask_of(starved), 60);
    wait_idle(100, 5000);
    send_pattern(mask_of(starved), 60);
    send_pattern(mask_of('{5}), 60);
    wait_idle(500, 5000);
    expect_fences(starved, "after one LOAD credit timeout");
    reg_expect(REG_LOG_STATUS, 32'd3, "LOG_STATUS after one LOAD credit timeout");
    foreach (starved[i]) expect_record(i, KIND_LOAD_CREDIT, starved[i], model.patterns[2].seq, 0, 0, "records in tile order");
    check_registers("after one LOAD credit timeout of three tiles");
    check_log();
  endtask

  // a pattern for one tile whose LOAD header or UNLOAD leaves in the cycle of a credit return of its channel
  task automatic same_cycle_send(int vc, int tile);
    int planned;
    int first;
    credit_return item;
    accept_force[vc] = 0;
    send_pattern(mask_of('{tile}), 60);
    while (rx_busy()) @(posedge link_clk);
    wait_core(60);
    if (vc == 1) wait_until_loads(loads_seen, 2000);
    wait_core(20);
    @(posedge core_clk);
    #0.05;
    planned = core_cycle;
    first = sent_cycle.size();
    accept_force[vc] = 1;
    item = new();
    item.vc = vc;
    item.tile = tile;
    planned_credit = item;
    planned_credit_cycle = planned + 2;
    wait_core(6);
    if (sent_cycle.size() == first || sent_cycle[first] != planned + 3 || sent_vc[first] != vc) begin
      fail($sformatf("same cycle: the flit on channel %0d did not leave in the planned cycle", vc));
    end
    accept_force[vc] = -1;
  endtask

  // A return and a send for one tile and channel in one cycle leave the counter unchanged, once at
  // CREDIT_INIT and once one below. The tiles return no credits of that channel themselves.
  task automatic case_same_cycle();
    int plain;
    int unload;
    int tags[$];
    int cycles[$];
    plain = 40;
    unload = 41;
    plain_fabric(40);
    fresh_session(2, 300, 0, 1'b0);

    // channel 0: the LOAD headers of patterns 0 and 2 meet a return, pattern 4 waits for good
    fab.tiles[plain].vc0_credits_left = 0;
    model.doom(plain, KIND_LOAD_CREDIT);
    same_cycle_send(0, plain);
    send_pattern(mask_of('{plain}), 60);
    wait_until_loads(2, 2000);
    same_cycle_send(0, plain);
    for (int i = 0; i < 2; i++) send_pattern(mask_of('{plain}), 60);
    wait_idle(500, 5000);
    reg_expect(REG_COUNT_BASE + CNT_LOADS, 32'd4, "COUNT_LOADS after returns and LOAD headers of one cycle");

    // channel 1: the same for UNLOADs
    fab.tiles[unload].vc1_credits_left = 0;
    model.doom(unload, KIND_UNLOAD_CREDIT);
    same_cycle_send(1, unload);
    send_pattern(mask_of('{unload}), 60);
    wait_until_unloads(unloads_seen + 1, 2000);
    same_cycle_send(1, unload);
    for (int i = 0; i < 2; i++) send_pattern(mask_of('{unload}), 60);
    wait_idle(500, 5000);
    if (unloads_to(unload, tags, cycles) != 4) fail($sformatf("same cycle: %0d UNLOADs to tile %0d, 4 expected", tags.size(), unload));
    reg_expect(REG_COUNT_BASE + CNT_CREDIT_ERROR, 32'd0, "COUNT_CREDIT_ERROR after returns and sends of one cycle");
    expect_fences('{plain, unload}, "after returns and sends of one cycle");
    check_registers("after returns and sends of one cycle");
    check_log();
  endtask

  // Every tile in turn gets a LOAD header in the cycle of a channel 0 return while its counter is
  // one below CREDIT_INIT. The counter must stay there, so one more return per tile at the end is
  // no credit error. The tiles return no channel 0 credits themselves.
  task automatic case_same_cycle_sweep();
    credit_return item;
    plain_fabric(40);
    fresh_session(2, 1024, 0, 1'b0);
    for (int t = 0; t < TILES; t++) begin
      fab.tiles[t].vc0_credits_left = 0;
      send_pattern(mask_of('{t}), 60);
      wait_until_loads(loads_seen + 1, 2000);
      same_cycle_send(0, t);
    end
    wait_idle(100, 10000);
    for (int t = 0; t < TILES; t++) begin
      item = new();
      item.vc = 0;
      item.tile = t;
      credit_inject.push_back(item);
    end
    while (credit_inject.size() != 0) @(posedge core_clk);
    wait_core(40);
    reg_expect(REG_COUNT_BASE + CNT_LOADS, 32'(2 * TILES), "COUNT_LOADS after the sweep of returns and LOAD headers of one cycle");
    reg_expect(REG_COUNT_BASE + CNT_CREDIT_ERROR, 32'd0, "COUNT_CREDIT_ERROR after the sweep of returns and LOAD headers of one cycle");
    check_registers("after the sweep of returns and LOAD headers of one cycle");
  endtask

  // While a tile waits out its UNLOAD credit timeout, every tile whose number differs from it in one
  // bit has a tag outstanding, held back behind a slow tile. The fence must end none of their tags.
  // With TIMEOUT at 200 the slow tile is taken 160 cycles after it reaches the head, and the others
  // answer about 50 cycles after the fence. The waiting tiles have an even number of ones, so none
  // is a neighbour of another, and each round moves the tags on by nine or ten.
  task automatic case_fence_neighbours();
    int waiting[$];
    int neighbours[$];
    int slow;
    int compared;
    slow = 0;
    for (int t = 1; t < TILES && waiting.size() < 32; t++) if ($countones(t) % 2 == 0) waiting.push_back(t);
    plain_fabric(40);
    fresh_session(1, 200, 0, 1'b0);
    fab.tiles[slow].extra_delay = 150;
    compared = 0;
    foreach (waiting[k]) begin
      neighbours.delete();
      for (int b = 0; b < 8; b++) begin
        if ((waiting[k] ^ (1 << b)) < TILES) neighbours.push_back(waiting[k] ^ (1 << b));
      end
      fab.tiles[waiting[k]].vc1_credits_left = 0;
      model.doom(waiting[k], KIND_UNLOAD_CREDIT);
      foreach (neighbours[i]) fab.tiles[neighbours[i]].extra_delay = 230;
      send_pattern(mask_of('{waiting[k]}), 60);
      send_pattern(mask_of('{slow}), 60);
      send_pattern(mask_of(neighbours), 60);
      send_pattern(mask_of('{waiting[k]}), 60);
      wait_idle(100, 5000);
      foreach (neighbours[i]) fab.tiles[neighbours[i]].extra_delay = 0;
      compared += 4 * (2 + neighbours.size());
    end
    reg_expect(REG_COUNT_BASE + CNT_COMPARED, 32'(compared), "COUNT_COMPARED after the fences beside answering neighbours");
    expect_fences(waiting, "after the fences beside answering neighbours");
    check_registers("after the fences beside answering neighbours");
  endtask

  // Every tile in turn, with CREDIT_INIT at one and no channel 1 returns, so that the second UNLOAD
  // of each tile times out. Its wait may begin only when the tag of the first UNLOAD is freed, which
  // the model checks against the last beat of the tile.
  task automatic case_unload_credit_sweep();
    int samples[$];
    int index;
    plain_fabric(40);
    fresh_session(1, 64, 0, 1'b0);
    for (int t = 0; t < TILES; t++) begin
      fab.tiles[t].vc1_credits_left = 0;
      model.doom(t, KIND_UNLOAD_CREDIT);
      send_pattern(mask_of('{t}), 60);
      send_pattern(mask_of('{t}), 60);

      // a pattern of a fenced tile alone in the middle, so that the slots of skipped UNLOADs change parity
      if (t == TILES / 2) send_pattern(mask_of('{0}), 60);
    end
    wait_idle(500, 40000);
    reg_expect(REG_COUNT_BASE + CNT_UNLOADS, 32'(TILES), "COUNT_UNLOADS after an UNLOAD credit timeout of every tile");
    reg_expect(REG_COUNT_BASE + CNT_NO_RESPONSE, 32'(TILES), "COUNT_NO_RESPONSE after an UNLOAD credit timeout of every tile");
    check_registers("after an UNLOAD credit timeout of every tile");

    // records in tile order; the whole log would take too long to read over the ring
    samples = '{0, TILES - 1, $urandom_range(TILES - 1), $urandom_range(TILES - 1)};
    foreach (samples[i]) begin
      index = 2 * samples[i] + 1 + (samples[i] > TILES / 2);
      expect_record(samples[i], KIND_UNLOAD_CREDIT, samples[i], model.patterns[index].seq, 0, 0, "UNLOAD credit timeout of every tile");
    end
  endtask

  // an UNLOAD credit timeout at TIMEOUT 16384, which the timer reaches only through bit 14
  task automatic case_unload_timeout_long();
    int waiting;
    int later;
    int limit;
    int last_beat;
    int tags[$];
    int cycles[$];
    waiting = 17;
    later = 18;
    limit = 16384;
    watchdog_ns += 25000.0;
    plain_fabric(40);
    fresh_session(1, limit, 0, 1'b0);
    fab.tiles[waiting].vc1_credits_left = 0;
    model.doom(waiting, KIND_UNLOAD_CREDIT);
    send_pattern(mask_of('{waiting}), 60);
    send_pattern(mask_of('{waiting}), 60);
    send_pattern(mask_of('{later}), 60);
    while (beats_driven[waiting] < 4) @(posedge core_clk);
    last_beat = last_beat_cycle[waiting];
    while (unloads_to(later, tags, cycles) == 0) begin
      @(posedge core_clk);
      if (core_cycle > last_beat + limit + 1000) begin
        fail($sformatf("long timeout: no UNLOAD to tile %0d %0d cycles after the last beat of tile %0d, TIMEOUT %0d",
                       later, core_cycle - last_beat, waiting, limit));
        finish_run();
      end
    end
    if (cycles[0] < last_beat + limit - 4 || cycles[0] > last_beat + limit + 80) begin
      fail($sformatf("long timeout: UNLOAD to tile %0d at cycle %0d, tile %0d's last beat at %0d, TIMEOUT %0d",
                     later, cycles[0], waiting, last_beat, limit));
    end
    wait_idle(100, 5000);
    expect_fences('{waiting}, "after an UNLOAD credit timeout of 16384 cycles");
    expect_record(0, KIND_UNLOAD_CREDIT, waiting, model.patterns[1].seq, 0, 0, "UNLOAD credit timeout of 16384 cycles");
    check_registers("after an UNLOAD credit timeout of 16384 cycles");
  endtask

  // one pattern of all tiles, none of which answers: each head timeout fences its own tile
  task automatic case_head_timeout_every_tile();
    int all[$];
    int samples[$];
    watchdog_ns += 15000.0;
    plain_fabric(40);
    fresh_session(2, 32, 0, 1'b0);
    for (int t = 0; t < TILES; t++) begin
      fab.tiles[t].dead = 1'b1;
      model.doom(t, KIND_HEAD_TIMEOUT);
      all.push_back(t);
    end
    send_pattern('1, 60);
    wait_idle(100, 20000);
    expect_fences(all, "after a head timeout of every tile");
    check_registers("after a head timeout of every tile");
    samples = '{0, TILES - 1, $urandom_range(TILES - 1)};
    foreach (samples[i]) begin
      expect_record(samples[i], KIND_HEAD_TIMEOUT, samples[i], model.patterns[0].seq, 0, samples[i] % TAGS, "head timeout of every tile");
    end
  endtask

  // A LOAD credit timeout of eight idle tiles falls in a run of fail records, one a cycle, from
  // sixty tiles that answer with every bit failing. The eight records must each wait for a free
  // cycle of the log, and none may be lost.
  task automatic case_credit_records_in_fails();
    int starved[$];
    int count;
    mask_t failing;
    watchdog_ns += 10000.0;
    starved = '{40, 41, 42, 43, 44, 45, 46, 47};
    plain_fabric(20);
    fresh_session(1, 48, 0, 1'b0);
    fab.early_percent = 100;
    foreach (starved[i]) begin
      fab.tiles[starved[i]].vc0_credits_left = 0;
      model.doom(starved[i], KIND_LOAD_CREDIT);
    end
    failing = '0;
    count = 0;
    for (int t = 0; t < TILES && count < 60; t++) begin
      if (t inside {starved}) continue;
      failing[t] = 1'b1;
      fab.tiles[t].invert = 1'b1;
      count++;
    end
    send_pattern(mask_of(starved), 60);
    send_pattern(failing, 100);
    send_pattern(mask_of(starved), 60);
    wait_idle(300, 10000);
    reg_expect(REG_LOG_STATUS, 32'(4 * count + starved.size()), "LOG_STATUS after credit timeouts among fail records");
    expect_fences(starved, "after credit timeouts among fail records");
    check_registers("after credit timeouts among fail records");
  endtask

  // Each round sends one UNLOAD to a tile that then lacks the channel 0 credit for the next LOAD,
  // and nothing else leaves while that LOAD waits. The freed tag must leave the tile idle, or the
  // LOAD credit timeout never starts. The rounds take every tag once, and a pattern of a fenced
  // tile halfway moves the skipped LOADs from odd slots to even ones.
  task automatic case_load_credit_every_tag();
    int starved[$];
    watchdog_ns += 10000.0;
    plain_fabric(20);
    fresh_session(1, 64, 0, 1'b0);
    for (int r = 0; r < TAGS; r++) begin
      starved.push_back(8 + r);
      fab.tiles[8 + r].vc0_credits_left = 0;
      model.doom(8 + r, KIND_LOAD_CREDIT);
      send_pattern(mask_of('{8 + r}), 60);
      send_pattern(mask_of('{8 + r}), 60);
      if (r == TAGS / 2 - 1) send_pattern(mask_of('{8}), 60);
    end
    wait_idle(400, 20000);
    reg_expect(REG_COUNT_BASE + CNT_UNLOADS, 32'(TAGS), "COUNT_UNLOADS after a LOAD credit timeout behind every tag");
    expect_fences(starved, "after a LOAD credit timeout behind every tag");
    check_registers("after a LOAD credit timeout behind every tag");
  endtask

  // All 32 slots are taken by patterns of two tiles, each the oldest in turn for about 80 cycles,
  // between patterns of a fenced tile only, which are skipped while the slot before them is in use.
  // The first tile of each pair answers 40 cycles before the second, and a slot freed at its first
  // tag would take the expected data of the pattern 32 later, which waits for it. Tags run out
  // with sixteen pairs, so the second pass puts the pairs in the other slots.
  task automatic case_slots_two_tiles(int fenced_tile);
    int pair;
    watchdog_ns += 10000.0;
    reg_write(REG_TIMEOUT, 32'd2048);
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (i % 2 == pass) begin
          pair = i / 2;
          fab.tiles[40 + pair].extra_delay = 460 + 80 * pair;
          fab.tiles[56 + pair].extra_delay = 500 + 80 * pair;
          send_pattern(mask_of('{40 + pair, 56 + pair}), 60);
        end else begin
          send_pattern(mask_of('{fenced_tile}), 60);
        end
      end
      for (int i = 0; i < SLOTS; i++) send_pattern(mask_of('{72 + i}), 60);
      wait_idle(100, 10000);
      for (int t = 40; t < 72; t++) fab.tiles[t].extra_delay = 0;
    end
    check_registers("after pairs of tiles between skipped patterns in all slots");
  endtask

  // two or three tiles of one group of sixteen as the last UNLOADs of a pattern, for every group
  task automatic case_finder_groups();
    int sent;
    plain_fabric(20);
    fresh_session(2, 1024, 0, 1'b0);
    sent = 0;
    for (int g = 0; g < 9; g++) begin
      send_pattern(mask_of('{16 * g + 3, 16 * g + 12}), 60);
      sent += 2;
    end
    for (int g = 0; g < 9; g++) begin
      if (g == 0) begin
        send_pattern(mask_of('{0, 1, 15}), 60);
        sent += 3;
      end else begin
        send_pattern(mask_of('{16 * g - 2, 16 * g, 16 * g + 7, 16 * g + 15}), 60);
        sent += 4;
      end
    end
    wait_idle(100, 5000);
    reg_expect(REG_COUNT_BASE + CNT_UNLOADS, 32'(sent), "COUNT_UNLOADS after patterns that end in one group");
    check_registers("after patterns that end in one group");
  endtask

  // Every tile gets a LOAD header in the cycle of a channel 0 return while its counter is at
  // CREDIT_INIT. The counter stays there, so one more return per tile is a credit error. The tiles
  // return no channel 0 credits themselves, and each header is held by accept until it is planned.
  task automatic case_same_cycle_at_init();
    credit_return item;
    int planned;
    int first;
    int waited;
    watchdog_ns += 10000.0;
    plain_fabric(40);
    fresh_session(2, 1024, 0, 1'b0);
    accept_force[0] = 0;
    for (int t = 0; t < TILES; t++) begin
      fab.tiles[t].vc0_credits_left = 0;
      send_pattern(mask_of('{t}), 60);
    end
    for (int t = 0; t < TILES; t++) begin
      wait_core(t == 0 ? 80 : 25);
      @(posedge core_clk);
      #0.05;
      planned = core_cycle;
      first = sent_cycle.size();
      accept_force[0] = 1;
      item = new();
      item.vc = 0;
      item.tile = t;
      planned_credit = item;
      planned_credit_cycle = planned + 2;
      wait_core(4);
      if (sent_cycle.size() == first || sent_cycle[first] != planned + 3 || sent_vc[first] != 0 || !sent_header[first]) begin
        fail($sformatf("same cycle at CREDIT_INIT: the LOAD header for tile %0d did not leave in the planned cycle", t));
        finish_run();
      end

      // the payload goes on, then accept falls before the next header can be ready
      waited = 0;
      while (load_flit_index != 0) begin
        @(posedge core_clk);
        waited++;
        if (waited > 100) begin
          fail($sformatf("same cycle at CREDIT_INIT: the LOAD payload for tile %0d did not follow", t));
          finish_run();
        end
      end
      accept_force[0] = 0;
    end
    accept_force[0] = -1;
    wait_idle(100, 5000);
    for (int t = 0; t < TILES; t++) begin
      item = new();
      item.vc = 0;
      item.tile = t;
      credit_inject.push_back(item);
    end
    while (credit_inject.size() != 0) @(posedge core_clk);
    wait_core(40);
    reg_expect(REG_COUNT_BASE + CNT_LOADS, 32'(TILES), "COUNT_LOADS after LOAD headers and returns of one cycle at CREDIT_INIT");
    reg_expect(REG_COUNT_BASE + CNT_CREDIT_ERROR, 32'(TILES), "COUNT_CREDIT_ERROR after one more return per tile at CREDIT_INIT");
    check_registers("after LOAD headers and returns of one cycle at CREDIT_INIT");
  endtask

  // CREDIT_INIT at three, one return beyond it on every tile and channel, then three patterns of
  // all tiles with the returns held: each counter must still hold three credits
  task automatic case_credit_init_three();
    credit_return item;
    watchdog_ns += 5000.0;
    plain_fabric(40);
    fresh_session(3, 1024, 0, 1'b0);
    for (int t = 0; t < TILES; t++) begin
      for (int vc = 0; vc < 2; vc++) begin
        item = new();
        item.vc = vc;
        item.tile = t;
        credit_inject.push_back(item);
      end
    end
    while (credit_inject.size() != 0) @(posedge core_clk);
    wait_core(40);
    reg_expect(REG_COUNT_BASE + CNT_CREDIT_ERROR, 32'(2 * TILES), "COUNT_CREDIT_ERROR after a return beyond CREDIT_INIT 3 on every tile and channel");
    fab.hold_credits = '{1'b1, 1'b1};
    for (int i = 0; i < 3; i++) send_pattern('1, 60);
    wait_until_unloads(3 * TILES, 5000);
    fab.hold_credits = '{1'b0, 1'b0};
    wait_idle(100, 5000);
    reg_expect(REG_COUNT_BASE + CNT_LOADS, 32'd3, "COUNT_LOADS after three patterns of all tiles at CREDIT_INIT 3");
    check_registers("after three patterns of all tiles at CREDIT_INIT 3");
  endtask

  // with both accepts rising together in the middle of a LOAD, the waiting UNLOAD goes first
  task automatic case_priority();
    int planned;
    int first;
    plain_fabric(40);
    fresh_session(2, 1024, 0, 1'b0);
    for (int stop = 1; stop <= 3; stop++) begin
      accept_force = '{1, 0};
      vc0_stop_at = vc0_flits + 5 + stop;
      send_pattern(mask_of('{10, 11, 12, 13}), 60);
      send_pattern(mask_of('{20, 21}), 60);
      while (accept_force[0] != 0) @(posedge core_clk);
      wait_core(30);
      if (load_flit_index == 0) fail($sformatf("priority: the LOAD was not held after flit %0d", stop));
      @(posedge core_clk);
      #0.05;
      planned = core_cycle;
      first = sent_cycle.size();
      accept_force = '{1, 1};
      wait_core(8);
      if (sent_cycle.size() == first || sent_cycle[first] != planned + 3 || sent_vc[first] != 1) begin
        fail($sformatf("priority: with both accepts high a LOAD flit or nothing left before the waiting UNLOAD (LOAD held after flit %0d)", stop));
      end
      accept_force = '{-1, -1};
      wait_idle(100, 5000);
    end
    check_registers("after the priority cases");
    check_log();
  endtask

  // a pattern whose only tile is fenced after its LOAD ends in the candidate queue behind a waiting UNLOAD
  task automatic case_fenced_candidate();
    int dead;
    int first;
    int second;
    logic [15:0] empty_seq;
    dead = 20;
    first = 30;
    second = 31;
    plain_fabric(40);
    fresh_session(2, 200, 0, 1'b0);
    fab.tiles[dead].dead = 1'b1;
    model.doom(dead, KIND_HEAD_TIMEOUT);
    accept_force = '{1, 1};
    send_pattern(mask_of('{dead}), 60);
    wait_until_unloads(1, 2000);
    accept_force[1] = 0;
    send_pattern(mask_of('{first, second}), 60);
    send_pattern(mask_of('{dead}), 60);
    empty_seq = next_seq;
    wait_until_loads(3, 3000);
    while (!model.fence_pred[dead] || core_cycle <= model.fence_sure[dead] + 10) @(posedge core_clk);

    // one UNLOAD leaves, the next waits at the front while the fenced pattern is queued
    @(posedge core_clk);
    #0.05;
    accept_force[1] = 1;
    @(posedge core_clk);
    #0.05;
    accept_force[1] = 0;
    wait_core(30);
    if (unloads_seen != 2) fail($sformatf("fenced candidate: %0d UNLOADs after a one-cycle accept, 2 expected", unloads_seen));
    accept_force = '{-1, -1};
    for (int i = 0; i < 2; i++) send_pattern(mask_of('{first, second}), 60);
    wait_idle(100, 5000);
    reg_expect(REG_COUNT_BASE + CNT_UNLOADS, 32'd7, "COUNT_UNLOADS after the fenced candidate");
    expect_fences('{dead}, "after the fenced candidate");
    check_registers("after the fenced candidate");
    check_log();
  endtask

  // Patterns of one tile each fill all 32 slots. The first 32 answer 40 cycles later each than the one
  // before, so every slot in turn is the oldest for about 50 cycles while the ingress waits for a
  // slot, and a slot freed too early would take the expected data of the pattern 32 later.
  task automatic case_slots_full();
    int most;
    logic [31:0] value;
    plain_fabric(40);
    fresh_session(2, 2048, 0, 1'b0);
    for (int i = 0; i < 64; i++) begin
      fab.tiles[(i * 7) % TILES].extra_delay = i < 32 ? 460 + 40 * i : 0;
      send_pattern(mask_of('{(i * 7) % TILES}), 60);
    end
    most = 0;
    while (rx_busy()) begin
      reg_read(REG_STATUS, value);
      if (value[21:16] > 6'd32) fail($sformatf("STATUS shows %0d used slots", value[21:16]));
      if (value[21:16] > most) most = value[21:16];
    end
    if (most != 32) fail($sformatf("all slots full: STATUS showed at most %0d used slots", most));
    wait_idle(100, 20000);
    check_registers("after all slots were in use");
    check_log();
  endtask

  // The same with two patterns of two tiles in the first 32, whose second tile answers 30 cycles
  // after the first. The slot of such a pattern must stay in use until its second tag is freed,
  // or the pattern 32 later takes it and the second tile is compared with the wrong expected data.
  // More patterns of two tiles would use up the tags before the slots.
  task automatic case_slots_full_shared();
    int extra;
    int pairs[2];
    mask_t mask;
    plain_fabric(40);
    fresh_session(2, 2048, 0, 1'b0);
    pairs = '{7, 23};
    extra = 64;
    for (int i = 0; i < 64; i++) begin
      fab.tiles[(i * 7) % TILES].extra_delay = i < 32 ? 460 + 40 * i : 0;
      mask = mask_of('{(i * 7) % TILES});
      if (i inside {pairs}) begin
        mask[(extra * 7) % TILES] = 1'b1;
        fab.tiles[lowest_tile(mask)].extra_delay = 460 + 40 * i;
        fab.tiles[highest_tile(mask)].extra_delay = 490 + 40 * i;
        extra++;
      end
      send_pattern(mask, 60);
    end
    wait_idle(100, 20000);
    check_registers("after all slots were in use with patterns of two tiles");
    check_log();
  endtask

  // the selected tile stops after two beats of its third response, then RETURN_TILE moves on
  task automatic case_return_cut();
    int cut;
    int other;
    int accepted;
    int discarded;
    cut = 12;
    other = 70;
    plain_fabric(40);
    tx_low_cycles = 0;
    tx_ready_percent = 100;
    fresh_session(2, 300, cut, 1'b1);
    fab.tiles[cut].answers_left = 2;
    fab.tiles[cut].partial_beats = 2;
    model.doom(cut, KIND_HEAD_TIMEOUT);
    accepted = model.responses_accepted;
    discarded = model.responses_discarded;
    for (int i = 0; i < 4; i++) send_pattern(mask_of('{cut, other}), 60);
    wait_idle(100, 5000);
    reg_write(REG_RETURN_TILE, 32'(other));
    for (int i = 0; i < 2; i++) send_pattern(mask_of('{cut, other}), 60);
    wait_idle(100, 5000);
    if (model.responses_accepted - accepted != 4 || model.responses_discarded - discarded != 1) begin
      fail($sformatf("cut response: the tester accepted %0d and discarded %0d responses, 4 and 1 expected",
                     model.responses_accepted - accepted, model.responses_discarded - discarded));
    end
    expect_fences('{cut}, "after the cut response");
    check_registers("after the cut response");

    // a RETURN_TILE above 143 marks no UNLOAD
    for (int i = 0; i < 2; i++) begin
      accepted = tx_transfers;
      reg_write(REG_RETURN_TILE, i == 0 ? 32'd144 : 32'd200);
      send_pattern('1, 60);
      wait_idle(100, 10000);
      if (tx_transfers != accepted) fail($sformatf("%0d beats on phy_tx with RETURN_TILE %0d", tx_transfers - accepted, i == 0 ? 144 : 200));
    end
    check_registers("after RETURN_TILE above 143");
    check_log();
  endtask

  // The tester takes the three beats of a cut response and one more, then holds phy_tx_ready low.
  // The two output registers hold two further beats, so the read pointer of the return FIFO stands
  // two past a multiple of four. Sixteen UNLOADs of the selected tile then leave three entries free,
  // too few for the next one.
  task automatic case_return_full();
    int cut;
    int selected;
    int start;
    int tags[$];
    int cycles[$];
    cut = 12;
    selected = 70;
    plain_fabric(40);
    tx_low_cycles = 0;
    tx_ready_percent = 100;
    fresh_session(2, 300, cut, 1'b1);
    fab.tiles[cut].answers_left = 0;
    fab.tiles[cut].partial_beats = 3;
    model.doom(cut, KIND_HEAD_TIMEOUT);
    start = tx_transfers;
    send_pattern(mask_of('{cut}), 60);
    wait_idle(100, 5000);
    if (tx_transfers != start + 3) fail($sformatf("return full: %0d beats of the cut response on phy_tx, 3 expected", tx_transfers - start));
    reg_write(REG_RETURN_TILE, 32'(selected));
    tx_transfer_limit = tx_transfers + 1;
    for (int i = 0; i < 18; i++) send_pattern(mask_of('{selected}), 60);
    while (rx_busy() || core_cycle - last_flit_cycle < 400) @(posedge core_clk);

    // beats written, less the four taken and the two in the output registers
    if (unloads_to(selected, tags, cycles) * 4 + 3 - 4 - 2 > RETURN_ENTRIES) begin
      fail($sformatf("return full: %0d UNLOADs to the selected tile with the tester stalled after one beat", tags.size()));
    end
    tx_transfer_limit = -1;
    wait_idle(100, 10000);
    expect_fences('{cut}, "after the full return FIFO");
    check_registers("after the full return FIFO");
  endtask

  // ready outputs after a reset release
  // With the port released away from an edge the synchronizer output rises at the second edge,
  // so the registers behind it leave their reset values at the third and the ready outputs are
  // first seen high at the fourth.
  int core_release_edges = 0;
  int ring_release_edges = 0;
  bit ring_release_plain = 1'b0;

  always @(posedge core_clk) begin
    if (started && !ending && checks_on && core_rst_n && !test_mode) begin
      if (core_release_edges < 3 && fab_rx_accept !== 1'b0) begin
        fail($sformatf("fab_rx_accept high on core edge %0d after the release of core_rst_n", core_release_edges + 1));
      end
      if (core_release_edges == 3 && fab_rx_accept !== 1'b1) fail("fab_rx_accept low on core edge 4 after the release of core_rst_n");
    end
    if (core_rst_n) core_release_edges++;
    else core_release_edges = 0;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_release_plain = !test_mode;
    if (started && !ending && checks_on && ring_rst_n && ring_release_plain && !test_mode) begin
      if (ring_release_edges < 3 && ring_in_ready !== 1'b0) begin
        fail($sformatf("ring_in_ready high on ring edge %0d after the release of ring_rst_n", ring_release_edges + 1));
      end
      if (ring_release_edges == 3 && ring_in_ready !== 1'b1) fail("ring_in_ready low on ring edge 4 after the release of ring_rst_n");
    end
    if (ring_rst_n) ring_release_edges++;
    else ring_release_edges = 0;
  end

  // words that are not requests to this node pass unchanged, also with the scratch address
  task automatic ring_pass_cases();
    int ids[$];
    bit lost;
    logic [31:0] kept;
    kept = {$urandom} | 32'h1;
    reg_write(REG_RING_SCRATCH, kept);
    for (int b = 0; b < 6; b++) begin
      ids.push_back(ring_post(ring_word(RING_WRITE, 1 << b, REG_RING_SCRATCH, ~kept)));
      ids.push_back(ring_post(ring_word(RING_READ, 1 << b, REG_ID, {$urandom})));
      ids.push_back(ring_post(ring_word(RING_READ, 1 << b, REG_RING_SCRATCH, {$urandom})));
    end
    ids.push_back(ring_post(ring_word(RING_WRITE_RESPONSE, 0, REG_RING_SCRATCH, ~kept)));
    ids.push_back(ring_post(ring_word(RING_READ_RESPONSE, 0, REG_RING_SCRATCH, ~kept)));
    ids.push_back(ring_post(ring_word(RING_WRITE_RESPONSE, 9, REG_RING_SCRATCH, {$urandom})));
    foreach (ids[i]) begin
      ring_wait(ids[i], lost);
      ring_result.delete(ids[i]);
    end
    reg_expect(REG_RING_SCRATCH, kept, "RING_SCRATCH after words for other nodes and responses");
  endtask

  // Every beat of all 32 outstanding tags arrives once while the session is disabled and is
  // dropped. Once the session runs again the head must wait for the tiles' own beats.
  task automatic case_rx_disabled();
    mask_t mask;
    int tile_of[TAGS];
    int driven;
    response item;
    plain_fabric(40);
    fresh_session(2, 0, 0, 1'b0);
    mask = random_mask(TAGS);
    for (int t = 0; t < TILES; t++) if (mask[t]) fab.tiles[t].extra_delay = 800;
    send_pattern(mask, 60);
    wait_until_unloads(TAGS, 2000);
    foreach (sent_vc[i]) if (sent_vc[i] == 1) tile_of[sent_flit[i][230:226]] = sent_flit[i][7:0];

    // the credit returns of the UNLOADs come back before the session stops
    wait_core(10);
    while (fab.credits.size() != 0) @(posedge core_clk);
    wait_core(4);
    reg_write(REG_CONTROL, 32'h0);
    for (int tag = 0; tag < TAGS; tag++) begin
      for (int b = 0; b < 4; b++) begin
        item = new();
        item.tag = tag;
        item.beat = b;
        item.source = tile_of[tag];
        item.data = random_beat();
        rx_inject.push_back(item);
      end
    end
    while (rx_inject.size() != 0) @(posedge core_clk);
    wait_core(4);
    reg_write(REG_CONTROL, 32'h1);
    driven = 0;
    foreach (beats_driven[i]) driven += beats_driven[i];
    if (driven != 4 * TAGS) fail("disabled session case: the tiles answered before the session ran again");
    wait_idle(100, 5000);
    reg_expect(REG_COUNT_BASE + CNT_RX_DROP, 32'(4 * TAGS), "COUNT_RX_DROP after beats in a disabled session");
    reg_expect(REG_COUNT_BASE + CNT_COMPARED, 32'(4 * TAGS), "COUNT_COMPARED after beats in a disabled session");
    check_registers("after beats in a disabled session");
    check_log();
  endtask

  // The tester takes the three beats of a cut response and three more, so that with the two beats
  // in the output registers the read pointer of the return FIFO stands on a multiple of four.
  // Seventeen UNLOADs of the selected tile then leave one entry free.
  task automatic case_return_full_aligned();
    int cut;
    int selected;
    int start;
    int tags[$];
    int cycles[$];
    cut = 12;
    selected = 70;
    plain_fabric(40);
    tx_low_cycles = 0;
    tx_ready_percent = 100;
    fresh_session(2, 300, cut, 1'b1);
    fab.tiles[cut].answers_left = 0;
    fab.tiles[cut].partial_beats = 3;
    model.doom(cut, KIND_HEAD_TIMEOUT);
    start = tx_transfers;
    send_pattern(mask_of('{cut}), 60);
    wait_idle(100, 5000);
    if (tx_transfers != start + 3) fail($sformatf("aligned return full: %0d beats of the cut response on phy_tx, 3 expected", tx_transfers - start));
    reg_write(REG_RETURN_TILE, 32'(selected));
    tx_transfer_limit = tx_transfers + 3;
    for (int i = 0; i < 19; i++) send_pattern(mask_of('{selected}), 60);
    while (rx_busy() || core_cycle - last_flit_cycle < 400) @(posedge core_clk);
    if (unloads_to(selected, tags, cycles) != 17) begin
      fail($sformatf("aligned return full: %0d UNLOADs to the selected tile with the tester stalled, 17 expected", tags.size()));
    end
    tx_transfer_limit = -1;
    wait_idle(100, 10000);
    expect_fences('{cut}, "after the full return FIFO on an aligned read pointer");
    check_registers("after the full return FIFO on an aligned read pointer");
  endtask

  // every tile dead in one pattern, so that each one is fenced by its own head timeout
  task automatic case_dead_all();
    mask_t all_tiles;
    int list[$];
    int samples[$];
    plain_fabric(40);
    fresh_session(2, 24, 0, 1'b0);
    for (int t = 0; t < TILES; t++) begin
      fab.tiles[t].dead = 1'b1;
      model.doom(t, KIND_HEAD_TIMEOUT);
      list.push_back(t);
    end
    all_tiles = '1;
    send_pattern(all_tiles, 60);
    wait_idle(100, 20000);
    expect_fences(list, "after a head timeout of every tile");
    reg_expect(REG_LOG_STATUS, 32'(TILES), "LOG_STATUS after a head timeout of every tile");
    check_registers("after a head timeout of every tile");
    samples = '{0, TILES - 1, $urandom_range(TILES - 1), $urandom_range(TILES - 1)};
    foreach (samples[i]) begin
      expect_record(samples[i], KIND_HEAD_TIMEOUT, samples[i], model.patterns[0].seq, 0, samples[i] % TAGS, "head timeout of every tile");
    end
  endtask

  // A dead tile's second UNLOAD leaves in one of the cycles around the head timeout of its first.
  // Sent before the fence or beside it, its tag must end at once when the head reaches it, with
  // no record of its own. The first UNLOAD becomes the head tag as it is sent, so the timeout
  // fires TIMEOUT + 1 cycles after it and the fence request follows one cycle later.
  task automatic case_fence_unload_sweep();
    int timeout;
    int tile;
    int first;
    int planned;
    int list[$];
    timeout = 64;
    plain_fabric(40);
    fresh_session(2, timeout, 0, 1'b0);
    accept_force = '{1, 0};
    for (int offset = -2; offset <= 3; offset++) begin
      tile = 100 + offset;
      list.push_back(tile);
      fab.tiles[tile].dead = 1'b1;
      model.doom(tile, KIND_HEAD_TIMEOUT);
      send_pattern(mask_of('{tile}), 60);
      send_pattern(mask_of('{tile}), 60);
      wait_until_loads(loads_seen + 2, 3000);
      wait_core(4);

      // the first UNLOAD alone
      @(posedge core_clk);
      #0.05;
      planned = core_cycle;
      first = sent_cycle.size();
      accept_force[1] = 1;
      @(posedge core_clk);
      #0.05;
      accept_force[1] = 0;
      wait_core(4);
      if (sent_cycle.size() != first + 1 || sent_cycle[first] != planned + 3 || sent_vc[first] != 1) begin
        fail($sformatf("fence sweep: the first UNLOAD to tile %0d did not leave in the planned cycle", tile));
      end

      // the second, offset from the cycle after the fence request
      while (core_cycle < sent_cycle[first] + timeout - 1 + offset) @(posedge core_clk);
      #0.05;
      accept_force[1] = 1;
      @(posedge core_clk);
      #0.05;
      accept_force[1] = 0;
      wait_core(timeout + 40);
    end
    accept_force = '{-1, -1};
    wait_idle(100, 5000);
    expect_fences(list, "after UNLOADs around head timeouts");
    reg_expect(REG_LOG_STATUS, 32'(list.size()), "LOG_STATUS after UNLOADs around head timeouts");
    check_registers("after UNLOADs around head timeouts");
    check_log();
  endtask

  // LOG_DATA reads, eight at a time on the ring, while every compared beat fails and writes a
  // record, so that the reads meet writes
  task automatic case_log_busy();
    mask_t mask;
    record_t record;
    int ids[8];
    int reads;
    int index;
    bit lost;
    plain_fabric(30);
    fresh_session(2, 1024, 0, 1'b0);
    mask = random_mask(60);
    for (int t = 0; t < TILES; t++) fab.tiles[t].invert = mask[t];
    send_pattern(mask, 100);
    reg_write(REG_LOG_INDEX, 32'd0);
    while (model.compares.size() == 0) @(posedge core_clk);
    wait_core(10);
    reads = 0;
    while (rx_busy() || !model.idle()) begin
      foreach (ids[k]) ids[k] = ring_post(ring_word(RING_READ, 0, REG_LOG_DATA0 + k % 4, {$urandom}));
      foreach (ids[k]) begin
        ring_wait(ids[k], lost);
        if (ring_result[ids[k]] !== model.compares[0][32 * (k % 4) +: 32]) begin
          fail($sformatf("LOG_DATA%0d of record 0 read while records are written is %h, expected %h", k % 4,
                         ring_result[ids[k]], model.compares[0][32 * (k % 4) +: 32]));
        end
        ring_result.delete(ids[k]);
      end
      reads += 8;
    end
    wait_idle(100, 10000);
    $display("LOG_DATA of record 0 read %0d times while %0d records were written", reads, model.compares.size());
    check_registers("after reads of a filling log");

    // LOG_STATUS above shows that no write was lost, and a sample of the records their places
    for (int i = 0; i < 16; i++) begin
      index = $urandom_range(model.compares.size() - 1);
      read_record(index, record);
      if (record !== model.compares[index]) fail($sformatf("log record %0d is %s, expected %s", index, record_text(record), record_text(model.compares[index])));
    end
  endtask

  // LOG_CLEAR while the engine is busy is ignored and answered as any write
  task automatic case_log_clear_busy();
    logic [31:0] status;
    logic [31:0] count_before;
    logic [31:0] count_after;
    record_t record;
    reg_read(REG_STATUS, status);
    if (status[4]) fail($sformatf("LOG_CLEAR in traffic: STATUS reads %h, so the engine is already idle", status));
    reg_read(REG_LOG_STATUS, count_before);
    reg_write(REG_LOG_CONTROL, {$urandom} | 32'h1);
    reg_read(REG_LOG_STATUS, count_after);
    if (count_after[8:0] < count_before[8:0] || (count_before[31] && !count_after[31])) begin
      fail($sformatf("LOG_CLEAR in traffic: LOG_STATUS reads %h before and %h after, the clear must be ignored", count_before, count_after));
    end
    if (model.miscs.size() == 0) begin
      read_record(0, record);
      if (record !== model.compares[0]) fail($sformatf("LOG_CLEAR in traffic: log record 0 is %s, expected %s", record_text(record), record_text(model.compares[0])));
    end
  endtask

  // LOG_CLEAR of a full log with LOG_OVERFLOW set, after a write with bit 0 clear that does nothing.
  // The next record goes to index 0, and LOG_INDEX, counters and sticky bits are kept.
  task automatic case_log_clear_full(int tile);
    logic [31:0] value;
    record_t record;
    reg_read(REG_STATUS, value);
    if (value[4:3] !== 2'b11) fail($sformatf("before LOG_CLEAR of a full log STATUS reads %h, idle and LOG_OVERFLOW expected", value));
    reg_expect(REG_LOG_STATUS, 32'h8000_0100, "LOG_STATUS of a full log");
    reg_write(REG_LOG_INDEX, 32'd255);
    reg_write(REG_LOG_CONTROL, {$urandom} & 32'hFFFF_FFFE);
    reg_expect(REG_LOG_STATUS, 32'h8000_0100, "LOG_STATUS after a LOG_CONTROL write with bit 0 clear");
    reg_write(REG_LOG_CONTROL, {$urandom} | 32'h1);
    reg_expect(REG_LOG_STATUS, 32'h0, "LOG_STATUS after LOG_CLEAR of a full log");
    check_registers("after LOG_CLEAR of a full log");

    // the memory keeps the old records, which must read as zero
    for (int i = 0; i < 2; i++) begin
      read_record(i == 0 ? 0 : 255, record);
      if (record !== '0) fail($sformatf("record %0d reads %s after LOG_CLEAR of a full log", i == 0 ? 0 : 255, record_text(record)));
    end
    send_pattern(mask_of('{tile}), 60);
    wait_idle(100, 20000);
    check_registers("after the first records that follow LOG_CLEAR of a full log");
    check_log();
  endtask

  // LOG_CLEAR against the last records of the compare pipeline. Two tiles answer with every bit
  // failing, their eight beats are held and then driven in eight cycles in a row, and the clear is
  // placed 3 to 9 cycles after the last beat is driven. The engine is idle from 4 cycles after that
  // beat, and the eight records land 1 to 8 cycles after it, because the take follows the drive by
  // two edges and the record write follows the take by six.
  task automatic case_log_clear_sweep();
    int tiles[$];
    mask_t fill;
    record_t record;
    tiles = '{20, 21};
    plain_fabric(40);
    fresh_session(2, 1024, 0, 1'b0);
    fab.early_percent = 100;
    foreach (tiles[i]) fab.tiles[tiles[i]].invert = 1'b1;
    fab.tiles[tiles[1]].extra_delay = 8;

    // a log that is not full
    send_pattern(mask_of('{tiles[0]}), 100);
    wait_idle(100, 5000);
    reg_expect(REG_LOG_STATUS, 32'd4, "LOG_STATUS before LOG_CLEAR");
    reg_write(REG_LOG_CONTROL, {$urandom} | 32'h1);
    reg_expect(REG_LOG_STATUS, 32'h0, "LOG_STATUS after LOG_CLEAR");
    read_record(0, record);
    if (record !== '0) fail($sformatf("record 0 reads %s after LOG_CLEAR", record_text(record)));

    for (int lead = 3; lead <= 9; lead++) log_clear_step(tiles, lead);

    // once more against a full log, where the record in the clear's cycle must not be dropped
    rx_release_cycle = 0;
    fill = '0;
    fill[127:64] = '1;
    for (int t = 64; t < 128; t++) fab.tiles[t].invert = 1'b1;
    send_pattern(fill, 100);
    wait_idle(100, 10000);
    reg_expect(REG_LOG_STATUS, 32'h0000_0100, "LOG_STATUS of a full log before the last step");
    log_clear_step(tiles, 6);
    rx_release_cycle = 0;
    check_registers("after the LOG_CLEAR sweep");
  endtask

  // The node takes the write two ring edges after it is posted and raises its request at the
  // third. The core domain carries it out at its third edge after the request rose.
  task automatic log_clear_step(int tiles[$], int lead);
    longint period_ps;
    longint ring_period_ps;
    longint ring_ps;
    longint core_ps;
    longint rise_ps;
    longint next_ps;
    realtime now;
    int edges;
    int clear_edge;
    int id;
    int waited;
    int written;
    int indexes[3];
    bit lost;
    logic [31:0] value;
    logic [31:0] expected;
    string what;
    what = $sformatf("LOG_CLEAR %0d cycles after the last beat", lead);
    rx_release_cycle = 32'h7FFF_FFFF;
    send_pattern(mask_of(tiles), 100);
    waited = 0;
    while (fab.pending.size() < 8) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("%s: the tiles did not answer", what));
        finish_run();
      end
    end
    while (ring_send.size() != 0 || ring_expect.size() != 0) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);

    // a ring edge whose request edge lies clear of the core edges
    period_ps = longint'(int'(core_period * 1000.0));
    ring_period_ps = 2 * longint'(ring_period * 500.0);
    forever begin
      @(posedge ring_clk);
      now = $realtime;
      ring_ps = longint'(now * 1000.0);
      core_ps = longint'(core_edge_time * 1000.0);
      rise_ps = ring_ps + 3 * ring_period_ps;
      edges = int'((rise_ps - core_ps) / period_ps) + 1;
      next_ps = core_ps + edges * period_ps;
      if (next_ps - rise_ps >= 50 && rise_ps - (next_ps - period_ps) >= 50) break;
    end
    clear_edge = core_cycle + edges + 2;
    rx_release_cycle = clear_edge - lead - 7;
    model.log_clear_plan = lead < 4 ? -1 : lead > 8 ? 0 : 9 - lead;
    #(ring_period * 0.3);
    id = ring_post(ring_word(RING_WRITE, 0, REG_LOG_CONTROL, {$urandom} | 32'h1));
    ring_wait(id, lost);
    ring_result.delete(id);
    if (ring_taken_id != id || longint'(ring_taken_time * 1000.0) != ring_ps + 2 * ring_period_ps) begin
      fail($sformatf("%s: the ring node took the write at %0.3f ns, not at the planned edge", what, ring_taken_time));
    end
    wait_idle(100, 5000);
    if (arrivals.size() < 8 || arrivals[arrivals.size() - 8] != rx_release_cycle + 1 || arrivals[arrivals.size() - 1] != rx_release_cycle + 8) begin
      fail($sformatf("%s: the beats were not driven in the planned cycles", what));
    end

    // the count, the first and last record kept and the one above (LOG_DATA1 holds seq, tile, beat and tag)
    written = model.log_count();
    reg_read(REG_LOG_STATUS, value);
    if (value !== 32'(written)) fail($sformatf("%s: LOG_STATUS reads %h, expected %h", what, value, written));
    indexes = '{0, written - 1, written};
    foreach (indexes[i]) begin
      if (indexes[i] < 0 || (i == 1 && written < 2)) continue;
      reg_write(REG_LOG_INDEX, 32'(indexes[i]));
      reg_read(REG_LOG_DATA0 + 1, value);
      expected = indexes[i] < written ? model.compares[indexes[i]][63:32] : 32'h0;
      if (value !== expected) fail($sformatf("%s: LOG_DATA1 of record %0d reads %h, expected %h", what, indexes[i], value, expected));
    end
  endtask

  // A LOG_DATA read waits in the core domain while a record is written in every cycle, and a ring
  // reset drops the node's request. A RETURN_TILE write and its read back, the first requests after
  // the reset, must be carried out. Sixty tiles answer with every bit failing, and once released
  // their beats arrive one a cycle in tag order, so the records run for 240 cycles.
  task automatic case_ring_reset_log_read();
    mask_t mask;
    int rank;
    int beats;
    int losses;
    int read_id;
    int write_id;
    int check_id;
    int waited;
    bit lost;
    logic [7:0] tile;
    plain_fabric(30);
    fresh_session(2, 1024, 0, 1'b0);
    fab.early_percent = 100;
    mask = random_mask(60);
    beats = 4 * $countones(mask);
    rank = 0;
    for (int t = 0; t < TILES; t++) begin
      if (mask[t]) begin
        fab.tiles[t].invert = 1'b1;
        fab.tiles[t].extra_delay = 4 * rank;
        rank++;
      end
    end
    rx_release_cycle = 32'h7FFF_FFFF;
    send_pattern(mask, 100);
    waited = 0;
    while (fab.pending.size() < 4 * TAGS) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail("ring reset case: the tiles did not answer");
        finish_run();
      end
    end
    rx_release_cycle = core_cycle + 1;
    while (model.compares.size() < 8) @(posedge core_clk);
    losses = ring_losses;

    // the reset falls two ring edges after the read request rose
    read_id = ring_post(ring_word(RING_READ, 0, REG_LOG_DATA0, {$urandom}));
    while (ring_send.size() != 0) @(negedge ring_clk);
    repeat (3) @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    ring_assert_time = $realtime;
    model.scratch = '0;
    ring_loss_pending = 1'b1;
    repeat (4) @(posedge ring_clk);
    #(ring_period * 0.41);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    tile = 8'(1 + $urandom_range(TILES - 2));
    write_id = ring_post(ring_word(RING_WRITE, 0, REG_RETURN_TILE, ({$urandom} << 8) | 32'(tile)));
    check_id = ring_post(ring_word(RING_READ, 0, REG_RETURN_TILE, {$urandom}));

    // the write's request is up in the core domain while the records still run
    while (ring_send.size() == 2) @(negedge ring_clk);
    @(posedge ring_clk);
    wait_core(4);
    if (model.compares.size() > beats - 8) fail("ring reset case: the records ended before the RETURN_TILE write reached the core domain");
    ring_wait(write_id, lost);
    if (lost) fail("ring reset case: the RETURN_TILE write after the ring reset was lost");
    ring_wait(check_id, lost);
    if (lost) begin
      fail("ring reset case: the RETURN_TILE read after the ring reset was lost");
    end else if (ring_result[check_id] !== 32'(tile)) begin
      fail($sformatf("RETURN_TILE reads %h after a ring reset that met a waiting LOG_DATA read, %h was written", ring_result[check_id], tile));
    end
    ring_result.delete(write_id);
    ring_result.delete(check_id);
    if (ring_losses - losses != 1) fail($sformatf("ring reset case: %0d ring requests lost, the waiting read alone expected", ring_losses - losses));
    rx_release_cycle = 0;
    wait_idle(100, 20000);
    check_registers("after a ring reset with a LOG_DATA read waiting");
  endtask

  // The head timer stands still while the session is disabled and starts again from zero, so a
  // tag left outstanding across a pause of 900 cycles is taken once the session is enabled.
  task automatic case_head_timer_paused();
    int tile;
    logic [31:0] compared;
    logic [31:0] status;
    logic [31:0] fence;
    logic [31:0] log_status;
    tile = 32;
    watchdog_ns += 4000.0;
    plain_fabric(40);
    fresh_session(3, 300, 0, 1'b0);
    rx_release_cycle = 32'h7FFF_FFFF;
    send_pattern(mask_of('{tile}), 60);
    wait_until_unloads(1, 2000);
    reg_write(REG_CONTROL, 32'h0);
    wait_core(900);

    // all three are read before any is judged, so a failure shows every one
    reg_read(REG_STATUS, status);
    reg_read(REG_FENCE0 + tile / 32, fence);
    reg_read(REG_LOG_STATUS, log_status);
    if (status[13:8] != 6'd1) begin
      fail($sformatf("paused session: STATUS reads %h, one outstanding tag expected after 900 cycles with the session disabled", status));
    end
    if (fence[tile % 32]) fail($sformatf("paused session: FENCE%0d reads %h, tile %0d fenced with the session disabled", tile / 32, fence, tile));
    if (log_status != 32'h0) fail($sformatf("paused session: LOG_STATUS reads %h with the session disabled, no record expected", log_status));

    // the four beats follow on consecutive cycles once the session runs again
    reg_read(REG_COUNT_BASE + CNT_COMPARED, compared);
    reg_write(REG_CONTROL, 32'h1);
    rx_release_cycle = core_cycle + 1;
    wait_idle(100, 3000);
    if (beats_driven[tile] != 4) fail($sformatf("paused session: %0d beats of tile %0d on fab_rx, 4 expected", beats_driven[tile], tile));
    reg_expect(REG_COUNT_BASE + CNT_COMPARED, compared + 4, "paused session: COUNT_COMPARED after the session is enabled again");
    reg_expect(REG_COUNT_BASE + CNT_RX_DROP, 32'h0, "paused session: COUNT_RX_DROP");
    reg_expect(REG_LOG_STATUS, 32'h0, "paused session: LOG_STATUS after the beats are taken");
    reg_expect(REG_FENCE0 + tile / 32, 32'h0, "paused session: FENCE after the beats are taken");
    rx_release_cycle = 0;
    check_registers("after a pause of the session with a tag outstanding");
  endtask

  // A LOAD header waits for channel 0's accept and is taken two edges after accept rises.
  // core_rst_n falls one cycle before, in or one cycle after the cycle of the take.
  task automatic case_load_header_reset();
    int tile;
    int in_reset;
    bit header_seen;
    bit header_in_reset;
    string header_text;
    watchdog_ns += 8000.0;
    plain_fabric(40);
    in_reset = 0;
    for (int offset = -1; offset <= 1; offset++) begin
      tile = 60 + offset;
      fresh_session(2, 1024, 0, 1'b0);
      accept_force[0] = 0;
      send_pattern(mask_of('{tile}), 60);
      while (rx_busy()) @(posedge link_clk);
      wait_core(60);
      @(posedge core_clk);
      #0.05;
      accept_force[0] = 1;
      header_seen = 1'b0;
      header_in_reset = 1'b0;
      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        if (!header_seen && fab_tx_send === 2'b01 && fab_tx_flit[255:252] == 4'h1 && fab_tx_flit[143:0] == mask_of('{tile})) begin
          header_seen = 1'b1;
          header_in_reset = !core_rst_n;
        end
        if (edge_index == offset + 1) begin
          #(core_period * 0.3 - 0.05);
          core_rst_n = 1'b0;
          core_assert_time = $realtime;
          model.core_reset();
          fab.reset();
        end
        @(posedge core_clk);
        #0.05;
      end
      if (header_in_reset) in_reset++;
      wait_core(8);
      #(core_period * 0.37);
      core_rst_n = 1'b1;
      core_release_time = $realtime;
      load_flit_index = 0;
      wait_core(20);
      if (!header_seen) header_text = "not sent";
      else if (header_in_reset) header_text = "on fab_tx after core_rst_n fell";
      else header_text = "on fab_tx before core_rst_n fell";
      reg_expect(REG_COUNT_BASE + CNT_LOADS, 32'h0,
                 $sformatf("COUNT_LOADS after a core reset at offset %0d from the LOAD header take (header %s), no LOAD sent since",
                           offset, header_text));
    end
    if (in_reset == 0) fail("LOAD header reset case: no LOAD header left on fab_tx after core_rst_n fell");

    // one LOAD in the next session
    configure(2, 1024, 0, 1'b0);
    send_pattern(mask_of('{tile}), 60);
    wait_idle(100, 5000);
    check_registers("after core resets at a LOAD header");
  endtask

  // A core reset with link_clk stopped flushes the read side of the ingress FIFO alone. No beat
  // taken before the reset may be decoded again once the session is enabled.
  task automatic case_ingress_flush_link_stopped();
    int tile;
    tile = 3;
    watchdog_ns += 6000.0;
    plain_fabric(40);
    fresh_session(2, 1024, 0, 1'b0);
    for (int i = 0; i < 5; i++) send_pattern(mask_of('{tile}), 60);
    wait_idle(100, 5000);

    // link_clk stops, then a core reset of five edges
    link_clock_stopped = 1'b1;
    wait_core(8);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    core_assert_time = $realtime;
    model.core_reset();
    fab.reset();

    // Beats taken in the first link edges after the restart may meet the flush and be lost, so
    // the tester holds its next packet as it does at a core reset in traffic.
    rx_on_reset(1'b1);
    wait_core(5);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    fab_tx_quiet = 1'b1;
    wait_core(300);
    configure(2, 1024, 0, 1'b0);
    wait_core(600);
    reg_expect(REG_COUNT_BASE + CNT_COMMITTED, 32'h0, "COUNT_COMMITTED after a core reset with link_clk stopped");
    reg_expect(REG_COUNT_BASE + CNT_STRAY, 32'h0, "COUNT_STRAY after a core reset with link_clk stopped");
    fab_tx_quiet = 1'b0;

    // link_clk runs again and a new packet goes through
    link_clock_stopped = 1'b0;
    send_pattern(mask_of('{tile}), 60);
    wait_idle(100, 5000);
    check_registers("after a core reset with link_clk stopped");
  endtask

  // A link reset flushes the read side of the return FIFO while core_clk is stopped, from before
  // the reset or from a link edge of it (the fifth is the release). No beat that has left on phy_tx
  // may be offered again.
  task automatic case_return_flush_core_stopped(int stop_edge);
    int tile;
    int start;
    tile = 9;
    watchdog_ns += 4000.0;
    plain_fabric(40);
    tx_low_cycles = 0;
    tx_ready_percent = 100;
    fresh_session(2, 1024, tile, 1'b1);
    start = tx_transfers;
    for (int i = 0; i < 5; i++) send_pattern(mask_of('{tile}), 60);
    wait_idle(100, 5000);
    if (tx_transfers - start != 20) fail($sformatf("return flush: %0d beats on phy_tx for five patterns, 20 expected", tx_transfers - start));

    if (stop_edge < 0) begin
      core_clock_stopped = 1'b1;
      repeat (4) @(posedge link_clk);
    end
    @(posedge link_clk);
    #(link_period * 0.3);
    link_assert();
    for (int count = 1; count <= 5; count++) begin
      @(posedge link_clk);
      if (count == stop_edge) core_clock_stopped = 1'b1;
    end
    link_release();

    // The ingress FIFO waits for the core side as well, so phy_rx_ready stays low past the
    // figure of a link reset alone.
    rx_ready_edge = 0;
    phy_tx_quiet = 1'b1;
    repeat (200) @(posedge link_clk);
    phy_tx_quiet = 1'b0;
    core_clock_stopped = 1'b0;

    start = tx_transfers;
    for (int i = 0; i < 2; i++) send_pattern(mask_of('{tile}), 60);
    wait_idle(100, 5000);
    if (tx_transfers - start != 8) fail($sformatf("return flush: %0d beats on phy_tx after the restart, 8 expected", tx_transfers - start));
    check_registers($sformatf("after a link reset with core_clk stopped from link edge %0d", stop_edge));
  endtask

  initial begin
    model = new();
    fab = new(model);
    started = 1'b1;
    foreach (late_tiles[i]) late_tiles[i] = -1;
    #0.01;
    if (!(test_name inside {"workload", "reset_core", "reset_link", "packets", "silent", "dead", "misroute", "accept",
                            "tx_stall", "log", "credit", "mix"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // a process for each run keeps every generated routine small enough to compile quickly
  initial begin
    #0.02;
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    #0.02;
    if (test_name == "reset_core") begin
      run_reset_core();
      end_run();
    end
  end

  initial begin
    #0.02;
    if (test_name == "reset_link") begin
      run_reset_link();
      end_run();
    end
  end

  initial begin
    #0.02;
    if (test_name == "packets") begin
      run_packets();
      end_run();
    end
  end

  initial begin
    #0.02;
    if (test_name == "silent") begin
      run_silent();
      end_run();
    end
  end

  initial begin
    #0.02;
    if (test_name == "dead") begin
      run_dead();
      end_run();
    end
  end

  initial begin
    #0.02;
    if (test_name == "misroute") begin
      run_misroute();
      end_run();
    end
  end

  initial begin
    #0.02;
    if (test_name == "accept") begin
      run_accept();
      end_run();
    end
  end

  initial begin
    #0.02;
    if (test_name == "tx_stall") begin
      run_tx_stall();
      end_run();
    end
  end

  initial begin
    #0.02;
    if (test_name == "log") begin
      run_log();
      end_run();
    end
  end

  initial begin
    #0.02;
    if (test_name == "credit") begin
      run_credit();
      end_run();
    end
  end

  initial begin
    #0.02;
    if (test_name == "mix") begin
      run_mix();
      end_run();
    end
  end

endmodule
