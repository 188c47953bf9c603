// ----------------------------------------------------------------------------
// gifu_pmt_named.v  PMT netlist under the extended wrapper's instance name
// ----------------------------------------------------------------------------

// Registers pair by name with those of gifu_pmt_extended, whose previous
// unit sits in u_pmt, so the netlist sits there too.
module gifu_pmt_named (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        advance,

  // message entering IN
  input  wire        dispatch_fill,
  input  wire        dispatch_demap,
  input  wire [1:0]  message_kind,
  input  wire [3:0]  message_id,
  input  wire [35:0] message_vpn,
  input  wire [7:0]  message_asid,
  input  wire [27:0] message_ppn,
  input  wire [1:0]  message_size,
  input  wire        message_fault,
  output wire        fill_install,
  output wire [15:0] wait_clear,

  // SEL stage keys
  input  wire [71:0] select_vpn,
  input  wire [7:0]  select_asid,

  // error injection
  input  wire        inject_tag,
  input  wire        inject_flip,
  output wire        inject_used,
  input  wire        inject_sent,
  output wire        inject_sent_used,

  // DATA stage
  input  wire [1:0]  data_kind,
  input  wire        data_bypass,
  input  wire [3:0]  data_fill_id,
  input  wire        data_fill_install,
  input  wire        data_fill_dropped,
  input  wire [1:0]  data_lookup,
  input  wire [1:0]  data_hit,
  input  wire [1:0]  data_parity_error,
  input  wire [55:0] data_ppn,
  input  wire [3:0]  data_size,
  input  wire [1:0]  data_fault,
  input  wire [71:0] data_vpn,
  input  wire [7:0]  data_asid,

  // BCAST stage
  output wire [1:0]  result_resolved,
  output wire [55:0] result_ppn,
  output wire [3:0]  result_size,
  output wire [1:0]  result_fault,
  output wire [31:0] result_wait,
  output wire [1:0]  result_wait_any,

  // entry state
  output wire [15:0] entry_pending,
  output wire        entry_free_any,
  output wire        entry_all_free,

  // passes that can still take a FILLED entry's data
  input  wire        replay_open,
  input  wire        fill_open,

  // walk requests
  input  wire        walk_credit_available,
  output wire        walk_send,
  output wire [3:0]  walk_id,
  output wire [35:0] walk_vpn,
  output wire [7:0]  walk_asid,

  // events
  output wire [1:0]  event_lookup,
  output wire [1:0]  event_hit,
  output wire [1:0]  event_allocate,
  output wire [1:0]  event_merge,
  output wire [1:0]  event_parity_error,
  output wire        event_walk,
  output wire        event_fill,
  output wire        event_fill_error,
  output wire [4:0]  event_tag_error
);

  gifu_pmt u_pmt (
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
    .entry_all_free        (entry_all_free),
    .replay_open           (replay_open),
    .fill_open             (fill_open),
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
