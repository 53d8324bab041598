// ============================================================================
// l2s_fill_stage.sv   Fill staging entries awaiting the tag slot
// ============================================================================

module l2s_fill_stage #(
  parameter int ENTRIES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Fills from the inbound port register, with their miss table entry
  input  logic         in_valid,
  input  logic [3:0]   in_entry,
  input  logic [5:0]   in_version,
  input  logic [2:0]   in_home,
  input  logic [511:0] in_data,
  input  logic         in_known,
  input  logic [28:0]  in_line,
  input  logic [1:0]   in_way,
  input  logic         in_way_valid,

  // Sets the walker has read and not yet written
  input  logic         walk_active,
  input  logic [8:0]   walk_low,
  input  logic [8:0]   walk_high,

  // Room for the inbound ready
  output logic [2:0]   free_count,
  output logic         freeing,
  output logic         taking,

  // Slot request, registered: the first slot installs and answers waiter 0,
  // later ones answer one waiter each
  output logic         request_valid,
  output logic [1:0]   request_index,
  output logic [3:0]   request_entry,
  output logic [1:0]   request_waiter,
  output logic [5:0]   request_version,
  output logic [2:0]   request_home,
  output logic [28:0]  request_line,
  output logic [1:0]   request_way,
  output logic         request_way_valid,
  output logic         request_walk_busy,
  input  logic         grant,

  // Slot reports in T3
  input  logic         done_valid,
  input  logic [1:0]   done_index,
  input  logic         done_last,

  // Line data for the write register (T1) and the read register (T3)
  input  logic [1:0]   read_index_t1,
  output logic [511:0] data_t1,
  input  logic [1:0]   read_index_t3,
  output logic [511:0] data_t3
);

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [ENTRIES-1:0] used_q;
  logic [ENTRIES-1:0] waiting_q;
  logic [3:0]         entry_q     [ENTRIES];
  logic [5:0]         version_q   [ENTRIES];
  logic [2:0]         home_q      [ENTRIES];
  logic [1:0]         waiter_q    [ENTRIES];
  logic [28:0]        line_q      [ENTRIES];
  logic [1:0]         way_q       [ENTRIES];
  logic [ENTRIES-1:0] way_valid_q;
  logic [511:0]       data_q      [ENTRIES];

  // A fill for an entry that is not outstanding is dropped here
  logic [1:0] take_index;
  logic       free_found;

  always_comb begin
    take_index = '0;
    free_found = 1'b0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (~used_q[index]) begin
        take_index = 2'(index);
        free_found = 1'b1;
      end
    end
  end

  // The miss table entry was looked up when the fill was taken from the port
  assign taking  = in_valid & in_known;
  assign freeing = done_valid & done_last;

  always_comb begin
    free_count = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      free_count = free_count + {2'b00, ~used_q[index]};
    end
  end

  // ==========================================================================
  // Next state of each entry
  // ==========================================================================

  logic [ENTRIES-1:0] used_next;
  logic [ENTRIES-1:0] waiting_next;
  logic [ENTRIES-1:0] offer_next;
  logic [1:0]         waiter_next [ENTRIES];
  logic [ENTRIES-1:0] take;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_next
    logic report;
    logic granted;

    assign take[index] = taking & (take_index == 2'(index));
    assign report      = done_valid & (done_index == 2'(index));
    assign granted     = grant & (request_index == 2'(index));

    // An entry taken in this cycle is offered from the next one on
    assign offer_next[index] = (waiting_q[index] & ~granted) | (report & ~done_last);

    always_comb begin
      used_next[index]    = used_q[index];
      waiting_next[index] = waiting_q[index];
      waiter_next[index]  = waiter_q[index];
      if (take[index]) begin
        used_next[index]    = 1'b1;
        waiting_next[index] = 1'b1;
        waiter_next[index]  = '0;
      end
      if (granted) begin
        waiting_next[index] = 1'b0;
      end
      if (report & done_last) begin
        used_next[index] = 1'b0;
      end
      if (report & ~done_last) begin
        waiting_next[index] = 1'b1;
        waiter_next[index]  = waiter_q[index] + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic field_clk;
    logic data_clk;

    always_ff @(posedge clk) begin
      if (~rst_n) begin
        used_q[index]    <= 1'b0;
        waiting_q[index] <= 1'b0;
        waiter_q[index]  <= '0;
      end else begin
        used_q[index]    <= used_next[index];
        waiting_q[index] <= waiting_next[index];
        waiter_q[index]  <= waiter_next[index];
      end
    end

    // Fields of the taken fill
    logic [3:0]  field_entry_q;
    logic [5:0]  field_version_q;
    logic [2:0]  field_home_q;
    logic [28:0] field_line_q;
    logic [1:0]  field_way_q;
    logic        field_way_valid_q;

    l2s_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (~rst_n | take[index]),
      .test_enable (scan_en),
      .gclk        (field_clk)
    );

    always_ff @(posedge field_clk) begin
      if (~rst_n) begin
        field_entry_q     <= '0;
        field_version_q   <= '0;
        field_home_q      <= '0;
        field_line_q      <= '0;
        field_way_q       <= '0;
        field_way_valid_q <= 1'b0;
      end else begin
        field_entry_q     <= in_entry;
        field_version_q   <= in_version;
        field_home_q      <= in_home;
        field_line_q      <= in_line;
        field_way_q       <= in_way;
        field_way_valid_q <= in_way_valid;
      end
    end

    assign entry_q[index]     = field_entry_q;
    assign version_q[index]   = field_version_q;
    assign home_q[index]      = field_home_q;
    assign line_q[index]      = field_line_q;
    assign way_q[index]       = field_way_q;
    assign way_valid_q[index] = field_way_valid_q;

    l2s_clock_gate u_gate (
      .clk         (clk),
      .enable      (take[index]),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    logic [511:0] line_data_q;

    always_ff @(posedge data_clk) begin
      line_data_q <= in_data;
    end

    assign data_q[index] = line_data_q;
  end

  // ==========================================================================
  // Walker overlap
  // ==========================================================================

  // Checked a cycle ahead against a range one set wider at the top: the
  // range only moves up, by at most one set a cycle, so the flag may hold an
  // install a cycle longer but never lets one through early. An entry just
  // taken counts as busy during a walk.
  logic [ENTRIES-1:0] walk_busy_q;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_busy
    logic [8:0] set;

    assign set = {1'b0, line_q[index][7:0]};

    always_ff @(posedge clk) begin
      if (~rst_n) begin
        walk_busy_q[index] <= 1'b0;
      end else begin
        walk_busy_q[index] <= walk_active & (take[index] | ((set >= walk_low) & (set <= walk_high)));
      end
    end
  end

  always_comb begin
    request_walk_busy = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (request_index == 2'(index)) begin
        request_walk_busy = walk_busy_q[index];
      end
    end
  end

  // ==========================================================================
  // Registered request, lowest waiting entry first
  // ==========================================================================

  logic       pick_valid;
  logic [1:0] pick_index;

  always_comb begin
    pick_valid = 1'b0;
    pick_index = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (offer_next[index]) begin
        pick_valid = 1'b1;
        pick_index = 2'(index);
      end
    end
  end

  logic [1:0]  pick_waiter;
  logic [3:0]  pick_entry;
  logic [5:0]  pick_version;
  logic [2:0]  pick_home;
  logic [28:0] pick_line;
  logic [1:0]  pick_way;
  logic        pick_way_valid;

  always_comb begin
    pick_waiter    = '0;
    pick_entry     = '0;
    pick_version   = '0;
    pick_home      = '0;
    pick_line      = '0;
    pick_way       = '0;
    pick_way_valid = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (pick_index == 2'(index)) begin
        pick_waiter    = waiter_next[index];
        pick_entry     = entry_q[index];
        pick_version   = version_q[index];
        pick_home      = home_q[index];
        pick_line      = line_q[index];
        pick_way       = way_q[index];
        pick_way_valid = way_valid_q[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      request_valid     <= 1'b0;
      request_index     <= '0;
      request_entry     <= '0;
      request_waiter    <= '0;
      request_version   <= '0;
      request_home      <= '0;
      request_line      <= '0;
      request_way       <= '0;
      request_way_valid <= 1'b0;
    end else begin
      request_valid     <= pick_valid;
      request_index     <= pick_index;
      request_waiter    <= pick_waiter;
      request_entry     <= pick_entry;
      request_version   <= pick_version;
      request_home      <= pick_home;
      request_line      <= pick_line;
      request_way       <= pick_way;
      request_way_valid <= pick_way_valid;
    end
  end

  // ==========================================================================
  // Data read ports
  // ==========================================================================

  always_comb begin
    data_t1 = '0;
    data_t3 = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (read_index_t1 == 2'(index)) begin
        data_t1 = data_q[index];
      end
      if (read_index_t3 == 2'(index)) begin
        data_t3 = data_q[index];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert (~taking | free_found);
      assert (~grant | request_valid);
    end
  end

endmodule
