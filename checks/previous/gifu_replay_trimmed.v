// ----------------------------------------------------------------------------
// gifu_replay_trimmed.v  Replay netlist without its added wake flag
// ----------------------------------------------------------------------------

module gifu_replay_trimmed (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        advance,

  // slot offered to the next new request
  output wire [5:0]  free_slot,
  output wire        free_next_valid,
  input  wire        take_new,

  // IN stage
  input  wire        in_fresh,
  input  wire [5:0]  in_slot,
  input  wire [15:0] in_lanes,
  input  wire [7:0]  in_asid,
  input  wire [27:0] in_state,

  // replay reads
  input  wire        read_enable,
  input  wire [5:0]  read_address,
  output wire [7:0]  read_asid,
  output wire [27:0] read_state,
  output wire [15:0] read_mask,

  // PICK
  input  wire        pick_reentry,
  input  wire [5:0]  pick_slot,
  input  wire [15:0] pick_leftover,

  // IN arbiter candidates
  output wire        reentry_valid,
  output wire [5:0]  reentry_slot,
  output wire [15:0] reentry_lanes,
  input  wire        take_reentry,
  output wire        wake_valid,
  output wire [5:0]  wake_slot,
  output wire [15:0] wake_lanes,
  input  wire        take_wake,

  // BCAST
  input  wire        bcast_lookup,
  input  wire [5:0]  bcast_slot,
  input  wire [15:0] bcast_select0,
  input  wire [15:0] bcast_select1,
  input  wire [1:0]  bcast_resolved,
  input  wire [31:0] bcast_wait,
  input  wire [1:0]  bcast_wait_any,

  // pending-miss table
  input  wire [15:0] entry_pending,
  input  wire        entry_free_any,
  input  wire [15:0] wait_clear,

  output wire        status_slot_any
);

  // added output, left open
  wire status_wake;

  gifu_replay u_replay (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .advance         (advance),
    .free_slot       (free_slot),
    .free_next_valid (free_next_valid),
    .take_new        (take_new),
    .in_fresh        (in_fresh),
    .in_slot         (in_slot),
    .in_lanes        (in_lanes),
    .in_asid         (in_asid),
    .in_state        (in_state),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_asid       (read_asid),
    .read_state      (read_state),
    .read_mask       (read_mask),
    .pick_reentry    (pick_reentry),
    .pick_slot       (pick_slot),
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
    .bcast_resolved  (bcast_resolved),
    .bcast_wait      (bcast_wait),
    .bcast_wait_any  (bcast_wait_any),
    .entry_pending   (entry_pending),
    .entry_free_any  (entry_free_any),
    .wait_clear      (wait_clear),
    .status_slot_any (status_slot_any),
    .status_wake     (status_wake)
  );

endmodule
