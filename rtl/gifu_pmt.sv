// ----------------------------------------------------------------------------
// gifu_pmt.sv  Pending-miss table with merge and walk queue
// ----------------------------------------------------------------------------

module gifu_pmt
  import gifu_pkg::*;
#(
  parameter bit RAS = 1'b0
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        advance,

  // message entering IN (fill or demap), effect on the IN edge
  input  logic                        dispatch_fill,
  input  logic                        dispatch_demap,
  input  logic [1:0]                  message_kind,
  input  logic [PMT_WIDTH-1:0]        message_id,
  input  logic [VPN_WIDTH-1:0]        message_vpn,
  input  logic [ASID_WIDTH-1:0]       message_asid,
  input  logic [PPN_WIDTH-1:0]        message_ppn,
  input  logic [1:0]                  message_size,
  input  logic                        message_fault,
  output logic                        fill_install,
  output logic [PMT_ENTRIES-1:0]      wait_clear,

  // SEL stage keys, compared with the entries a cycle ahead
  input  logic [1:0][VPN_WIDTH-1:0]   select_vpn,
  input  logic [ASID_WIDTH-1:0]       select_asid,

  // error injection into the keys allocated next, or the next walk sent
  input  logic                        inject_tag,
  input  logic                        inject_flip,
  output logic                        inject_used,
  input  logic                        inject_sent,
  output logic                        inject_sent_used,

  // DATA stage
  input  logic [1:0]                  data_kind,
  input  logic                        data_bypass,
  input  logic [PMT_WIDTH-1:0]        data_fill_id,
  input  logic                        data_fill_install,
  input  logic                        data_fill_dropped,
  input  logic [1:0]                  data_lookup,
  input  logic [1:0]                  data_hit,
  input  logic [1:0]                  data_parity_error,
  input  logic [1:0][PPN_WIDTH-1:0]   data_ppn,
  input  logic [1:0][1:0]             data_size,
  input  logic [1:0]                  data_fault,
  input  logic [1:0][VPN_WIDTH-1:0]   data_vpn,
  input  logic [ASID_WIDTH-1:0]       data_asid,

  // BCAST stage: per-port outcome of the pass
  output logic [1:0]                  result_resolved,
  output logic [1:0][PPN_WIDTH-1:0]   result_ppn,
  output logic [1:0][1:0]             result_size,
  output logic [1:0]                  result_fault,
  output logic [1:0][PMT_ENTRIES-1:0] result_wait,
  output logic [1:0]                  result_wait_any,

  // entry state for the replay slots
  output logic [PMT_ENTRIES-1:0]      entry_pending,
  output logic                        entry_free_any,
  output logic                        entry_all_free,
  output logic                        entry_kept,

  // lanes and passes that can still take a FILLED entry's data
  input  logic                        replay_open,
  input  logic                        fill_open,

  // walk requests
  input  logic                        walk_credit_available,
  output logic                        walk_send,
  output logic [PMT_WIDTH-1:0]        walk_id,
  output logic [VPN_WIDTH-1:0]        walk_vpn,
  output logic [ASID_WIDTH-1:0]       walk_asid,

  // events
  output logic [1:0]                  event_lookup,
  output logic [1:0]                  event_hit,
  output logic [1:0]                  event_allocate,
  output logic [1:0]                  event_merge,
  output logic [1:0]                  event_parity_error,
  output logic                        event_walk,
  output logic                        event_fill,
  output logic                        event_fill_error,
  output logic [PMT_WIDTH:0]          event_tag_error
);

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [1:0]             entry_state [PMT_ENTRIES];
  logic [PMT_ENTRIES-1:0] entry_stale;
  logic [VPN_WIDTH-1:0]   entry_vpn   [PMT_ENTRIES];
  logic [ASID_WIDTH-1:0]  entry_asid  [PMT_ENTRIES];
  logic [PPN_WIDTH-1:0]   entry_ppn   [PMT_ENTRIES];
  logic [1:0]             entry_size  [PMT_ENTRIES];
  logic                   entry_fault [PMT_ENTRIES];

  logic                   data_pass;
  logic [PMT_ENTRIES-1:0] state_free;
  logic [PMT_ENTRIES-1:0] state_wait;
  logic [PMT_ENTRIES-1:0] state_sent;
  logic [PMT_ENTRIES-1:0] state_filled;
  logic [PMT_ENTRIES-1:0] poisoned_now;
  logic [PMT_ENTRIES-1:0] entry_disabled;
  logic [PMT_ENTRIES-1:0] entry_lost;
  logic [PMT_ENTRIES-1:0] vpn_flip;
  logic [PMT_ENTRIES-1:0] state_open;

  always_comb begin
    for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
      state_free[entry]   = (entry_state[entry] == PMT_FREE);
      state_wait[entry]   = (entry_state[entry] == PMT_WAIT);
      state_sent[entry]   = (entry_state[entry] == PMT_SENT);
      state_filled[entry] = (entry_state[entry] == PMT_FILLED);
    end
  end

  assign data_pass      = (data_kind == PASS_LOOKUP);
  assign state_open     = state_free & ~entry_disabled;
  assign entry_pending  = state_wait | state_sent;
  assign entry_free_any = |state_open;
  assign entry_all_free = &state_free;

  // ==========================================================================
  // Fill and demap effect at dispatch
  // ==========================================================================
  logic fill_key_equal;
  logic fill_poisoned;
  logic fill_accept;

  assign fill_key_equal = (entry_vpn[message_id] == message_vpn)
                        & (entry_asid[message_id] == message_asid);
  assign fill_accept    = ((message_kind == MSG_FILL)
                           & state_sent[message_id]
                           & fill_key_equal
                           & (message_size != 2'd3))
                        | fill_poisoned;
  assign fill_install   = fill_accept & ~entry_stale[message_id] & ~fill_poisoned;

  logic [PMT_ENTRIES-1:0] fill_entry;
  logic [PMT_ENTRIES-1:0] fill_store;
  logic [PMT_ENTRIES-1:0] demap_match;
  logic [PMT_ENTRIES-1:0] drop_entry;

  always_comb begin
    for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
      fill_entry[entry] = dispatch_fill & fill_accept & (message_id == PMT_WIDTH'(entry));
    end
  end

  assign fill_store = fill_install ? fill_entry : '0;

  // The slots drop their wait bit one cycle after the fill. A bit set in
  // between is still cleared, and none is set later because the entry is no
  // longer WAIT or SENT. A dropped entry clears its bits the same way, and so
  // does a FREE entry found with a bad state, which may have lost its walk.
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_clear <= '0;
    end else begin
      wait_clear <= fill_entry | drop_entry | entry_lost;
    end
  end

  // Demaps compare at 2 MB so that walks of large pages are covered too
  always_comb begin
    for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
      logic asid_equal;
      logic page_equal;
      asid_equal = (entry_asid[entry] == message_asid);
      page_equal = (entry_vpn[entry][35:9] == message_vpn[35:9]);
      case (message_kind)
        MSG_DEMAP_PAGE: demap_match[entry] = dispatch_demap & asid_equal & page_equal;
        MSG_DEMAP_ASID: demap_match[entry] = dispatch_demap & asid_equal;
        MSG_DEMAP_ALL:  demap_match[entry] = dispatch_demap;
        default:        demap_match[entry] = 1'b0;
      endcase
    end
  end

  // ==========================================================================
  // DATA stage: hit, take FILLED data, merge, allocate or wait for any entry
  // ==========================================================================
  // The entry compares come from the SEL stage, see below
  logic [1:0][PMT_ENTRIES-1:0] compare;
  logic                        key_equal;
  logic [1:0][PMT_ENTRIES-1:0] filled_match;
  logic [1:0][PMT_ENTRIES-1:0] live_match;

  // A stale or poisoned entry, SENT or FILLED, gives no data and takes no merge
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      filled_match[port] = compare[port] & state_filled & ~entry_stale & ~poisoned_now;
      live_match[port]   = compare[port] & (state_wait | state_sent) & ~entry_stale & ~poisoned_now;
    end
  end

  logic [1:0]                  filled_any;
  logic [1:0][PMT_ENTRIES-1:0] filled_first_unused;
  logic [1:0]                  filled_many_unused;
  logic [1:0]                  live_many_unused;
  logic [1:0][PMT_WIDTH-1:0]   live_index_unused;
  logic [1:0][PMT_WIDTH-1:0]   filled_index;
  logic [1:0]                  live_any;
  logic [1:0][PMT_ENTRIES-1:0] live_first;

  for (genvar port = 0; port < 2; port++) begin : g_match
    gifu_find_first #(
      .WIDTH       (PMT_ENTRIES),
      .INDEX_WIDTH (PMT_WIDTH)
    ) u_filled_encoder (
      .bits  (filled_match[port]),
      .any   (filled_any[port]),
      .many  (filled_many_unused[port]),
      .index (filled_index[port]),
      .first (filled_first_unused[port])
    );

    gifu_find_first #(
      .WIDTH       (PMT_ENTRIES),
      .INDEX_WIDTH (PMT_WIDTH)
    ) u_live_encoder (
      .bits  (live_match[port]),
      .any   (live_any[port]),
      .many  (live_many_unused[port]),
      .index (live_index_unused[port]),
      .first (live_first[port])
    );
  end

  // Lowest and next lowest free entries
  logic                   free_any;
  logic [PMT_ENTRIES-1:0] free_first;
  logic [PMT_WIDTH-1:0]   free_index;
  logic                   second_any;
  logic [PMT_ENTRIES-1:0] second_first;
  logic [PMT_WIDTH-1:0]   second_index;
  logic                   free_many_unused;
  logic                   second_many_unused;

  gifu_find_first #(
    .WIDTH       (PMT_ENTRIES),
    .INDEX_WIDTH (PMT_WIDTH)
  ) u_free_encoder (
    .bits  (state_open),
    .any   (free_any),
    .many  (free_many_unused),
    .index (free_index),
    .first (free_first)
  );

  gifu_find_first #(
    .WIDTH       (PMT_ENTRIES),
    .INDEX_WIDTH (PMT_WIDTH)
  ) u_second_encoder (
    .bits  (state_open & ~free_first),
    .any   (second_any),
    .many  (second_many_unused),
    .index (second_index),
    .first (second_first)
  );

  // Decision per port
  logic [1:0] miss;
  logic [1:0] take;
  logic [1:0] merge;
  logic       merge_same;
  logic [1:0] allocate;
  logic [1:0] wait_any;
  logic       need0;
  logic       need1;

  assign miss      = data_lookup & ~data_hit;
  assign take      = miss & filled_any;
  assign merge     = miss & ~take & live_any;

  assign need0       = miss[0] & ~take[0] & ~merge[0];
  assign allocate[0] = need0 & free_any;
  assign wait_any[0] = need0 & ~free_any;

  // Port 1 also merges into the entry port 0 allocates in this cycle
  assign merge_same  = miss[1] & ~take[1] & ~merge[1] & allocate[0] & key_equal;
  assign need1       = miss[1] & ~take[1] & ~merge[1] & ~merge_same;
  assign allocate[1] = need1 & (allocate[0] ? second_any : free_any);
  assign wait_any[1] = need1 & ~allocate[1];

  logic [PMT_ENTRIES-1:0] allocate_entry1;
  logic [PMT_WIDTH-1:0]   allocate_index1;

  assign allocate_entry1 = allocate[0] ? second_first : free_first;
  assign allocate_index1 = allocate[0] ? second_index : free_index;

  // ==========================================================================
  // SEL stage: compare the next pass's keys with every entry
  // ==========================================================================
  // An entry written on this same edge by the pass in DATA is compared with
  // the key it takes, so the registered result matches the table it meets.
  logic [PMT_ENTRIES-1:0]      key_write;
  logic [1:0]                  forward_equal0;
  logic [1:0]                  forward_equal1;
  logic [1:0][PMT_ENTRIES-1:0] select_compare;

  assign key_write = data_pass ? (free_first | second_first) : '0;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      forward_equal0[port] = (data_vpn[0] == select_vpn[port]) & (data_asid == select_asid);
      forward_equal1[port] = (data_vpn[1] == select_vpn[port]) & (data_asid == select_asid);
      for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
        if (key_write[entry]) begin
          select_compare[port][entry] = (free_first[entry] & allocate[0]) ? forward_equal0[port]
                                                                          : forward_equal1[port];
        end else begin
          select_compare[port][entry] = (entry_vpn[entry] == select_vpn[port])
                                      & (entry_asid[entry] == select_asid);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      compare   <= select_compare;
      key_equal <= (select_vpn[0] == select_vpn[1]);
    end
  end

  // Outcome registers
  logic [1:0][PMT_ENTRIES-1:0] wait_entry;
  logic [1:0]                  resolved;
  logic [1:0][PPN_WIDTH-1:0]   resolved_ppn;
  logic [1:0][1:0]             resolved_size;
  logic [1:0]                  resolved_fault;

  always_comb begin
    wait_entry[0] = '0;
    wait_entry[1] = '0;
    if (merge[0]) begin
      wait_entry[0] = live_first[0];
    end else if (allocate[0]) begin
      wait_entry[0] = free_first;
    end
    if (merge[1]) begin
      wait_entry[1] = live_first[1];
    end else if (merge_same) begin
      wait_entry[1] = free_first;
    end else if (allocate[1]) begin
      wait_entry[1] = allocate_entry1;
    end
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      resolved[port]       = data_hit[port] | take[port];
      resolved_ppn[port]   = data_hit[port] ? data_ppn[port]   : entry_ppn[filled_index[port]];
      resolved_size[port]  = data_hit[port] ? data_size[port]  : entry_size[filled_index[port]];
      resolved_fault[port] = data_hit[port] ? data_fault[port] : entry_fault[filled_index[port]];
    end
    if (data_bypass) begin
      resolved         = 2'b01;
      resolved_size[0] = SIZE_2M;
      resolved_fault   = 2'b00;
    end
  end

  logic result_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_resolved <= 2'b00;
      result_wait     <= '0;
      result_wait_any <= 2'b00;
    end else if (advance) begin
      result_resolved <= data_pass ? resolved : 2'b00;
      result_wait     <= wait_entry;
      result_wait_any <= wait_any;
    end
  end

  gifu_clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (advance & data_pass),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_ppn   <= resolved_ppn;
    result_size  <= resolved_size;
    result_fault <= resolved_fault;
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================
  logic [PMT_ENTRIES-1:0] allocate_mask0;
  logic [PMT_ENTRIES-1:0] allocate_mask1;
  logic [PMT_ENTRIES-1:0] walk_mask;
  logic [PMT_ENTRIES-1:0] done_mask;
  logic                   release_filled;

  assign allocate_mask0 = (advance & allocate[0]) ? free_first : '0;
  assign allocate_mask1 = (advance & allocate[1]) ? allocate_entry1 : '0;

  // A fill frees its entry when it reaches DATA; by then every lookup that
  // compared the tags before the install has decided. A demap only marks a
  // FILLED entry stale, because freeing it early would let a younger miss
  // take the id before this fill frees it again.
  always_comb begin
    for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
      done_mask[entry] = (advance & (data_kind == PASS_FILL) & data_fill_install
                          & ~data_fill_dropped & (data_fill_id == PMT_WIDTH'(entry)))
                       | release_filled;
    end
  end

  // The ras revision keeps a parity bit over state, stale and poisoned, so
  // its state update is built next to the checks further down.
  if (!RAS) begin : g_state
    always_ff @(posedge clk) begin
      if (reset) begin
        for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
          entry_state[entry] <= PMT_FREE;
        end
        entry_stale <= '0;
      end else begin
        for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
          if (allocate_mask0[entry] | allocate_mask1[entry]) begin
            entry_state[entry] <= PMT_WAIT;
            entry_stale[entry] <= 1'b0;
          end else if (walk_mask[entry]) begin
            entry_state[entry] <= PMT_SENT;
          end else if (fill_entry[entry]) begin
            entry_state[entry] <= entry_stale[entry] ? PMT_FREE : PMT_FILLED;
            entry_stale[entry] <= 1'b0;
          end else if (done_mask[entry] & state_filled[entry]) begin
            entry_state[entry] <= PMT_FREE;
            entry_stale[entry] <= 1'b0;
          end else if (demap_match[entry] & (state_sent[entry] | state_filled[entry])) begin
            entry_stale[entry] <= 1'b1;
          end
        end
      end
    end
  end

  // Keys: the free entries are written every cycle with the key they would take,
  // so only the state update waits for the late allocate decision.
  logic [1:0][VPN_WIDTH-1:0] write_vpn;

  for (genvar entry = 0; entry < PMT_ENTRIES; entry++) begin : g_entry
    logic                  key_clk;
    logic                  data_clk;
    logic                  key_load;
    logic [VPN_WIDTH-1:0]  vpn;
    logic [ASID_WIDTH-1:0] asid;
    logic [PPN_WIDTH-1:0]  ppn;
    logic [1:0]            size;
    logic                  fault;

    assign key_load = advance & key_write[entry];

    gifu_clock_gate u_key_clock_gate (
      .clk         (clk),
      .enable      (key_load),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (free_first[entry] & allocate[0]) begin
        vpn <= write_vpn[0];
      end else begin
        vpn <= write_vpn[1];
      end
      asid <= data_asid;
    end

    gifu_clock_gate u_data_clock_gate (
      .clk         (clk),
      .enable      (fill_store[entry]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      ppn   <= message_ppn;
      size  <= message_size;
      fault <= message_fault;
    end

    assign entry_vpn[entry]   = {vpn[VPN_WIDTH-1:1], vpn[0] ^ vpn_flip[entry]};
    assign entry_asid[entry]  = asid;
    assign entry_ppn[entry]   = ppn;
    assign entry_size[entry]  = size;
    assign entry_fault[entry] = fault;
  end

  // ==========================================================================
  // Walk queue, in allocation order
  // ==========================================================================
  logic [PMT_WIDTH-1:0] queue_id [PMT_ENTRIES];
  logic [PMT_WIDTH:0]   queue_write;
  logic [PMT_WIDTH:0]   queue_read;
  logic                 queue_empty;
  logic [PMT_WIDTH-1:0] queue_head;
  logic [PMT_WIDTH-1:0] queue_write_low;
  logic [PMT_WIDTH-1:0] queue_write_next;
  logic                 head_drop;

  assign queue_empty      = (queue_write == queue_read);
  assign queue_head       = queue_id[queue_read[PMT_WIDTH-1:0]];
  assign queue_write_low  = queue_write[PMT_WIDTH-1:0];
  assign queue_write_next = queue_write_low + 1'b1;

  assign walk_send = ~queue_empty & walk_credit_available & ~head_drop;
  assign walk_id   = queue_head;
  assign walk_vpn  = entry_vpn[queue_head];
  assign walk_asid = entry_asid[queue_head];

  always_comb begin
    for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
      walk_mask[entry]  = walk_send & (queue_head == PMT_WIDTH'(entry));
      drop_entry[entry] = head_drop & (queue_head == PMT_WIDTH'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      queue_write <= queue_write + (PMT_WIDTH+1)'(allocate_mask0 != '0)
                                 + (PMT_WIDTH+1)'(allocate_mask1 != '0);
      if (walk_send | head_drop) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance & allocate[0]) begin
      queue_id[queue_write_low] <= free_index;
      if (allocate[1]) begin
        queue_id[queue_write_next] <= allocate_index1;
      end
    end else if (advance & allocate[1]) begin
      queue_id[queue_write_low] <= allocate_index1;
    end
  end

  // ==========================================================================
  // Parity checks
  // ==========================================================================
  if (RAS) begin : g_ras
    logic [PMT_ENTRIES-1:0] tag_parity;
    logic [PMT_ENTRIES-1:0] state_parity;
    logic [PMT_ENTRIES-1:0] poisoned;
    logic [PMT_ENTRIES-1:0] disabled;
    logic [PMT_ENTRIES-1:0] bad;
    logic [PMT_ENTRIES-1:0] tag_wrong;
    logic [PMT_ENTRIES-1:0] state_wrong;
    logic [PMT_ENTRIES-1:0] sent_mark;
    logic [1:0]             key_parity;
    logic                   write_flip;
    logic [1:0]             state_next [PMT_ENTRIES];
    logic [PMT_ENTRIES-1:0] stale_next;
    logic [PMT_ENTRIES-1:0] poisoned_next;
    logic [PMT_ENTRIES-1:0] parity_next;
    logic [PMT_ENTRIES-1:0] poisoned_new;
    logic [PMT_WIDTH:0]     poisoned_count;

    // Both checks come from flops alone, early in the cycle. The state and
    // its parity are reset, so the state is checked in FREE entries too.
    always_comb begin
      for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
        tag_wrong[entry]   = ^{entry_vpn[entry], entry_asid[entry], tag_parity[entry]};
        state_wrong[entry] = ^{entry_state[entry], entry_stale[entry], poisoned[entry],
                               state_parity[entry]};
        bad[entry]         = state_wrong[entry] | (~state_free[entry] & tag_wrong[entry]);
      end
    end

    // A FREE entry found bad is not allocated in that cycle either
    assign poisoned_now   = poisoned | bad;
    assign entry_disabled = disabled | state_wrong;

    // A FREE entry with a bad state may have lost a walk in flight, so its
    // waiting slots are woken as by a fill. It stays poisoned, so that the
    // walk queue drops it if it still waits there. A FILLED entry found bad
    // may be a SENT or WAIT entry whose state was upset, with no fill to
    // come, so it is freed and its slots are woken in the same way.
    assign entry_lost = bad & (state_free | state_filled);

    assign fill_poisoned  = (message_kind == MSG_FILL) & state_sent[message_id]
                          & poisoned_now[message_id];

    // A fill that found no usable micro-TLB entry leaves its entry FILLED,
    // so that the lanes that waited on its walk take the translation from
    // here. With no fill before DATA, every FILLED entry is such a one. Those
    // lanes either wait on another pending entry or replay, also when their
    // slot waits for any entry, so the entries are freed together once no
    // slot waits on a pending entry or is owed a replay and no woken lanes
    // are left to replay.
    assign release_filled = ~replay_open & ~fill_open;

    // Such an entry is held: the slots owed a replay may take its data
    assign entry_kept = (|state_filled) & ~fill_open;

    // A poisoned entry at the queue head leaves without a walk or a credit,
    // and wait_clear drops its wait bits as after a fill. Its merges were all
    // decided before the drop, so their bits are set by the cycle after it
    // and cleared there, or, when a stall delays the update, refused because
    // the entry is no longer pending. It stays FREE and disabled after.
    assign head_drop = ~queue_empty & poisoned_now[queue_head];

    // Injection corrupts each key written while armed; an allocation uses it up
    assign write_flip  = inject_tag & inject_flip;
    assign inject_used = advance & (allocate[0] | allocate[1]) & inject_tag;

    // Injection at send corrupts the head entry on the edge its walk leaves,
    // after the walk has taken the true key
    assign inject_sent_used = walk_send & inject_sent;
    assign sent_mark        = inject_sent ? walk_mask : '0;

    for (genvar port = 0; port < 2; port++) begin : g_write
      assign write_vpn[port]  = {data_vpn[port][VPN_WIDTH-1:1], data_vpn[port][0] ^ write_flip};
      assign key_parity[port] = (^{data_vpn[port], data_asid}) ^ (inject_tag & ~inject_flip);
    end

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
        if (advance & key_write[entry]) begin
          tag_parity[entry] <= (free_first[entry] & allocate[0]) ? key_parity[0] : key_parity[1];
        end else if (sent_mark[entry] & ~inject_flip) begin
          tag_parity[entry] <= ~tag_parity[entry];
        end
      end
    end

    // VPN bit 0 of a SENT entry is inverted through a flag, because its key
    // flops load only with a new key
    always_ff @(posedge clk) begin
      if (reset) begin
        vpn_flip <= '0;
      end else begin
        for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
          if (advance & key_write[entry]) begin
            vpn_flip[entry] <= 1'b0;
          end else if (sent_mark[entry] & inject_flip) begin
            vpn_flip[entry] <= 1'b1;
          end
        end
      end
    end

    // Entry state, with poisoned entries freed by their fill or their drop.
    // The parity of each next word is set per case from the present flops,
    // so that it adds no gate behind the late fill and allocation decisions.
    always_comb begin
      for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
        state_next[entry]    = entry_state[entry];
        stale_next[entry]    = entry_stale[entry];
        poisoned_next[entry] = poisoned_now[entry];
        parity_next[entry]   = (^entry_state[entry]) ^ entry_stale[entry] ^ poisoned_next[entry];
        if (allocate_mask0[entry] | allocate_mask1[entry]) begin
          state_next[entry]    = PMT_WAIT;
          stale_next[entry]    = 1'b0;
          poisoned_next[entry] = 1'b0;
          parity_next[entry]   = 1'b1;
        end else if (walk_mask[entry]) begin
          state_next[entry]    = PMT_SENT;
          parity_next[entry]   = ~entry_stale[entry] ^ poisoned_next[entry];
        end else if (fill_entry[entry]) begin
          state_next[entry]    = (entry_stale[entry] | poisoned_now[entry]) ? PMT_FREE : PMT_FILLED;
          stale_next[entry]    = 1'b0;
          poisoned_next[entry] = 1'b0;
          parity_next[entry]   = 1'b0;
        end else if ((done_mask[entry] & state_filled[entry]) | drop_entry[entry]) begin
          state_next[entry]    = PMT_FREE;
          stale_next[entry]    = 1'b0;
          poisoned_next[entry] = 1'b0;
          parity_next[entry]   = 1'b0;
        end else if (bad[entry] & state_filled[entry]) begin
          state_next[entry]    = PMT_FREE;
          stale_next[entry]    = 1'b0;
          poisoned_next[entry] = 1'b1;
          parity_next[entry]   = 1'b1;
        end else if (demap_match[entry] & (state_sent[entry] | state_filled[entry])) begin
          stale_next[entry]    = 1'b1;
          parity_next[entry]   = ~(^entry_state[entry]) ^ poisoned_next[entry];
        end
      end
    end

    // The state parity is rewritten every cycle with the next word. An upset
    // is poisoned in the cycle it is seen, so the rewrite never hides one.
    always_ff @(posedge clk) begin
      if (reset) begin
        for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
          entry_state[entry] <= PMT_FREE;
        end
        entry_stale  <= '0;
        poisoned     <= '0;
        state_parity <= '0;
        disabled     <= '0;
      end else begin
        for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
          entry_state[entry]  <= state_next[entry];
          state_parity[entry] <= parity_next[entry];
        end
        entry_stale <= stale_next;
        poisoned    <= poisoned_next;
        disabled    <= disabled | bad;
      end
    end

    // An entry counts once, in the cycle it is first seen bad. A state word
    // is found bad in one cycle only, since its parity is rewritten in the
    // next, so each bad state word counts, also one that sets poisoned.
    assign poisoned_new = (bad & ~poisoned) | state_wrong;

    always_comb begin
      poisoned_count = '0;
      for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
        poisoned_count = poisoned_count + (PMT_WIDTH+1)'(poisoned_new[entry]);
      end
    end

    assign event_tag_error = poisoned_count;

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!head_drop || !state_free[queue_head] || entry_disabled[queue_head]);
        for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
          assert (parity_next[entry] == ^{state_next[entry], stale_next[entry], poisoned_next[entry]});
        end
      end
    end
  end else begin : g_base
    logic inject_unused;
    logic open_unused;

    assign inject_unused    = inject_tag | inject_flip | inject_sent;
    assign open_unused      = replay_open | fill_open;
    assign poisoned_now     = '0;
    assign entry_disabled   = '0;
    assign entry_lost       = '0;
    assign vpn_flip         = '0;
    assign inject_sent_used = 1'b0;
    assign fill_poisoned    = 1'b0;
    assign head_drop        = 1'b0;
    assign write_vpn        = data_vpn;
    assign inject_used      = 1'b0;
    assign event_tag_error  = '0;
    assign release_filled   = 1'b0;
    assign entry_kept       = 1'b0;
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  assign event_lookup       = advance ? data_lookup : 2'b00;
  assign event_hit          = advance ? data_hit : 2'b00;
  assign event_allocate     = advance ? allocate : 2'b00;
  assign event_merge        = advance ? (take | merge | {merge_same, 1'b0}) : 2'b00;
  assign event_parity_error = advance ? data_parity_error : 2'b00;
  assign event_walk         = walk_send;
  assign event_fill         = dispatch_fill & fill_accept;
  assign event_fill_error   = dispatch_fill & ~fill_accept;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((queue_write - queue_read) <= (PMT_WIDTH+1)'(PMT_ENTRIES));
      assert (!walk_send || state_wait[queue_head]);
      assert (!(allocate[1] && allocate[0] && (free_index == allocate_index1)));
    end
  end

endmodule
