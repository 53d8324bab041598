// ============================================================================
// l2s_walker.sv       Invalidation walker, way clear and reset sweep
// ============================================================================

module l2s_walker
  import l2s_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Walk control
  input  logic         start_epoch,
  input  logic         start_disable,
  input  logic         freeze_wait_next,
  input  logic         clear_all,
  input  logic [5:0]   epoch,
  input  logic [5:0]   epoch_prev,
  input  logic [3:0]   way_disable,
  input  logic [347:0] probe_seeds,

  // Tag slot
  input  logic         grant,
  input  logic [135:0] t1_rows,
  input  logic [7:0]   t1_set,
  input  logic         result_valid,
  input  logic [135:0] result_rows,
  input  logic [63:0]  result_filter,
  output logic         request_valid,
  output logic         request_write,
  output logic [7:0]   request_set,
  output logic [3:0]   request_mask,
  output logic [135:0] request_entries,

  // Progress
  output logic [8:0]   done_pointer,
  output logic [8:0]   read_pointer,
  output logic         epoch_active,
  output logic         sweeping,
  output logic         finished
);

  localparam logic [1:0] MODE_IDLE    = 2'd0;
  localparam logic [1:0] MODE_SWEEP   = 2'd1;
  localparam logic [1:0] MODE_DISABLE = 2'd2;
  localparam logic [1:0] MODE_EPOCH   = 2'd3;

  // ==========================================================================
  // Walk state
  // ==========================================================================

  logic [1:0] mode_q;
  logic [8:0] done_q;
  logic [8:0] read_q;
  logic       read_t1_q;
  logic       request_valid_q;
  logic [8:0] busy_high_q;
  logic       epoch_active_q;

  // Results of set reads, retired in set order, so the oldest is set done_q
  logic [1:0]   result_used_q;
  logic         result_head_q;
  logic         result_tail_q;
  logic [3:0]   result_mask_q    [2];
  logic [3:0]   result_rewrite_q [2];
  logic [135:0] result_entries_q [2];

  // ==========================================================================
  // Probes of the ways read
  // ==========================================================================

  // The hashes are taken on the tag rows as they leave the macros in T1 and
  // the filter bits are picked in T2
  logic [3:0] probe;

  for (genvar way = 0; way < 4; way++) begin : g_probe
    logic [5:0] hash0;
    logic [5:0] hash1;
    logic [5:0] hash0_q;
    logic [5:0] hash1_q;

    l2s_hash u_hash (
      .line  ({t1_rows[34*way +: TAG_WIDTH], t1_set}),
      .seeds (probe_seeds),
      .hash0 (hash0),
      .hash1 (hash1)
    );

    always_ff @(posedge clk) begin
      hash0_q <= hash0;
      hash1_q <= hash1;
    end

    assign probe[way] = result_filter[hash0_q] & result_filter[hash1_q];
  end

  // ==========================================================================
  // Per-way rules of the epoch walk
  // ==========================================================================

  // Each set read gives a write mask, the new entries and the ways whose
  // entry survives with the new version
  logic [3:0]   rule_mask;
  logic [3:0]   rule_rewrite;
  logic [135:0] rule_entries;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      logic [33:0] row;
      logic        current;
      logic        previous;
      row      = result_rows[34*way +: 34];
      current  = row[ENTRY_VERSION +: 6] == epoch;
      previous = row[ENTRY_VERSION +: 6] == epoch_prev;
      rule_rewrite[way] = row[ENTRY_VALID] & ~way_disable[way] & ~current & previous & ~clear_all & ~probe[way];
      rule_mask[way]    = row[ENTRY_VALID] & (way_disable[way] | ~current);
      row[ENTRY_VERSION +: 6] = epoch;
      rule_entries[34*way +: 34] = rule_rewrite[way] ? row : 34'd0;
    end
  end

  // ==========================================================================
  // Oldest result
  // ==========================================================================

  // A survivor is invalidated instead when the walk has become clear-all since its read
  logic         head_used;
  logic [3:0]   head_mask;
  logic [3:0]   head_rewrite;
  logic [135:0] head_rows;

  assign head_used    = result_head_q ? result_used_q[1] : result_used_q[0];
  assign head_mask    = result_head_q ? result_mask_q[1] : result_mask_q[0];
  assign head_rewrite = result_head_q ? result_rewrite_q[1] : result_rewrite_q[0];
  assign head_rows    = result_head_q ? result_entries_q[1] : result_entries_q[0];

  // ==========================================================================
  // Requests
  // ==========================================================================

  // The request valid is registered. Reads go every other slot at most and
  // never get ahead of the two result registers; a write retires the oldest
  // result. The set, mask and entries follow from registered state.
  logic epoch_write;

  assign epoch_write = (mode_q == MODE_EPOCH) & head_used & (head_mask != 4'b0000);

  always_comb begin
    request_write   = 1'b1;
    request_set     = read_q[7:0];
    request_mask    = 4'b0000;
    request_entries = '0;
    case (mode_q)
      MODE_SWEEP: begin
        request_mask = 4'b1111;
      end
      MODE_DISABLE: begin
        request_mask = way_disable;
      end
      MODE_EPOCH: begin
        if (epoch_write) begin
          request_set  = done_q[7:0];
          request_mask = head_mask;
          for (int way = 0; way < 4; way++) begin
            request_entries[34*way +: 34] = head_rows[34*way +: 34] & {34{~(clear_all & head_rewrite[way])}};
          end
        end else begin
          request_write = 1'b0;
        end
      end
      default: begin
        request_write = 1'b0;
      end
    endcase
  end

  assign request_valid = request_valid_q;

  // ==========================================================================
  // Progress
  // ==========================================================================

  logic       retire_quiet;
  logic       retire;
  logic       push_result;
  logic       last_step;
  logic [1:0] mode_next;
  logic [8:0] done_next;
  logic [8:0] read_next;
  logic [1:0] used_next;
  logic       head_next;
  logic       read_t1_next;
  logic       head_used_next;
  logic       head_changes_next;

  assign retire_quiet = (mode_q == MODE_EPOCH) & head_used & (head_mask == 4'b0000);
  assign retire       = retire_quiet | (grant & epoch_write);
  assign push_result  = result_valid & (mode_q == MODE_EPOCH);
  assign last_step    = (mode_q == MODE_EPOCH) ? (retire & (done_q == 9'd255)) : (grant & (read_q == 9'd255));

  always_comb begin
    mode_next = mode_q;
    done_next = done_q;
    read_next = read_q;
    used_next = result_used_q;
    head_next = result_head_q;
    if (start_epoch | start_disable) begin
      mode_next = start_epoch ? MODE_EPOCH : MODE_DISABLE;
      done_next = '0;
      read_next = '0;
    end else begin
      if (grant & ((mode_q != MODE_EPOCH) | ~epoch_write)) begin
        read_next = read_q + 9'd1;
      end
      if (retire) begin
        done_next = done_q + 9'd1;
      end
      if (last_step) begin
        mode_next = MODE_IDLE;
      end
    end
    if (push_result) begin
      used_next[result_tail_q] = 1'b1;
    end
    if (retire) begin
      used_next[result_head_q] = 1'b0;
      head_next                = ~result_head_q;
    end
  end

  // The result that will be oldest next cycle, and whether it needs a write
  assign read_t1_next      = grant & (mode_q == MODE_EPOCH) & ~epoch_write;
  assign head_used_next    = used_next[head_next];
  assign head_changes_next = (push_result & (result_tail_q == head_next)) ? (rule_mask != 4'b0000)
                                                                          : ((head_next ? result_mask_q[1] : result_mask_q[0]) != 4'b0000);

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      mode_q        <= MODE_SWEEP;
      read_q        <= '0;
      read_t1_q     <= 1'b0;
      busy_high_q   <= '0;
      epoch_active_q <= 1'b0;
      result_head_q <= 1'b0;
      result_tail_q <= 1'b0;
      result_used_q <= 2'b00;
      request_valid_q   <= 1'b0;
    end else begin
      mode_q        <= mode_next;
      read_q        <= read_next;
      read_t1_q     <= read_t1_next;
      busy_high_q   <= read_next;
      epoch_active_q <= mode_next == MODE_EPOCH;
      result_used_q <= used_next;
      result_head_q <= head_next;
      if (push_result) begin
        result_tail_q <= ~result_tail_q;
      end

      // Sweeps and way clears write every slot they get. An epoch walk writes
      // the oldest changed result, or reads the next set once the freeze is
      // acknowledged, no read is in T1 and both result registers will have
      // room.
      case (mode_next)
        MODE_SWEEP,
        MODE_DISABLE: begin
          request_valid_q <= 1'b1;
        end
        MODE_EPOCH: begin
          request_valid_q <= (head_used_next & head_changes_next)
                       | (~freeze_wait_next & ~read_next[8] & ~read_t1_next
                          & ({1'b0, used_next[0]} + {1'b0, used_next[1]} + {1'b0, read_t1_q} < 2'd2));
        end
        default: begin
          request_valid_q <= 1'b0;
        end
      endcase
    end
  end

  // Sets written, which move only at a start or a retire
  logic done_clk;

  l2s_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (~rst_n | start_epoch | start_disable | retire),
    .test_enable (scan_en),
    .gclk        (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (~rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= done_next;
    end
  end

  // ==========================================================================
  // Result registers, gated
  // ==========================================================================

  for (genvar index = 0; index < 2; index++) begin : g_result
    logic         result_clk;
    logic [3:0]   mask_q;
    logic [3:0]   rewrite_q;
    logic [135:0] entries_q;

    l2s_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_result & (result_tail_q == 1'(index))),
      .test_enable (scan_en),
      .gclk        (result_clk)
    );

    always_ff @(posedge result_clk) begin
      mask_q    <= rule_mask;
      rewrite_q <= rule_rewrite;
      entries_q <= rule_entries;
    end

    assign result_mask_q[index]    = mask_q;
    assign result_rewrite_q[index] = rewrite_q;
    assign result_entries_q[index] = entries_q;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Sets read and not yet written lie in [done_pointer, read_pointer) while
  // an epoch walk is active
  assign done_pointer = done_q;
  assign read_pointer = busy_high_q;
  assign epoch_active = epoch_active_q;
  assign sweeping     = mode_q == MODE_SWEEP;
  assign finished     = last_step & (mode_q != MODE_SWEEP);

  always @(posedge clk) begin
    if (rst_n) begin
      assert (~(push_result & result_used_q[result_tail_q]));
    end
  end

endmodule
