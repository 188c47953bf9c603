// ----------------------------------------------------------------------------
// gifu_tlb_tb.sv  Self-checking top-level testbench of Gifu-TLB
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module gifu_tlb_tb;
  import gifu_tb_pkg::*;
  import gifu_tb_tests_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic core_clk    = 1'b0;
  logic apb_clk     = 1'b0;
  real  core_period = 1.0667;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period - core_period / 2.0) core_clk = 1'b0;
    end
  end

  // apb_clk starts on an odd phase, so its edges drift against core_clk
  initial begin
    #3.217;
    forever begin
      #5.0 apb_clk = 1'b1;
      #5.0 apb_clk = 1'b0;
    end
  end

  always @(negedge core_clk)
    now_cycle++;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  gifu_tb_if bus (
    .core_clk (core_clk),
    .apb_clk  (apb_clk)
  );

  gifu_tlb dut (
    .core_clk        (core_clk),
    .core_rst_n      (bus.pin_core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (bus.pin_apb_rst_n),
    .req_valid       (bus.pin_req_valid),
    .req_ready       (bus.req_ready),
    .req_va          (bus.pin_req_va),
    .req_mask        (bus.pin_req_mask),
    .req_asid        (bus.pin_req_asid),
    .req_state       (bus.pin_req_state),
    .xl_valid        (bus.xl_valid),
    .xl_ready        (bus.pin_xl_ready),
    .xl_pa           (bus.xl_pa),
    .xl_fault        (bus.xl_fault),
    .xl_mask         (bus.xl_mask),
    .xl_state        (bus.xl_state),
    .mmu_walk_valid  (bus.mmu_walk_valid),
    .mmu_walk_id     (bus.mmu_walk_id),
    .mmu_walk_vpn    (bus.mmu_walk_vpn),
    .mmu_walk_asid   (bus.mmu_walk_asid),
    .mmu_walk_credit (bus.pin_mmu_walk_credit),
    .mmu_resp_valid  (bus.pin_mmu_resp_valid),
    .mmu_resp_kind   (bus.pin_mmu_resp_kind),
    .mmu_resp_id     (bus.pin_mmu_resp_id),
    .mmu_resp_vpn    (bus.pin_mmu_resp_vpn),
    .mmu_resp_asid   (bus.pin_mmu_resp_asid),
    .mmu_resp_ppn    (bus.pin_mmu_resp_ppn),
    .mmu_resp_size   (bus.pin_mmu_resp_size),
    .mmu_resp_fault  (bus.pin_mmu_resp_fault),
    .mmu_resp_credit (bus.mmu_resp_credit),
    .apb_psel        (bus.pin_apb_psel),
    .apb_penable     (bus.pin_apb_penable),
    .apb_pwrite      (bus.pin_apb_pwrite),
    .apb_paddr       (bus.pin_apb_paddr),
    .apb_pwdata      (bus.pin_apb_pwdata),
    .apb_prdata      (bus.apb_prdata),
    .apb_pready      (bus.apb_pready),
    .apb_pslverr     (bus.apb_pslverr),
    .ras_error       (bus.ras_error),
    .scan_en         (bus.pin_scan_en),
    .test_mode       (bus.pin_test_mode),
    .scan_in         (bus.pin_scan_in),
    .scan_out        (bus.scan_out)
  );

  // ==========================================================================
  // Test
  // ==========================================================================
  test_env env;
  string   test_name = "workload";
  int      seed      = 1;
  int      length    = 20000;
  longint  watchdog_cycles;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("length=%d", length));
    log_enable = $test$plusargs("log");
    void'($urandom(seed));
    // The hazards run reads three counters by APB at each offset of its
    // re-entry sweep, which takes it past 150,000 cycles.
    watchdog_cycles = (test_name == "random")  ? longint'(length) + 60000 :
                      (test_name == "hazards") ? 300000 : 150000;

    env = new(bus, core_period);
    env.start();
    env.run(test_name, length);
    env.report();
    $finish;
  end

  // every run ends, with BENCH FAIL if it has to be stopped
  always @(posedge core_clk) begin
    if (env != null && now_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name,
                     watchdog_cycles));
      env.report();
      $finish;
    end
    if (env != null && env.board.outstanding() != 0 && !env.ports.core_pin_low &&
        now_cycle - env.board.last_progress > 30000) begin
      fail("watchdog: no transfer for 30000 cycles with requests outstanding");
      env.report();
      $finish;
    end
  end

endmodule
