// ============================================================================
// l2s.sv              L2 slice top, port registers and macros
// ============================================================================

module l2s
  import l2s_pkg::*;
#(
  parameter int FILL_ENTRIES = 1
) (
  // Clocks, resets and scan
  input  logic         clk_core,
  input  logic         clk_notice,
  input  logic         rst_core_n,
  input  logic         rst_notice_n,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // South request
  input  logic         xbar_req_valid,
  output logic         xbar_req_ready,
  input  logic [1:0]   xbar_req_op,
  input  logic [7:0]   xbar_req_id,
  input  logic [39:0]  xbar_req_addr,
  input  logic [2:0]   xbar_req_home,
  input  logic [511:0] xbar_req_wdata,
  input  logic [63:0]  xbar_req_wmask,

  // South response
  output logic         xbar_rsp_valid,
  input  logic         xbar_rsp_ready,
  output logic [7:0]   xbar_rsp_id,
  output logic [1:0]   xbar_rsp_status,
  output logic [511:0] xbar_rsp_data,

  // North outbound
  output logic         fab_out_valid,
  output logic [1:0]   fab_out_vc,
  input  logic [2:0]   fab_out_ready,
  output logic [1:0]   fab_out_kind,
  output logic [3:0]   fab_out_dest,
  output logic [2:0]   fab_out_reply,
  output logic [33:0]  fab_out_addr,
  output logic [7:0]   fab_out_id,
  output logic [5:0]   fab_out_version,
  output logic [63:0]  fab_out_mask,
  output logic [511:0] fab_out_data,

  // North inbound
  input  logic         fab_in_valid,
  input  logic         fab_in_vc,
  output logic [1:0]   fab_in_ready,
  input  logic [1:0]   fab_in_kind,
  input  logic [2:0]   fab_in_src,
  input  logic [2:0]   fab_in_home,
  input  logic [33:0]  fab_in_addr,
  input  logic [7:0]   fab_in_id,
  input  logic [5:0]   fab_in_version,
  input  logic [63:0]  fab_in_mask,
  input  logic [511:0] fab_in_data,

  // West notices
  input  logic         notice_valid,
  output logic         notice_ready,
  input  logic [33:0]  notice_addr,
  input  logic         notice_epoch
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic notice_rst_n;

  l2s_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .rst_n     (core_rst_n)
  );

  l2s_reset_sync u_notice_reset (
    .clk       (clk_notice),
    .rst_pin_n (rst_notice_n),
    .rst_n     (notice_rst_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Unit wiring
  // ==========================================================================

  // South head
  logic         south_valid;
  logic         south_pop;
  logic [5:0]   south_class;
  logic [3:0]   south_kind;
  logic [7:0]   south_id;
  logic [33:0]  south_line;
  logic [2:0]   south_home;
  logic         south_full;
  logic         south_fresh;
  logic [511:0] south_wdata;
  logic [363:0] south_config_data;
  logic [63:0]  south_wmask;

  // Remote head
  logic         remote_valid;
  logic         remote_pop;
  logic         remote_write;
  logic [2:0]   remote_src;
  logic [33:0]  remote_line;
  logic [7:0]   remote_id;
  logic         remote_full;
  logic [511:0] remote_data;
  logic [63:0]  remote_mask;

  // Fill staging
  logic         fill_in_valid;
  logic [3:0]   fill_in_entry;
  logic         fill_in_known;
  logic [5:0]   fill_in_version;
  logic [2:0]   fill_in_home;
  logic [511:0] fill_in_data;
  logic [2:0]   fill_free_count;
  logic         fill_freeing;
  logic         fill_taking;
  logic         fill_request_valid;
  logic [1:0]   fill_request_index;
  logic [3:0]   fill_request_entry;
  logic [1:0]   fill_request_waiter;
  logic [5:0]   fill_request_version;
  logic [2:0]   fill_request_home;
  logic         fill_grant;
  logic         fill_done_valid;
  logic [1:0]   fill_done_index;
  logic         fill_done_last;
  logic [1:0]   fill_read_index_t1;
  logic [1:0]   fill_read_index_t3;
  logic [511:0] fill_data_t1;
  logic [511:0] fill_data_t3;

  // Miss table
  logic [15:0]  miss_valid;
  logic [2:0]   miss_head_waiters;
  logic [2:0]   miss_most_waiters;
  logic [4:0]   miss_free_count;
  logic [3:0]   miss_alloc_index;
  logic [28:0]  miss_t1_line;
  logic         miss_t1_read;
  logic         miss_t2_match;
  logic         miss_alloc;
  logic [28:0]  miss_alloc_line;
  logic [1:0]   miss_alloc_way;
  logic         miss_alloc_way_valid;
  logic [7:0]   miss_alloc_id;
  logic         miss_join;
  logic [7:0]   miss_join_id;
  logic         miss_mark;
  logic         miss_mark_all;
  logic         miss_close;
  logic [3:0]   miss_close_entry;
  logic [3:0]   miss_read_entry;
  logic [1:0]   miss_read_waiter;
  logic [7:0]   miss_read_id;
  logic [2:0]   miss_read_count;
  logic         miss_free;
  logic [3:0]   miss_free_entry;
  logic [28:0]  miss_fill_line;
  logic [1:0]   miss_fill_way;
  logic         miss_fill_way_valid;
  logic [15:0]  miss_deliver_only;
  logic [28:0]  fill_request_line;
  logic [1:0]   fill_request_way;
  logic         fill_request_way_valid;

  // Walker
  logic         walk_request_valid;
  logic         walk_request_write;
  logic [7:0]   walk_request_set;
  logic [3:0]   walk_request_mask;
  logic [135:0] walk_request_entries;
  logic         walk_grant;
  logic [8:0]   walk_done_pointer;
  logic [8:0]   walk_read_pointer;
  logic         walk_epoch_active;
  logic         walk_sweeping;
  logic         walk_finished;
  logic         walk_result_valid;
  logic [7:0]   walk_t1_set;
  logic         fill_request_walk_busy;
  logic [135:0] walk_result_rows;
  logic [63:0]  walk_result_filter;

  // Epoch control
  logic         core_up;
  logic [5:0]   epoch;
  logic [5:0]   epoch_prev;
  logic [2:0]   own_chiplet;
  logic         own_valid;
  logic [3:0]   way_disable;
  logic         walk_active;
  logic         clear_pending;
  logic         probe_enable;
  logic         clear_all;
  logic         frozen_select;
  logic [347:0] probe_seeds;
  logic         freeze_wait_next;
  logic         start_epoch_walk;
  logic         start_disable_walk;
  logic         disable_clean;
  logic         config_apply;
  logic [3:0]   config_kind;
  logic [7:0]   config_id;
  logic         done_valid;
  logic [7:0]   done_id;
  logic         done_accept;

  // Crossings between the domains
  logic         notice_up;
  logic         freeze_request;
  logic         freeze_select;
  logic         freeze_ack;
  logic         clear_request;
  logic         clear_select;
  logic         clear_ack;
  logic [347:0] filter_seeds0;
  logic [347:0] filter_seeds1;

  // Outbound pushes
  logic         request_push;
  logic         request_push_certain;
  logic         request_push_memory;
  logic         request_push_write;
  logic [2:0]   request_push_dest;
  logic [2:0]   request_push_reply;
  logic [33:0]  request_push_line;
  logic [7:0]   request_push_id;
  logic [5:0]   request_push_version;
  logic         request_push_ack;
  logic         data_push;
  logic [2:0]   data_push_dest;
  logic [33:0]  data_push_line;
  logic [7:0]   data_push_id;
  logic [5:0]   data_push_version;
  logic [2:0]   slice_queue_count;
  logic [2:0]   memory_queue_count;
  logic [1:0]   response_vc_count;
  logic         ack_valid;
  logic [7:0]   ack_id;
  logic [3:0]   status_count;
  logic [3:0]   acks_pending;

  // South responses
  logic         response_push;
  logic [7:0]   response_push_id;
  logic [1:0]   response_push_status;
  logic         response_push_data;
  logic [3:0]   response_count;

  // Data path control
  logic         data_t1_remote;
  logic [1:0]   data_write_select;
  logic [7:0]   data_addr_next;
  logic [3:0]   data_enable;
  logic [3:0]   data_write;
  logic [3:0]   data_way_next;
  logic         data_read_load;
  logic         data_read_fill;
  logic         data_t2_load;
  logic         data_write_load;
  logic [511:0] data_t2_data;
  logic [63:0]  data_t2_mask;
  logic [511:0] data_read_data;

  // Macro pins
  logic [3:0]   tag_enable;
  logic [3:0]   tag_write;
  logic [7:0]   tag_addr;
  logic [135:0] tag_wdata;
  logic [135:0] tag_rdata;
  logic [1:0]   bloom_read_enable;
  logic [5:0]   bloom_read_addr;
  logic [127:0] bloom_read_data;
  logic [1:0]   bloom_write_enable;
  logic [11:0]  bloom_write_addr;
  logic [127:0] bloom_write_data;
  logic [127:0] bloom_write_mask;

  // ==========================================================================
  // South request registers
  // ==========================================================================

  // Two entries keep the registered ready at one request a cycle. The port
  // writes them in turn and the head is read through a pointer, so a grant
  // at T0 never selects the wide data inputs.
  logic         south_ready_q;
  logic [1:0]   south_count_q;
  logic         south_write_q;
  logic         south_read_q;
  logic         south_read_control_q;
  logic         south_accept;
  logic [1:0]   south_count_next;

  logic [5:0]   entry_class_q [2];
  logic [3:0]   entry_kind_q  [2];
  logic [7:0]   entry_id_q    [2];
  logic [33:0]  entry_line_q  [2];
  logic [2:0]   entry_home_q  [2];
  logic         entry_full_q  [2];
  logic [511:0] entry_wdata_q [2];
  logic [63:0]  entry_wmask_q [2];

  assign south_accept = xbar_req_valid & south_ready_q;

  always_comb begin
    south_count_next = south_count_q;
    if (south_accept & ~south_pop) begin
      south_count_next = south_count_q + 2'd1;
    end
    if (~south_accept & south_pop) begin
      south_count_next = south_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (~core_rst_n) begin
      south_ready_q <= 1'b0;
      south_count_q <= 2'd0;
      south_write_q <= 1'b0;
      south_read_q  <= 1'b0;
      south_read_control_q <= 1'b0;
    end else begin
      south_ready_q <= core_up & (south_count_next != 2'd2);
      south_count_q <= south_count_next;
      if (south_accept) begin
        south_write_q <= ~south_write_q;
      end
      if (south_pop) begin
        south_read_q         <= ~south_read_q;
        south_read_control_q <= ~south_read_control_q;
      end
    end
  end

  // Lines held, for the miss table's waiter counts; a register written in the
  // last cycle has no count yet
  logic [57:0] south_lines;
  logic [1:0]  entry_fresh_q;

  // Request class, decoded from the port
  logic [5:0]  port_class;
  logic [3:0]  port_kind;
  logic        port_config;

  assign port_kind   = xbar_req_wdata[3:0];
  assign port_config = xbar_req_op == OP_CONFIG;

  assign port_class[CLASS_READ]        = xbar_req_op == OP_READ;
  assign port_class[CLASS_WRITE]       = xbar_req_op == OP_WRITE;
  assign port_class[CLASS_CONFIG]      = port_config & (port_kind <= CONFIG_FILTER_OFF);
  assign port_class[CLASS_DEFERRED]    = port_config & ((port_kind == CONFIG_WAY_DISABLE) | (port_kind == CONFIG_WALK_START));
  assign port_class[CLASS_WAITS_WALK]  = port_config & ((port_kind == CONFIG_EPOCH) | (port_kind == CONFIG_WAY_DISABLE));
  assign port_class[CLASS_WAITS_CLEAR] = port_config & ((port_kind == CONFIG_EPOCH) | (port_kind == CONFIG_WALK_START)
                                                        | (port_kind == CONFIG_FILTER_OFF));

  for (genvar entry = 0; entry < 2; entry++) begin : g_south
    logic capture;

    assign capture = south_accept & (south_write_q == 1'(entry));
    assign south_lines[29*entry +: 29] = entry_line_q[entry][33:5];

    always_ff @(posedge clk_core) begin
      if (~core_rst_n) begin
        entry_fresh_q[entry] <= 1'b0;
      end else begin
        entry_fresh_q[entry] <= capture;
      end
    end

    always_ff @(posedge clk_core) begin
      if (capture) begin
        entry_class_q[entry] <= port_class;
        entry_kind_q[entry]  <= port_kind;
        entry_id_q[entry]    <= xbar_req_id;
        entry_line_q[entry]  <= xbar_req_addr[39:6];
        entry_home_q[entry]  <= xbar_req_home;
        entry_full_q[entry]  <= &xbar_req_wmask;
        entry_wdata_q[entry] <= xbar_req_wdata;
        entry_wmask_q[entry] <= xbar_req_wmask;
      end
    end
  end

  assign xbar_req_ready = south_ready_q;
  assign south_valid    = south_count_q != 2'd0;
  // The read pointer has a copy for the control fields, so that its load on
  // the wide data multiplexer does not slow the slot decision
  assign south_class    = entry_class_q[south_read_control_q];
  assign south_kind     = entry_kind_q[south_read_control_q];
  assign south_id       = entry_id_q[south_read_control_q];
  assign south_line     = entry_line_q[south_read_control_q];
  assign south_home     = entry_home_q[south_read_control_q];
  assign south_full     = entry_full_q[south_read_control_q];
  assign south_fresh    = entry_fresh_q[south_read_control_q];
  assign south_config_data = entry_wdata_q[south_read_q][363:0];

  // The entry granted at T0 is read again in T1 for its write data: it is
  // written again at the end of that cycle at the earliest
  logic south_t1_entry_q;

  always_ff @(posedge clk_core) begin
    if (~core_rst_n) begin
      south_t1_entry_q <= 1'b0;
    end else begin
      south_t1_entry_q <= south_read_q;
    end
  end

  assign south_wdata    = entry_wdata_q[south_t1_entry_q];
  assign south_wmask    = entry_wmask_q[south_t1_entry_q];

  // ==========================================================================
  // Tag banks
  // ==========================================================================

  for (genvar way = 0; way < 4; way++) begin : g_tag
    l2s_tag_ram u_tag_ram (
      .clk    (clk_core),
      .enable (tag_enable[way]),
      .write  (tag_write[way]),
      .addr   (tag_addr),
      .wdata  (tag_wdata[34*way +: 34]),
      .rdata  (tag_rdata[34*way +: 34])
    );
  end

  // ==========================================================================
  // Bloom filters
  // ==========================================================================

  for (genvar filter = 0; filter < 2; filter++) begin : g_bloom
    l2s_bloom_ram u_bloom_ram (
      .write_clk    (clk_notice),
      .write_enable (bloom_write_enable[filter]),
      .write_addr   (bloom_write_addr[6*filter +: 6]),
      .write_data   (bloom_write_data[64*filter +: 64]),
      .write_mask   (bloom_write_mask[64*filter +: 64]),
      .read_clk     (clk_core),
      .read_enable  (bloom_read_enable[filter]),
      .read_addr    (bloom_read_addr),
      .read_data    (bloom_read_data[64*filter +: 64])
    );
  end

  // ==========================================================================
  // Data banks and half-line channels
  // ==========================================================================

  for (genvar half = 0; half < 2; half++) begin : g_channel
    logic [3:0]    ram_enable;
    logic [3:0]    ram_write;
    logic [7:0]    ram_addr;
    logic [255:0]  ram_wdata;
    logic [1023:0] ram_rdata;

    for (genvar way = 0; way < 4; way++) begin : g_way
      l2s_data_ram u_data_ram (
        .clk    (clk_core),
        .enable (ram_enable[way]),
        .write  (ram_write[way]),
        .addr   (ram_addr),
        .wdata  (ram_wdata),
        .rdata  (ram_rdata[256*way +: 256])
      );
    end

    l2s_data_path u_data_path (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .south_data   (south_wdata[256*half +: 256]),
      .south_mask   (south_wmask[32*half +: 32]),
      .remote_data  (remote_data[256*half +: 256]),
      .remote_mask  (remote_mask[32*half +: 32]),
      .t1_remote    (data_t1_remote),
      .t2_load      (data_t2_load),
      .write_select (data_write_select),
      .write_load   (data_write_load),
      .fill_data_t1 (fill_data_t1[256*half +: 256]),
      .addr_next    (data_addr_next),
      .enable       (data_enable),
      .write        (data_write),
      .way_next     (data_way_next),
      .read_load    (data_read_load),
      .read_fill    (data_read_fill),
      .fill_data_t3 (fill_data_t3[256*half +: 256]),
      .ram_enable   (ram_enable),
      .ram_write    (ram_write),
      .ram_addr     (ram_addr),
      .ram_wdata    (ram_wdata),
      .ram_rdata    (ram_rdata),
      .t2_data      (data_t2_data[256*half +: 256]),
      .t2_mask      (data_t2_mask[32*half +: 32]),
      .read_data    (data_read_data[256*half +: 256])
    );
  end

  // ==========================================================================
  // Tag pipeline
  // ==========================================================================

  l2s_tag_pipe u_tag_pipe (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .south_valid          (south_valid),
    .south_class          (south_class),
    .south_id             (south_id),
    .south_line           (south_line),
    .south_home           (south_home),
    .south_full           (south_full),
    .south_fresh          (south_fresh),
    .south_config_kind    (south_kind),
    .south_pop            (south_pop),
    .remote_valid         (remote_valid),
    .remote_write         (remote_write),
    .remote_src           (remote_src),
    .remote_line          (remote_line),
    .remote_id            (remote_id),
    .remote_full          (remote_full),
    .remote_pop           (remote_pop),
    .fill_valid           (fill_request_valid),
    .fill_index           (fill_request_index),
    .fill_entry           (fill_request_entry),
    .fill_waiter          (fill_request_waiter),
    .fill_version         (fill_request_version),
    .fill_home            (fill_request_home),
    .fill_line            (fill_request_line),
    .fill_way             (fill_request_way),
    .fill_way_valid       (fill_request_way_valid),
    .fill_walk_busy       (fill_request_walk_busy),
    .fill_grant           (fill_grant),
    .fill_done_valid      (fill_done_valid),
    .fill_done_index      (fill_done_index),
    .fill_done_last       (fill_done_last),
    .fill_read_index_t1   (fill_read_index_t1),
    .fill_read_index_t3   (fill_read_index_t3),
    .walk_valid           (walk_request_valid),
    .walk_write           (walk_request_write),
    .walk_set             (walk_request_set),
    .walk_mask            (walk_request_mask),
    .walk_entries         (walk_request_entries),
    .walk_grant           (walk_grant),
    .walk_done_pointer    (walk_done_pointer),
    .walk_result_valid    (walk_result_valid),
    .walk_result_rows     (walk_result_rows),
    .walk_result_filter   (walk_result_filter),
    .epoch                (epoch),
    .epoch_prev           (epoch_prev),
    .own_chiplet          (own_chiplet),
    .own_valid            (own_valid),
    .way_disable          (way_disable),
    .walk_active          (walk_active),
    .clear_pending        (clear_pending),
    .probe_enable         (probe_enable),
    .clear_all            (clear_all),
    .frozen_select        (frozen_select),
    .probe_seeds          (probe_seeds),
    .disable_clean        (disable_clean),
    .config_apply         (config_apply),
    .config_kind          (config_kind),
    .config_id            (config_id),
    .t1_set               (walk_t1_set),
    .miss_head_waiters    (miss_head_waiters),
    .miss_most_waiters    (miss_most_waiters),
    .miss_free_count      (miss_free_count),
    .miss_alloc_index     (miss_alloc_index),
    .miss_t1_line         (miss_t1_line),
    .miss_t1_read         (miss_t1_read),
    .miss_t2_match        (miss_t2_match),
    .miss_alloc           (miss_alloc),
    .miss_alloc_line      (miss_alloc_line),
    .miss_alloc_way       (miss_alloc_way),
    .miss_alloc_way_valid (miss_alloc_way_valid),
    .miss_alloc_id        (miss_alloc_id),
    .miss_join            (miss_join),
    .miss_join_id         (miss_join_id),
    .miss_mark            (miss_mark),
    .miss_mark_all        (miss_mark_all),
    .miss_close           (miss_close),
    .miss_close_entry     (miss_close_entry),
    .miss_read_entry      (miss_read_entry),
    .miss_read_waiter     (miss_read_waiter),
    .miss_read_id         (miss_read_id),
    .miss_read_count      (miss_read_count),
    .miss_free            (miss_free),
    .miss_free_entry      (miss_free_entry),
    .miss_deliver_only    (miss_deliver_only),
    .request_push         (request_push),
    .request_push_certain (request_push_certain),
    .request_push_memory  (request_push_memory),
    .request_push_write   (request_push_write),
    .request_push_dest    (request_push_dest),
    .request_push_reply   (request_push_reply),
    .request_push_line    (request_push_line),
    .request_push_id      (request_push_id),
    .request_push_version (request_push_version),
    .request_push_ack     (request_push_ack),
    .data_push            (data_push),
    .data_push_dest       (data_push_dest),
    .data_push_line       (data_push_line),
    .data_push_id         (data_push_id),
    .data_push_version    (data_push_version),
    .slice_queue_count    (slice_queue_count),
    .memory_queue_count   (memory_queue_count),
    .response_vc_count    (response_vc_count),
    .response_push        (response_push),
    .response_push_id     (response_push_id),
    .response_push_status (response_push_status),
    .response_push_data   (response_push_data),
    .response_count       (response_count),
    .status_count         (status_count),
    .ack_pushed           (ack_valid),
    .acks_pending         (acks_pending),
    .data_t1_remote       (data_t1_remote),
    .data_write_select    (data_write_select),
    .data_addr_next       (data_addr_next),
    .data_enable          (data_enable),
    .data_write           (data_write),
    .data_way_next        (data_way_next),
    .data_read_load       (data_read_load),
    .data_read_fill       (data_read_fill),
    .data_t2_load         (data_t2_load),
    .data_write_load      (data_write_load),
    .tag_enable           (tag_enable),
    .tag_write            (tag_write),
    .tag_addr             (tag_addr),
    .tag_wdata            (tag_wdata),
    .tag_rdata            (tag_rdata),
    .bloom_read_enable    (bloom_read_enable),
    .bloom_read_addr      (bloom_read_addr),
    .bloom_read_data      (bloom_read_data)
  );

  // ==========================================================================
  // Invalidation walker
  // ==========================================================================

  l2s_walker u_walker (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start_epoch   (start_epoch_walk),
    .start_disable (start_disable_walk),
    .freeze_wait_next (freeze_wait_next),
    .clear_all     (clear_all),
    .epoch         (epoch),
    .epoch_prev    (epoch_prev),
    .way_disable   (way_disable),
    .probe_seeds   (probe_seeds),
    .grant         (walk_grant),
    .t1_rows       (tag_rdata),
    .t1_set        (walk_t1_set),
    .result_valid  (walk_result_valid),
    .result_rows   (walk_result_rows),
    .result_filter (walk_result_filter),
    .request_valid     (walk_request_valid),
    .request_write     (walk_request_write),
    .request_set       (walk_request_set),
    .request_mask      (walk_request_mask),
    .request_entries   (walk_request_entries),
    .done_pointer  (walk_done_pointer),
    .read_pointer  (walk_read_pointer),
    .epoch_active  (walk_epoch_active),
    .sweeping      (walk_sweeping),
    .finished      (walk_finished)
  );

  // ==========================================================================
  // Miss table
  // ==========================================================================

  l2s_miss_table u_miss_table (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .south_lines        (south_lines),
    .head_select        (south_read_control_q),
    .most_waiters       (miss_most_waiters),
    .head_waiters       (miss_head_waiters),
    .free_count         (miss_free_count),
    .alloc_index        (miss_alloc_index),
    .entry_valid        (miss_valid),
    .t1_line            (miss_t1_line),
    .t1_read            (miss_t1_read),
    .t2_match           (miss_t2_match),
    .alloc              (miss_alloc),
    .alloc_line         (miss_alloc_line),
    .alloc_way          (miss_alloc_way),
    .alloc_way_valid    (miss_alloc_way_valid),
    .alloc_id           (miss_alloc_id),
    .join_request       (miss_join),
    .join_id            (miss_join_id),
    .mark               (miss_mark),
    .mark_all           (miss_mark_all),
    .close              (miss_close),
    .close_entry        (miss_close_entry),
    .read_entry         (miss_read_entry),
    .read_waiter        (miss_read_waiter),
    .read_id            (miss_read_id),
    .read_count         (miss_read_count),
    .free               (miss_free),
    .free_entry         (miss_free_entry),
    .fill_entry         (fill_in_entry),
    .fill_line          (miss_fill_line),
    .fill_way           (miss_fill_way),
    .fill_way_valid     (miss_fill_way_valid),
    .deliver_only       (miss_deliver_only)
  );

  // ==========================================================================
  // Fill staging
  // ==========================================================================

  l2s_fill_stage #(
    .ENTRIES (FILL_ENTRIES)
  ) u_fill_stage (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (fill_in_valid),
    .in_entry      (fill_in_entry),
    .in_version    (fill_in_version),
    .in_home       (fill_in_home),
    .in_data       (fill_in_data),
    .in_known      (fill_in_known),
    .in_line       (miss_fill_line),
    .in_way        (miss_fill_way),
    .in_way_valid  (miss_fill_way_valid),
    .walk_active   (walk_epoch_active),
    .walk_low      (walk_done_pointer),
    .walk_high     (walk_read_pointer),
    .free_count    (fill_free_count),
    .freeing       (fill_freeing),
    .taking        (fill_taking),
    .request_valid     (fill_request_valid),
    .request_index     (fill_request_index),
    .request_entry     (fill_request_entry),
    .request_waiter    (fill_request_waiter),
    .request_version   (fill_request_version),
    .request_home      (fill_request_home),
    .request_line      (fill_request_line),
    .request_way       (fill_request_way),
    .request_way_valid (fill_request_way_valid),
    .request_walk_busy (fill_request_walk_busy),
    .grant         (fill_grant),
    .done_valid    (fill_done_valid),
    .done_index    (fill_done_index),
    .done_last     (fill_done_last),
    .read_index_t1 (fill_read_index_t1),
    .data_t1       (fill_data_t1),
    .read_index_t3 (fill_read_index_t3),
    .data_t3       (fill_data_t3)
  );

  // ==========================================================================
  // Epoch, configuration and filter handshakes
  // ==========================================================================

  l2s_epoch_ctrl u_epoch_ctrl (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .config_apply       (config_apply),
    .config_kind        (config_kind),
    .config_id          (config_id),
    .config_data        (south_config_data),
    .walk_finished      (walk_finished),
    .sweeping           (walk_sweeping),
    .walk_read_pointer  (walk_read_pointer),
    .notice_up_raw      (notice_up),
    .freeze_ack_raw     (freeze_ack),
    .clear_ack_raw      (clear_ack),
    .core_up            (core_up),
    .freeze_request     (freeze_request),
    .freeze_select      (freeze_select),
    .clear_request      (clear_request),
    .clear_select       (clear_select),
    .filter_seeds0      (filter_seeds0),
    .filter_seeds1      (filter_seeds1),
    .epoch              (epoch),
    .epoch_prev         (epoch_prev),
    .own_chiplet        (own_chiplet),
    .own_valid          (own_valid),
    .way_disable        (way_disable),
    .walk_active        (walk_active),
    .clear_pending      (clear_pending),
    .probe_enable       (probe_enable),
    .clear_all          (clear_all),
    .frozen_select      (frozen_select),
    .probe_seeds        (probe_seeds),
    .freeze_wait_next   (freeze_wait_next),
    .start_epoch_walk   (start_epoch_walk),
    .start_disable_walk (start_disable_walk),
    .disable_clean      (disable_clean),
    .done_valid         (done_valid),
    .done_id            (done_id),
    .done_accept        (done_accept)
  );

  // ==========================================================================
  // Notice domain
  // ==========================================================================

  l2s_notice u_notice (
    .clk                (clk_notice),
    .rst_n              (notice_rst_n),
    .scan_en            (scan_en),
    .notice_valid       (notice_valid),
    .notice_ready       (notice_ready),
    .notice_addr        (notice_addr),
    .notice_epoch       (notice_epoch),
    .core_up_raw        (core_up),
    .freeze_request_raw (freeze_request),
    .freeze_select      (freeze_select),
    .clear_request_raw  (clear_request),
    .clear_select       (clear_select),
    .filter_seeds0      (filter_seeds0),
    .filter_seeds1      (filter_seeds1),
    .notice_up          (notice_up),
    .freeze_ack         (freeze_ack),
    .clear_ack          (clear_ack),
    .bloom_write_enable (bloom_write_enable),
    .bloom_write_addr   (bloom_write_addr),
    .bloom_write_data   (bloom_write_data),
    .bloom_write_mask   (bloom_write_mask)
  );

  // ==========================================================================
  // South responses
  // ==========================================================================

  l2s_rsp_queue u_rsp_queue (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .push            (response_push),
    .push_id         (response_push_id),
    .push_status     (response_push_status),
    .push_has_data   (response_push_data),
    .push_data       (data_read_data),
    .ack_valid       (ack_valid),
    .ack_id          (ack_id),
    .acks_pending    (acks_pending),
    .done_valid      (done_valid),
    .done_id         (done_id),
    .done_accept     (done_accept),
    .count           (response_count),
    .status_count    (status_count),
    .xbar_rsp_valid  (xbar_rsp_valid),
    .xbar_rsp_ready  (xbar_rsp_ready),
    .xbar_rsp_id     (xbar_rsp_id),
    .xbar_rsp_status (xbar_rsp_status),
    .xbar_rsp_data   (xbar_rsp_data)
  );

  // ==========================================================================
  // North port
  // ==========================================================================

  l2s_fab_out u_fab_out (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .core_up              (core_up),
    .own_valid            (own_valid),
    .own_chiplet          (own_chiplet),
    .request_push         (request_push),
    .request_push_certain (request_push_certain),
    .request_push_memory  (request_push_memory),
    .request_push_write   (request_push_write),
    .request_push_dest    (request_push_dest),
    .request_push_reply   (request_push_reply),
    .request_push_line    (request_push_line),
    .request_push_id      (request_push_id),
    .request_push_version (request_push_version),
    .request_push_ack     (request_push_ack),
    .request_push_mask    (data_t2_mask),
    .request_push_data    (data_t2_data),
    .data_push            (data_push),
    .data_push_dest       (data_push_dest),
    .data_push_line       (data_push_line),
    .data_push_id         (data_push_id),
    .data_push_version    (data_push_version),
    .data_push_data       (data_read_data),
    .slice_queue_count    (slice_queue_count),
    .memory_queue_count   (memory_queue_count),
    .response_vc_count    (response_vc_count),
    .ack_valid            (ack_valid),
    .ack_id               (ack_id),
    .remote_valid         (remote_valid),
    .remote_pop           (remote_pop),
    .remote_write         (remote_write),
    .remote_src           (remote_src),
    .remote_line          (remote_line),
    .remote_id            (remote_id),
    .remote_full          (remote_full),
    .remote_data          (remote_data),
    .remote_mask          (remote_mask),
    .fill_in_valid        (fill_in_valid),
    .fill_in_entry        (fill_in_entry),
    .fill_in_version      (fill_in_version),
    .fill_in_home         (fill_in_home),
    .fill_in_data         (fill_in_data),
    .miss_valid           (miss_valid),
    .fill_in_known        (fill_in_known),
    .fill_free_count      (fill_free_count),
    .fill_freeing         (fill_freeing),
    .fill_taking          (fill_taking),
    .fab_out_valid        (fab_out_valid),
    .fab_out_vc           (fab_out_vc),
    .fab_out_ready        (fab_out_ready),
    .fab_out_kind         (fab_out_kind),
    .fab_out_dest         (fab_out_dest),
    .fab_out_reply        (fab_out_reply),
    .fab_out_addr         (fab_out_addr),
    .fab_out_id           (fab_out_id),
    .fab_out_version      (fab_out_version),
    .fab_out_mask         (fab_out_mask),
    .fab_out_data         (fab_out_data),
    .fab_in_valid         (fab_in_valid),
    .fab_in_vc            (fab_in_vc),
    .fab_in_ready         (fab_in_ready),
    .fab_in_kind          (fab_in_kind),
    .fab_in_src           (fab_in_src),
    .fab_in_home          (fab_in_home),
    .fab_in_addr          (fab_in_addr),
    .fab_in_id            (fab_in_id),
    .fab_in_version       (fab_in_version),
    .fab_in_mask          (fab_in_mask),
    .fab_in_data          (fab_in_data)
  );

endmodule
