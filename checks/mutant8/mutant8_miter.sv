// ----------------------------------------------------------------------------
// mutant8_miter.sv  Register handshake against its handshake_complete mutant
// ----------------------------------------------------------------------------

module mutant8_miter (
  input logic        apb_clk,
  input logic        apb_rst_n,
  input logic        next_psel,
  input logic        next_penable,
  input logic        next_pwrite,
  input logic [11:0] next_paddr,
  input logic [31:0] next_pwdata,
  input logic        reset_psel,
  input logic        reset_penable,
  input logic        reset_pwrite,
  input logic [11:0] reset_paddr,
  input logic [31:0] reset_pwdata,
  input logic        core_clk,
  input logic        core_reset,
  input logic [31:0] reg_read_data,
  input logic        reg_error
);

  // ==========================================================================
  // APB requester
  // ==========================================================================
  // The requester's outputs are apb_clk registers, loaded from free inputs
  // that the rules below constrain. While apb_rst_n is low the APB inputs
  // take any value at any time, because an access in flight at that reset is
  // lost ("Gifu-TLB interface", section 6.3).
  logic        master_psel;
  logic        master_penable;
  logic        master_pwrite;
  logic [11:0] master_paddr;
  logic [31:0] master_pwdata;
  logic        reset_seen;

  always_ff @(posedge apb_clk) begin
    master_psel    <= next_psel;
    master_penable <= next_penable;
    master_pwrite  <= next_pwrite;
    master_paddr   <= next_paddr;
    master_pwdata  <= next_pwdata;
  end

  // High from apb_rst_n low to the next apb_clk edge with apb_rst_n high
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= 1'b0;
    end
  end

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;

  assign apb_psel    = apb_rst_n ? master_psel    : reset_psel;
  assign apb_penable = apb_rst_n ? master_penable : reset_penable;
  assign apb_pwrite  = apb_rst_n ? master_pwrite  : reset_pwrite;
  assign apb_paddr   = apb_rst_n ? master_paddr   : reset_paddr;
  assign apb_pwdata  = apb_rst_n ? master_pwdata  : reset_pwdata;

  // ==========================================================================
  // Design and mutant
  // ==========================================================================
  // The clocks, core_reset and the register answer are left free in every
  // step, which covers any core and any ratio of the two clocks.
  logic apb_reset;

  gifu_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (1'b0),
    .reset     (apb_reset)
  );

  typedef struct packed {
    logic        pready;
    logic [31:0] prdata;
    logic        pslverr;
    logic        reg_access;
    logic        reg_write;
    logic [4:0]  reg_address;
    logic [31:0] reg_write_data;
  } ports_t;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [4:0]  address;
    logic [31:0] write_data;
    logic        done;
    logic        error;
    logic [31:0] read_data;
  } access_t;

  ports_t  design_ports;
  ports_t  mutant_ports;
  access_t design_access;
  access_t mutant_access;

  gifu_apb u_design_apb (
    .clk               (apb_clk),
    .reset             (apb_reset),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (design_ports.prdata),
    .apb_pready        (design_ports.pready),
    .apb_pslverr       (design_ports.pslverr),
    .access_valid      (design_access.valid),
    .access_write      (design_access.write),
    .access_address    (design_access.address),
    .access_write_data (design_access.write_data),
    .access_done       (design_access.done),
    .access_error      (design_access.error),
    .access_read_data  (design_access.read_data)
  );

  gifu_cdc u_design (
    .apb_clk           (apb_clk),
    .apb_reset         (apb_reset),
    .access_valid      (design_access.valid),
    .access_write      (design_access.write),
    .access_address    (design_access.address),
    .access_write_data (design_access.write_data),
    .access_done       (design_access.done),
    .access_error      (design_access.error),
    .access_read_data  (design_access.read_data),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .reg_access        (design_ports.reg_access),
    .reg_write         (design_ports.reg_write),
    .reg_address       (design_ports.reg_address),
    .reg_write_data    (design_ports.reg_write_data),
    .reg_read_data     (reg_read_data),
    .reg_error         (reg_error)
  );

  gifu_apb u_mutant_apb (
    .clk               (apb_clk),
    .reset             (apb_reset),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (mutant_ports.prdata),
    .apb_pready        (mutant_ports.pready),
    .apb_pslverr       (mutant_ports.pslverr),
    .access_valid      (mutant_access.valid),
    .access_write      (mutant_access.write),
    .access_address    (mutant_access.address),
    .access_write_data (mutant_access.write_data),
    .access_done       (mutant_access.done),
    .access_error      (mutant_access.error),
    .access_read_data  (mutant_access.read_data)
  );

  gifu_cdc_mutant u_mutant (
    .apb_clk           (apb_clk),
    .apb_reset         (apb_reset),
    .access_valid      (mutant_access.valid),
    .access_write      (mutant_access.write),
    .access_address    (mutant_access.address),
    .access_write_data (mutant_access.write_data),
    .access_done       (mutant_access.done),
    .access_error      (mutant_access.error),
    .access_read_data  (mutant_access.read_data),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .reg_access        (mutant_ports.reg_access),
    .reg_write         (mutant_ports.reg_write),
    .reg_address       (mutant_ports.reg_address),
    .reg_write_data    (mutant_ports.reg_write_data),
    .reg_read_data     (reg_read_data),
    .reg_error         (reg_error)
  );

  // ==========================================================================
  // Start: one power-up state for both, in reset
  // ==========================================================================
  // Both resets are low together at power-up for at least 4 apb_clk cycles
  // ("Gifu-TLB interface", section 9), which leaves the apb_clk reset
  // synchronizer in reset. Up to the first
  // apb_clk edge the two copies hold the same, otherwise free, state.
  logic first = 1'b1;

  always_ff @(posedge apb_clk) begin
    first <= 1'b0;
  end

  logic registers_equal;

  assign registers_equal = (u_design.request                          == u_mutant.request)
                         & (u_design.request_write                    == u_mutant.request_write)
                         & (u_design.request_address                  == u_mutant.request_address)
                         & (u_design.request_data                     == u_mutant.request_data)
                         & (u_design.answer_wanted                    == u_mutant.answer_wanted)
                         & (u_design.access_read_data                 == u_mutant.access_read_data)
                         & (u_design.access_error                     == u_mutant.access_error)
                         & (u_design.u_acknowledge_sync.sync_first    == u_mutant.u_acknowledge_sync.sync_first)
                         & (u_design.u_acknowledge_sync.sync_second   == u_mutant.u_acknowledge_sync.sync_second)
                         & (u_design.u_core_blocked_sync.sync_first   == u_mutant.u_core_blocked_sync.sync_first)
                         & (u_design.u_core_blocked_sync.sync_second  == u_mutant.u_core_blocked_sync.sync_second)
                         & (u_design.u_request_sync.sync_first        == u_mutant.u_request_sync.sync_first)
                         & (u_design.u_request_sync.sync_second       == u_mutant.u_request_sync.sync_second)
                         & (u_design.core_blocked                     == u_mutant.core_blocked)
                         & (u_design.acknowledge                      == u_mutant.acknowledge)
                         & (u_design.answer_data                      == u_mutant.answer_data)
                         & (u_design.answer_error                     == u_mutant.answer_error)
                         & (u_design.reg_access                       == u_mutant.reg_access)
                         & (u_design.reg_write                        == u_mutant.reg_write)
                         & (u_design.reg_address                      == u_mutant.reg_address)
                         & (u_design.reg_write_data                   == u_mutant.reg_write_data)
                         & (u_design_apb.ready                        == u_mutant_apb.ready)
                         & (u_design_apb.local_error                  == u_mutant_apb.local_error)
                         & (u_design_apb.id_read                      == u_mutant_apb.id_read)
                         & (u_design_apb.core_answer                  == u_mutant_apb.core_answer)
                         & (u_design_apb.core_read                    == u_mutant_apb.core_read);

  always_comb begin
    if (first) begin
      assume (registers_equal);
      assume (!apb_rst_n);
      assume (!u_apb_reset.release_first && !u_apb_reset.release_second);
      assume (u_apb_reset.reset_pipe_first && u_apb_reset.reset_pipe_second);
      assume (core_reset);
    end
  end

  // ==========================================================================
  // Inputs: APB3 transfers, outside the requester's reset
  // ==========================================================================
  // APB3 as in "Gifu-TLB interface", section 6.1. The rules bind the
  // requester's next outputs against its present ones and apb_pready, as
  // sampled at the next apb_clk edge. A requester that has seen apb_rst_n
  // low since the last edge is free in the cycle that follows.
  logic setup_phase;
  logic access_waiting;
  logic fields_held;

  assign setup_phase    = master_psel & ~master_penable;
  assign access_waiting = master_psel & master_penable & ~design_ports.pready;
  assign fields_held    = (next_pwrite == master_pwrite)
                        & (next_paddr  == master_paddr)
                        & (next_pwdata == master_pwdata);

  always_comb begin
    if (!reset_seen) begin
      // apb_penable only with apb_psel
      assume (!next_penable || next_psel);

      // A setup cycle is followed by the access phase of the same transfer
      if (setup_phase) begin
        assume (next_psel && next_penable && fields_held);
      end

      // The access phase lasts until apb_pready
      if (access_waiting) begin
        assume (next_psel && next_penable && fields_held);
      end

      // An access phase follows only a setup cycle or a waiting access phase
      if (next_penable) begin
        assume (setup_phase || access_waiting);
      end
    end
  end

  // ==========================================================================
  // Claims
  // ==========================================================================
  // apb_prdata and apb_pslverr are compared only with apb_pready, where the
  // interface defines them. The register access toward the core is compared
  // in every cycle, so the core registers see the same writes and reads.
  always_comb begin
    assert (design_ports.pready == mutant_ports.pready);
    if (design_ports.pready) begin
      assert (design_ports.prdata == mutant_ports.prdata);
      assert (design_ports.pslverr == mutant_ports.pslverr);
    end
    assert (design_ports.reg_access == mutant_ports.reg_access);
    assert (design_ports.reg_write == mutant_ports.reg_write);
    assert (design_ports.reg_address == mutant_ports.reg_address);
    assert (design_ports.reg_write_data == mutant_ports.reg_write_data);
  end

  // A core register read answered with data, and an access answered with an
  // error, show that the rules above leave real transfers to compare.
  always_comb begin
    cover (design_ports.pready && u_design_apb.core_read && !design_access.error);
    cover (design_ports.pready && u_design_apb.core_answer && design_access.error);
  end

endmodule
