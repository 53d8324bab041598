// ============================================================================
// l2s_miss_table.sv   Outstanding misses with waiting request ids
// ============================================================================

module l2s_miss_table
  import l2s_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // South request registers: the lines they hold and the one at the head
  input  logic [57:0] south_lines,
  input  logic        head_select,
  output logic [2:0]  head_waiters,
  output logic [2:0]  most_waiters,
  output logic [4:0]  free_count,
  output logic [3:0]  alloc_index,
  output logic [15:0] entry_valid,

  // Line compare and allocation candidate in T1, held for T2
  input  logic [28:0] t1_line,
  input  logic        t1_read,
  output logic        t2_match,

  // Updates in T2, in slot order
  input  logic        alloc,
  input  logic [28:0] alloc_line,
  input  logic [1:0]  alloc_way,
  input  logic        alloc_way_valid,
  input  logic [7:0]  alloc_id,
  input  logic        join_request,
  input  logic [7:0]  join_id,
  input  logic        mark,
  input  logic [3:0]  read_entry,
  input  logic [1:0]  read_waiter,
  output logic [7:0]  read_id,
  output logic [2:0]  read_count,
  input  logic        free,
  input  logic [3:0]  free_entry,

  // Updates at T0
  input  logic        mark_all,
  input  logic        close,
  input  logic [3:0]  close_entry,

  // Entry of a fill taken into staging, and the deliver-only marks for T0
  input  logic [3:0]  fill_entry,
  output logic [28:0] fill_line,
  output logic [1:0]  fill_way,
  output logic        fill_way_valid,
  output logic [15:0] deliver_only
);

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [15:0] valid_q;
  logic [15:0] deliver_only_q;
  logic [15:0] closing_q;
  logic [28:0] line_q      [MISS_ENTRIES];
  logic [1:0]  way_q       [MISS_ENTRIES];
  logic [15:0] way_valid_q;
  logic [7:0]  id_q        [MISS_ENTRIES][MISS_WAITERS];
  logic [2:0]  count_q     [MISS_ENTRIES];
  logic [15:0] open_entry;

  // Only an open entry takes new waiters
  assign open_entry  = valid_q & ~deliver_only_q & ~closing_q;
  assign entry_valid = valid_q;

  // ==========================================================================
  // Free entries
  // ==========================================================================

  // At most one entry is taken and one freed in a cycle; the late decisions
  // only select among the precomputed counts
  logic [4:0] free_count_q;
  logic [4:0] free_less;
  logic [4:0] free_more;
  logic       free_clk;

  assign free_less = free_count_q - 5'd1;
  assign free_more = free_count_q + 5'd1;

  l2s_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (~rst_n | free | alloc),
    .test_enable (scan_en),
    .gclk        (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (~rst_n) begin
      free_count_q <= 5'd16;
    end else if (free & ~alloc) begin
      free_count_q <= free_more;
    end else if (alloc & ~free) begin
      free_count_q <= free_less;
    end
  end

  assign free_count = free_count_q;

  // The entry a read in T1 takes if it misses: the lowest one free and not
  // held for the read in T2. The reservation at T0 leaves one for it.
  logic [15:0] t2_candidate_q;
  logic [15:0] taken;
  logic [15:0] t1_candidate;
  logic        t2_read_q;

  assign taken = valid_q | (t2_candidate_q & {16{t2_read_q}});

  always_comb begin
    t1_candidate = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (~taken[entry]) begin
        t1_candidate = 16'd1 << entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      t2_candidate_q <= '0;
      t2_read_q      <= 1'b0;
    end else begin
      t2_candidate_q <= t1_candidate;
      t2_read_q      <= t1_read;
    end
  end

  always_comb begin
    alloc_index = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      alloc_index = alloc_index | (4'(entry) & {4{t2_candidate_q[entry]}});
    end
  end

  // ==========================================================================
  // Waiters of the lines in the south request registers
  // ==========================================================================

  // The counts lag the table by a cycle, so the slot adds back the update of
  // the operation that has since left T2. A request taken into a register
  // in the last cycle has no count yet and is bounded by the largest one.
  logic [15:0] south_hits   [2];
  logic [2:0]  south_count  [2];
  logic [2:0]  south_waiters_q [2];
  logic [2:0]  largest;
  logic [2:0]  largest_q;

  logic [4:1] at_least;

  always_comb begin
    at_least = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      for (int waiters = 1; waiters <= MISS_WAITERS; waiters++) begin
        at_least[waiters] = at_least[waiters] | (open_entry[entry] & (count_q[entry] >= 3'(waiters)));
      end
    end
    largest = at_least[4] ? 3'd4 : (at_least[3] ? 3'd3 : (at_least[2] ? 3'd2 : {2'b00, at_least[1]}));
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      largest_q <= '0;
    end else begin
      largest_q <= largest;
    end
  end

  assign most_waiters = largest_q;

  for (genvar slot = 0; slot < 2; slot++) begin : g_south
    always_comb begin
      south_count[slot] = '0;
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        south_hits[slot][entry] = open_entry[entry] & (line_q[entry] == south_lines[29*slot +: 29]);
        south_count[slot]       = south_count[slot] | (count_q[entry] & {3{south_hits[slot][entry]}});
      end
    end

    always_ff @(posedge clk) begin
      if (~rst_n) begin
        south_waiters_q[slot] <= '0;
      end else begin
        south_waiters_q[slot] <= south_count[slot];
      end
    end
  end

  assign head_waiters = head_select ? south_waiters_q[1] : south_waiters_q[0];

  // ==========================================================================
  // Compare in T1
  // ==========================================================================

  // The operation in T2 updates the table at the end of this cycle, so its
  // allocation and its deliver-only mark are forwarded into the result
  logic [15:0] t1_hits;
  logic [15:0] t1_match_next;
  logic [15:0] t2_match_q;
  logic [15:0] alloc_vector;
  logic [15:0] mark_vector;

  assign alloc_vector = t2_candidate_q & {16{alloc}};
  assign mark_vector  = mark ? t2_match_q : 16'd0;

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      t1_hits[entry] = open_entry[entry] & (line_q[entry] == t1_line);
    end
  end

  assign t1_match_next = (t1_hits & ~mark_vector) | (alloc_vector & {16{alloc_line == t1_line}});

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      t2_match_q <= '0;
    end else begin
      t2_match_q <= t1_match_next;
    end
  end

  assign t2_match = t2_match_q != 16'd0;

  // ==========================================================================
  // Reads
  // ==========================================================================

  assign read_id           = id_q[read_entry][read_waiter];
  assign read_count        = count_q[read_entry];
  assign fill_line         = line_q[fill_entry];
  assign fill_way          = way_q[fill_entry];
  assign fill_way_valid    = way_valid_q[fill_entry];
  assign deliver_only      = deliver_only_q;

  // ==========================================================================
  // Updates
  // ==========================================================================

  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_entry
    logic allocate_here;
    logic join_here;
    logic entry_clk;

    assign allocate_here = alloc & t2_candidate_q[entry];
    assign join_here     = join_request & t2_match_q[entry];

    always_ff @(posedge clk) begin
      if (~rst_n) begin
        valid_q[entry]        <= 1'b0;
        deliver_only_q[entry] <= 1'b0;
        closing_q[entry]      <= 1'b0;
        way_valid_q[entry]    <= 1'b0;
      end else begin
        if (allocate_here) begin
          valid_q[entry]        <= 1'b1;
          deliver_only_q[entry] <= 1'b0;
          closing_q[entry]      <= 1'b0;
          way_valid_q[entry]    <= alloc_way_valid;
        end
        if ((mark & t2_match_q[entry]) | mark_all) begin
          deliver_only_q[entry] <= 1'b1;
        end
        if (close & (close_entry == 4'(entry))) begin
          closing_q[entry] <= 1'b1;
        end
        if (free & (free_entry == 4'(entry))) begin
          valid_q[entry] <= 1'b0;
        end
      end
    end

    // Entry fields and waiter count
    logic [28:0] entry_line_q;
    logic [1:0]  entry_way_q;
    logic [7:0]  entry_id_q [MISS_WAITERS];
    logic [2:0]  entry_count_q;

    l2s_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | allocate_here | join_here),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (~rst_n) begin
        entry_count_q <= '0;
      end else begin
        if (allocate_here) begin
          entry_count_q <= 3'd1;
        end
        if (join_here) begin
          entry_count_q <= entry_count_q + 3'd1;
        end
      end
    end

    // Line, way and waiting ids need no reset: an entry is read only while valid
    always_ff @(posedge entry_clk) begin
      if (allocate_here) begin
        entry_line_q  <= alloc_line;
        entry_way_q   <= alloc_way;
        entry_id_q[0] <= alloc_id;
      end
      if (join_here) begin
        entry_id_q[entry_count_q[1:0]] <= join_id;
      end
    end

    assign line_q[entry]  = entry_line_q;
    assign way_q[entry]   = entry_way_q;
    assign id_q[entry]    = entry_id_q;
    assign count_q[entry] = entry_count_q;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [2:0] match_count;

  always_comb begin
    match_count = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      match_count = match_count | (count_q[entry] & {3{t2_match_q[entry]}});
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (~alloc | ((t2_candidate_q != 16'd0) & ((t2_candidate_q & valid_q) == 16'd0)));
      assert (~join_request | (match_count < 3'(MISS_WAITERS)));
      assert ((t2_match_q & (t2_match_q - 16'd1)) == 16'd0);
      assert ((south_hits[0] & (south_hits[0] - 16'd1)) == 16'd0);
    end
  end

endmodule
