// Held table of one bank
//
// Waiting marks of ring HOLDs are kept as one flag per bank index, so a mark always finds room. The
// table of HELD_ENTRIES entries counts the stale readers of each index, and a stale read that finds
// no free entry goes uncounted and raises full_event. The increment and decrement of the packet in
// c3 are registered at E_3 and applied one edge later, because the increment comes at the very end
// of the stale decision, and the next lookup sees the table merged with that pending update. A
// replay in its resume stage releases the count at its own lookup index and sees only the marks.
module mau_stage_held
  import mau_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [BANK_INDEX_BITS-1:0] next_index,
  input  logic [BANK_INDEX_BITS-1:0] lookup_index,
  input  logic ignore_count,
  output logic hit,
  output logic recorded,
  input  logic increment,
  input  logic decrement,
  input  logic ring_mark,
  input  logic ring_unmark,
  input  logic ring_write,
  input  logic [BANK_INDEX_BITS-1:0] ring_index,
  output logic full_event
);

  logic [BANK_DEPTH-1:0] waiting;
  logic [BANK_DEPTH-1:0] waiting_next;
  logic written;
  logic [BANK_INDEX_BITS-1:0] written_index;
  logic lookup_waiting;

  logic [HELD_ENTRIES-1:0][BANK_INDEX_BITS-1:0] entry_index;
  logic [HELD_ENTRIES-1:0][HELD_COUNT_BITS-1:0] entry_count;
  logic [HELD_ENTRIES-1:0] entry_stored;
  logic [HELD_ENTRIES-1:0] entry_single;
  logic [HELD_ENTRIES-1:0][HELD_COUNT_BITS-1:0] count_next;

  logic pending_increment;
  logic [HELD_ENTRIES-1:0] pending_target;
  logic [HELD_ENTRIES-1:0] pending_release;
  logic [BANK_INDEX_BITS-1:0] pending_index;

  logic [HELD_ENTRIES-1:0] pending_add;
  logic [HELD_ENTRIES-1:0] pending_allocate;
  logic [HELD_ENTRIES-1:0] counted;
  logic [HELD_ENTRIES-1:0][BANK_INDEX_BITS-1:0] current_index;
  logic [HELD_ENTRIES-1:0] lookup_match;
  logic [HELD_ENTRIES-1:0] first_free;
  logic [HELD_ENTRIES-1:0] increment_target;
  logic lookup_found;

  // Waiting marks
  // A WRITE clears its mark one edge after it writes the bank, because a read on the write edge
  // returns the old word and must still find the entry waiting. A HOLD on the same edge wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= ring_write;
    end
  end

  always_ff @(posedge clk) begin
    written_index <= ring_index;
  end

  always_comb begin
    for (int i = 0; i < BANK_DEPTH; i++) begin
      waiting_next[i] = waiting[i];
      if (ring_unmark && ring_index == BANK_INDEX_BITS'(i)) begin
        waiting_next[i] = 1'b0;
      end
      if (written && written_index == BANK_INDEX_BITS'(i)) begin
        waiting_next[i] = 1'b0;
      end
      if (ring_mark && ring_index == BANK_INDEX_BITS'(i)) begin
        waiting_next[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= waiting_next;
    end
  end

  // The mark of the next lookup is read in c2 from the flags as they will stand in c3, to keep the
  // wide select off the stale decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_waiting <= 1'b0;
    end else begin
      lookup_waiting <= waiting_next[next_index];
    end
  end

  // Count table merged with the pending update; whether a count is zero or one is registered with
  // it, to keep the count compare off the lookup
  for (genvar e = 0; e < HELD_ENTRIES; e++) begin : g_entry
    assign pending_add[e] = pending_increment & pending_target[e];
    assign pending_allocate[e] = pending_add[e] & ~entry_stored[e];
    assign counted[e] = pending_add[e] | (entry_stored[e] & ~(pending_release[e] & entry_single[e]));
    assign current_index[e] = pending_allocate[e] ? pending_index : entry_index[e];
    assign lookup_match[e] = counted[e] & (current_index[e] == lookup_index);
  end

  always_comb begin
    first_free = '0;
    for (int e = HELD_ENTRIES - 1; e >= 0; e--) begin
      if (!counted[e]) begin
        first_free = '0;
        first_free[e] = 1'b1;
      end
    end
  end

  // Two replays that each counted the other's hold would keep each other stale
  assign hit = lookup_waiting | (~ignore_count & (|lookup_match));

  assign lookup_found = |lookup_match;
  assign increment_target = lookup_found ? lookup_match : first_free;
  assign recorded = |increment_target;
  assign full_event = increment & ~recorded;

  // Pending update of the packet in c3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_increment <= 1'b0;
      pending_release <= '0;
    end else begin
      pending_increment <= increment;
      pending_release <= {HELD_ENTRIES{decrement}} & lookup_match;
    end
  end

  always_ff @(posedge clk) begin
    pending_target <= increment_target;
    pending_index <= lookup_index;
  end

  // Count update
  always_comb begin
    for (int e = 0; e < HELD_ENTRIES; e++) begin
      count_next[e] = entry_count[e] + HELD_COUNT_BITS'(pending_add[e]) - HELD_COUNT_BITS'(pending_release[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
      entry_stored <= '0;
      entry_single <= '0;
    end else begin
      for (int e = 0; e < HELD_ENTRIES; e++) begin
        entry_count[e] <= count_next[e];
        entry_stored[e] <= |count_next[e];
        entry_single[e] <= count_next[e] == HELD_COUNT_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_index <= current_index;
  end

endmodule
