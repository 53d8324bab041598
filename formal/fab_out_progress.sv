// ============================================================================
// fab_out_progress.sv    Outbound channel progress check of l2s_fab_out
// ============================================================================

module fab_out_progress
  import l2s_pkg::*;
#(
  // Channels whose ready is high at least once in every GAP cycles (any
  // spacing with GAP 0), and whose head must be transferred within the
  // channel's bound. COST, when
  // set, bounds the cycles in a row without a transfer while a channel that
  // is always ready holds a message, whatever the other readies do.
  parameter logic [2:0] CHANNELS       = 3'b001,
  parameter int         GAP            = 64,
  parameter int         SLICE_BOUND    = 14,
  parameter int         RESPONSE_BOUND = 14,
  parameter int         MEMORY_BOUND   = 14,
  parameter int         COST           = 0,
  parameter logic [2:0] READY_HIGH     = 3'b000,
  parameter logic [2:0] READY_LOW      = 3'b000,
  parameter bit         RATE           = 1'b0,
  parameter bit         STEPS          = 1'b0,
  parameter int         REACH          = 0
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
  // most BOUND - 1 cycles in a row. With REACH set, the bound gives way to an
  // assertion that must fail, which shows that the wait of BOUND - 1 cycles
  // is reached. ready_low_q counts the cycles in a row with the ready low, of
  // which at most GAP - 1 are allowed.
  logic [2:0] waited;

  for (genvar vc = 0; vc < 3; vc++) begin : g_channel
    localparam int BOUND = (vc == 0) ? SLICE_BOUND : (vc == 1) ? RESPONSE_BOUND : MEMORY_BOUND;

    logic [9:0] wait_q;
    logic [7:0] ready_low_q;

    always_ff @(posedge clk) begin
      if (~rst_n) begin
        wait_q      <= '0;
        ready_low_q <= '0;
      end else begin
        if (~waiting[vc]) begin
          wait_q <= '0;
        end else if (wait_q != 10'd1023) begin
          wait_q <= wait_q + 10'd1;
        end
        if (fab_out_ready[vc]) begin
          ready_low_q <= '0;
        end else if (ready_low_q != 8'd255) begin
          ready_low_q <= ready_low_q + 8'd1;
        end
      end
    end

    assign waited[vc] = wait_q != 10'd0;

    if (CHANNELS[vc]) begin : g_checked
      always_comb begin
        if (rst_n) begin
          if (GAP != 0) begin
            assume (fab_out_ready[vc] | (ready_low_q < 8'(GAP - 1)));
          end
          if (STEPS) begin
          end else if (REACH) begin
            wait_reach: assert (~(waiting[vc] & (wait_q == 10'(BOUND - 2))));
          end else begin
            wait_bound: assert (~(waiting[vc] & (wait_q >= 10'(BOUND - 1))));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Steps of the bound
  // ==========================================================================

  // The bound of a checked channel is proven in steps at the port that each
  // span at most one presentation, so that they close in seconds. Once
  // presented (on channel 0 after its first ready), the channel is kept until
  // it is transferred. While it waits elsewhere, the port shows it at most
  // two presentations of other channels (the one under way and one more), a
  // first cycle without a presentation aside, and each presentation of
  // channel 0 without a transfer lasts at most 64 cycles. A presentation of
  // channel 1 or 2 ends with its transfer, which the steps of that channel
  // prove. REACH 1 shows the 64 cycles (on channel 0's own steps, that a
  // presentation of channel 1 or 2 can outlast them), REACH 2 the second
  // presentation.
  if (STEPS) begin : g_steps
    for (genvar vc = 0; vc < 3; vc++) begin : g_channel
      if (CHANNELS[vc]) begin : g_checked
        localparam int RUN_REACH = (vc == 0) ? 80 : 64;

        logic       seen_q;
        logic       seen;
        logic       presented;
        logic       elsewhere;
        logic       kept_q;
        logic       select_same;
        logic [6:0] run_q;
        logic [1:0] presentations_q;
        logic [1:0] presentations;
        logic [1:0] vc_last_q;
        logic       elsewhere_last_q;
        logic       valid_last_q;
        logic       transfer_last_q;
        logic       start;
        logic       in_run;
        logic       continuing;

        assign seen        = (vc == 0) ? seen_q : 1'b1;
        assign presented   = fab_out_valid & (fab_out_vc == 2'(vc));
        assign elsewhere   = waiting[vc] & seen & ~presented;
        assign select_same = fab_out_vc == vc_last_q;
        assign start       = fab_out_valid & (~valid_last_q | ~select_same | transfer_last_q);
        assign in_run      = elsewhere & (transfer == 3'b000);
        assign continuing  = select_same & (run_q != 7'd0);

        // Presentations seen in this stretch of waiting elsewhere, this
        // cycle's included
        always_comb begin
          if (elsewhere & elsewhere_last_q) begin
            presentations = presentations_q + {1'b0, start & (presentations_q != 2'd3)};
          end else begin
            presentations = {1'b0, fab_out_valid};
          end
        end

        always_ff @(posedge clk) begin
          if (~rst_n) begin
            seen_q           <= 1'b0;
            kept_q           <= 1'b0;
            run_q            <= '0;
            presentations_q  <= '0;
            vc_last_q        <= 2'd0;
            elsewhere_last_q <= 1'b0;
            valid_last_q     <= 1'b0;
            transfer_last_q  <= 1'b0;
          end else begin
            seen_q           <= seen_q | fab_out_ready[vc];
            kept_q           <= presented & seen & waiting[vc];
            vc_last_q        <= fab_out_vc;
            elsewhere_last_q <= elsewhere;
            valid_last_q     <= fab_out_valid;
            transfer_last_q  <= transfer != 3'b000;
            presentations_q  <= elsewhere ? presentations : 2'd0;
            if (~in_run) begin
              run_q <= '0;
            end else if (continuing) begin
              run_q <= (run_q == 7'd127) ? run_q : run_q + 7'd1;
            end else begin
              run_q <= 7'd1;
            end
          end
        end

        always_comb begin
          if (rst_n) begin
            if (REACH) begin
              if (REACH == 1) begin
                run_reach: assert (~(in_run & continuing & (run_q == 7'(RUN_REACH - 1))));
              end else begin
                presentations_reach: assert (~(elsewhere & (presentations == 2'd2)));
              end
            end else begin
              kept: assert (~kept_q | presented);
              run_bound: assert (~(in_run & continuing & (fab_out_vc == 2'd0) & (run_q >= 7'd64)));
              presentations_bound: assert (~(elsewhere & (presentations > 2'd2)));
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Cost of the other readies
  // ==========================================================================

  // stall_q counts the cycles in a row, up to the last one, in which a
  // channel of READY_HIGH held a message and nothing was transferred
  if (COST != 0) begin : g_cost
    logic       stalled;
    logic [7:0] stall_q;

    assign stalled = ((head_valid & READY_HIGH) != 3'b000) & (transfer == 3'b000);

    always_ff @(posedge clk) begin
      if (~rst_n) begin
        stall_q <= '0;
      end else if (~stalled) begin
        stall_q <= '0;
      end else if (stall_q != 8'd255) begin
        stall_q <= stall_q + 8'd1;
      end
    end

    always_comb begin
      if (rst_n) begin
        if (REACH) begin
          stall_reach: assert (~(stalled & (stall_q == 8'(COST - 2))));
        end else begin
          stall_bound: assert (~(stalled & (stall_q >= 8'(COST - 1))));
        end
      end
    end
  end

  // ==========================================================================
  // Rate with every ready high
  // ==========================================================================

  // A message that waited in the last cycle is still at its head, and the
  // port must then transfer in this cycle. A message left in a queue by the
  // last cycle, or pushed in it as certain, must also find the port busy, so
  // a queued burst leaves one message a cycle. A head loaded in this cycle by
  // a push that was not marked certain may still find the port empty.
  if (RATE) begin : g_rate
    logic [2:0] count_above;
    logic [2:0] certain;
    logic [2:0] queued_q;

    assign count_above[0] = slice_queue_count > {2'b00, transfer[0]};
    assign count_above[1] = response_vc_count > {1'b0, transfer[1]};
    assign count_above[2] = memory_queue_count > {2'b00, transfer[2]};
    assign certain        = {request_push_certain & request_push_memory, data_push, request_push_certain & ~request_push_memory};

    always_ff @(posedge clk) begin
      if (~rst_n) begin
        queued_q <= '0;
      end else begin
        queued_q <= count_above | certain;
      end
    end

    always_comb begin
      if (rst_n) begin
        if (REACH) begin
          idle_reach: assert (~((|head_valid) & ~fab_out_valid));
        end else begin
          no_idle: assert (~(|waited) | (|transfer));
          no_gap: assert (~(|queued_q) | (|transfer));
        end
      end
    end
  end

endmodule
