// ----------------------------------------------------------------------------
// gifu_tb_pkg.sv  Testbench types, page table and scoreboard
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

package gifu_tb_pkg;

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================
  localparam int LANES        = 16;
  localparam int PMT_ENTRIES  = 16;
  localparam int WALK_CREDITS = 4;
  localparam int RESP_CREDITS = 4;
  localparam int SLOTS        = 64;

  typedef logic [47:0] va_t;
  typedef logic [35:0] vpn_t;
  typedef logic [27:0] ppn_t;
  typedef logic [39:0] pa_t;

  localparam logic [1:0] SIZE_4K  = 2'd0;
  localparam logic [1:0] SIZE_64K = 2'd1;
  localparam logic [1:0] SIZE_2M  = 2'd2;

  localparam logic [1:0] KIND_FILL       = 2'd0;
  localparam logic [1:0] KIND_DEMAP_PAGE = 2'd1;
  localparam logic [1:0] KIND_DEMAP_ASID = 2'd2;
  localparam logic [1:0] KIND_DEMAP_ALL  = 2'd3;

  // register map
  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_DEMAP_VPN  = 12'h008;
  localparam logic [11:0] REG_DEMAP_CMD  = 12'h00C;
  localparam logic [11:0] REG_ERR_INJECT = 12'h010;
  localparam logic [11:0] REG_ID         = 12'h014;
  localparam logic [11:0] REG_COUNTER    = 12'h040;

  localparam int CNT_REQUESTS      = 0;
  localparam int CNT_LOOKUPS       = 1;
  localparam int CNT_HITS          = 2;
  localparam int CNT_ALLOCATIONS   = 3;
  localparam int CNT_MERGES        = 4;
  localparam int CNT_WALKS         = 5;
  localparam int CNT_FILLS         = 6;
  localparam int CNT_DEMAPS        = 7;
  localparam int CNT_MULTI_HITS    = 8;
  localparam int CNT_PARITY_ERRORS = 9;
  localparam int CNT_FILL_ERRORS   = 10;
  localparam int CNT_REPLAYS       = 11;
  localparam int CNT_TRANSFERS     = 12;
  localparam int COUNTERS          = 13;

  function automatic string counter_name(int index);
    case (index)
      CNT_REQUESTS:      return "REQUESTS";
      CNT_LOOKUPS:       return "LOOKUPS";
      CNT_HITS:          return "HITS";
      CNT_ALLOCATIONS:   return "ALLOCATIONS";
      CNT_MERGES:        return "MERGES";
      CNT_WALKS:         return "WALKS";
      CNT_FILLS:         return "FILLS";
      CNT_DEMAPS:        return "DEMAPS";
      CNT_MULTI_HITS:    return "MULTI_HITS";
      CNT_PARITY_ERRORS: return "PARITY_ERRORS";
      CNT_FILL_ERRORS:   return "FILL_ERRORS";
      CNT_REPLAYS:       return "REPLAYS";
      CNT_TRANSFERS:     return "TRANSFERS";
      default:           return $sformatf("counter %0d", index);
    endcase
  endfunction

  // ERR_INJECT fields
  localparam logic [31:0] INJECT_DATA_PARITY = 32'h1;
  localparam logic [31:0] INJECT_TLB_TAG     = 32'h2;
  localparam logic [31:0] INJECT_PMT_TAG     = 32'h4;
  localparam logic [31:0] INJECT_TAG_FLIP    = 32'h8;
  localparam logic [31:0] INJECT_PMT_SENT    = 32'h10;

  localparam int HIT_LATENCY_LIMIT = 8;
  localparam int APB_WAIT_LIMIT    = 16;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int     error_count    = 0;
  bit     log_enable     = 0;
  longint now_cycle      = 0;
  int     demap_seq_next = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 400)
      $display("ERROR cycle %0d: %s", now_cycle, message);
  endfunction

  function automatic void note(string message);
    if (log_enable)
      $display("LOG %0d %s", now_cycle, message);
  endfunction

  // ==========================================================================
  // Address helpers
  // ==========================================================================
  function automatic vpn_t size_keep(logic [1:0] size);
    case (size)
      SIZE_4K:  return '1;
      SIZE_64K: return ~36'hF;
      default:  return ~36'h1FF;
    endcase
  endfunction

  function automatic pa_t compose(ppn_t ppn, logic [1:0] size, va_t va);
    case (size)
      SIZE_4K:  return {ppn, va[11:0]};
      SIZE_64K: return {ppn[27:4], va[15:0]};
      default:  return {ppn[27:9], va[20:0]};
    endcase
  endfunction

  function automatic logic [1:0] larger(logic [1:0] a, logic [1:0] b);
    return (a > b) ? a : b;
  endfunction

  // demap of (kind, asid, vpn, size) against a page (asid, base, size)
  function automatic bit demap_covers(logic [1:0] kind, logic [7:0] demap_asid, vpn_t demap_vpn,
                                      logic [1:0] demap_size, logic [7:0] asid, vpn_t base,
                                      logic [1:0] size);
    case (kind)
      KIND_DEMAP_ALL:  return 1'b1;
      KIND_DEMAP_ASID: return demap_asid == asid;
      KIND_DEMAP_PAGE: return demap_asid == asid &&
                              ((demap_vpn ^ base) & size_keep(larger(demap_size, size))) == '0;
      default:         return 1'b0;
    endcase
  endfunction

  function automatic string hex_lanes_va(va_t va[LANES]);
    string text = "";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, (lane == 0) ? "" : ",", $sformatf("%012h", va[lane])};
    return text;
  endfunction

  // ==========================================================================
  // Page table
  // ==========================================================================
  typedef struct {
    ppn_t   ppn;
    bit     fault;
    int     demap;  // demap that retires it, -1 until one is sent
    longint done;   // cycle of that demap's completion, -1 while open
  } retired_t;

  class pt_entry;
    logic [7:0] asid;
    vpn_t       base;
    logic [1:0] size;
    ppn_t       ppn;
    bit         fault;
    retired_t   retired[$];
  endclass

  class page_table;
    pt_entry by_key[longint];
    pt_entry all[$];

    function longint key(logic [7:0] asid, logic [1:0] size, vpn_t vpn);
      logic [45:0] packed_key;
      packed_key = {asid, size, vpn & size_keep(size)};
      return longint'(packed_key);
    endfunction

    function pt_entry find(logic [7:0] asid, vpn_t vpn);
      for (int size = 0; size < 3; size++) begin
        longint k = key(asid, size[1:0], vpn);
        if (by_key.exists(k))
          return by_key[k];
      end
      return null;
    endfunction

    function bit overlaps(logic [7:0] asid, vpn_t base, logic [1:0] size);
      foreach (all[i])
        if (all[i].asid == asid &&
            ((all[i].base ^ base) & size_keep(larger(all[i].size, size))) == '0)
          return 1'b1;
      return 1'b0;
    endfunction

    function pt_entry add(logic [7:0] asid, vpn_t vpn, logic [1:0] size, ppn_t ppn, bit fault);
      pt_entry entry;
      if (overlaps(asid, vpn, size))
        return null;
      entry       = new;
      entry.asid  = asid;
      entry.base  = vpn & size_keep(size);
      entry.size  = size;
      entry.ppn   = ppn & ppn_t'(size_keep(size));
      entry.fault = fault;
      by_key[key(asid, size, vpn)] = entry;
      all.push_back(entry);
      note($sformatf("MAP asid=%02h vpn=%09h size=%0d ppn=%07h fault=%0d",
                     asid, entry.base, size, entry.ppn, fault));
      return entry;
    endfunction

    // The caller must demap the page and let the demap complete before any
    // request reaches its address range again.
    function void unmap(pt_entry entry);
      by_key.delete(key(entry.asid, entry.size, entry.base));
      foreach (all[i])
        if (all[i] == entry) begin
          all.delete(i);
          break;
        end
      note($sformatf("UNMAP asid=%02h vpn=%09h size=%0d", entry.asid, entry.base, entry.size));
    endfunction

    // The caller must follow a remap with a demap that covers the page.
    function void remap(pt_entry entry, ppn_t ppn, bit fault);
      retired_t old;
      old.ppn   = entry.ppn;
      old.fault = entry.fault;
      old.demap = -1;
      old.done  = -1;
      entry.retired.push_back(old);
      entry.ppn   = ppn & ppn_t'(size_keep(entry.size));
      entry.fault = fault;
      note($sformatf("MAP asid=%02h vpn=%09h size=%0d ppn=%07h fault=%0d",
                     entry.asid, entry.base, entry.size, entry.ppn, fault));
    endfunction

    function void demap_sent(int seq, logic [1:0] kind, logic [7:0] asid, vpn_t vpn,
                             logic [1:0] size);
      foreach (all[i])
        if (demap_covers(kind, asid, vpn, size, all[i].asid, all[i].base, all[i].size))
          foreach (all[i].retired[j])
            if (all[i].retired[j].demap < 0)
              all[i].retired[j].demap = seq;
    endfunction

    function void demap_done(int seq, longint cycle);
      foreach (all[i])
        foreach (all[i].retired[j])
          if (all[i].retired[j].demap == seq && all[i].retired[j].done < 0)
            all[i].retired[j].done = cycle;
    endfunction

    // a core reset empties the micro-TLB, which closes every open demap
    function void close_all(longint cycle);
      foreach (all[i])
        foreach (all[i].retired[j])
          if (all[i].retired[j].done < 0)
            all[i].retired[j].done = cycle;
    endfunction

    // the walker's answer now
    function void walk(logic [7:0] asid, vpn_t vpn, output ppn_t ppn, output logic [1:0] size,
                       output bit fault);
      pt_entry entry = find(asid, vpn);
      if (entry == null) begin
        ppn   = '0;
        size  = SIZE_4K;
        fault = 1'b1;
      end else begin
        ppn   = entry.ppn;
        size  = entry.size;
        fault = entry.fault;
      end
    endfunction

    // A transfer accepted at edge `cycle` may carry the current translation or
    // one retired by a demap that had not completed before that edge.
    function bit acceptable(logic [7:0] asid, va_t va, pa_t pa, bit fault, longint cycle,
                            output string expected);
      pt_entry entry = find(asid, va[47:12]);
      if (entry == null) begin
        expected = $sformatf("%010h fault 1 (unmapped)", compose('0, SIZE_4K, va));
        return pa == compose('0, SIZE_4K, va) && fault == 1'b1;
      end
      expected = $sformatf("%010h fault %0d", compose(entry.ppn, entry.size, va), entry.fault);
      if (pa == compose(entry.ppn, entry.size, va) && fault == entry.fault)
        return 1'b1;
      foreach (entry.retired[j])
        if (entry.retired[j].done < 0 || entry.retired[j].done >= cycle)
          if (pa == compose(entry.retired[j].ppn, entry.size, va) &&
              fault == entry.retired[j].fault)
            return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  class req_rec;
    logic [27:0] state;
    logic [7:0]  asid;
    logic [15:0] mask;
    logic [15:0] left;
    va_t         va[LANES];
    longint      accepted;
    logic [15:0] page_lanes[$];
    int          transfers;
    bit          strict;
    bit          timed;
  endclass

  // a CTRL.BYPASS write takes effect somewhere between its start and end
  typedef struct {
    longint start;
    longint done;
    bit     value;
  } mode_change_t;

  function automatic void split_pages(va_t va[LANES], logic [15:0] mask,
                                      ref logic [15:0] pages[$]);
    logic [15:0] seen = '0;
    pages.delete();
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && !seen[lane]) begin
        logic [15:0] group = '0;
        for (int other = lane; other < LANES; other++)
          if (mask[other] && va[other][47:12] == va[lane][47:12])
            group[other] = 1'b1;
        seen |= group;
        pages.push_back(group);
      end
  endfunction

  class scoreboard;
    page_table    table_ref;
    req_rec       recs[int];
    int           strict_order[$];
    mode_change_t mode_changes[$];
    bit          strict;
    bit          timed;
    int          accepted;
    int          transfers;
    int          max_latency;
    int          timed_count;
    longint      last_progress;
    int          latency_limit;

    function new(page_table table_ref);
      this.table_ref     = table_ref;
      this.strict        = 1'b0;
      this.timed         = 1'b0;
      this.accepted      = 0;
      this.transfers     = 0;
      this.max_latency   = -1;
      this.timed_count   = 0;
      this.last_progress = 0;
      this.latency_limit = 0;
    endfunction

    function int outstanding();
      return recs.num();
    endfunction

    function void accept(longint cycle, logic [27:0] state, logic [7:0] asid, logic [15:0] mask,
                         va_t va[LANES]);
      req_rec rec = new;
      rec.state     = state;
      rec.asid      = asid;
      rec.mask      = mask;
      rec.left      = mask;
      rec.va        = va;
      rec.accepted  = cycle;
      rec.transfers = 0;
      rec.strict    = strict;
      rec.timed     = timed;
      split_pages(va, mask, rec.page_lanes);
      accepted++;
      last_progress = cycle;
      note($sformatf("REQ state=%07h asid=%02h mask=%04h va=%s", state, asid, mask,
                     hex_lanes_va(va)));
      if (recs.exists(int'(state)))
        fail($sformatf("testbench reused req_state %07h", state));
      if (mask == '0)
        return;
      recs[int'(state)] = rec;
      if (rec.strict && rec.page_lanes.size() <= 2)
        strict_order.push_back(int'(state));
    endfunction

    // the change stays open until its write has completed
    function void bypass_change_start(longint start, bit value);
      mode_change_t change;
      change.start = start;
      change.done  = 64'h7FFF_FFFF_FFFF_FFFF;
      change.value = value;
      mode_changes.push_back(change);
    endfunction

    function void bypass_change_done(longint done);
      mode_changes[mode_changes.size() - 1].done = done;
      note($sformatf("MODE bypass=%0d start=%0d", mode_changes[mode_changes.size() - 1].value,
                     mode_changes[mode_changes.size() - 1].start));
    endfunction

    // A pass samples BYPASS between its request's acceptance and its
    // transfer, so a change that overlaps that interval allows either mode.
    function void bypass_expected(longint accepted, longint cycle, output bit either,
                                  output bit value);
      either = 1'b0;
      value  = 1'b0;
      foreach (mode_changes[i]) begin
        if (mode_changes[i].start > cycle)
          break;
        if (mode_changes[i].done < accepted)
          value = mode_changes[i].value;
        else
          either = 1'b1;
      end
    endfunction

    // pages that still have undelivered lanes
    function bit page_waited(logic [7:0] asid, vpn_t vpn);
      foreach (recs[state])
        if (recs[state].asid == asid)
          for (int lane = 0; lane < LANES; lane++)
            if (recs[state].left[lane] && recs[state].va[lane][47:12] == vpn)
              return 1'b1;
      return 1'b0;
    endfunction

    function void transfer(longint cycle, longint loaded, logic [27:0] state, logic [15:0] mask,
                           logic [15:0] fault, logic [639:0] pa_flat);
      req_rec      rec;
      bit          bypass_either;
      bit          bypass_value;
      logic [15:0] expected_lanes;
      string       expected;
      pa_t         pa;
      string       pa_text = "";

      for (int lane = 0; lane < LANES; lane++)
        pa_text = {pa_text, (lane == 0) ? "" : ",", $sformatf("%010h", pa_flat[40*lane +: 40])};
      note($sformatf("XFER state=%07h mask=%04h fault=%04h pa=%s", state, mask, fault, pa_text));
      transfers++;
      last_progress = cycle;

      if (!recs.exists(int'(state))) begin
        fail($sformatf("transfer with xl_state %07h that no outstanding request has", state));
        return;
      end
      rec = recs[int'(state)];
      bypass_expected(rec.accepted, cycle, bypass_either, bypass_value);

      if (mask == '0)
        fail($sformatf("request %07h: transfer with an empty xl_mask", state));
      if ((mask & ~rec.left) != '0)
        fail($sformatf("request %07h: xl_mask %04h repeats or adds lanes (undelivered %04h, req_mask %04h)",
                       state, mask, rec.left, rec.mask));

      for (int lane = 0; lane < LANES; lane++) begin
        pa = pa_flat[40*lane +: 40];
        if (!mask[lane]) begin
          if (pa != '0 || fault[lane] != 1'b0)
            fail($sformatf("request %07h lane %0d: outside xl_mask but PA %010h fault %0d",
                           state, lane, pa, fault[lane]));
        end else if (rec.left[lane]) begin
          bit bypassed = pa == rec.va[lane][39:0] && fault[lane] == 1'b0;
          bit mapped   = table_ref.acceptable(rec.asid, rec.va[lane], pa, fault[lane], cycle,
                                              expected);
          if (bypass_either) begin
            if (!bypassed && !mapped)
              fail($sformatf("request %07h lane %0d asid %02h va %012h: PA %010h fault %0d, expected bypass or %s",
                             state, lane, rec.asid, rec.va[lane], pa, fault[lane], expected));
          end else if (bypass_value) begin
            if (!bypassed)
              fail($sformatf("request %07h lane %0d: bypass PA %010h fault %0d, expected %010h fault 0",
                             state, lane, pa, fault[lane], rec.va[lane][39:0]));
          end else if (!mapped)
            fail($sformatf("request %07h lane %0d asid %02h va %012h: PA %010h fault %0d, expected %s",
                           state, lane, rec.asid, rec.va[lane], pa, fault[lane], expected));
        end
      end

      if (rec.strict) begin
        int first = 2 * rec.transfers;
        expected_lanes = '0;
        if (first < rec.page_lanes.size())
          expected_lanes |= rec.page_lanes[first];
        if (first + 1 < rec.page_lanes.size())
          expected_lanes |= rec.page_lanes[first + 1];
        if (mask != expected_lanes)
          fail($sformatf("request %07h: pass %0d carried lanes %04h, expected %04h (pages in leader order, all hits)",
                         state, rec.transfers, mask, expected_lanes));
        if (rec.page_lanes.size() <= 2) begin
          if (strict_order.size() == 0 || strict_order[0] != int'(state))
            fail($sformatf("request %07h: hit of at most two pages left out of request order", state));
          else
            void'(strict_order.pop_front());
        end
      end

      // Latency counts from the edge of the request transfer, which loads
      // the input register, to the edge that loads the output register (the
      // edge before xl_valid is first seen high with this translation).
      if (rec.timed && rec.page_lanes.size() <= 2) begin
        int latency = int'(loaded - rec.accepted);
        timed_count++;
        if (latency > max_latency)
          max_latency = latency;
        if (latency_limit > 0 && latency > latency_limit)
          fail($sformatf("request %07h: hit latency %0d cycles, limit %0d", state, latency,
                         latency_limit));
      end

      rec.transfers++;
      rec.left &= ~mask;
      if (rec.left == '0)
        recs.delete(int'(state));
    endfunction

    function void drop_all();
      recs.delete();
      strict_order.delete();
    endfunction

    function void report_outstanding();
      int shown = 0;
      foreach (recs[state]) begin
        if (shown < 8)
          fail($sformatf("request %07h accepted at cycle %0d: lanes %04h never delivered",
                         recs[state].state, recs[state].accepted, recs[state].left));
        shown++;
      end
    endfunction
  endclass

endpackage
