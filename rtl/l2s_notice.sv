// ============================================================================
// l2s_notice.sv       Notice intake, filter writes and clear handshake
// ============================================================================

module l2s_notice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // West notice port
  input  logic         notice_valid,
  output logic         notice_ready,
  input  logic [33:0]  notice_addr,
  input  logic         notice_epoch,

  // From the core domain: toggles unsynchronised, selects and seeds held
  input  logic         core_up_raw,
  input  logic         freeze_request_raw,
  input  logic         freeze_select,
  input  logic         clear_request_raw,
  input  logic         clear_select,
  input  logic [347:0] filter_seeds0,
  input  logic [347:0] filter_seeds1,

  // To the core domain
  output logic         notice_up,
  output logic         freeze_ack,
  output logic         clear_ack,

  // Bloom write ports, filter 1 in the upper half
  output logic [1:0]   bloom_write_enable,
  output logic [11:0]  bloom_write_addr,
  output logic [127:0] bloom_write_data,
  output logic [127:0] bloom_write_mask
);

  localparam logic [1:0] PHASE_WAIT  = 2'd0;
  localparam logic [1:0] PHASE_CLEAR = 2'd1;
  localparam logic [1:0] PHASE_RUN   = 2'd2;

  // ==========================================================================
  // Crossings from the core domain
  // ==========================================================================

  logic core_up_sync;
  logic freeze_sync;
  logic clear_sync;

  l2s_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk (clk),
    .d   ({core_up_raw, freeze_request_raw, clear_request_raw}),
    .q   ({core_up_sync, freeze_sync, clear_sync})
  );

  // ==========================================================================
  // Phase
  // ==========================================================================

  // After a reset of either domain both filters are cleared before notices
  // are taken. The wait of a few cycles first lets the core domain see this
  // domain go down before any frozen row changes.
  logic [1:0] phase_q;
  logic [5:0] row_q;
  logic [1:0] phase_next;
  logic       restart;

  assign restart = ~core_up_sync;

  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      PHASE_WAIT: begin
        if (~restart & (row_q == 6'd3)) begin
          phase_next = PHASE_CLEAR;
        end
      end
      PHASE_CLEAR: begin
        if (row_q == 6'd63) begin
          phase_next = PHASE_RUN;
        end
      end
      default: begin
        phase_next = PHASE_RUN;
      end
    endcase
    if (restart) begin
      phase_next = PHASE_WAIT;
    end
  end

  // ==========================================================================
  // Filter state and handshakes
  // ==========================================================================

  logic         freeze_seen_q;
  logic         freeze_pending_q;
  logic         freeze_filter_q;
  logic         clear_seen_q;
  logic         freeze_ack_q;
  logic         clear_ack_q;
  logic [1:0]   open_q;
  logic         clearing_q;
  logic         clear_filter_q;
  logic [5:0]   clear_row_q;
  logic [347:0] seeds_q [2];
  logic         running;
  logic         freeze_event;
  logic         freeze_done;
  logic         freeze_target;
  logic         holds_frozen;
  logic         clear_event;
  logic         clear_end;

  assign running      = phase_q == PHASE_RUN;
  assign freeze_event = running & (freeze_sync != freeze_seen_q) & ~freeze_pending_q;
  assign freeze_done  = (freeze_event | freeze_pending_q) & ~holds_frozen;
  assign clear_event  = running & (clear_sync != clear_seen_q) & ~clearing_q;
  assign clear_end    = clearing_q & (clear_row_q == 6'd63);

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      phase_q        <= PHASE_WAIT;
      freeze_seen_q  <= 1'b0;
      freeze_pending_q <= 1'b0;
      freeze_filter_q  <= 1'b0;
      clear_seen_q   <= 1'b0;
      freeze_ack_q   <= 1'b0;
      clear_ack_q    <= 1'b0;
      open_q         <= 2'b00;
      clearing_q     <= 1'b0;
      clear_filter_q <= 1'b0;
    end else begin
      phase_q <= phase_next;

      // Both filters open once cleared
      if ((phase_q == PHASE_CLEAR) & (phase_next == PHASE_RUN)) begin
        open_q <= 2'b11;
      end

      // Freeze once every notice already taken for the filter is written
      if (freeze_event) begin
        freeze_pending_q <= 1'b1;
        freeze_filter_q  <= freeze_select;
        freeze_seen_q    <= freeze_sync;
      end
      if (freeze_done) begin
        freeze_pending_q      <= 1'b0;
        open_q[freeze_target] <= 1'b0;
        freeze_ack_q          <= freeze_pending_q ? freeze_seen_q : freeze_sync;
      end

      // Clear and reopen with the seeds configured last
      if (clear_event) begin
        clearing_q            <= 1'b1;
        clear_filter_q        <= clear_select;
        open_q[clear_select]  <= 1'b0;
        clear_seen_q          <= clear_sync;
      end
      if (clear_end) begin
        clearing_q             <= 1'b0;
        open_q[clear_filter_q] <= 1'b1;
        clear_ack_q            <= clear_seen_q;
      end

      // Restart: handshakes from zero
      if (phase_next == PHASE_WAIT) begin
        freeze_seen_q    <= 1'b0;
        freeze_pending_q <= 1'b0;
        clear_seen_q  <= 1'b0;
        freeze_ack_q  <= 1'b0;
        clear_ack_q   <= 1'b0;
        open_q        <= 2'b00;
        clearing_q    <= 1'b0;
      end
    end
  end

  // Row counters of the wait, the clear of both filters and a single clear
  logic row_clk;

  l2s_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (~rst_n | restart | (phase_q != PHASE_RUN) | clear_event | clearing_q),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (~rst_n) begin
      row_q       <= '0;
      clear_row_q <= '0;
    end else begin
      if ((phase_next != phase_q) | restart) begin
        row_q <= '0;
      end else if (phase_q != PHASE_RUN) begin
        row_q <= row_q + 6'd1;
      end
      if (clear_event) begin
        clear_row_q <= '0;
      end
      if (clearing_q) begin
        clear_row_q <= clear_row_q + 6'd1;
      end
    end
  end

  // Seeds copied when the clear request arrives. The gate opens on the
  // event alone, because the filter select comes from the core domain.
  logic seeds_clk;

  l2s_clock_gate u_seeds_gate (
    .clk         (clk),
    .enable      (~rst_n | clear_event),
    .test_enable (scan_en),
    .gclk        (seeds_clk)
  );

  always_ff @(posedge seeds_clk) begin
    if (~rst_n) begin
      seeds_q[0] <= '0;
      seeds_q[1] <= '0;
    end else begin
      seeds_q[clear_select] <= clear_select ? filter_seeds1 : filter_seeds0;
    end
  end

  // ==========================================================================
  // Notice registers
  // ==========================================================================

  logic        ready_q;
  logic [1:0]  count_q;
  logic        head_epoch_q;
  logic [33:5] head_addr_q;
  logic        spare_epoch_q;
  logic [33:5] spare_addr_q;
  logic        accept;
  logic        consume;
  logic [1:0]  count_next;

  assign accept  = notice_valid & ready_q;

  // Notices taken for the filter being frozen and not yet written
  assign freeze_target = freeze_pending_q ? freeze_filter_q : freeze_select;
  assign holds_frozen  = ((count_q != 2'd0) & (head_epoch_q == freeze_target))
                       | ((count_q == 2'd2) & (spare_epoch_q == freeze_target));
  assign consume = running & (count_q != 2'd0) & open_q[head_epoch_q];

  always_comb begin
    count_next = count_q;
    if (accept & ~consume) begin
      count_next = count_q + 2'd1;
    end
    if (~accept & consume) begin
      count_next = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      ready_q <= 1'b0;
      count_q <= '0;
    end else begin
      ready_q <= (phase_next == PHASE_RUN) & (count_next != 2'd2);
      count_q <= (phase_next == PHASE_WAIT) ? 2'd0 : count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ((count_q == 2'd0) | ((count_q == 2'd1) & consume))) begin
      head_epoch_q <= notice_epoch;
      head_addr_q  <= notice_addr[33:5];
    end else if (consume & (count_q == 2'd2)) begin
      head_epoch_q <= spare_epoch_q;
      head_addr_q  <= spare_addr_q;
    end
    if (accept & (count_q == 2'd1) & ~consume) begin
      spare_epoch_q <= notice_epoch;
      spare_addr_q  <= notice_addr[33:5];
    end
  end

  assign notice_ready = ready_q;

  // ==========================================================================
  // Filter writes
  // ==========================================================================

  // A notice sets the two hashed bits in the row of its set index [7:2]
  logic [5:0]  hash0;
  logic [5:0]  hash1;
  logic [63:0] notice_bits;

  l2s_hash u_hash (
    .line  (head_addr_q[33:5]),
    .seeds (head_epoch_q ? seeds_q[1] : seeds_q[0]),
    .hash0 (hash0),
    .hash1 (hash1)
  );

  assign notice_bits = (64'd1 << hash0) | (64'd1 << hash1);

  for (genvar filter = 0; filter < 2; filter++) begin : g_write
    logic wiping;
    logic noting;

    assign wiping = (phase_q == PHASE_CLEAR) | (clearing_q & (clear_filter_q == 1'(filter)));
    assign noting = consume & (head_epoch_q == 1'(filter));

    assign bloom_write_enable[filter]         = wiping | noting;
    assign bloom_write_addr[6*filter +: 6]    = (phase_q == PHASE_CLEAR) ? row_q : (wiping ? clear_row_q : head_addr_q[12:7]);
    assign bloom_write_data[64*filter +: 64]  = wiping ? 64'd0 : 64'hffff_ffff_ffff_ffff;
    assign bloom_write_mask[64*filter +: 64]  = wiping ? 64'hffff_ffff_ffff_ffff : notice_bits;
  end

  // ==========================================================================
  // Outputs to the core domain
  // ==========================================================================

  logic notice_up_q;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      notice_up_q <= 1'b0;
    end else begin
      notice_up_q <= phase_next == PHASE_RUN;
    end
  end

  assign notice_up  = notice_up_q;
  assign freeze_ack = freeze_ack_q;
  assign clear_ack  = clear_ack_q;

endmodule
