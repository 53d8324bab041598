// ============================================================================
// fab_out_progress.sv    Outbound channel progress check of l2s_fab_out
// ============================================================================

module fab_out_progress
  import l2s_pkg::*;
#(
  // Channels whose ready is high at least once in every four cycles, and
  // whose head must be transferred within the channel's bound
  parameter logic [2:0] CHANNELS       = 3'b001,
  parameter int         SLICE_BOUND    = 14,
  parameter int         RESPONSE_BOUND = 14,
  parameter int         MEMORY_BOUND   = 14,
  parameter logic [2:0] READY_HIGH     = 3'b000,
  parameter logic [2:0] READY_LOW      = 3'b000,
  parameter bit         RATE           = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       core_up,
  input  logic       own_valid,
  input  logic       request_push,
  input  logic       request_push_certain,
  input  logic       request_push_memory,
  input  logic       data_push,
  input  logic       remote_pop,
  input  logic [2:0] fill_free_count,
  input  logic       fill_freeing,
  input  logic       fill_taking,
  input  logic [2:0] fab_out_ready,
  input  logic       fab_in_valid,
  input  logic       fab_in_vc,
  input  logic [1:0] fab_in_kind
);

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Message fields are tied to zero and the wide outputs left open, so they
  // drop out of the model. No field reaches the channel choice.
  logic       fab_out_valid;
  logic [1:0] fab_out_vc;
  logic [2:0] slice_queue_count;
  logic [2:0] memory_queue_count;
  logic [1:0] response_vc_count;
  logic       remote_valid;

  l2s_fab_out u_fab_out (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .core_up              (core_up),
    .own_valid            (own_valid),
    .own_chiplet          ('0),
    .request_push         (request_push),
    .request_push_certain (request_push_certain),
    .request_push_memory  (request_push_memory),
    .request_push_write   (1'b0),
    .request_push_dest    ('0),
    .request_push_reply   ('0),
    .request_push_line    ('0),
    .request_push_id      ('0),
    .request_push_version ('0),
    .request_push_ack     (1'b0),
    .request_push_mask    ('0),
    .request_push_data    ('0),
    .data_push            (data_push),
    .data_push_dest       ('0),
    .data_push_line       ('0),
    .data_push_id         ('0),
    .data_push_version    ('0),
    .data_push_data       ('0),
    .slice_queue_count    (slice_queue_count),
    .memory_queue_count   (memory_queue_count),
    .response_vc_count    (response_vc_count),
    .ack_valid            (),
    .ack_id               (),
    .remote_valid         (remote_valid),
    .remote_pop           (remote_pop),
    .remote_write         (),
    .remote_src           (),
    .remote_line          (),
    .remote_id            (),
    .remote_full          (),
    .remote_data          (),
    .remote_mask          (),
    .fill_in_valid        (),
    .fill_in_entry        (),
    .fill_in_version      (),
    .fill_in_home         (),
    .fill_in_data         (),
    .miss_valid           ('0),
    .fill_in_known        (),
    .fill_free_count      (fill_free_count),
    .fill_freeing         (fill_freeing),
    .fill_taking          (fill_taking),
    .fab_out_valid        (fab_out_valid),
    .fab_out_vc           (fab_out_vc),
    .fab_out_ready        (fab_out_ready),
    .fab_out_kind         (),
    .fab_out_dest         (),
    .fab_out_reply        (),
    .fab_out_addr         (),
    .fab_out_id           (),
    .fab_out_version      (),
    .fab_out_mask         (),
    .fab_out_data         (),
    .fab_in_valid         (fab_in_valid),
    .fab_in_vc            (fab_in_vc),
    .fab_in_ready         (),
    .fab_in_kind          (fab_in_kind),
    .fab_in_src           ('0),
    .fab_in_home          ('0),
    .fab_in_addr          ('0),
    .fab_in_id            ('0),
    .fab_in_version       ('0),
    .fab_in_mask          ('0),
    .fab_in_data          ('0)
  );

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started_q);
  end

  // ==========================================================================
  // Channel heads and transfers
  // ==========================================================================

  logic [2:0] head_valid;
  logic [2:0] transfer;
  logic [2:0] waiting;

  assign head_valid = {u_fab_out.request_head_valid_q[1], u_fab_out.response_head_valid_q, u_fab_out.request_head_valid_q[0]};

  for (genvar vc = 0; vc < 3; vc++) begin : g_transfer
    assign transfer[vc] = fab_out_valid & (fab_out_vc == 2'(vc)) & fab_out_ready[vc];
  end

  assign waiting = head_valid & ~transfer;

  // ==========================================================================
  // Input contract
  // ==========================================================================

  // The design asserts that no queue is pushed while full unless its head
  // leaves in the same cycle. The same rule is put on the pushes here through
  // the occupancy outputs, so the design's own assertions stay as checks.
  logic slice_push;
  logic memory_push;

  assign slice_push  = request_push & ~request_push_memory;
  assign memory_push = request_push & request_push_memory;

  always_comb begin
    if (rst_n) begin
      assume (~request_push_certain | request_push);
      assume (~(slice_push & (slice_queue_count == 3'(REQUEST_QUEUE_DEPTH)) & ~transfer[0]));
      assume (~(memory_push & (memory_queue_count == 3'(REQUEST_QUEUE_DEPTH)) & ~transfer[2]));
      assume (~(data_push & (response_vc_count == 2'(RESPONSE_VC_DEPTH)) & ~transfer[1]));
      assume (~remote_pop | remote_valid);
    end
  end

  // Readies held for the whole run
  always_comb begin
    if (rst_n) begin
      assume ((fab_out_ready & READY_HIGH) == READY_HIGH);
      assume ((fab_out_ready & READY_LOW) == 3'b000);
    end
  end

  // ==========================================================================
  // Port safety
  // ==========================================================================

  always_comb begin
    if (rst_n & fab_out_valid) begin
      vc_legal: assert (fab_out_vc != 2'd3);
      head_present: assert (head_valid[fab_out_vc]);
    end
  end

  // ==========================================================================
  // Invariants for the induction
  // ==========================================================================

  // Without these the induction starts from a select that is not one-hot, or
  // from intake pointers that disagree with the entry valids.
  logic [1:0] intake_count;

  assign intake_count = u_fab_out.intake_count;

  always_comb begin
    if (rst_n) begin
      assert ((u_fab_out.out_select_q == 3'b001) | (u_fab_out.out_select_q == 3'b010) | (u_fab_out.out_select_q == 3'b100));
      assert ((intake_count == 2'd1) == (u_fab_out.intake_read_q != u_fab_out.intake_write_q));
      assert ((intake_count != 2'd1) | u_fab_out.intake_valid_q[u_fab_out.intake_read_q]);
    end
  end

  // ==========================================================================
  // Fairness and bound per channel
  // ==========================================================================

  // wait_q counts the cycles in a row, up to the last one, in which the head
  // of the channel was valid and not transferred. A head may so wait for at
  // most BOUND - 1 cycles in a row, and the cover shows that it can wait for
  // exactly that many. ready_low_q counts the cycles in a row with the ready
  // low, of which at most three are allowed.
  logic [2:0] waited;

  for (genvar vc = 0; vc < 3; vc++) begin : g_channel
    localparam int BOUND = (vc == 0) ? SLICE_BOUND : (vc == 1) ? RESPONSE_BOUND : MEMORY_BOUND;

    logic [4:0] wait_q;
    logic [1:0] ready_low_q;

    always_ff @(posedge clk) begin
      if (~rst_n) begin
        wait_q      <= '0;
        ready_low_q <= '0;
      end else begin
        if (~waiting[vc]) begin
          wait_q <= '0;
        end else if (wait_q != 5'd31) begin
          wait_q <= wait_q + 5'd1;
        end
        if (fab_out_ready[vc]) begin
          ready_low_q <= '0;
        end else if (ready_low_q != 2'd3) begin
          ready_low_q <= ready_low_q + 2'd1;
        end
      end
    end

    assign waited[vc] = wait_q != 5'd0;

    if (CHANNELS[vc]) begin : g_checked
      always_comb begin
        if (rst_n) begin
          assume (fab_out_ready[vc] | (ready_low_q != 2'd3));
          wait_bound: assert (~(waiting[vc] & (wait_q >= 5'(BOUND - 1))));
          wait_reach: cover (waiting[vc] & (wait_q == 5'(BOUND - 2)));
        end
      end
    end
  end

  // ==========================================================================
  // Rate with every ready high
  // ==========================================================================

  // A message that waited in the last cycle is still at its head, and the
  // port must then transfer in this cycle. A head loaded in this cycle by a
  // push that was not marked certain may still find the port empty.
  if (RATE) begin : g_rate
    always_comb begin
      if (rst_n) begin
        no_idle: assert (~(|waited) | (|transfer));
        idle_reach: cover ((|head_valid) & ~fab_out_valid);
      end
    end
  end

endmodule
