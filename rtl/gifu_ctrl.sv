// ----------------------------------------------------------------------------
// gifu_ctrl.sv  IN arbitration, stall, modes and resets
// ----------------------------------------------------------------------------

module gifu_ctrl
  import gifu_pkg::*;
#(
  parameter int CENTRE_COPIES = 8,
  parameter bit RAS           = 1'b0
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     apb_clk,
  input  logic                     apb_rst_n,
  input  logic                     test_mode,
  output logic                     core_reset,
  output logic                     apb_reset,

  input  logic                     cfg_enable,

  // stall
  input  logic                     stall_next,
  output logic [LANES-1:0]         advance_lane,
  output logic [CENTRE_COPIES-1:0] advance_centre,

  // candidates for the IN slot
  input  logic                     reentry_valid,
  input  logic [SLOT_WIDTH-1:0]    reentry_slot,
  input  logic [LANES-1:0]         reentry_lanes,
  output logic                     take_reentry,
  input  logic                     wake_valid,
  input  logic [SLOT_WIDTH-1:0]    wake_slot,
  input  logic [LANES-1:0]         wake_lanes,
  output logic                     take_wake,
  input  logic                     free_next_valid,

  // messages: response buffer head and the APB demap
  input  logic                     head_valid,
  input  logic [1:0]               head_kind,
  input  logic [PMT_WIDTH-1:0]     head_id,
  input  logic [VPN_WIDTH-1:0]     head_vpn,
  input  logic [ASID_WIDTH-1:0]    head_asid,
  input  logic [PPN_WIDTH-1:0]     head_ppn,
  input  logic [1:0]               head_size,
  input  logic                     head_fault,
  input  logic [2:0]               head_position,
  input  logic [2:0]               arrival_position,
  output logic                     head_dispatch,
  input  logic                     demap_valid,
  input  logic [1:0]               demap_kind,
  input  logic [VPN_WIDTH-1:0]     demap_vpn,
  input  logic [ASID_WIDTH-1:0]    demap_asid,
  input  logic [1:0]               demap_size,
  output logic                     demap_accept,

  // IN owner
  output logic                     req_ready,
  output logic [LANES-1:0]         lane_take_new,
  output logic [LANES-1:0]         lane_take_replay,
  output logic                     take_new,
  output logic                     take_replay,
  output logic                     take_message,
  output logic [SLOT_WIDTH-1:0]    own_slot,
  output logic [LANES-1:0]         own_lanes,
  output logic                     replay_read_enable,
  output logic [SLOT_WIDTH-1:0]    replay_read_address,

  // message entering IN
  output logic [1:0]               message_kind,
  output logic [PMT_WIDTH-1:0]     message_id,
  output logic [VPN_WIDTH-1:0]     message_vpn,
  output logic [ASID_WIDTH-1:0]    message_asid,
  output logic [PPN_WIDTH-1:0]     message_ppn,
  output logic [1:0]               message_size,
  output logic                     message_fault,
  output logic                     dispatch_fill,
  output logic                     dispatch_demap,

  // demap drain
  input  logic                     out_demap,
  input  logic [1:0]               count_next,
  input  logic                     transfer,
  output logic                     demap_complete,
  output logic                     demap_done,

  input  logic                     tag_error,
  output logic                     ras_error
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  gifu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  gifu_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .reset     (apb_reset)
  );

  // ==========================================================================
  // Stall copies, one per lane column and a few for the centre
  // ==========================================================================
  // The copies are equal by design; they split the load of the stall net
  // and must be kept apart in synthesis.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      advance_lane   <= '1;
      advance_centre <= '1;
    end else begin
      advance_lane   <= {LANES{~stall_next}};
      advance_centre <= {CENTRE_COPIES{~stall_next}};
    end
  end

  logic advance;

  assign advance = advance_centre[0];

  // ==========================================================================
  // IN arbitration, one cycle ahead of the input register
  // ==========================================================================
  localparam logic [1:0] OWN_EMPTY   = 2'd0;
  localparam logic [1:0] OWN_NEW     = 2'd1;
  localparam logic [1:0] OWN_REPLAY  = 2'd2;
  localparam logic [1:0] OWN_MESSAGE = 2'd3;

  logic [1:0]            own;
  logic                  own_apb;
  logic                  after_message;
  logic                  apb_waiting;
  logic                  demap_busy;
  logic [2:0]            apb_position;
  logic                  apb_turn;
  logic                  apb_ready;
  logic                  link_ready;
  logic [1:0]            choice;
  logic                  choice_apb;
  logic                  choice_reentry;
  logic                  choice_wake;
  logic                  choice_replay;
  logic [SLOT_WIDTH-1:0] choice_slot;
  logic [LANES-1:0]      choice_lanes;
  logic [1:0]            own_next;

  // An APB demap is ordered after the link messages that arrived before it
  assign apb_turn   = apb_waiting & (head_position == apb_position);
  assign apb_ready  = apb_turn & ~demap_busy;
  assign link_ready = head_valid & ~apb_turn & ((head_kind == MSG_FILL) | ~demap_busy);

  // Re-entry, then a message, then a woken slot, then a new request; the slot
  // after a fill or demap stays empty.
  always_comb begin
    choice         = OWN_EMPTY;
    choice_apb     = 1'b0;
    choice_reentry = 1'b0;
    choice_wake    = 1'b0;
    if (after_message) begin
      choice = OWN_EMPTY;
    end else if (reentry_valid) begin
      choice         = OWN_REPLAY;
      choice_reentry = 1'b1;
    end else if (apb_ready | link_ready) begin
      choice     = OWN_MESSAGE;
      choice_apb = apb_ready;
    end else if (wake_valid) begin
      choice      = OWN_REPLAY;
      choice_wake = 1'b1;
    end else if (cfg_enable & free_next_valid) begin
      choice = OWN_NEW;
    end
  end

  assign choice_replay = choice_reentry | choice_wake;
  assign choice_slot   = choice_reentry ? reentry_slot : wake_slot;
  assign choice_lanes  = choice_reentry ? reentry_lanes : wake_lanes;

  // A new-request owner held by a stall gives up IN once ENABLE falls, so
  // that no request is taken after the CTRL write has completed
  always_comb begin
    if (advance) begin
      own_next = choice;
    end else if ((own == OWN_NEW) & ~cfg_enable) begin
      own_next = OWN_EMPTY;
    end else begin
      own_next = own;
    end
  end

  assign take_reentry = advance & choice_reentry;
  assign take_wake    = advance & choice_wake;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      own              <= OWN_EMPTY;
      own_apb          <= 1'b0;
      after_message    <= 1'b0;
      req_ready        <= 1'b0;
      lane_take_new    <= '0;
      lane_take_replay <= '0;
    end else begin
      own <= own_next;
      if (advance) begin
        own_apb       <= choice_apb;
        after_message <= (choice == OWN_MESSAGE);
      end
      req_ready        <= (own_next == OWN_NEW) & ~stall_next;
      lane_take_new    <= {LANES{own_next == OWN_NEW}};
      lane_take_replay <= {LANES{own_next == OWN_REPLAY}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      own_slot  <= choice_slot;
      own_lanes <= choice_lanes;
    end
  end

  assign take_new     = (own == OWN_NEW);
  assign take_replay  = (own == OWN_REPLAY);
  assign take_message = (own == OWN_MESSAGE);

  // The replay word must be on the memory outputs in the cycle the input
  // register loads it, so a stalled cycle reads the same slot again.
  assign replay_read_enable  = advance ? choice_replay : take_replay;
  assign replay_read_address = advance ? choice_slot : own_slot;

  // ==========================================================================
  // Message entering IN
  // ==========================================================================
  always_comb begin
    if (own_apb) begin
      message_kind  = demap_kind;
      message_id    = '0;
      message_vpn   = demap_vpn;
      message_asid  = demap_asid;
      message_ppn   = '0;
      message_size  = demap_size;
      message_fault = 1'b0;
    end else begin
      message_kind  = head_kind;
      message_id    = head_id;
      message_vpn   = head_vpn;
      message_asid  = head_asid;
      message_ppn   = head_ppn;
      message_size  = head_size;
      message_fault = head_fault;
    end
  end

  logic dispatch;

  assign dispatch       = advance & take_message;
  assign head_dispatch  = dispatch & ~own_apb;
  assign demap_accept   = dispatch & own_apb;
  assign dispatch_fill  = dispatch & (message_kind == MSG_FILL);
  assign dispatch_demap = dispatch & (message_kind != MSG_FILL);

  // APB demap order against link arrivals
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      apb_waiting <= 1'b0;
    end else if (demap_accept) begin
      apb_waiting <= 1'b0;
    end else if (demap_valid & ~apb_waiting) begin
      apb_waiting <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (demap_valid & ~apb_waiting) begin
      apb_position <= arrival_position;
    end
  end

  // ==========================================================================
  // Demap drain: complete once every older translation has been accepted
  // ==========================================================================
  logic       draining;
  logic [1:0] drain_count;
  logic       drain_apb;
  logic       drain_empty;

  assign drain_empty    = draining & (drain_count == 2'd0);
  assign demap_complete = drain_empty & ~drain_apb;
  assign demap_done     = drain_empty & drain_apb;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      demap_busy <= 1'b0;
      draining   <= 1'b0;
    end else begin
      if (dispatch_demap) begin
        demap_busy <= 1'b1;
      end else if (drain_empty) begin
        demap_busy <= 1'b0;
      end
      if (advance & out_demap) begin
        draining <= 1'b1;
      end else if (drain_empty) begin
        draining <= 1'b0;
      end
    end
  end

  // Counted from the queue depth after the edge the demap leaves BCAST
  always_ff @(posedge core_clk) begin
    if (advance & out_demap) begin
      drain_count <= count_next;
    end else if (transfer & (drain_count != 2'd0)) begin
      drain_count <= drain_count - 1'b1;
    end
    if (dispatch_demap) begin
      drain_apb <= own_apb;
    end
  end

  // ==========================================================================
  // RAS error output, held until a core reset
  // ==========================================================================
  if (RAS) begin : g_ras_error
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        ras_error <= 1'b0;
      end else if (tag_error) begin
        ras_error <= 1'b1;
      end
    end
  end else begin : g_no_ras_error
    logic tag_error_unused;

    assign tag_error_unused = tag_error;

    always_ff @(posedge core_clk) begin
      ras_error <= 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(dispatch_demap && demap_busy));
      assert (!(advance && out_demap && draining));
    end
  end

endmodule
