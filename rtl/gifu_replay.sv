// ----------------------------------------------------------------------------
// gifu_replay.sv  Replay slots, wake-up and state memory
// ----------------------------------------------------------------------------

module gifu_replay
  import gifu_pkg::*;
#(
  parameter bit RAS = 1'b0
)
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        advance,

  // slot offered to the next new request
  output logic [SLOT_WIDTH-1:0]       free_slot,
  output logic                        free_next_valid,
  input  logic                        take_new,

  // IN stage: a new request in the input register
  input  logic                        in_fresh,
  input  logic [SLOT_WIDTH-1:0]       in_slot,
  input  logic [LANES-1:0]            in_lanes,
  input  logic [ASID_WIDTH-1:0]       in_asid,
  input  logic [STATE_WIDTH-1:0]      in_state,

  // replay reads, address chosen by the IN arbiter
  input  logic                        read_enable,
  input  logic [SLOT_WIDTH-1:0]       read_address,
  output logic [ASID_WIDTH-1:0]       read_asid,
  output logic [STATE_WIDTH-1:0]      read_state,
  output logic [LANES-1:0]            read_mask,

  // PICK: lanes of pages beyond the first two re-enter
  input  logic                        pick_reentry,
  input  logic [SLOT_WIDTH-1:0]       pick_slot,
  input  logic [LANES-1:0]            pick_leftover,

  // candidates for the IN arbiter, and what it took
  output logic                        reentry_valid,
  output logic [SLOT_WIDTH-1:0]       reentry_slot,
  output logic [LANES-1:0]            reentry_lanes,
  input  logic                        take_reentry,
  output logic                        wake_valid,
  output logic [SLOT_WIDTH-1:0]       wake_slot,
  output logic [LANES-1:0]            wake_lanes,
  input  logic                        take_wake,

  // BCAST: outcome of the pass leaving DATA
  input  logic                        bcast_lookup,
  input  logic [SLOT_WIDTH-1:0]       bcast_slot,
  input  logic [LANES-1:0]            bcast_select0,
  input  logic [LANES-1:0]            bcast_select1,
  input  logic [1:0]                  bcast_resolved,
  input  logic [1:0][PMT_ENTRIES-1:0] bcast_wait,
  input  logic [1:0]                  bcast_wait_any,

  // pending-miss table
  input  logic [PMT_ENTRIES-1:0]      entry_pending,
  input  logic                        entry_free_any,
  input  logic                        entry_kept,
  input  logic [PMT_ENTRIES-1:0]      wait_clear,

  output logic                        status_slot_any,
  output logic                        status_wake,
  output logic                        status_wait
);

  // ==========================================================================
  // Slot state
  // ==========================================================================
  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS-1:0][LANES-1:0]       slot_pending;
  logic [SLOTS-1:0][LANES-1:0]       slot_inflight;
  logic [SLOTS-1:0][PMT_ENTRIES-1:0] slot_wait;
  logic [SLOTS-1:0]                  slot_wait_any;
  logic [SLOTS-1:0]                  slot_owed;
  logic [SLOTS-1:0]                  held;
  logic [SLOTS-1:0]                  wake_first;

  // Events of this cycle
  logic                   init;
  logic                   apply;
  logic [LANES-1:0]       decided_lanes;
  logic [LANES-1:0]       resolved_lanes;
  logic [PMT_ENTRIES-1:0] wait_set;
  logic                   wait_any_set;
  logic                   any_pop;
  logic [SLOT_WIDTH-1:0]  any_head;

  assign init           = advance & in_fresh;
  assign apply          = advance & bcast_lookup;
  assign decided_lanes  = bcast_select0 | bcast_select1;
  assign resolved_lanes = (bcast_resolved[0] ? bcast_select0 : '0)
                        | (bcast_resolved[1] ? bcast_select1 : '0);
  assign wait_any_set   = |bcast_wait_any;

  // An entry filled or freed since DATA decided needs no wait; its lanes replay
  assign wait_set = (bcast_wait[0] | bcast_wait[1]) & entry_pending;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                   slot_clk;
    logic                   slot_init;
    logic                   slot_apply;
    logic                   slot_wake;
    logic                   slot_pop;
    logic                   slot_load;
    logic [LANES-1:0]       pending_next;
    logic [LANES-1:0]       inflight_next;
    logic                   valid;
    logic [LANES-1:0]       pending;
    logic [LANES-1:0]       inflight;
    logic [PMT_ENTRIES-1:0] waiting;
    logic                   waiting_any;

    assign slot_init  = init & held[slot];
    assign slot_apply = apply & (bcast_slot == SLOT_WIDTH'(slot));
    assign slot_wake  = take_wake & wake_first[slot];
    assign slot_pop   = any_pop & (any_head == SLOT_WIDTH'(slot));
    assign slot_load  = reset | slot_init | slot_apply | slot_wake | slot_pop
                      | (valid & (|(waiting & wait_clear)));

    assign pending_next  = pending & ~(slot_apply ? resolved_lanes : '0);
    assign inflight_next = (inflight & ~(slot_apply ? decided_lanes : '0))
                         | (slot_wake ? pending : '0);

    gifu_clock_gate u_slot_clock_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    // Only the valid bit is reset, and in ras the wait-any bit, which keeps
    // a slot out of the free search while the queue holds it; the rest is
    // written when the slot is taken. A pop that meets a new wait-any of the
    // same slot wins, so the slot retries instead of waiting outside the
    // queue.
    always_ff @(posedge slot_clk) begin
      if (reset) begin
        valid <= 1'b0;
        if (RAS) begin
          waiting_any <= 1'b0;
        end
      end else if (slot_init) begin
        valid       <= 1'b1;
        pending     <= in_lanes;
        inflight    <= in_lanes;
        waiting     <= '0;
        waiting_any <= 1'b0;
      end else begin
        valid       <= valid & ~(slot_apply & (pending_next == '0) & (inflight_next == '0));
        pending     <= pending_next;
        inflight    <= inflight_next;
        waiting     <= (waiting | (slot_apply ? wait_set : '0)) & ~wait_clear;
        waiting_any <= (waiting_any | (slot_apply & wait_any_set)) & ~slot_pop;
      end
    end

    assign slot_valid[slot]    = valid;
    assign slot_pending[slot]  = pending;
    assign slot_inflight[slot] = inflight;
    assign slot_wait[slot]     = waiting;
    assign slot_wait_any[slot] = waiting_any;

    // ras: owed is set when a fill or drop has cleared a wait bit of the
    // slot since it was last woken, so that its lanes may still take a
    // FILLED entry's data. It is written at init like the rest and read only
    // through the valid bit.
    if (RAS) begin : g_owed
      logic owed;

      always_ff @(posedge slot_clk) begin
        if (slot_init) begin
          owed <= 1'b0;
        end else begin
          owed <= (owed | (valid & (|(waiting & wait_clear)))) & ~slot_wake;
        end
      end

      assign slot_owed[slot]   = owed;
    end else begin : g_no_owed
      assign slot_owed[slot]   = 1'b0;
    end
  end

  assign status_slot_any = |slot_valid;

  // A valid slot waited on a pending entry, or was owed a replay (ras), in
  // the cycle before. The flag is a cycle late, so that it adds no gate to
  // the PMT's state update. A wait bit is set only while its entry is
  // pending, so a slot that waits on an entry's walk waits from the cycle
  // its fill is dispatched at the latest, and the flag covers it from the
  // cycle after; the fill in S0 covers that cycle itself. The bit that a
  // fill clears becomes the owed flag on the same edge, which holds until
  // the slot is taken for its replay.
  logic [SLOTS-1:0] slot_waiting;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_waiting[slot] = slot_valid[slot] & ((|slot_wait[slot]) | slot_owed[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_wait <= 1'b0;
    end else begin
      status_wait <= |slot_waiting;
    end
  end

  // ==========================================================================
  // Slot for the next new request
  // ==========================================================================
  // The slot on offer, and the one taken into the input register until its
  // pass initializes it, are kept out of the search.
  logic [SLOTS-1:0]      offer;
  logic [SLOTS-1:0]      free_candidates;
  logic                  free_found;
  logic [SLOT_WIDTH-1:0] free_index;
  logic [SLOTS-1:0]      free_first;
  logic                  free_many_unused;

  // In ras a slot stays out of the search while the wait-any queue holds
  // it, since it may resolve its last lanes there, so that the queue never
  // holds a slot twice.
  if (RAS) begin : g_free_ras
    assign free_candidates = ~slot_valid & ~offer & ~held & ~slot_wait_any;
  end else begin : g_free_base
    assign free_candidates = ~slot_valid & ~offer & ~held;
  end

  gifu_find_first #(
    .WIDTH       (SLOTS),
    .INDEX_WIDTH (SLOT_WIDTH)
  ) u_free_encoder (
    .bits  (free_candidates),
    .any   (free_found),
    .many  (free_many_unused),
    .index (free_index),
    .first (free_first)
  );

  assign free_next_valid = free_found;

  // The offer moves only with the pipeline, because the IN owner chosen for
  // it holds through a stall.
  always_ff @(posedge clk) begin
    if (reset) begin
      offer     <= '0;
      held      <= '0;
      free_slot <= '0;
    end else if (advance) begin
      offer     <= free_first;
      free_slot <= free_index;
      held      <= take_new ? offer : '0;
    end
  end

  // ==========================================================================
  // Wake-up pick: lowest eligible slot other than the current candidate
  // ==========================================================================
  // In ras, a slot that waits for any entry is woken too once it is owed a
  // replay while the PMT holds a FILLED entry after its fill, without
  // leaving the wait-any queue, so that its lanes take the data of the
  // entries held for them (specification 12.2). A fill that installed its
  // translation frees its entry instead, and the slot waits to be popped.
  logic [SLOTS-1:0]      eligible;
  logic                  eligible_any;
  logic [SLOT_WIDTH-1:0] eligible_index;
  logic [SLOTS-1:0]      eligible_first;
  logic                  eligible_many_unused;

  logic [SLOTS-1:0] wait_any_blocks;

  if (RAS) begin : g_wake_ras
    assign wait_any_blocks = slot_wait_any & ~(slot_owed & {SLOTS{entry_kept}});
  end else begin : g_wake_base
    logic kept_unused;

    assign wait_any_blocks = slot_wait_any;
    assign kept_unused     = entry_kept;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      eligible[slot] = slot_valid[slot]
                     & (|slot_pending[slot])
                     & ~(|slot_wait[slot])
                     & ~wait_any_blocks[slot]
                     & ~(|slot_inflight[slot])
                     & ~wake_first[slot];
    end
  end

  gifu_find_first #(
    .WIDTH       (SLOTS),
    .INDEX_WIDTH (SLOT_WIDTH)
  ) u_wake_encoder (
    .bits  (eligible),
    .any   (eligible_any),
    .many  (eligible_many_unused),
    .index (eligible_index),
    .first (eligible_first)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      wake_valid <= 1'b0;
      wake_first <= '0;
    end else begin
      wake_valid <= eligible_any;
      wake_first <= eligible_first;
    end
  end

  always_ff @(posedge clk) begin
    wake_slot <= eligible_index;
  end

  assign status_wake = eligible_any | wake_valid;

  // The candidate's lanes do not change while it waits, so they are selected
  // in the cycle it is taken.
  always_comb begin
    wake_lanes = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      wake_lanes = wake_lanes | (wake_first[slot] ? slot_pending[slot] : '0);
    end
  end

  // ==========================================================================
  // Re-entry queue, two entries
  // ==========================================================================
  // Re-entries take IN ahead of everything else, and only the one IN slot
  // after a fill or demap can hold them back, so two entries suffice.
  logic [1:0]            reentry_count;
  logic [SLOT_WIDTH-1:0] reentry_slot_store  [2];
  logic [LANES-1:0]      reentry_lanes_store [2];
  logic                  reentry_push;
  logic                  reentry_pop;

  assign reentry_push  = advance & pick_reentry;
  assign reentry_pop   = take_reentry;
  assign reentry_valid = (reentry_count != 2'd0);
  assign reentry_slot  = reentry_slot_store[0];
  assign reentry_lanes = reentry_lanes_store[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      reentry_count <= 2'd0;
    end else begin
      reentry_count <= reentry_count + 2'(reentry_push) - 2'(reentry_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reentry_pop) begin
      reentry_slot_store[0]  <= reentry_slot_store[1];
      reentry_lanes_store[0] <= reentry_lanes_store[1];
    end
    if (reentry_push) begin
      if (reentry_count == 2'(reentry_pop)) begin
        reentry_slot_store[0]  <= pick_slot;
        reentry_lanes_store[0] <= pick_leftover;
      end else begin
        reentry_slot_store[1]  <= pick_slot;
        reentry_lanes_store[1] <= pick_leftover;
      end
    end
  end

  // ==========================================================================
  // Wait-any queue: a free entry wakes only the oldest waiting slot
  // ==========================================================================
  logic [SLOT_WIDTH-1:0] any_store [SLOTS];
  logic [SLOT_WIDTH:0]   any_write;
  logic [SLOT_WIDTH:0]   any_read;
  logic                  any_empty;
  logic                  any_push;
  logic                  outstanding;
  logic [SLOT_WIDTH-1:0] outstanding_slot;
  logic                  outstanding_done;

  assign any_empty = (any_write == any_read);
  assign any_head  = any_store[any_read[SLOT_WIDTH-1:0]];
  assign any_pop   = advance & ~any_empty & entry_free_any & ~outstanding;
  assign any_push  = apply & wait_any_set & ~slot_wait_any[bcast_slot]
                   & ~(any_pop & (any_head == bcast_slot));

  // The next pop waits until the woken slot has decided a pass again. In
  // ras a slot may resolve all its lanes while queued, by a replay it was
  // owed, up to the cycle of its pop; it then decides no pass, and the wake
  // ends once the slot is no longer valid.
  if (RAS) begin : g_done_ras
    assign outstanding_done = outstanding
                            & ((apply & (bcast_slot == outstanding_slot))
                               | ~slot_valid[outstanding_slot]);
  end else begin : g_done_base
    assign outstanding_done = apply & outstanding & (bcast_slot == outstanding_slot);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      any_write   <= '0;
      any_read    <= '0;
      outstanding <= 1'b0;
    end else begin
      if (any_push) begin
        any_write <= any_write + 1'b1;
      end
      if (any_pop) begin
        any_read <= any_read + 1'b1;
      end
      if (any_pop) begin
        outstanding <= 1'b1;
      end else if (outstanding_done) begin
        outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (any_push) begin
      any_store[any_write[SLOT_WIDTH-1:0]] <= bcast_slot;
    end
    if (any_pop) begin
      outstanding_slot <= any_head;
    end
  end

  // ==========================================================================
  // State memory: request state, ASID and mask at the slot address
  // ==========================================================================
  logic [63:0] state_word;
  logic [11:0] state_spare_unused;

  gifu_sram_rf64x64 u_state_memory (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (state_word),
    .write_enable  (in_fresh),
    .write_address (in_slot),
    .write_data    ({12'd0, in_lanes, in_asid, in_state})
  );

  assign read_asid  = state_word[STATE_WIDTH +: ASID_WIDTH];
  assign read_state = state_word[STATE_WIDTH-1:0];
  assign read_mask  = state_word[STATE_WIDTH+ASID_WIDTH +: LANES];

  assign state_spare_unused = state_word[63:52];

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(reentry_push && (reentry_count == 2'd2) && !reentry_pop));
      assert (!(reentry_pop && (reentry_count == 2'd0)));
      assert (!(take_wake && !wake_valid));
      assert (!(any_push && ((any_write - any_read) == (SLOT_WIDTH+1)'(SLOTS))));
      assert (!(init && slot_valid[in_slot]));
      assert (!init || held[in_slot]);
      assert (!(RAS && init && slot_wait_any[in_slot]));
      assert (!(take_new && advance && (offer == '0)));
    end
  end

endmodule
