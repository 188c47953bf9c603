// ----------------------------------------------------------------------------
// gifu_utlb.sv  Two-port micro-TLB: tags, CAM, replacement, data
// ----------------------------------------------------------------------------

module gifu_utlb
  import gifu_pkg::*;
#(
  parameter int TLB_ENTRIES = 48,
  parameter bit RAS         = 1'b0,
  parameter int COUNT_WIDTH = $clog2(TLB_ENTRIES + 1)
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      advance,

  // PICK results, loaded into the key registers
  input  logic [1:0]                pick_kind,
  input  logic [1:0]                pick_lookup,
  input  logic [VPN_WIDTH-1:0]      pick_vpn0,
  input  logic [VPN_WIDTH-1:0]      pick_vpn1,
  input  logic [ASID_WIDTH-1:0]     pick_asid,
  input  logic [1:0]                pick_message,
  input  logic [1:0]                pick_size,
  input  logic [PPN_WIDTH-1:0]      pick_ppn,
  input  logic                      pick_fault,
  input  logic                      pick_install,

  // error injection
  input  logic                      inject_parity,
  output logic                      inject_used,
  input  logic                      inject_tag,
  input  logic                      inject_flip,
  output logic                      inject_tag_used,

  // SEL stage keys
  output logic [1:0][VPN_WIDTH-1:0] select_vpn,
  output logic [ASID_WIDTH-1:0]     select_asid,

  // DATA stage view, one entry per lookup port
  output logic [1:0]                data_lookup,
  output logic [1:0]                data_hit,
  output logic [1:0]                data_parity_error,
  output logic [1:0][PPN_WIDTH-1:0] data_ppn,
  output logic [1:0][1:0]           data_size,
  output logic [1:0]                data_fault,
  output logic [1:0][VPN_WIDTH-1:0] data_vpn,
  output logic [ASID_WIDTH-1:0]     data_asid,
  output logic                      data_fill_dropped,

  // events
  output logic [1:0]                event_multi_hit,
  output logic [COUNT_WIDTH-1:0]    event_tag_error
);

  localparam int GROUPS      = (TLB_ENTRIES + 15) / 16;
  localparam int INDEX_WIDTH = TAG_WIDTH;

  // ==========================================================================
  // Tags
  // ==========================================================================
  logic [VPN_WIDTH-1:0]   tag_vpn  [TLB_ENTRIES];
  logic [ASID_WIDTH-1:0]  tag_asid [TLB_ENTRIES];
  logic [1:0]             tag_size [TLB_ENTRIES];
  logic [TLB_ENTRIES-1:0] tag_valid;
  logic [TLB_ENTRIES-1:0] tag_used;
  logic [TLB_ENTRIES-1:0] tag_disabled;

  // ==========================================================================
  // Key registers (CAM stage inputs), one copy per group of 16 tags
  // ==========================================================================
  logic                  key_clk;
  logic [1:0]            key_kind;
  logic [1:0]            key_lookup;
  logic [VPN_WIDTH-1:0]  key_vpn0        [GROUPS];
  logic [VPN_WIDTH-1:0]  key_vpn1        [GROUPS];
  logic [ASID_WIDTH-1:0] key_asid        [GROUPS];
  logic                  key_ignore_vpn  [GROUPS];
  logic                  key_ignore_asid [GROUPS];
  logic                  key_mask_mid    [GROUPS];
  logic                  key_mask_low    [GROUPS];
  logic [1:0]            key_size;
  logic [PPN_WIDTH-1:0]  key_ppn;
  logic                  key_fault;
  logic                  key_install;
  logic                  pick_demap;
  logic                  pick_any;

  assign pick_demap = (pick_kind == PASS_DEMAP);
  assign pick_any   = (pick_kind != PASS_NONE);

  always_ff @(posedge clk) begin
    if (reset) begin
      key_kind   <= PASS_NONE;
      key_lookup <= 2'b00;
    end else if (advance) begin
      key_kind   <= pick_kind;
      key_lookup <= pick_lookup;
    end
  end

  gifu_clock_gate u_key_clock_gate (
    .clk         (clk),
    .enable      (advance & pick_any),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  // Demap keys ignore VPN bits below their own page size, on top of the tag's
  // mask. Size 3 demaps as 2 MB.
  always_ff @(posedge key_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      key_vpn0[group]        <= pick_vpn0;
      key_vpn1[group]        <= pick_vpn1;
      key_asid[group]        <= pick_asid;
      key_ignore_vpn[group]  <= pick_demap & (pick_message != MSG_DEMAP_PAGE);
      key_ignore_asid[group] <= pick_demap & (pick_message == MSG_DEMAP_ALL);
      key_mask_mid[group]    <= pick_demap & pick_size[1];
      key_mask_low[group]    <= pick_demap & (pick_size != SIZE_4K);
    end
    key_size    <= pick_size;
    key_ppn     <= pick_ppn;
    key_fault   <= pick_fault;
    key_install <= pick_install;
  end

  // ==========================================================================
  // CAM stage: both ports against every tag
  // ==========================================================================
  logic [TLB_ENTRIES-1:0] cam_match0;
  logic [TLB_ENTRIES-1:0] cam_match1;

  always_comb begin
    for (int entry = 0; entry < TLB_ENTRIES; entry++) begin
      logic tag_big;
      logic tag_medium;
      logic high_equal0;
      logic mid_equal0;
      logic low_equal0;
      logic asid_equal0;
      logic high_equal1;
      logic mid_equal1;
      logic low_equal1;
      logic asid_equal1;
      tag_big     = (tag_size[entry] == SIZE_2M);
      tag_medium  = (tag_size[entry] != SIZE_4K);
      high_equal0 = (tag_vpn[entry][35:9] == key_vpn0[entry / 16][35:9]);
      mid_equal0  = (tag_vpn[entry][8:4]  == key_vpn0[entry / 16][8:4]);
      low_equal0  = (tag_vpn[entry][3:0]  == key_vpn0[entry / 16][3:0]);
      asid_equal0 = (tag_asid[entry]      == key_asid[entry / 16]);
      high_equal1 = (tag_vpn[entry][35:9] == key_vpn1[entry / 16][35:9]);
      mid_equal1  = (tag_vpn[entry][8:4]  == key_vpn1[entry / 16][8:4]);
      low_equal1  = (tag_vpn[entry][3:0]  == key_vpn1[entry / 16][3:0]);
      asid_equal1 = asid_equal0;
      cam_match0[entry] = tag_valid[entry]
                        & (asid_equal0 | key_ignore_asid[entry / 16])
                        & (key_ignore_vpn[entry / 16]
                           | (high_equal0
                              & (mid_equal0 | tag_big | key_mask_mid[entry / 16])
                              & (low_equal0 | tag_medium | key_mask_low[entry / 16])));
      cam_match1[entry] = tag_valid[entry]
                        & asid_equal1
                        & high_equal1
                        & (mid_equal1 | tag_big)
                        & (low_equal1 | tag_medium);
    end
  end

  // Match registers and the pass carried into SEL
  logic                   match_clk;
  logic [1:0]             match_kind;
  logic [1:0]             match_lookup;
  logic [TLB_ENTRIES-1:0] match0;
  logic [TLB_ENTRIES-1:0] match1;
  logic [VPN_WIDTH-1:0]   match_vpn0;
  logic [VPN_WIDTH-1:0]   match_vpn1;
  logic [ASID_WIDTH-1:0]  match_asid;
  logic [1:0]             match_size;
  logic [PPN_WIDTH-1:0]   match_ppn;
  logic                   match_fault;
  logic                   match_install;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_kind   <= PASS_NONE;
      match_lookup <= 2'b00;
    end else if (advance) begin
      match_kind   <= key_kind;
      match_lookup <= key_lookup;
    end
  end

  gifu_clock_gate u_match_clock_gate (
    .clk         (clk),
    .enable      (advance & (key_kind != PASS_NONE)),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  // Tag parity is the last term of each match, so a bad entry never hits
  logic [TLB_ENTRIES-1:0] qualify0;
  logic [TLB_ENTRIES-1:0] qualify1;

  always_ff @(posedge match_clk) begin
    match0        <= cam_match0 & qualify0;
    match1        <= cam_match1 & qualify1;
    match_vpn0    <= key_vpn0[0];
    match_vpn1    <= key_vpn1[0];
    match_asid    <= key_asid[0];
    match_size    <= key_size;
    match_ppn     <= key_ppn;
    match_fault   <= key_fault;
    match_install <= key_install;
  end

  // ==========================================================================
  // SEL stage: multi-hit, encode, replacement, tag and data writes
  // ==========================================================================
  logic                   match_any0;
  logic                   match_many0;
  logic [INDEX_WIDTH-1:0] match_index0;
  logic [TLB_ENTRIES-1:0] match_first0;
  logic                   match_any1;
  logic                   match_many1;
  logic [INDEX_WIDTH-1:0] match_index1;
  logic [TLB_ENTRIES-1:0] match_first1;

  gifu_find_first #(
    .WIDTH       (TLB_ENTRIES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_match_encoder0 (
    .bits  (match0),
    .any   (match_any0),
    .many  (match_many0),
    .index (match_index0),
    .first (match_first0)
  );

  gifu_find_first #(
    .WIDTH       (TLB_ENTRIES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_match_encoder1 (
    .bits  (match1),
    .any   (match_any1),
    .many  (match_many1),
    .index (match_index1),
    .first (match_first1)
  );

  // Entries found bad in this cycle, and those never to be used again
  logic [TLB_ENTRIES-1:0] found_bad;
  logic [TLB_ENTRIES-1:0] usable;

  // Victim: lowest entry not valid, else lowest valid entry not used
  logic                   free_any;
  logic [INDEX_WIDTH-1:0] free_index;
  logic [TLB_ENTRIES-1:0] free_first;
  logic                   cold_any;
  logic [INDEX_WIDTH-1:0] cold_index;
  logic [TLB_ENTRIES-1:0] cold_first;
  logic                   free_many_unused;
  logic                   cold_many_unused;

  gifu_find_first #(
    .WIDTH       (TLB_ENTRIES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_free_encoder (
    .bits  (~tag_valid & usable),
    .any   (free_any),
    .many  (free_many_unused),
    .index (free_index),
    .first (free_first)
  );

  gifu_find_first #(
    .WIDTH       (TLB_ENTRIES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_cold_encoder (
    .bits  (tag_valid & ~tag_used & usable),
    .any   (cold_any),
    .many  (cold_many_unused),
    .index (cold_index),
    .first (cold_first)
  );

  logic                   select_lookup0;
  logic                   select_lookup1;
  logic                   select_single0;
  logic                   select_single1;
  logic                   select_multi0;
  logic                   select_multi1;
  logic                   select_fill;
  logic                   select_demap;
  logic                   fill_rewrite;
  logic                   fill_place;
  logic [TLB_ENTRIES-1:0] fill_target;
  logic [INDEX_WIDTH-1:0] fill_index;
  logic [TLB_ENTRIES-1:0] victim_first;
  logic [INDEX_WIDTH-1:0] victim_index;

  assign select_lookup0 = (match_kind == PASS_LOOKUP) & match_lookup[0];
  assign select_lookup1 = (match_kind == PASS_LOOKUP) & match_lookup[1];
  assign select_single0 = select_lookup0 & match_any0 & ~match_many0;
  assign select_single1 = select_lookup1 & match_any1 & ~match_many1;
  assign select_multi0  = select_lookup0 & match_many0;
  assign select_multi1  = select_lookup1 & match_many1;
  assign select_fill    = (match_kind == PASS_FILL) & match_install;
  assign select_demap   = (match_kind == PASS_DEMAP);

  // A fill whose page is present once rewrites that entry; otherwise the victim
  logic [TLB_ENTRIES-1:0] spare_first;
  logic [INDEX_WIDTH-1:0] spare_index;

  assign victim_first = free_any ? free_first : (cold_first | spare_first);
  assign victim_index = free_any ? free_index : (cold_index | spare_index);
  assign fill_rewrite = match_any0 & ~match_many0;
  assign fill_target  = fill_rewrite ? match_first0 : victim_first;
  assign fill_index   = fill_rewrite ? match_index0 : victim_index;

  // --------------------------------------------------------------------------
  // Tag writes on a fill, one clock gate per entry
  // --------------------------------------------------------------------------
  logic [TLB_ENTRIES-1:0] tag_write;

  logic [VPN_WIDTH-1:0]   write_vpn;

  assign tag_write = (advance & select_fill) ? fill_target : '0;

  for (genvar entry = 0; entry < TLB_ENTRIES; entry++) begin : g_tag
    logic                  tag_clk;
    logic [VPN_WIDTH-1:0]  vpn;
    logic [ASID_WIDTH-1:0] asid;
    logic [1:0]            size;

    gifu_clock_gate u_tag_clock_gate (
      .clk         (clk),
      .enable      (tag_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      vpn  <= write_vpn;
      asid <= match_asid;
      size <= match_size;
    end

    assign tag_vpn[entry]  = vpn;
    assign tag_asid[entry] = asid;
    assign tag_size[entry] = size;
  end

  // --------------------------------------------------------------------------
  // Valid and used bits
  // --------------------------------------------------------------------------
  logic [TLB_ENTRIES-1:0] select_invalidate;
  logic [TLB_ENTRIES-1:0] data_invalidate;
  logic [TLB_ENTRIES-1:0] valid_after_select;
  logic [TLB_ENTRIES-1:0] valid_next;
  logic [TLB_ENTRIES-1:0] used_set;
  logic [TLB_ENTRIES-1:0] used_merged;
  logic                   used_all;

  // Demaps and multi-hits drop every matching entry
  always_comb begin
    select_invalidate = '0;
    if (select_demap | (select_fill & match_many0) | select_multi0) begin
      select_invalidate = select_invalidate | match0;
    end
    if (select_multi1) begin
      select_invalidate = select_invalidate | match1;
    end
  end

  assign valid_after_select = (tag_valid & ~select_invalidate & ~found_bad) | tag_write;
  assign valid_next         = (valid_after_select & ~data_invalidate) | tag_write;

  // Used bits are set by hits and by the fill itself, so a new entry is not
  // the next victim before its waiting lanes have replayed.
  always_comb begin
    used_set = '0;
    if (select_single0) begin
      used_set = used_set | match_first0;
    end
    if (select_single1) begin
      used_set = used_set | match_first1;
    end
    if (select_fill) begin
      used_set = used_set | fill_target;
    end
  end

  assign used_merged = tag_used | used_set;
  assign used_all    = &(used_merged | ~valid_after_select | tag_disabled);

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
      tag_used  <= '0;
    end else begin
      if (advance) begin
        tag_valid <= valid_next;
        tag_used  <= used_all ? used_set : used_merged;
      end
    end
  end

  // --------------------------------------------------------------------------
  // SEL registers
  // --------------------------------------------------------------------------
  logic [1:0]             sel_lookup;
  logic [1:0]             sel_hit;
  logic [INDEX_WIDTH-1:0] sel_index0;
  logic [INDEX_WIDTH-1:0] sel_index1;
  logic                   sel_clk;
  logic [VPN_WIDTH-1:0]   sel_vpn0;
  logic [VPN_WIDTH-1:0]   sel_vpn1;
  logic [ASID_WIDTH-1:0]  sel_asid;

  always_ff @(posedge clk) begin
    if (reset) begin
      sel_lookup <= 2'b00;
      sel_hit    <= 2'b00;
    end else if (advance) begin
      sel_lookup <= {select_lookup1, select_lookup0};
      sel_hit    <= {select_single1, select_single0};
    end
  end

  gifu_clock_gate u_sel_clock_gate (
    .clk         (clk),
    .enable      (advance & (select_lookup0 | select_lookup1)),
    .test_enable (scan_en),
    .gated_clk   (sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    sel_index0 <= match_index0;
    sel_index1 <= match_index1;
    sel_vpn0   <= match_vpn0;
    sel_vpn1   <= match_vpn1;
    sel_asid   <= match_asid;
  end

  // --------------------------------------------------------------------------
  // Data memories: two words per port. A stalled lookup reads its word again,
  // so the DATA stage never depends on the memory holding its output.
  // --------------------------------------------------------------------------
  logic        memory_write;
  logic [1:0]  memory_read;
  logic [5:0]  memory_address [2];
  logic [20:0] write_word0;
  logic [20:0] write_word1;
  logic [20:0] read_word0 [2];
  logic [20:0] read_word1 [2];
  logic        parity_flip;

  assign memory_write = advance & select_fill & fill_place;
  assign parity_flip  = inject_parity;
  assign inject_used  = memory_write & inject_parity;

  assign memory_read[0] = advance ? select_single0 : sel_hit[0];
  assign memory_read[1] = advance ? select_single1 : sel_hit[1];

  always_comb begin
    if (memory_write) begin
      memory_address[0] = 6'(fill_index);
      memory_address[1] = 6'(fill_index);
    end else if (advance) begin
      memory_address[0] = 6'(match_index0);
      memory_address[1] = 6'(match_index1);
    end else begin
      memory_address[0] = 6'(sel_index0);
      memory_address[1] = 6'(sel_index1);
    end
  end

  // Even parity per word; injection inverts both parity bits
  assign write_word0 = {(^match_ppn[19:0]) ^ parity_flip, match_ppn[19:0]};
  assign write_word1 = {(^{match_fault, match_size, match_ppn[27:20]}) ^ parity_flip,
                        9'd0, match_fault, match_size, match_ppn[27:20]};

  for (genvar port = 0; port < 2; port++) begin : g_data
    gifu_sram_sp64x21 u_data_word0 (
      .clk          (clk),
      .enable       (memory_write | memory_read[port]),
      .write_enable (memory_write),
      .address      (memory_address[port]),
      .write_data   (write_word0),
      .read_data    (read_word0[port])
    );

    gifu_sram_sp64x21 u_data_word1 (
      .clk          (clk),
      .enable       (memory_write | memory_read[port]),
      .write_enable (memory_write),
      .address      (memory_address[port]),
      .write_data   (write_word1),
      .read_data    (read_word1[port])
    );
  end

  // ==========================================================================
  // DATA stage: parity check on hits
  // ==========================================================================
  logic [1:0] parity_bad;

  for (genvar port = 0; port < 2; port++) begin : g_check
    assign parity_bad[port]        = (^read_word0[port]) | (^read_word1[port]);
    assign data_lookup[port]       = sel_lookup[port];
    assign data_hit[port]          = sel_hit[port] & ~parity_bad[port];
    assign data_parity_error[port] = sel_hit[port] & parity_bad[port];
    assign data_ppn[port]          = {read_word1[port][7:0], read_word0[port][19:0]};
    assign data_size[port]         = read_word1[port][9:8];
    assign data_fault[port]        = read_word1[port][10];
  end

  assign select_vpn[0] = match_vpn0;
  assign select_vpn[1] = match_vpn1;
  assign select_asid   = match_asid;

  assign data_vpn[0] = sel_vpn0;
  assign data_vpn[1] = sel_vpn1;
  assign data_asid   = sel_asid;

  // An entry whose data fails parity is dropped; a fill written in the same
  // cycle wins because it brings fresh data.
  always_comb begin
    data_invalidate = '0;
    for (int entry = 0; entry < TLB_ENTRIES; entry++) begin
      if (data_parity_error[0] & (sel_index0 == INDEX_WIDTH'(entry))) begin
        data_invalidate[entry] = 1'b1;
      end
      if (data_parity_error[1] & (sel_index1 == INDEX_WIDTH'(entry))) begin
        data_invalidate[entry] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Tag parity
  // ==========================================================================
  if (RAS) begin : g_ras
    logic [TLB_ENTRIES-1:0] tag_parity;
    logic [TLB_ENTRIES-1:0] tag_good;
    logic                   key_check [GROUPS];
    logic                   check0;
    logic                   check1;
    logic [TLB_ENTRIES-1:0] flaw0;
    logic [TLB_ENTRIES-1:0] flaw1;
    logic [TLB_ENTRIES-1:0] error;
    logic                   spare_any;
    logic [TLB_ENTRIES-1:0] spare_found;
    logic [INDEX_WIDTH-1:0] spare_found_index;
    logic                   spare_many_unused;
    logic                   write_flip;
    logic                   write_parity;
    logic [COUNT_WIDTH-1:0] bad_count;

    // Demaps match without parity, so they also remove a corrupted entry
    always_ff @(posedge key_clk) begin
      for (int group = 0; group < GROUPS; group++) begin
        key_check[group] <= ~pick_demap;
      end
    end

    // Parity of the stored bits alone, settled before the keys fan out
    always_comb begin
      for (int entry = 0; entry < TLB_ENTRIES; entry++) begin
        tag_good[entry] = ~^{tag_vpn[entry], tag_asid[entry], tag_size[entry], tag_valid[entry],
                             tag_parity[entry]};
        qualify0[entry] = (tag_good[entry] & ~tag_disabled[entry]) | ~key_check[entry / 16];
        qualify1[entry] = tag_good[entry] & ~tag_disabled[entry];
      end
    end

    // Lookups and installing fills report bad entries, demaps do not
    assign check0 = ((key_kind == PASS_LOOKUP) & key_lookup[0])
                  | ((key_kind == PASS_FILL) & key_install);
    assign check1 = (key_kind == PASS_LOOKUP) & key_lookup[1];
    assign flaw0  = check0 ? (~tag_good & ~tag_disabled) : '0;
    assign flaw1  = check1 ? (~tag_good & ~tag_disabled) : '0;

    // One vector for both ports, since an entry seen by both counts once
    always_ff @(posedge match_clk) begin
      error <= (cam_match0 & flaw0) | (cam_match1 & flaw1);
    end

    // An entry dropped by the pass ahead is not found a second time
    assign found_bad = ((match_kind != PASS_NONE) ? error : '0) & tag_valid & ~tag_disabled;
    assign usable    = ~tag_disabled & ~found_bad;

    // Last victim choice, when every usable entry is valid and used
    gifu_find_first #(
      .WIDTH       (TLB_ENTRIES),
      .INDEX_WIDTH (INDEX_WIDTH)
    ) u_spare_encoder (
      .bits  (tag_valid & usable),
      .any   (spare_any),
      .many  (spare_many_unused),
      .index (spare_found_index),
      .first (spare_found)
    );

    assign spare_first = cold_any ? '0 : spare_found;
    assign spare_index = cold_any ? '0 : spare_found_index;
    assign fill_place  = fill_rewrite | free_any | cold_any | spare_any;

    // Injection inverts the parity bit, or VPN bit 0 under the true tag's parity
    assign write_flip      = inject_tag & inject_flip;
    assign write_vpn       = {match_vpn0[VPN_WIDTH-1:1], match_vpn0[0] ^ write_flip};
    assign write_parity    = (^{match_vpn0, match_asid, match_size, 1'b1})
                           ^ (inject_tag & ~inject_flip);
    assign inject_tag_used = memory_write & inject_tag;

    // Each invalidation inverts the parity bit with VALID, so an error stays
    always_ff @(posedge clk) begin
      for (int entry = 0; entry < TLB_ENTRIES; entry++) begin
        if (tag_write[entry]) begin
          tag_parity[entry] <= write_parity;
        end else if (advance & tag_valid[entry] & ~valid_next[entry]) begin
          tag_parity[entry] <= ~tag_parity[entry];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        tag_disabled <= '0;
      end else if (advance) begin
        tag_disabled <= tag_disabled | found_bad;
      end
    end

    // A fill with no usable entry writes nothing; the pending-miss table
    // then keeps its translation for the waiting lanes
    always_ff @(posedge clk) begin
      if (reset) begin
        data_fill_dropped <= 1'b0;
      end else if (advance) begin
        data_fill_dropped <= select_fill & ~fill_place;
      end
    end

    always_comb begin
      bad_count = '0;
      for (int entry = 0; entry < TLB_ENTRIES; entry++) begin
        bad_count = bad_count + COUNT_WIDTH'(found_bad[entry]);
      end
    end

    assign event_tag_error = advance ? bad_count : '0;

    always_ff @(posedge clk) begin
      if (!reset && advance && select_fill) begin
        assert (fill_place || (usable == '0));
      end
    end
  end else begin : g_base
    logic inject_unused;

    assign inject_unused     = inject_tag | inject_flip;
    assign tag_disabled      = '0;
    assign qualify0          = '1;
    assign qualify1          = '1;
    assign found_bad         = '0;
    assign usable            = '1;
    assign spare_first       = '0;
    assign spare_index       = '0;
    assign fill_place        = 1'b1;
    assign data_fill_dropped = 1'b0;
    assign write_vpn         = match_vpn0;
    assign inject_tag_used   = 1'b0;
    assign event_tag_error   = '0;

    // Clearing the used bits leaves a valid entry that is not used, so a
    // victim is always found.
    always_ff @(posedge clk) begin
      if (!reset && memory_write) begin
        assert (fill_rewrite || free_any || cold_any);
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  assign event_multi_hit = advance ? {select_multi1, select_multi0} : 2'b00;

endmodule
