// ============================================================================
// l2s_fab_out.sv      North port queues and inbound intake
// ============================================================================

module l2s_fab_out
  import l2s_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_up,
  input  logic         own_valid,
  input  logic [2:0]   own_chiplet,

  // Request channel pushes in T2 (vc 0 or vc 2); a forwarded write is known
  // from registered state, so it can be presented in the next cycle
  input  logic         request_push,
  input  logic         request_push_certain,
  input  logic         request_push_memory,
  input  logic         request_push_write,
  input  logic [2:0]   request_push_dest,
  input  logic [2:0]   request_push_reply,
  input  logic [33:0]  request_push_line,
  input  logic [7:0]   request_push_id,
  input  logic [5:0]   request_push_version,
  input  logic         request_push_ack,
  input  logic [63:0]  request_push_mask,
  input  logic [511:0] request_push_data,

  // Response channel pushes in T4 (vc 1)
  input  logic         data_push,
  input  logic [2:0]   data_push_dest,
  input  logic [33:0]  data_push_line,
  input  logic [7:0]   data_push_id,
  input  logic [5:0]   data_push_version,
  input  logic [511:0] data_push_data,

  // Occupancy for the reservations at T0
  output logic [2:0]   slice_queue_count,
  output logic [2:0]   memory_queue_count,
  output logic [1:0]   response_vc_count,

  // Write acknowledgements
  output logic         ack_valid,
  output logic [7:0]   ack_id,

  // Remote operations to the tag slot; the data and mask are those of the
  // operation granted in the last cycle
  output logic         remote_valid,
  input  logic         remote_pop,
  output logic         remote_write,
  output logic [2:0]   remote_src,
  output logic [33:0]  remote_line,
  output logic [7:0]   remote_id,
  output logic         remote_full,
  output logic [511:0] remote_data,
  output logic [63:0]  remote_mask,

  // Fills to the staging entries
  output logic         fill_in_valid,
  output logic [3:0]   fill_in_entry,
  output logic [5:0]   fill_in_version,
  output logic [2:0]   fill_in_home,
  output logic [511:0] fill_in_data,
  input  logic [15:0]  miss_valid,
  output logic         fill_in_known,
  input  logic [2:0]   fill_free_count,
  input  logic         fill_freeing,
  input  logic         fill_taking,

  // North outbound port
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

  // North inbound port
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
  input  logic [511:0] fab_in_data
);

  localparam int BODY_DEPTH = REQUEST_QUEUE_DEPTH - 1;

  // ==========================================================================
  // Outbound selection state
  // ==========================================================================

  // The presented channel is held one-hot, bit v for vc v
  logic       out_valid_q;
  logic [1:0] out_vc_q;
  logic [2:0] out_select_q;
  logic       fire;
  logic [2:0] pop;

  assign pop  = out_select_q & fab_out_ready & {3{out_valid_q}};
  assign fire = pop != 3'b000;

  // Per channel view of the next cycle: with the presented message kept
  // (hold) or taken (pop)
  logic [2:0] head_valid_next;
  logic [2:0] valid_hold;
  logic [2:0] valid_pop;

  // ==========================================================================
  // Request channels: vc 0 to slices, vc 2 to memory
  // ==========================================================================

  logic         request_head_valid_q [2];
  logic         request_head_write_q [2];
  logic [2:0]   request_head_dest_q  [2];
  logic [2:0]   request_head_reply_q [2];
  logic [33:0]  request_head_line_q  [2];
  logic [7:0]   request_head_id_q    [2];
  logic [5:0]   request_head_version_q [2];
  logic         request_head_ack_q   [2];
  logic [63:0]  request_head_mask_q  [2];
  logic [511:0] request_head_data_q  [2];
  logic [2:0]   request_count        [2];

  for (genvar queue = 0; queue < 2; queue++) begin : g_request
    localparam int CHANNEL = (queue == 0) ? 0 : 2;

    logic         push;
    logic         push_certain;
    logic         head_open;
    logic         body_filled;
    logic         take_body;
    logic         push_head;
    logic         push_body;
    logic         load_head;

    logic [1:0]   read_q;
    logic [1:0]   write_q;
    logic [1:0]   body_count_q;
    logic         body_filled_control_q;
    logic         body_filled_data_q;
    logic [1:0]   body_count_next;

    logic         body_write_q   [BODY_DEPTH];
    logic [2:0]   body_dest_q    [BODY_DEPTH];
    logic [2:0]   body_reply_q   [BODY_DEPTH];
    logic [33:0]  body_line_q    [BODY_DEPTH];
    logic [7:0]   body_id_q      [BODY_DEPTH];
    logic [5:0]   body_version_q [BODY_DEPTH];
    logic         body_ack_q     [BODY_DEPTH];
    logic [63:0]  body_mask_q    [BODY_DEPTH];
    logic [511:0] body_data_q    [BODY_DEPTH];

    logic [63:0]  push_mask;

    logic         head_write;
    logic [2:0]   head_dest;
    logic [2:0]   head_reply;
    logic [33:0]  head_line;
    logic [7:0]   head_id;
    logic [5:0]   head_version;
    logic         head_ack;
    logic [63:0]  head_mask;
    logic [511:0] head_data;

    // Oldest body entry
    always_comb begin
      head_write   = 1'b0;
      head_dest    = '0;
      head_reply   = '0;
      head_line    = '0;
      head_id      = '0;
      head_version = '0;
      head_ack     = 1'b0;
      head_mask    = '0;
      head_data    = '0;
      for (int entry = 0; entry < BODY_DEPTH; entry++) begin
        if (read_q == 2'(entry)) begin
          head_write   = body_write_q[entry];
          head_dest    = body_dest_q[entry];
          head_reply   = body_reply_q[entry];
          head_line    = body_line_q[entry];
          head_id      = body_id_q[entry];
          head_version = body_version_q[entry];
          head_ack     = body_ack_q[entry];
          head_mask    = body_mask_q[entry];
          head_data    = body_data_q[entry];
        end
      end
    end

    // Only the load enable depends on the port ready; the source of the
    // head follows from registered state
    assign push        = request_push & (request_push_memory == (queue == 1));
    assign push_certain = request_push_certain & (request_push_memory == (queue == 1));
    assign head_open   = ~request_head_valid_q[queue] | pop[CHANNEL];
    assign body_filled = body_filled_data_q;
    assign take_body   = head_open & body_filled;
    assign push_head   = push & head_open & ~body_filled;
    assign push_body   = push & ~push_head;
    assign load_head   = head_open & (body_filled | push);
    assign push_mask = request_push_mask & {64{request_push_write}};

    assign head_valid_next[CHANNEL] = (request_head_valid_q[queue] & ~pop[CHANNEL]) | take_body | push_head;
    assign valid_hold[CHANNEL]      = request_head_valid_q[queue] | push_certain;
    assign valid_pop[CHANNEL]       = body_filled_control_q | push_certain;

    function automatic logic [1:0] next_body(input logic [1:0] index);
      next_body = (index == 2'(BODY_DEPTH - 1)) ? 2'd0 : index + 2'd1;
    endfunction

    // Head, ungated because it drives the port
    always_ff @(posedge clk) begin
      if (~rst_n) begin
        request_head_valid_q[queue] <= 1'b0;
        request_head_write_q[queue] <= 1'b0;
        request_head_ack_q[queue]   <= 1'b0;
      end else begin
        request_head_valid_q[queue] <= head_valid_next[CHANNEL];
        if (load_head) begin
          request_head_write_q[queue] <= body_filled ? head_write : request_push_write;
          request_head_ack_q[queue]   <= body_filled ? head_ack : request_push_ack;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load_head) begin
        request_head_dest_q[queue]    <= body_filled ? head_dest : request_push_dest;
        request_head_reply_q[queue]   <= body_filled ? head_reply : request_push_reply;
        request_head_line_q[queue]    <= body_filled ? head_line : request_push_line;
        request_head_id_q[queue]      <= body_filled ? head_id : request_push_id;
        request_head_version_q[queue] <= body_filled ? head_version : request_push_version;
        request_head_mask_q[queue]    <= body_filled ? head_mask : push_mask;
        request_head_data_q[queue]    <= body_filled ? head_data : request_push_data;
      end
    end

    // Body pointers; the channel choice reads its own copy of the fill state.
    // The count is precomputed for both outcomes of the port.
    logic [1:0] body_when_open;
    logic [1:0] body_when_held;

    assign body_when_held  = body_count_q + {1'b0, push & request_head_valid_q[queue]};
    assign body_when_open  = body_count_q + {1'b0, push & body_filled} - {1'b0, body_filled};
    assign body_count_next = head_open ? body_when_open : body_when_held;

    always_ff @(posedge clk) begin
      if (~rst_n) begin
        read_q                <= '0;
        write_q               <= '0;
        body_count_q          <= '0;
        body_filled_control_q <= 1'b0;
        body_filled_data_q    <= 1'b0;
      end else begin
        if (take_body) begin
          read_q <= next_body(read_q);
        end
        if (push_body) begin
          write_q <= next_body(write_q);
        end
        body_count_q          <= body_count_next;
        body_filled_control_q <= body_count_next != 2'd0;
        body_filled_data_q    <= body_count_next != 2'd0;
      end
    end

    // Body entries
    for (genvar entry = 0; entry < BODY_DEPTH; entry++) begin : g_body
      logic entry_clk;

      l2s_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_body & (write_q == 2'(entry))),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      logic         is_write_q;
      logic [2:0]   dest_q;
      logic [2:0]   reply_q;
      logic [33:0]  line_q;
      logic [7:0]   id_q;
      logic [5:0]   version_q;
      logic         ack_q;
      logic [63:0]  mask_q;
      logic [511:0] data_q;

      always_ff @(posedge entry_clk) begin
        is_write_q <= request_push_write;
        dest_q    <= request_push_dest;
        reply_q   <= request_push_reply;
        line_q    <= request_push_line;
        id_q      <= request_push_id;
        version_q <= request_push_version;
        ack_q     <= request_push_ack;
        mask_q    <= push_mask;
        data_q    <= request_push_data;
      end

      assign body_write_q[entry]   = is_write_q;
      assign body_dest_q[entry]    = dest_q;
      assign body_reply_q[entry]   = reply_q;
      assign body_line_q[entry]    = line_q;
      assign body_id_q[entry]      = id_q;
      assign body_version_q[entry] = version_q;
      assign body_ack_q[entry]     = ack_q;
      assign body_mask_q[entry]    = mask_q;
      assign body_data_q[entry]    = data_q;
    end

    assign request_count[queue] = {2'b00, request_head_valid_q[queue]} + {1'b0, body_count_q};

    always @(posedge clk) begin
      if (rst_n) begin
        assert (~(push_body & ~take_body & (body_count_q == 2'(BODY_DEPTH))));
      end
    end
  end

  assign slice_queue_count  = request_count[0];
  assign memory_queue_count = request_count[1];

  // ==========================================================================
  // Response channel: vc 1
  // ==========================================================================

  logic         response_head_valid_q;
  logic [2:0]   response_head_dest_q;
  logic [33:0]  response_head_line_q;
  logic [7:0]   response_head_id_q;
  logic [5:0]   response_head_version_q;
  logic [511:0] response_head_data_q;

  logic         response_body_valid_q;
  logic [2:0]   response_body_dest_q;
  logic [33:0]  response_body_line_q;
  logic [7:0]   response_body_id_q;
  logic [5:0]   response_body_version_q;
  logic [511:0] response_body_data_q;

  logic         response_open;
  logic         response_take_body;
  logic         response_push_head;
  logic         response_push_body;
  logic         response_body_clk;

  assign response_open      = ~response_head_valid_q | pop[1];
  assign response_take_body = response_open & response_body_valid_q;
  assign response_push_head = data_push & response_open & ~response_body_valid_q;
  assign response_push_body = data_push & ~response_push_head;

  assign head_valid_next[1] = (response_head_valid_q & ~pop[1]) | response_take_body | response_push_head;
  assign valid_hold[1]      = response_head_valid_q | data_push;
  assign valid_pop[1]       = response_body_valid_q | data_push;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      response_head_valid_q <= 1'b0;
      response_body_valid_q <= 1'b0;
    end else begin
      response_head_valid_q <= head_valid_next[1];
      response_body_valid_q <= (response_body_valid_q & ~response_take_body) | response_push_body;
    end
  end

  always_ff @(posedge clk) begin
    if (response_take_body | response_push_head) begin
      response_head_dest_q    <= response_body_valid_q ? response_body_dest_q : data_push_dest;
      response_head_line_q    <= response_body_valid_q ? response_body_line_q : data_push_line;
      response_head_id_q      <= response_body_valid_q ? response_body_id_q : data_push_id;
      response_head_version_q <= response_body_valid_q ? response_body_version_q : data_push_version;
      response_head_data_q    <= response_body_valid_q ? response_body_data_q : data_push_data;
    end
  end

  l2s_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_push_body),
    .test_enable (scan_en),
    .gclk        (response_body_clk)
  );

  always_ff @(posedge response_body_clk) begin
    response_body_dest_q    <= data_push_dest;
    response_body_line_q    <= data_push_line;
    response_body_id_q      <= data_push_id;
    response_body_version_q <= data_push_version;
    response_body_data_q    <= data_push_data;
  end

  assign response_vc_count = {1'b0, response_head_valid_q} + {1'b0, response_body_valid_q};

  always @(posedge clk) begin
    if (rst_n) begin
      assert (~(response_push_body & response_body_valid_q & ~response_take_body));
    end
  end

  // ==========================================================================
  // Channel choice for the next cycle
  // ==========================================================================

  // Channels 1 and 2 are always active: the fabric drains them without
  // depending on any request, so a message presented on them is held until
  // it is transferred, however long their ready stays low. Channel 0 is
  // active while its ready has been high in one of the last READY_WINDOW
  // cycles, this one included, and a presentation on it is held until it is
  // transferred or channel 0 is no longer active, so that a channel 0 whose
  // ready stays low cannot stop channels 1 and 2. After a transfer, and when
  // the presented channel is let go, the next channel with a message is
  // taken by round robin after the one presented, active channels first. A
  // channel 0 whose ready comes at least once in every READY_WINDOW cycles
  // therefore stays active and is held from its presentation until its
  // transfer, while a channel 0 whose ready stays low is withdrawn at the end
  // of its window and presented again only when channels 1 and 2 hold no
  // message.
  localparam int READY_WINDOW = 64;

  logic [5:0] credit_q;
  logic       recent_q;
  logic [2:0] active;
  logic [2:0] eligible_hold;
  logic [2:0] eligible_pop;
  logic       keep_current;
  logic [2:0] hold_choice;
  logic [2:0] pop_choice;
  logic [2:0] next_select;

  assign active        = {2'b11, fab_out_ready[0] | recent_q};
  assign eligible_hold = valid_hold;
  assign eligible_pop  = (out_select_q & valid_pop) | (~out_select_q & eligible_hold);

  // Round robin after the channel last presented, active channels first
  function automatic logic [2:0] pick(input logic [2:0] eligible, input logic [2:0] preferred, input logic [2:0] current);
    logic [2:0] candidates;
    logic [2:0] first;
    logic [2:0] second;
    candidates = ((eligible & preferred) != 3'b000) ? (eligible & preferred) : eligible;
    first      = {current[1:0], current[2]};
    second     = {first[1:0], first[2]};
    if ((candidates & first) != 3'b000) begin
      pick = first;
    end else if ((candidates & second) != 3'b000) begin
      pick = second;
    end else begin
      pick = candidates & current;
    end
  endfunction

  assign keep_current = out_valid_q & ((eligible_hold & out_select_q) != 3'b000) & ((active & out_select_q) != 3'b000);
  assign hold_choice  = keep_current ? out_select_q : pick(eligible_hold, active, out_select_q);
  assign pop_choice   = pick(eligible_pop, active, out_select_q);
  assign next_select  = fire ? pop_choice : hold_choice;

  // Channel 0's credit counts the window down from its last ready
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      credit_q <= '0;
      recent_q <= 1'b0;
    end else begin
      if (fab_out_ready[0]) begin
        credit_q <= 6'(READY_WINDOW - 1);
      end else if (credit_q != '0) begin
        credit_q <= credit_q - 6'd1;
      end
      recent_q <= fab_out_ready[0] | (credit_q > 6'd1);
    end
  end

  // The one-hot select also drives the wide port multiplexer
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      out_valid_q  <= 1'b0;
      out_vc_q     <= 2'd0;
      out_select_q <= 3'b001;
    end else begin
      out_valid_q  <= next_select != 3'b000;
      if (next_select != 3'b000) begin
        out_select_q <= next_select;
        out_vc_q     <= {next_select[2], next_select[1]};
      end
    end
  end

  // ==========================================================================
  // Port fields
  // ==========================================================================

  // AND-OR form with the one-hot select
  logic select_slice;
  logic select_response;
  logic select_memory;

  assign select_slice    = out_select_q[0];
  assign select_response = out_select_q[1];
  assign select_memory   = out_select_q[2];

  assign fab_out_kind    = ({2{select_slice}} & (request_head_write_q[0] ? FABRIC_WRITE : FABRIC_READ))
                         | ({2{select_memory}} & (request_head_write_q[1] ? FABRIC_WRITE : FABRIC_READ))
                         | ({2{select_response}} & FABRIC_DATA);
  assign fab_out_dest    = {select_memory, ({3{select_slice}} & request_head_dest_q[0]) | ({3{select_memory}} & request_head_dest_q[1]) | ({3{select_response}} & response_head_dest_q)};
  assign fab_out_reply   = ({3{select_slice}} & request_head_reply_q[0]) | ({3{select_memory}} & request_head_reply_q[1]) | ({3{select_response}} & own_chiplet);
  assign fab_out_addr    = ({34{select_slice}} & request_head_line_q[0]) | ({34{select_memory}} & request_head_line_q[1]) | ({34{select_response}} & response_head_line_q);
  assign fab_out_id      = ({8{select_slice}} & request_head_id_q[0]) | ({8{select_memory}} & request_head_id_q[1]) | ({8{select_response}} & response_head_id_q);
  assign fab_out_version = ({6{select_slice}} & request_head_version_q[0]) | ({6{select_memory}} & request_head_version_q[1]) | ({6{select_response}} & response_head_version_q);
  assign fab_out_mask    = ({64{select_slice}} & request_head_mask_q[0]) | ({64{select_memory}} & request_head_mask_q[1]) | {64{select_response}};
  assign fab_out_data    = ({512{select_slice}} & request_head_data_q[0]) | ({512{select_memory}} & request_head_data_q[1]) | ({512{select_response}} & response_head_data_q);

  assign fab_out_valid = out_valid_q;
  assign fab_out_vc    = out_vc_q;

  // Acknowledge a south write in the cycle after its forward is taken
  logic       ack_valid_q;
  logic [7:0] ack_id_q;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      ack_valid_q <= 1'b0;
      ack_id_q    <= '0;
    end else begin
      ack_valid_q <= (pop[0] & request_head_ack_q[0]) | (pop[2] & request_head_ack_q[1]);
      ack_id_q    <= pop[2] ? request_head_id_q[1] : request_head_id_q[0];
    end
  end

  assign ack_valid = ack_valid_q;
  assign ack_id    = ack_id_q;

  // ==========================================================================
  // Inbound port register
  // ==========================================================================

  logic [1:0]   in_ready_q;
  logic         in_valid_q;
  logic         in_vc_q;
  logic [1:0]   in_kind_q;
  logic [2:0]   in_src_q;
  logic [2:0]   in_home_q;
  logic [33:0]  in_addr_q;
  logic [7:0]   in_id_q;
  logic [5:0]   in_version_q;
  logic [63:0]  in_mask_q;
  logic [511:0] in_data_q;
  logic         in_known_q;
  logic         transfer;

  assign transfer = fab_in_valid & in_ready_q[fab_in_vc];

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      in_valid_q <= 1'b0;
      in_vc_q    <= 1'b0;
      in_kind_q  <= '0;
    end else begin
      in_valid_q <= transfer;
      if (transfer) begin
        in_vc_q   <= fab_in_vc;
        in_kind_q <= fab_in_kind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      in_known_q   <= miss_valid[fab_in_id[3:0]];
      in_src_q     <= fab_in_src;
      in_home_q    <= fab_in_home;
      in_addr_q    <= fab_in_addr;
      in_id_q      <= fab_in_id;
      in_version_q <= fab_in_version;
      in_mask_q    <= fab_in_mask;
      in_data_q    <= fab_in_data;
    end
  end

  assign fab_in_ready = in_ready_q;

  // Reserved kinds and kinds on the wrong channel are taken and dropped
  logic intake_push;

  assign intake_push     = in_valid_q & ~in_vc_q & ((in_kind_q == FABRIC_READ) | (in_kind_q == FABRIC_WRITE));
  assign fill_in_valid   = in_valid_q & in_vc_q & (in_kind_q == FABRIC_FILL);
  assign fill_in_entry   = in_id_q[3:0];
  assign fill_in_known   = in_known_q;
  assign fill_in_version = in_version_q;
  assign fill_in_home    = in_home_q;
  assign fill_in_data    = in_data_q;

  // ==========================================================================
  // Remote operation intake, two gated entries
  // ==========================================================================

  logic         intake_valid_q [2];
  logic         intake_read_q;
  logic         intake_write_q;
  logic         intake_is_write_q [2];
  logic [2:0]   intake_src_q   [2];
  logic [33:0]  intake_line_q  [2];
  logic [7:0]   intake_id_q    [2];
  logic         intake_full_q  [2];
  logic [63:0]  intake_mask_q  [2];
  logic [511:0] intake_data_q  [2];
  logic [1:0]   intake_count;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      intake_valid_q[0] <= 1'b0;
      intake_valid_q[1] <= 1'b0;
      intake_read_q     <= 1'b0;
      intake_write_q    <= 1'b0;
    end else begin
      if (intake_push) begin
        intake_valid_q[intake_write_q] <= 1'b1;
        intake_write_q                 <= ~intake_write_q;
      end
      if (remote_pop) begin
        intake_valid_q[intake_read_q] <= 1'b0;
        intake_read_q                 <= ~intake_read_q;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_intake
    logic entry_clk;

    l2s_clock_gate u_gate (
      .clk         (clk),
      .enable      (intake_push & (intake_write_q == 1'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic         is_write_q;
    logic [2:0]   src_q;
    logic [33:0]  line_q;
    logic [7:0]   id_q;
    logic         full_q;
    logic [63:0]  mask_q;
    logic [511:0] data_q;

    always_ff @(posedge entry_clk) begin
      is_write_q <= in_kind_q == FABRIC_WRITE;
      src_q      <= in_src_q;
      line_q     <= in_addr_q;
      id_q       <= in_id_q;
      full_q     <= &in_mask_q;
      mask_q     <= in_mask_q;
      data_q     <= in_data_q;
    end

    assign intake_is_write_q[entry] = is_write_q;
    assign intake_src_q[entry]      = src_q;
    assign intake_line_q[entry]     = line_q;
    assign intake_id_q[entry]       = id_q;
    assign intake_full_q[entry]     = full_q;
    assign intake_mask_q[entry]     = mask_q;
    assign intake_data_q[entry]     = data_q;
  end

  assign intake_count = {1'b0, intake_valid_q[0]} + {1'b0, intake_valid_q[1]};

  assign remote_valid = intake_valid_q[intake_read_q];
  assign remote_write = intake_is_write_q[intake_read_q];
  assign remote_src   = intake_src_q[intake_read_q];
  assign remote_line  = intake_line_q[intake_read_q];
  assign remote_id    = intake_id_q[intake_read_q];
  assign remote_full  = intake_full_q[intake_read_q];
  // The entry granted at T0 is read again in T1 for its write data: it is
  // written again at the end of that cycle at the earliest
  logic intake_t1_entry_q;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      intake_t1_entry_q <= 1'b0;
    end else begin
      intake_t1_entry_q <= intake_read_q;
    end
  end

  assign remote_mask  = intake_mask_q[intake_t1_entry_q];
  assign remote_data  = intake_data_q[intake_t1_entry_q];

  always @(posedge clk) begin
    if (rst_n) begin
      assert (~(intake_push & intake_valid_q[intake_write_q]));
    end
  end

  // ==========================================================================
  // Inbound readies
  // ==========================================================================

  // A ready promises room for a transfer in the next cycle, which reaches
  // its target one cycle after that; room already promised to the message
  // now in flight is taken off first
  logic [2:0] intake_free_next;
  logic [3:0] fill_free_next;
  logic       arriving_request;
  logic       arriving_fill;

  assign arriving_request = transfer & ~fab_in_vc;
  assign arriving_fill    = transfer & fab_in_vc;
  assign intake_free_next = 3'd2 - {1'b0, intake_count} - {2'b00, intake_push} + {2'b00, remote_pop};
  assign fill_free_next   = {1'b0, fill_free_count} + {3'b000, fill_freeing} - {3'b000, fill_taking};

  // The live transfer only selects between the two precomputed outcomes
  logic request_room_one;
  logic request_room_two;
  logic fill_room_one;
  logic fill_room_two;

  assign request_room_one = intake_free_next >= 3'd1;
  assign request_room_two = intake_free_next >= 3'd2;
  assign fill_room_one    = fill_free_next >= 4'd1;
  assign fill_room_two    = fill_free_next >= 4'd2;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      in_ready_q <= 2'b00;
    end else begin
      in_ready_q[0] <= core_up & own_valid & (arriving_request ? request_room_two : request_room_one);
      in_ready_q[1] <= core_up & (arriving_fill ? fill_room_two : fill_room_one);
    end
  end

endmodule
