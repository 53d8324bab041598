// ============================================================================
// l2s_tag_pipe.sv     Tag slot arbiter, lookup, way select and victim
// ============================================================================

module l2s_tag_pipe
  import l2s_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // South head
  input  logic         south_valid,
  input  logic [5:0]   south_class,
  input  logic [7:0]   south_id,
  input  logic [33:0]  south_line,
  input  logic [2:0]   south_home,
  input  logic         south_full,
  input  logic         south_fresh,
  input  logic [3:0]   south_config_kind,
  output logic         south_pop,

  // Remote head
  input  logic         remote_valid,
  input  logic         remote_write,
  input  logic [2:0]   remote_src,
  input  logic [33:0]  remote_line,
  input  logic [7:0]   remote_id,
  input  logic         remote_full,
  output logic         remote_pop,

  // Fill staging
  input  logic         fill_valid,
  input  logic [1:0]   fill_index,
  input  logic [3:0]   fill_entry,
  input  logic [1:0]   fill_waiter,
  input  logic [5:0]   fill_version,
  input  logic [2:0]   fill_home,
  input  logic [28:0]  fill_line,
  input  logic [1:0]   fill_way,
  input  logic         fill_way_valid,
  input  logic         fill_walk_busy,
  output logic         fill_grant,
  output logic         fill_done_valid,
  output logic [1:0]   fill_done_index,
  output logic         fill_done_last,
  output logic [1:0]   fill_read_index_t1,
  output logic [1:0]   fill_read_index_t3,

  // Walker
  input  logic         walk_valid,
  input  logic         walk_write,
  input  logic [7:0]   walk_set,
  input  logic [3:0]   walk_mask,
  input  logic [135:0] walk_entries,
  output logic         walk_grant,
  input  logic [8:0]   walk_done_pointer,
  output logic         walk_result_valid,
  output logic [135:0] walk_result_rows,
  output logic [63:0]  walk_result_filter,

  // Epoch and configuration
  input  logic [5:0]   epoch,
  input  logic [5:0]   epoch_prev,
  input  logic [2:0]   own_chiplet,
  input  logic         own_valid,
  input  logic [3:0]   way_disable,
  input  logic         walk_active,
  input  logic         clear_pending,
  input  logic         probe_enable,
  input  logic         clear_all,
  input  logic         frozen_select,
  input  logic [347:0] probe_seeds,
  input  logic         disable_clean,
  output logic         config_apply,
  output logic [3:0]   config_kind,
  output logic [7:0]   config_id,
  output logic [7:0]   t1_set,

  // Miss table
  input  logic [2:0]   miss_head_waiters,
  input  logic [2:0]   miss_most_waiters,
  input  logic [4:0]   miss_free_count,
  input  logic [3:0]   miss_alloc_index,
  output logic [28:0]  miss_t1_line,
  output logic         miss_t1_read,
  input  logic         miss_t2_match,
  output logic         miss_alloc,
  output logic [28:0]  miss_alloc_line,
  output logic [1:0]   miss_alloc_way,
  output logic         miss_alloc_way_valid,
  output logic [7:0]   miss_alloc_id,
  output logic         miss_join,
  output logic [7:0]   miss_join_id,
  output logic         miss_mark,
  output logic         miss_mark_all,
  output logic         miss_close,
  output logic [3:0]   miss_close_entry,
  output logic [3:0]   miss_read_entry,
  output logic [1:0]   miss_read_waiter,
  input  logic [7:0]   miss_read_id,
  input  logic [2:0]   miss_read_count,
  output logic         miss_free,
  output logic [3:0]   miss_free_entry,
  input  logic [15:0]  miss_deliver_only,

  // Outbound request channel pushes in T2
  output logic         request_push,
  output logic         request_push_certain,
  output logic         request_push_memory,
  output logic         request_push_write,
  output logic [2:0]   request_push_dest,
  output logic [2:0]   request_push_reply,
  output logic [33:0]  request_push_line,
  output logic [7:0]   request_push_id,
  output logic [5:0]   request_push_version,
  output logic         request_push_ack,

  // Outbound response channel pushes in T4
  output logic         data_push,
  output logic [2:0]   data_push_dest,
  output logic [33:0]  data_push_line,
  output logic [7:0]   data_push_id,
  output logic [5:0]   data_push_version,

  // Queue occupancy
  input  logic [2:0]   slice_queue_count,
  input  logic [2:0]   memory_queue_count,
  input  logic [1:0]   response_vc_count,

  // South responses in T4
  output logic         response_push,
  output logic [7:0]   response_push_id,
  output logic [1:0]   response_push_status,
  output logic         response_push_data,
  input  logic [3:0]   response_count,
  input  logic [3:0]   status_count,
  input  logic         ack_pushed,
  output logic [3:0]   acks_pending,

  // Data path control
  output logic         data_t1_remote,
  output logic [1:0]   data_write_select,
  output logic [7:0]   data_addr_next,
  output logic [3:0]   data_enable,
  output logic [3:0]   data_write,
  output logic [3:0]   data_way_next,
  output logic         data_read_load,
  output logic         data_read_fill,
  output logic         data_t2_load,
  output logic         data_write_load,

  // Tag macros
  output logic [3:0]   tag_enable,
  output logic [3:0]   tag_write,
  output logic [7:0]   tag_addr,
  output logic [135:0] tag_wdata,
  input  logic [135:0] tag_rdata,

  // Frozen filter read port
  output logic [1:0]   bloom_read_enable,
  output logic [5:0]   bloom_read_addr,
  input  logic [127:0] bloom_read_data
);

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  // T1
  logic         t1_valid_q;
  logic         t1_south_read_q;
  logic         t1_south_write_q;
  logic         t1_remote_read_q;
  logic         t1_remote_write_q;
  logic         t1_fill_q;
  logic         t1_walk_q;
  logic         t1_respond_q;
  logic         t1_error_q;
  logic         t1_partial_q;
  logic         t1_to_memory_q;
  logic [33:0]  t1_line_q;
  logic [7:0]   t1_set_q;
  logic [2:0]   t1_home_q;
  logic [7:0]   t1_id_q;
  logic [2:0]   t1_src_q;
  logic [1:0]   t1_fill_index_q;
  logic [3:0]   t1_fill_entry_q;
  logic [1:0]   t1_fill_waiter_q;
  logic         t1_install_q;
  logic [3:0]   t1_fill_way_q;
  logic         t1_inline_q;
  logic         t1_clean_q;
  logic [1:0]   t1_bloom_read_q;
  logic [5:0]   t1_hash0_q;
  logic [5:0]   t1_hash1_q;
  logic         t1_remote_source_q;
  logic         t1_need_slice_q;
  logic         t1_need_memory_q;
  logic         t1_need_response_vc_q;
  logic         t1_need_response_q;

  // T2
  logic         t2_valid_q;
  logic         t2_south_read_q;
  logic         t2_south_write_q;
  logic         t2_remote_read_q;
  logic         t2_remote_write_q;
  logic         t2_fill_q;
  logic         t2_walk_q;
  logic         t2_respond_q;
  logic         t2_error_q;
  logic         t2_partial_q;
  logic         t2_to_memory_q;
  logic [33:0]  t2_line_q;
  logic [7:0]   t2_set_q;
  logic [2:0]   t2_home_q;
  logic [7:0]   t2_id_q;
  logic [2:0]   t2_src_q;
  logic [1:0]   t2_fill_index_q;
  logic [3:0]   t2_fill_entry_q;
  logic [1:0]   t2_fill_waiter_q;
  logic [3:0]   t2_fill_write_q;
  logic         t2_clean_q;
  logic         t2_need_slice_q;
  logic         t2_need_memory_q;
  logic         t2_need_response_vc_q;
  logic         t2_need_response_q;
  logic [3:0]   t2_usable_current_q;
  logic [3:0]   t2_usable_previous_q;
  logic [3:0]   t2_same_tag_q;
  logic [3:0]   t2_entry_valid_q;
  logic [135:0] t2_rows_q;
  logic [63:0]  t2_filter_q;

  // T3
  logic         t3_read_load_q;
  logic         t3_south_read_q;
  logic         t3_read_fill_q;
  logic         t3_fill_report_q;
  logic         t3_fill_last_q;
  logic [1:0]   t3_fill_index_q;
  logic [3:0]   t3_fill_entry_q;
  logic         t3_partial_hit_q;
  logic [7:0]   t3_set_q;
  logic [3:0]   t3_way_q;
  logic         t3_response_q;
  logic [1:0]   t3_status_q;
  logic         t3_has_data_q;
  logic [7:0]   t3_id_q;
  logic         t3_response_vc_q;
  logic [33:0]  t3_line_q;
  logic [2:0]   t3_src_q;

  // T4
  logic         t4_response_q;
  logic [1:0]   t4_status_q;
  logic         t4_has_data_q;
  logic [7:0]   t4_id_q;
  logic         t4_response_vc_q;
  logic [33:0]  t4_line_q;
  logic [2:0]   t4_src_q;
  logic [3:0]   t4_write_back_q;

  // Arbitration history and victim pointer
  logic         walk_yield_q;
  logic         south_turn_q;
  logic [1:0]   victim_pointer_q;

  // ==========================================================================
  // T0: slot rules common to every source
  // ==========================================================================

  // A partial write in T2 owns the data macros of this slot's T2 for its
  // write-back, and one in T1 keeps this slot off its set
  logic write_back_slot;
  logic pipe_empty;

  assign write_back_slot = t2_valid_q & t2_partial_q;
  assign pipe_empty      = ~t1_valid_q & ~t2_valid_q;

  logic partial_in_t1;

  assign partial_in_t1 = t1_valid_q & t1_partial_q;

  // ==========================================================================
  // T0: queue reservations
  // ==========================================================================

  logic [2:0] slice_in_flight;
  logic [2:0] memory_in_flight;
  logic [2:0] response_vc_in_flight;
  logic [3:0] response_in_flight;
  logic       room_slice;
  logic       room_memory;
  logic       room_response_vc;
  logic       room_response;

  assign slice_in_flight       = {2'b00, t1_need_slice_q} + {2'b00, t2_need_slice_q};
  assign memory_in_flight      = {2'b00, t1_need_memory_q} + {2'b00, t2_need_memory_q};
  assign response_vc_in_flight = {2'b00, t1_need_response_vc_q} + {2'b00, t2_need_response_vc_q} + {2'b00, t3_response_vc_q} + {2'b00, t4_response_vc_q};
  assign response_in_flight    = {3'b000, t1_need_response_q} + {3'b000, t2_need_response_q} + {3'b000, t3_response_q} + {3'b000, t4_response_q};

  assign room_slice       = ({1'b0, slice_queue_count} + {1'b0, slice_in_flight}) < 4'(REQUEST_QUEUE_DEPTH);
  assign room_memory      = ({1'b0, memory_queue_count} + {1'b0, memory_in_flight}) < 4'(REQUEST_QUEUE_DEPTH);
  assign room_response_vc = ({1'b0, response_vc_count} + response_vc_in_flight) < 3'(RESPONSE_VC_DEPTH);
  assign room_response    = ({1'b0, response_count} + {1'b0, response_in_flight}) < 5'(RESPONSE_QUEUE_DEPTH);

  // A south write takes a status queue place at its grant, used by its
  // acknowledgement; one place stays free for a completed walk
  logic [3:0] acks_pending_q;
  logic [3:0] acks_up;
  logic [3:0] acks_down;
  logic       room_ack;

  assign acks_up   = acks_pending_q + 4'd1;
  assign acks_down = acks_pending_q - 4'd1;

  assign room_ack     = ({1'b0, status_count} + {1'b0, acks_pending_q}) <= 5'(STATUS_QUEUE_DEPTH - 2);
  assign acks_pending = acks_pending_q;

  // ==========================================================================
  // T0: walker
  // ==========================================================================

  // The walker touches only tags, so a partial write in flight does not hold it
  logic walk_ok;

  assign walk_ok = walk_valid;

  // ==========================================================================
  // T0: fill staging
  // ==========================================================================

  // A write to the line in T1 or T2 will mark the entry deliver-only, so the
  // fill must not install over it
  logic [7:0] fill_set;
  logic       fill_first;
  logic       fill_write_pending;
  logic       fill_install;
  logic       fill_ok;
  logic [3:0] fill_way_onehot;

  assign fill_set           = fill_line[7:0];
  assign fill_first         = fill_waiter == 2'd0;
  assign fill_write_pending = (t1_valid_q & (t1_south_write_q | t1_remote_write_q) & (t1_line_q[33:5] == fill_line))
                            | (t2_valid_q & (t2_south_write_q | t2_remote_write_q) & (t2_line_q[33:5] == fill_line));
  assign fill_install       = fill_first & ~miss_deliver_only[fill_entry] & fill_way_valid & (fill_version == epoch)
                            & ~way_disable[fill_way] & ~fill_write_pending;
  assign fill_ok            = fill_valid & room_response & ~write_back_slot
                            & (~fill_first | (~(partial_in_t1 & (t1_set_q == fill_set)) & ~fill_walk_busy));
  assign fill_way_onehot    = 4'b0001 << fill_way;

  // ==========================================================================
  // T0: remote operations
  // ==========================================================================

  logic [7:0] remote_set;
  logic       remote_ok;

  assign remote_set = remote_line[12:5];
  assign remote_ok  = remote_valid & ~write_back_slot & ~(partial_in_t1 & (t1_set_q == remote_set)) & room_memory & (remote_write | room_response_vc);

  // ==========================================================================
  // T0: south requests
  // ==========================================================================

  logic [7:0] south_set;
  logic       south_read;
  logic       south_write;
  logic       south_config;
  logic       south_error;
  logic       south_to_memory;
  logic       south_room_request;
  logic [2:0] reads_in_flight;
  logic       same_line_t1;
  logic       same_line_t2;
  logic       same_line_t3;
  logic [2:0] waiters_known;
  logic [3:0] waiters_after;
  logic       miss_room;
  logic       config_deferred;
  logic       config_held;
  logic       config_ready;
  logic       south_ok;

  assign south_set          = south_line[12:5];
  assign south_read         = south_class[CLASS_READ] & own_valid;
  assign south_write        = south_class[CLASS_WRITE] & own_valid;
  assign south_config       = south_class[CLASS_CONFIG];
  assign south_to_memory    = south_home == own_chiplet;
  assign south_room_request = south_to_memory ? room_memory : room_slice;

  // Every read in flight may still allocate, and reads of one line in flight
  // join one entry. The line compares use the set and low tag bits only: a
  // false match can only hold a read back.
  assign reads_in_flight = {2'b00, t1_valid_q & t1_south_read_q} + {2'b00, t2_valid_q & t2_south_read_q};
  assign same_line_t1    = t1_valid_q & t1_south_read_q & (t1_line_q[20:5] == south_line[20:5]);
  assign same_line_t2    = t2_valid_q & t2_south_read_q & (t2_line_q[20:5] == south_line[20:5]);
  assign same_line_t3    = t3_south_read_q & (south_fresh | (t3_line_q[20:5] == south_line[20:5]));
  assign waiters_known   = south_fresh ? miss_most_waiters : miss_head_waiters;
  assign waiters_after   = {1'b0, waiters_known} + {3'b000, same_line_t1} + {3'b000, same_line_t2} + {3'b000, same_line_t3};
  assign miss_room       = ({2'b00, reads_in_flight} < miss_free_count) & (waiters_after < 4'(MISS_WAITERS));

  // Configuration waits for an empty pipeline, so it takes effect between two slots
  assign config_deferred = south_class[CLASS_DEFERRED];
  assign config_held     = (south_class[CLASS_WAITS_WALK] & walk_active)
                         | (south_class[CLASS_WAITS_CLEAR] & (walk_active | clear_pending));
  assign config_ready    = ~config_held & (config_deferred | room_response);
  assign south_error     = ~south_read & ~south_write & ~south_config;

  always_comb begin
    south_ok = 1'b0;
    if (south_valid & ~write_back_slot) begin
      if (south_read) begin
        south_ok = south_room_request & room_response & miss_room & ~(partial_in_t1 & (t1_set_q == south_set));
      end else if (south_write) begin
        south_ok = south_room_request & room_ack & ~(partial_in_t1 & (t1_set_q == south_set));
      end else if (south_error) begin
        south_ok = room_response;
      end else begin
        south_ok = pipe_empty & config_ready;
      end
    end
  end

  // ==========================================================================
  // T0: grant
  // ==========================================================================

  // Priority: walker, fills, remote operations, south requests. The walker
  // yields the slot after one it took while another source could go.
  logic remote_go;
  logic others_ok;
  logic grant_walk;
  logic grant_fill;
  logic grant_remote;
  logic grant_south;

  // A configuration packet is applied in the cycle after its grant, from the
  // south head that it still holds; no slot is granted in that cycle.
  logic config_apply_q;
  logic config_grant;

  // A packet that waits only for T1 and T2 to empty holds remote requests
  // back, because remote grants every third cycle could keep it waiting
  // indefinitely. Fills and the walker run out by themselves.
  assign remote_go = remote_ok & ~(south_valid & south_config & config_ready);

  // After a remote request takes the slot from a south request that could
  // go, the south request has the next slot that both can take. Otherwise
  // remote writes would take every channel 2 place that memory frees.
  logic south_first;

  assign south_first = south_turn_q & south_ok;

  assign others_ok    = fill_ok | remote_go | south_ok;
  assign grant_walk   = ~config_apply_q & walk_ok & ~walk_yield_q;
  assign grant_fill   = ~config_apply_q & ~grant_walk & fill_ok;
  assign grant_remote = ~config_apply_q & ~grant_walk & ~fill_ok & remote_go & ~south_first;
  assign grant_south  = ~config_apply_q & ~grant_walk & ~fill_ok & (~remote_go | south_first) & south_ok;
  assign config_grant = grant_south & south_config;

  assign walk_grant = grant_walk;
  assign fill_grant = grant_fill;
  assign remote_pop = grant_remote;
  assign south_pop  = (grant_south & ~config_grant) | config_apply_q;

  // ==========================================================================
  // T0: tag and filter access
  // ==========================================================================

  logic        lookup;
  logic        walk_read;
  logic        walk_tag_write;
  logic        install;
  logic [33:0] install_entry;
  logic        probe_read;

  assign lookup         = grant_remote | (grant_south & (south_read | south_write));
  assign walk_read      = grant_walk & ~walk_write;
  assign walk_tag_write = grant_walk & walk_write;
  assign install        = grant_fill & fill_install;

  assign install_entry[TAG_WIDTH-1:0]       = fill_line[28:8];
  assign install_entry[ENTRY_VALID]         = 1'b1;
  assign install_entry[ENTRY_REPLICA]       = fill_home != own_chiplet;
  assign install_entry[ENTRY_HOME +: 3]     = fill_home;
  assign install_entry[ENTRY_VERSION +: 6]  = fill_version;
  assign install_entry[ENTRY_WIDTH-1:32]    = 2'b00;

  always_comb begin
    if (grant_walk) begin
      tag_addr = walk_set;
    end else if (grant_fill) begin
      tag_addr = fill_set;
    end else if (grant_remote) begin
      tag_addr = remote_set;
    end else begin
      tag_addr = south_set;
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_tag_port
    assign tag_write[way]  = (walk_tag_write & walk_mask[way]) | (install & fill_way_onehot[way]);
    assign tag_enable[way] = lookup | walk_read | tag_write[way];
    assign tag_wdata[34*way +: 34] = grant_walk ? walk_entries[34*way +: 34] : install_entry;
  end

  // The frozen filter is read only while probes can use it
  assign probe_read           = probe_enable & (lookup | walk_read);
  assign bloom_read_enable[0] = probe_read & ~frozen_select;
  assign bloom_read_enable[1] = probe_read & frozen_select;
  assign bloom_read_addr      = tag_addr[7:2];

  // Probe hashes of both lookup sources, ready for T1
  logic [5:0] south_hash0;
  logic [5:0] south_hash1;
  logic [5:0] remote_hash0;
  logic [5:0] remote_hash1;

  l2s_hash u_south_hash (
    .line  (south_line[33:5]),
    .seeds (probe_seeds),
    .hash0 (south_hash0),
    .hash1 (south_hash1)
  );

  l2s_hash u_remote_hash (
    .line  (remote_line[33:5]),
    .seeds (probe_seeds),
    .hash0 (remote_hash0),
    .hash1 (remote_hash1)
  );

  // Lookups on a set the walker has not written yet may use last epoch's entries
  logic inline_allowed;

  logic remote_unwalked;
  logic south_unwalked;

  assign remote_unwalked = {1'b0, remote_set} >= walk_done_pointer;
  assign south_unwalked  = {1'b0, south_set} >= walk_done_pointer;
  assign inline_allowed  = probe_enable & (grant_remote ? remote_unwalked : south_unwalked);

  // ==========================================================================
  // T0: configuration and miss table updates
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      config_apply_q <= 1'b0;
    end else begin
      config_apply_q <= config_grant;
    end
  end

  assign config_apply  = config_apply_q;
  assign config_kind   = south_config_kind;
  assign config_id     = south_id;
  assign miss_mark_all = config_apply_q & ((south_config_kind == CONFIG_WALK_START) | (south_config_kind == CONFIG_EPOCH));

  // The first fill slot closes the entry to new waiters
  assign miss_close       = grant_fill & fill_first;
  assign miss_close_entry = fill_entry;

  assign data_t1_remote = t1_remote_source_q;

  // ==========================================================================
  // T0 to T1
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      t1_valid_q            <= 1'b0;
      t1_south_read_q       <= 1'b0;
      t1_south_write_q      <= 1'b0;
      t1_remote_read_q      <= 1'b0;
      t1_remote_write_q     <= 1'b0;
      t1_fill_q             <= 1'b0;
      t1_walk_q             <= 1'b0;
      t1_respond_q          <= 1'b0;
      t1_partial_q          <= 1'b0;
      t1_install_q          <= 1'b0;
      t1_inline_q           <= 1'b0;
      t1_need_slice_q       <= 1'b0;
      t1_need_memory_q      <= 1'b0;
      t1_need_response_vc_q <= 1'b0;
      t1_need_response_q    <= 1'b0;
      t1_set_q              <= '0;
      t1_fill_index_q       <= '0;
      t1_bloom_read_q       <= '0;
      t1_remote_source_q    <= 1'b0;
      walk_yield_q          <= 1'b0;
      south_turn_q          <= 1'b0;
    end else begin
      t1_valid_q            <= grant_fill | grant_remote | walk_read | (grant_south & ~(config_grant & config_deferred));
      t1_south_read_q       <= grant_south & south_read;
      t1_south_write_q      <= grant_south & south_write;
      t1_remote_read_q      <= grant_remote & ~remote_write;
      t1_remote_write_q     <= grant_remote & remote_write;
      t1_fill_q             <= grant_fill;
      t1_walk_q             <= walk_read;
      t1_respond_q          <= grant_south & (south_error | config_grant);
      t1_partial_q          <= (grant_south & south_write & ~south_full) | (grant_remote & remote_write & ~remote_full);
      t1_install_q          <= install;
      t1_inline_q           <= lookup & inline_allowed;
      t1_need_slice_q       <= grant_south & (south_read | south_write) & ~south_to_memory;
      t1_need_memory_q      <= grant_remote | (grant_south & (south_read | south_write) & south_to_memory);
      t1_need_response_vc_q <= grant_remote & ~remote_write;
      t1_need_response_q    <= grant_fill | (grant_south & (south_read | south_error | (config_grant & ~config_deferred)));
      t1_set_q              <= tag_addr;
      t1_fill_index_q       <= fill_index;
      t1_bloom_read_q       <= bloom_read_enable;
      t1_remote_source_q    <= grant_remote;
      walk_yield_q          <= grant_walk & others_ok;
      south_turn_q          <= (south_turn_q | (grant_remote & south_ok)) & ~grant_south;
    end
  end

  // Acknowledgements owed. The gate opens for any write at the south head,
  // so that the grant decision stays off the enable path.
  logic acks_clk;

  l2s_clock_gate u_acks_gate (
    .clk         (clk),
    .enable      (~rst_n | ack_pushed | (south_valid & south_class[CLASS_WRITE])),
    .test_enable (scan_en),
    .gclk        (acks_clk)
  );

  always_ff @(posedge acks_clk) begin
    if (~rst_n) begin
      acks_pending_q <= '0;
    end else if ((grant_south & south_write) & ~ack_pushed) begin
      acks_pending_q <= acks_up;
    end else if (ack_pushed & ~(grant_south & south_write)) begin
      acks_pending_q <= acks_down;
    end
  end

  always_ff @(posedge clk) begin
    t1_error_q       <= south_error;
    t1_to_memory_q   <= grant_remote | south_to_memory;
    t1_line_q        <= grant_remote ? remote_line : south_line;
    t1_home_q        <= grant_remote ? own_chiplet : south_home;
    t1_id_q          <= grant_remote ? remote_id : south_id;
    t1_src_q         <= remote_src;
    t1_fill_entry_q  <= fill_entry;
    t1_fill_waiter_q <= fill_waiter;
    t1_fill_way_q    <= fill_way_onehot;
    t1_clean_q       <= disable_clean;
    t1_hash0_q       <= grant_remote ? remote_hash0 : south_hash0;
    t1_hash1_q       <= grant_remote ? remote_hash1 : south_hash1;
  end

  // ==========================================================================
  // T1: compares on the macro outputs
  // ==========================================================================

  // Tag rows and the filter row arrive from the macros in this cycle. Tag,
  // home and version compares, the probe and the usable flags are settled
  // here so that T2 only selects the way. The clear-all state is taken here
  // too: the notice domain waits after its reset before it changes any row,
  // so a row read here is still the frozen one.
  //
  // A write updates a last-epoch copy whatever its probe says: the walker may
  // still keep that copy, and it must not keep the data from before the write.
  logic        t1_lookup;
  logic        t1_write;
  logic        t1_tag_read;
  logic [63:0] filter_row;
  logic        request_probe;
  logic [3:0]  usable_current;
  logic [3:0]  usable_previous;
  logic [3:0]  same_tag;
  logic [3:0]  entry_valid;

  assign t1_lookup   = t1_valid_q & (t1_south_read_q | t1_south_write_q | t1_remote_read_q | t1_remote_write_q);
  assign t1_write    = t1_south_write_q | t1_remote_write_q;
  assign t1_tag_read = t1_lookup | (t1_valid_q & t1_walk_q);
  assign filter_row  = (bloom_read_data[63:0] & {64{t1_bloom_read_q[0]}}) | (bloom_read_data[127:64] & {64{t1_bloom_read_q[1]}});

  assign request_probe = filter_row[t1_hash0_q] & filter_row[t1_hash1_q];

  for (genvar way = 0; way < 4; way++) begin : g_compare
    logic [33:0] row;
    logic        tag_equal;
    logic        home_equal;
    logic        line_match;

    assign row = tag_rdata[34*way +: 34];

    assign tag_equal  = row[TAG_WIDTH-1:0] == t1_line_q[33:13];
    assign home_equal = row[ENTRY_HOME +: 3] == t1_home_q;
    assign line_match = t1_lookup & row[ENTRY_VALID] & tag_equal & home_equal & ~way_disable[way];

    assign entry_valid[way]     = t1_tag_read & row[ENTRY_VALID];
    assign same_tag[way]        = t1_lookup & row[ENTRY_VALID] & tag_equal;
    assign usable_current[way]  = line_match & (row[ENTRY_VERSION +: 6] == epoch);
    assign usable_previous[way] = line_match & (row[ENTRY_VERSION +: 6] == epoch_prev) & (t1_write | (t1_inline_q & ~request_probe & ~clear_all));
  end

  assign miss_t1_line = t1_line_q[33:5];
  assign t1_set       = t1_set_q;
  assign miss_t1_read = t1_valid_q & t1_south_read_q;

  // ==========================================================================
  // T1 to T2
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      t2_valid_q            <= 1'b0;
      t2_south_read_q       <= 1'b0;
      t2_south_write_q      <= 1'b0;
      t2_remote_read_q      <= 1'b0;
      t2_remote_write_q     <= 1'b0;
      t2_fill_q             <= 1'b0;
      t2_walk_q             <= 1'b0;
      t2_respond_q          <= 1'b0;
      t2_partial_q          <= 1'b0;
      t2_fill_write_q       <= '0;
      t2_need_slice_q       <= 1'b0;
      t2_need_memory_q      <= 1'b0;
      t2_need_response_vc_q <= 1'b0;
      t2_need_response_q    <= 1'b0;
      t2_usable_current_q   <= '0;
      t2_usable_previous_q  <= '0;
      t2_same_tag_q         <= '0;
      t2_entry_valid_q      <= '0;
    end else begin
      t2_valid_q            <= t1_valid_q;
      t2_south_read_q       <= t1_valid_q & t1_south_read_q;
      t2_south_write_q      <= t1_valid_q & t1_south_write_q;
      t2_remote_read_q      <= t1_valid_q & t1_remote_read_q;
      t2_remote_write_q     <= t1_valid_q & t1_remote_write_q;
      t2_fill_q             <= t1_valid_q & t1_fill_q;
      t2_walk_q             <= t1_valid_q & t1_walk_q;
      t2_respond_q          <= t1_valid_q & t1_respond_q;
      t2_partial_q          <= t1_valid_q & t1_partial_q;
      t2_fill_write_q       <= t1_fill_way_q & {4{t1_valid_q & t1_install_q}};
      t2_need_slice_q       <= t1_valid_q & t1_need_slice_q;
      t2_need_memory_q      <= t1_valid_q & t1_need_memory_q;
      t2_need_response_vc_q <= t1_valid_q & t1_need_response_vc_q;
      t2_need_response_q    <= t1_valid_q & t1_need_response_q;
      t2_usable_current_q   <= usable_current;
      t2_usable_previous_q  <= usable_previous;
      t2_same_tag_q         <= same_tag;
      t2_entry_valid_q      <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    t2_error_q       <= t1_error_q;
    t2_to_memory_q   <= t1_to_memory_q;
    t2_line_q        <= t1_line_q;
    t2_set_q         <= t1_set_q;
    t2_home_q        <= t1_home_q;
    t2_id_q          <= t1_id_q;
    t2_src_q         <= t1_src_q;
    t2_fill_index_q  <= t1_fill_index_q;
    t2_fill_entry_q  <= t1_fill_entry_q;
    t2_fill_waiter_q <= t1_fill_waiter_q;
    t2_clean_q       <= t1_clean_q;
    t2_rows_q        <= tag_rdata;
    t2_filter_q      <= filter_row;
  end

  // ==========================================================================
  // T2: way select into the data macro enables
  // ==========================================================================

  logic       t2_lookup;
  logic       t2_write;
  logic [3:0] hit_way;
  logic       hit;

  assign t2_lookup = t2_south_read_q | t2_south_write_q | t2_remote_read_q | t2_remote_write_q;
  assign t2_write  = t2_south_write_q | t2_remote_write_q;
  assign hit_way   = (t2_usable_current_q | t2_usable_previous_q) & {4{t2_lookup}};
  assign hit       = hit_way != 4'b0000;

  // Data macros: lookup hits, fill installs and the write-back of a partial write
  assign data_enable   = hit_way | t2_fill_write_q | t4_write_back_q;
  assign data_write    = (hit_way & {4{t2_write & ~t2_partial_q}}) | t2_fill_write_q | t4_write_back_q;
  assign data_way_next = hit_way;

  // ==========================================================================
  // T2: victim choice for a read miss
  // ==========================================================================

  // A stale copy of the line must be replaced in place, or the set would hold
  // the tag twice; a stale copy in a disabled way leaves the miss delivered only
  logic [3:0] way_enabled;
  logic [3:0] free_ways;
  logic [1:0] victim_way;
  logic       victim_valid;
  logic       victim_rotates;
  logic [3:0] rotated;
  logic [1:0] rotated_pick;

  assign way_enabled = ~way_disable;
  assign free_ways   = ~t2_entry_valid_q & way_enabled;

  // Enabled ways in order from the round-robin pointer
  always_comb begin
    for (int step = 0; step < 4; step++) begin
      rotated[step] = way_enabled[2'(victim_pointer_q + 2'(step))];
    end
    rotated_pick = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      if (rotated[step]) begin
        rotated_pick = 2'(step);
      end
    end
  end

  always_comb begin
    victim_way     = 2'd0;
    victim_valid   = 1'b0;
    victim_rotates = 1'b0;
    if (t2_same_tag_q != 4'b0000) begin
      for (int way = 3; way >= 0; way--) begin
        if (t2_same_tag_q[way]) begin
          victim_way = 2'(way);
        end
      end
      victim_valid = way_enabled[victim_way];
    end else if (free_ways != 4'b0000) begin
      for (int way = 3; way >= 0; way--) begin
        if (free_ways[way]) begin
          victim_way = 2'(way);
        end
      end
      victim_valid = 1'b1;
    end else if (way_enabled != 4'b0000) begin
      victim_way     = victim_pointer_q + rotated_pick;
      victim_valid   = 1'b1;
      victim_rotates = 1'b1;
    end
  end

  // ==========================================================================
  // T2: miss table and outbound requests
  // ==========================================================================

  logic read_miss;
  logic remote_read_miss;
  logic fill_last;

  assign read_miss        = t2_south_read_q & ~hit;
  assign remote_read_miss = t2_remote_read_q & ~hit;

  assign miss_alloc           = read_miss & ~miss_t2_match;
  assign miss_alloc_line      = t2_line_q[33:5];
  assign miss_alloc_way       = victim_way;
  assign miss_alloc_way_valid = victim_valid;
  assign miss_alloc_id        = t2_id_q;
  assign miss_join            = read_miss & miss_t2_match;
  assign miss_join_id         = t2_id_q;
  assign miss_mark            = t2_write;

  // Fill slots read their waiter in T2; the last one frees the entry in T3,
  // which only keeps it from new use a cycle longer
  assign miss_read_entry  = t2_fill_entry_q;
  assign miss_read_waiter = t2_fill_waiter_q;
  assign fill_last        = {1'b0, t2_fill_waiter_q} + 3'd1 >= miss_read_count;
  assign miss_free        = t3_fill_report_q & t3_fill_last_q;
  assign miss_free_entry  = t3_fill_entry_q;

  // Fill requests, forwarded writes and forwarded remote reads, in slot order
  always_comb begin
    request_push         = miss_alloc | t2_write | remote_read_miss;
    request_push_certain = t2_write;
    request_push_write   = t2_write;
    request_push_memory  = t2_to_memory_q;
    request_push_dest    = t2_to_memory_q ? own_chiplet : t2_home_q;
    request_push_reply   = remote_read_miss ? t2_src_q : own_chiplet;
    request_push_line    = t2_line_q;
    request_push_id      = miss_alloc ? {4'b0000, miss_alloc_index} : t2_id_q;
    request_push_version = epoch;
    request_push_ack     = t2_south_write_q;
  end

  // Results of a walker read
  assign walk_result_valid  = t2_walk_q;
  assign walk_result_rows   = t2_rows_q;
  assign walk_result_filter = t2_filter_q;

  // ==========================================================================
  // T2 to T3
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      t3_read_load_q   <= 1'b0;
      t3_south_read_q  <= 1'b0;
      t3_read_fill_q   <= 1'b0;
      t3_fill_report_q <= 1'b0;
      t3_partial_hit_q <= 1'b0;
      t3_response_q    <= 1'b0;
      t3_response_vc_q <= 1'b0;
      victim_pointer_q <= '0;
    end else begin
      t3_read_load_q   <= ((t2_south_read_q | t2_remote_read_q) & hit) | t2_fill_q;
      t3_south_read_q  <= t2_south_read_q;
      t3_read_fill_q   <= t2_fill_q;
      t3_fill_report_q <= t2_fill_q;
      t3_partial_hit_q <= t2_partial_q & hit;
      t3_response_q    <= (t2_south_read_q & hit) | t2_fill_q | t2_respond_q;
      t3_response_vc_q <= t2_remote_read_q & hit;
      if (miss_alloc & victim_rotates) begin
        victim_pointer_q <= victim_way + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    t3_fill_last_q  <= fill_last;
    t3_fill_index_q <= t2_fill_index_q;
    t3_fill_entry_q <= t2_fill_entry_q;
    t3_set_q        <= t2_set_q;
    t3_way_q        <= hit_way;
    t3_status_q     <= t2_respond_q ? (t2_error_q ? STATUS_ERROR : STATUS_DONE) : STATUS_DATA;
    t3_has_data_q   <= ~t2_respond_q;
    t3_id_q         <= t2_fill_q ? miss_read_id : t2_id_q;
    t3_line_q       <= t2_line_q;
    t3_src_q        <= t2_src_q;
  end

  // ==========================================================================
  // T3: read register, merge and data macro inputs for the next T2
  // ==========================================================================

  assign data_read_load     = t3_read_load_q;
  assign data_read_fill     = t3_read_fill_q;
  assign fill_read_index_t3 = t3_fill_index_q;
  assign fill_read_index_t1 = t1_fill_index_q;

  // Loads of the channels' data registers: the request data of every lookup
  // in T1, and the write register for every data macro write in the next T2
  assign data_t2_load    = t1_lookup;
  assign data_write_load = (t1_valid_q & t1_write & ~t1_partial_q) | (t1_valid_q & t1_install_q) | t3_partial_hit_q;

  assign fill_done_valid = t3_fill_report_q;
  assign fill_done_index = t3_fill_index_q;
  assign fill_done_last  = t3_fill_last_q;

  // The merged line is written in the T2 of the slot two after the partial
  // write. The write register's source is given a cycle ahead, so that each
  // channel holds its own copy of the select.
  assign data_addr_next = t3_partial_hit_q ? t3_set_q : t1_set_q;

  always_comb begin
    if (t2_partial_q & hit) begin
      data_write_select = 2'd2;
    end else begin
      data_write_select = grant_fill ? 2'd1 : 2'd0;
    end
  end

  // ==========================================================================
  // T3 to T4
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      t4_response_q    <= 1'b0;
      t4_response_vc_q <= 1'b0;
      t4_write_back_q  <= '0;
    end else begin
      t4_response_q    <= t3_response_q;
      t4_response_vc_q <= t3_response_vc_q;
      t4_write_back_q  <= t3_way_q & {4{t3_partial_hit_q}};
    end
  end

  always_ff @(posedge clk) begin
    t4_status_q   <= t3_status_q;
    t4_has_data_q <= t3_has_data_q;
    t4_id_q       <= t3_id_q;
    t4_line_q     <= t3_line_q;
    t4_src_q      <= t3_src_q;
  end

  // ==========================================================================
  // T4: responses
  // ==========================================================================

  assign response_push        = t4_response_q;
  assign response_push_id     = t4_id_q;
  assign response_push_status = t4_status_q;
  assign response_push_data   = t4_has_data_q;

  assign data_push         = t4_response_vc_q;
  assign data_push_dest    = t4_src_q;
  assign data_push_line    = t4_line_q;
  assign data_push_id      = t4_id_q;
  assign data_push_version = epoch;

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic t2_tag_read;

  assign t2_tag_read = t2_lookup | t2_walk_q;

  always @(posedge clk) begin
    if (rst_n & t2_tag_read) begin
      for (int first = 0; first < 4; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          assert (~(t2_rows_q[34*first + ENTRY_VALID] & t2_rows_q[34*second + ENTRY_VALID]
                    & (t2_rows_q[34*first +: TAG_WIDTH] == t2_rows_q[34*second +: TAG_WIDTH])));
        end
      end
      if (t2_clean_q) begin
        assert ((t2_entry_valid_q & way_disable) == 4'b0000);
      end
      assert ((hit_way & (hit_way - 4'd1)) == 4'b0000);
    end
  end

endmodule
