// ----------------------------------------------------------------------------
// gifu_upsets_tb.sv  Deposited upsets of micro-TLB and PMT state
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

`ifndef GIFU_RAS
`define GIFU_RAS 0
`endif

module gifu_upsets_tb;
  import gifu_pkg::*;

  localparam real    CORE_PERIOD  = 1.0667;
  localparam real    APB_PERIOD   = 10.0;
  localparam int     WAIT_LIMIT   = 3000;
  localparam int     FILL_LATENCY = 8;
  localparam longint WATCHDOG     = 200000;

  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_ID            = 12'h014;
  localparam logic [11:0] REG_WALKS         = 12'h054;
  localparam logic [11:0] REG_FILLS         = 12'h058;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h064;
  localparam logic [11:0] REG_FILL_ERRORS   = 12'h068;

  // ==========================================================================
  // Clocks and cycle count
  // ==========================================================================
  logic   core_clk = 1'b0;
  logic   apb_clk  = 1'b0;
  longint cycle    = 0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.217;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  always @(posedge core_clk) cycle++;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                      core_rst_n      = 1'b0;
  logic                      apb_rst_n       = 1'b0;
  logic                      req_valid       = 1'b0;
  logic                      req_ready;
  logic [LANES*VA_WIDTH-1:0] req_va          = '0;
  logic [LANES-1:0]          req_mask        = '0;
  logic [ASID_WIDTH-1:0]     req_asid        = '0;
  logic [STATE_WIDTH-1:0]    req_state       = '0;
  logic                      xl_valid;
  logic [LANES*PA_WIDTH-1:0] xl_pa;
  logic [LANES-1:0]          xl_fault;
  logic [LANES-1:0]          xl_mask;
  logic [STATE_WIDTH-1:0]    xl_state;
  logic                      mmu_walk_valid;
  logic [PMT_WIDTH-1:0]      mmu_walk_id;
  logic [VPN_WIDTH-1:0]      mmu_walk_vpn;
  logic [ASID_WIDTH-1:0]     mmu_walk_asid;
  logic                      mmu_walk_credit = 1'b0;
  logic                      mmu_resp_valid  = 1'b0;
  logic [1:0]                mmu_resp_kind   = '0;
  logic [PMT_WIDTH-1:0]      mmu_resp_id     = '0;
  logic [VPN_WIDTH-1:0]      mmu_resp_vpn    = '0;
  logic [ASID_WIDTH-1:0]     mmu_resp_asid   = '0;
  logic [PPN_WIDTH-1:0]      mmu_resp_ppn    = '0;
  logic [1:0]                mmu_resp_size   = '0;
  logic                      mmu_resp_credit;
  logic                      apb_psel        = 1'b0;
  logic                      apb_penable     = 1'b0;
  logic [11:0]               apb_paddr       = '0;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic                      ras_error;
  logic [16:0]               scan_out;

  gifu_tlb dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_va          (req_va),
    .req_mask        (req_mask),
    .req_asid        (req_asid),
    .req_state       (req_state),
    .xl_valid        (xl_valid),
    .xl_ready        (1'b1),
    .xl_pa           (xl_pa),
    .xl_fault        (xl_fault),
    .xl_mask         (xl_mask),
    .xl_state        (xl_state),
    .mmu_walk_valid  (mmu_walk_valid),
    .mmu_walk_id     (mmu_walk_id),
    .mmu_walk_vpn    (mmu_walk_vpn),
    .mmu_walk_asid   (mmu_walk_asid),
    .mmu_walk_credit (mmu_walk_credit),
    .mmu_resp_valid  (mmu_resp_valid),
    .mmu_resp_kind   (mmu_resp_kind),
    .mmu_resp_id     (mmu_resp_id),
    .mmu_resp_vpn    (mmu_resp_vpn),
    .mmu_resp_asid   (mmu_resp_asid),
    .mmu_resp_ppn    (mmu_resp_ppn),
    .mmu_resp_size   (mmu_resp_size),
    .mmu_resp_fault  (1'b0),
    .mmu_resp_credit (mmu_resp_credit),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (1'b0),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      ('0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .ras_error       (ras_error),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Load-store unit and MMU models
  // ==========================================================================
  typedef logic [ASID_WIDTH+VPN_WIDTH-1:0] page_key_t;

  typedef struct {
    logic [ASID_WIDTH-1:0]  asid;
    logic [VA_WIDTH-1:0]    va;
    logic [STATE_WIDTH-1:0] tag;
  } request_t;

  typedef struct {
    logic [1:0]            kind;
    logic [PMT_WIDTH-1:0]  id;
    logic [VPN_WIDTH-1:0]  vpn;
    logic [ASID_WIDTH-1:0] asid;
    logic [PPN_WIDTH-1:0]  ppn;
    longint                due;
  } message_t;

  typedef struct {
    logic [PMT_WIDTH-1:0]  id;
    logic [VPN_WIDTH-1:0]  vpn;
    logic [ASID_WIDTH-1:0] asid;
    logic [PPN_WIDTH-1:0]  ppn;
    longint                at;
  } walk_t;

  request_t    requests[$];
  message_t    responses[$];
  walk_t       walks[$];
  walk_t       held[$];
  logic [PPN_WIDTH-1:0] page_ppn  [page_key_t];
  bit                   page_hold [page_key_t];
  logic [PA_WIDTH-1:0]  result_pa [int];
  int                   transfers [int];

  bit     in_reset      = 1'b1;
  bit     ready_before  = 1'b0;
  int     resp_credits  = 0;
  int     resp_sent     = 0;
  int     resp_returned = 0;
  int     credits_owed  = 0;
  int     next_tag      = 1;
  bit     verbose       = 1'b0;
  bit     ras_seen      = 1'b0;
  bit     ras_fell      = 1'b0;
  longint ras_fell_at   = 0;

  // Outputs all come from flops, so everything is sampled and driven at the
  // negedge: a value seen here holds through the next posedge.
  always @(negedge core_clk) begin
    int        tag;
    page_key_t key;
    walk_t     walk;
    message_t  message;

    if (in_reset) begin
      req_valid       = 1'b0;
      mmu_resp_valid  = 1'b0;
      mmu_walk_credit = 1'b0;
      ready_before    = 1'b0;
    end else begin
      // translations, xl_ready tied high
      if (xl_valid) begin
        tag = int'(xl_state);
        if (transfers.exists(tag)) begin
          transfers[tag]++;
        end else begin
          transfers[tag] = 1;
        end
        result_pa[tag] = xl_pa[PA_WIDTH-1:0];
        if (verbose) begin
          $display("  cycle %0d: translation of request %0d, PA 0x%010h", cycle, tag,
                   xl_pa[PA_WIDTH-1:0]);
        end
      end

      // walks, answered from the page table as it is now
      if (mmu_walk_valid) begin
        key       = {mmu_walk_asid, mmu_walk_vpn};
        walk.id   = mmu_walk_id;
        walk.vpn  = mmu_walk_vpn;
        walk.asid = mmu_walk_asid;
        walk.ppn  = page_ppn.exists(key) ? page_ppn[key] : '0;
        walk.at   = cycle;
        walks.push_back(walk);
        if (verbose) begin
          $display("  cycle %0d: walk id %0d ASID 0x%02h VPN 0x%09h", cycle, walk.id, walk.asid,
                   walk.vpn);
        end
        if (page_hold.exists(key) && page_hold[key]) begin
          held.push_back(walk);
        end else begin
          responses.push_back('{MSG_FILL, walk.id, walk.vpn, walk.asid, walk.ppn,
                                cycle + FILL_LATENCY});
        end
      end

      if (mmu_resp_credit) begin
        resp_credits++;
        resp_returned++;
      end

      // ras_error must never fall once it has risen
      if (ras_error === 1'b1) begin
        ras_seen = 1'b1;
      end else if (ras_seen && !ras_fell) begin
        ras_fell    = 1'b1;
        ras_fell_at = cycle;
      end

      // request port: a transfer took place on the last edge
      if (req_valid && ready_before) begin
        req_valid = 1'b0;
        void'(requests.pop_front());
      end
      if (!req_valid && requests.size() != 0) begin
        req_valid = 1'b1;
        req_va    = (LANES*VA_WIDTH)'(requests[0].va);
        req_mask  = 16'h0001;
        req_asid  = requests[0].asid;
        req_state = requests[0].tag;
      end
      ready_before = req_ready;

      // responses in order, one per cycle, each on a response credit
      mmu_resp_valid = 1'b0;
      if (responses.size() != 0 && resp_credits > 0 && responses[0].due <= cycle) begin
        message = responses.pop_front();
        mmu_resp_valid = 1'b1;
        mmu_resp_kind  = message.kind;
        mmu_resp_id    = message.id;
        mmu_resp_vpn   = message.vpn;
        mmu_resp_asid  = message.asid;
        mmu_resp_ppn   = message.ppn;
        mmu_resp_size  = SIZE_4K;
        resp_credits--;
        resp_sent++;
        if (verbose) begin
          $display("  cycle %0d: response kind %0d id %0d ASID 0x%02h VPN 0x%09h PPN 0x%07h", cycle,
                   message.kind, message.id, message.asid, message.vpn, message.ppn);
        end
        if (message.kind == MSG_FILL) begin
          credits_owed++;
        end
      end

      // the walk slot frees with the fill
      mmu_walk_credit = (credits_owed > 0);
      if (credits_owed > 0) begin
        credits_owed--;
      end
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================
  int case_errors;
  int failed_cases;

  function automatic void expect_that(bit condition, string what);
    if (!condition) begin
      $display("  cycle %0d: %s", cycle, what);
      case_errors++;
    end
  endfunction

  function automatic page_key_t key_of(logic [ASID_WIDTH-1:0] asid, logic [VPN_WIDTH-1:0] vpn);
    return {asid, vpn};
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    int waits = 0;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waits < 64) begin
      @(negedge apb_clk);
      waits++;
    end
    value = apb_prdata;
    expect_that(apb_pready === 1'b1 && apb_pslverr === 1'b0,
                $sformatf("read of 0x%03h ended with pready %b pslverr %b", address, apb_pready,
                          apb_pslverr));
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Core reset alone, so that each case starts from empty tables
  task automatic core_reset();
    int waited = 0;
    @(negedge core_clk);
    in_reset   = 1'b1;
    core_rst_n = 1'b0;
    requests.delete();
    responses.delete();
    walks.delete();
    held.delete();
    page_ppn.delete();
    page_hold.delete();
    resp_credits  = RESP_DEPTH;
    resp_sent     = 0;
    resp_returned = 0;
    credits_owed  = 0;
    ras_seen      = 1'b0;
    ras_fell      = 1'b0;
    cycles(12);
    core_rst_n = 1'b1;
    while (req_ready !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    expect_that(req_ready === 1'b1, "req_ready not seen after core reset");
    in_reset = 1'b0;
  endtask

  task automatic send(input logic [ASID_WIDTH-1:0] asid, input logic [VPN_WIDTH-1:0] vpn,
                      input logic [11:0] offset, output int tag);
    request_t request;
    tag           = next_tag++;
    request.asid  = asid;
    request.va    = {vpn, offset};
    request.tag   = STATE_WIDTH'(tag);
    requests.push_back(request);
  endtask

  task automatic await_done(input int tag, output bit done);
    int waited = 0;
    while (!transfers.exists(tag) && waited < WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    done = transfers.exists(tag);
  endtask

  // Index of the first walk of the page at or after walks[from], else -1
  function automatic int walk_index(logic [ASID_WIDTH-1:0] asid, logic [VPN_WIDTH-1:0] vpn,
                                    int from);
    for (int index = from; index < walks.size(); index++) begin
      if (walks[index].asid == asid && walks[index].vpn == vpn) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic await_walk(input logic [ASID_WIDTH-1:0] asid, input logic [VPN_WIDTH-1:0] vpn,
                            input int from, output int index);
    int waited = 0;
    index = walk_index(asid, vpn, from);
    while (index < 0 && waited < WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
      index = walk_index(asid, vpn, from);
    end
  endtask

  // Every response credit back, so a demap has completed
  task automatic await_credits(output bit done);
    int waited = 0;
    while ((responses.size() != 0 || resp_returned != resp_sent) && waited < WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    done = (responses.size() == 0 && resp_returned == resp_sent);
  endtask

  task automatic demap_page(input logic [ASID_WIDTH-1:0] asid, input logic [VPN_WIDTH-1:0] vpn);
    bit done;
    responses.push_back('{MSG_DEMAP_PAGE, 4'd0, vpn, asid, 28'd0, cycle});
    await_credits(done);
    expect_that(done, $sformatf("demap of ASID 0x%02h VPN 0x%09h did not return its credit",
                                asid, vpn));
  endtask

  // Held walks are answered with the translation they read
  task automatic release_held();
    while (held.size() != 0) begin
      walk_t walk = held.pop_front();
      responses.push_back('{MSG_FILL, walk.id, walk.vpn, walk.asid, walk.ppn, cycle});
    end
  endtask

  function automatic logic [PA_WIDTH-1:0] pa_of(logic [PPN_WIDTH-1:0] ppn, logic [11:0] offset);
    return {ppn, offset};
  endfunction

  task automatic expect_pa(input int tag, input logic [PA_WIDTH-1:0] expected, input string step);
    bit done;
    await_done(tag, done);
    if (!done) begin
      expect_that(1'b0, $sformatf("%s: request %0d not translated within %0d cycles", step, tag,
                                  WAIT_LIMIT));
      return;
    end
    expect_that(transfers[tag] == 1, $sformatf("%s: request %0d left %0d times", step, tag,
                                                transfers[tag]));
    expect_that(result_pa[tag] == expected,
                $sformatf("%s: request %0d got PA 0x%010h, expected 0x%010h", step, tag,
                          result_pa[tag], expected));
  endtask

  // No error reported before the upset
  task automatic expect_clean(input string step);
    logic [31:0] value;
    read_register(REG_PARITY_ERRORS, value);
    expect_that(value == 0, $sformatf("%s: PARITY_ERRORS reads %0d before the upset", step, value));
    read_register(REG_STATUS, value);
    expect_that(value[2] == 1'b0, $sformatf("%s: STATUS.RAS_ERROR set before the upset", step));
    expect_that(ras_error === 1'b0, $sformatf("%s: ras_error high before the upset", step));
  endtask

  // Errors reported, sticky, counters and idle at the end
  task automatic expect_reported_errors(input string step, input int errors_expected,
                                        input int walks_expected, input int fills_expected,
                                        input int fill_errors_expected);
    logic [31:0] value;
    cycles(40);
    read_register(REG_PARITY_ERRORS, value);
    expect_that(value == errors_expected, $sformatf("%s: PARITY_ERRORS reads %0d, expected %0d",
                                                    step, value, errors_expected));
    read_register(REG_WALKS, value);
    expect_that(value == walks_expected, $sformatf("%s: WALKS reads %0d, expected %0d", step,
                                                   value, walks_expected));
    read_register(REG_FILLS, value);
    expect_that(value == fills_expected, $sformatf("%s: FILLS reads %0d, expected %0d", step,
                                                   value, fills_expected));
    read_register(REG_FILL_ERRORS, value);
    expect_that(value == fill_errors_expected, $sformatf("%s: FILL_ERRORS reads %0d, expected %0d",
                                                         step, value, fill_errors_expected));
    read_register(REG_STATUS, value);
    expect_that(value[2] == 1'b1, $sformatf("%s: STATUS.RAS_ERROR reads 0", step));
    expect_that(value[1] == 1'b1, $sformatf("%s: STATUS.IDLE reads 0 with nothing outstanding",
                                            step));
    expect_that(ras_error === 1'b1, $sformatf("%s: ras_error is %b", step, ras_error));
    expect_that(!ras_fell, $sformatf("%s: ras_error fell at cycle %0d", step, ras_fell_at));
  endtask

  // Error reported once
  task automatic expect_reported(input string step, input int walks_expected,
                                 input int fills_expected, input int fill_errors_expected);
    expect_reported_errors(step, 1, walks_expected, fills_expected, fill_errors_expected);
  endtask

  // The poisoned bit exists only in ras. Setting it in base fails the step,
  // since there is no such upset to make.
  if (`GIFU_RAS) begin : g_upset
    task automatic set_poisoned(input int entry);
      dut.u_pmt.g_ras.poisoned[entry] = 1'b1;
    endtask
    task automatic clear_poisoned(input int entry);
      dut.u_pmt.g_ras.poisoned[entry] = 1'b0;
    endtask
    task automatic read_poisoned(input int entry, output bit value);
      value = dut.u_pmt.g_ras.poisoned[entry];
    endtask
  end else begin : g_upset
    task automatic set_poisoned(input int entry);
      expect_that(1'b0, $sformatf("no poisoned bit of PMT entry %0d in base", entry));
    endtask
    task automatic clear_poisoned(input int entry);
      expect_that(1'b0, $sformatf("no poisoned bit of PMT entry %0d in base", entry));
    endtask
    task automatic read_poisoned(input int entry, output bit value);
      expect_that(1'b0, $sformatf("no poisoned bit of PMT entry %0d in base", entry));
      value = 1'b0;
    endtask
  end

  task automatic finish_case(input string name);
    if (case_errors == 0) begin
      $display("%-40s PASS", name);
    end else begin
      $display("%-40s FAIL", name);
      failed_cases++;
    end
    case_errors = 0;
  endtask

  // ==========================================================================
  // Case 1: micro-TLB VALID set again after a demap
  // ==========================================================================
  task automatic case_tlb_valid();
    localparam logic [ASID_WIDTH-1:0] ASID     = 8'h21;
    localparam logic [VPN_WIDTH-1:0]  VPN      = 36'h0_0123_45;
    localparam logic [PPN_WIDTH-1:0]  PPN_OLD  = 28'h00A_BC1;
    localparam logic [PPN_WIDTH-1:0]  PPN_NEW  = 28'h00D_E02;
    string step = "tlb valid";
    int    tag;
    int    entry = -1;
    int    found = 0;
    int    walk;
    int    walks_before;

    core_reset();
    page_ppn[key_of(ASID, VPN)] = PPN_OLD;

    // install by a miss and its fill
    send(ASID, VPN, 12'h345, tag);
    expect_pa(tag, pa_of(PPN_OLD, 12'h345), {step, ": first fill"});
    cycles(4);
    for (int index = 0; index < dut.TLB_ENTRIES; index++) begin
      if (dut.u_utlb.tag_valid[index] && dut.u_utlb.tag_vpn[index] == VPN
          && dut.u_utlb.tag_asid[index] == ASID) begin
        entry = index;
        found++;
      end
    end
    expect_that(found == 1, $sformatf("%s: %0d micro-TLB entries hold the page", step, found));

    // remap and demap the page
    page_ppn[key_of(ASID, VPN)] = PPN_NEW;
    demap_page(ASID, VPN);
    if (entry >= 0) begin
      expect_that(!dut.u_utlb.tag_valid[entry], $sformatf("%s: entry %0d still valid after the demap",
                                                          step, entry));
    end
    expect_clean(step);

    // upset
    if (case_errors == 0) begin
      @(negedge core_clk);
      dut.u_utlb.tag_valid[entry] = 1'b1;
      $display("  cycle %0d: VALID of micro-TLB entry %0d set by deposit", cycle, entry);
      cycles(2);

      walks_before = walks.size();
      send(ASID, VPN, 12'h678, tag);
      expect_pa(tag, pa_of(PPN_NEW, 12'h678), {step, ": lookup after the upset"});
      walk = walk_index(ASID, VPN, walks_before);
      expect_that(walk >= 0, $sformatf("%s: no walk of the page after the upset", step));
      expect_that(dut.u_utlb.tag_disabled[entry], $sformatf("%s: entry %0d not disabled", step, entry));

      // found once: a further lookup hits the new entry
      send(ASID, VPN, 12'h9AB, tag);
      expect_pa(tag, pa_of(PPN_NEW, 12'h9AB), {step, ": second lookup"});
      expect_reported(step, 2, 2, 0);
    end
    finish_case("case 1   micro-TLB VALID after demap");
  endtask

  // ==========================================================================
  // Case 2: PMT stale bit cleared while the walk is out
  // ==========================================================================
  task automatic case_pmt_stale();
    localparam logic [ASID_WIDTH-1:0] ASID    = 8'h21;
    localparam logic [VPN_WIDTH-1:0]  VPN     = 36'h0_0222_22;
    localparam logic [PPN_WIDTH-1:0]  PPN_OLD = 28'h012_345;
    localparam logic [PPN_WIDTH-1:0]  PPN_NEW = 28'h067_89A;
    string step = "pmt stale";
    int    tag;
    int    walk;
    int    id = -1;

    core_reset();
    page_ppn[key_of(ASID, VPN)]  = PPN_OLD;
    page_hold[key_of(ASID, VPN)] = 1'b1;

    // walk out, fill held
    send(ASID, VPN, 12'h111, tag);
    await_walk(ASID, VPN, 0, walk);
    expect_that(walk >= 0, $sformatf("%s: no walk of the page", step));
    if (walk >= 0) begin
      id = walks[walk].id;
      cycles(2);
      expect_that(dut.u_pmt.entry_state[id] == PMT_SENT,
                  $sformatf("%s: PMT entry %0d is in state %0d, not SENT", step, id,
                            dut.u_pmt.entry_state[id]));

      // remap and demap while the walk is out
      page_ppn[key_of(ASID, VPN)]  = PPN_NEW;
      page_hold[key_of(ASID, VPN)] = 1'b0;
      demap_page(ASID, VPN);
      expect_that(dut.u_pmt.entry_stale[id], $sformatf("%s: entry %0d not stale after the demap",
                                                       step, id));
      expect_clean(step);
    end

    // upset, then the fill of the old translation
    if (case_errors == 0) begin
      @(negedge core_clk);
      dut.u_pmt.entry_stale[id] = 1'b0;
      $display("  cycle %0d: stale bit of PMT entry %0d cleared by deposit", cycle, id);
      cycles(4);
      release_held();
      $display("  cycle %0d: fill of walk %0d with the demapped PPN 0x%07h sent", cycle, id,
               PPN_OLD);

      expect_pa(tag, pa_of(PPN_NEW, 12'h111), {step, ": waiting request"});
      expect_that(walk_index(ASID, VPN, walk + 1) >= 0,
                  $sformatf("%s: the page was not walked again", step));
      expect_that(dut.u_pmt.entry_disabled[id], $sformatf("%s: entry %0d not disabled", step, id));
      expect_that(dut.u_pmt.entry_state[id] == PMT_FREE,
                  $sformatf("%s: entry %0d left in state %0d", step, id, dut.u_pmt.entry_state[id]));

      send(ASID, VPN, 12'h222, tag);
      expect_pa(tag, pa_of(PPN_NEW, 12'h222), {step, ": following lookup"});
      expect_reported(step, 2, 2, 0);
    end
    finish_case("case 2   PMT stale bit of a SENT entry");
  endtask

  // ==========================================================================
  // WAIT or SENT entry for the PMT cases
  // ==========================================================================
  // Page 0's entry is made SENT by holding its fill. It is made WAIT by
  // holding the walks of pages 1 to 4 with their credits, so that it cannot
  // be sent.
  task automatic hold_entry(input logic [1:0] state, input logic [ASID_WIDTH-1:0] asid,
                            input logic [VPN_WIDTH-1:0] vpn, input logic [PPN_WIDTH-1:0] ppn,
                            input string step, output int tags [5], output int id);
    int walk;
    int waited;
    bit sent_case = (state == PMT_SENT);

    id = -1;
    for (int page = 0; page < 5; page++) begin
      tags[page]                          = 0;
      page_ppn[key_of(asid, vpn + page)]  = ppn + page;
      page_hold[key_of(asid, vpn + page)] = sent_case ? (page == 0) : (page != 0);
    end

    if (sent_case) begin
      send(asid, vpn, 12'h010, tags[0]);
      await_walk(asid, vpn, 0, walk);
      expect_that(walk >= 0, $sformatf("%s: no walk of the page", step));
      if (walk >= 0) begin
        id = walks[walk].id;
      end
    end else begin
      for (int page = 1; page < 5; page++) begin
        send(asid, vpn + page, 12'h010, tags[page]);
        await_walk(asid, vpn + page, 0, walk);
        expect_that(walk >= 0, $sformatf("%s: no walk of page %0d", step, page));
      end
      send(asid, vpn, 12'h010, tags[0]);
      waited = 0;
      while (id < 0 && waited < WAIT_LIMIT) begin
        @(negedge core_clk);
        waited++;
        for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
          if (dut.u_pmt.entry_state[entry] == PMT_WAIT && dut.u_pmt.entry_vpn[entry] == vpn
              && dut.u_pmt.entry_asid[entry] == asid) begin
            id = entry;
          end
        end
      end
      expect_that(id >= 0, $sformatf("%s: no WAIT entry for the page", step));
    end
    cycles(2);
    if (id >= 0) begin
      expect_that(dut.u_pmt.entry_state[id] == state,
                  $sformatf("%s: PMT entry %0d is in state %0d, not %0d", step, id,
                            dut.u_pmt.entry_state[id], state));
    end
  endtask

  // Every held walk and fill goes ahead
  task automatic release_pages(input logic [ASID_WIDTH-1:0] asid,
                               input logic [VPN_WIDTH-1:0] vpn);
    for (int page = 0; page < 5; page++) begin
      page_hold[key_of(asid, vpn + page)] = 1'b0;
    end
    release_held();
  endtask

  // ==========================================================================
  // Case 3: one state bit of a WAIT or SENT entry flipped
  // ==========================================================================
  task automatic case_pmt_state(input logic [1:0] state, input int bit_index);
    localparam logic [ASID_WIDTH-1:0] ASID = 8'h35;
    localparam logic [VPN_WIDTH-1:0]  VPN  = 36'h0_0333_30;
    localparam logic [PPN_WIDTH-1:0]  PPN  = 28'h0AB_CD0;
    string name;
    string step;
    string from_name;
    string to_name;
    string letter;
    int    tags [5];
    int    id;
    int    walks_at_upset;
    bit    sent_case;
    logic [1:0] upset_state;

    sent_case   = (state == PMT_SENT);
    upset_state = state ^ (2'b01 << bit_index);
    from_name   = sent_case ? "SENT" : "WAIT";
    to_name     = (upset_state == PMT_FREE) ? "FREE" : "FILLED";
    letter      = sent_case ? (bit_index ? "c" : "d") : (bit_index ? "b" : "a");
    step        = $sformatf("pmt %s bit %0d", from_name, bit_index);
    name        = $sformatf("case 3%s  PMT state %s to %s", letter, from_name, to_name);

    core_reset();
    hold_entry(state, ASID, VPN, PPN, step, tags, id);
    expect_clean(step);

    if (case_errors == 0) begin
      @(negedge core_clk);
      dut.u_pmt.entry_state[id] = upset_state;
      walks_at_upset = walks.size();
      $display("  cycle %0d: state of PMT entry %0d flipped by deposit, %0d to %0d", cycle, id,
               state, upset_state);
      cycles(30);
      release_pages(ASID, VPN);

      for (int page = 0; page < 5; page++) begin
        if (sent_case && page != 0) begin
          continue;
        end
        expect_pa(tags[page], pa_of(PPN + page, 12'h010), $sformatf("%s: page %0d", step, page));
      end
      for (int index = walks_at_upset; index < walks.size(); index++) begin
        expect_that(sent_case || walks[index].id != id,
                    $sformatf("%s: poisoned WAIT entry %0d sent a walk at cycle %0d", step, id,
                              walks[index].at));
      end
      expect_that(walk_index(ASID, VPN, walks_at_upset) >= 0,
                  $sformatf("%s: the page was not walked again", step));
      expect_that(dut.u_pmt.entry_disabled[id], $sformatf("%s: entry %0d not disabled", step, id));

      // a SENT entry's fill after the upset: by id alone, or a fill error once FREE or FILLED
      if (sent_case) begin
        expect_reported(step, 2, 1, 1);
      end else begin
        expect_reported(step, 5, 5, 0);
      end
    end
    finish_case(name);
  endtask

  // ==========================================================================
  // Case 3e and 3f: poisoned bit of a WAIT or SENT entry set
  // ==========================================================================
  // The poisoned bit sits in the state word, so setting it alone is a state
  // parity error. A WAIT entry is then dropped at the walk queue head without
  // a walk, and a SENT entry keeps its id until its fill, which is accepted
  // by id alone and installs nothing. Either way the slot looks up again and
  // walks under another id.
  task automatic case_pmt_poisoned(input logic [1:0] state);
    localparam logic [ASID_WIDTH-1:0] ASID = 8'h36;
    localparam logic [VPN_WIDTH-1:0]  VPN  = 36'h0_0444_40;
    localparam logic [PPN_WIDTH-1:0]  PPN  = 28'h0CD_EF0;
    string name;
    string step;
    int    tags [5];
    int    id;
    int    walks_at_upset;
    int    walk;
    bit    sent_case;

    sent_case = (state == PMT_SENT);
    step      = $sformatf("pmt %s poisoned", sent_case ? "SENT" : "WAIT");
    name      = $sformatf("case 3%s  PMT poisoned bit of %s", sent_case ? "f" : "e",
                          sent_case ? "SENT" : "WAIT");

    core_reset();
    hold_entry(state, ASID, VPN, PPN, step, tags, id);
    expect_clean(step);

    if (case_errors == 0) begin
      @(negedge core_clk);
      walks_at_upset = walks.size();
      g_upset.set_poisoned(id);
      $display("  cycle %0d: poisoned bit of PMT entry %0d set by deposit", cycle, id);
      cycles(30);

      // before any walk credit returns
      if (sent_case) begin
        expect_that(dut.u_pmt.entry_state[id] == PMT_SENT,
                    $sformatf("%s: entry %0d left SENT before its fill, state %0d", step, id,
                              dut.u_pmt.entry_state[id]));
      end else begin
        expect_that(dut.u_pmt.entry_state[id] == PMT_FREE,
                    $sformatf("%s: entry %0d not dropped from the walk queue, state %0d", step,
                              id, dut.u_pmt.entry_state[id]));
      end
      expect_that(walks.size() == walks_at_upset,
                  $sformatf("%s: %0d walks sent with every credit held", step,
                            walks.size() - walks_at_upset));
      expect_that(!transfers.exists(tags[0]),
                  $sformatf("%s: request %0d translated with its walk held", step, tags[0]));
      release_pages(ASID, VPN);

      for (int page = 0; page < 5; page++) begin
        if (sent_case && page != 0) begin
          continue;
        end
        expect_pa(tags[page], pa_of(PPN + page, 12'h010), $sformatf("%s: page %0d", step, page));
      end
      walk = walk_index(ASID, VPN, walks_at_upset);
      expect_that(walk >= 0, $sformatf("%s: the page was not walked again", step));
      for (int index = walks_at_upset; index < walks.size(); index++) begin
        expect_that(walks[index].id != id,
                    $sformatf("%s: disabled entry %0d sent a walk at cycle %0d", step, id,
                              walks[index].at));
      end
      expect_that(dut.u_pmt.entry_disabled[id], $sformatf("%s: entry %0d not disabled", step, id));
      expect_that(dut.u_pmt.entry_state[id] == PMT_FREE,
                  $sformatf("%s: entry %0d left in state %0d", step, id,
                            dut.u_pmt.entry_state[id]));

      // the poisoned SENT entry's fill counts as accepted, not as a fill error
      if (sent_case) begin
        expect_reported(step, 2, 2, 0);
      end else begin
        expect_reported(step, 5, 5, 0);
      end
    end
    finish_case(name);
  endtask

  // ==========================================================================
  // Case 3g: poisoned bit of a poisoned SENT entry cleared
  // ==========================================================================
  // A SENT entry is poisoned by an upset of its poisoned bit, as in case 3f,
  // and a second upset clears that bit again. Its state word is then found
  // bad once more: the entry is poisoned again, the count adds 1, and the
  // fill is still taken by id alone and installs nothing, so the page is
  // walked a second time. Had the entry stayed unpoisoned, the fill would
  // install and the page would be walked once.
  task automatic case_pmt_poison_cleared();
    localparam logic [ASID_WIDTH-1:0] ASID = 8'h37;
    localparam logic [VPN_WIDTH-1:0]  VPN  = 36'h0_0555_50;
    localparam logic [PPN_WIDTH-1:0]  PPN  = 28'h0EF_010;
    string step;
    string name;
    logic [31:0] value;
    int    tags [5];
    int    id;
    int    walks_at_upset;
    int    walk;
    bit    marked;

    step = "pmt SENT poisoned bit cleared";
    name = "case 3g  PMT poisoned bit cleared";
    core_reset();
    hold_entry(PMT_SENT, ASID, VPN, PPN, step, tags, id);
    expect_clean(step);

    if (case_errors == 0) begin
      @(negedge core_clk);
      walks_at_upset = walks.size();
      g_upset.set_poisoned(id);
      $display("  cycle %0d: poisoned bit of PMT entry %0d set by deposit", cycle, id);
      cycles(30);
      read_register(REG_PARITY_ERRORS, value);
      expect_that(value == 1, $sformatf("%s: PARITY_ERRORS reads %0d after the first upset, expected 1",
                                        step, value));
      g_upset.read_poisoned(id, marked);
      expect_that(marked, $sformatf("%s: entry %0d not poisoned after the first upset",
                                                  step, id));

      @(negedge core_clk);
      g_upset.clear_poisoned(id);
      $display("  cycle %0d: poisoned bit of PMT entry %0d cleared by deposit", cycle, id);
      cycles(30);
      read_register(REG_PARITY_ERRORS, value);
      expect_that(value == 2, $sformatf("%s: PARITY_ERRORS reads %0d after the second upset, expected 2",
                                        step, value));
      g_upset.read_poisoned(id, marked);
      expect_that(marked, $sformatf("%s: entry %0d not poisoned again", step, id));
      expect_that(dut.u_pmt.entry_state[id] == PMT_SENT,
                  $sformatf("%s: entry %0d left SENT before its fill, state %0d", step, id,
                            dut.u_pmt.entry_state[id]));
      expect_that(walks.size() == walks_at_upset,
                  $sformatf("%s: %0d walks sent with every credit held", step,
                            walks.size() - walks_at_upset));
      expect_that(!transfers.exists(tags[0]),
                  $sformatf("%s: request %0d translated with its fill held", step, tags[0]));
      release_pages(ASID, VPN);

      expect_pa(tags[0], pa_of(PPN, 12'h010), $sformatf("%s: page 0", step));
      walk = walk_index(ASID, VPN, walks_at_upset);
      expect_that(walk >= 0, $sformatf("%s: the page was not walked again", step));
      for (int index = walks_at_upset; index < walks.size(); index++) begin
        expect_that(walks[index].id != id,
                    $sformatf("%s: disabled entry %0d sent a walk at cycle %0d", step, id,
                              walks[index].at));
      end
      expect_that(dut.u_pmt.entry_disabled[id], $sformatf("%s: entry %0d not disabled", step, id));
      expect_that(dut.u_pmt.entry_state[id] == PMT_FREE,
                  $sformatf("%s: entry %0d left in state %0d", step, id, dut.u_pmt.entry_state[id]));

      // both upsets count; the fill is accepted by id alone, not a fill error
      expect_reported_errors(step, 2, 2, 2, 0);
    end
    finish_case(name);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] id_value;
    string       revision;

    case_errors  = 0;
    failed_cases = 0;
    verbose      = $test$plusargs("verbose");
    #100.0;
    apb_rst_n = 1'b1;
    repeat (8) @(negedge apb_clk);
    read_register(REG_ID, id_value);
    revision = (id_value[23:16] == 8'd1) ? "ras" : "base";
    $display("upsets: revision %s (ID 0x%08h)", revision, id_value);

    case_tlb_valid();
    case_pmt_stale();
    case_pmt_state(PMT_WAIT, 0);
    case_pmt_state(PMT_WAIT, 1);
    case_pmt_state(PMT_SENT, 1);
    case_pmt_state(PMT_SENT, 0);
    case_pmt_poisoned(PMT_WAIT);
    case_pmt_poisoned(PMT_SENT);
    case_pmt_poison_cleared();

    // The simulator finishes at the end of the time step, so the failing
    // branch must not follow the passing one
    if (failed_cases == 0) begin
      $display("UPSETS PASS");
      $finish;
    end else begin
      $display("UPSETS FAIL");
      $fatal(1, "%0d upset cases failed", failed_cases);
    end
  end

  initial begin
    wait (cycle == WATCHDOG);
    $display("  cycle %0d: watchdog", cycle);
    $display("UPSETS FAIL");
    $fatal(1, "watchdog");
  end

endmodule
