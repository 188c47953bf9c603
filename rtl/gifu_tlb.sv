// ----------------------------------------------------------------------------
// gifu_tlb.sv  Shader-core L1 TLB and lane address coalescer
// ----------------------------------------------------------------------------

// Revision: 0 builds base, 1 builds ras (tag parity)
`ifndef GIFU_RAS
`define GIFU_RAS 0
`endif

module gifu_tlb
  import gifu_pkg::*;
#(
  parameter int TLB_ENTRIES = 48,
  parameter bit RAS         = `GIFU_RAS
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      apb_clk,
  input  logic                      apb_rst_n,

  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [LANES*VA_WIDTH-1:0] req_va,
  input  logic [LANES-1:0]          req_mask,
  input  logic [ASID_WIDTH-1:0]     req_asid,
  input  logic [STATE_WIDTH-1:0]    req_state,

  output logic                      xl_valid,
  input  logic                      xl_ready,
  output logic [LANES*PA_WIDTH-1:0] xl_pa,
  output logic [LANES-1:0]          xl_fault,
  output logic [LANES-1:0]          xl_mask,
  output logic [STATE_WIDTH-1:0]    xl_state,

  output logic                      mmu_walk_valid,
  output logic [PMT_WIDTH-1:0]      mmu_walk_id,
  output logic [VPN_WIDTH-1:0]      mmu_walk_vpn,
  output logic [ASID_WIDTH-1:0]     mmu_walk_asid,
  input  logic                      mmu_walk_credit,
  input  logic                      mmu_resp_valid,
  input  logic [1:0]                mmu_resp_kind,
  input  logic [PMT_WIDTH-1:0]      mmu_resp_id,
  input  logic [VPN_WIDTH-1:0]      mmu_resp_vpn,
  input  logic [ASID_WIDTH-1:0]     mmu_resp_asid,
  input  logic [PPN_WIDTH-1:0]      mmu_resp_ppn,
  input  logic [1:0]                mmu_resp_size,
  input  logic                      mmu_resp_fault,
  output logic                      mmu_resp_credit,

  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  output logic                      ras_error,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [16:0]               scan_in,
  output logic [16:0]               scan_out
);

  localparam int CENTRE_COPIES   = 7;
  localparam int TLB_COUNT_WIDTH = $clog2(TLB_ENTRIES + 1);
  localparam int PMT_COUNT_WIDTH = PMT_WIDTH + 1;

  // ==========================================================================
  // Control, resets and stall
  // ==========================================================================
  logic                     core_reset;
  logic                     apb_reset;
  logic [LANES-1:0]         advance_lane;
  logic [CENTRE_COPIES-1:0] advance_centre;
  logic                     stall_next;

  logic cfg_enable;
  logic cfg_bypass;
  logic cfg_inject_parity;
  logic inject_used;
  logic cfg_inject_tag;
  logic cfg_inject_pmt;
  logic cfg_inject_flip;
  logic inject_tag_used;
  logic inject_pmt_used;
  logic cfg_inject_sent;
  logic inject_sent_used;
  logic tag_error;

  logic                  reentry_valid;
  logic [SLOT_WIDTH-1:0] reentry_slot;
  logic [LANES-1:0]      reentry_lanes;
  logic                  take_reentry;
  logic                  wake_valid;
  logic [SLOT_WIDTH-1:0] wake_slot;
  logic [LANES-1:0]      wake_lanes;
  logic                  take_wake;
  logic                  free_next_valid;
  logic [SLOT_WIDTH-1:0] free_slot;

  logic                  head_valid;
  logic [1:0]            head_kind;
  logic [PMT_WIDTH-1:0]  head_id;
  logic [VPN_WIDTH-1:0]  head_vpn;
  logic [ASID_WIDTH-1:0] head_asid;
  logic [PPN_WIDTH-1:0]  head_ppn;
  logic [1:0]            head_size;
  logic                  head_fault;
  logic [2:0]            head_position;
  logic [2:0]            arrival_position;
  logic                  head_dispatch;

  logic                  demap_valid;
  logic [1:0]            demap_kind;
  logic [VPN_WIDTH-1:0]  demap_vpn;
  logic [ASID_WIDTH-1:0] demap_asid;
  logic [1:0]            demap_size;
  logic                  demap_accept;
  logic                  demap_complete;
  logic                  demap_done;

  logic [LANES-1:0]      lane_take_new;
  logic [LANES-1:0]      lane_take_replay;
  logic                  take_new;
  logic                  take_replay;
  logic                  take_message;
  logic [SLOT_WIDTH-1:0] own_slot;
  logic [LANES-1:0]      own_lanes;
  logic                  replay_read_enable;
  logic [SLOT_WIDTH-1:0] replay_read_address;

  logic [1:0]             message_kind;
  logic [PMT_WIDTH-1:0]   message_id;
  logic [VPN_WIDTH-1:0]   message_vpn;
  logic [ASID_WIDTH-1:0]  message_asid;
  logic [PPN_WIDTH-1:0]   message_ppn;
  logic [1:0]             message_size;
  logic                   message_fault;
  logic                   dispatch_fill;
  logic                   dispatch_demap;
  logic                   fill_install;
  logic [PMT_ENTRIES-1:0] wait_clear;

  logic       out_candidate;
  logic       out_demap;
  logic [1:0] count_next;
  logic       transfer;

  gifu_ctrl #(
    .CENTRE_COPIES (CENTRE_COPIES),
    .RAS           (RAS)
  ) u_ctrl (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_rst_n),
    .test_mode           (test_mode),
    .core_reset          (core_reset),
    .apb_reset           (apb_reset),
    .cfg_enable          (cfg_enable),
    .stall_next          (stall_next),
    .advance_lane        (advance_lane),
    .advance_centre      (advance_centre),
    .reentry_valid       (reentry_valid),
    .reentry_slot        (reentry_slot),
    .reentry_lanes       (reentry_lanes),
    .take_reentry        (take_reentry),
    .wake_valid          (wake_valid),
    .wake_slot           (wake_slot),
    .wake_lanes          (wake_lanes),
    .take_wake           (take_wake),
    .free_next_valid     (free_next_valid),
    .head_valid          (head_valid),
    .head_kind           (head_kind),
    .head_id             (head_id),
    .head_vpn            (head_vpn),
    .head_asid           (head_asid),
    .head_ppn            (head_ppn),
    .head_size           (head_size),
    .head_fault          (head_fault),
    .head_position       (head_position),
    .arrival_position    (arrival_position),
    .head_dispatch       (head_dispatch),
    .demap_valid         (demap_valid),
    .demap_kind          (demap_kind),
    .demap_vpn           (demap_vpn),
    .demap_asid          (demap_asid),
    .demap_size          (demap_size),
    .demap_accept        (demap_accept),
    .req_ready           (req_ready),
    .lane_take_new       (lane_take_new),
    .lane_take_replay    (lane_take_replay),
    .take_new            (take_new),
    .take_replay         (take_replay),
    .take_message        (take_message),
    .own_slot            (own_slot),
    .own_lanes           (own_lanes),
    .replay_read_enable  (replay_read_enable),
    .replay_read_address (replay_read_address),
    .message_kind        (message_kind),
    .message_id          (message_id),
    .message_vpn         (message_vpn),
    .message_asid        (message_asid),
    .message_ppn         (message_ppn),
    .message_size        (message_size),
    .message_fault       (message_fault),
    .dispatch_fill       (dispatch_fill),
    .dispatch_demap      (dispatch_demap),
    .out_demap           (out_demap),
    .count_next          (count_next),
    .transfer            (transfer),
    .demap_complete      (demap_complete),
    .demap_done          (demap_done),
    .tag_error           (tag_error),
    .ras_error           (ras_error)
  );

  // ==========================================================================
  // Centre pass registers
  // ==========================================================================
  logic [1:0]             in_kind;
  logic                   in_fresh;
  logic [SLOT_WIDTH-1:0]  in_slot;
  logic [LANES-1:0]       in_lanes;
  logic [ASID_WIDTH-1:0]  in_asid;
  logic [STATE_WIDTH-1:0] in_state;
  logic [ASID_WIDTH-1:0]  read_asid;
  logic [STATE_WIDTH-1:0] read_state;
  logic [LANES-1:0]       read_mask;

  logic [1:0]            pair_kind;
  logic [SLOT_WIDTH-1:0] pair_slot;
  logic [ASID_WIDTH-1:0] pair_asid;
  logic [1:0]            pair_message;
  logic [VPN_WIDTH-1:0]  pair_message_vpn;
  logic [PPN_WIDTH-1:0]  pair_ppn;
  logic [1:0]            pair_size;
  logic                  pair_fault;
  logic                  pair_install;
  logic                  pair_replay;

  logic [1:0]           pick_lookup;
  logic [VPN_WIDTH-1:0] pick_vpn0;
  logic [VPN_WIDTH-1:0] pick_vpn1;
  logic                 pick_bypass;
  logic [LANES-1:0]     pick_select0;
  logic [LANES-1:0]     pick_select1;
  logic [LANES-1:0]     pick_leftover;

  logic [LANES-1:0]     cam_select0;
  logic [LANES-1:0]     cam_select1;
  logic                 cam_bypass;
  logic [1:0]           data_kind;
  logic                 data_bypass;
  logic [PMT_WIDTH-1:0] data_fill_id;
  logic                 data_fill_install;

  logic [1:0]             bcast_kind;
  logic [SLOT_WIDTH-1:0]  bcast_slot;
  logic [LANES-1:0]       bcast_select0;
  logic [LANES-1:0]       bcast_select1;
  logic [STATE_WIDTH-1:0] bcast_state;
  logic                   pass_busy;
  logic                   pass_replay;
  logic                   pass_fill;

  gifu_pass u_pass (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .advance           (advance_centre[0]),
    .take_new          (take_new),
    .take_replay       (take_replay),
    .take_message      (take_message),
    .own_slot          (own_slot),
    .own_lanes         (own_lanes),
    .req_valid         (req_valid),
    .req_mask          (req_mask),
    .req_asid          (req_asid),
    .req_state         (req_state),
    .free_slot         (free_slot),
    .read_asid         (read_asid),
    .read_state        (read_state),
    .read_mask         (read_mask),
    .message_kind      (message_kind),
    .message_id        (message_id),
    .message_vpn       (message_vpn),
    .message_asid      (message_asid),
    .message_ppn       (message_ppn),
    .message_size      (message_size),
    .message_fault     (message_fault),
    .message_install   (fill_install),
    .in_kind           (in_kind),
    .in_fresh          (in_fresh),
    .in_slot           (in_slot),
    .in_lanes          (in_lanes),
    .in_asid           (in_asid),
    .in_state          (in_state),
    .pair_kind         (pair_kind),
    .pair_slot         (pair_slot),
    .pair_asid         (pair_asid),
    .pair_message      (pair_message),
    .pair_message_vpn  (pair_message_vpn),
    .pair_ppn          (pair_ppn),
    .pair_size         (pair_size),
    .pair_fault        (pair_fault),
    .pair_install      (pair_install),
    .pair_replay       (pair_replay),
    .pick_select0      (pick_select0),
    .pick_select1      (pick_select1),
    .pick_bypass       (pick_bypass),
    .cam_select0       (cam_select0),
    .cam_select1       (cam_select1),
    .cam_bypass        (cam_bypass),
    .data_kind         (data_kind),
    .data_bypass       (data_bypass),
    .data_fill_id      (data_fill_id),
    .data_fill_install (data_fill_install),
    .bcast_kind        (bcast_kind),
    .bcast_slot        (bcast_slot),
    .bcast_select0     (bcast_select0),
    .bcast_select1     (bcast_select1),
    .bcast_state       (bcast_state),
    .status_busy       (pass_busy),
    .status_replay     (pass_replay),
    .status_fill       (pass_fill)
  );

  // ==========================================================================
  // Lane columns
  // ==========================================================================
  logic [LANES-1:0][VPN_WIDTH-1:0] in_vpn;
  logic [1:0]                      result_resolved;
  logic [1:0][PPN_WIDTH-1:0]       result_ppn;
  logic [1:0][1:0]                 result_size;
  logic [1:0]                      result_fault;
  logic [1:0][PMT_ENTRIES-1:0]     result_wait;
  logic [1:0]                      result_wait_any;
  logic                            replay_write_enable;

  assign replay_write_enable = in_fresh;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gifu_lane u_lane (
      .clk                  (core_clk),
      .reset                (core_reset),
      .scan_en              (scan_en),
      .advance              (advance_lane[lane]),
      .take_new             (lane_take_new[lane]),
      .take_replay          (lane_take_replay[lane]),
      .req_va               (req_va[lane*VA_WIDTH +: VA_WIDTH]),
      .replay_read_enable   (replay_read_enable),
      .replay_read_address  (replay_read_address),
      .replay_write_enable  (replay_write_enable),
      .replay_write_address (in_slot),
      .in_vpn               (in_vpn[lane]),
      .cam_select0          (cam_select0[lane]),
      .cam_select1          (cam_select1[lane]),
      .cam_bypass           (cam_bypass),
      .result_resolved      (result_resolved),
      .result_ppn           (result_ppn),
      .result_size          (result_size),
      .result_fault         (result_fault),
      .out_candidate        (out_candidate),
      .xl_ready             (xl_ready),
      .xl_pa                (xl_pa[lane*PA_WIDTH +: PA_WIDTH]),
      .xl_fault             (xl_fault[lane]),
      .xl_mask              (xl_mask[lane])
    );
  end

  // ==========================================================================
  // Coalescer
  // ==========================================================================
  logic [LANES-1:0] in_active;

  assign in_active = (in_kind == PASS_LOOKUP) ? in_lanes : '0;

  gifu_coalesce u_coalesce (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .advance          (advance_centre[1]),
    .in_vpn           (in_vpn),
    .in_active        (in_active),
    .pair_kind        (pair_kind),
    .pair_message_vpn (pair_message_vpn),
    .bypass           (cfg_bypass),
    .pick_lookup      (pick_lookup),
    .pick_vpn0        (pick_vpn0),
    .pick_vpn1        (pick_vpn1),
    .pick_bypass      (pick_bypass),
    .pick_select0     (pick_select0),
    .pick_select1     (pick_select1),
    .pick_leftover    (pick_leftover)
  );

  // ==========================================================================
  // Micro-TLB
  // ==========================================================================
  logic [1:0][VPN_WIDTH-1:0]  select_vpn;
  logic [ASID_WIDTH-1:0]      select_asid;
  logic [1:0]                 data_lookup;
  logic [1:0]                 data_hit;
  logic [1:0]                 data_parity_error;
  logic [1:0][PPN_WIDTH-1:0]  data_ppn;
  logic [1:0][1:0]            data_size;
  logic [1:0]                 data_fault;
  logic [1:0][VPN_WIDTH-1:0]  data_vpn;
  logic [ASID_WIDTH-1:0]      data_asid;
  logic                       data_fill_dropped;
  logic [1:0]                 event_multi_hit;
  logic [TLB_COUNT_WIDTH-1:0] event_tlb_tag_error;

  gifu_utlb #(
    .TLB_ENTRIES (TLB_ENTRIES),
    .RAS         (RAS),
    .COUNT_WIDTH (TLB_COUNT_WIDTH)
  ) u_utlb (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .advance           (advance_centre[2]),
    .pick_kind         (pair_kind),
    .pick_lookup       (pick_lookup),
    .pick_vpn0         (pick_vpn0),
    .pick_vpn1         (pick_vpn1),
    .pick_asid         (pair_asid),
    .pick_message      (pair_message),
    .pick_size         (pair_size),
    .pick_ppn          (pair_ppn),
    .pick_fault        (pair_fault),
    .pick_install      (pair_install),
    .inject_parity     (cfg_inject_parity),
    .inject_used       (inject_used),
    .inject_tag        (cfg_inject_tag),
    .inject_flip       (cfg_inject_flip),
    .inject_tag_used   (inject_tag_used),
    .select_vpn        (select_vpn),
    .select_asid       (select_asid),
    .data_lookup       (data_lookup),
    .data_hit          (data_hit),
    .data_parity_error (data_parity_error),
    .data_ppn          (data_ppn),
    .data_size         (data_size),
    .data_fault        (data_fault),
    .data_vpn          (data_vpn),
    .data_asid         (data_asid),
    .data_fill_dropped (data_fill_dropped),
    .event_multi_hit   (event_multi_hit),
    .event_tag_error   (event_tlb_tag_error)
  );

  // ==========================================================================
  // Pending-miss table
  // ==========================================================================
  logic [PMT_ENTRIES-1:0] entry_pending;
  logic                   entry_free_any;
  logic                   entry_kept;
  logic                   entry_all_free;
  logic                   walk_credit_available;
  logic                   walk_send;
  logic [PMT_WIDTH-1:0]   walk_id;
  logic [VPN_WIDTH-1:0]   walk_vpn;
  logic [ASID_WIDTH-1:0]  walk_asid;
  logic [1:0]             event_lookup;
  logic [1:0]             event_hit;
  logic [1:0]             event_allocate;
  logic [1:0]             event_merge;
  logic [1:0]             event_parity_error;
  logic                   event_walk;
  logic                   event_fill;
  logic                   event_fill_error;
  logic [PMT_WIDTH:0]     event_pmt_tag_error;
  logic                   replay_open;

  gifu_pmt #(
    .RAS (RAS)
  ) u_pmt (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .advance               (advance_centre[3]),
    .dispatch_fill         (dispatch_fill),
    .dispatch_demap        (dispatch_demap),
    .message_kind          (message_kind),
    .message_id            (message_id),
    .message_vpn           (message_vpn),
    .message_asid          (message_asid),
    .message_ppn           (message_ppn),
    .message_size          (message_size),
    .message_fault         (message_fault),
    .fill_install          (fill_install),
    .wait_clear            (wait_clear),
    .inject_tag            (cfg_inject_pmt),
    .inject_flip           (cfg_inject_flip),
    .inject_used           (inject_pmt_used),
    .inject_sent           (cfg_inject_sent),
    .inject_sent_used      (inject_sent_used),
    .select_vpn            (select_vpn),
    .select_asid           (select_asid),
    .data_kind             (data_kind),
    .data_bypass           (data_bypass),
    .data_fill_id          (data_fill_id),
    .data_fill_install     (data_fill_install),
    .data_fill_dropped     (data_fill_dropped),
    .data_lookup           (data_lookup),
    .data_hit              (data_hit),
    .data_parity_error     (data_parity_error),
    .data_ppn              (data_ppn),
    .data_size             (data_size),
    .data_fault            (data_fault),
    .data_vpn              (data_vpn),
    .data_asid             (data_asid),
    .result_resolved       (result_resolved),
    .result_ppn            (result_ppn),
    .result_size           (result_size),
    .result_fault          (result_fault),
    .result_wait           (result_wait),
    .result_wait_any       (result_wait_any),
    .entry_pending         (entry_pending),
    .entry_free_any        (entry_free_any),
    .entry_kept            (entry_kept),
    .entry_all_free        (entry_all_free),
    .replay_open           (replay_open),
    .fill_open             (pass_fill),
    .walk_credit_available (walk_credit_available),
    .walk_send             (walk_send),
    .walk_id               (walk_id),
    .walk_vpn              (walk_vpn),
    .walk_asid             (walk_asid),
    .event_lookup          (event_lookup),
    .event_hit             (event_hit),
    .event_allocate        (event_allocate),
    .event_merge           (event_merge),
    .event_parity_error    (event_parity_error),
    .event_walk            (event_walk),
    .event_fill            (event_fill),
    .event_fill_error      (event_fill_error),
    .event_tag_error       (event_pmt_tag_error)
  );

  // ==========================================================================
  // Replay slots and state memory
  // ==========================================================================
  logic slot_any;
  logic slot_wake;
  logic slot_wait;
  logic pick_reentry;
  logic bcast_lookup;

  assign pick_reentry = (pair_kind == PASS_LOOKUP) & (|pick_leftover);
  assign bcast_lookup = (bcast_kind == PASS_LOOKUP);

  gifu_replay #(
    .RAS (RAS)
  ) u_replay (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .advance         (advance_centre[4]),
    .free_slot       (free_slot),
    .free_next_valid (free_next_valid),
    .take_new        (take_new),
    .in_fresh        (in_fresh),
    .in_slot         (in_slot),
    .in_lanes        (in_lanes),
    .in_asid         (in_asid),
    .in_state        (in_state),
    .read_enable     (replay_read_enable),
    .read_address    (replay_read_address),
    .read_asid       (read_asid),
    .read_state      (read_state),
    .read_mask       (read_mask),
    .pick_reentry    (pick_reentry),
    .pick_slot       (pair_slot),
    .pick_leftover   (pick_leftover),
    .reentry_valid   (reentry_valid),
    .reentry_slot    (reentry_slot),
    .reentry_lanes   (reentry_lanes),
    .take_reentry    (take_reentry),
    .wake_valid      (wake_valid),
    .wake_slot       (wake_slot),
    .wake_lanes      (wake_lanes),
    .take_wake       (take_wake),
    .bcast_lookup    (bcast_lookup),
    .bcast_slot      (bcast_slot),
    .bcast_select0   (bcast_select0),
    .bcast_select1   (bcast_select1),
    .bcast_resolved  (result_resolved),
    .bcast_wait      (result_wait),
    .bcast_wait_any  (result_wait_any),
    .entry_pending   (entry_pending),
    .entry_free_any  (entry_free_any),
    .entry_kept      (entry_kept),
    .wait_clear      (wait_clear),
    .status_slot_any (slot_any),
    .status_wake     (slot_wake),
    .status_wait     (slot_wait)
  );

  // Lanes that may still take a FILLED entry's data: lanes of slots that
  // wait on a pending entry or are owed a replay, woken lanes, and
  // re-entries, until their replay has passed BCAST
  assign replay_open = slot_wait | slot_wake | reentry_valid | take_replay | pass_replay;

  // ==========================================================================
  // Output register and skid, centre part
  // ==========================================================================
  logic out_empty;

  gifu_outq u_outq (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .advance        (advance_centre[5]),
    .bcast_kind     (bcast_kind),
    .bcast_select0  (bcast_select0),
    .bcast_select1  (bcast_select1),
    .bcast_resolved (result_resolved),
    .bcast_state    (bcast_state),
    .xl_valid       (xl_valid),
    .xl_ready       (xl_ready),
    .xl_state       (xl_state),
    .out_candidate  (out_candidate),
    .out_demap      (out_demap),
    .stall_next     (stall_next),
    .count_next     (count_next),
    .transfer       (transfer),
    .status_empty   (out_empty)
  );

  // ==========================================================================
  // MMU link
  // ==========================================================================
  gifu_mmu_link u_mmu_link (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .mmu_walk_valid        (mmu_walk_valid),
    .mmu_walk_id           (mmu_walk_id),
    .mmu_walk_vpn          (mmu_walk_vpn),
    .mmu_walk_asid         (mmu_walk_asid),
    .mmu_walk_credit       (mmu_walk_credit),
    .mmu_resp_valid        (mmu_resp_valid),
    .mmu_resp_kind         (mmu_resp_kind),
    .mmu_resp_id           (mmu_resp_id),
    .mmu_resp_vpn          (mmu_resp_vpn),
    .mmu_resp_asid         (mmu_resp_asid),
    .mmu_resp_ppn          (mmu_resp_ppn),
    .mmu_resp_size         (mmu_resp_size),
    .mmu_resp_fault        (mmu_resp_fault),
    .mmu_resp_credit       (mmu_resp_credit),
    .walk_send             (walk_send),
    .walk_id               (walk_id),
    .walk_vpn              (walk_vpn),
    .walk_asid             (walk_asid),
    .walk_credit_available (walk_credit_available),
    .head_valid            (head_valid),
    .head_kind             (head_kind),
    .head_id               (head_id),
    .head_vpn              (head_vpn),
    .head_asid             (head_asid),
    .head_ppn              (head_ppn),
    .head_size             (head_size),
    .head_fault            (head_fault),
    .head_position         (head_position),
    .arrival_position      (arrival_position),
    .dispatch              (head_dispatch),
    .demap_complete        (demap_complete)
  );

  // ==========================================================================
  // Registers and APB
  // ==========================================================================
  logic        access_valid;
  logic        access_write;
  logic [4:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;
  logic        reg_access;
  logic        reg_write;
  logic [4:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_error;
  logic        status_idle;

  logic event_request;
  logic event_replay;
  logic advance_before;

  // A request counts in the cycle after its transfer, also when a stall
  // keeps it in the input register, and a replay at PICK unless in bypass
  always_ff @(posedge core_clk) begin
    advance_before <= advance_centre[6];
  end

  assign event_request = in_fresh & advance_before;
  assign event_replay  = advance_centre[6] & pair_replay & ~pick_bypass;

  // Idle is registered to keep the wide reduction off the register read path
  always_ff @(posedge core_clk) begin
    status_idle <= ~slot_any & entry_all_free & ~pass_busy & ~out_candidate & out_empty;
  end

  gifu_apb #(
    .TLB_ENTRIES (TLB_ENTRIES),
    .REVISION    (int'(RAS))
  ) u_apb (
    .clk               (apb_clk),
    .reset             (apb_reset),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  gifu_cdc u_cdc (
    .apb_clk           (apb_clk),
    .apb_reset         (apb_reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .reg_access        (reg_access),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .reg_error         (reg_error)
  );

  gifu_regs #(
    .RAS             (RAS),
    .TLB_COUNT_WIDTH (TLB_COUNT_WIDTH),
    .PMT_COUNT_WIDTH (PMT_COUNT_WIDTH)
  ) u_regs (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .reg_access        (reg_access),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .reg_error         (reg_error),
    .cfg_enable        (cfg_enable),
    .cfg_bypass        (cfg_bypass),
    .cfg_inject_parity (cfg_inject_parity),
    .inject_used       (inject_used),
    .cfg_inject_tag    (cfg_inject_tag),
    .cfg_inject_pmt    (cfg_inject_pmt),
    .cfg_inject_flip   (cfg_inject_flip),
    .cfg_inject_sent   (cfg_inject_sent),
    .inject_tag_used   (inject_tag_used),
    .inject_pmt_used   (inject_pmt_used),
    .inject_sent_used  (inject_sent_used),
    .demap_valid       (demap_valid),
    .demap_kind        (demap_kind),
    .demap_vpn         (demap_vpn),
    .demap_asid        (demap_asid),
    .demap_size        (demap_size),
    .demap_accept      (demap_accept),
    .demap_done        (demap_done),
    .status_idle       (status_idle),
    .status_ras_error  (RAS ? ras_error : 1'b0),
    .ev_request        (event_request),
    .ev_lookup         (event_lookup),
    .ev_hit            (event_hit),
    .ev_allocate       (event_allocate),
    .ev_merge          (event_merge),
    .ev_walk           (event_walk),
    .ev_fill           (event_fill),
    .ev_demap          (dispatch_demap),
    .ev_multi_hit      (event_multi_hit),
    .ev_parity_error   (event_parity_error),
    .ev_fill_error     (event_fill_error),
    .ev_replay         (event_replay),
    .ev_transfer       (transfer),
    .ev_tlb_tag_error  (event_tlb_tag_error),
    .ev_pmt_tag_error  (event_pmt_tag_error),
    .tag_error         (tag_error)
  );

  // ==========================================================================
  // Scan outputs, driven after stitching
  // ==========================================================================
  assign scan_out = '0;

endmodule
