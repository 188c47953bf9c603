// ----------------------------------------------------------------------------
// gifu_pass.sv  Centre pass registers from IN to BCAST
// ----------------------------------------------------------------------------

module gifu_pass
  import gifu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   advance,

  // IN owner and its sources
  input  logic                   take_new,
  input  logic                   take_replay,
  input  logic                   take_message,
  input  logic [SLOT_WIDTH-1:0]  own_slot,
  input  logic [LANES-1:0]       own_lanes,
  input  logic                   req_valid,
  input  logic [LANES-1:0]       req_mask,
  input  logic [ASID_WIDTH-1:0]  req_asid,
  input  logic [STATE_WIDTH-1:0] req_state,
  input  logic [SLOT_WIDTH-1:0]  free_slot,
  input  logic [ASID_WIDTH-1:0]  read_asid,
  input  logic [STATE_WIDTH-1:0] read_state,
  input  logic [LANES-1:0]       read_mask,
  input  logic [1:0]             message_kind,
  input  logic [PMT_WIDTH-1:0]   message_id,
  input  logic [VPN_WIDTH-1:0]   message_vpn,
  input  logic [ASID_WIDTH-1:0]  message_asid,
  input  logic [PPN_WIDTH-1:0]   message_ppn,
  input  logic [1:0]             message_size,
  input  logic                   message_fault,
  input  logic                   message_install,

  // IN view
  output logic [1:0]             in_kind,
  output logic                   in_fresh,
  output logic [SLOT_WIDTH-1:0]  in_slot,
  output logic [LANES-1:0]       in_lanes,
  output logic [ASID_WIDTH-1:0]  in_asid,
  output logic [STATE_WIDTH-1:0] in_state,

  // PAIR view, read by PICK
  output logic [1:0]             pair_kind,
  output logic [SLOT_WIDTH-1:0]  pair_slot,
  output logic [ASID_WIDTH-1:0]  pair_asid,
  output logic [1:0]             pair_message,
  output logic [VPN_WIDTH-1:0]   pair_message_vpn,
  output logic [PPN_WIDTH-1:0]   pair_ppn,
  output logic [1:0]             pair_size,
  output logic                   pair_fault,
  output logic                   pair_install,
  output logic                   pair_replay,

  // PICK results
  input  logic [LANES-1:0]       pick_select0,
  input  logic [LANES-1:0]       pick_select1,
  input  logic                   pick_bypass,

  // CAM view, for the lane columns
  output logic [LANES-1:0]       cam_select0,
  output logic [LANES-1:0]       cam_select1,
  output logic                   cam_bypass,

  // DATA view
  output logic [1:0]             data_kind,
  output logic                   data_bypass,
  output logic [PMT_WIDTH-1:0]   data_fill_id,
  output logic                   data_fill_install,

  // BCAST view
  output logic [1:0]             bcast_kind,
  output logic [SLOT_WIDTH-1:0]  bcast_slot,
  output logic [LANES-1:0]       bcast_select0,
  output logic [LANES-1:0]       bcast_select1,
  output logic [STATE_WIDTH-1:0] bcast_state,

  output logic                   status_busy,
  output logic                   status_replay,
  output logic                   status_fill
);

  // Stages: 0 IN, 1 PAIR, 2 PICK, 3 CAM, 4 SEL, 5 DATA (BCAST reads stage 5)
  localparam int LAST = 5;

  logic [1:0]             kind       [0:LAST];
  logic [SLOT_WIDTH-1:0]  slot       [0:LAST];
  logic [STATE_WIDTH-1:0] state      [0:LAST];
  logic [LANES-1:0]       select0    [2:LAST];
  logic [LANES-1:0]       select1    [2:LAST];
  logic                   bypass     [2:LAST];
  logic [PMT_WIDTH-1:0]   fill_id    [0:4];
  logic                   install    [0:4];
  logic                   fresh;
  logic [LAST:0]          replay;
  logic [LANES-1:0]       lanes;
  logic [ASID_WIDTH-1:0]  asid       [0:1];
  logic [1:0]             message    [0:1];
  logic [VPN_WIDTH-1:0]   vpn        [0:1];
  logic [PPN_WIDTH-1:0]   ppn        [0:1];
  logic [1:0]             size       [0:1];
  logic                   fault      [0:1];

  // ==========================================================================
  // IN register
  // ==========================================================================
  logic [1:0] in_kind_next;

  always_comb begin
    if (take_new) begin
      in_kind_next = req_valid ? PASS_LOOKUP : PASS_NONE;
    end else if (take_replay) begin
      in_kind_next = PASS_LOOKUP;
    end else if (take_message) begin
      in_kind_next = (message_kind == MSG_FILL) ? PASS_FILL : PASS_DEMAP;
    end else begin
      in_kind_next = PASS_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage <= LAST; stage++) begin
        kind[stage] <= PASS_NONE;
      end
      fresh  <= 1'b0;
      replay <= '0;
      lanes  <= '0;
    end else if (advance) begin
      for (int stage = 1; stage <= LAST; stage++) begin
        kind[stage]   <= kind[stage-1];
        replay[stage] <= replay[stage-1];
      end
      kind[0]   <= in_kind_next;
      replay[0] <= take_replay;
      fresh     <= take_new & req_valid;
      if (take_new) begin
        lanes <= req_valid ? req_mask : '0;
      end else if (take_replay) begin
        lanes <= own_lanes;
      end else begin
        lanes <= '0;
      end
    end
  end

  // One gated clock for every datapath field of the centre stages
  logic stage_clk;

  gifu_clock_gate u_stage_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  assign in_kind  = kind[0];
  assign in_fresh = fresh;
  assign in_slot  = slot[0];
  assign in_lanes = lanes;
  assign in_asid  = asid[0];
  assign in_state = state[0];

  // ==========================================================================
  // PAIR to DATA
  // ==========================================================================
  always_ff @(posedge stage_clk) begin
    if (take_new) begin
      slot[0]  <= free_slot;
      asid[0]  <= req_asid;
      state[0] <= req_state;
    end else if (take_replay) begin
      slot[0]  <= own_slot;
      asid[0]  <= read_asid;
      state[0] <= read_state;
    end else begin
      slot[0]  <= own_slot;
      asid[0]  <= message_asid;
      state[0] <= read_state;
    end
    message[0] <= message_kind;
    fill_id[0] <= message_id;
    vpn[0]     <= message_vpn;
    ppn[0]     <= message_ppn;
    size[0]    <= message_size;
    fault[0]   <= message_fault;
    install[0] <= message_install;
    for (int stage = 1; stage <= LAST; stage++) begin
      slot[stage]  <= slot[stage-1];
      state[stage] <= state[stage-1];
    end
    for (int stage = 1; stage <= 4; stage++) begin
      fill_id[stage] <= fill_id[stage-1];
      install[stage] <= install[stage-1];
    end
    asid[1]    <= asid[0];
    message[1] <= message[0];
    vpn[1]     <= vpn[0];
    ppn[1]     <= ppn[0];
    size[1]    <= size[0];
    fault[1]   <= fault[0];
    select0[2] <= pick_select0;
    select1[2] <= pick_select1;
    bypass[2]  <= pick_bypass;
    for (int stage = 3; stage <= LAST; stage++) begin
      select0[stage] <= select0[stage-1];
      select1[stage] <= select1[stage-1];
      bypass[stage]  <= bypass[stage-1];
    end
  end

  assign pair_kind        = kind[1];
  assign pair_slot        = slot[1];
  assign pair_asid        = asid[1];
  assign pair_message     = message[1];
  assign pair_message_vpn = vpn[1];
  assign pair_ppn         = ppn[1];
  assign pair_size        = size[1];
  assign pair_fault       = fault[1];
  assign pair_install     = install[1];
  assign pair_replay      = replay[1];

  assign cam_select0 = select0[2];
  assign cam_select1 = select1[2];
  assign cam_bypass  = bypass[2];

  assign data_kind         = kind[4];
  assign data_bypass       = bypass[4];
  assign data_fill_id      = fill_id[4];
  assign data_fill_install = install[4];

  assign bcast_kind    = kind[LAST];
  assign bcast_slot    = slot[LAST];
  assign bcast_select0 = select0[LAST];
  assign bcast_select1 = select1[LAST];
  assign bcast_state   = state[LAST];

  always_comb begin
    status_busy = 1'b0;
    status_fill = 1'b0;
    for (int stage = 0; stage <= LAST; stage++) begin
      status_busy = status_busy | (kind[stage] != PASS_NONE);
    end
    for (int stage = 0; stage <= 4; stage++) begin
      status_fill = status_fill | (kind[stage] == PASS_FILL);
    end
  end

  assign status_replay = |replay;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset && advance && take_replay) begin
      assert ((own_lanes & ~read_mask) == '0);
    end
  end

endmodule
