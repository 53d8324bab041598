// ============================================================================
// l2s_queue_tests.svh   Queue depth cases and their run
// ============================================================================

  // ==========================================================================
  // Lines and requests
  // ==========================================================================

  int disable_mask = 0;

  function automatic logic [2:0] other_chiplet();
    return own + 3'(urange(1, 7));
  endfunction

  // Lines that all fit: sets from the set index, four tags each
  task automatic build_resident_lines(int sets);
    logic [20:0] tag_base;
    tag_base = 21'($urandom);
    for (int s = 0; s < sets; s++) begin
      for (int way = 0; way < 4; way++) begin
        laddr_t addr;
        addr = make_line(tag_base + 21'(way * 4099 + s), 8'(s * (256 / sets)));
        void'(add_line(addr, ((s + way) % 3 == 0) ? own : other_chiplet(), CLASS_SOUTH));
      end
    end
  endtask

  function automatic int pick_line(int kind_a, int kind_b = -1, int kind_c = -1);
    for (int tries = 0; tries < 200; tries++) begin
      int index;
      index = urange(0, line_count - 1);
      if (line_class[index] == kind_a || line_class[index] == kind_b || line_class[index] == kind_c) return index;
    end
    return -1;
  endfunction

  task automatic send_remote_from(int kind, int index, logic [2:0] src, output int id);
    fab_in_t       item;
    remote_track_t track;
    id = take_remote_id();
    if (id < 0) return;
    item = '0;
    item.vc      = 1'b0;
    item.kind    = 2'(kind);
    item.id      = 8'(id);
    item.src     = src;
    item.home    = own;
    item.addr    = line_addr[index];
    item.version = system_epoch;
    item.mask    = (kind == IN_WRITE && urange(0, 1) == 1) ? random_partial_mask() : '1;
    item.data    = random_line();
    track = '0;
    track.busy  = 1'b1;
    track.kind  = 2'(kind);
    track.line  = item.addr;
    track.src   = item.src;
    track.index = index;
    track.mask  = item.mask;
    track.data  = item.data;
    remote_track[id] = track;
    remote_busy++;
    if (kind == IN_WRITE) begin
      remote_writes_open++;
      if (urange(0, 1) == 1 && rst_notice_n) notice_q.push_back('{addr: item.addr, epoch: system_epoch[0]});
    end
    request_in_q.push_back(item);
  endtask

  // A line in a set that no other line of the bench uses, so that it stays held
  function automatic int add_lone_line(logic [2:0] home);
    laddr_t addr;
    bit     shared;
    do begin
      addr = make_line(21'($urandom), 8'($urandom));
      shared = 1'b0;
      for (int k = 0; k < line_count; k++) if (line_addr[k][12:5] == addr[12:5]) shared = 1'b1;
    end while (shared);
    return add_line(addr, home, CLASS_SOUTH);
  endfunction

  // The bench drives a ready at the falling edge before the rising edge that samples it, so the
  // window of a phase counted in sampling edges starts one bench cycle earlier
  function automatic void pace_ready(int channel, int period, int phase, int width);
    ready_period[channel] = period;
    ready_phase[channel]  = (phase + period - 1) % period;
    ready_width[channel]  = width;
  endfunction

  function automatic void free_readies();
    for (int k = 0; k < 3; k++) pace_ready(k, 1, 0, 1);
  endfunction

  // ==========================================================================
  // Start and end of the run
  // ==========================================================================

  task automatic initial_reset();
    rst_core_n   = 1'b0;
    rst_notice_n = 1'b0;
    for (int k = 0; k < 4; k++) hold_until[k] = 0;
    for (int k = 0; k < 4; k++) drop_percent[k] = 0;
    for (int k = 0; k < 4; k++) ready_period[k] = 0;
    for (int k = 0; k < 4; k++) ready_phase[k] = 0;
    for (int k = 0; k < 4; k++) ready_width[k] = 1;
    residency_reset();
    repeat (8) @(posedge clk_core);
    #0.131;
    rst_notice_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #0.287;
    rst_core_n = 1'b1;
    wait_ready(2000);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (xbar_req_ready !== 1'b1 && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (xbar_req_ready !== 1'b1) fail($sformatf("xbar_req_ready not high %0d cycles after reset", limit));
  endtask

  task automatic finish_run();
    drain();
    check_images();
    wait_cycles(50);
    if (!quiet()) fail("traffic left over at the end of the run");
  endtask

  // ==========================================================================
  // Transfer log
  // ==========================================================================

  bit         transfer_log_on = 1'b0;
  longint     out_log_edge [$];
  fab_out_t   out_log [$];
  longint     rsp_log_edge [$];
  logic [7:0] rsp_log_id [$];
  logic [1:0] rsp_log_status [$];

  function automatic void transfer_log_clear();
    out_log_edge.delete();
    out_log.delete();
    rsp_log_edge.delete();
    rsp_log_id.delete();
    rsp_log_status.delete();
  endfunction

  // Each transfer is logged at the rising edge that makes it. The design's registers and cyc change
  // there only by nonblocking assignment, so the log reads the values from before the edge and cyc + 1
  // is the stamp that the core tick gives the same transfer. The falling edge is avoided because the
  // core tick drives the readies and payloads there, in an order against other processes that the
  // language leaves free.
  always @(posedge clk_core) begin : transfer_log
    fab_out_t entry;
    if (transfer_log_on && !finished) begin
      if (fab_out_valid === 1'b1 && fab_out_vc != 2'd3 && fab_out_ready[fab_out_vc] === 1'b1) begin
        entry.vc      = fab_out_vc;
        entry.kind    = fab_out_kind;
        entry.dest    = fab_out_dest;
        entry.reply   = fab_out_reply;
        entry.addr    = fab_out_addr;
        entry.id      = fab_out_id;
        entry.version = fab_out_version;
        entry.mask    = fab_out_mask;
        entry.data    = fab_out_data;
        out_log_edge.push_back(cyc + 1);
        out_log.push_back(entry);
      end
      if (xbar_rsp_valid === 1'b1 && xbar_rsp_ready === 1'b1) begin
        rsp_log_edge.push_back(cyc + 1);
        rsp_log_id.push_back(xbar_rsp_id);
        rsp_log_status.push_back(xbar_rsp_status);
      end
    end
  end

  // ==========================================================================
  // Queue depths at the ports
  // ==========================================================================

  // A ready of channel 0 that stays low for fewer than 64 cycles keeps the channel active, so its
  // head stays presented as on channel 2
  localparam int BURST_HOLD    = 40;
  localparam int BURST_ENTRIES = 4;
  localparam int ACK_PLACES    = 11;
  localparam int ACK_WRITES    = 16;
  localparam int ACK_HOLD      = 300;
  localparam int WALK_SETS     = 256;
  localparam int WALK_LIMIT    = 1070;
  localparam int DONE_MARGIN   = 200;

  // Four WRITEs fill the request queue of one channel behind its low ready, and nothing else is in
  // flight. Each entry spends one cycle on the bus, so once the ready rises the four leave at
  // consecutive edges, the first at the first edge with the ready high.
  task automatic case_queued_burst(int channel);
    int     ids [BURST_ENTRIES];
    longint reopen;
    int     moved;
    int     others;
    bit     wrong;
    string  seen;
    string  wanted;
    case_name = $sformatf("queued burst on channel %0d", channel);
    note($sformatf("case %s", case_name));
    free_readies();
    drain();
    wait_cycles(2);

    // Queue filled with the ready low
    transfer_log_clear();
    transfer_log_on = 1'b1;
    reopen = cyc + BURST_HOLD;
    hold_until[channel] = reopen;
    for (int n = 0; n < BURST_ENTRIES; n++) begin
      int index;
      index = add_lone_line(channel == VC_SLICE ? other_chiplet() : own);
      send_south(OP_WRITE, line_addr[index], line_home[index], '1, random_line(), ids[n]);
    end
    while (cyc < reopen) @(negedge clk_core);
    if (south_q.size() != 0)
      fail($sformatf("case '%s': %0d of %0d WRITEs not accepted in %0d cycles", case_name, south_q.size(), BURST_ENTRIES,
                     BURST_HOLD));

    // Drain with every ready high
    wait_cycles(4 * BURST_ENTRIES);
    transfer_log_on = 1'b0;
    moved  = 0;
    others = 0;
    wrong  = 1'b0;
    seen   = "";
    wanted = "";
    foreach (out_log[k]) begin
      if (out_log[k].vc != 2'(channel)) begin
        others++;
        continue;
      end
      seen = {seen, $sformatf(" %0d", out_log_edge[k] - reopen - 1)};
      if (moved >= BURST_ENTRIES || out_log_edge[k] != reopen + 1 + moved || out_log[k].kind != OUT_WRITE[1:0] ||
          out_log[k].id != 8'(ids[moved]))
        wrong = 1'b1;
      moved++;
    end
    for (int n = 0; n < BURST_ENTRIES; n++) wanted = {wanted, $sformatf(" %0d", n)};
    note($sformatf("case %s: transfers at edges%0s after the ready rose", case_name, seen));
    if (others != 0)
      fail($sformatf("case '%s': %0d messages on other channels, which had nothing to send", case_name, others));
    if (wrong || moved != BURST_ENTRIES)
      fail($sformatf("case '%s': %0d queued WRITEs transferred at edges%0s after the ready rose, expected%0s in slot order",
                     case_name, moved, seen, wanted));
    drain();
  endtask

  // Outcome of a remote READ in the log from position start: 1 for DATA on channel 1, 0 for a READ
  // forwarded to memory, -1 for none
  function automatic int remote_read_outcome(int id, int start);
    for (int k = start; k < out_log.size(); k++) begin
      if (out_log[k].id != 8'(id)) continue;
      if (out_log[k].kind == OUT_DATA[1:0] && out_log[k].vc == VC_RSP[1:0]) return 1;
      if (out_log[k].kind == OUT_READ[1:0] && out_log[k].vc == VC_MEMORY[1:0]) return 0;
    end
    return -1;
  endfunction

  task automatic wait_remote(int id, int limit);
    longint start;
    start = cyc;
    while (remote_track[id].busy && cyc < start + limit) @(negedge clk_core);
    if (remote_track[id].busy) fail($sformatf("case '%s': remote READ id %0d not served in %0d cycles", case_name, id, limit));
  endtask

  // ACKs cannot leave while the response port is held, so sixteen WRITEs are granted up to the
  // eleven ACK places and the rest wait. With every outbound ready high a grant shows as the forward.
  task automatic case_ack_places();
    int     ids [ACK_WRITES];
    int     forwarded;
    int     in_order;
    int     forward_order [$];
    int     ack_order [$];
    longint start;
    case_name = "ACK places with the response port held";
    note($sformatf("case %s", case_name));
    free_readies();
    drain();

    // Writes behind the held port
    transfer_log_clear();
    transfer_log_on = 1'b1;
    start = cyc;
    hold_until[3] = start + ACK_HOLD;
    for (int n = 0; n < ACK_WRITES; n++) begin
      int index;
      index = pick_line(CLASS_SOUTH);
      send_south(OP_WRITE, line_addr[index], line_home[index], '1, random_line(), ids[n]);
    end
    while (cyc < start + ACK_HOLD - 10) @(negedge clk_core);
    forwarded = 0;
    in_order  = 0;
    for (int n = 0; n < ACK_WRITES; n++) begin
      if (south_track[ids[n]].forward_seen) begin
        forwarded++;
        if (n == in_order) in_order++;
      end
    end
    note($sformatf("case %s: %0d of %0d WRITEs forwarded in %0d cycles", case_name, forwarded, ACK_WRITES, ACK_HOLD - 10));
    if (forwarded != ACK_PLACES || in_order != ACK_PLACES)
      fail($sformatf("case '%s': %0d of %0d WRITEs forwarded with the response port held for %0d cycles (the first %0d in order), expected exactly the first %0d",
                     case_name, forwarded, ACK_WRITES, ACK_HOLD - 10, in_order, ACK_PLACES));

    // Every ACK once the port is released, in the order of the forwards
    while (cyc < start + ACK_HOLD) @(negedge clk_core);
    drain();
    transfer_log_on = 1'b0;
    foreach (out_log[k]) begin
      for (int n = 0; n < ACK_WRITES; n++)
        if (out_log[k].kind == OUT_WRITE[1:0] && out_log[k].id == 8'(ids[n])) forward_order.push_back(ids[n]);
    end
    foreach (rsp_log_id[k]) begin
      for (int n = 0; n < ACK_WRITES; n++)
        if (rsp_log_status[k] == ST_ACK[1:0] && rsp_log_id[k] == 8'(ids[n])) ack_order.push_back(ids[n]);
    end
    if (forward_order.size() != ACK_WRITES || ack_order.size() != ACK_WRITES)
      fail($sformatf("case '%s': %0d forwards and %0d ACKs of %0d WRITEs", case_name, forward_order.size(), ack_order.size(),
                     ACK_WRITES));
    else
      foreach (ack_order[k]) begin
        if (ack_order[k] != forward_order[k]) begin
          int place;
          place = -1;
          foreach (forward_order[j]) if (place < 0 && forward_order[j] == ack_order[k]) place = j;
          fail($sformatf("case '%s': ACK %0d is for id %0d, whose forward was transferred as number %0d", case_name, k,
                         ack_order[k], place));
          break;
        end
      end
  endtask

  // With eleven ACKs held, the twelfth place of the status queue takes the DONE of a clear walk, so
  // the walker becomes idle and a WAY_DISABLE behind the walk is applied with the port still held. A
  // remote READ of a held home line then misses, since no way is enabled.
  task automatic case_done_place();
    int     line;
    int     id;
    int     walk_id;
    int     remote_id;
    int     ids [ACK_PLACES];
    int     forwarded;
    int     hits;
    int     outcome;
    int     mark;
    longint start;
    longint applied;
    case_name = "walk DONE behind eleven ACKs";
    note($sformatf("case %s", case_name));
    free_readies();
    drain();
    if (disable_mask != 0) begin
      disable_mask = 0;
      config_and_wait(CFG_WAY_DISABLE, config_payload(CFG_WAY_DISABLE, 8'd0));
    end

    // Home line held and hit by a remote READ
    line = add_lone_line(own);
    send_south(OP_READ, line_addr[line], own, '0, '0, id);
    drain();
    transfer_log_clear();
    transfer_log_on = 1'b1;
    send_remote_from(IN_READ, line, other_chiplet(), remote_id);
    wait_remote(remote_id, 200);
    if (remote_read_outcome(remote_id, 0) != 1)
      fail($sformatf("case '%s': remote READ of line %h missed with the line filled and every way enabled", case_name,
                     line_addr[line]));

    // Clear walk, then eleven WRITEs and a WAY_DISABLE of every way behind it
    start = cyc;
    hold_until[3] = start + WALK_LIMIT + 2 * DONE_MARGIN;
    send_config(CFG_WAY_DISABLE, config_payload(CFG_WAY_DISABLE, 8'd0), walk_id);
    for (int n = 0; n < ACK_PLACES; n++) begin
      int index;
      index = pick_line(CLASS_SOUTH);
      send_south(OP_WRITE, line_addr[index], line_home[index], '1, random_line(), ids[n]);
    end
    disable_mask = 15;
    send_config(CFG_WAY_DISABLE, config_payload(CFG_WAY_DISABLE, 8'(disable_mask)), id);
    wait_cycles(100);
    forwarded = 0;
    for (int n = 0; n < ACK_PLACES; n++) if (south_track[ids[n]].forward_seen) forwarded++;
    if (forwarded != ACK_PLACES)
      fail($sformatf("case '%s': %0d of %0d WRITEs forwarded behind the clear walk with the response port held", case_name,
                     forwarded, ACK_PLACES));

    // Remote READs in turn until one misses
    applied = -1;
    hits    = 0;
    while (applied < 0 && cyc < start + WALK_LIMIT + DONE_MARGIN) begin
      mark = out_log.size();
      send_remote_from(IN_READ, line, other_chiplet(), remote_id);
      wait_remote(remote_id, 200);
      outcome = remote_read_outcome(remote_id, mark);
      if (outcome == 0) applied = cyc;
      if (outcome == 1) hits++;
      wait_cycles(8);
    end
    note($sformatf("case %s: %0d remote READs hit, the first miss %0d cycles after the clear walk was sent", case_name, hits,
                   applied < 0 ? -1 : applied - start));
    if (applied < 0)
      fail($sformatf("case '%s': WAY_DISABLE behind a clear walk and %0d WRITEs not applied within %0d cycles with the response port held; the walk's DONE has the twelfth status queue place",
                     case_name, ACK_PLACES, WALK_LIMIT + DONE_MARGIN));
    else if (applied - start < WALK_SETS)
      fail($sformatf("case '%s': WAY_DISABLE applied %0d cycles after the clear walk was sent, before the walk could read its %0d sets",
                     case_name, applied - start, WALK_SETS));

    // Port released and every way enabled again
    transfer_log_on = 1'b0;
    hold_until[3] = 0;
    drain();
    disable_mask = 0;
    config_and_wait(CFG_WAY_DISABLE, config_payload(CFG_WAY_DISABLE, 8'd0));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  localparam int WATCHDOG_NS = 20000;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($test$plusargs("verbose")) verbose = 1'b1;
    void'($urandom(seed));
    own = 3'(urange(0, 7));
    slice_select = 5'(urange(1, 31));
    for (int k = 0; k < 3; k++) out_count[k] = 0;
    $display("l2s_queue_tb: seed %0d clk_core half period %0t", seed, core_half);
    initial_reset();
    build_resident_lines(16);
    start_up();

    case_queued_burst(VC_SLICE);
    case_queued_burst(VC_MEMORY);
    case_ack_places();
    case_done_place();
    finish_run();

    finished = 1'b1;
    $display("l2s_queue_tb: %0d requests, %0d responses, %0d outbound, cycle %0d", south_accepted, rsp_count,
             out_count[0] + out_count[1] + out_count[2], cyc);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #WATCHDOG_NS;
    fail($sformatf("watchdog: run did not finish in %0d ns of simulated time", WATCHDOG_NS));
    $display("BENCH FAIL: watchdog");
    $error("bench watchdog");
    $finish;
  end
