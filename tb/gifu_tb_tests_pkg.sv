// ----------------------------------------------------------------------------
// gifu_tb_tests_pkg.sv  Test sequences of the Gifu-TLB testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

package gifu_tb_tests_pkg;
  import gifu_tb_pkg::*;
  import gifu_tb_agents_pkg::*;

  localparam logic [7:0] ASID_NEVER = 8'hEE;

  class test_env;
    virtual gifu_tb_if vif;
    page_table   table_ref;
    scoreboard   board;
    port_agent   ports;
    mmu_model    mmu;
    apb_driver   apb;
    real         core_period;
    int          tlb_entries = 64;
    int          revision    = 0;
    bit          apb_demap_active = 1'b0;

    function new(virtual gifu_tb_if vif, real core_period);
      this.vif         = vif;
      this.core_period = core_period;
      table_ref = new;
      board     = new(table_ref);
      ports     = new(vif, board);
      mmu       = new(vif, table_ref, board);
      apb       = new(vif);
    endfunction

    task start();
      ports.run();
      mmu.run();
      apb.run();
    endtask

    // ==========================================================================
    // Common steps
    // ==========================================================================
    task cycles(int count);
      repeat (count) @(posedge vif.core_clk);
    endtask

    task wait_accepted(int limit = 20000);
      longint start = now_cycle;
      while (!ports.idle()) begin
        @(posedge vif.core_clk);
        if (now_cycle - start > limit) begin
          fail($sformatf("requests not accepted within %0d cycles", limit));
          return;
        end
      end
    endtask

    task drain(string step, int limit = 40000);
      longint start = now_cycle;
      while (!ports.idle() || board.outstanding() != 0) begin
        @(posedge vif.core_clk);
        if (now_cycle - start > limit) begin
          fail($sformatf("%s: %0d requests still undelivered after %0d cycles", step,
                         board.outstanding(), limit));
          board.report_outstanding();
          board.drop_all();
          ports.queue.delete();
          return;
        end
      end
    endtask

    task wait_link_quiet(string step, int limit = 20000);
      longint start = now_cycle;
      while (!mmu.quiet()) begin
        @(posedge vif.core_clk);
        if (now_cycle - start > limit) begin
          fail($sformatf("%s: link not quiet after %0d cycles (%0d walks, %0d messages unsent, %0d uncredited)",
                         step, limit, mmu.walks.size(), mmu.send_queue.size(),
                         mmu.in_flight.size()));
          return;
        end
      end
    endtask

    task quiesce(string step);
      drain(step);
      wait_link_quiet(step);
      cycles(12);
    endtask

    task wait_demap(int seq, string step, int limit = 20000);
      longint start = now_cycle;
      while (!mmu.demap_complete(seq)) begin
        @(posedge vif.core_clk);
        if (now_cycle - start > limit) begin
          fail($sformatf("%s: demap %0d has no credit after %0d cycles", step, seq, limit));
          return;
        end
      end
    endtask

    // ==========================================================================
    // Page table
    // ==========================================================================
    logic [7:0] asids[4] = '{8'h01, 8'h5A, 8'hC3, 8'hFE};

    pt_entry small_pages[4][$];
    pt_entry medium_pages[4][$];
    pt_entry large_pages[4][$];
    pt_entry fault_pages[4][$];
    vpn_t    unmapped_vpns[4][$];

    function vpn_t random_vpn();
      return vpn_t'({$urandom, $urandom});
    endfunction

    function ppn_t random_ppn();
      return ppn_t'($urandom);
    endfunction

    function pt_entry add_page(int space, logic [1:0] size, bit fault);
      pt_entry entry = null;
      while (entry == null)
        entry = table_ref.add(asids[space], random_vpn(), size, random_ppn(), fault);
      return entry;
    endfunction

    // A few 4 KB pages share their VPN across address spaces, so the ASID
    // must take part in every compare.
    task build_world(int small_count = 48);
      vpn_t shared[$];
      for (int i = 0; i < 6; i++)
        shared.push_back(random_vpn());
      for (int space = 0; space < 4; space++) begin
        foreach (shared[i]) begin
          pt_entry entry = table_ref.add(asids[space], shared[i], SIZE_4K, random_ppn(), 1'b0);
          if (entry != null)
            small_pages[space].push_back(entry);
        end
        while (small_pages[space].size() < small_count)
          small_pages[space].push_back(add_page(space, SIZE_4K, 1'b0));
        for (int i = 0; i < 8; i++)
          medium_pages[space].push_back(add_page(space, SIZE_64K, 1'b0));
        for (int i = 0; i < 4; i++)
          large_pages[space].push_back(add_page(space, SIZE_2M, 1'b0));
        for (int i = 0; i < 4; i++)
          fault_pages[space].push_back(add_page(space, SIZE_4K, 1'b1));
        while (unmapped_vpns[space].size() < 6) begin
          vpn_t vpn = random_vpn();
          if (table_ref.find(asids[space], vpn) == null)
            unmapped_vpns[space].push_back(vpn);
        end
      end
    endtask

    // a 4 KB page number inside an entry
    function vpn_t vpn_in(pt_entry entry, int index = -1);
      case (entry.size)
        SIZE_4K:  return entry.base;
        SIZE_64K: return entry.base | vpn_t'((index < 0) ? $urandom_range(15) : index % 16);
        default:  return entry.base | vpn_t'((index < 0) ? $urandom_range(511) : index % 512);
      endcase
    endfunction

    // ==========================================================================
    // Requests
    // ==========================================================================
    function logic [15:0] random_mask(int pages);
      logic [15:0] mask = '0;
      int          extra;
      while ($countones(mask) < pages)
        mask[$urandom_range(15)] = 1'b1;
      extra = $urandom_range(15);
      for (int i = 0; i < extra; i++)
        mask[$urandom_range(15)] = 1'b1;
      return mask;
    endfunction

    // every page gets at least one active lane; inactive lanes carry junk
    function lsu_req_t make_request(logic [7:0] asid, vpn_t pages[$], logic [15:0] mask,
                                              int gap = 0);
      lsu_req_t request;
      int       lanes[$];
      for (int lane = 0; lane < LANES; lane++) begin
        request.va[lane] = {random_vpn(), 12'($urandom)};
        if (mask[lane])
          lanes.push_back(lane);
      end
      lanes.shuffle();
      foreach (lanes[i]) begin
        vpn_t vpn = (i < pages.size()) ? pages[i] : pages[$urandom_range(pages.size() - 1)];
        request.va[lanes[i]] = {vpn, 12'($urandom)};
      end
      request.mask = mask;
      request.asid = asid;
      request.gap  = gap;
      return request;
    endfunction

    // k distinct 4 KB pages from a list of entries
    function void pick_pages(pt_entry entries[$], int count, output vpn_t pages[$]);
      int guard = 0;
      pages.delete();
      while (pages.size() < count && guard < 10000) begin
        vpn_t vpn = vpn_in(entries[$urandom_range(entries.size() - 1)]);
        bit   seen = 1'b0;
        foreach (pages[i])
          if (pages[i] == vpn)
            seen = 1'b1;
        if (!seen)
          pages.push_back(vpn);
        guard++;
      end
    endfunction

    function void send(lsu_req_t request);
      ports.queue.push_back(request);
    endfunction

    function void send_pages(logic [7:0] asid, vpn_t pages[$], int gap = 0);
      send(make_request(asid, pages, random_mask(pages.size()), gap));
    endfunction

    function void send_page(logic [7:0] asid, vpn_t vpn, int gap = 0);
      vpn_t pages[$];
      pages.push_back(vpn);
      send_pages(asid, pages, gap);
    endfunction

    // one request per entry installs it; waits until every lane is back
    task warm(logic [7:0] asid, pt_entry entries[$], string step);
      foreach (entries[i])
        send_page(asid, vpn_in(entries[i]));
      drain(step);
    endtask

    // ==========================================================================
    // Registers
    // ==========================================================================
    task reg_access(bit write, logic [11:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
      bit completed;
      apb.access(write, address, wdata, rdata, error, completed);
      if (!completed)
        fail($sformatf("APB access to %03h did not complete", address));
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data);
      bit error;
      reg_access(1'b0, address, '0, data, error);
      if (error)
        fail($sformatf("APB read of %03h ended with pslverr", address));
    endtask

    task reg_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit          error;
      reg_access(1'b1, address, data, unused, error);
      if (error)
        fail($sformatf("APB write of %03h ended with pslverr", address));
    endtask

    task reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                              string what);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address,
                       data, expected, mask));
    endtask

    task counter_read(int index, output int value);
      logic [31:0] data;
      reg_read(REG_COUNTER + 12'(4 * index), data);
      value = int'(data);
    endtask

    task counter_expect(int index, int expected, string what);
      int value;
      counter_read(index, value);
      if (value != expected)
        fail($sformatf("%s: %s reads %0d, expected %0d", what, counter_name(index), value,
                       expected));
    endtask

    task counters_clear();
      for (int index = 0; index < COUNTERS; index++)
        reg_write(REG_COUNTER + 12'(4 * index), 32'hFFFF_FFFF);
    endtask

    task read_id();
      logic [31:0] id;
      reg_read(REG_ID, id);
      if (id[31:24] != 8'h47 || id[15:8] != 8'd16 || id[7:0] < 8'd48 || id[7:0] > 8'd64 ||
          id[23:16] > 8'd1)
        fail($sformatf("ID reads %08h", id));
      tlb_entries     = (id[7:0] >= 8'd48 && id[7:0] <= 8'd64) ? int'(id[7:0]) : 64;
      revision        = int'(id[23:16]);
      ports.ras_revision = revision == 1;
      mmu.ras_revision   = revision == 1;
    endtask

    // An APB demap counts as complete when a STATUS read returns DEMAP_BUSY
    // clear; the end of that read is the latest moment it can have completed.
    task apb_demap(logic [1:0] kind, logic [7:0] asid, vpn_t vpn, logic [1:0] size, string step,
                   bit wait_done = 1'b1);
      int seq = demap_seq_next++;
      apb_demap_active = 1'b1;
      reg_write(REG_DEMAP_VPN, vpn[31:0]);
      table_ref.demap_sent(seq, kind, asid, vpn, size);
      mmu.apb_demap_open(seq, kind, asid, vpn, size);
      note($sformatf("DEMAP seq=%0d src=apb kind=%0d asid=%02h vpn=%09h size=%0d", seq, kind, asid,
                     vpn, size));
      reg_write(REG_DEMAP_CMD, {6'b0, kind, 6'b0, size, asid, 4'b0, vpn[35:32]});
      if (wait_done)
        apb_demap_wait(seq, step);
      apb_demap_active = 1'b0;
    endtask

    task apb_demap_wait(int seq, string step);
      logic [31:0] status;
      longint      start = now_cycle;
      forever begin
        reg_read(REG_STATUS, status);
        if (!status[0])
          break;
        if (now_cycle - start > 20000) begin
          fail($sformatf("%s: DEMAP_BUSY still set after 20000 cycles", step));
          return;
        end
      end
      table_ref.demap_done(seq, now_cycle);
      mmu.apb_demap_closed(seq);
      note($sformatf("DONE seq=%0d", seq));
    endtask

    task set_bypass(bit value);
      board.bypass_change_start(now_cycle, value);
      reg_write(REG_CTRL, {30'b0, value, 1'b1});
      board.bypass_change_done(now_cycle);
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================
    task core_reset(int length, bit keep_queue = 1'b0);
      #(core_period * 0.37);
      vif.core_rst_n = 1'b0;
      wait (vif.pin_core_rst_n === 1'b0);
      if (!keep_queue)
        ports.queue.delete();
      ports.gap_left = 0;
      board.drop_all();
      table_ref.close_all(now_cycle);
      repeat (length) @(posedge vif.core_clk);
      #(core_period * 0.41);
      vif.core_rst_n = 1'b1;
    endtask

    task wait_ready(string step, int limit = 200);
      longint start = now_cycle;
      while (vif.seen_req_ready !== 1'b1) begin
        @(posedge vif.core_clk);
        if (now_cycle - start > limit) begin
          fail($sformatf("%s: req_ready not high %0d cycles after reset", step, limit));
          return;
        end
      end
    endtask

    // ==========================================================================
    // Every micro-TLB entry, then a 2 MB demap over all of them
    // ==========================================================================
    task check_every_entry(int space);
      pt_entry region[$];
      vpn_t    base;
      int      walks_before;
      int      hits_before;
      int      hits_after;
      int      seq;

      // 4 KB pages in one 2 MB region, with every low VPN nibble in use
      do
        base = random_vpn() & ~vpn_t'(511);
      while (table_ref.overlaps(asids[space], base, SIZE_2M));
      for (int i = 0; i < tlb_entries; i++)
        region.push_back(table_ref.add(asids[space], base | vpn_t'(7 * i + 1), SIZE_4K,
                                       random_ppn(), 1'b0));

      // an empty table takes the pages in order, one per entry
      quiesce("entries start");
      wait_demap(mmu.demap(KIND_DEMAP_ALL, '0, '0, SIZE_4K), "entries empty");
      foreach (region[i]) begin
        send_page(asids[space], region[i].base);
        drain("entries fill");
      end
      quiesce("entries fill");

      walks_before = mmu.walks_seen;
      counter_read(CNT_HITS, hits_before);
      foreach (region[i])
        send_page(asids[space], region[i].base);
      quiesce("entries hit");
      counter_read(CNT_HITS, hits_after);
      if (mmu.walks_seen != walks_before || hits_after - hits_before != tlb_entries)
        fail($sformatf("entries: %0d walks and %0d hits for %0d resident pages, expected 0 and %0d",
                       mmu.walks_seen - walks_before, hits_after - hits_before, tlb_entries,
                       tlb_entries));

      foreach (region[i])
        table_ref.remap(region[i], random_ppn(), 1'b0);
      seq = mmu.demap(KIND_DEMAP_PAGE, asids[space], base, SIZE_2M);
      wait_demap(seq, "entries 2 MB demap");
      walks_before = mmu.walks_seen;
      foreach (region[i])
        send_page(asids[space], region[i].base);
      quiesce("entries after demap");
      if (mmu.walks_seen - walks_before != tlb_entries)
        fail($sformatf("entries: %0d walks after a 2 MB demap of %0d resident pages",
                       mmu.walks_seen - walks_before, tlb_entries));
    endtask

    // ==========================================================================
    // Every pending-miss entry walked and answered
    // ==========================================================================
    task check_every_pmt_entry(pt_entry pages[$]);
      int         walks_before;
      int         errors_before;
      int         errors_after;
      logic [3:0] id;
      bit         seen[PMT_ENTRIES];

      quiesce("PMT entries start");
      wait_demap(mmu.demap(KIND_DEMAP_ALL, '0, '0, SIZE_4K), "PMT entries empty");
      counter_read(CNT_FILL_ERRORS, errors_before);
      walks_before = mmu.walks_seen;

      // walks are held until all sixteen entries are taken, then answered
      // one at a time so that each id is seen
      mmu.hold_walks = 1'b1;
      for (int i = 0; i < PMT_ENTRIES; i++)
        send_page(pages[i].asid, pages[i].base);
      wait_accepted();
      for (int step = 0; step < PMT_ENTRIES; step++) begin
        for (int wait_cycles = 0; wait_cycles < 400 && mmu.held_walks() == 0; wait_cycles++)
          cycles(1);
        for (int i = 0; i < PMT_ENTRIES; i++)
          if (mmu.find_walk(pages[i].asid, pages[i].base, id))
            seen[id] = 1'b1;
        mmu.release_one();
        cycles(20);
      end
      mmu.release_walks(1'b0);
      drain("PMT entries", 6000);
      quiesce("PMT entries");
      counter_read(CNT_FILL_ERRORS, errors_after);
      foreach (seen[i])
        if (!seen[i])
          fail($sformatf("PMT entries: no walk with id %0d for sixteen pending pages", i));
      if (mmu.walks_seen - walks_before != PMT_ENTRIES || errors_after != errors_before)
        fail($sformatf("PMT entries: %0d walks and %0d fill errors for %0d pending pages",
                       mmu.walks_seen - walks_before, errors_after - errors_before, PMT_ENTRIES));
    endtask

    // ==========================================================================
    // A demap against a SENT walk, in every pending-miss entry
    // ==========================================================================
    // The lower entries are taken by filler misses first, so the target's miss
    // allocates entry k. The fillers are then answered, which returns their
    // walk credits and lets the target's walk go out while it stays held.
    task check_stale_every_pmt_entry(int space, pt_entry fillers[$], pt_entry targets[$],
                                     inout int demaps);
      logic [7:0] asid = asids[space];

      for (int k = 0; k < PMT_ENTRIES; k++) begin
        pt_entry    target = targets[k];
        logic [3:0] id;
        bit         sent = 1'b0;
        int         walks_before;
        int         seq;

        // empty micro-TLB, so that every filler misses once
        quiesce("stale entries start");
        wait_demap(mmu.demap(KIND_DEMAP_ALL, '0, '0, SIZE_4K), "stale entries empty");
        demaps++;
        walks_before = mmu.walks_seen;

        // entries 0 to k-1, then the target in entry k
        mmu.hold_walks = 1'b1;
        for (int i = 0; i < k; i++)
          send_page(asid, fillers[i].base);
        wait_accepted();
        cycles(20);
        send_page(asid, target.base);
        wait_accepted();
        cycles(20);

        // answer the fillers until the target's walk is out
        for (int wait_cycles = 0; wait_cycles < 400 && !sent; wait_cycles++) begin
          for (int i = 0; i < k; i++)
            void'(mmu.answer_now(asid, fillers[i].base));
          cycles(1);
          sent = mmu.find_walk(asid, target.base, id);
        end
        if (!sent) begin
          fail($sformatf("stale entries: no walk for the miss behind %0d pending entries", k));
          mmu.release_walks(1'b1);
          drain("stale entries");
          continue;
        end
        if (id != 4'(k))
          fail($sformatf("stale entries: miss behind %0d pending entries walked with id %0d",
                         k, id));
        for (int wait_cycles = 0; wait_cycles < 400 &&
             (mmu.send_queue.size() != 0 || mmu.in_flight.size() != 0); wait_cycles++)
          cycles(1);

        // page table changed and demapped while the walk is SENT
        table_ref.remap(target, random_ppn(), 1'b0);
        seq = mmu.demap(KIND_DEMAP_PAGE, asid, target.base, target.size);
        demaps++;
        wait_demap(seq, "stale entries");

        // new misses walk again, then the old fill arrives and installs nothing
        for (int i = 0; i < 3; i++)
          send_page(asid, target.base);
        cycles(10);
        mmu.release_walks(1'b1);
        drain("stale entries");
        for (int i = 0; i < 3; i++)
          send_page(asid, target.base);
        drain("stale entries after");
        if (mmu.walks_seen - walks_before != k + 2)
          fail($sformatf("stale entries: %0d walks with the demapped miss in entry %0d, expected %0d",
                         mmu.walks_seen - walks_before, k, k + 2));
      end
      quiesce("stale entries");
    endtask

    // ==========================================================================
    // Page demap of size 3, from the link and from APB
    // ==========================================================================
    // The demap's VPN lies in another 64 KB block of the pages' 2 MB region,
    // so only a 2 MB compare removes them. An ASID demap first empties the
    // address space, so that each source starts from the same two entries.
    task check_size3_demap(inout int demaps);
      logic [7:0] asid      = 8'h3C;
      va_t        lane_va   = 48'h009A_5432_3BDB;
      vpn_t       demap_vpn = 36'h0_09A5_4245;
      pt_entry    entries[2];
      vpn_t       pages[2];
      vpn_t       first_page[$];
      ppn_t       new_ppns[2][2] = '{'{28'h0FE_DCBA, 28'h098_7650},
                                     '{28'h024_6813, 28'h013_5790}};

      // a 4 KB and a 64 KB page of 2 MB region 4D2A1
      entries[0] = table_ref.add(asid, lane_va[47:12], SIZE_4K, 28'h0AB_CDEF, 1'b0);
      entries[1] = table_ref.add(asid, 36'h0_09A5_43A0, SIZE_64K, 28'h012_3450, 1'b0);
      pages[0]   = lane_va[47:12];
      pages[1]   = 36'h0_09A5_43A7;
      first_page.push_back(pages[0]);

      for (int source = 0; source < 2; source++) begin
        string    step = (source == 0) ? "size 3 page demap from the link" :
                                         "size 3 page demap from APB";
        lsu_req_t request;
        int       walks_before[2];

        wait_demap(mmu.demap(KIND_DEMAP_ASID, asid, '0, SIZE_4K), step);
        demaps++;

        // both pages walked and installed
        foreach (pages[i])
          walks_before[i] = mmu.walks_of(asid, pages[i]);
        request = ordered_request(asid, first_page);
        request.va[0] = lane_va;
        send(request);
        send_page(asid, pages[1]);
        drain(step);
        foreach (pages[i])
          if (mmu.walks_of(asid, pages[i]) - walks_before[i] != 1)
            fail($sformatf("%s: page %09h walked %0d times to install it, expected 1", step,
                           pages[i], mmu.walks_of(asid, pages[i]) - walks_before[i]));

        // new mappings, then the demap
        foreach (entries[i])
          table_ref.remap(entries[i], new_ppns[source][i], 1'b0);
        if (source == 0)
          wait_demap(mmu.demap(KIND_DEMAP_PAGE, asid, demap_vpn, 2'd3), step);
        else
          apb_demap(KIND_DEMAP_PAGE, asid, demap_vpn, 2'd3, step);
        demaps++;

        // each page walked again for its new PPN
        foreach (pages[i])
          walks_before[i] = mmu.walks_of(asid, pages[i]);
        send(request);
        send_page(asid, pages[1]);
        drain(step);
        foreach (pages[i])
          if (mmu.walks_of(asid, pages[i]) - walks_before[i] != 1)
            fail($sformatf("%s: page %09h walked %0d times after the demap, expected 1", step,
                           pages[i], mmu.walks_of(asid, pages[i]) - walks_before[i]));
      end
      quiesce("size 3 page demap");
    endtask

    // ==========================================================================
    // Core reset against a core register access, at every phase
    // ==========================================================================
    task check_access_across_core_reset();
      logic [31:0] data;
      bit          error;
      bit          completed;

      for (int step = 0; step < 20; step++) begin
        fork
          apb.access(1'b0, REG_DEMAP_VPN, '0, data, error, completed);
          begin
            #(1.3 * real'(step));
            core_reset(8);
          end
        join
        if (!completed)
          fail($sformatf("access across core reset %0d did not end", step));
        else if (error && data != 32'h0)
          fail($sformatf("access across core reset %0d: pslverr with read data %08h", step, data));
        wait_ready("access across core reset");
        repeat (4) @(posedge vif.apb_clk);
        reg_write(REG_DEMAP_VPN, 32'h5A00_0000 + step);
        reg_expect(REG_DEMAP_VPN, 32'h5A00_0000 + step, 32'hFFFF_FFFF,
                   $sformatf("first access after core reset %0d", step));
      end
    endtask

    // ==========================================================================
    // Link responses while the core is in reset
    // ==========================================================================
    task check_link_ignored_in_reset(pt_entry target);
      int fills;
      int demaps;
      int errors;
      int walks_before;

      quiesce("link in reset start");
      send_page(target.asid, target.base);
      quiesce("link in reset warm");
      mmu.noise_vpn  = target.base;
      mmu.noise_asid = target.asid;
      fork
        core_reset(40);
        begin
          wait (vif.pin_core_rst_n === 1'b0);
          cycles(6);
          mmu.reset_noise = 1'b1;
          cycles(24);
          mmu.reset_noise = 1'b0;
        end
      join
      wait_ready("link in reset");
      cycles(40);
      counter_read(CNT_FILLS, fills);
      counter_read(CNT_DEMAPS, demaps);
      counter_read(CNT_FILL_ERRORS, errors);
      if (fills != 0 || demaps != 0 || errors != 0)
        fail($sformatf("link in reset: FILLS %0d DEMAPS %0d FILL_ERRORS %0d after reset, expected 0",
                       fills, demaps, errors));

      // the table is empty, so the page walks again and translates as mapped
      walks_before = mmu.walks_seen;
      send_page(target.asid, target.base);
      quiesce("link in reset after");
      if (mmu.walks_seen - walks_before != 1)
        fail($sformatf("link in reset: %0d walks for a page after reset, expected 1",
                       mmu.walks_seen - walks_before));
    endtask

    // ==========================================================================
    // Workload: sustained hits, throughput and latency
    // ==========================================================================
    task test_workload();
      pt_entry hot[$];
      int      space = 1;
      int      lookups = 0;
      int      passes = 0;
      int      requests = 0;
      int      in_cycles = 0;
      real     two_page_pct;
      real     multi_page_pct;
      longint  start_ns;
      vpn_t    pages[$];

      build_world();
      for (int i = 0; i < 4; i++) hot.push_back(large_pages[space][i]);
      for (int i = 0; i < 4; i++) hot.push_back(medium_pages[space][i]);
      for (int i = 0; i < 8; i++) hot.push_back(small_pages[space][i]);
      mmu.latency_min = 10;
      mmu.latency_max = 30;
      warm(asids[space], hot, "workload warm-up");
      quiesce("workload warm-up");
      counters_clear();

      // phase 1: one or two pages a request
      board.strict = 1'b1;
      board.timed  = 1'b1;
      for (int i = 0; i < 2000; i++) begin
        int count = 1 + int'($urandom_range(1));
        pick_pages(hot, count, pages);
        send_pages(asids[space], pages);
        lookups += count;
        passes++;
      end
      requests = 2000;
      start_ns = longint'($realtime);
      ports.measure       = 1'b1;
      ports.measure_first = -1;
      ports.measure_count = 0;
      wait_accepted();
      ports.measure = 1'b0;
      two_page_pct = 100.0 * real'(ports.measure_count) / real'(ports.measure_last - ports.measure_first + 1);
      drain("workload phase 1");

      // Phase 2: k = 1 to 16 pages. The passes of a long request can spread
      // over about three cycles each, so 32 single pages close the window
      // and every re-entry of the last long request falls inside it.
      for (int i = 0; i < 600; i++) begin
        int count = 1 + int'($urandom_range(15));
        pick_pages(hot, count, pages);
        send_pages(asids[space], pages);
        lookups   += count;
        passes    += (count + 1) / 2;
        in_cycles += (count + 1) / 2;
      end
      for (int i = 0; i < 32; i++) begin
        pick_pages(hot, 1, pages);
        send_pages(asids[space], pages);
        lookups++;
        passes++;
        in_cycles++;
      end
      requests += 632;
      ports.measure       = 1'b1;
      ports.measure_first = -1;
      ports.measure_count = 0;
      wait_accepted();
      ports.measure = 1'b0;
      multi_page_pct = 100.0 * real'(in_cycles) / real'(ports.measure_last - ports.measure_first + 1);
      drain("workload phase 2");
      $display("FIGURE sustained_start_ns %0d", start_ns);
      $display("FIGURE sustained_end_ns %0d", longint'($realtime));
      board.strict = 1'b0;
      board.timed  = 1'b0;

      counter_expect(CNT_REQUESTS, requests, "workload");
      counter_expect(CNT_LOOKUPS, lookups, "workload");
      counter_expect(CNT_HITS, lookups, "workload");
      counter_expect(CNT_TRANSFERS, passes, "workload");
      counter_expect(CNT_REPLAYS, passes - requests, "workload");
      counter_expect(CNT_WALKS, 0, "workload");
      counter_expect(CNT_MULTI_HITS, 0, "workload");

      $display("FIGURE two_page_throughput_pct %0.2f", two_page_pct);
      $display("FIGURE multi_page_throughput_pct %0.2f", multi_page_pct);
      $display("FIGURE hit_latency_cycles %0d", board.max_latency);
      if (board.timed_count == 0)
        fail("workload: no hit latency measured");
    endtask

    // ==========================================================================
    // Pick and tag-write hazards (design review R1, R2)
    // ==========================================================================
    task test_pick();
      pt_entry hot[$];
      pt_entry cold[$];
      pt_entry one[$];
      int      space = 0;
      int      leaders[$] = '{3, 16, 5, 9, 4, 16, 7, 3, 12, 15};
      vpn_t    pages[$];
      int      value;
      int      seq;

      build_world(80);
      for (int i = 0; i < 2; i++) hot.push_back(large_pages[space][i]);
      for (int i = 0; i < 6; i++) hot.push_back(small_pages[space][i]);
      mmu.latency_min = 6;
      mmu.latency_max = 24;
      warm(asids[space], hot, "pick warm-up");
      quiesce("pick warm-up");
      counters_clear();
      mmu.clear_statistics();

      // R1: a long request followed by back-to-back single-page hits
      board.strict        = 1'b1;
      board.timed         = 1'b1;
      board.latency_limit = HIT_LATENCY_LIMIT;
      foreach (leaders[i]) begin
        pick_pages(hot, leaders[i], pages);
        send_pages(asids[space], pages);
        for (int follower = 0; follower < 8; follower++) begin
          pick_pages(hot, 1, pages);
          send_pages(asids[space], pages);
        end
      end
      drain("R1 back-to-back");
      board.timed         = 1'b0;
      board.latency_limit = 0;

      // the same with the output port stalling
      ports.xl_ready_percent = 60;
      for (int i = 0; i < 40; i++) begin
        pick_pages(hot, 1 + int'($urandom_range(15)), pages);
        send_pages(asids[space], pages);
        for (int follower = 0; follower < 3; follower++) begin
          pick_pages(hot, 1, pages);
          send_pages(asids[space], pages);
        end
      end
      drain("R1 with stalls");
      ports.xl_ready_percent = 100;
      board.strict = 1'b0;

      // R2 b: two 4 KB pages of one 64 KB page fill back to back
      for (int round = 0; round < 3; round++) begin
        pt_entry entry = medium_pages[space][round];
        pages.delete();
        pages.push_back(entry.base | 36'h0);
        pages.push_back(entry.base | 36'h1);
        mmu.hold_walks = 1'b1;
        send_pages(asids[space], pages);
        for (int wait_cycles = 0; wait_cycles < 400 && mmu.held_walks() < 2; wait_cycles++)
          cycles(1);
        if (mmu.held_walks() != 2)
          fail($sformatf("R2 b: %0d walks for two missing pages, expected 2", mmu.held_walks()));
        mmu.release_walks(1'b1);
        drain("R2 b fills");
        one.delete();
        one.push_back(entry);
        for (int i = 0; i < 20; i++) begin
          pick_pages(one, 1 + int'($urandom_range(3)), pages);
          send_pages(asids[space], pages);
        end
        drain("R2 b hits");
      end

      // the same for sixteen 4 KB pages of one 2 MB page, four fills at a time
      begin
        pt_entry entry = large_pages[space][3];
        pages.delete();
        for (int i = 0; i < 16; i++)
          pages.push_back(entry.base | vpn_t'(i * 3));
        mmu.hold_walks = 1'b1;
        send(make_request(asids[space], pages, 16'hFFFF));
        for (int group = 0; group < 8 && board.outstanding() != 0; group++) begin
          for (int wait_cycles = 0; wait_cycles < 200 && mmu.held_walks() < WALK_CREDITS;
               wait_cycles++)
            cycles(1);
          mmu.release_walks(1'b1);
          mmu.hold_walks = 1'b1;
          cycles(20);
        end
        mmu.hold_walks = 1'b0;
        mmu.release_walks(1'b0);
        drain("R2 b large page");
        one.delete();
        one.push_back(entry);
        for (int i = 0; i < 20; i++) begin
          pick_pages(one, 2, pages);
          send_pages(asids[space], pages);
        end
        drain("R2 b large page hits");
      end

      // R2 a: a full micro-TLB, swept in order while new pages evict victims
      seq = mmu.demap(KIND_DEMAP_ALL, '0, '0, SIZE_4K);
      wait_demap(seq, "R2 a empty");
      cold = small_pages[space];
      for (int i = 0; i < tlb_entries; i++)
        send_page(asids[space], cold[i].base);
      drain("R2 a fill");
      mmu.latency_min = 2;
      mmu.latency_max = 12;
      for (int sweep = 0; sweep < 3; sweep++)
        for (int i = 0; i < tlb_entries; i += 2) begin
          pages.delete();
          pages.push_back(cold[i].base);
          if (i % 10 == 8)
            pages.push_back(cold[tlb_entries + ($urandom_range(cold.size() - tlb_entries - 1))].base);
          else
            pages.push_back(cold[(i + 1) % tlb_entries].base);
          send_pages(asids[space], pages);
        end
      drain("R2 a sweep");

      // R2 c: lookups right behind a demap of their own page
      for (int round = 0; round < 6; round++) begin
        pt_entry entry = (round % 3 == 2) ? large_pages[space][round % 2] : small_pages[space][round];
        int      kinds[3] = '{KIND_DEMAP_PAGE, KIND_DEMAP_ASID, KIND_DEMAP_ALL};
        logic [1:0] kind = 2'(kinds[round % 3]);
        one.delete();
        one.push_back(entry);
        warm(asids[space], one, "R2 c warm");
        for (int i = 0; i < 120; i++) begin
          pages.delete();
          pages.push_back(vpn_in(entry));
          send_pages(asids[space], pages);
        end
        while (ports.queue.size() > 80)
          cycles(1);
        table_ref.remap(entry, random_ppn(), 1'b0);
        // a 4 KB demap of a 2 MB page must still remove it
        seq = mmu.demap(kind, asids[space], vpn_in(entry), SIZE_4K);
        wait_demap(seq, "R2 c");
        drain("R2 c");
      end

      quiesce("pick");
      counter_expect(CNT_MULTI_HITS, 0, "R2 multi-hit count");
      counter_expect(CNT_FILL_ERRORS, 0, "pick");
      counter_read(CNT_WALKS, value);
      if (value != mmu.walks_seen)
        fail($sformatf("pick: WALKS reads %0d, %0d walks seen", value, mmu.walks_seen));

      check_every_entry(space);
    endtask

    // ==========================================================================
    // Pending-miss table full (design review R3, R7, A1)
    // ==========================================================================
    task test_pmt();
      pt_entry hot[$];
      pt_entry cold[$];
      int      space = 2;
      int      next_cold = 0;
      vpn_t    pages[$];
      pt_entry stream[$];
      int      replays_before;
      int      replays_after;
      int      walks_before;
      int      accepted_hits;
      int      offered;
      longint  start;

      build_world(280);
      for (int i = 0; i < 2; i++) hot.push_back(large_pages[space][i]);
      for (int i = 0; i < 6; i++) hot.push_back(small_pages[space][i]);
      for (int i = 6; i < small_pages[space].size(); i++) cold.push_back(small_pages[space][i]);
      mmu.latency_min = 10;
      mmu.latency_max = 30;
      warm(asids[space], hot, "pmt warm-up");
      quiesce("pmt warm-up");

      // R3: 16-page requests, half hits and half misses, with the table full
      mmu.latency_min = 40;
      mmu.latency_max = 160;
      ports.xl_ready_percent = 80;
      for (int round = 0; round < 6; round++) begin
        vpn_t hits[$];
        pick_pages(hot, 8, hits);
        pages = hits;
        for (int i = 0; i < 8; i++)
          pages.push_back(cold[next_cold++].base);
        pages.shuffle();
        send(make_request(asids[space], pages, 16'hFFFF));
        pick_pages(hot, 1, hits);
        send_pages(asids[space], hits);
      end
      drain("R3 mixed");
      for (int round = 0; round < 4; round++) begin
        pages.delete();
        for (int i = 0; i < 16; i++)
          pages.push_back(cold[next_cold++].base);
        send(make_request(asids[space], pages, 16'hFFFF));
      end
      drain("R3 all misses");
      ports.xl_ready_percent = 100;
      quiesce("R3");

      // R7: table full and four 16-page slots waiting for any entry. With
      // every walk held, a single fill frees one entry, which wakes only the
      // oldest waiting slot (8 passes) besides the slot waiting on that entry.
      mmu.latency_min = 100;
      mmu.latency_max = 140;
      mmu.hold_walks  = 1'b1;
      for (int i = 0; i < PMT_ENTRIES; i++)
        send_page(asids[space], cold[next_cold++].base);
      wait_accepted();
      for (int round = 0; round < 4; round++) begin
        pages.delete();
        for (int i = 0; i < 16; i++)
          pages.push_back(cold[next_cold++].base);
        send(make_request(asids[space], pages, 16'hFFFF));
      end
      wait_accepted();
      cycles(60);
      counter_read(CNT_REPLAYS, replays_before);
      mmu.release_one();
      cycles(200);
      counter_read(CNT_REPLAYS, replays_after);
      $display("R7 one freed entry: %0d replay passes", replays_after - replays_before);
      if (replays_after - replays_before > 12)
        fail($sformatf("R7: one freed PMT entry gave %0d replay passes, expected 9 (the oldest slot waiting for any entry and the slot waiting on the entry)",
                       replays_after - replays_before));

      // the same with hits offered while the walks come back
      mmu.release_walks(1'b0);
      accepted_hits = 0;
      offered = 0;
      start = now_cycle;
      stream.push_back(hot[0]);
      stream.push_back(hot[1]);
      for (int i = 0; i < 1200; i++) begin
        int accepted_before = ports.accepted_total;
        if (ports.queue.size() < 2) begin
          pick_pages(stream, 1, pages);
          send_pages(asids[space], pages);
        end
        cycles(1);
        if (ports.offering)
          offered++;
        if (ports.accepted_total != accepted_before)
          accepted_hits++;
      end
      $display("R7 hit requests accepted in %0d of %0d cycles offered", accepted_hits, offered);
      if (accepted_hits * 4 < offered)
        fail($sformatf("R7: new hits accepted in only %0d of %0d cycles with slots waiting for any entry",
                       accepted_hits, offered));
      drain("R7", 60000);
      quiesce("R7");

      // all 64 replay slots in use: req_ready falls and nothing is lost
      mmu.latency_min = 20;
      mmu.latency_max = 60;
      mmu.hold_walks  = 1'b1;
      for (int i = 0; i < SLOTS + 16; i++)
        send_page(asids[space], cold[next_cold + i % 24].base);
      next_cold += 24;
      for (int wait_cycles = 0; wait_cycles < 400 && ports.queue.size() != 0; wait_cycles++)
        cycles(1);
      cycles(50);
      if (board.outstanding() != SLOTS || ports.idle())
        fail($sformatf("all slots busy: %0d requests accepted with every walk held, %0d waiting",
                       board.outstanding(), ports.queue.size()));
      mmu.release_walks(1'b0);
      drain("all slots busy");
      quiesce("all slots busy");

      // A1: sixteen pages pending, then 18 requests to another page, then
      // nothing. An empty micro-TLB keeps fills from evicting each other, so
      // the walk count is exact.
      wait_demap(mmu.demap(KIND_DEMAP_ALL, '0, '0, SIZE_4K), "A1 empty");
      mmu.latency_min = 20;
      mmu.latency_max = 60;
      mmu.hold_walks  = 1'b1;
      for (int i = 0; i < PMT_ENTRIES; i++)
        send_page(asids[space], cold[next_cold++].base);
      wait_accepted();
      for (int wait_cycles = 0; wait_cycles < 300 && mmu.held_walks() < WALK_CREDITS; wait_cycles++)
        cycles(1);
      cycles(30);
      walks_before = mmu.walks_seen;
      for (int i = 0; i < 18; i++)
        send_page(asids[space], cold[next_cold].base);
      next_cold++;
      wait_accepted();
      cycles(50);
      mmu.release_walks(1'b0);
      drain("A1 stranded wait-any slots");
      quiesce("A1");
      if (mmu.walks_seen - walks_before != PMT_ENTRIES + 1 - WALK_CREDITS)
        fail($sformatf("A1: %0d walks after the 18 requests, expected %0d (one for their page)",
                       mmu.walks_seen - walks_before, PMT_ENTRIES + 1 - WALK_CREDITS));

      stream.delete();
      for (int i = 0; i < PMT_ENTRIES; i++)
        stream.push_back(cold[next_cold++]);
      check_every_pmt_entry(stream);
    endtask

    // ==========================================================================
    // Demaps (design review R4, A2, A4)
    // ==========================================================================
    task test_demap();
      pt_entry hot[$];
      pt_entry cold[$];
      int      space = 3;
      int      next_cold = 0;
      vpn_t    pages[$];
      int      seq;
      int      demaps = 0;
      int      walks_before;
      logic [31:0] status;
      logic [31:0] unused;
      bit      error;

      build_world(120);
      for (int i = 0; i < 2; i++) hot.push_back(large_pages[space][i]);
      for (int i = 0; i < 2; i++) hot.push_back(medium_pages[space][i]);
      for (int i = 0; i < 8; i++) hot.push_back(small_pages[space][i]);
      for (int i = 8; i < small_pages[space].size(); i++) cold.push_back(small_pages[space][i]);
      mmu.latency_min = 8;
      mmu.latency_max = 30;
      warm(asids[space], hot, "demap warm-up");
      quiesce("demap warm-up");
      counters_clear();
      mmu.clear_statistics();

      // R4 and A4: hit, demap of its page with xl_ready low, then a fill
      for (int round = 0; round < 3; round++) begin
        pt_entry target = hot[4 + round];
        wait_link_quiet("R4 start");
        mmu.hold_walks = 1'b1;
        send_page(asids[space], cold[next_cold++].base);
        for (int wait_cycles = 0; wait_cycles < 200 && mmu.held_walks() < 1; wait_cycles++)
          cycles(1);
        ports.xl_ready_percent = 0;
        for (int i = 0; i < 6; i++)
          send_page(asids[space], vpn_in(target));
        cycles(30);
        table_ref.remap(target, random_ppn(), round == 2);
        seq = mmu.demap(KIND_DEMAP_PAGE, asids[space], target.base, target.size);
        demaps++;
        cycles(2);
        mmu.release_walks(1'b1);
        cycles(60);
        if (mmu.demap_complete(seq))
          fail("R4: demap credit returned while translations picked before it wait at the xl_ port");
        if (mmu.in_flight.size() != 2)
          fail($sformatf("A4: %0d of the demap and the fill behind it still uncredited, expected 2",
                         mmu.in_flight.size()));
        ports.xl_ready_percent = 100;
        wait_demap(seq, "R4");
        for (int i = 0; i < 4; i++)
          send_page(asids[space], vpn_in(target));
        drain("R4");
      end

      // A2: demap while the walk for the page is SENT
      for (int round = 0; round < 4; round++) begin
        pt_entry target = (round == 3) ? large_pages[space][2] : cold[next_cold];
        logic [1:0] kind = (round == 1) ? KIND_DEMAP_ASID : (round == 2) ? KIND_DEMAP_ALL :
                           KIND_DEMAP_PAGE;
        vpn_t vpn = vpn_in(target);
        next_cold++;
        walks_before = mmu.walks_seen;
        mmu.hold_walks = 1'b1;
        send_page(asids[space], vpn);
        for (int wait_cycles = 0; wait_cycles < 200 && mmu.held_walks() < 1; wait_cycles++)
          cycles(1);
        table_ref.remap(target, random_ppn(), 1'b0);
        seq = mmu.demap(kind, asids[space], target.base, target.size);
        demaps++;
        wait_demap(seq, "A2");
        // the stale fill arrives after the demap has completed
        for (int i = 0; i < 3; i++)
          send_page(asids[space], vpn);
        cycles(10);
        mmu.release_walks(1'b1);
        drain("A2");
        for (int i = 0; i < 3; i++)
          send_page(asids[space], vpn);
        drain("A2 after");
        if (mmu.walks_seen - walks_before != 2)
          fail($sformatf("A2: %0d walks for a page demapped while its walk was sent, expected 2",
                         mmu.walks_seen - walks_before));
      end
      quiesce("A2");

      // A2 with the miss in each pending-miss entry
      begin
        pt_entry fillers[$];
        pt_entry targets[$];
        for (int i = 0; i < PMT_ENTRIES - 1; i++)
          fillers.push_back(cold[next_cold++]);
        for (int i = 0; i < PMT_ENTRIES; i++)
          targets.push_back(cold[next_cold++]);
        check_stale_every_pmt_entry(space, fillers, targets, demaps);
        warm(asids[space], hot, "stale entries warm-up");
        quiesce("stale entries warm-up");
      end

      // A demap leaves a WAIT entry alone: its walk is sent later and reads
      // the new page table, so the page is walked once.
      begin
        pt_entry targets[$];
        wait_link_quiet("WAIT entry");
        for (int i = 0; i <= WALK_CREDITS; i++)
          targets.push_back(cold[next_cold++]);
        walks_before = mmu.walks_seen;
        mmu.hold_walks = 1'b1;
        foreach (targets[i])
          send_page(asids[space], targets[i].base);
        for (int wait_cycles = 0; wait_cycles < 200 && mmu.held_walks() < WALK_CREDITS;
             wait_cycles++)
          cycles(1);
        cycles(20);
        table_ref.remap(targets[WALK_CREDITS], random_ppn(), 1'b0);
        seq = mmu.demap(KIND_DEMAP_PAGE, asids[space], targets[WALK_CREDITS].base, 2'd3);
        demaps++;
        wait_demap(seq, "WAIT entry");
        mmu.release_walks(1'b0);
        drain("WAIT entry");
        if (mmu.walks_seen - walks_before != WALK_CREDITS + 1)
          fail($sformatf("demap against a WAIT entry: %0d walks for %0d pages",
                         mmu.walks_seen - walks_before, WALK_CREDITS + 1));
      end

      // DEMAP_CMD while DEMAP_BUSY, and APB demap completion
      begin
        pt_entry target = hot[1];
        ports.xl_ready_percent = 0;
        for (int i = 0; i < 6; i++)
          send_page(asids[space], vpn_in(target));
        cycles(20);
        table_ref.remap(target, random_ppn(), 1'b0);
        apb_demap(KIND_DEMAP_PAGE, asids[space], target.base, target.size, "APB demap", 1'b0);
        demaps++;
        reg_read(REG_STATUS, status);
        if (!status[0])
          fail("APB demap: DEMAP_BUSY clear while translations picked before it wait at the xl_ port");
        reg_access(1'b1, REG_DEMAP_CMD, {6'b0, KIND_DEMAP_ALL, 24'h0}, unused, error);
        if (!error)
          fail("DEMAP_CMD written while DEMAP_BUSY = 1 did not end with pslverr");
        ports.xl_ready_percent = 100;
        apb_demap_wait(demap_seq_next - 1, "APB demap");
        for (int i = 0; i < 4; i++)
          send_page(asids[space], vpn_in(target));
        drain("APB demap");
      end

      check_size3_demap(demaps);

      // mixed traffic with demaps of every kind from both sources
      ports.xl_ready_percent = 75;
      mmu.latency_min = 4;
      mmu.latency_max = 60;
      for (int round = 0; round < 24; round++) begin
        pt_entry pool[$] = hot;
        for (int i = 0; i < 6; i++)
          pool.push_back(cold[(next_cold + round * 3 + i) % cold.size()]);
        for (int i = 0; i < 30; i++) begin
          pick_pages(pool, 1 + int'($urandom_range(3)), pages);
          send_pages(asids[space], pages, $urandom_range(2));
        end
        cycles(20 + $urandom_range(40));
        begin
          pt_entry target = pool[$urandom_range(pool.size() - 1)];
          int      pick = $urandom_range(9);
          table_ref.remap(target, random_ppn(), $urandom_range(7) == 0);
          if (pick < 2)
            apb_demap(KIND_DEMAP_PAGE, asids[space], vpn_in(target), SIZE_4K, "mixed APB demap");
          else if (pick < 6)
            seq = mmu.demap(KIND_DEMAP_PAGE, asids[space], vpn_in(target), 2'($urandom_range(2)));
          else if (pick < 8)
            seq = mmu.demap(KIND_DEMAP_ASID, asids[space], '0, SIZE_4K);
          else
            seq = mmu.demap(KIND_DEMAP_ALL, '0, '0, SIZE_4K);
          demaps++;
        end
      end
      drain("mixed demaps");
      ports.xl_ready_percent = 100;
      quiesce("demap");

      counter_expect(CNT_DEMAPS, demaps, "demap");
      counter_expect(CNT_WALKS, mmu.walks_seen, "demap");
      counter_expect(CNT_FILLS, mmu.fills_sent, "demap");
      counter_expect(CNT_FILL_ERRORS, 0, "demap");
      counter_expect(CNT_MULTI_HITS, 0, "demap");
    endtask

    // ==========================================================================
    // Resets in mid-traffic (design review R6) and APB reset alone
    // ==========================================================================
    task random_traffic(pt_entry pool[$], logic [7:0] asid, int count);
      vpn_t pages[$];
      for (int i = 0; i < count; i++) begin
        pick_pages(pool, 1 + int'($urandom_range(4)), pages);
        send_pages(asid, pages, $urandom_range(3));
      end
    endtask

    task test_reset();
      pt_entry pool[$];
      pt_entry cold[$];
      int      space = 0;
      int      next_cold = 0;
      int      seq;
      int      value;
      logic [31:0] data;
      bit      error;
      bit      completed;

      build_world(100);
      for (int i = 0; i < 2; i++) pool.push_back(large_pages[space][i]);
      for (int i = 0; i < 2; i++) pool.push_back(medium_pages[space][i]);
      for (int i = 0; i < 12; i++) pool.push_back(small_pages[space][i]);
      for (int i = 0; i < 2; i++) pool.push_back(fault_pages[space][i]);
      for (int i = 12; i < small_pages[space].size(); i++) cold.push_back(small_pages[space][i]);
      mmu.latency_min = 4;
      mmu.latency_max = 40;

      // core reset in mid-traffic, three times at different phases
      for (int round = 0; round < 3; round++) begin
        pt_entry target = pool[round];
        reg_write(REG_DEMAP_VPN, 32'h1357_9BDF);
        ports.xl_ready_percent = 80;
        random_traffic(pool, asids[space], 200);
        cycles(300 + 57 * round);
        table_ref.remap(target, random_ppn(), 1'b0);
        seq = mmu.demap(KIND_DEMAP_PAGE, asids[space], target.base, target.size);
        cycles(3 + round);
        #(core_period * 0.13 * real'(round));
        core_reset(6 + 11 * round);

        // The first cycles allowed: a miss on the request port, and on the
        // link a demap and then, with no credit back, three more. Four walks
        // then leave with no walk credit back.
        mmu.hold_walks = 1'b1;
        for (int i = 0; i < WALK_CREDITS; i++)
          send_page(asids[space], cold[next_cold++].base);
        for (int i = 0; i < RESP_CREDITS; i++)
          void'(mmu.demap(KIND_DEMAP_PAGE, asids[space], pool[4 + i].base, pool[4 + i].size));
        wait_ready("R6");
        cycles(2);
        if (ports.first_accept_after_rise != ports.first_ready_after_rise)
          fail($sformatf("R6: first request accepted at cycle %0d, req_ready first high at %0d",
                         ports.first_accept_after_rise, ports.first_ready_after_rise));
        for (int wait_cycles = 0; wait_cycles < 200 && mmu.held_walks() < WALK_CREDITS;
             wait_cycles++)
          cycles(1);
        if (mmu.held_walks() != WALK_CREDITS)
          fail($sformatf("R6: %0d walks after reset with no credit returned, expected %0d",
                         mmu.held_walks(), WALK_CREDITS));
        mmu.release_walks(1'b0);
        drain("R6 first misses");
        random_traffic(pool, asids[space], 60);
        drain("R6 after reset");
        quiesce("R6");
        reg_expect(REG_DEMAP_VPN, 32'h0, 32'hFFFF_FFFF, "core register after core reset");
        counter_expect(CNT_REQUESTS, 60 + WALK_CREDITS, "REQUESTS after core reset");
        counter_expect(CNT_DEMAPS, RESP_CREDITS, "DEMAPS after core reset");
      end

      // an APB access in flight when the core enters reset still ends
      fork
        apb.access(1'b0, REG_CTRL, '0, data, error, completed);
        begin
          cycles(3);
          core_reset(20);
        end
      join
      if (!completed)
        fail("APB access in flight across a core reset did not end");
      else if (!error && data != 32'h1)
        fail($sformatf("APB read of CTRL across a core reset returned %08h without pslverr", data));
      wait_ready("core reset during APB access");
      check_access_across_core_reset();
      check_link_ignored_in_reset(cold[next_cold++]);

      // APB reset alone, in mid-access and with core traffic running
      for (int round = 0; round < 2; round++) begin
        reg_write(REG_DEMAP_VPN, 32'h2468_ACE0 + round);
        counters_clear();
        ports.xl_ready_percent = 70;
        random_traffic(pool, asids[space], 300);
        cycles(100);
        fork
          apb.access(1'b0, (round == 0) ? REG_DEMAP_VPN : REG_COUNTER, '0, data, error, completed);
          begin
            repeat (2 + round) @(posedge vif.apb_clk);
            #(1.7);
            vif.apb_rst_n = 1'b0;
            note("RESET apb low");
            apb.cancel();
          end
        join
        repeat (6) @(posedge vif.apb_clk);
        // the next access has its setup phase on the first edge after the release
        #2.0;
        vif.apb_rst_n = 1'b1;
        note("RESET apb high");
        // the first access reads a core register once and ID, answered on
        // the APB side, once
        apb.access(1'b0, (round == 0) ? REG_CTRL : REG_ID, '0, data, error, completed, 1'b1);
        if (!completed || error || (round == 0 && data != 32'h1) ||
            (round == 1 && (data[31:24] != 8'h47 || data[15:8] != 8'd16)))
          fail($sformatf("first access after APB reset: completed %0d pslverr %0d, %03h reads %08h",
                         completed, error, (round == 0) ? REG_CTRL : REG_ID, data));
        reg_expect(REG_DEMAP_VPN, 32'h2468_ACE0 + round, 32'hFFFF_FFFF,
                   "core register across APB reset");
        reg_write(REG_DEMAP_VPN, 32'h0F0F_5A5A);
        reg_expect(REG_DEMAP_VPN, 32'h0F0F_5A5A, 32'hFFFF_FFFF, "write after APB reset");
        drain("APB reset traffic");
        quiesce("APB reset");
        counter_read(CNT_REQUESTS, value);
        if (value != 300)
          fail($sformatf("REQUESTS reads %0d across an APB reset, expected 300", value));
        ports.xl_ready_percent = 100;
      end
    endtask

    // ==========================================================================
    // Registers, counters, bypass, enable, error injection, fill errors
    // ==========================================================================
    // xl_ready low and hits offered until req_ready has stayed low for 20 cycles
    task hold_pipeline(logic [7:0] asid, vpn_t vpn, int requests, string step);
      int low_cycles = 0;
      ports.xl_ready_percent = 0;
      for (int i = 0; i < requests; i++)
        send_page(asid, vpn);
      for (int wait_cycles = 0; wait_cycles < 400 && low_cycles < 20; wait_cycles++) begin
        cycles(1);
        low_cycles = (ports.offering && vif.seen_req_ready === 1'b0) ? low_cycles + 1 : 0;
      end
      if (low_cycles < 20)
        fail($sformatf("%s: req_ready did not stay low with xl_ready low and a request offered",
                       step));
    endtask

    task test_registers();
      pt_entry hot[$];
      pt_entry cold[$];
      int      space = 1;
      int      next_cold = 0;
      vpn_t    pages[$];
      logic [31:0] data;
      logic [31:0] id;
      bit      error;
      int      walks_before;
      int      fill_errors = 0;
      int      value;
      int      lookups_before;
      logic [11:0] unmapped[10] = '{12'h018, 12'h020, 12'h03C, 12'h074, 12'h100, 12'hFFC,
                                    12'h002, 12'h015, 12'h041, 12'h00B};
      logic [31:0] patterns[5] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0001, 32'h0};

      // reset values
      reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL reset value");
      reg_expect(REG_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS after reset");
      reg_expect(REG_DEMAP_VPN, 32'h0, 32'hFFFF_FFFF, "DEMAP_VPN reset value");
      reg_expect(REG_DEMAP_CMD, 32'h0, 32'hFFFF_FFFF, "DEMAP_CMD reset value");
      reg_expect(REG_ERR_INJECT, 32'h0, 32'hFFFF_FFFF, "ERR_INJECT reset value");
      for (int index = 0; index < COUNTERS; index++)
        counter_expect(index, 0, "counter reset value");

      // read and write
      foreach (patterns[i]) begin
        reg_write(REG_DEMAP_VPN, patterns[i]);
        reg_expect(REG_DEMAP_VPN, patterns[i], 32'hFFFF_FFFF, "DEMAP_VPN");
      end
      // bits outside the fields read 0
      reg_write(REG_DEMAP_CMD, 32'hFCFF_FFFF);
      reg_expect(REG_DEMAP_CMD, 32'h0003_FF0F, 32'hFFFF_FFFF, "DEMAP_CMD with KIND 0");
      reg_write(REG_DEMAP_CMD, 32'h0001_A503);
      reg_expect(REG_DEMAP_CMD, 32'h0001_A503, 32'hFFFF_FFFF, "DEMAP_CMD with KIND 0");
      reg_expect(REG_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS after DEMAP_CMD with KIND 0");
      reg_write(REG_CTRL, 32'hFFFF_FFFF);
      reg_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL");
      reg_write(REG_CTRL, 32'h1);
      reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL");
      if (revision == 0) begin
        reg_write(REG_ERR_INJECT, 32'hFFFF_FFFE);
        reg_expect(REG_ERR_INJECT, 32'h0, 32'hFFFF_FFFF, "ERR_INJECT in the base revision");
      end else begin
        reg_write(REG_ERR_INJECT, 32'hFFFF_FFE0);
        reg_expect(REG_ERR_INJECT, 32'h0, 32'hFFFF_FFFF, "ERR_INJECT bits above 4 in ras");
      end
      reg_read(REG_ID, id);
      reg_write(REG_ID, ~id);
      reg_expect(REG_ID, id, 32'hFFFF_FFFF, "ID after a write");
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS after a write");
      counter_expect(CNT_DEMAPS, 0, "DEMAP_CMD with KIND 0 starts nothing");

      // unmapped and unaligned addresses: error, read 0, write ignored
      reg_write(REG_DEMAP_VPN, 32'h1234_5678);
      foreach (unmapped[i]) begin
        reg_access(1'b0, unmapped[i], '0, data, error);
        if (!error || data != '0)
          fail($sformatf("read of unmapped %03h: pslverr %0d data %08h", unmapped[i], error, data));
        reg_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, error);
        if (!error)
          fail($sformatf("write of unmapped %03h without pslverr", unmapped[i]));
      end
      reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after writes to unmapped addresses");
      reg_expect(REG_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS after writes to unmapped addresses");
      reg_expect(REG_DEMAP_VPN, 32'h1234_5678, 32'hFFFF_FFFF,
                 "DEMAP_VPN after writes to unmapped addresses");
      reg_expect(REG_DEMAP_CMD, 32'h0001_A503, 32'hFFFF_FFFF,
                 "DEMAP_CMD after writes to unmapped addresses");
      reg_expect(REG_ERR_INJECT, 32'h0, 32'hFFFF_FFFF, "ERR_INJECT after writes to unmapped addresses");
      counter_expect(CNT_DEMAPS, 0, "no demap from writes to unmapped addresses");

      // known state for what follows, whatever the writes above did
      reg_write(REG_CTRL, 32'h1);
      reg_write(REG_ERR_INJECT, 32'h0);
      wait_link_quiet("unmapped addresses");
      for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles += 100) begin
        reg_read(REG_STATUS, data);
        if (!data[0])
          break;
      end

      build_world(80);
      for (int i = 0; i < 2; i++) hot.push_back(large_pages[space][i]);
      for (int i = 0; i < 4; i++) hot.push_back(small_pages[space][i]);
      for (int i = 4; i < small_pages[space].size(); i++) cold.push_back(small_pages[space][i]);
      mmu.latency_min = 8;
      mmu.latency_max = 20;

      // exact counts for one miss
      counters_clear();
      mmu.clear_statistics();
      for (int index = 0; index < COUNTERS; index++)
        counter_expect(index, 0, "counter after clear");
      send_page(asids[space], cold[next_cold++].base);
      quiesce("single miss");
      counter_expect(CNT_REQUESTS, 1, "single miss");
      counter_expect(CNT_LOOKUPS, 2, "single miss");
      counter_expect(CNT_HITS, 1, "single miss");
      counter_expect(CNT_ALLOCATIONS, 1, "single miss");
      counter_expect(CNT_MERGES, 0, "single miss");
      counter_expect(CNT_WALKS, 1, "single miss");
      counter_expect(CNT_FILLS, 1, "single miss");
      counter_expect(CNT_TRANSFERS, 1, "single miss");
      counter_expect(CNT_REPLAYS, 1, "single miss");
      reg_expect(REG_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS when idle");

      // two requests merging into one walk
      counters_clear();
      mmu.hold_walks = 1'b1;
      send_page(asids[space], cold[next_cold].base);
      send_page(asids[space], cold[next_cold].base);
      next_cold++;
      wait_accepted();
      cycles(20);
      reg_read(REG_STATUS, data);
      if (data[1])
        fail("STATUS.IDLE set with a walk outstanding");
      mmu.release_walks(1'b0);
      quiesce("merge");
      counter_expect(CNT_REQUESTS, 2, "merge");
      counter_expect(CNT_LOOKUPS, 4, "merge");
      counter_expect(CNT_HITS, 2, "merge");
      counter_expect(CNT_ALLOCATIONS, 1, "merge");
      counter_expect(CNT_MERGES, 1, "merge");
      counter_expect(CNT_WALKS, 1, "merge");
      counter_expect(CNT_REPLAYS, 2, "merge");
      counter_expect(CNT_TRANSFERS, 2, "merge");

      // error injection: the next fill has bad parity, its first hit misses
      warm(asids[space], hot, "registers warm-up");
      quiesce("registers warm-up");
      counters_clear();
      reg_write(REG_ERR_INJECT, 32'h1);
      reg_expect(REG_ERR_INJECT, 32'h1, 32'h1, "ERR_INJECT before a fill");
      send_page(asids[space], cold[next_cold].base);
      quiesce("parity fill");
      reg_expect(REG_ERR_INJECT, 32'h0, 32'h1, "ERR_INJECT after its fill");
      send_page(asids[space], cold[next_cold].base);
      quiesce("parity hit");
      counter_expect(CNT_PARITY_ERRORS, 1, "parity injection");
      counter_expect(CNT_WALKS, 2, "parity injection");
      send_page(asids[space], cold[next_cold].base);
      quiesce("parity repaired");
      counter_expect(CNT_PARITY_ERRORS, 1, "parity injection");
      counter_expect(CNT_WALKS, 2, "parity injection");
      next_cold++;

      // bypass: PA = VA, no lookups and no walks
      counter_read(CNT_LOOKUPS, lookups_before);
      walks_before = mmu.walks_seen;
      set_bypass(1'b1);
      ports.xl_ready_percent = 70;
      for (int i = 0; i < 60; i++) begin
        pt_entry pool[$] = '{cold[next_cold + i % 8], fault_pages[space][0], hot[0]};
        pick_pages(pool, 1 + int'($urandom_range(2)), pages);
        if (i % 7 == 3)
          pages.push_back(unmapped_vpns[space][0]);
        send_pages(asids[space], pages, $urandom_range(2));
      end
      drain("bypass");
      quiesce("bypass");
      set_bypass(1'b0);
      ports.xl_ready_percent = 100;
      counter_expect(CNT_LOOKUPS, lookups_before, "bypass");
      if (mmu.walks_seen != walks_before)
        fail("bypass: walks were sent");

      // The first pass misses with BYPASS = 0 and the replay after the fill
      // runs in bypass, so only the first pass counts.
      begin
        string step = "replay in bypass";
        vpn_t  page[$];
        int    replays_before;
        int    transfers_before;
        page.push_back(cold[next_cold++].base);
        counter_read(CNT_LOOKUPS, lookups_before);
        counter_read(CNT_REPLAYS, replays_before);
        counter_read(CNT_TRANSFERS, transfers_before);
        mmu.hold_walks = 1'b1;
        send(make_request(asids[space], page, 16'hC3C3));
        wait_held(1, step);
        set_bypass(1'b1);
        mmu.release_walks(1'b1);
        quiesce(step);
        counter_expect(CNT_LOOKUPS, lookups_before + 1, step);
        counter_expect(CNT_REPLAYS, replays_before, step);
        counter_expect(CNT_TRANSFERS, transfers_before + 1, step);
        set_bypass(1'b0);
      end

      // enable: no request accepted while CTRL.ENABLE = 0, replays still finish
      mmu.hold_walks = 1'b1;
      send_page(asids[space], cold[next_cold++].base);
      wait_accepted();
      reg_write(REG_CTRL, 32'h0);
      ports.accept_forbidden      = 1'b1;
      ports.accept_forbidden_from = now_cycle + 4;
      for (int i = 0; i < 10; i++)
        send_page(asids[space], vpn_in(hot[i % hot.size()]));
      mmu.release_walks(1'b0);
      cycles(300);
      if (board.outstanding() != 0)
        fail("a request accepted before CTRL.ENABLE fell did not finish while disabled");
      ports.accept_forbidden = 1'b0;
      reg_write(REG_CTRL, 32'h1);
      drain("enable");

      // ENABLE cleared while the pipeline is held, then xl_ready raised
      // 0 to 15 cycles after the write has completed
      begin
        pt_entry target = hot[2];
        int      delays[6] = '{0, 3, 6, 9, 12, 15};
        send_page(asids[space], vpn_in(target));
        drain("enable against a held pipeline");
        foreach (delays[round]) begin
          string step = $sformatf("enable against a held pipeline, round %0d", round);
          int    forbidden_before = ports.forbidden_accepts;
          hold_pipeline(asids[space], vpn_in(target), 16, step);
          reg_write(REG_CTRL, 32'h0);
          ports.accept_forbidden      = 1'b1;
          ports.accept_forbidden_from = now_cycle + 1;
          cycles(delays[round]);
          ports.xl_ready_percent = 100;
          cycles(60);
          if (ports.forbidden_accepts != forbidden_before)
            fail($sformatf("%s: %0d requests accepted after CTRL.ENABLE = 0 completed, xl_ready raised %0d cycles later",
                           step, ports.forbidden_accepts - forbidden_before, delays[round]));
          ports.accept_forbidden = 1'b0;
          reg_write(REG_CTRL, 32'h1);
          drain(step);
        end
      end

      // Requests accepted while a translation waits at the xl_ port count
      // at once, not when the pipeline moves on.
      begin
        string   step = "requests behind a held translation";
        pt_entry target = hot[3];
        int      requests_before;
        int      accepted_before;
        counter_read(CNT_REQUESTS, requests_before);
        accepted_before = ports.accepted_total;
        send_page(asids[space], vpn_in(target));
        drain(step);
        hold_pipeline(asids[space], vpn_in(target), 14, step);
        cycles(80);
        counter_expect(CNT_REQUESTS, requests_before + ports.accepted_total - accepted_before,
                       step);
        ports.xl_ready_percent = 100;
        drain(step);
        counter_expect(CNT_REQUESTS, requests_before + 15, {step, ", drained"});
      end

      // fill errors: counted, nothing changes, credit returned
      quiesce("fill errors");
      counters_clear();
      mmu.clear_statistics();
      begin
        pt_entry target = cold[next_cold];
        pt_entry other  = cold[next_cold + 1];
        logic [3:0] id_sent;
        next_cold += 2;
        // an id with no walk outstanding
        mmu.bad_fill(4'd5, target.base, asids[space], random_ppn(), SIZE_4K, 1'b0);
        fill_errors++;
        wait_link_quiet("unexpected id");
        send_page(asids[space], target.base);
        quiesce("unexpected id");
        // wrong VPN, wrong ASID and size 3 against a SENT entry
        mmu.hold_walks = 1'b1;
        send_page(asids[space], other.base);
        for (int wait_cycles = 0; wait_cycles < 200 && mmu.held_walks() < 1; wait_cycles++)
          cycles(1);
        cycles(10);
        if (!mmu.find_walk(asids[space], other.base, id_sent))
          fail("fill errors: no walk for the missing page");
        else begin
          mmu.bad_fill(id_sent, other.base ^ 36'h1, asids[space], random_ppn(), SIZE_4K, 1'b0);
          mmu.bad_fill(id_sent, other.base, asids[space] ^ 8'h80, random_ppn(), SIZE_4K, 1'b0);
          mmu.bad_fill(id_sent, other.base, asids[space], random_ppn(), 2'd3, 1'b0);
          fill_errors += 3;
        end
        cycles(40);
        mmu.release_walks(1'b0);
        quiesce("wrong fills");
        send_page(asids[space], other.base ^ 36'h1);
        send_page(asids[space], other.base);
        quiesce("after wrong fills");
        counter_expect(CNT_FILL_ERRORS, fill_errors, "fill errors");
        counter_expect(CNT_FILLS, mmu.fills_sent, "fill errors");
        counter_expect(CNT_WALKS, mmu.walks_seen, "fill errors");
      end

      // pslverr for a core register while the core is in reset
      fork
        core_reset(700);
        begin
          cycles(10);
          reg_access(1'b0, REG_CTRL, '0, data, error);
          if (!error)
            fail("read of CTRL during core reset without pslverr");
          reg_access(1'b1, REG_DEMAP_VPN, 32'h1234_5678, data, error);
          if (!error)
            fail("write of DEMAP_VPN during core reset without pslverr");
          reg_access(1'b0, REG_ID, '0, data, error);
          if (error || data != id)
            fail($sformatf("read of ID during core reset: pslverr %0d data %08h", error, data));
        end
      join
      wait_ready("registers");
      reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after core reset");
      reg_expect(REG_DEMAP_VPN, 32'h0, 32'hFFFF_FFFF, "DEMAP_VPN after core reset");
      send_page(asids[space], cold[next_cold++].base);
      quiesce("after core reset");
    endtask

    // ==========================================================================
    // Long random run
    // ==========================================================================
    task test_random(int length);
      pt_entry pool[4][$];
      pt_entry hot[4][$];
      int      demaps = 0;
      int      fill_errors = 0;
      vpn_t    pages[$];
      longint  end_cycle;
      longint  next_change;
      longint  next_demap;
      longint  next_mode;
      bit      bypass = 1'b0;
      int      lookups;
      int      hits;

      build_world(70);
      for (int space = 0; space < 4; space++) begin
        for (int i = 0; i < 10; i++) hot[space].push_back(small_pages[space][i]);
        for (int i = 0; i < 3; i++) hot[space].push_back(medium_pages[space][i]);
        for (int i = 0; i < 2; i++) hot[space].push_back(large_pages[space][i]);
        for (int i = 0; i < 2; i++) hot[space].push_back(fault_pages[space][i]);
        pool[space] = {small_pages[space], medium_pages[space], large_pages[space],
                       fault_pages[space]};
      end
      counters_clear();
      mmu.clear_statistics();
      mmu.credit_delay_max = 3;
      mmu.send_gap_percent = 10;

      end_cycle   = now_cycle + length;
      next_change = now_cycle;
      next_demap  = now_cycle + 200;
      next_mode   = now_cycle + 1500 + $urandom_range(2000);
      while (now_cycle < end_cycle) begin
        // bypass on and off in mid-traffic
        if (now_cycle >= next_mode) begin
          bypass = !bypass;
          set_bypass(bypass);
          next_mode = now_cycle + (bypass ? 300 + $urandom_range(600) : 1500 + $urandom_range(2000));
        end

        if (now_cycle >= next_change) begin
          int ready_choices[5] = '{100, 90, 60, 25, 5};
          ports.xl_ready_percent = ready_choices[$urandom_range(4)];
          mmu.latency_min  = 2 + $urandom_range(10);
          mmu.latency_max  = mmu.latency_min + $urandom_range(150);
          next_change      = now_cycle + 300 + $urandom_range(600);
        end

        // most requests stay in a working set that fits the micro-TLB
        if (ports.queue.size() < 4) begin
          int space = $urandom_range(3);
          int shape = $urandom_range(99);
          int count = (shape < 40) ? 1 : (shape < 70) ? 2 : 3 + int'($urandom_range(13));
          if ($urandom_range(99) < 85) begin
            space = $urandom_range(1);
            pick_pages(hot[space], count, pages);
          end else
            pick_pages(pool[space], count, pages);
          if ($urandom_range(15) == 0)
            pages[0] = unmapped_vpns[space][$urandom_range(5)];
          if ($urandom_range(40) == 0)
            send(make_request(asids[space], pages, 16'h0));
          else
            send_pages(asids[space], pages, ($urandom_range(3) == 0) ? $urandom_range(6) : 0);
        end

        if (now_cycle >= next_demap) begin
          int space = $urandom_range(3);
          int pick  = $urandom_range(19);
          pt_entry target = pool[space][$urandom_range(pool[space].size() - 1)];
          if (pick < 16)
            table_ref.remap(target, random_ppn(), $urandom_range(9) == 0);
          if (pick < 10)
            void'(mmu.demap(KIND_DEMAP_PAGE, asids[space], vpn_in(target),
                            (pick < 5) ? target.size : 2'($urandom_range(2))));
          else if (pick < 13)
            void'(mmu.demap(KIND_DEMAP_ASID, asids[space], '0, SIZE_4K));
          else if (pick < 15)
            void'(mmu.demap(KIND_DEMAP_ALL, '0, '0, SIZE_4K));
          else if (pick < 18 && !apb_demap_active) begin
            vpn_t       demap_vpn  = vpn_in(target);
            logic [7:0] demap_asid = asids[space];
            logic [1:0] demap_size = target.size;
            apb_demap_active = 1'b1;
            fork
              apb_demap(KIND_DEMAP_PAGE, demap_asid, demap_vpn, demap_size, "random APB");
            join_none
          end else if (pick < 18)
            void'(mmu.demap(KIND_DEMAP_ALL, '0, '0, SIZE_4K));
          else begin
            mmu.bad_fill(4'($urandom_range(15)), random_vpn(), ASID_NEVER, random_ppn(), SIZE_4K,
                         1'b0);
            fill_errors++;
          end
          if (pick < 18)
            demaps++;
          next_demap = now_cycle + 60 + $urandom_range(400);
        end
        cycles(1);
      end
      if (bypass)
        set_bypass(1'b0);
      ports.xl_ready_percent = 100;
      drain("random", 60000);
      while (apb.busy || apb_demap_active)
        cycles(1);
      quiesce("random");

      counter_expect(CNT_REQUESTS, board.accepted, "random");
      counter_expect(CNT_TRANSFERS, board.transfers, "random");
      counter_expect(CNT_WALKS, mmu.walks_seen, "random");
      counter_expect(CNT_ALLOCATIONS, mmu.walks_seen, "random");
      counter_expect(CNT_FILLS, mmu.fills_sent, "random");
      counter_expect(CNT_FILL_ERRORS, fill_errors, "random");
      counter_expect(CNT_DEMAPS, demaps, "random");
      counter_expect(CNT_MULTI_HITS, 0, "random");
      counter_expect(CNT_PARITY_ERRORS, 0, "random");
      counter_read(CNT_LOOKUPS, lookups);
      counter_read(CNT_HITS, hits);
      if (hits > lookups || lookups == 0)
        fail($sformatf("random: HITS %0d against LOOKUPS %0d", hits, lookups));
      $display("random: %0d requests, %0d transfers, %0d walks, %0d demaps, %0d lookups, %0d hits",
               board.accepted, board.transfers, mmu.walks_seen, demaps, lookups, hits);
    endtask

    // ==========================================================================
    // Link and pipeline hazards found by the protocol models
    // ==========================================================================
    task wait_idle(string step);
      logic [31:0] status;
      for (int reads = 0; reads < 40; reads++) begin
        reg_read(REG_STATUS, status);
        if (status[1])
          return;
      end
      fail($sformatf("%s: STATUS.IDLE not set after 40 reads", step));
    endtask

    task wait_held(int count, string step);
      for (int wait_cycles = 0; wait_cycles < 400 && mmu.held_walks() < count; wait_cycles++)
        cycles(1);
      if (mmu.held_walks() < count)
        fail($sformatf("%s: %0d walks held, expected %0d", step, mmu.held_walks(), count));
    endtask

    // lane i takes page i, so leader order is list order
    function lsu_req_t ordered_request(logic [7:0] asid, vpn_t pages[$]);
      lsu_req_t request;
      for (int lane = 0; lane < LANES; lane++)
        request.va[lane] = {random_vpn(), 12'($urandom)};
      foreach (pages[i])
        request.va[i] = {pages[i], 12'($urandom)};
      request.mask = 16'((32'd1 << pages.size()) - 1);
      request.asid = asid;
      request.gap  = 0;
      return request;
    endfunction

    // Two passes of hits on every resident page but the ones kept out leave
    // exactly those without their used bit: the second pass cannot set every
    // used bit, so it clears none. A miss may be outstanding meanwhile.
    task mark_used_except(logic [7:0] asid, vpn_t resident[$], vpn_t kept_out[$], string step);
      for (int pass = 0; pass < 2; pass++) begin
        foreach (resident[i]) begin
          bit skip = 1'b0;
          foreach (kept_out[j])
            if (kept_out[j] == resident[i])
              skip = 1'b1;
          if (!skip)
            send_page(asid, resident[i]);
        end
        wait_accepted();
        cycles(24);
      end
    endtask

    // an emptied micro-TLB that holds exactly these pages
    task refill(logic [7:0] asid, vpn_t pages[$], string step);
      wait_demap(mmu.demap(KIND_DEMAP_ALL, '0, '0, SIZE_4K), step);
      foreach (pages[i])
        send_page(asid, pages[i]);
      drain(step, 20000);
      quiesce(step);
    endtask

    task test_hazards();
      pt_entry cold[$];
      int      space = 0;
      int      next_cold = 0;
      logic [7:0] asid;
      vpn_t    resident[$];
      vpn_t    kept_out[$];
      vpn_t    pages[$];
      int      walks_before;
      int      q_ahead = 0;
      int      q_behind = 0;
      int      both_ahead = 0;
      int      both_behind = 0;

      build_world(450);
      asid = asids[space];
      cold = small_pages[space];
      mmu.latency_min = 8;
      mmu.latency_max = 20;
      counters_clear();
      mmu.clear_statistics();

      // 4 KB neighbours in every entry: pages that differ only in the VPN
      // bits that a 64 KB or 2 MB tag masks must never match each other
      begin
        pt_entry neighbours[$];
        vpn_t    region = random_vpn() & ~36'h1FF;
        wait_demap(mmu.demap(KIND_DEMAP_ALL, '0, '0, SIZE_4K), "neighbours empty");
        for (int i = 0; i < tlb_entries; i++) begin
          pt_entry entry = table_ref.add(asid, region | vpn_t'(i), SIZE_4K, random_ppn(), 1'b0);
          if (entry != null)
            neighbours.push_back(entry);
        end
        foreach (neighbours[i])
          send_page(asid, neighbours[i].base);
        drain("neighbours fill", 20000);
        for (int round = 0; round < 3; round++) begin
          for (int i = 0; i < neighbours.size(); i++) begin
            pages.delete();
            pages.push_back(neighbours[i].base);
            pages.push_back(neighbours[(i + 1 + round) % neighbours.size()].base);
            send_pages(asid, pages);
          end
          drain("neighbours", 20000);
        end
        quiesce("neighbours");
        counter_expect(CNT_MULTI_HITS, 0, "neighbours");
      end

      // F1 and the empty slot: fill, demap and a lookup of one page close
      // together. The lookup is swept from well ahead of the fill, where it
      // misses between the demap's dispatch and the fill's S5, to right
      // behind the demap.
      for (int step_index = 0; step_index < 40; step_index++) begin
        int      offset = step_index % 10 - 5;
        int      gap = step_index / 10;
        pt_entry target = cold[next_cold++];
        string   step = $sformatf("F1 offset %0d gap %0d", offset, gap);
        mmu.hold_walks = 1'b1;
        send_page(asid, target.base);
        wait_held(1, step);
        cycles(4);
        if (offset < 0) begin
          send_page(asid, target.base);
          cycles(-offset);
        end
        table_ref.remap(target, random_ppn(), 1'b0);
        if (!mmu.answer_now(asid, target.base))
          fail($sformatf("%s: no walk held for the page", step));
        fork
          begin
            cycles(gap);
            void'(mmu.demap(KIND_DEMAP_PAGE, asid, target.base, SIZE_4K));
          end
          if (offset >= 0) begin
            cycles(offset);
            send_page(asid, target.base);
          end
        join
        // Misses right behind take the lowest free entry, which is the
        // lookup's entry if the fill frees it under it.
        for (int i = 0; i < 3; i++)
          send_page(asid, cold[next_cold++].base);
        mmu.hold_walks = 1'b0;
        mmu.release_walks(1'b0);
        drain(step, 3000);
        wait_link_quiet(step, 3000);
        wait_idle(step);
        send_page(asid, target.base);
        drain(step, 3000);
      end
      quiesce("F1");
      counter_expect(CNT_FILL_ERRORS, 0, "F1");
      counter_expect(CNT_MULTI_HITS, 0, "F1");

      // A full micro-TLB in which only Q lacks its used bit, so the fill of
      // R takes Q's entry unless Q's own lookup is ahead of the fill. The
      // fill is swept around the cycle in which a request with Q as its
      // third page is in PICK. Each offset starts from a refilled micro-TLB,
      // because Q's hit ahead of the fill rolls the used bits over and sends
      // R to another entry.
      for (int i = 0; i < tlb_entries; i++)
        resident.push_back(cold[next_cold++].base);
      for (int offset = -6; offset <= 6; offset++) begin
        string step = $sformatf("F2 offset %0d", offset);
        vpn_t  page_r = cold[next_cold++].base;
        vpn_t  page_q = resident[(offset + 6) * 3 % tlb_entries];
        refill(asid, resident, step);
        mmu.hold_walks = 1'b1;
        send_page(asid, page_r);
        wait_held(1, step);
        kept_out.delete();
        kept_out.push_back(page_q);
        mark_used_except(asid, resident, kept_out, step);
        walks_before = mmu.walks_seen;
        pages.delete();
        pages.push_back(resident[(offset + 7) * 3 % tlb_entries]);
        pages.push_back(resident[(offset + 8) * 3 % tlb_entries]);
        pages.push_back(page_q);
        if (offset < 0) begin
          send(ordered_request(asid, pages));
          cycles(-offset);
        end
        if (!mmu.answer_now(asid, page_r))
          fail($sformatf("%s: no walk held for R", step));
        if (offset >= 0) begin
          cycles(offset);
          send(ordered_request(asid, pages));
        end
        mmu.hold_walks = 1'b0;
        mmu.release_walks(1'b0);
        drain(step, 3000);
        quiesce(step);
        if (mmu.walks_seen == walks_before)
          q_ahead++;
        else
          q_behind++;
      end
      // Q walks again only when its lookup came behind the fill, so both
      // outcomes show that the sweep crossed the fill's tag write.
      if (q_ahead == 0 || q_behind == 0)
        fail($sformatf("F2: Q ahead of the fill at %0d offsets and behind it at %0d, expected both",
                       q_ahead, q_behind));
      counter_expect(CNT_MULTI_HITS, 0, "F2");

      // Two fills back to back, then lookups of the two pages that they
      // evict. Each offset starts from a refilled micro-TLB, as in F2.
      for (int offset = 0; offset <= 6; offset++) begin
        string step = $sformatf("fill behind fill offset %0d", offset);
        vpn_t  fills[2];
        fills[0] = cold[next_cold++].base;
        fills[1] = cold[next_cold++].base;
        refill(asid, resident, step);
        mmu.hold_walks = 1'b1;
        send_page(asid, fills[0]);
        send_page(asid, fills[1]);
        wait_held(2, step);
        kept_out.delete();
        kept_out.push_back(resident[offset * 5 % tlb_entries]);
        kept_out.push_back(resident[(offset * 5 + 2) % tlb_entries]);
        mark_used_except(asid, resident, kept_out, step);
        walks_before = mmu.walks_seen;
        void'(mmu.answer_now(asid, fills[0]));
        void'(mmu.answer_now(asid, fills[1]));
        cycles(offset);
        send_page(asid, kept_out[0]);
        send_page(asid, kept_out[1]);
        mmu.hold_walks = 1'b0;
        mmu.release_walks(1'b0);
        drain(step, 3000);
        quiesce(step);
        if (mmu.walks_seen == walks_before)
          both_ahead++;
        else if (mmu.walks_seen - walks_before == 2)
          both_behind++;
      end
      // The same for the lookups of both evicted pages
      if (both_ahead == 0 || both_behind == 0)
        fail($sformatf("fill behind fill: lookups ahead at %0d offsets and behind at %0d, expected both",
                       both_ahead, both_behind));
      counter_expect(CNT_MULTI_HITS, 0, "fill behind fill");

      // Two fills back to back (X, then Y) and a three-page request whose
      // third page is Y's. The re-entry with Y's lanes is swept across the
      // empty input cycle behind X's fill, so at some offset it enters between
      // the two fills, misses in the micro-TLB and is decided while Y's entry
      // is FILLED. It must take the fill's data there and never walk Y again.
      //
      // The rule holds for every PMT entry, so the sweep is repeated while
      // Y's entry moves through the table. Round r first fills r rounded down
      // to even entries with misses on other pages and allocates Y ahead of X
      // in even rounds and behind it in odd ones. The other walks are answered
      // only once all these misses have been decided, so that no entry frees
      // before Y's is taken. Each step starts from an emptied micro-TLB, so
      // the same pages miss again. The counters tell at each offset whether
      // the re-entry was decided ahead of Y's fill, between the fill and its
      // install, or behind it, and each round must see all three, so that a
      // change of timing that moves the sweep off the FILLED window fails.
      begin
        logic [PMT_ENTRIES-1:0] y_ids = '0;

        for (int round = 0; round < PMT_ENTRIES; round++) begin
          vpn_t page_x = cold[next_cold++].base;
          vpn_t page_y = cold[next_cold++].base;
          vpn_t others[$];

          int   ahead   = 0;
          int   between = 0;
          int   behind  = 0;

          for (int i = 0; i < (round & ~1); i++)
            others.push_back(cold[next_cold++].base);
          for (int offset = -10; offset <= 6; offset++) begin
            string      step = $sformatf("re-entry between fills round %0d offset %0d", round, offset);
            int         y_walks = mmu.walks_of(asid, page_y);
            logic [3:0] x_id;
            logic [3:0] y_id;
            bit         both_held = 1'b0;
            int         merges_before, merges_after;
            int         replays_before, replays_after;
            int         hits_before, hits_after;
            int         merges, replays, hits;

            // hits for the first two pages
            wait_demap(mmu.demap(KIND_DEMAP_ALL, '0, '0, SIZE_4K), step);
            pages.delete();
            pages.push_back(resident[(offset + 10) * 2]);
            pages.push_back(resident[(offset + 10) * 2 + 1]);
            foreach (pages[i])
              send_page(asid, pages[i]);
            drain(step, 3000);

            // X and Y held behind the other entries
            mmu.hold_walks = 1'b1;
            foreach (others[i])
              send_page(asid, others[i]);
            send_page(asid, round[0] ? page_x : page_y);
            send_page(asid, round[0] ? page_y : page_x);
            wait_accepted();
            cycles(16);
            for (int wait_cycles = 0; wait_cycles < 1000 && !both_held; wait_cycles++) begin
              foreach (others[i])
                void'(mmu.answer_now(asid, others[i]));
              both_held = mmu.find_walk(asid, page_x, x_id) && mmu.find_walk(asid, page_y, y_id);
              if (!both_held)
                cycles(1);
            end
            if (!both_held)
              fail($sformatf("%s: walks of X and Y not both held", step));
            y_ids[y_id] = 1'b1;
            for (int wait_cycles = 0; wait_cycles < 1000 && board.outstanding() > 2; wait_cycles++)
              cycles(1);
            if (board.outstanding() > 2)
              fail($sformatf("%s: %0d requests undelivered besides X and Y", step,
                             board.outstanding() - 2));
            cycles(4);
            counter_read(CNT_MERGES, merges_before);
            counter_read(CNT_REPLAYS, replays_before);
            counter_read(CNT_HITS, hits_before);

            // fills of X and Y, with the request swept around them
            pages.push_back(page_y);
            if (offset < 0) begin
              send(ordered_request(asid, pages));
              cycles(-offset);
            end
            void'(mmu.answer_now(asid, page_x));
            void'(mmu.answer_now(asid, page_y));
            if (offset >= 0) begin
              cycles(offset);
              send(ordered_request(asid, pages));
            end
            mmu.hold_walks = 1'b0;
            mmu.release_walks(1'b0);
            drain(step, 3000);
            wait_link_quiet(step, 3000);
            if (mmu.walks_of(asid, page_y) - y_walks != 1)
              fail($sformatf("%s: %0d walks for Y's page (id %0d), expected 1", step,
                             mmu.walks_of(asid, page_y) - y_walks, y_id));

            // Where the re-entry was decided, from the counters ("Gifu-TLB
            // interface", section 8). The held misses of X and Y each pass
            // once more after their fills and hit, and the request passes a
            // second time with Y's lanes: 3 replays and 4 hits with the first
            // pass's two. Ahead of Y's fill the re-entry merges into the SENT
            // entry and passes a third time to hit (1 merge, 4 replays, 5
            // hits); between the fill and its install it merges with the
            // FILLED entry's data (1, 3, 4); behind the install it hits
            // (0, 3, 5).
            counter_read(CNT_MERGES, merges_after);
            counter_read(CNT_REPLAYS, replays_after);
            counter_read(CNT_HITS, hits_after);
            merges  = merges_after - merges_before;
            replays = replays_after - replays_before;
            hits    = hits_after - hits_before;
            if (merges == 1 && replays == 4 && hits == 5)
              ahead++;
            else if (merges == 1 && replays == 3 && hits == 4)
              between++;
            else if (merges == 0 && replays == 3 && hits == 5)
              behind++;
            else
              fail($sformatf("%s: MERGES +%0d, REPLAYS +%0d, HITS +%0d fit no place of the re-entry",
                             step, merges, replays, hits));
          end
          $display("re-entry between fills round %0d: merged ahead of Y's fill at %0d offsets, given the FILLED data at %0d, hit behind the install at %0d",
                   round, ahead, between, behind);
          if (ahead == 0 || between == 0 || behind == 0)
            fail($sformatf("re-entry between fills round %0d: ahead at %0d offsets, between at %0d, behind at %0d, expected each",
                           round, ahead, between, behind));
        end
        $display("re-entry between fills: Y's page walked under ids %016b", y_ids);
      end
      quiesce("re-entry between fills");

      // Clear wins: a merge into the entry in the cycle its fill is dispatched
      for (int offset = -8; offset <= 4; offset++) begin
        pt_entry target = cold[next_cold++];
        string   step = $sformatf("merge against fill offset %0d", offset);
        mmu.hold_walks = 1'b1;
        send_page(asid, target.base);
        wait_held(1, step);
        cycles(4);
        if (offset < 0) begin
          send_page(asid, target.base);
          cycles(-offset);
        end
        void'(mmu.answer_now(asid, target.base));
        if (offset >= 0) begin
          cycles(offset);
          send_page(asid, target.base);
        end
        mmu.hold_walks = 1'b0;
        drain(step, 3000);
        wait_link_quiet(step, 3000);
        wait_idle(step);
      end

      // A1 with a multi-page request: the table is full, A's pages wait for
      // any entry, and B waits for any entry on a page that A brings in.
      // The fills then come back one at a time with no other traffic.
      wait_demap(mmu.demap(KIND_DEMAP_ALL, '0, '0, SIZE_4K), "A1 empty");
      mmu.hold_walks = 1'b1;
      for (int i = 0; i < PMT_ENTRIES; i++)
        send_page(asid, cold[next_cold++].base);
      wait_accepted();
      wait_held(WALK_CREDITS, "A1 table full");
      pages.delete();
      for (int i = 0; i < 3; i++)
        pages.push_back(cold[next_cold + i].base);
      send(ordered_request(asid, pages));
      pages.delete();
      pages.push_back(cold[next_cold + 1].base);
      send(ordered_request(asid, pages));
      next_cold += 3;
      wait_accepted();
      cycles(40);
      walks_before = mmu.walks_seen;
      for (int round = 0; round < 200 && board.outstanding() != 0; round++) begin
        mmu.release_one();
        cycles(30);
      end
      mmu.hold_walks = 1'b0;
      mmu.release_walks(1'b0);
      if (board.outstanding() != 0)
        fail($sformatf("A1 multi-page: %0d requests left after every walk was answered",
                       board.outstanding()));
      drain("A1 multi-page", 3000);
      quiesce("A1 multi-page");
      if (mmu.walks_seen - walks_before != PMT_ENTRIES + 3 - WALK_CREDITS)
        fail($sformatf("A1 multi-page: %0d walks after the table filled, expected %0d",
                       mmu.walks_seen - walks_before, PMT_ENTRIES + 3 - WALK_CREDITS));

      counter_expect(CNT_FILL_ERRORS, 0, "hazards");
      counter_expect(CNT_MULTI_HITS, 0, "hazards");
      counter_expect(CNT_WALKS, mmu.walks_seen, "hazards");
      counter_expect(CNT_FILLS, mmu.fills_sent, "hazards");
    endtask

    // ==========================================================================
    // Tag parity (ras), and what base shows of it
    // ==========================================================================
    int ras_space = 2;
    int ras_next  = 0;

    function pt_entry fresh_entry();
      if (ras_next >= small_pages[ras_space].size())
        small_pages[ras_space].push_back(add_page(ras_space, SIZE_4K, 1'b0));
      return small_pages[ras_space][ras_next++];
    endfunction

    function vpn_t fresh_page();
      return fresh_entry().base;
    endfunction

    // a 4 KB page whose neighbour (VPN bit 0 inverted) is not mapped yet
    function pt_entry add_even_page();
      pt_entry entry = null;
      while (entry == null) begin
        vpn_t vpn = random_vpn() & ~vpn_t'(1);
        if (!table_ref.overlaps(asids[ras_space], vpn | vpn_t'(1), SIZE_4K))
          entry = table_ref.add(asids[ras_space], vpn, SIZE_4K, random_ppn(), 1'b0);
      end
      return entry;
    endfunction

    task inject(logic [31:0] bits);
      bit at_send = revision != 0 && (bits & INJECT_PMT_SENT) != '0;
      if ((bits & (INJECT_TLB_TAG | INJECT_PMT_TAG | INJECT_PMT_SENT)) != '0)
        ports.tag_armed = 1'b1;
      if (at_send) begin
        mmu.poison_window = 1'b1;
        mmu.poison_next   = 1'b1;
      end
      reg_write(REG_ERR_INJECT, bits);
      mmu.poison_window = 1'b0;
    endtask

    // counters of one step; -1 leaves a counter unchecked
    task counts_expect(string step, int expected[COUNTERS]);
      foreach (expected[index])
        if (expected[index] >= 0)
          counter_expect(index, expected[index], step);
    endtask

    task status_expect(string step, bit ras_error);
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if (status[2] !== ras_error)
        fail($sformatf("%s: STATUS.RAS_ERROR reads %0d, expected %0d", step, status[2],
                       ras_error));
      if (vif.seen_ras_error !== status[2])
        fail($sformatf("%s: ras_error is %b while STATUS.RAS_ERROR reads %0d", step,
                       vif.seen_ras_error, status[2]));
    endtask

    task walk_ids_expect(string step, string expected);
      if (mmu.walk_ids() != expected)
        fail($sformatf("%s: walk ids %s, expected %s", step, mmu.walk_ids(), expected));
    endtask

    // Each case starts from a core reset: empty tables, no disabled entry,
    // counters and RAS_ERROR clear.
    task ras_restart(string step);
      quiesce(step);
      core_reset(6);
      wait_ready(step);
      mmu.clear_statistics();
      mmu.hold_walks = 1'b0;
      status_expect({step, ", after core reset"}, 1'b0);
    endtask

    // All four walk credits are back: four misses go out with none returned.
    task credits_expect(string step);
      mmu.hold_walks = 1'b1;
      for (int i = 0; i < WALK_CREDITS; i++)
        send_page(asids[ras_space], fresh_page());
      wait_held(WALK_CREDITS, {step, ", walk credits"});
      mmu.release_walks(1'b0);
      quiesce(step);
    endtask

    // The fill of a page installs its tag with VPN bit 0 inverted, so only a
    // lookup of the neighbour page matches it. The page's own replay misses
    // and walks again, and no error is seen until that match.
    task make_latent(pt_entry entry, string step);
      inject(INJECT_TLB_TAG | INJECT_TAG_FLIP);
      send_page(entry.asid, entry.base);
      quiesce(step);
    endtask

    // ------------------------------------------------------------ base
    task ras_base();
      logic [7:0] asid = asids[ras_space];
      vpn_t       page = fresh_page();

      if (revision != 0)
        fail($sformatf("ID.REVISION reads %0d in the base testbench path", revision));
      inject(32'h1E);
      reg_expect(REG_ERR_INJECT, 32'h0, 32'hFFFF_FFFF, "base: ERR_INJECT bits 1 to 4");
      inject(32'h10);
      reg_expect(REG_ERR_INJECT, 32'h0, 32'hFFFF_FFFF, "base: ERR_INJECT bit 4");
      inject(32'h1F);
      reg_expect(REG_ERR_INJECT, 32'h1, 32'hFFFF_FFFF, "base: ERR_INJECT bit 0 only");
      reg_write(REG_ERR_INJECT, 32'h0);

      // a written tag injection changes nothing
      counters_clear();
      inject(INJECT_TLB_TAG | INJECT_PMT_TAG | INJECT_PMT_SENT | INJECT_TAG_FLIP);
      send_page(asid, page);
      send_page(asid, page);
      quiesce("base: tag injection");
      send_page(asid, page);
      quiesce("base: tag injection");
      counts_expect("base: tag injection", '{CNT_WALKS: 1, CNT_PARITY_ERRORS: 0,
                                             CNT_FILL_ERRORS: 0, CNT_HITS: 3, default: -1});
      status_expect("base", 1'b0);
    endtask

    // ------------------------------------------------------------ registers
    task ras_registers();
      logic [31:0] id;
      reg_read(REG_ID, id);
      if (id[23:16] != 8'd1)
        fail($sformatf("ras: ID.REVISION reads %0d", id[23:16]));
      reg_write(REG_ERR_INJECT, 32'hFFFF_FFE0);
      reg_expect(REG_ERR_INJECT, 32'h0, 32'hFFFF_FFFF, "ras: ERR_INJECT bits above 4");
      reg_write(REG_ERR_INJECT, 32'hFFFF_FFFF);
      reg_expect(REG_ERR_INJECT, 32'h1F, 32'hFFFF_FFFF, "ras: ERR_INJECT bits 0 to 4");
      reg_write(REG_ERR_INJECT, 32'h0);
      reg_expect(REG_ERR_INJECT, 32'h0, 32'hFFFF_FFFF, "ras: ERR_INJECT cleared");
    endtask

    // ------------------------------------------------------------ data parity
    // Each fill takes the lowest invalid entry, so the pages below go to
    // entries 0 upward, each with injected data parity. The fill's replay
    // fails parity on port 0 alone and walks again. A second request for the
    // page, sent while that walk is held, must miss on the dropped entry and
    // merge, with no second error. The repair fill rewrites the page's entry
    // whether or not it was dropped, so only a lookup ahead of it shows the
    // drop.
    task ras_data_parity();
      string      step = "data parity on port 0";
      logic [7:0] asid = asids[ras_space];
      vpn_t       pages[$];
      int         errors;
      int         errors_before = 0;

      ras_restart(step);
      for (int entry = 0; entry < tlb_entries; entry++) begin
        string where = $sformatf("%s, entry %0d", step, entry);

        pages.push_back(fresh_page());
        inject(INJECT_DATA_PARITY);
        mmu.hold_walks = 1'b1;
        send_page(asid, pages[entry]);
        wait_held(1, where);
        mmu.release_one();
        wait_held(1, {where, ", walk after the error"});

        send_page(asid, pages[entry]);
        wait_accepted();
        cycles(24);
        counter_read(CNT_PARITY_ERRORS, errors);
        if (errors != errors_before + 1)
          fail($sformatf("%s: %0d parity errors, expected 1", where, errors - errors_before));
        errors_before = errors;
        mmu.release_walks(1'b0);
        quiesce(where);
      end
      counts_expect(step, '{CNT_REQUESTS: 2 * tlb_entries, CNT_LOOKUPS: 5 * tlb_entries,
                            CNT_HITS: 2 * tlb_entries, CNT_ALLOCATIONS: 2 * tlb_entries,
                            CNT_MERGES: tlb_entries, CNT_WALKS: 2 * tlb_entries,
                            CNT_FILLS: 2 * tlb_entries, CNT_MULTI_HITS: 0,
                            CNT_PARITY_ERRORS: tlb_entries, CNT_FILL_ERRORS: 0,
                            CNT_REPLAYS: 3 * tlb_entries, CNT_TRANSFERS: 2 * tlb_entries,
                            default: -1});
      status_expect(step, 1'b0);

      // every repaired entry hits
      foreach (pages[i])
        send_page(asid, pages[i]);
      quiesce(step);
      counts_expect({step, ", repaired"}, '{CNT_HITS: 3 * tlb_entries, CNT_WALKS: 2 * tlb_entries,
                                            CNT_PARITY_ERRORS: tlb_entries, default: -1});
    endtask

    // ------------------------------------------------------------ data parity, port 1
    // A request of two fresh pages holds both walks. The bad page is answered
    // first in the first sweep and last in the second, so its fill takes the
    // even entries and then the odd ones. The replay after the last fill looks
    // up the good page on port 0 and the bad page on port 1, so the error is
    // met on port 1 alone. A lookup of the bad page on port 0 while the repair
    // walk is held must then miss and merge, with no second error.
    task ras_data_parity_port1();
      logic [7:0] asid = asids[ras_space];
      int         pairs = tlb_entries / 2;
      int         errors;
      int         errors_before;

      for (int sweep = 0; sweep < 2; sweep++) begin
        string half = (sweep == 0) ? "even" : "odd";
        string step = {"data parity on port 1, ", half, " entries"};
        vpn_t  good[$];
        vpn_t  bad[$];

        ras_restart(step);
        errors_before = 0;
        for (int pair = 0; pair < pairs; pair++) begin
          string where = $sformatf("%s, entry %0d", step, 2 * pair + sweep);
          vpn_t  pages[$];

          good.push_back(fresh_page());
          bad.push_back(fresh_page());
          pages.push_back(good[pair]);
          pages.push_back(bad[pair]);
          mmu.hold_walks = 1'b1;
          send(ordered_request(asid, pages));
          wait_held(2, where);
          if (sweep == 0) begin
            inject(INJECT_DATA_PARITY);
            void'(mmu.answer_now(asid, bad[pair]));
            cycles(20);
            void'(mmu.answer_now(asid, good[pair]));
          end else begin
            void'(mmu.answer_now(asid, good[pair]));
            cycles(20);
            inject(INJECT_DATA_PARITY);
            void'(mmu.answer_now(asid, bad[pair]));
          end
          wait_held(1, {where, ", walk after the error"});

          send_page(asid, bad[pair]);
          wait_accepted();
          cycles(24);
          counter_read(CNT_PARITY_ERRORS, errors);
          if (errors != errors_before + 1)
            fail($sformatf("%s: %0d parity errors, expected 1", where, errors - errors_before));
          errors_before = errors;
          mmu.release_walks(1'b0);
          quiesce(where);
        end
        counts_expect(step, '{CNT_REQUESTS: 2 * pairs, CNT_LOOKUPS: 7 * pairs,
                              CNT_HITS: 3 * pairs, CNT_ALLOCATIONS: 3 * pairs,
                              CNT_MERGES: pairs, CNT_WALKS: 3 * pairs, CNT_FILLS: 3 * pairs,
                              CNT_MULTI_HITS: 0, CNT_PARITY_ERRORS: pairs,
                              CNT_FILL_ERRORS: 0, CNT_REPLAYS: 3 * pairs,
                              CNT_TRANSFERS: 3 * pairs, default: -1});
        status_expect(step, 1'b0);

        // every pair hits after the repair
        foreach (bad[i]) begin
          vpn_t pages[$];
          pages.push_back(good[i]);
          pages.push_back(bad[i]);
          send(ordered_request(asid, pages));
        end
        quiesce(step);
        counts_expect({step, ", repaired"}, '{CNT_HITS: 5 * pairs, CNT_WALKS: 3 * pairs,
                                              CNT_PARITY_ERRORS: pairs, default: -1});
      end
    endtask

    // ------------------------------------------------------------ port 0
    task ras_port0();
      string      step = "tag error on port 0";
      logic [7:0] asid = asids[ras_space];
      vpn_t       page = fresh_page();
      vpn_t       filled[$];
      int         walks_before;

      // the fill's own replay is the first lookup of the bad tag
      ras_restart(step);
      inject(INJECT_TLB_TAG);
      reg_expect(REG_ERR_INJECT, INJECT_TLB_TAG, 32'hF, {step, ", ERR_INJECT armed"});
      send_page(asid, page);
      quiesce(step);
      reg_expect(REG_ERR_INJECT, 32'h0, INJECT_TLB_TAG, {step, ", TLB_TAG after its fill"});
      counts_expect(step, '{CNT_REQUESTS: 1, CNT_LOOKUPS: 3, CNT_HITS: 1, CNT_ALLOCATIONS: 2,
                            CNT_MERGES: 0, CNT_WALKS: 2, CNT_FILLS: 2, CNT_MULTI_HITS: 0,
                            CNT_PARITY_ERRORS: 1, CNT_FILL_ERRORS: 0, CNT_REPLAYS: 2,
                            CNT_TRANSFERS: 1, default: -1});
      status_expect(step, 1'b1);
      walk_ids_expect(step, "0 0");

      send_page(asid, page);
      quiesce(step);
      counts_expect({step, ", next hit"}, '{CNT_HITS: 2, CNT_WALKS: 2, CNT_PARITY_ERRORS: 1,
                                           default: -1});

      // The bad entry stays disabled, so TLB_ENTRIES pages no longer fit.
      filled.push_back(page);
      while (filled.size() < tlb_entries) begin
        filled.push_back(fresh_page());
        send_page(asid, filled[filled.size() - 1]);
        drain({step, ", capacity"});
      end
      quiesce({step, ", capacity"});
      walks_before = mmu.walks_seen;
      foreach (filled[i])
        send_page(asid, filled[i]);
      quiesce({step, ", capacity"});
      if (mmu.walks_seen == walks_before)
        fail($sformatf("%s: %0d pages stayed resident with one micro-TLB entry disabled", step,
                       tlb_entries));
      counts_expect({step, ", capacity"}, '{CNT_PARITY_ERRORS: 1, CNT_MULTI_HITS: 0,
                                           default: -1});
    endtask

    // ------------------------------------------------------------ port 1
    // Both pages miss. The first fill installs cleanly, the second with a
    // bad tag, and the replay then carries the bad page on port 1.
    task ras_port1();
      string      step = "tag error on port 1";
      logic [7:0] asid = asids[ras_space];
      vpn_t       pages[$];

      ras_restart(step);
      pages.push_back(fresh_page());
      pages.push_back(fresh_page());
      mmu.hold_walks = 1'b1;
      send(ordered_request(asid, pages));
      wait_held(2, step);
      mmu.hold_walks = 1'b0;
      void'(mmu.answer_now(asid, pages[0]));
      cycles(20);
      inject(INJECT_TLB_TAG);
      void'(mmu.answer_now(asid, pages[1]));
      quiesce(step);
      counts_expect(step, '{CNT_LOOKUPS: 5, CNT_HITS: 2, CNT_ALLOCATIONS: 3, CNT_WALKS: 3,
                            CNT_FILLS: 3, CNT_MULTI_HITS: 0, CNT_PARITY_ERRORS: 1,
                            CNT_FILL_ERRORS: 0, CNT_REPLAYS: 2, CNT_TRANSFERS: 2, default: -1});
      status_expect(step, 1'b1);
      walk_ids_expect(step, "0 1 0");
    endtask

    // ------------------------------------------------------------ both ports
    // Two 4 KB pages of one 64 KB page: the second fill rewrites the entry
    // of the first with VPN bit 0 inverted, which the 64 KB compare masks.
    task ras_both_ports_one_entry();
      string      step = "tag error on both ports, one entry";
      logic [7:0] asid = asids[ras_space];
      pt_entry    entry = medium_pages[ras_space][0];
      vpn_t       pages[$];

      ras_restart(step);
      pages.push_back(entry.base | 36'h2);
      pages.push_back(entry.base | 36'h6);
      mmu.hold_walks = 1'b1;
      send(ordered_request(asid, pages));
      wait_held(2, step);
      mmu.hold_walks = 1'b0;
      void'(mmu.answer_now(asid, pages[0]));
      cycles(20);
      inject(INJECT_TLB_TAG | INJECT_TAG_FLIP);
      void'(mmu.answer_now(asid, pages[1]));
      quiesce(step);
      counts_expect(step, '{CNT_LOOKUPS: 6, CNT_HITS: 2, CNT_ALLOCATIONS: 4, CNT_WALKS: 4,
                            CNT_FILLS: 4, CNT_MULTI_HITS: 0, CNT_PARITY_ERRORS: 1,
                            CNT_FILL_ERRORS: 0, CNT_REPLAYS: 2, CNT_TRANSFERS: 1, default: -1});
      status_expect(step, 1'b1);
      walk_ids_expect(step, "0 1 0 1");

      send(ordered_request(asid, pages));
      quiesce(step);
      counts_expect({step, ", next hit"}, '{CNT_HITS: 4, CNT_WALKS: 4, CNT_PARITY_ERRORS: 1,
                                           CNT_MULTI_HITS: 0, default: -1});
    endtask

    // ------------------------------------------------------------ two entries
    task ras_two_bad_entries();
      string      step = "tag errors on both ports, two entries";
      logic [7:0] asid = asids[ras_space];
      vpn_t       pages[$];

      ras_restart(step);
      pages.push_back(medium_pages[ras_space][1].base | 36'h4);
      pages.push_back(fresh_page());
      mmu.hold_walks = 1'b1;
      send(ordered_request(asid, pages));
      wait_held(2, step);
      inject(INJECT_TLB_TAG | INJECT_TAG_FLIP);
      void'(mmu.answer_now(asid, pages[0]));
      cycles(20);
      inject(INJECT_TLB_TAG);
      mmu.hold_walks = 1'b0;
      void'(mmu.answer_now(asid, pages[1]));
      quiesce(step);
      counts_expect(step, '{CNT_LOOKUPS: 6, CNT_HITS: 2, CNT_ALLOCATIONS: 4, CNT_WALKS: 4,
                            CNT_FILLS: 4, CNT_MULTI_HITS: 0, CNT_PARITY_ERRORS: 2,
                            CNT_FILL_ERRORS: 0, CNT_REPLAYS: 2, CNT_TRANSFERS: 1, default: -1});
      status_expect(step, 1'b1);
      walk_ids_expect(step, "0 1 0 1");
    endtask

    // ------------------------------------------------------------ 2 MB and PMT
    // The replay of two pages finds the bad 2 MB entry on both ports and
    // allocates two PMT entries with bad tags in the same cycle: one
    // micro-TLB error and two poisoned entries.
    task ras_large_page_and_pmt();
      string      step = "2 MB entry and PMT entries with tag errors";
      logic [7:0] asid = asids[ras_space];
      pt_entry    entry = large_pages[ras_space][0];
      vpn_t       pages[$];

      ras_restart(step);
      pages.push_back(entry.base | 36'h10);
      pages.push_back(entry.base | 36'h22);
      mmu.hold_walks = 1'b1;
      send(ordered_request(asid, pages));
      wait_held(2, step);
      mmu.hold_walks = 1'b0;
      void'(mmu.answer_now(asid, pages[0]));
      cycles(20);
      inject(INJECT_TLB_TAG | INJECT_PMT_TAG | INJECT_TAG_FLIP);
      void'(mmu.answer_now(asid, pages[1]));
      quiesce(step);
      reg_expect(REG_ERR_INJECT, 32'h0, INJECT_TLB_TAG | INJECT_PMT_TAG,
                 {step, ", injection bits after use"});
      counts_expect(step, '{CNT_LOOKUPS: 8, CNT_HITS: 2, CNT_ALLOCATIONS: 6, CNT_MERGES: 0,
                            CNT_WALKS: 4, CNT_FILLS: 4, CNT_MULTI_HITS: 0,
                            CNT_PARITY_ERRORS: 3, CNT_FILL_ERRORS: 0, CNT_REPLAYS: 3,
                            CNT_TRANSFERS: 1, default: -1});
      status_expect(step, 1'b1);
      walk_ids_expect(step, "0 1 2 3");

      // the poisoned entries stay out of use until a core reset
      for (int i = 0; i < 3; i++) begin
        send_page(asid, fresh_page());
        drain(step);
      end
      quiesce(step);
      if (mmu.walks_with_id(0) != 1 || mmu.walks_with_id(1) != 1)
        fail($sformatf("%s: poisoned PMT entry allocated again (walk ids %s)", step,
                       mmu.walk_ids()));
    endtask

    // ------------------------------------------------------------ PMT, credits free
    // With walk credits free the walk would leave at once, but the entry is
    // poisoned in its first cycle of WAIT, so no walk carries the flipped
    // VPN. A second miss right behind takes no merge into it.
    task ras_pmt_flip();
      string      step = "PMT tag with VPN bit 0 inverted";
      logic [7:0] asid = asids[ras_space];
      vpn_t       page = fresh_page();

      ras_restart(step);
      mmu.hold_walks = 1'b1;
      inject(INJECT_PMT_TAG | INJECT_TAG_FLIP);
      send_page(asid, page);
      send_page(asid, page);
      wait_accepted();
      cycles(80);
      walk_ids_expect({step, ", walks held"}, "1");
      mmu.release_walks(1'b0);
      quiesce(step);
      counts_expect(step, '{CNT_LOOKUPS: 5, CNT_HITS: 2, CNT_ALLOCATIONS: 2, CNT_MERGES: 1,
                            CNT_WALKS: 1, CNT_FILLS: 1, CNT_PARITY_ERRORS: 1,
                            CNT_FILL_ERRORS: 0, CNT_REPLAYS: 3, CNT_TRANSFERS: 2, default: -1});
      status_expect(step, 1'b1);

      // fills by the poisoned entry's id, with the stored and the true VPN
      mmu.bad_fill(4'd0, page ^ 36'h1, asid, random_ppn(), SIZE_4K, 1'b0);
      mmu.bad_fill(4'd0, page, asid, random_ppn(), SIZE_4K, 1'b0);
      wait_link_quiet(step);
      send_page(asid, page);
      quiesce(step);
      counts_expect({step, ", fills by id"}, '{CNT_FILL_ERRORS: 2, CNT_FILLS: 1, CNT_WALKS: 1,
                                               CNT_HITS: 3, default: -1});
      credits_expect(step);
      if (mmu.walks_with_id(0) != 0)
        fail($sformatf("%s: poisoned PMT entry walked (walk ids %s)", step, mmu.walk_ids()));
    endtask

    // ------------------------------------------------------------ D2
    // Every walk credit is in use, so the poisoned entry waits in the walk
    // queue and must be dropped there without a walk or a credit.
    task ras_pmt_wait();
      string      step = "poisoned WAIT entry";
      logic [7:0] asid = asids[ras_space];
      vpn_t       page;

      ras_restart(step);
      mmu.hold_walks = 1'b1;
      for (int i = 0; i < WALK_CREDITS; i++)
        send_page(asid, fresh_page());
      wait_held(WALK_CREDITS, step);
      cycles(10);
      inject(INJECT_PMT_TAG | INJECT_TAG_FLIP);
      page = fresh_page();
      send_page(asid, page);
      send_page(asid, page);
      wait_accepted();
      cycles(80);
      mmu.release_walks(1'b0);
      quiesce(step);
      counts_expect(step, '{CNT_ALLOCATIONS: 6, CNT_WALKS: 5, CNT_FILLS: 5,
                            CNT_PARITY_ERRORS: 1, CNT_FILL_ERRORS: 0, CNT_MULTI_HITS: 0,
                            CNT_TRANSFERS: 6, default: -1});
      status_expect(step, 1'b1);
      if (mmu.walks_of(asid, page) != 1 || mmu.walks_with_id(4) != 0)
        fail($sformatf("%s: %0d walks for the page, walk ids %s (entry 4 poisoned)", step,
                       mmu.walks_of(asid, page), mmu.walk_ids()));
      credits_expect(step);
    endtask

    // ------------------------------------------------------------ D4
    // Fills by the id of a FREE, a WAIT and a FILLED entry are fill errors
    // in both revisions. Each carries a fresh PPN, which the scoreboard
    // would catch if it were installed.
    task ras_fill_ids();
      string      step = "fills by id";
      logic [7:0] asid = asids[ras_space];
      vpn_t       target = fresh_page();
      vpn_t       early[$];
      vpn_t       waiting;
      logic [3:0] id;

      ras_restart(step);
      mmu.bad_fill(4'd0, target, asid, random_ppn(), SIZE_4K, 1'b0);
      mmu.bad_fill(4'd7, target, asid, random_ppn(), SIZE_4K, 1'b0);
      mmu.bad_fill(4'd15, target, asid, random_ppn(), SIZE_4K, 1'b0);
      wait_link_quiet(step);
      send_page(asid, target);
      quiesce(step);

      // entry 4 waits for a walk credit
      mmu.hold_walks = 1'b1;
      for (int i = 0; i < WALK_CREDITS; i++) begin
        early.push_back(fresh_page());
        send_page(asid, early[i]);
      end
      wait_held(WALK_CREDITS, step);
      waiting = fresh_page();
      send_page(asid, waiting);
      wait_accepted();
      cycles(20);
      mmu.bad_fill(4'd4, waiting, asid, random_ppn(), SIZE_4K, 1'b0);
      cycles(30);

      // a repeated fill right behind the first finds its entry FILLED or FREE
      if (!mmu.find_walk(asid, early[0], id))
        fail($sformatf("%s: no walk held for the first page", step));
      void'(mmu.answer_now(asid, early[0]));
      mmu.bad_fill(id, early[0], asid, random_ppn(), SIZE_4K, 1'b0);
      cycles(30);
      mmu.release_walks(1'b0);
      quiesce(step);
      send_page(asid, early[0]);
      send_page(asid, waiting);
      quiesce(step);
      counts_expect(step, '{CNT_FILL_ERRORS: 5, CNT_FILLS: 6, CNT_WALKS: 6, CNT_ALLOCATIONS: 6,
                            CNT_LOOKUPS: 14, CNT_HITS: 8, CNT_REPLAYS: 6, CNT_MULTI_HITS: 0,
                            default: -1});
      walk_ids_expect(step, "0 0 1 2 3 4");
      status_expect(step, 1'b0);
    endtask

    // ------------------------------------------------------------ fill search
    // A latent bad tag B holds page V's data under the tag of its neighbour
    // V'. The fill of V' searches the tags and meets B, while a lookup of V'
    // is swept from well ahead of the fill to behind it. B is found once,
    // by whichever comes first, and the fill never writes B. A lookup ahead
    // of the fill merges into its entry, one behind it hits, and the sweep
    // must see both.
    task ras_fill_search();
      logic [7:0] asid = asids[ras_space];
      pt_entry    page = add_even_page();
      vpn_t       neighbour = page.base | 36'h1;
      int         ahead = 0;
      int         behind = 0;

      void'(table_ref.add(asid, neighbour, SIZE_4K, random_ppn(), 1'b0));
      for (int offset = -6; offset <= 4; offset++) begin
        string step = $sformatf("fill search against a lookup, offset %0d", offset);
        int    walks_before;
        int    merges;
        ras_restart(step);
        mmu.hold_walks = 1'b1;
        send_page(asid, neighbour);
        wait_held(1, step);
        inject(INJECT_TLB_TAG | INJECT_TAG_FLIP);
        send_page(asid, page.base);
        wait_held(2, step);
        void'(mmu.answer_now(asid, page.base));
        wait_held(2, step);
        cycles(4);
        if (offset < 0) begin
          send_page(asid, neighbour);
          cycles(-offset);
        end
        void'(mmu.answer_now(asid, neighbour));
        if (offset >= 0) begin
          cycles(offset);
          send_page(asid, neighbour);
        end
        mmu.hold_walks = 1'b0;
        mmu.release_walks(1'b0);
        quiesce(step);
        counts_expect(step, '{CNT_PARITY_ERRORS: 1, CNT_MULTI_HITS: 0, CNT_FILL_ERRORS: 0,
                              default: -1});
        status_expect(step, 1'b1);
        counter_read(CNT_MERGES, merges);
        if (merges != 0)
          ahead++;
        else
          behind++;
        walks_before = mmu.walks_seen;
        send_page(asid, neighbour);
        quiesce(step);
        if (mmu.walks_seen != walks_before)
          fail($sformatf("%s: the neighbour page is not resident after its fill", step));
      end
      $display("fill search sweep: lookup ahead of the fill at %0d offsets, behind at %0d",
               ahead, behind);
      if (ahead == 0 || behind == 0)
        fail("fill search sweep: the lookup did not fall on both sides of the fill");
    endtask

    // ------------------------------------------------------------ demaps
    // A demap removes what it matches, bad or not, and counts nothing.
    task ras_demap();
      string      step = "demap of bad tags";
      logic [7:0] asid = asids[ras_space];
      pt_entry    removed = add_even_page();
      pt_entry    escaped = add_even_page();
      vpn_t       removed_neighbour = removed.base | 36'h1;
      vpn_t       escaped_neighbour = escaped.base | 36'h1;
      int         found = 0;
      int         missed = 0;

      void'(table_ref.add(asid, removed_neighbour, SIZE_4K, random_ppn(), 1'b0));
      void'(table_ref.add(asid, escaped_neighbour, SIZE_4K, random_ppn(), 1'b0));
      ras_restart(step);
      make_latent(removed, step);
      make_latent(escaped, step);
      counts_expect({step, ", latent"}, '{CNT_PARITY_ERRORS: 0, CNT_WALKS: 4, default: -1});
      status_expect({step, ", latent"}, 1'b0);

      // the bad tag matches the first demap and escapes the second
      wait_demap(mmu.demap(KIND_DEMAP_PAGE, asid, removed_neighbour, SIZE_4K), step);
      wait_demap(mmu.demap(KIND_DEMAP_PAGE, asid, escaped.base, SIZE_4K), step);
      counts_expect({step, ", demaps"}, '{CNT_PARITY_ERRORS: 0, CNT_DEMAPS: 2, default: -1});
      status_expect({step, ", demaps"}, 1'b0);
      send_page(asid, removed_neighbour);
      quiesce(step);
      counts_expect({step, ", removed"}, '{CNT_PARITY_ERRORS: 0, CNT_WALKS: 5, default: -1});
      send_page(asid, escaped_neighbour);
      quiesce(step);
      counts_expect({step, ", escaped"}, '{CNT_PARITY_ERRORS: 1, CNT_WALKS: 6, default: -1});
      status_expect({step, ", escaped"}, 1'b1);

      // A lookup of the bad tag swept against its demap. Ahead of the demap
      // it finds the error, behind it nothing, and the sweep must see both.
      for (int offset = -4; offset <= 4; offset++) begin
        int value;
        step = $sformatf("demap against a lookup of a bad tag, offset %0d", offset);
        ras_restart(step);
        make_latent(removed, step);
        if (offset < 0) begin
          send_page(asid, removed_neighbour);
          cycles(-offset);
        end
        void'(mmu.demap(KIND_DEMAP_PAGE, asid, removed_neighbour, SIZE_4K));
        if (offset >= 0) begin
          cycles(offset);
          send_page(asid, removed_neighbour);
        end
        quiesce(step);
        counter_read(CNT_PARITY_ERRORS, value);
        if (value > 1)
          fail($sformatf("%s: PARITY_ERRORS reads %0d, expected 0 or 1", step, value));
        status_expect(step, value != 0);
        counts_expect(step, '{CNT_DEMAPS: 1, CNT_MULTI_HITS: 0, default: -1});
        if (value != 0)
          found++;
        else
          missed++;
      end
      $display("demap sweep: bad tag found ahead of the demap at %0d offsets, removed first at %0d",
               found, missed);
      if (found == 0 || missed == 0)
        fail("demap sweep: the lookup did not fall on both sides of the demap");
    endtask

    // ------------------------------------------------------------ PMT sweep
    // A fill by id, or a page demap, swept across the allocation and drop
    // of a poisoned entry (entry 0). The fill is a fill error at every
    // offset and the demap leaves the WAIT entry alone.
    task ras_pmt_sweep();
      logic [7:0] asid = asids[ras_space];
      vpn_t       page = fresh_page();

      for (int round = 0; round < 18; round++) begin
        bit    by_fill = round < 12;
        int    offset = by_fill ? round - 2 : 2 * (round - 12) - 2;
        string step = $sformatf("PMT error against a %s, offset %0d",
                                by_fill ? "fill by id" : "demap", offset);
        ras_restart(step);
        inject(INJECT_PMT_TAG | ((round % 2 != 0) ? INJECT_TAG_FLIP : 32'h0));
        if (offset < 0) begin
          if (by_fill)
            mmu.bad_fill(4'd0, page, asid, random_ppn(), SIZE_4K, 1'b0);
          else
            void'(mmu.demap(KIND_DEMAP_PAGE, asid, page, SIZE_4K));
          cycles(-offset);
        end
        send_page(asid, page);
        if (offset >= 0) begin
          cycles(offset);
          if (by_fill)
            mmu.bad_fill(4'd0, page, asid, random_ppn(), SIZE_4K, 1'b0);
          else
            void'(mmu.demap(KIND_DEMAP_PAGE, asid, page, SIZE_4K));
        end
        quiesce(step);
        counts_expect(step, '{CNT_PARITY_ERRORS: 1, CNT_FILL_ERRORS: by_fill ? 1 : 0,
                              CNT_DEMAPS: by_fill ? 0 : 1, CNT_FILLS: mmu.fills_sent,
                              CNT_WALKS: mmu.walks_seen, default: -1});
        status_expect(step, 1'b1);
        if (mmu.walks_with_id(0) != 0 || mmu.walks_of(asid, page) == 0)
          fail($sformatf("%s: walk ids %s, none may be 0 and one must be for the page", step,
                         mmu.walk_ids()));
      end
    endtask

    // ------------------------------------------------------------ SENT entries
    // Every walk credit is held by a filler page, so the target's entry waits
    // with its merged requests until release_one() returns a credit.
    task park_target(logic [7:0] asid, vpn_t page, int requests, string step);
      mmu.hold_walks = 1'b1;
      for (int i = 0; i < WALK_CREDITS; i++)
        send_page(asid, fresh_page());
      wait_held(WALK_CREDITS, step);
      for (int i = 0; i < requests; i++)
        send_page(asid, page);
      wait_accepted();
      cycles(20);
    endtask

    // The target's walk (entry 4) leaves with a tag error while three
    // requests wait on it. Its fill is taken by id alone and installs
    // nothing, and the three wake, miss and walk again. With TAG_FLIP = 0 a
    // fourth request arrives while the walk is out, takes no merge and walks
    // the same page a second time.
    task ras_pmt_sent(bit flip);
      string      step = $sformatf("PMT error at send, TAG_FLIP=%0d", flip);
      logic [7:0] asid = asids[ras_space];
      vpn_t       page = fresh_page();
      logic [3:0] id;

      ras_restart(step);
      park_target(asid, page, 3, step);
      counts_expect({step, ", parked"}, '{CNT_ALLOCATIONS: 5, CNT_MERGES: 2, CNT_WALKS: 4,
                                          default: -1});
      inject(INJECT_PMT_SENT | (flip ? INJECT_TAG_FLIP : 32'h0));
      reg_expect(REG_ERR_INJECT, INJECT_PMT_SENT, INJECT_PMT_SENT, {step, ", PMT_SENT armed"});
      mmu.release_one();
      wait_held(WALK_CREDITS, step);
      cycles(40);
      if (!mmu.find_walk(asid, page, id) || id != 4'd4)
        fail($sformatf("%s: walk ids %s, expected the page's walk with id 4", step,
                       mmu.walk_ids()));
      reg_expect(REG_ERR_INJECT, 32'h0, INJECT_PMT_SENT, {step, ", PMT_SENT after its walk"});
      counts_expect({step, ", walk out"}, '{CNT_PARITY_ERRORS: 1, CNT_WALKS: 5, CNT_FILLS: 1,
                                            CNT_FILL_ERRORS: 0, default: -1});
      status_expect({step, ", walk out"}, 1'b1);

      if (!flip) begin
        send_page(asid, page);
        wait_accepted();
        cycles(20);
        mmu.release_one();
        wait_held(WALK_CREDITS, step);
        cycles(20);
        if (mmu.walks_of(asid, page) != 2)
          fail($sformatf("%s: %0d walks for the page with its poisoned walk out, expected 2",
                         step, mmu.walks_of(asid, page)));
        counts_expect({step, ", second walk"}, '{CNT_ALLOCATIONS: 6, CNT_MERGES: 2,
                                                 CNT_WALKS: 6, default: -1});
      end

      // the walk's own answer, which carries the true tag
      void'(mmu.answer_now(asid, page));
      cycles(60);
      counts_expect({step, ", fill by id"}, '{CNT_FILLS: flip ? 2 : 3, CNT_FILL_ERRORS: 0,
                                             CNT_PARITY_ERRORS: 1, CNT_MERGES: flip ? 4 : 5,
                                             default: -1});
      mmu.release_walks(1'b0);
      quiesce(step);
      if (flip)
        counts_expect(step, '{CNT_REQUESTS: 7, CNT_LOOKUPS: 17, CNT_HITS: 7,
                              CNT_ALLOCATIONS: 6, CNT_MERGES: 4, CNT_WALKS: 6, CNT_FILLS: 6,
                              CNT_MULTI_HITS: 0, CNT_PARITY_ERRORS: 1, CNT_FILL_ERRORS: 0,
                              CNT_REPLAYS: 10, CNT_TRANSFERS: 7, default: -1});
      else
        counts_expect(step, '{CNT_REQUESTS: 8, CNT_LOOKUPS: 19, CNT_HITS: 8,
                              CNT_ALLOCATIONS: 6, CNT_MERGES: 5, CNT_WALKS: 6, CNT_FILLS: 6,
                              CNT_MULTI_HITS: 0, CNT_PARITY_ERRORS: 1, CNT_FILL_ERRORS: 0,
                              CNT_REPLAYS: 11, CNT_TRANSFERS: 8, default: -1});
      walk_ids_expect(step, "0 1 2 3 4 0");
      status_expect(step, 1'b1);

      // entry 4 stays disabled, the page is resident
      send_page(asid, page);
      quiesce(step);
      counts_expect({step, ", next hit"}, '{CNT_WALKS: 6, CNT_PARITY_ERRORS: 1, default: -1});
      credits_expect(step);
      if (mmu.walks_with_id(4) != 1)
        fail($sformatf("%s: poisoned PMT entry 4 allocated again (walk ids %s)", step,
                       mmu.walk_ids()));
    endtask

    // A fill with entry 4's id and a fresh PPN, swept across the credit that
    // lets entry 4's walk leave with a tag error. Ahead of the send the entry
    // is WAIT and the fill is a fill error. From the cycle in which the error
    // is found it is taken by id alone, installs nothing and wakes the
    // slots, and the walk's own answer is then the fill error. The error
    // counts once either way.
    task ras_pmt_sent_fill_sweep();
      logic [7:0] asid = asids[ras_space];
      int         ahead = 0;
      int         behind = 0;
      int         offset;
      string      step;
      vpn_t       page;
      int         fills;
      int         fill_errors;
      int         page_walks;

      // The sides are judged in the last round, because the simulator
      // folded these counts to their initial values after the loop.
      for (int round = 0; round < 11; round++) begin
        offset = round - 2;
        step = $sformatf("PMT error at send against a fill by id, offset %0d", offset);
        page = fresh_page();
        ras_restart(step);
        park_target(asid, page, 2, step);
        inject(INJECT_PMT_SENT | ((offset % 2 != 0) ? INJECT_TAG_FLIP : 32'h0));
        if (offset < 0) begin
          mmu.bad_fill(4'd4, page, asid, random_ppn(), SIZE_4K, 1'b0);
          cycles(-offset);
        end
        mmu.release_one();
        if (offset >= 0) begin
          cycles(offset);
          mmu.bad_fill(4'd4, page, asid, random_ppn(), SIZE_4K, 1'b0);
        end
        wait_held(WALK_CREDITS, step);
        cycles(60);
        counter_read(CNT_FILLS, fills);
        counter_read(CNT_FILL_ERRORS, fill_errors);
        if (fills == 1 && fill_errors == 1) begin
          if (behind != 0)
            fail($sformatf("%s: fill error on the WAIT entry after a later offset found it SENT",
                           step));
          ahead++;
        end else if (fills == 2 && fill_errors == 0)
          behind++;
        else
          fail($sformatf("%s: FILLS %0d and FILL_ERRORS %0d with the walk out, expected 1 and 1 or 2 and 0",
                         step, fills, fill_errors));
        counts_expect({step, ", walk out"}, '{CNT_PARITY_ERRORS: 1, CNT_WALKS: 5, default: -1});

        mmu.release_walks(1'b0);
        quiesce(step);
        counts_expect(step, '{CNT_PARITY_ERRORS: 1, CNT_FILL_ERRORS: 1, CNT_FILLS: mmu.fills_sent,
                              CNT_WALKS: mmu.walks_seen, CNT_MULTI_HITS: 0, default: -1});
        status_expect(step, 1'b1);
        page_walks = mmu.walks_of(asid, page);
        if (page_walks != 2 || mmu.walks_with_id(4) != 1)
          fail($sformatf("%s: walk ids %s, expected two walks for the page and one with id 4",
                         step, mmu.walk_ids()));
        if (round == 10) begin
          $display("fill sweep at send: fill ahead of the error at %0d offsets, at or behind it at %0d",
                   ahead, behind);
          if (ahead == 0 || behind == 0)
            fail("fill sweep at send: the fill did not fall on both sides of the error");
        end
      end
    endtask

    // A page demap of the target, with the page remapped, swept across the
    // send of its poisoned walk. Ahead of the send the WAIT entry is left
    // alone. At or behind it the entry is marked stale as well as poisoned.
    // Either way the walk's fill is taken by id alone and installs nothing,
    // and the slots walk again and get the new mapping.
    task ras_pmt_sent_demap_sweep();
      logic [7:0] asid = asids[ras_space];
      int         ahead = 0;
      int         behind = 0;
      int         offset;
      string      step;
      pt_entry    target;
      int         seq;
      longint     walk_arrived;
      int         page_walks;

      // judged in the last round, as in the fill sweep
      for (int round = 0; round < 11; round++) begin
        offset       = round - 4;
        step         = $sformatf("PMT error at send against a demap, offset %0d", offset);
        target       = fresh_entry();
        walk_arrived = -1;
        ras_restart(step);
        park_target(asid, target.base, 2, step);
        inject(INJECT_PMT_SENT | ((offset % 2 == 0) ? INJECT_TAG_FLIP : 32'h0));
        if (offset < 0) begin
          table_ref.remap(target, random_ppn(), 1'b0);
          seq = mmu.demap(KIND_DEMAP_PAGE, asid, target.base, SIZE_4K);
          cycles(-offset);
        end
        mmu.release_one();
        if (offset >= 0) begin
          cycles(offset);
          table_ref.remap(target, random_ppn(), 1'b0);
          seq = mmu.demap(KIND_DEMAP_PAGE, asid, target.base, SIZE_4K);
        end
        wait_held(WALK_CREDITS, step);
        wait_demap(seq, step);
        foreach (mmu.walk_log[i])
          if (mmu.walk_log[i].asid == asid && mmu.walk_log[i].vpn == target.base)
            walk_arrived = mmu.walk_log[i].arrived;
        if (mmu.demap_sent_at[seq] < walk_arrived)
          ahead++;
        else
          behind++;

        void'(mmu.answer_now(asid, target.base));
        cycles(60);
        counts_expect({step, ", fill by id"}, '{CNT_FILLS: 2, CNT_FILL_ERRORS: 0,
                                               CNT_PARITY_ERRORS: 1, CNT_DEMAPS: 1,
                                               default: -1});
        mmu.release_walks(1'b0);
        quiesce(step);
        counts_expect(step, '{CNT_PARITY_ERRORS: 1, CNT_FILL_ERRORS: 0, CNT_DEMAPS: 1,
                              CNT_FILLS: mmu.fills_sent, CNT_WALKS: mmu.walks_seen,
                              CNT_MULTI_HITS: 0, default: -1});
        status_expect(step, 1'b1);
        page_walks = mmu.walks_of(asid, target.base);
        if (page_walks != 2 || mmu.walks_with_id(4) != 1)
          fail($sformatf("%s: walk ids %s, expected two walks for the page and one with id 4",
                         step, mmu.walk_ids()));
        if (round == 10) begin
          $display("demap sweep at send: demap ahead of the walk at %0d offsets, behind it at %0d",
                   ahead, behind);
          if (ahead == 0 || behind == 0)
            fail("demap sweep at send: the demap did not fall on both sides of the walk");
        end
      end
    endtask

    // ------------------------------------------------------------ every entry
    // The fills of held walks install bad tags one at a time, so they take
    // the lowest invalid entries in the order the walks are answered. Bypass
    // is on while they land, so that the woken requests resolve without
    // looking up the bad tags.
    task install_bad_tags(logic [7:0] asid, vpn_t pages[$], string step);
      logic [3:0] id;

      for (int first = 0; first < pages.size(); first += PMT_ENTRIES / 2) begin
        int last = (first + PMT_ENTRIES / 2 < pages.size()) ? first + PMT_ENTRIES / 2 :
                                                              pages.size();
        mmu.hold_walks = 1'b1;
        for (int i = first; i < last; i++)
          send_page(asid, pages[i]);
        wait_accepted();
        wait_held(WALK_CREDITS, step);
        cycles(20);

        set_bypass(1'b1);
        for (int i = first; i < last; i++) begin
          for (int wait_cycles = 0; wait_cycles < 200 && !mmu.find_walk(asid, pages[i], id);
               wait_cycles++)
            cycles(1);
          inject(INJECT_TLB_TAG);
          if (!mmu.answer_now(asid, pages[i]))
            fail($sformatf("%s: no walk for page %09h to answer", step, pages[i]));
          cycles(20);
        end
        mmu.hold_walks = 1'b0;
        drain(step);
        set_bypass(1'b0);
      end
      reg_expect(REG_ERR_INJECT, 32'h0, INJECT_TLB_TAG, {step, ", TLB_TAG after the last fill"});
    endtask

    // One half of the micro-TLB holds pages with bad tags, installed in
    // order, and each is looked up once: request k carries the pages of
    // entries 2k and 2k+1, on ports 0 and 1 or swapped. Every lookup must
    // miss and walk. The walks are held until all lookups are done, so no
    // refill can take an entry that is still to be looked up. The other
    // half is left invalid for the refills, because a fill installs nothing
    // once every entry is disabled. For the upper half the lower one is
    // first filled from another address space and then demapped.
    task ras_every_entry(int half, bit swapped);
      string      step = $sformatf("tag error in every entry, half %0d%s", half,
                                   swapped ? ", ports swapped" : "");
      logic [7:0] asid = asids[ras_space];
      logic [7:0] filler_asid = asids[1];
      int         count = tlb_entries / 2;
      vpn_t       pages[$];
      int         walks_before;

      ras_restart(step);
      for (int i = 0; i < count; i++)
        pages.push_back(fresh_page());

      if (half != 0) begin
        for (int i = 0; i < count; i++)
          send_page(filler_asid, small_pages[1][i].base);
        quiesce({step, ", lower half"});
      end
      install_bad_tags(asid, pages, step);
      if (half != 0)
        wait_demap(mmu.demap(KIND_DEMAP_ASID, filler_asid, '0, SIZE_4K), step);
      quiesce(step);
      status_expect({step, ", bad tags installed"}, 1'b0);
      counter_expect(CNT_PARITY_ERRORS, 0, {step, ", bad tags installed"});
      counters_clear();

      // lookups, walks held
      walks_before   = mmu.walks_seen;
      mmu.hold_walks = 1'b1;
      for (int k = 0; k < count / 2; k++) begin
        vpn_t pair[$];
        pair.push_back(pages[2 * k + (swapped ? 1 : 0)]);
        pair.push_back(pages[2 * k + (swapped ? 0 : 1)]);
        send(ordered_request(asid, pair));
      end
      wait_accepted();
      wait_held(WALK_CREDITS, step);
      cycles(40);
      counts_expect({step, ", lookups"}, '{CNT_LOOKUPS: count, CNT_HITS: 0, CNT_MULTI_HITS: 0,
                                           CNT_PARITY_ERRORS: count, CNT_WALKS: WALK_CREDITS,
                                           CNT_FILLS: 0, default: -1});
      status_expect({step, ", lookups"}, 1'b1);

      // refills
      mmu.release_walks(1'b0);
      quiesce(step);
      counts_expect(step, '{CNT_REQUESTS: count / 2, CNT_WALKS: count, CNT_FILLS: count,
                            CNT_MULTI_HITS: 0, CNT_PARITY_ERRORS: count, CNT_FILL_ERRORS: 0,
                            default: -1});
      if (mmu.walks_seen - walks_before != count)
        fail($sformatf("%s: %0d walks, expected %0d", step, mmu.walks_seen - walks_before,
                       count));
      foreach (pages[i])
        if (mmu.walks_of(asid, pages[i]) != 2)
          fail($sformatf("%s: entry %0d on port %0d: page %09h walked %0d times, expected 2",
                         step, half * count + i, (i % 2) ^ int'(swapped), pages[i],
                         mmu.walks_of(asid, pages[i])));
    endtask

    // ------------------------------------------------------------ multi-hit
    // A page V is installed with the tag of V' = V ^ 1. The page table then
    // maps V's 64 KB region as one page, and the demap of V leaves the bad
    // tag in place. A lookup of V' matches both the bad tag and the 64 KB
    // entry, so it is a hit on the 64 KB entry, counted once as an error.
    task ras_multi_hit();
      string      step = "multi-hit with one bad match";
      logic [7:0] asid = asids[ras_space];
      vpn_t       region;
      pt_entry    page;
      vpn_t       other;

      do
        region = random_vpn() & ~36'hF;
      while (table_ref.overlaps(asid, region, SIZE_64K));
      page  = table_ref.add(asid, region | 36'h6, SIZE_4K, random_ppn(), 1'b0);
      other = region | 36'hC;

      ras_restart(step);
      make_latent(page, step);
      table_ref.unmap(page);
      void'(table_ref.add(asid, region, SIZE_64K, random_ppn(), 1'b0));
      wait_demap(mmu.demap(KIND_DEMAP_PAGE, asid, page.base, SIZE_4K), step);
      send_page(asid, other);
      quiesce(step);
      counts_expect({step, ", 64 KB entry"}, '{CNT_PARITY_ERRORS: 0, CNT_WALKS: 3, CNT_HITS: 2,
                                               default: -1});
      send_page(asid, page.base ^ 36'h1);
      quiesce(step);
      counts_expect(step, '{CNT_PARITY_ERRORS: 1, CNT_MULTI_HITS: 0, CNT_WALKS: 3, CNT_HITS: 3,
                            CNT_LOOKUPS: 6, default: -1});
      status_expect(step, 1'b1);
      send_page(asid, page.base ^ 36'h1);
      send_page(asid, page.base);
      quiesce(step);
      counts_expect({step, ", next hits"}, '{CNT_PARITY_ERRORS: 1, CNT_MULTI_HITS: 0,
                                             CNT_WALKS: 3, CNT_HITS: 5, default: -1});
    endtask

    // ------------------------------------------------------------ all disabled
    // Each round disables one micro-TLB entry. Its fill stores a bad tag, the
    // replay finds it, and the page is walked again. Once every entry is
    // disabled a fill can install nothing, and the lanes waiting on its walk
    // must still resolve with its translation.
    task ras_all_entries_disabled();
      string      step = "every micro-TLB entry disabled";
      logic [7:0] asid = asids[ras_space];
      vpn_t       page;
      bit         translated = 1'b1;

      ras_restart(step);
      disable_every_tlb_entry(step, translated);
      if (translated) begin
        page = fresh_page();
        miss_translated(asid, page, 2, {step, ", new page"}, translated);
      end
      if (translated)
        miss_translated(asid, page, 2, {step, ", same page again"}, translated);
      if (translated)
        miss_translated(asid, fresh_page(), 2, {step, ", another new page"}, translated);
      mmu.latency_min = 8;
      mmu.latency_max = 20;

      // a miss that never resolves walks on, so only a core reset ends it
      if (!translated) begin
        core_reset(6);
        wait_ready(step);
        return;
      end
      quiesce(step);
      wait_idle(step);
      status_expect(step, 1'b1);
    endtask

    // One round a micro-TLB entry, as above, with the MMU answering at once;
    // PARITY_ERRORS then reads TLB_ENTRIES and no fill was refused.
    task disable_every_tlb_entry(string step, output bit translated);
      logic [7:0] asid = asids[ras_space];

      translated = 1'b1;
      mmu.latency_min = 0;
      mmu.latency_max = 0;
      for (int round = 0; round < tlb_entries && translated; round++) begin
        inject(INJECT_TLB_TAG);
        miss_translated(asid, fresh_page(), 2, $sformatf("%s, round %0d", step, round),
                        translated);
      end
      if (translated)
        counts_expect({step, ", rounds"}, '{CNT_PARITY_ERRORS: tlb_entries, CNT_FILL_ERRORS: 0,
                                           default: -1});
    endtask

    // ------------------------------------------------------------ all disabled, many pages
    // With every micro-TLB entry disabled, the lanes of a request on several
    // new pages wait on several walks at once. A fill that arrives while its
    // slot still waits on other walks installs nothing, and its lanes must
    // still take its translation when the slot replays after the last fill:
    // each page is walked once (interface 5.3, specification 12.2). The
    // scoreboard checks every lane's translation against the page table.
    task ras_all_disabled_pages(output bit disabled);
      string      step = "every micro-TLB entry disabled, requests on several pages";
      logic [7:0] asid = asids[ras_space];
      vpn_t       pages[$];
      vpn_t       first[$];
      vpn_t       second[$];
      bit         translated;
      longint     start;

      ras_restart(step);
      disable_every_tlb_entry(step, translated);
      disabled = translated;
      if (!translated) begin
        core_reset(6);
        wait_ready(step);
        return;
      end

      // One request on 8 pages. The MMU holds each walk and answers one held
      // walk, picked at random, every 30 cycles.
      mmu.clear_statistics();
      counters_clear();
      for (int i = 0; i < 8; i++)
        pages.push_back(fresh_page());
      mmu.hold_walks = 1'b1;
      send(ordered_request(asid, pages));
      start = now_cycle;
      while ((!ports.idle() || board.outstanding() != 0) && now_cycle - start < 20000) begin
        cycles(30);
        void'(release_random_held());
      end
      mmu.release_walks(1'b1);
      quiesce(step);
      pages_walked_once({step, ", 8 pages answered 30 cycles apart"}, asid, pages);
      counts_expect({step, ", 8 pages"}, '{CNT_WALKS: 8, CNT_FILLS: 8, CNT_FILL_ERRORS: 0,
                                          default: -1});

      // One request with each of its 16 lanes on a page of its own, the MMU
      // answering each walk after 20 to 60 cycles
      mmu.clear_statistics();
      mmu.latency_min = 20;
      mmu.latency_max = 60;
      pages.delete();
      for (int i = 0; i < LANES; i++)
        pages.push_back(fresh_page());
      send(ordered_request(asid, pages));
      quiesce(step);
      pages_walked_once({step, ", 16 pages"}, asid, pages);

      // Two requests side by side, on 5 and 6 pages of their own, so that
      // the fills of one come while the other's slot waits
      mmu.clear_statistics();
      for (int i = 0; i < 5; i++)
        first.push_back(fresh_page());
      for (int i = 0; i < 6; i++)
        second.push_back(fresh_page());
      send(ordered_request(asid, first));
      send(ordered_request(asid, second));
      quiesce(step);
      pages_walked_once({step, ", two requests of 5 and 6 pages"}, asid, first);
      pages_walked_once({step, ", two requests of 5 and 6 pages"}, asid, second);

      mmu.latency_min = 8;
      mmu.latency_max = 20;
      wait_idle(step);
      status_expect(step, 1'b1);
    endtask

    // ------------------------------------------------------------ all disabled, PMT full
    // Goes on from the case before, with every micro-TLB entry disabled. A
    // request on 6 (then 7) new pages and one right behind it on 16 new
    // pages take all 16 PMT entries, and the second waits for any entry with
    // its other pages. Its lanes on the pages it walked must take their
    // translations, its other pages are walked once entries free, and each
    // page is walked once (interface 5.3 and 11, specification 12.2). The
    // walks and fills are counted at the MMU, and the counters once at the
    // end, to keep the run short.
    task ras_pmt_full_pages();
      string      step = "every micro-TLB entry disabled, PMT full";
      logic [7:0] asid = asids[ras_space];
      vpn_t       first[$];
      vpn_t       second[$];
      bit         answered;
      int         walks_before;
      int         walks_after;

      counter_read(CNT_WALKS, walks_before);
      for (int first_pages = 6; first_pages <= 7; first_pages++) begin
        string round = $sformatf("%s, requests on %0d and 16 pages", step, first_pages);

        mmu.clear_statistics();
        first.delete();
        second.delete();
        for (int i = 0; i < first_pages; i++)
          first.push_back(fresh_page());
        for (int i = 0; i < LANES; i++)
          second.push_back(fresh_page());
        mmu.hold_walks = 1'b1;
        send(ordered_request(asid, first));
        send(ordered_request(asid, second));
        held_walks_answered(round, 20000, answered);
        if (!answered) begin
          core_reset(6);
          wait_ready(step);
          return;
        end
        quiesce(round);
        pages_walked_once(round, asid, first);
        pages_walked_once(round, asid, second);
        walks_fills_expect(round, first_pages + LANES);
      end
      counter_read(CNT_WALKS, walks_after);
      if (walks_after - walks_before != 6 + 7 + 2 * LANES)
        fail($sformatf("%s: WALKS rose by %0d, expected %0d", step, walks_after - walks_before,
                       6 + 7 + 2 * LANES));
      counts_expect(step, '{CNT_FILL_ERRORS: 0, default: -1});
    endtask

    // ------------------------------------------------------------ all disabled, PMT entries disabled
    // Goes on from the case before, with every micro-TLB entry disabled. d of
    // the 16 PMT entries are disabled in turn, d from 1 to 6, each by a
    // PMT_TAG injection into a request on one new page, whose entry is
    // dropped without a walk while the request takes another one. After each,
    // a request on 16 new pages: 16 - d pages allocate and d wait for any
    // entry. The request must be answered with 16 walks, each page once
    // (specification 12.2 and 12.3). The entries stay disabled until the
    // core reset of the next case.
    task ras_pmt_disabled_pages();
      string      step = "every micro-TLB entry disabled, PMT entries disabled";
      logic [7:0] asid = asids[ras_space];
      vpn_t       pages[$];
      bit         answered;
      int         errors_before;
      int         errors_after;

      counter_read(CNT_PARITY_ERRORS, errors_before);
      for (int disabled = 1; disabled <= 6; disabled++) begin
        string round = $sformatf("%s, %0d disabled, request on 16 pages", step, disabled);

        mmu.clear_statistics();
        inject(INJECT_PMT_TAG);
        send_page(asid, fresh_page());
        drain(round, 3000);
        quiesce(round);
        walks_fills_expect({round, ", injection"}, 1);

        mmu.clear_statistics();
        pages.delete();
        for (int i = 0; i < LANES; i++)
          pages.push_back(fresh_page());
        mmu.hold_walks = 1'b1;
        send(ordered_request(asid, pages));
        held_walks_answered(round, 6000, answered);
        if (!answered) begin
          core_reset(6);
          wait_ready(step);
          return;
        end
        quiesce(round);
        pages_walked_once(round, asid, pages);
        walks_fills_expect(round, LANES);
      end
      counter_read(CNT_PARITY_ERRORS, errors_after);
      if (errors_after - errors_before != 6)
        fail($sformatf("%s: PARITY_ERRORS rose by %0d, expected 6", step,
                       errors_after - errors_before));
      counts_expect(step, '{CNT_FILL_ERRORS: 0, default: -1});
      wait_idle(step);
      status_expect(step, 1'b1);
    endtask

    // walks and fills seen at the MMU since its statistics were cleared
    function void walks_fills_expect(string step, int expected);
      if (mmu.walks_seen != expected || mmu.fills_sent != expected)
        fail($sformatf("%s: %0d walks and %0d fills, expected %0d each", step, mmu.walks_seen,
                       mmu.fills_sent, expected));
    endfunction

    // Answers one held walk, picked at random, every 30 cycles until every
    // request is answered, then stops holding walks. A request still
    // unanswered after the limit fails the step.
    task held_walks_answered(string step, int limit, output bit answered);
      longint start = now_cycle;
      while ((!ports.idle() || board.outstanding() != 0) && now_cycle - start < limit) begin
        cycles(30);
        void'(release_random_held());
      end
      mmu.release_walks(1'b1);
      mmu.hold_walks = 1'b0;
      answered = ports.idle() && board.outstanding() == 0;
      if (!answered)
        fail($sformatf("%s: %0d requests unanswered after %0d cycles, %0d walks", step,
                       board.outstanding(), limit, mmu.walks_seen));
    endtask

    // answer one held walk, picked at random, now
    function bit release_random_held();
      int held[$];
      int pick;
      foreach (mmu.walks[i])
        if (mmu.walks[i].held)
          held.push_back(i);
      if (held.size() == 0)
        return 1'b0;
      pick = held[$urandom_range(held.size() - 1)];
      mmu.walks[pick].held = 1'b0;
      mmu.walks[pick].due  = now_cycle;
      return 1'b1;
    endfunction

    task pages_walked_once(string step, logic [7:0] asid, vpn_t pages[$]);
      foreach (pages[i])
        if (mmu.walks_of(asid, pages[i]) != 1)
          fail($sformatf("%s: page %09h walked %0d times, expected once", step, pages[i],
                         mmu.walks_of(asid, pages[i])));
    endtask

    // one request on a page that misses, translated within 200 cycles
    task miss_translated(logic [7:0] asid, vpn_t page, int walk_limit, string step,
                         output bit translated);
      int     walks_before = mmu.walks_of(asid, page);
      longint start = now_cycle;
      send_page(asid, page);
      while ((!ports.idle() || board.outstanding() != 0) && now_cycle - start < 200)
        cycles(1);
      translated = ports.idle() && board.outstanding() == 0;
      if (!translated)
        fail($sformatf("%s: request on page %09h not translated within 200 cycles, %0d walks",
                       step, page, mmu.walks_of(asid, page) - walks_before));
      else if (mmu.walks_of(asid, page) - walks_before > walk_limit)
        fail($sformatf("%s: page %09h walked %0d times, expected at most %0d", step, page,
                       mmu.walks_of(asid, page) - walks_before, walk_limit));
    endtask

    // ------------------------------------------------------------ D3
    // Each poisoned entry is the lowest free one, so allocation must move
    // up past it. Once all sixteen are poisoned, misses wait for a core
    // reset, after which the first request works as after power-up.
    task ras_lowest_entries();
      string      step = "poisoned lowest PMT entries";
      logic [7:0] asid = asids[ras_space];
      vpn_t       pages[$];
      vpn_t       resident;
      logic [31:0] status;

      ras_restart(step);
      for (int k = 0; k < 6; k++) begin
        inject(INJECT_PMT_TAG | ((k % 2 != 0) ? INJECT_TAG_FLIP : 32'h0));
        resident = fresh_page();
        send_page(asid, resident);
        drain(step, 3000);
      end
      for (int j = 0; j < 4; j++) begin
        inject(INJECT_PMT_TAG);
        pages.delete();
        pages.push_back(fresh_page());
        pages.push_back(fresh_page());
        send(ordered_request(asid, pages));
        drain(step, 3000);
      end
      quiesce(step);
      walk_ids_expect(step, "1 2 3 4 5 6 8 9 10 11 12 13 14 15");
      counts_expect(step, '{CNT_PARITY_ERRORS: 14, CNT_WALKS: 14, CNT_FILLS: 14,
                            CNT_FILL_ERRORS: 0, default: -1});

      // the last two entries
      inject(INJECT_PMT_TAG);
      pages.delete();
      pages.push_back(fresh_page());
      pages.push_back(fresh_page());
      send(ordered_request(asid, pages));
      wait_accepted();
      cycles(300);
      send_page(asid, resident);
      wait_accepted();
      cycles(60);
      if (board.outstanding() != 1 || mmu.walks_seen != 14)
        fail($sformatf("%s: every entry poisoned, %0d requests outstanding and %0d walks, expected 1 and 14",
                       step, board.outstanding(), mmu.walks_seen));
      counts_expect({step, ", all poisoned"}, '{CNT_PARITY_ERRORS: 16, CNT_WALKS: 14,
                                               default: -1});
      reg_read(REG_STATUS, status);
      if (status[2:1] != 2'b10)
        fail($sformatf("%s: STATUS reads %08h with a miss waiting and RAS_ERROR set", step,
                       status));

      // core reset with RAS_ERROR set, and a request in the first ready cycle
      core_reset(10);
      mmu.clear_statistics();
      send(ordered_request(asid, pages));
      wait_ready(step);
      cycles(2);
      if (ports.first_accept_after_rise != ports.first_ready_after_rise)
        fail($sformatf("%s: first request after core reset accepted at cycle %0d, req_ready high at %0d",
                       step, ports.first_accept_after_rise, ports.first_ready_after_rise));
      quiesce(step);
      walk_ids_expect({step, ", after core reset"}, "0 1");
      counts_expect({step, ", after core reset"}, '{CNT_REQUESTS: 1, CNT_PARITY_ERRORS: 0,
                                                    CNT_WALKS: 2, default: -1});
      status_expect({step, ", after core reset"}, 1'b0);
    endtask

    // ------------------------------------------------------------ traffic
    // Random traffic with injections by APB while it runs. A PMT injection
    // disables up to two entries until a core reset, so there are at most
    // three of them.
    task ras_traffic(int length, output pt_entry pool[$]);
      string      step = "injection under traffic";
      int         space = 0;
      logic [7:0] asid = asids[space];
      pt_entry    hot[$];
      vpn_t       pages[$];
      longint     end_cycle;
      longint     next_inject;
      longint     next_demap;
      int         pmt_injections = 0;
      int         demaps = 0;
      int         lookups;
      int         hits;
      int         parity_errors;
      int         accepted_before;
      int         transfers_before;
      logic [31:0] kinds[6] = '{INJECT_TLB_TAG, INJECT_TLB_TAG | INJECT_TAG_FLIP,
                                INJECT_DATA_PARITY, INJECT_TLB_TAG | INJECT_DATA_PARITY,
                                INJECT_PMT_TAG, INJECT_PMT_TAG | INJECT_TAG_FLIP};

      ras_restart(step);
      accepted_before  = board.accepted;
      transfers_before = board.transfers;
      for (int i = 0; i < 12; i++) hot.push_back(small_pages[space][i]);
      for (int i = 0; i < 3; i++) hot.push_back(medium_pages[space][i]);
      for (int i = 0; i < 2; i++) hot.push_back(large_pages[space][i]);
      hot.push_back(fault_pages[space][0]);
      pool = {hot, small_pages[space], medium_pages[space]};
      mmu.credit_delay_max = 3;
      mmu.send_gap_percent = 10;
      mmu.latency_min      = 4;
      mmu.latency_max      = 60;
      ports.xl_ready_percent = 80;

      end_cycle   = now_cycle + length;
      next_inject = now_cycle + 100;
      next_demap  = now_cycle + 300;
      while (now_cycle < end_cycle) begin
        if (ports.queue.size() < 4) begin
          int shape = $urandom_range(99);
          int count = (shape < 45) ? 1 : (shape < 80) ? 2 : 3 + int'($urandom_range(8));
          pick_pages(($urandom_range(9) < 8) ? hot : pool, count, pages);
          send_pages(asid, pages, ($urandom_range(3) == 0) ? $urandom_range(4) : 0);
        end

        if (now_cycle >= next_inject && !apb.busy && !apb_demap_active) begin
          logic [31:0] bits = (pmt_injections == 0) ? kinds[4] : kinds[$urandom_range(5)];
          if ((bits & INJECT_PMT_TAG) != '0 && pmt_injections >= 3)
            bits = kinds[$urandom_range(3)];
          if ((bits & INJECT_PMT_TAG) != '0)
            pmt_injections++;
          apb_demap_active = 1'b1;
          fork
            begin
              inject(bits);
              apb_demap_active = 1'b0;
            end
          join_none
          next_inject = now_cycle + 200 + $urandom_range(500);
        end

        if (now_cycle >= next_demap) begin
          pt_entry target = pool[$urandom_range(pool.size() - 1)];
          if ($urandom_range(3) == 0)
            void'(mmu.demap(KIND_DEMAP_ALL, '0, '0, SIZE_4K));
          else begin
            table_ref.remap(target, random_ppn(), 1'b0);
            void'(mmu.demap(KIND_DEMAP_PAGE, asid, vpn_in(target), target.size));
          end
          demaps++;
          next_demap = now_cycle + 400 + $urandom_range(800);
        end
        cycles(1);
      end
      ports.xl_ready_percent = 100;
      drain(step, 40000);
      while (apb.busy || apb_demap_active)
        cycles(1);
      quiesce(step);
      mmu.credit_delay_max = 0;
      mmu.send_gap_percent = 0;
      mmu.latency_min      = 8;
      mmu.latency_max      = 20;

      counts_expect(step, '{CNT_REQUESTS: board.accepted - accepted_before,
                            CNT_TRANSFERS: board.transfers - transfers_before,
                            CNT_WALKS: mmu.walks_seen, CNT_FILLS: mmu.fills_sent,
                            CNT_FILL_ERRORS: 0, CNT_DEMAPS: demaps, CNT_MULTI_HITS: 0,
                            default: -1});
      counter_read(CNT_PARITY_ERRORS, parity_errors);
      if (parity_errors == 0)
        fail($sformatf("%s: PARITY_ERRORS reads 0 after %0d cycles with injections", step,
                       length));
      status_expect(step, 1'b1);
      counter_read(CNT_LOOKUPS, lookups);
      counter_read(CNT_HITS, hits);
      $display("ras traffic: %0d requests, %0d walks, %0d lookups, %0d hits, %0d parity errors",
               board.accepted - accepted_before, mmu.walks_seen, lookups, hits, parity_errors);
    endtask

    // ------------------------------------------------------------ resets
    // An APB reset alone keeps RAS_ERROR. A core reset alone in mid-traffic
    // clears it, and a request in the first ready cycle completes.
    task ras_resets(pt_entry pool[$]);
      string      step = "resets with RAS_ERROR set";
      logic [7:0] asid = asids[0];

      status_expect({step, ", before"}, 1'b1);
      ports.xl_ready_percent = 70;
      random_traffic(pool, asid, 120);
      cycles(100);
      vif.apb_rst_n = 1'b0;
      note("RESET apb low");
      repeat (6) @(posedge vif.apb_clk);
      #2.0;
      vif.apb_rst_n = 1'b1;
      note("RESET apb high");
      status_expect({step, ", after an APB reset alone"}, 1'b1);
      drain(step);

      random_traffic(pool, asid, 120);
      cycles(150);
      core_reset(8);
      mmu.clear_statistics();
      send_page(asid, vpn_in(pool[0]));
      wait_ready(step);
      cycles(2);
      if (ports.first_accept_after_rise != ports.first_ready_after_rise)
        fail($sformatf("%s: first request after core reset accepted at cycle %0d, req_ready high at %0d",
                       step, ports.first_accept_after_rise, ports.first_ready_after_rise));
      ports.xl_ready_percent = 100;
      quiesce(step);
      counts_expect({step, ", after a core reset alone"}, '{CNT_REQUESTS: 1,
                                                            CNT_PARITY_ERRORS: 0,
                                                            CNT_TRANSFERS: 1, default: -1});
      status_expect({step, ", after a core reset alone"}, 1'b0);
    endtask

    task test_ras();
      pt_entry pool[$];
      bit      tlb_disabled;

      build_world(200);
      mmu.latency_min = 8;
      mmu.latency_max = 20;
      if (revision == 0) begin
        ras_base();
        ras_data_parity();
        ras_data_parity_port1();
        ras_fill_ids();
        return;
      end
      ras_registers();
      ras_data_parity();
      ras_data_parity_port1();
      ras_port0();
      ras_port1();
      ras_both_ports_one_entry();
      ras_two_bad_entries();
      ras_large_page_and_pmt();
      ras_pmt_flip();
      ras_pmt_wait();
      ras_fill_ids();
      ras_fill_search();
      ras_demap();
      ras_pmt_sweep();
      ras_pmt_sent(1'b1);
      ras_pmt_sent(1'b0);
      ras_pmt_sent_fill_sweep();
      ras_pmt_sent_demap_sweep();
      ras_multi_hit();
      ras_every_entry(0, 1'b0);
      ras_every_entry(1, 1'b0);
      ras_every_entry(0, 1'b1);
      ras_every_entry(1, 1'b1);
      ras_all_entries_disabled();
      // the next two go on with every micro-TLB entry disabled by this one,
      // which has failed the run if it could not disable them
      ras_all_disabled_pages(tlb_disabled);
      if (tlb_disabled) begin
        ras_pmt_full_pages();
        ras_pmt_disabled_pages();
      end
      ras_lowest_entries();
      ras_traffic(12000, pool);
      ras_resets(pool);
    endtask

    // ==========================================================================
    // Run
    // ==========================================================================
    function void report();
      if (board.outstanding() != 0)
        board.report_outstanding();
      $display("FIGURE cycles %0d", now_cycle);
      if (error_count == 0)
        $display("BENCH PASS");
      else begin
        $display("%0d errors", error_count);
        $display("BENCH FAIL");
      end
    endfunction

    // both resets from time zero, the APB domain released first
    task run(string test_name, int length);
      repeat (10) @(posedge vif.apb_clk);
      #2.0;
      vif.apb_rst_n = 1'b1;
      note("RESET apb high");
      repeat (12) @(posedge vif.core_clk);
      #(core_period * 0.3);
      vif.core_rst_n = 1'b1;
      wait_ready("start");
      read_id();

      case (test_name)
        "workload":  test_workload();
        "pick":      test_pick();
        "pmt":       test_pmt();
        "demap":     test_demap();
        "reset":     test_reset();
        "registers": test_registers();
        "random":    test_random(length);
        "hazards":   test_hazards();
        "ras":       test_ras();
        default:     fail($sformatf("unknown test %s", test_name));
      endcase

      if (!ports.core_pin_low) begin
        drain("end of test");
        wait_link_quiet("end of test");
      end
    endtask
  endclass

endpackage
