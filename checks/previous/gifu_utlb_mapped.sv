// ----------------------------------------------------------------------------
// gifu_utlb_mapped.sv  Previous base micro-TLB, size-3 demaps given as 2 MB
// ----------------------------------------------------------------------------

module gifu_utlb_mapped
  import gifu_pkg::*;
#(
  parameter int TLB_ENTRIES = 48,
  parameter int COUNT_WIDTH = $clog2(TLB_ENTRIES + 1)
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      advance,

  // PICK results
  input  logic [1:0]                pick_kind,
  input  logic [1:0]                pick_lookup,
  input  logic [VPN_WIDTH-1:0]      pick_vpn0,
  input  logic [VPN_WIDTH-1:0]      pick_vpn1,
  input  logic [ASID_WIDTH-1:0]     pick_asid,
  input  logic [1:0]                pick_message,
  input  logic [1:0]                pick_size,
  input  logic [PPN_WIDTH-1:0]      pick_ppn,
  input  logic                      pick_fault,
  input  logic                      pick_install,

  // error injection
  input  logic                      inject_parity,
  output logic                      inject_used,
  input  logic                      inject_tag,
  input  logic                      inject_flip,
  output logic                      inject_tag_used,

  // SEL stage keys
  output logic [1:0][VPN_WIDTH-1:0] select_vpn,
  output logic [ASID_WIDTH-1:0]     select_asid,

  // DATA stage view
  output logic [1:0]                data_lookup,
  output logic [1:0]                data_hit,
  output logic [1:0]                data_parity_error,
  output logic [1:0][PPN_WIDTH-1:0] data_ppn,
  output logic [1:0][1:0]           data_size,
  output logic [1:0]                data_fault,
  output logic [1:0][VPN_WIDTH-1:0] data_vpn,
  output logic [ASID_WIDTH-1:0]     data_asid,
  output logic                      data_fill_dropped,

  // events
  output logic [1:0]                event_multi_hit,
  output logic [COUNT_WIDTH-1:0]    event_tag_error
);

  // Size 3 is no page size, and the new demap key masks it as 2 MB. With
  // size 2 on this side alone, key_size would still differ (2 against 3) at
  // the idle write data of the data memories, whose pins are compared in
  // every cycle, so both sides take size 2 for such a demap. Every base fill
  // finds an entry, so none is dropped.
  logic [1:0] size;

  assign size              = ((pick_kind == PASS_DEMAP) && (pick_size == 2'd3)) ? SIZE_2M : pick_size;
  assign data_fill_dropped = 1'b0;

  gifu_utlb #(
    .TLB_ENTRIES       (TLB_ENTRIES),
    .RAS               (1'b0),
    .COUNT_WIDTH       (COUNT_WIDTH)
  ) u_utlb (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .advance           (advance),
    .pick_kind         (pick_kind),
    .pick_lookup       (pick_lookup),
    .pick_vpn0         (pick_vpn0),
    .pick_vpn1         (pick_vpn1),
    .pick_asid         (pick_asid),
    .pick_message      (pick_message),
    .pick_size         (size),
    .pick_ppn          (pick_ppn),
    .pick_fault        (pick_fault),
    .pick_install      (pick_install),
    .inject_parity     (inject_parity),
    .inject_used       (inject_used),
    .inject_tag        (inject_tag),
    .inject_flip       (inject_flip),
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
    .event_multi_hit   (event_multi_hit),
    .event_tag_error   (event_tag_error)
  );

endmodule
