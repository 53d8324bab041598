// ============================================================================
// l2s_epoch_ctrl.sv   Epoch, configuration and filter handshakes
// ============================================================================

module l2s_epoch_ctrl
  import l2s_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration applied at T0
  input  logic         config_apply,
  input  logic [3:0]   config_kind,
  input  logic [7:0]   config_id,
  input  logic [363:0] config_data,

  // Walker
  input  logic         walk_finished,
  input  logic         sweeping,
  input  logic [8:0]   walk_read_pointer,

  // From the notice domain, unsynchronised
  input  logic         notice_up_raw,
  input  logic         freeze_ack_raw,
  input  logic         clear_ack_raw,

  // To the notice domain
  output logic         core_up,
  output logic         freeze_request,
  output logic         freeze_select,
  output logic         clear_request,
  output logic         clear_select,
  output logic [347:0] filter_seeds0,
  output logic [347:0] filter_seeds1,

  // State for the tag slot
  output logic [5:0]   epoch,
  output logic [5:0]   epoch_prev,
  output logic [2:0]   own_chiplet,
  output logic         own_valid,
  output logic [3:0]   way_disable,
  output logic         walk_active,
  output logic         clear_pending,
  output logic         probe_enable,
  output logic         clear_all,
  output logic         frozen_select,
  output logic [347:0] probe_seeds,
  output logic         freeze_wait_next,
  output logic         start_epoch_walk,
  output logic         start_disable_walk,
  output logic         disable_clean,

  // Completed walks
  output logic         done_valid,
  output logic [7:0]   done_id,
  input  logic         done_accept
);

  // ==========================================================================
  // Crossings from the notice domain
  // ==========================================================================

  logic notice_up_sync;
  logic freeze_ack_sync;
  logic clear_ack_sync;

  l2s_sync #(
    .WIDTH (3)
  ) u_notice_sync (
    .clk (clk),
    .d   ({notice_up_raw, freeze_ack_raw, clear_ack_raw}),
    .q   ({notice_up_sync, freeze_ack_sync, clear_ack_sync})
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic         core_up_q;
  logic [5:0]   epoch_q;
  logic [5:0]   epoch_prev_q;
  logic [2:0]   own_q;
  logic         own_valid_q;
  logic [3:0]   way_disable_q;
  logic         filter_off_q;
  logic [347:0] seeds_next_q;
  logic [347:0] seeds_filter_q [2];
  logic [1:0]   trusted_q;
  logic         walk_active_q;
  logic         walk_epoch_q;
  logic [7:0]   walk_id_q;
  logic         clear_all_q;
  logic         freeze_wait_q;
  logic         freeze_request_q;
  logic         freeze_select_q;
  logic         clear_request_q;
  logic         clear_select_q;
  logic         clear_pending_q;
  logic         walk_frozen_q;
  logic         walk_late_q;
  logic         notice_starting_q;
  logic         done_valid_q;
  logic [7:0]   done_id_q;
  logic         disable_clean_q;
  logic [347:0] probe_seeds_q;

  // ==========================================================================
  // Configuration decode
  // ==========================================================================

  logic       apply_own;
  logic       apply_epoch;
  logic       apply_seeds;
  logic       apply_disable;
  logic       apply_walk;
  logic       apply_filter_off;
  logic       ending_filter;
  logic       ending_trusted;
  logic       freeze_now;

  assign apply_own     = config_apply & (config_kind == CONFIG_OWN_CHIPLET);
  assign apply_epoch   = config_apply & (config_kind == CONFIG_EPOCH);
  assign apply_seeds   = config_apply & (config_kind == CONFIG_SEEDS);
  assign apply_disable = config_apply & (config_kind == CONFIG_WAY_DISABLE);
  assign apply_walk    = config_apply & (config_kind == CONFIG_WALK_START);
  assign apply_filter_off = config_apply & (config_kind == CONFIG_FILTER_OFF);

  // The walk of epoch E+1 probes the filter that gathered epoch E. It freezes
  // that filter even when it is untrusted, so that notices of epoch E+2 wait
  // for the closing clear instead of being wiped by it.
  assign ending_filter  = epoch_q[0];
  assign ending_trusted = trusted_q[ending_filter] & notice_up_sync;
  assign freeze_now     = notice_up_sync;

  assign start_epoch_walk   = apply_walk;
  assign start_disable_walk = apply_disable;

  // ==========================================================================
  // Handshake events
  // ==========================================================================

  logic freeze_acked;
  logic clear_acked;
  logic notice_down;
  logic late_freeze;

  assign notice_down  = ~notice_up_sync;

  // A walk that starts while the notice side restarts after a core reset
  // freezes its filter once that side is up. The walker holds its remaining
  // reads for the acknowledge, so the filter is closed before DONE is sent.
  assign late_freeze  = walk_late_q & notice_up_sync & (walk_read_pointer < 9'd255);
  assign freeze_acked = freeze_wait_q & (freeze_ack_sync == freeze_request_q);
  assign clear_acked  = clear_pending_q & (clear_ack_sync == clear_request_q);

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic config_clk;
  logic seeds_clk;
  logic done_clk;

  l2s_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (~rst_n | config_apply),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  l2s_clock_gate u_seeds_gate (
    .clk         (clk),
    .enable      (~rst_n | apply_seeds),
    .test_enable (scan_en),
    .gclk        (seeds_clk)
  );

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= ~sweeping;
    end
  end

  always_ff @(posedge config_clk) begin
    if (~rst_n) begin
      epoch_q       <= '0;
      epoch_prev_q  <= 6'h3f;
      own_q         <= '0;
      own_valid_q   <= 1'b0;
      way_disable_q <= '0;
      filter_off_q  <= 1'b0;
      walk_id_q     <= '0;
    end else begin
      if (apply_own) begin
        own_q       <= config_data[CONFIG_VALUE_LSB +: 3];
        own_valid_q <= 1'b1;
      end
      if (apply_epoch) begin
        epoch_q      <= config_data[CONFIG_VALUE_LSB +: 6];
        epoch_prev_q <= config_data[CONFIG_VALUE_LSB +: 6] - 6'd1;
      end
      if (apply_walk) begin
        epoch_q      <= epoch_q + 6'd1;
        epoch_prev_q <= epoch_q;
      end
      if (apply_disable) begin
        way_disable_q <= config_data[CONFIG_VALUE_LSB +: 4];
      end
      if (apply_filter_off) begin
        filter_off_q <= config_data[CONFIG_VALUE_LSB];
      end
      if (apply_walk | apply_disable) begin
        walk_id_q <= config_id;
      end
    end
  end

  always_ff @(posedge seeds_clk) begin
    if (~rst_n) begin
      seeds_next_q <= '0;
    end else begin
      seeds_next_q <= config_data[CONFIG_SEEDS_LSB +: SEEDS_WIDTH];
    end
  end

  // Seeds a filter was opened with, held while the notice side uses them.
  // They are read only once the filter is trusted, so they need no reset.
  logic seeds_filter_load;
  logic seeds_filter_clk;

  assign seeds_filter_load = rst_n & walk_finished & walk_epoch_q & notice_up_sync & walk_frozen_q;

  l2s_clock_gate u_seeds_filter_gate (
    .clk         (clk),
    .enable      (seeds_filter_load),
    .test_enable (scan_en),
    .gclk        (seeds_filter_clk)
  );

  always_ff @(posedge seeds_filter_clk) begin
    seeds_filter_q[freeze_select_q] <= seeds_next_q;
  end

  // Seeds of the frozen filter, registered for the hashes of T1. The copy lags
  // the filter select by a cycle, long before the freeze is acknowledged.
  always_ff @(posedge clk) begin
    probe_seeds_q <= freeze_select_q ? seeds_filter_q[1] : seeds_filter_q[0];
  end

  // ==========================================================================
  // Walks and filter handshakes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      trusted_q        <= 2'b00;
      walk_active_q    <= 1'b0;
      walk_epoch_q     <= 1'b0;
      clear_all_q      <= 1'b1;
      freeze_wait_q    <= 1'b0;
      freeze_request_q <= 1'b0;
      freeze_select_q  <= 1'b0;
      clear_request_q  <= 1'b0;
      clear_select_q   <= 1'b0;
      clear_pending_q  <= 1'b0;
      walk_frozen_q    <= 1'b0;
      walk_late_q      <= 1'b0;
      notice_starting_q <= 1'b1;
      done_valid_q     <= 1'b0;
      disable_clean_q  <= 1'b1;
    end else begin

      // Walk start
      if (apply_walk) begin
        walk_active_q            <= 1'b1;
        walk_epoch_q             <= 1'b1;
        freeze_select_q          <= ending_filter;
        walk_frozen_q            <= freeze_now;
        walk_late_q              <= ~freeze_now & notice_starting_q;
        trusted_q[ending_filter] <= 1'b0;
        clear_all_q              <= ~ending_trusted;
        freeze_wait_q            <= freeze_now;
        if (freeze_now) begin
          freeze_request_q <= ~freeze_request_q;
        end
      end

      // Late freeze
      if (late_freeze) begin
        walk_frozen_q    <= 1'b1;
        walk_late_q      <= 1'b0;
        freeze_wait_q    <= 1'b1;
        freeze_request_q <= ~freeze_request_q;
      end

      // An epoch set by configuration leaves the filters' parities meaningless.
      // A change of the filter-off state distrusts both filters, so that the
      // two walks after it clear all.
      if (apply_epoch | apply_filter_off) begin
        trusted_q <= 2'b00;
      end
      if (apply_disable) begin
        walk_active_q   <= 1'b1;
        walk_epoch_q    <= 1'b0;
        disable_clean_q <= 1'b0;
      end

      // Freeze acknowledged: probes may read the filter
      if (freeze_acked) begin
        freeze_wait_q <= 1'b0;
      end

      // Walk end: answer the packet and clear the walked filter
      if (walk_finished) begin
        walk_active_q <= 1'b0;
        walk_late_q   <= 1'b0;
        done_valid_q  <= 1'b1;
        if (~walk_epoch_q) begin
          disable_clean_q <= 1'b1;
        end
        if (walk_epoch_q & notice_up_sync & walk_frozen_q) begin
          clear_request_q <= ~clear_request_q;
          clear_select_q  <= freeze_select_q;
          clear_pending_q <= 1'b1;
        end
      end
      if (done_accept) begin
        done_valid_q <= 1'b0;
      end

      // Clear acknowledged: the filter is open again with its seeds. With the
      // filter-off state set it gathers notices but stays untrusted; the walk
      // start reads only the trusted bits.
      if (clear_acked) begin
        clear_pending_q           <= 1'b0;
        trusted_q[clear_select_q] <= ~filter_off_q;
      end

      // A notice domain in reset loses both filters; the toggles restart from zero.
      // A walk that did not keep its freeze skips its closing clear, because the
      // restarted notice side reopens the filter and may take notices of the
      // next epoch that the clear would lose. The restart that follows a core
      // reset is no notice reset, so it leaves a late freeze pending. The
      // notice side is down long before the sweep ends, so an up seen after the
      // sweep is the restarted one and not a stale level from before the reset.
      if (core_up_q & notice_up_sync) begin
        notice_starting_q <= 1'b0;
      end
      if (notice_down) begin
        walk_frozen_q    <= 1'b0;
        if (~notice_starting_q) begin
          walk_late_q <= 1'b0;
        end
        trusted_q        <= 2'b00;
        clear_all_q      <= 1'b1;
        freeze_wait_q    <= 1'b0;
        freeze_request_q <= 1'b0;
        clear_request_q  <= 1'b0;
        clear_pending_q  <= 1'b0;
      end
    end
  end

  // Identifier of the completed walk
  l2s_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (~rst_n | walk_finished),
    .test_enable (scan_en),
    .gclk        (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (~rst_n) begin
      done_id_q <= '0;
    end else begin
      done_id_q <= walk_id_q;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign core_up        = core_up_q;
  assign freeze_request = freeze_request_q;
  assign freeze_select  = freeze_select_q;
  assign clear_request  = clear_request_q;
  assign clear_select   = clear_select_q;
  assign filter_seeds0  = seeds_filter_q[0];
  assign filter_seeds1  = seeds_filter_q[1];

  assign epoch         = epoch_q;
  assign epoch_prev    = epoch_prev_q;
  assign own_chiplet   = own_q;
  assign own_valid     = own_valid_q;
  assign way_disable   = way_disable_q;
  // A walk holds the next walk or way clear until its answer is queued
  assign walk_active   = walk_active_q | done_valid_q;
  assign clear_pending = clear_pending_q;
  assign probe_enable  = walk_active_q & walk_epoch_q & ~freeze_wait_q & ~clear_all_q;
  assign clear_all     = clear_all_q;
  assign frozen_select = freeze_select_q;
  assign probe_seeds   = probe_seeds_q;
  assign freeze_wait_next = (apply_walk & freeze_now) | late_freeze | (freeze_wait_q & ~freeze_acked & notice_up_sync);
  assign disable_clean = disable_clean_q;
  assign done_valid    = done_valid_q;
  assign done_id       = done_id_q;

endmodule
