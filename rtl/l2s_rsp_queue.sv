// ============================================================================
// l2s_rsp_queue.sv    South response queue and port registers
// ============================================================================

module l2s_rsp_queue
  import l2s_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Pipeline responses in T4, reserved at T0
  input  logic         push,
  input  logic [7:0]   push_id,
  input  logic [1:0]   push_status,
  input  logic         push_has_data,
  input  logic [511:0] push_data,

  // Write acknowledgements and completed walks
  input  logic         ack_valid,
  input  logic [7:0]   ack_id,
  input  logic [3:0]   acks_pending,
  input  logic         done_valid,
  input  logic [7:0]   done_id,
  output logic         done_accept,

  // Occupancy
  output logic [3:0]   count,
  output logic [3:0]   status_count,

  // South response port
  output logic         xbar_rsp_valid,
  input  logic         xbar_rsp_ready,
  output logic [7:0]   xbar_rsp_id,
  output logic [1:0]   xbar_rsp_status,
  output logic [511:0] xbar_rsp_data
);

  localparam int BODY_DEPTH        = RESPONSE_QUEUE_DEPTH - 1;
  localparam int STATUS_BODY_DEPTH = STATUS_QUEUE_DEPTH - 1;

  // ==========================================================================
  // Port selection state
  // ==========================================================================

  logic out_valid_q;
  logic select_status_q;
  logic prefer_status_q;
  logic data_on_q;
  logic fire;
  logic fire_data;
  logic fire_status;

  assign fire        = out_valid_q & xbar_rsp_ready;
  assign fire_data   = fire & ~select_status_q;
  assign fire_status = fire & select_status_q;

  // ==========================================================================
  // Data responses: port head and gated body
  // ==========================================================================

  logic         head_valid_q;
  logic [7:0]   head_id_q;
  logic [1:0]   head_status_q;
  logic         head_has_data_q;
  logic [511:0] head_data_q;

  logic [2:0]   body_read_q;
  logic [2:0]   body_write_q;
  logic [2:0]   body_count_q;
  logic         body_filled_q;
  logic [3:0]   count_q;
  logic [7:0]   body_id_q     [BODY_DEPTH];
  logic [1:0]   body_status_q [BODY_DEPTH];
  logic         body_data_on_q[BODY_DEPTH];
  logic [511:0] body_data_q   [BODY_DEPTH];

  logic [7:0]   body_head_id;
  logic [1:0]   body_head_status;
  logic         body_head_data_on;
  logic [511:0] body_head_data;
  logic         head_open;
  logic         body_filled;
  logic         take_body;
  logic         push_head;
  logic         push_body;
  logic         load_head;
  logic         head_valid_next;

  // Only the load enable depends on the port ready
  assign head_open       = ~head_valid_q | fire_data;
  assign body_filled     = body_filled_q;
  assign take_body       = head_open & body_filled;
  assign push_head       = push & head_open & ~body_filled;
  assign push_body       = push & ~push_head;
  assign load_head       = head_open & (body_filled | push);

  // Body count for both outcomes of the port; the ready only selects
  logic [2:0] body_when_open;
  logic [2:0] body_when_held;

  assign body_when_held = body_count_q + {2'b00, push & head_valid_q};

  // Entries held, for the reservation at T0
  logic [3:0] count_when_fired;
  logic [3:0] count_when_held;

  assign count_when_held  = count_q + {3'b000, push};
  assign count_when_fired = count_q + {3'b000, push} - 4'd1;
  assign body_when_open = body_count_q + {2'b00, push & body_filled} - {2'b00, body_filled};
  assign head_valid_next = (head_valid_q & ~fire_data) | take_body | push_head;

  function automatic logic [2:0] next_body(input logic [2:0] index);
    next_body = (index == 3'(BODY_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // Oldest body entry
  always_comb begin
    body_head_id      = '0;
    body_head_status  = '0;
    body_head_data_on = 1'b0;
    body_head_data    = '0;
    for (int entry = 0; entry < BODY_DEPTH; entry++) begin
      if (body_read_q == 3'(entry)) begin
        body_head_id      = body_id_q[entry];
        body_head_status  = body_status_q[entry];
        body_head_data_on = body_data_on_q[entry];
        body_head_data    = body_data_q[entry];
      end
    end
  end

  // Head, ungated because it drives the port
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      head_valid_q  <= 1'b0;
      head_id_q     <= '0;
      head_status_q <= '0;
    end else begin
      head_valid_q <= head_valid_next;
      if (load_head) begin
        head_id_q     <= body_filled ? body_head_id : push_id;
        head_status_q <= body_filled ? body_head_status : push_status;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_has_data_q <= body_filled ? body_head_data_on : push_has_data;
      head_data_q     <= body_filled ? body_head_data : push_data;
    end
  end

  // Body pointers
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      body_read_q   <= '0;
      body_write_q  <= '0;
      body_count_q  <= '0;
      body_filled_q <= 1'b0;
      count_q       <= '0;
    end else begin
      if (take_body) begin
        body_read_q <= next_body(body_read_q);
      end
      if (push_body) begin
        body_write_q <= next_body(body_write_q);
      end
      body_count_q  <= head_open ? body_when_open : body_when_held;
      body_filled_q <= head_open ? (body_when_open != 3'd0) : (body_when_held != 3'd0);
      count_q       <= fire_data ? count_when_fired : count_when_held;
    end
  end

  // Body entries
  for (genvar entry = 0; entry < BODY_DEPTH; entry++) begin : g_body
    logic entry_clk;
    logic entry_load;

    assign entry_load = push_body & (body_write_q == 3'(entry));

    l2s_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [7:0]   id_q;
    logic [1:0]   status_q;
    logic         has_data_q;
    logic [511:0] data_q;

    always_ff @(posedge entry_clk) begin
      id_q      <= push_id;
      status_q  <= push_status;
      has_data_q <= push_has_data;
      data_q    <= push_data;
    end

    assign body_id_q[entry]      = id_q;
    assign body_status_q[entry]  = status_q;
    assign body_data_on_q[entry] = has_data_q;
    assign body_data_q[entry]    = data_q;
  end

  assign count = count_q;

  // ==========================================================================
  // Status responses: port head and gated body
  // ==========================================================================

  logic       status_valid_q;
  logic [7:0] status_id_q;
  logic [1:0] status_kind_q;

  logic [3:0] status_read_q;
  logic [3:0] status_write_q;
  logic [3:0] status_body_count_q;
  logic [7:0] status_body_id_q   [STATUS_BODY_DEPTH];
  logic [1:0] status_body_kind_q [STATUS_BODY_DEPTH];

  logic [7:0] status_head_id;
  logic [1:0] status_head_kind;
  logic       done_push;
  logic [1:0] status_pushes;
  logic [7:0] first_id;
  logic [1:0] first_kind;
  logic       status_open;
  logic       status_take_body;
  logic       status_valid_next;

  function automatic logic [3:0] next_status(input logic [3:0] index);
    next_status = (index == 4'(STATUS_BODY_DEPTH - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  always_comb begin
    status_head_id   = '0;
    status_head_kind = '0;
    for (int entry = 0; entry < STATUS_BODY_DEPTH; entry++) begin
      if (status_read_q == 4'(entry)) begin
        status_head_id   = status_body_id_q[entry];
        status_head_kind = status_body_kind_q[entry];
      end
    end
  end

  // An acknowledgement never waits: its place was reserved when the write
  // was granted. A completed walk takes the place the slot leaves free.
  assign done_accept   = done_valid & (({1'b0, status_count} + {1'b0, acks_pending}) <= 5'(STATUS_QUEUE_DEPTH - 1));
  assign done_push     = done_accept;
  assign status_pushes = {1'b0, ack_valid} + {1'b0, done_push};
  assign first_id      = ack_valid ? ack_id : done_id;
  assign first_kind    = ack_valid ? STATUS_ACK : STATUS_DONE;

  // Arrivals always enter the body, so that nothing on their way depends on
  // the port ready; the head is loaded from the body only
  logic       status_body_filled_q;
  logic [3:0] status_when_open;
  logic [3:0] status_when_held;

  assign status_open       = ~status_valid_q | fire_status;
  assign status_take_body  = status_open & status_body_filled_q;
  assign status_valid_next = (status_valid_q & ~fire_status) | status_take_body;
  assign status_when_held  = status_body_count_q + {2'b00, status_pushes};
  assign status_when_open  = status_body_count_q + {2'b00, status_pushes} - {3'b000, status_body_filled_q};

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      status_valid_q <= 1'b0;
      status_id_q    <= '0;
      status_kind_q  <= '0;
    end else begin
      status_valid_q <= status_valid_next;
      if (status_take_body) begin
        status_id_q   <= status_head_id;
        status_kind_q <= status_head_kind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      status_body_count_q  <= '0;
      status_body_filled_q <= 1'b0;
    end else begin
      status_body_count_q  <= status_open ? status_when_open : status_when_held;
      status_body_filled_q <= status_open ? (status_when_open != 4'd0) : (status_when_held != 4'd0);
    end
  end

  // Body pointers. The gate opens on registered state alone, so that the
  // port ready behind a take stays off the enable path.
  logic status_pointer_clk;

  l2s_clock_gate u_status_pointer_gate (
    .clk         (clk),
    .enable      (~rst_n | status_body_filled_q | ack_valid | done_valid),
    .test_enable (scan_en),
    .gclk        (status_pointer_clk)
  );

  always_ff @(posedge status_pointer_clk) begin
    if (~rst_n) begin
      status_read_q  <= '0;
      status_write_q <= '0;
    end else begin
      if (status_take_body) begin
        status_read_q <= next_status(status_read_q);
      end
      if (status_pushes == 2'd1) begin
        status_write_q <= next_status(status_write_q);
      end
      if (status_pushes == 2'd2) begin
        status_write_q <= next_status(next_status(status_write_q));
      end
    end
  end

  for (genvar entry = 0; entry < STATUS_BODY_DEPTH; entry++) begin : g_status_body
    logic entry_clk;
    logic load_first;
    logic load_second;

    assign load_first  = (status_pushes != 2'd0) & (status_write_q == 4'(entry));
    assign load_second = (status_pushes == 2'd2) & (next_status(status_write_q) == 4'(entry));

    l2s_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_first | load_second),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [7:0] id_q;
    logic [1:0] kind_q;

    always_ff @(posedge entry_clk) begin
      if (load_second) begin
        id_q   <= done_id;
        kind_q <= STATUS_DONE;
      end else begin
        id_q   <= first_id;
        kind_q <= first_kind;
      end
    end

    assign status_body_id_q[entry]   = id_q;
    assign status_body_kind_q[entry] = kind_q;
  end

  assign status_count = {3'b000, status_valid_q} + status_body_count_q;

  // ==========================================================================
  // Port selection
  // ==========================================================================

  // A presented response is held until it is taken; otherwise the two
  // queues alternate when both have one waiting
  logic select_status_next;
  logic prefer_status_next;

  always_comb begin
    prefer_status_next = prefer_status_q;
    if (fire_data) begin
      prefer_status_next = 1'b1;
    end
    if (fire_status) begin
      prefer_status_next = 1'b0;
    end
    if (out_valid_q & ~fire) begin
      select_status_next = select_status_q;
    end else if (head_valid_next & status_valid_next) begin
      select_status_next = prefer_status_next;
    end else begin
      select_status_next = status_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      out_valid_q     <= 1'b0;
      select_status_q <= 1'b0;
      prefer_status_q <= 1'b0;
      data_on_q       <= 1'b0;
    end else begin
      out_valid_q     <= select_status_next ? status_valid_next : head_valid_next;
      select_status_q <= select_status_next;
      prefer_status_q <= prefer_status_next;
      data_on_q       <= ~select_status_next & head_valid_next & (take_body ? body_head_data_on : (push_head ? push_has_data : head_has_data_q));
    end
  end

  assign xbar_rsp_valid  = out_valid_q;
  assign xbar_rsp_id     = select_status_q ? status_id_q : head_id_q;
  assign xbar_rsp_status = select_status_q ? status_kind_q : head_status_q;
  assign xbar_rsp_data   = head_data_q & {512{data_on_q}};

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert (~(push_body & ~take_body & (body_count_q == 3'(BODY_DEPTH))));
      assert (({1'b0, status_body_count_q} + {3'b000, status_pushes} - {4'b0000, status_take_body}) <= 5'(STATUS_BODY_DEPTH));
    end
  end

endmodule
