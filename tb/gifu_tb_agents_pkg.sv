// ----------------------------------------------------------------------------
// gifu_tb_agents_pkg.sv  Port agent, MMU model and APB requester
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

package gifu_tb_agents_pkg;
  import gifu_tb_pkg::*;

  typedef struct {
    va_t         va[LANES];
    logic [15:0] mask;
    logic [7:0]  asid;
    int          gap;
  } lsu_req_t;

  // ==========================================================================
  // Request and translation ports
  // ==========================================================================
  class port_agent;
    virtual gifu_tb_if vif;
    scoreboard   board;

    // load-store unit
    lsu_req_t    queue[$];
    logic [27:0] state_next       = 28'h0000001;
    int          gap_left         = 0;
    int          accepted_total   = 0;
    bit          offering         = 1'b0;

    // tag stage: percentage of cycles with xl_ready high
    int          xl_ready_percent = 100;

    // throughput window
    bit          measure          = 1'b0;
    longint      measure_first    = -1;
    longint      measure_last     = -1;
    int          measure_count    = 0;

    // resets and enable
    bit          core_pin_low     = 1'b1;
    longint      core_fall_cycle  = 0;
    longint      first_ready_after_rise  = -1;
    longint      first_accept_after_rise = -1;
    bit          accept_forbidden = 1'b0;
    longint      accept_forbidden_from = 0;
    int          forbidden_accepts = 0;

    // ras_error: tied low in base; in ras raised only after a tag error
    // injection and held until a core reset
    bit          ras_revision     = 1'b0;
    bit          tag_armed        = 1'b0;
    logic        ras_level        = 1'b0;

    // xl_ hold check and output register timing
    bit          xl_held          = 1'b0;
    logic [639:0] held_pa;
    logic [15:0] held_fault;
    logic [15:0] held_mask;
    logic [27:0] held_state;
    bit          xl_pending       = 1'b0;
    longint      xl_first_seen    = 0;

    function new(virtual gifu_tb_if vif, scoreboard board);
      this.vif   = vif;
      this.board = board;
    endfunction

    function bit idle();
      return queue.size() == 0 && !offering && gap_left == 0;
    endfunction

    function void clear();
      queue.delete();
      gap_left = 0;
    endfunction

    function logic [767:0] flatten(va_t va[LANES]);
      logic [767:0] flat;
      for (int lane = 0; lane < LANES; lane++)
        flat[48*lane +: 48] = va[lane];
      return flat;
    endfunction

    task run();
      fork
        forever begin
          @(negedge vif.pin_core_rst_n);
          core_pin_low    = 1'b1;
          core_fall_cycle = now_cycle;
          vif.req_valid  <= 1'b0;
          offering        = 1'b0;
          xl_held         = 1'b0;
          xl_pending      = 1'b0;
          tag_armed       = 1'b0;
          note("RESET core low");
        end
        forever begin
          @(posedge vif.pin_core_rst_n);
          core_pin_low            = 1'b0;
          ras_level               = 1'b0;
          first_ready_after_rise  = -1;
          first_accept_after_rise = -1;
          note("RESET core high");
        end
        forever begin
          @(posedge vif.core_clk);
          core_edge();
        end
      join_none
    endtask

    function void core_edge();
      bit accepted_now = 1'b0;

      if (core_pin_low) begin
        // a reset takes effect within four edges of the pin falling
        if (now_cycle >= core_fall_cycle + 5) begin
          if (vif.seen_req_ready !== 1'b0)
            fail("req_ready not low during core reset");
          if (vif.seen_xl_valid !== 1'b0)
            fail("xl_valid not low during core reset");
          if (vif.seen_mmu_walk_valid !== 1'b0)
            fail("mmu_walk_valid not low during core reset");
          if (vif.seen_mmu_resp_credit !== 1'b0)
            fail("mmu_resp_credit not low during core reset");
          if (vif.seen_ras_error !== 1'b0)
            fail("ras_error not low during core reset");
        end
        vif.req_valid <= 1'b0;
        offering       = 1'b0;
      end else begin
        if ($isunknown({vif.seen_req_ready, vif.seen_xl_valid, vif.seen_mmu_walk_valid,
                        vif.seen_mmu_resp_credit, vif.seen_ras_error}))
          fail("control output unknown after reset");
        else if (vif.seen_ras_error !== ras_level) begin
          note($sformatf("RAS level=%0d", vif.seen_ras_error));
          if (!ras_revision)
            fail("ras_error is not low in the base revision");
          else if (vif.seen_ras_error !== 1'b1)
            fail("ras_error fell without a core reset");
          else if (!tag_armed)
            fail("ras_error rose with no tag error injected since the core reset");
          ras_level = vif.seen_ras_error;
        end

        if (vif.seen_req_ready === 1'b1 && first_ready_after_rise < 0)
          first_ready_after_rise = now_cycle;

        // request port
        if (vif.seen_req_valid && vif.seen_req_ready === 1'b1) begin
          va_t va[LANES];
          for (int lane = 0; lane < LANES; lane++)
            va[lane] = vif.req_va[48*lane +: 48];
          accepted_now = 1'b1;
          accepted_total++;
          if (first_accept_after_rise < 0)
            first_accept_after_rise = now_cycle;
          if (accept_forbidden && now_cycle >= accept_forbidden_from) begin
            forbidden_accepts++;
            fail("request accepted while CTRL.ENABLE is 0");
          end
          board.accept(now_cycle, vif.req_state, vif.req_asid, vif.req_mask, va);
          // A slot frees once its last lanes are decided, so at most the
          // stages after that (S6, S7, output register, skid) hold more.
          if (board.outstanding() > SLOTS + 5)
            fail($sformatf("%0d requests outstanding with %0d replay slots", board.outstanding(),
                           SLOTS));
          if (measure) begin
            if (measure_first < 0)
              measure_first = now_cycle;
            measure_last = now_cycle;
            measure_count++;
          end
        end

        // translation port
        if (xl_held) begin
          if (vif.seen_xl_valid !== 1'b1)
            fail("xl_valid fell before its transfer");
          else if (vif.seen_xl_pa !== held_pa || vif.seen_xl_fault !== held_fault ||
                   vif.seen_xl_mask !== held_mask || vif.seen_xl_state !== held_state)
            fail("xl_ fields changed while xl_valid was high and xl_ready low");
        end
        if (vif.seen_xl_valid === 1'b1) begin
          if (!xl_pending) begin
            xl_pending    = 1'b1;
            xl_first_seen = now_cycle;
          end
          if (vif.seen_xl_ready) begin
            board.transfer(now_cycle, xl_first_seen - 1, vif.seen_xl_state, vif.seen_xl_mask,
                           vif.seen_xl_fault, vif.seen_xl_pa);
            xl_pending = 1'b0;
          end
        end else
          xl_pending = 1'b0;
        xl_held    = vif.seen_xl_valid === 1'b1 && !vif.seen_xl_ready;
        held_pa    = vif.seen_xl_pa;
        held_fault = vif.seen_xl_fault;
        held_mask  = vif.seen_xl_mask;
        held_state = vif.seen_xl_state;

        // next request
        if (!offering || accepted_now) begin
          offering = 1'b0;
          if (gap_left > 0) begin
            gap_left--;
            vif.req_valid <= 1'b0;
          end else if (queue.size() != 0 && queue[0].gap > 0) begin
            gap_left = queue[0].gap - 1;
            queue[0].gap = 0;
            vif.req_valid <= 1'b0;
          end else if (queue.size() != 0) begin
            lsu_req_t next = queue.pop_front();
            offering = 1'b1;
            vif.req_valid <= 1'b1;
            vif.req_va    <= flatten(next.va);
            vif.req_mask  <= next.mask;
            vif.req_asid  <= next.asid;
            vif.req_state <= state_next;
            state_next = state_next + 28'd1;
          end else
            vif.req_valid <= 1'b0;
        end
      end

      if (xl_ready_percent >= 100)
        vif.xl_ready <= 1'b1;
      else if (xl_ready_percent <= 0)
        vif.xl_ready <= 1'b0;
      else
        vif.xl_ready <= $urandom_range(99) < xl_ready_percent;
    endfunction
  endclass

  // ==========================================================================
  // GPU MMU model
  // ==========================================================================
  typedef struct {
    logic [3:0] id;
    vpn_t       vpn;
    logic [7:0] asid;
    ppn_t       ppn;
    logic [1:0] size;
    bit         fault;
    longint     due;
    bit         held;
    bit         demapped;
    bit         poisoned;
    longint     arrived;
  } walk_t;

  typedef struct {
    logic [1:0] kind;
    logic [3:0] id;
    vpn_t       vpn;
    logic [7:0] asid;
    ppn_t       ppn;
    logic [1:0] size;
    bit         fault;
    int         seq;
    bit         error;
    bit         of_walk;
  } message_t;

  class mmu_model;
    virtual gifu_tb_if vif;
    page_table  table_ref;
    scoreboard  board;

    walk_t      walks[$];
    message_t   apb_demaps[int];
    message_t   send_queue[$];
    message_t   in_flight[$];
    longint     demap_done_at[int];
    longint     demap_sent_at[int];

    int         resp_credits      = RESP_CREDITS;
    int         walk_slots_used   = 0;
    int         walk_credits_owed = 0;
    int         edges_since_reset = 0;

    // settings
    int         latency_min       = 8;
    int         latency_max       = 40;
    bit         hold_walks        = 1'b0;
    bit         reset_noise       = 1'b0;
    vpn_t       noise_vpn         = '0;
    logic [7:0] noise_asid        = '0;
    int         credit_delay_max  = 0;
    int         credit_wait       = 0;
    int         send_gap_percent  = 0;
    bit         ras_revision      = 1'b0;

    // PMT_SENT injection: marks the walks that may carry it
    bit         poison_window     = 1'b0;
    bit         poison_next       = 1'b0;

    // statistics since the last clear
    int         walks_seen        = 0;
    int         fills_sent        = 0;
    walk_t      walk_log[$];

    function new(virtual gifu_tb_if vif, page_table table_ref, scoreboard board);
      this.vif       = vif;
      this.table_ref = table_ref;
      this.board     = board;
    endfunction

    function void clear_statistics();
      walks_seen       = 0;
      fills_sent       = 0;
      walk_log.delete();
    endfunction

    function int walks_with_id(logic [3:0] id);
      int count = 0;
      foreach (walk_log[i])
        if (walk_log[i].id == id)
          count++;
      return count;
    endfunction

    function int walks_of(logic [7:0] asid, vpn_t vpn);
      int count = 0;
      foreach (walk_log[i])
        if (walk_log[i].asid == asid && walk_log[i].vpn == vpn)
          count++;
      return count;
    endfunction

    function string walk_ids();
      string text = "";
      foreach (walk_log[i])
        text = {text, (i == 0) ? "" : " ", $sformatf("%0d", walk_log[i].id)};
      return (text == "") ? "none" : text;
    endfunction

    // ------------------------------------------------------------ controls
    function int random_latency();
      if (latency_max <= latency_min)
        return latency_min;
      return latency_min + int'($urandom_range(latency_max - latency_min));
    endfunction

    function int demap(logic [1:0] kind, logic [7:0] asid, vpn_t vpn, logic [1:0] size);
      message_t message;
      message.kind     = kind;
      message.id       = '0;
      message.vpn      = vpn;
      message.asid     = asid;
      message.ppn      = ppn_t'($urandom);
      message.size     = size;
      message.fault    = 1'b0;
      message.seq      = demap_seq_next++;
      message.error    = 1'b0;
      message.of_walk  = 1'b0;
      send_queue.push_back(message);
      return message.seq;
    endfunction

    // a fill that the block must count as an error and otherwise ignore
    function void bad_fill(logic [3:0] id, vpn_t vpn, logic [7:0] asid, ppn_t ppn,
                           logic [1:0] size, bit fault);
      message_t message;
      message.kind     = KIND_FILL;
      message.id       = id;
      message.vpn      = vpn;
      message.asid     = asid;
      message.ppn      = ppn;
      message.size     = size;
      message.fault    = fault;
      message.seq      = -1;
      message.error    = 1'b1;
      message.of_walk  = 1'b0;
      send_queue.push_back(message);
    endfunction

    function void release_walks(bit at_once);
      hold_walks = 1'b0;
      foreach (walks[i])
        if (walks[i].held) begin
          walks[i].held = 1'b0;
          walks[i].due  = at_once ? now_cycle : now_cycle + random_latency();
        end
    endfunction

    // answer the oldest held walk now and keep holding the others
    function void release_one();
      foreach (walks[i])
        if (walks[i].held) begin
          walks[i].held = 1'b0;
          walks[i].due  = now_cycle;
          return;
        end
    endfunction

    // Answer one held walk now, ahead of anything queued after this call,
    // so that a test can place a message right behind its fill.
    function bit answer_now(logic [7:0] asid, vpn_t vpn);
      foreach (walks[i])
        if (walks[i].asid == asid && walks[i].vpn == vpn) begin
          message_t message;
          message.kind     = KIND_FILL;
          message.id       = walks[i].id;
          message.vpn      = walks[i].vpn;
          message.asid     = walks[i].asid;
          message.ppn      = walks[i].ppn;
          message.size     = walks[i].size;
          message.fault    = walks[i].fault;
          message.seq      = -1;
          message.error    = 1'b0;
          message.of_walk  = 1'b1;
          send_queue.push_back(message);
          walks.delete(i);
          return 1'b1;
        end
      return 1'b0;
    endfunction

    function bit demap_complete(int seq);
      return demap_done_at.exists(seq);
    endfunction

    function int held_walks();
      int count = 0;
      foreach (walks[i])
        if (walks[i].held)
          count++;
      return count;
    endfunction

    function bit walk_outstanding(logic [3:0] id);
      foreach (walks[i])
        if (walks[i].id == id)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit find_walk(logic [7:0] asid, vpn_t vpn, output logic [3:0] id);
      foreach (walks[i])
        if (walks[i].asid == asid && walks[i].vpn == vpn) begin
          id = walks[i].id;
          return 1'b1;
        end
      id = '0;
      return 1'b0;
    endfunction

    function bit quiet();
      return walks.size() == 0 && send_queue.size() == 0 && in_flight.size() == 0 &&
             walk_credits_owed == 0;
    endfunction

    // APB demaps from their DEMAP_CMD write to DEMAP_BUSY clear
    function void apb_demap_open(int seq, logic [1:0] kind, logic [7:0] asid, vpn_t vpn,
                                 logic [1:0] size);
      message_t message;
      message.kind = kind;
      message.asid = asid;
      message.vpn  = vpn;
      message.size = size;
      message.seq  = seq;
      apb_demaps[seq] = message;
      mark_demapped(kind, asid, vpn, size);
    endfunction

    function void apb_demap_closed(int seq);
      apb_demaps.delete(seq);
    endfunction

    // A demap lets the block walk a page again if it may have executed
    // while that page's walk was out: it was sent after the walk, or was
    // still open when the walk arrived.
    function bit demap_open_over(logic [7:0] asid, vpn_t vpn);
      foreach (in_flight[i])
        if (in_flight[i].kind != KIND_FILL &&
            demap_covers(in_flight[i].kind, in_flight[i].asid, in_flight[i].vpn,
                         in_flight[i].size, asid, vpn, SIZE_4K))
          return 1'b1;
      foreach (apb_demaps[seq])
        if (demap_covers(apb_demaps[seq].kind, apb_demaps[seq].asid, apb_demaps[seq].vpn,
                         apb_demaps[seq].size, asid, vpn, SIZE_4K))
          return 1'b1;
      return 1'b0;
    endfunction

    function void mark_demapped(logic [1:0] kind, logic [7:0] asid, vpn_t vpn, logic [1:0] size);
      foreach (walks[i])
        if (demap_covers(kind, asid, vpn, size, walks[i].asid, walks[i].vpn, SIZE_4K))
          walks[i].demapped = 1'b1;
    endfunction

    // ------------------------------------------------------------ link
    task run();
      fork
        // the MMU port is reset with the core and drops its valid at once
        forever begin
          @(negedge vif.pin_core_rst_n);
          edges_since_reset    = 0;
          vif.mmu_resp_valid  <= 1'b0;
          vif.mmu_walk_credit <= 1'b0;
          walks.delete();
          apb_demaps.delete();
          send_queue.delete();
          in_flight.delete();
          resp_credits      = RESP_CREDITS;
          walk_slots_used   = 0;
          walk_credits_owed = 0;
          credit_wait       = 0;
          hold_walks        = 1'b0;
          poison_next       = 1'b0;
        end
        forever begin
          @(posedge vif.core_clk);
          core_edge();
        end
      join_none
    endtask

    function void walk_arrived();
      walk_t walk;
      walks_seen++;
      note($sformatf("WALK id=%0d vpn=%09h asid=%02h", vif.seen_mmu_walk_id, vif.seen_mmu_walk_vpn,
                     vif.seen_mmu_walk_asid));

      // the MMU port leaves reset in the 5th cycle after core_rst_n rises
      if (edges_since_reset < 5)
        fail($sformatf("walk id %0d sent in cycle %0d after core_rst_n rose, before the MMU port can take it",
                       vif.seen_mmu_walk_id, edges_since_reset));
      if (walk_slots_used >= WALK_CREDITS)
        fail($sformatf("walk id %0d sent without a walk credit (%0d walks unanswered)",
                       vif.seen_mmu_walk_id, walk_slots_used));
      if (walk_outstanding(vif.seen_mmu_walk_id))
        fail($sformatf("walk id %0d reused while its walk is outstanding", vif.seen_mmu_walk_id));
      if ($isunknown({vif.seen_mmu_walk_id, vif.seen_mmu_walk_vpn, vif.seen_mmu_walk_asid}))
        fail("walk fields unknown");

      // A pending page merges, so a second walk for it needs a demap in
      // between. In ras a poisoned SENT entry takes no merge, so its page may
      // walk again while its walk is out.
      foreach (walks[i])
        if (walks[i].asid == vif.seen_mmu_walk_asid && walks[i].vpn == vif.seen_mmu_walk_vpn &&
            !walks[i].demapped && !(ras_revision && walks[i].poisoned))
          fail($sformatf("second walk (id %0d) for page %09h asid %02h while walk id %0d is pending",
                         vif.seen_mmu_walk_id, vif.seen_mmu_walk_vpn, vif.seen_mmu_walk_asid, walks[i].id));
      if (!board.page_waited(vif.seen_mmu_walk_asid, vif.seen_mmu_walk_vpn))
        fail($sformatf("walk id %0d for page %09h asid %02h that no undelivered lane needs",
                       vif.seen_mmu_walk_id, vif.seen_mmu_walk_vpn, vif.seen_mmu_walk_asid));

      walk_slots_used++;
      walk.id       = vif.seen_mmu_walk_id;
      walk.vpn      = vif.seen_mmu_walk_vpn;
      walk.asid     = vif.seen_mmu_walk_asid;
      table_ref.walk(walk.asid, walk.vpn, walk.ppn, walk.size, walk.fault);
      walk.held     = hold_walks;
      walk.due      = now_cycle + random_latency();
      walk.demapped = demap_open_over(walk.asid, walk.vpn);
      walk.arrived  = now_cycle;

      // Every walk during the ERR_INJECT write, and the first one after it,
      // may be the one that the injection poisons.
      walk.poisoned = poison_window || poison_next;
      if (!poison_window)
        poison_next = 1'b0;
      walks.push_back(walk);
      walk_log.push_back(walk);
    endfunction

    // credits come back in the order the messages were sent
    function void credit_returned();
      message_t message;
      if (in_flight.size() == 0) begin
        fail("response credit returned with no message outstanding");
        return;
      end
      message = in_flight.pop_front();
      resp_credits++;
      if (message.kind != KIND_FILL) begin
        demap_done_at[message.seq] = now_cycle;
        table_ref.demap_done(message.seq, now_cycle);
        note($sformatf("DONE seq=%0d", message.seq));
      end else
        note("CREDIT fill");
    endfunction

    function void queue_due_fills();
      walk_t remaining[$];
      foreach (walks[i]) begin
        if (!walks[i].held && walks[i].due <= now_cycle) begin
          message_t message;
          ppn_t     junk = ppn_t'($urandom);
          message.kind     = KIND_FILL;
          message.id       = walks[i].id;
          message.vpn      = walks[i].vpn;
          message.asid     = walks[i].asid;
          // PPN bits below the page size carry junk, which the block must ignore
          message.ppn      = walks[i].ppn | (junk & ~ppn_t'(size_keep(walks[i].size)));
          message.size     = walks[i].size;
          message.fault    = walks[i].fault;
          message.seq      = -1;
          message.error    = 1'b0;
          message.of_walk  = 1'b1;
          send_queue.push_back(message);
        end else
          remaining.push_back(walks[i]);
      end
      walks = remaining;
    endfunction

    function void core_edge();
      if (!vif.pin_core_rst_n) begin
        vif.mmu_resp_valid  <= reset_noise;
        vif.mmu_walk_credit <= 1'b0;
        // responses into a core in reset, which it must ignore
        if (reset_noise) begin
          vif.mmu_resp_kind  <= 2'($urandom_range(2));
          vif.mmu_resp_id    <= 4'($urandom);
          vif.mmu_resp_vpn   <= noise_vpn;
          vif.mmu_resp_asid  <= noise_asid;
          vif.mmu_resp_ppn   <= ppn_t'($urandom);
          vif.mmu_resp_size  <= SIZE_4K;
          vif.mmu_resp_fault <= 1'b0;
        end
        return;
      end
      if (edges_since_reset < 1000)
        edges_since_reset++;

      if (vif.seen_mmu_resp_credit === 1'b1)
        credit_returned();
      if (vif.seen_mmu_walk_valid === 1'b1)
        walk_arrived();
      queue_due_fills();

      // messages: one a cycle, each with a response credit, none in the
      // first four cycles after the reset
      vif.mmu_resp_valid <= 1'b0;
      if (edges_since_reset >= 4 && send_queue.size() != 0 && resp_credits > 0 &&
          (send_gap_percent == 0 || $urandom_range(99) >= send_gap_percent)) begin
        message_t message = send_queue.pop_front();
        vif.mmu_resp_valid <= 1'b1;
        vif.mmu_resp_kind  <= message.kind;
        vif.mmu_resp_id    <= message.id;
        vif.mmu_resp_vpn   <= message.vpn;
        vif.mmu_resp_asid  <= message.asid;
        vif.mmu_resp_ppn   <= message.ppn;
        vif.mmu_resp_size  <= message.size;
        vif.mmu_resp_fault <= message.fault;
        resp_credits--;
        if (message.kind == KIND_FILL) begin
          if (!message.error)
            fills_sent++;
          if (message.of_walk)
            walk_credits_owed++;
          note($sformatf("FILL id=%0d vpn=%09h asid=%02h ppn=%07h size=%0d fault=%0d",
                         message.id, message.vpn, message.asid, message.ppn, message.size,
                         message.fault));
        end else begin
          demap_sent_at[message.seq] = now_cycle;
          table_ref.demap_sent(message.seq, message.kind, message.asid, message.vpn,
                               message.size);
          mark_demapped(message.kind, message.asid, message.vpn, message.size);
          note($sformatf("DEMAP seq=%0d src=link kind=%0d asid=%02h vpn=%09h size=%0d",
                         message.seq, message.kind, message.asid, message.vpn, message.size));
        end
        in_flight.push_back(message);
      end

      // walk credits: one pulse per freed walk slot
      vif.mmu_walk_credit <= 1'b0;
      if (credit_wait > 0)
        credit_wait--;
      else if (edges_since_reset >= 4 && walk_credits_owed > 0) begin
        vif.mmu_walk_credit <= 1'b1;
        note("WCREDIT");
        walk_credits_owed--;
        walk_slots_used--;
        credit_wait = (credit_delay_max > 0) ? int'($urandom_range(credit_delay_max)) : 0;
      end
    endfunction
  endclass

  // ==========================================================================
  // APB requester
  // ==========================================================================
  class apb_driver;
    virtual gifu_tb_if vif;
    bit     abort      = 1'b0;
    bit     busy       = 1'b0;
    longint last_start = 0;
    int     falls_since_release = 0;

    int     timeout_cycles = 400;

    function new(virtual gifu_tb_if vif);
      this.vif = vif;
    endfunction

    task run();
      int edges_in_reset = 0;
      fork
        // negedges since apb_rst_n rose, counted away from the posedge
        forever begin
          @(negedge vif.apb_clk);
          if (!vif.apb_rst_n)
            falls_since_release = 0;
          else if (falls_since_release < 1000)
            falls_since_release++;
        end
        // apb_pready stays low while the APB logic is in reset
        forever begin
          @(posedge vif.apb_clk);
          if (!vif.apb_rst_n) begin
            edges_in_reset++;
            if (edges_in_reset > 4 && vif.seen_apb_pready !== 1'b0)
              fail("apb_pready not low during APB reset");
          end else
            edges_in_reset = 0;
        end
      join_none
    endtask

    // An access starts with its setup phase at the next apb_clk edge, or at
    // once when `now` is set, so that a caller can place it on a chosen edge.
    task access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                output logic [31:0] rdata, output bit error, output bit completed,
                input bit now = 1'b0);
      int waited = 0;
      bit placed = now;
      while (busy)
        @(posedge vif.apb_clk);

      // The APB logic may stay in reset for 4 apb_clk edges after the pin
      // rises, and it ignores a setup phase seen meanwhile, so the first
      // setup phase is driven right after the 4th edge.
      while (!vif.apb_rst_n || falls_since_release < 4) begin
        @(posedge vif.apb_clk);
        placed = 1'b1;
      end
      busy      = 1'b1;
      abort     = 1'b0;
      completed = 1'b0;
      rdata     = '0;
      error     = 1'b0;

      if (!placed)
        @(posedge vif.apb_clk);
      last_start = now_cycle;
      vif.apb_psel    <= 1'b1;
      vif.apb_penable <= 1'b0;
      vif.apb_pwrite  <= write;
      vif.apb_paddr   <= address;
      vif.apb_pwdata  <= wdata;

      @(posedge vif.apb_clk);
      vif.apb_penable <= 1'b1;

      forever begin
        @(posedge vif.apb_clk);
        if (abort)
          break;
        if (vif.seen_apb_pready === 1'b1) begin
          completed = 1'b1;
          rdata     = vif.seen_apb_prdata;
          error     = vif.seen_apb_pslverr;
          break;
        end
        waited++;
        if (waited == APB_WAIT_LIMIT + 1)
          fail($sformatf("APB %s of %03h: access phase longer than %0d apb_clk cycles",
                         write ? "write" : "read", address, APB_WAIT_LIMIT));
        if (waited > timeout_cycles) begin
          fail($sformatf("APB %s of %03h: no apb_pready in %0d cycles",
                         write ? "write" : "read", address, timeout_cycles));
          break;
        end
      end

      vif.apb_psel    <= 1'b0;
      vif.apb_penable <= 1'b0;
      if (completed)
        note($sformatf("APB %s addr=%03h data=%08h err=%0d start=%0d", write ? "W" : "R",
                       address, write ? wdata : rdata, error, last_start));
      else
        note($sformatf("APB %s addr=%03h aborted start=%0d", write ? "W" : "R", address,
                       last_start));
      busy = 1'b0;
    endtask

    // the bus goes idle when the APB domain is reset
    function void cancel();
      abort = 1'b1;
      vif.apb_psel    <= 1'b0;
      vif.apb_penable <= 1'b0;
    endfunction
  endclass

endpackage
