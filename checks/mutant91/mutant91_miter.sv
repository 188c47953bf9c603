// ----------------------------------------------------------------------------
// mutant91_miter.sv  MMU link against its resp_take mutant
// ----------------------------------------------------------------------------

module mutant91_miter
  import gifu_pkg::*;
(
  input logic                  clk,
  input logic                  reset,
  input logic                  mmu_walk_credit,
  input logic                  mmu_resp_valid,
  input logic [1:0]            mmu_resp_kind,
  input logic [PMT_WIDTH-1:0]  mmu_resp_id,
  input logic [VPN_WIDTH-1:0]  mmu_resp_vpn,
  input logic [ASID_WIDTH-1:0] mmu_resp_asid,
  input logic [PPN_WIDTH-1:0]  mmu_resp_ppn,
  input logic [1:0]            mmu_resp_size,
  input logic                  mmu_resp_fault,
  input logic                  walk_send,
  input logic [PMT_WIDTH-1:0]  walk_id,
  input logic [VPN_WIDTH-1:0]  walk_vpn,
  input logic [ASID_WIDTH-1:0] walk_asid,
  input logic                  dispatch,
  input logic                  demap_complete
);

  // ==========================================================================
  // Design and mutant
  // ==========================================================================
  typedef struct packed {
    logic                  mmu_walk_valid;
    logic [PMT_WIDTH-1:0]  mmu_walk_id;
    logic [VPN_WIDTH-1:0]  mmu_walk_vpn;
    logic [ASID_WIDTH-1:0] mmu_walk_asid;
    logic                  mmu_resp_credit;
    logic                  walk_credit_available;
    logic                  head_valid;
    logic [2:0]            head_position;
    logic [2:0]            arrival_position;
  } control_t;

  typedef struct packed {
    logic [1:0]            kind;
    logic [PMT_WIDTH-1:0]  id;
    logic [VPN_WIDTH-1:0]  vpn;
    logic [ASID_WIDTH-1:0] asid;
    logic [PPN_WIDTH-1:0]  ppn;
    logic [1:0]            size;
    logic                  fault;
  } head_t;

  control_t design_control;
  control_t mutant_control;
  head_t    design_head;
  head_t    mutant_head;

  gifu_mmu_link u_design (
    .clk                   (clk),
    .reset                 (reset),
    .mmu_walk_valid        (design_control.mmu_walk_valid),
    .mmu_walk_id           (design_control.mmu_walk_id),
    .mmu_walk_vpn          (design_control.mmu_walk_vpn),
    .mmu_walk_asid         (design_control.mmu_walk_asid),
    .mmu_walk_credit       (mmu_walk_credit),
    .mmu_resp_valid        (mmu_resp_valid),
    .mmu_resp_kind         (mmu_resp_kind),
    .mmu_resp_id           (mmu_resp_id),
    .mmu_resp_vpn          (mmu_resp_vpn),
    .mmu_resp_asid         (mmu_resp_asid),
    .mmu_resp_ppn          (mmu_resp_ppn),
    .mmu_resp_size         (mmu_resp_size),
    .mmu_resp_fault        (mmu_resp_fault),
    .mmu_resp_credit       (design_control.mmu_resp_credit),
    .walk_send             (walk_send),
    .walk_id               (walk_id),
    .walk_vpn              (walk_vpn),
    .walk_asid             (walk_asid),
    .walk_credit_available (design_control.walk_credit_available),
    .head_valid            (design_control.head_valid),
    .head_kind             (design_head.kind),
    .head_id               (design_head.id),
    .head_vpn              (design_head.vpn),
    .head_asid             (design_head.asid),
    .head_ppn              (design_head.ppn),
    .head_size             (design_head.size),
    .head_fault            (design_head.fault),
    .head_position         (design_control.head_position),
    .arrival_position      (design_control.arrival_position),
    .dispatch              (dispatch),
    .demap_complete        (demap_complete)
  );

  gifu_mmu_link_mutant u_mutant (
    .clk                   (clk),
    .reset                 (reset),
    .mmu_walk_valid        (mutant_control.mmu_walk_valid),
    .mmu_walk_id           (mutant_control.mmu_walk_id),
    .mmu_walk_vpn          (mutant_control.mmu_walk_vpn),
    .mmu_walk_asid         (mutant_control.mmu_walk_asid),
    .mmu_walk_credit       (mmu_walk_credit),
    .mmu_resp_valid        (mmu_resp_valid),
    .mmu_resp_kind         (mmu_resp_kind),
    .mmu_resp_id           (mmu_resp_id),
    .mmu_resp_vpn          (mmu_resp_vpn),
    .mmu_resp_asid         (mmu_resp_asid),
    .mmu_resp_ppn          (mmu_resp_ppn),
    .mmu_resp_size         (mmu_resp_size),
    .mmu_resp_fault        (mmu_resp_fault),
    .mmu_resp_credit       (mutant_control.mmu_resp_credit),
    .walk_send             (walk_send),
    .walk_id               (walk_id),
    .walk_vpn              (walk_vpn),
    .walk_asid             (walk_asid),
    .walk_credit_available (mutant_control.walk_credit_available),
    .head_valid            (mutant_control.head_valid),
    .head_kind             (mutant_head.kind),
    .head_id               (mutant_head.id),
    .head_vpn              (mutant_head.vpn),
    .head_asid             (mutant_head.asid),
    .head_ppn              (mutant_head.ppn),
    .head_size             (mutant_head.size),
    .head_fault            (mutant_head.fault),
    .head_position         (mutant_control.head_position),
    .arrival_position      (mutant_control.arrival_position),
    .dispatch              (dispatch),
    .demap_complete        (demap_complete)
  );

  // ==========================================================================
  // Start: one power-up state for both, reset in the first cycle
  // ==========================================================================
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic registers_equal;
  logic buffers_equal;

  assign registers_equal = (u_design.resp_valid       == u_mutant.resp_valid)
                         & (u_design.walk_credit_in   == u_mutant.walk_credit_in)
                         & (u_design.resp_kind        == u_mutant.resp_kind)
                         & (u_design.resp_id          == u_mutant.resp_id)
                         & (u_design.resp_vpn         == u_mutant.resp_vpn)
                         & (u_design.resp_asid        == u_mutant.resp_asid)
                         & (u_design.resp_ppn         == u_mutant.resp_ppn)
                         & (u_design.resp_size        == u_mutant.resp_size)
                         & (u_design.resp_fault       == u_mutant.resp_fault)
                         & (u_design.write_pointer    == u_mutant.write_pointer)
                         & (u_design.dispatch_pointer == u_mutant.dispatch_pointer)
                         & (u_design.release_pointer  == u_mutant.release_pointer)
                         & (u_design.buffer_done      == u_mutant.buffer_done)
                         & (u_design.demap_index      == u_mutant.demap_index)
                         & (u_design.walk_credits     == u_mutant.walk_credits)
                         & (u_design.mmu_resp_credit  == u_mutant.mmu_resp_credit)
                         & (u_design.mmu_walk_valid   == u_mutant.mmu_walk_valid)
                         & (u_design.mmu_walk_id      == u_mutant.mmu_walk_id)
                         & (u_design.mmu_walk_vpn     == u_mutant.mmu_walk_vpn)
                         & (u_design.mmu_walk_asid    == u_mutant.mmu_walk_asid);

  // Buffer words between the dispatch and write pointers. The pointers are
  // one bit wider than the index, so a distance of 4 or more covers all words.
  logic [RESP_DEPTH-1:0] word_live;
  logic [RESP_DEPTH-1:0] word_equal;
  logic [2:0]            occupancy;

  assign occupancy = u_design.write_pointer - u_design.dispatch_pointer;

  always_comb begin
    for (int index = 0; index < RESP_DEPTH; index++) begin
      logic [1:0] offset;
      offset            = 2'(index) - u_design.dispatch_pointer[1:0];
      word_live[index]  = (occupancy >= 3'd4) | ({1'b0, offset} < occupancy);
      word_equal[index] = (u_design.buffer_kind[index]  == u_mutant.buffer_kind[index])
                        & (u_design.buffer_id[index]    == u_mutant.buffer_id[index])
                        & (u_design.buffer_vpn[index]   == u_mutant.buffer_vpn[index])
                        & (u_design.buffer_asid[index]  == u_mutant.buffer_asid[index])
                        & (u_design.buffer_ppn[index]   == u_mutant.buffer_ppn[index])
                        & (u_design.buffer_size[index]  == u_mutant.buffer_size[index])
                        & (u_design.buffer_fault[index] == u_mutant.buffer_fault[index]);
    end
  end

  assign buffers_equal = &word_equal;

  always_comb begin
    if (first) begin
      assume (reset);
      assume (registers_equal);
      assume (buffers_equal);
    end
  end

  // ==========================================================================
  // Inputs: the control unit dispatches only a buffered message
  // ==========================================================================
  always_comb begin
    assume (!dispatch || design_control.head_valid);
  end

  // ==========================================================================
  // Claims
  // ==========================================================================
  // Outputs first. The head fields are compared while the head is valid.
  // Otherwise they show a word that holds no message, which the mutant may
  // have written during reset.
  always_comb begin
    assert (design_control == mutant_control);
    if (design_control.head_valid) begin
      assert (design_head == mutant_head);
    end
  end

  // Induction invariants
  always_comb begin
    assert (registers_equal);
    assert (&(word_equal | ~word_live));
  end

endmodule
