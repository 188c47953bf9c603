// ----------------------------------------------------------------------------
// mutant94_miter.sv  Pending-miss table against its stale-bit mutant
// ----------------------------------------------------------------------------

module mutant94_miter
  import gifu_pkg::*;
#(
  parameter int ENTRY = 7
) (
  input logic                        clk,
  input logic                        reset,
  input logic                        scan_en,
  input logic                        advance,
  input logic                        dispatch_fill,
  input logic                        dispatch_demap,
  input logic [1:0]                  message_kind,
  input logic [PMT_WIDTH-1:0]        message_id,
  input logic [VPN_WIDTH-1:0]        message_vpn,
  input logic [ASID_WIDTH-1:0]       message_asid,
  input logic [PPN_WIDTH-1:0]        message_ppn,
  input logic [1:0]                  message_size,
  input logic                        message_fault,
  input logic [1:0][VPN_WIDTH-1:0]   select_vpn,
  input logic [ASID_WIDTH-1:0]       select_asid,
  input logic [1:0]                  data_kind,
  input logic                        data_bypass,
  input logic [PMT_WIDTH-1:0]        data_fill_id,
  input logic                        data_fill_install,
  input logic [1:0]                  data_lookup,
  input logic [1:0]                  data_hit,
  input logic [1:0]                  data_parity_error,
  input logic [1:0][PPN_WIDTH-1:0]   data_ppn,
  input logic [1:0][1:0]             data_size,
  input logic [1:0]                  data_fault,
  input logic [1:0][VPN_WIDTH-1:0]   data_vpn,
  input logic [ASID_WIDTH-1:0]       data_asid,
  input logic                        walk_credit_available
);

  // ==========================================================================
  // Design
  // ==========================================================================
  // The outputs are left open: the claims below are on the table's state.
  gifu_pmt u_design (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .advance               (advance),
    .dispatch_fill         (dispatch_fill),
    .dispatch_demap        (dispatch_demap),
    .message_kind          (message_kind),
    .message_id            (message_id),
    .message_vpn           (message_vpn),
    .message_asid          (message_asid),
    .message_ppn           (message_ppn),
    .message_size          (message_size),
    .message_fault         (message_fault),
    .fill_install          (),
    .wait_clear            (),
    .select_vpn            (select_vpn),
    .select_asid           (select_asid),
    .data_kind             (data_kind),
    .data_bypass           (data_bypass),
    .data_fill_id          (data_fill_id),
    .data_fill_install     (data_fill_install),
    .data_lookup           (data_lookup),
    .data_hit              (data_hit),
    .data_parity_error     (data_parity_error),
    .data_ppn              (data_ppn),
    .data_size             (data_size),
    .data_fault            (data_fault),
    .data_vpn              (data_vpn),
    .data_asid             (data_asid),
    .result_resolved       (),
    .result_ppn            (),
    .result_size           (),
    .result_fault          (),
    .result_wait           (),
    .result_wait_any       (),
    .entry_pending         (),
    .entry_free_any        (),
    .entry_all_free        (),
    .walk_credit_available (walk_credit_available),
    .walk_send             (),
    .walk_id               (),
    .walk_vpn              (),
    .walk_asid             (),
    .event_lookup          (),
    .event_hit             (),
    .event_allocate        (),
    .event_merge           (),
    .event_parity_error    (),
    .event_walk            (),
    .event_fill            (),
    .event_fill_error      ()
  );

  // ==========================================================================
  // Stale bit of the entry, as the design and as the mutant compute it
  // ==========================================================================
  // The mutant differs from the design only in this bit, so the two have
  // equal state and outputs for as long as the mutant's copy of the bit
  // equals the design's. The design's copy checks the transcription.
  logic allocate_entry;
  logic walk_entry;
  logic free_entry;
  logic mark_entry;
  logic design_stale;
  logic mutant_stale;

  assign allocate_entry = u_design.allocate_mask0[ENTRY] | u_design.allocate_mask1[ENTRY];
  assign walk_entry     = u_design.walk_mask[ENTRY];
  assign free_entry     = u_design.fill_entry[ENTRY]
                        | (u_design.done_mask[ENTRY] & u_design.state_filled[ENTRY]);
  assign mark_entry     = u_design.demap_match[ENTRY]
                        & (u_design.state_sent[ENTRY] | u_design.state_filled[ENTRY]);

  always_ff @(posedge clk) begin
    if (reset | allocate_entry) begin
      design_stale <= 1'b0;
    end else if (walk_entry) begin
      design_stale <= design_stale;
    end else if (free_entry) begin
      design_stale <= 1'b0;
    end else if (mark_entry) begin
      design_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | allocate_entry) begin
      mutant_stale <= 1'b0;
    end else if (free_entry) begin
      mutant_stale <= 1'b0;
    end else if (mark_entry) begin
      mutant_stale <= 1'b1;
    end
  end

  // ==========================================================================
  // Walk queue: its live slots hold exactly the WAIT entries, each once
  // ==========================================================================
  logic [PMT_WIDTH:0]     occupancy;
  logic [PMT_ENTRIES-1:0] slot_live;
  logic [PMT_ENTRIES-1:0] slot_waiting;
  logic [PMT_ENTRIES-1:0] entry_waiting;
  logic [PMT_ENTRIES-1:0] entry_once;

  assign occupancy = u_design.queue_write - u_design.queue_read;

  always_comb begin
    for (int slot = 0; slot < PMT_ENTRIES; slot++) begin
      logic [PMT_WIDTH-1:0] offset;
      offset              = PMT_WIDTH'(slot) - u_design.queue_read[PMT_WIDTH-1:0];
      slot_live[slot]     = (occupancy == (PMT_WIDTH+1)'(PMT_ENTRIES)) | ({1'b0, offset} < occupancy);
      slot_waiting[slot]  = (u_design.entry_state[u_design.queue_id[slot]] == PMT_WAIT);
    end
    for (int entry = 0; entry < PMT_ENTRIES; entry++) begin
      logic [PMT_ENTRIES-1:0] holders;
      for (int slot = 0; slot < PMT_ENTRIES; slot++) begin
        holders[slot] = slot_live[slot] & (u_design.queue_id[slot] == PMT_WIDTH'(entry));
      end
      entry_waiting[entry] = (u_design.entry_state[entry] == PMT_WAIT);
      entry_once[entry]    = ((holders & (holders - 1'b1)) == '0);
    end
  end

  // Count of WAIT entries, summed as a tree, which the solver takes faster
  // than a chain
  function automatic logic [PMT_WIDTH:0] count_ones(input logic [PMT_ENTRIES-1:0] bits);
    logic [PMT_WIDTH:0] partial [PMT_ENTRIES];
    for (int index = 0; index < PMT_ENTRIES; index++) begin
      partial[index] = (PMT_WIDTH+1)'(bits[index]);
    end
    for (int width = PMT_ENTRIES; width > 1; width = width / 2) begin
      for (int index = 0; index < width / 2; index++) begin
        partial[index] = partial[2*index] + partial[2*index+1];
      end
    end
    return partial[0];
  endfunction

  // ==========================================================================
  // Start: reset in the first cycle
  // ==========================================================================
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (reset);
    end
  end

  // ==========================================================================
  // Claims and induction invariants, from the first reset on
  // ==========================================================================
  always_comb begin
    if (!first) begin
      assert (design_stale == u_design.entry_stale[ENTRY]);
      assert (mutant_stale == u_design.entry_stale[ENTRY]);
      assert (occupancy <= (PMT_WIDTH+1)'(PMT_ENTRIES));
      assert (&(slot_waiting | ~slot_live));
      assert (&entry_once);
      assert (count_ones(entry_waiting) == occupancy);
    end
  end

endmodule
