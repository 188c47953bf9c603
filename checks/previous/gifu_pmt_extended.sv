// ----------------------------------------------------------------------------
// gifu_pmt_extended.sv  Previous base PMT with the added inputs unread
// ----------------------------------------------------------------------------

module gifu_pmt_extended
  import gifu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        advance,

  // message entering IN
  input  logic                        dispatch_fill,
  input  logic                        dispatch_demap,
  input  logic [1:0]                  message_kind,
  input  logic [PMT_WIDTH-1:0]        message_id,
  input  logic [VPN_WIDTH-1:0]        message_vpn,
  input  logic [ASID_WIDTH-1:0]       message_asid,
  input  logic [PPN_WIDTH-1:0]        message_ppn,
  input  logic [1:0]                  message_size,
  input  logic                        message_fault,
  output logic                        fill_install,
  output logic [PMT_ENTRIES-1:0]      wait_clear,

  // SEL stage keys
  input  logic [1:0][VPN_WIDTH-1:0]   select_vpn,
  input  logic [ASID_WIDTH-1:0]       select_asid,

  // error injection
  input  logic                        inject_tag,
  input  logic                        inject_flip,
  output logic                        inject_used,
  input  logic                        inject_sent,
  output logic                        inject_sent_used,

  // DATA stage
  input  logic [1:0]                  data_kind,
  input  logic                        data_bypass,
  input  logic [PMT_WIDTH-1:0]        data_fill_id,
  input  logic                        data_fill_install,
  input  logic                        data_fill_dropped,
  input  logic [1:0]                  data_lookup,
  input  logic [1:0]                  data_hit,
  input  logic [1:0]                  data_parity_error,
  input  logic [1:0][PPN_WIDTH-1:0]   data_ppn,
  input  logic [1:0][1:0]             data_size,
  input  logic [1:0]                  data_fault,
  input  logic [1:0][VPN_WIDTH-1:0]   data_vpn,
  input  logic [ASID_WIDTH-1:0]       data_asid,

  // BCAST stage
  output logic [1:0]                  result_resolved,
  output logic [1:0][PPN_WIDTH-1:0]   result_ppn,
  output logic [1:0][1:0]             result_size,
  output logic [1:0]                  result_fault,
  output logic [1:0][PMT_ENTRIES-1:0] result_wait,
  output logic [1:0]                  result_wait_any,

  // entry state
  output logic [PMT_ENTRIES-1:0]      entry_pending,
  output logic                        entry_free_any,
  output logic                        entry_all_free,

  // passes that can still take a FILLED entry's data
  input  logic                        replay_open,
  input  logic                        fill_open,

  // walk requests
  input  logic                        walk_credit_available,
  output logic                        walk_send,
  output logic [PMT_WIDTH-1:0]        walk_id,
  output logic [VPN_WIDTH-1:0]        walk_vpn,
  output logic [ASID_WIDTH-1:0]       walk_asid,

  // events
  output logic [1:0]                  event_lookup,
  output logic [1:0]                  event_hit,
  output logic [1:0]                  event_allocate,
  output logic [1:0]                  event_merge,
  output logic [1:0]                  event_parity_error,
  output logic                        event_walk,
  output logic                        event_fill,
  output logic                        event_fill_error,
  output logic [PMT_WIDTH:0]          event_tag_error
);

  // The previous table has no dropped fills, so the check holds
  // data_fill_dropped at 0, as the base micro-TLB drives it
  logic added_unused;

  assign added_unused = data_fill_dropped | replay_open | fill_open;

  gifu_pmt #(
    .RAS (1'b0)
  ) u_pmt (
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
    .fill_install          (fill_install),
    .wait_clear            (wait_clear),
    .select_vpn            (select_vpn),
    .select_asid           (select_asid),
    .inject_tag            (inject_tag),
    .inject_flip           (inject_flip),
    .inject_used           (inject_used),
    .inject_sent           (inject_sent),
    .inject_sent_used      (inject_sent_used),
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
    .result_resolved       (result_resolved),
    .result_ppn            (result_ppn),
    .result_size           (result_size),
    .result_fault          (result_fault),
    .result_wait           (result_wait),
    .result_wait_any       (result_wait_any),
    .entry_pending         (entry_pending),
    .entry_free_any        (entry_free_any),
    .entry_all_free        (entry_all_free),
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
    .event_tag_error       (event_tag_error)
  );

endmodule
