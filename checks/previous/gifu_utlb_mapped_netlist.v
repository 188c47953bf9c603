// ----------------------------------------------------------------------------
// gifu_utlb_mapped_netlist.v  Micro-TLB netlist, size-3 demaps given as 2 MB
// ----------------------------------------------------------------------------

module gifu_utlb_mapped_netlist (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        advance,

  // PICK results
  input  wire [1:0]  pick_kind,
  input  wire [1:0]  pick_lookup,
  input  wire [35:0] pick_vpn0,
  input  wire [35:0] pick_vpn1,
  input  wire [7:0]  pick_asid,
  input  wire [1:0]  pick_message,
  input  wire [1:0]  pick_size,
  input  wire [27:0] pick_ppn,
  input  wire        pick_fault,
  input  wire        pick_install,

  // error injection
  input  wire        inject_parity,
  output wire        inject_used,
  input  wire        inject_tag,
  input  wire        inject_flip,
  output wire        inject_tag_used,

  // SEL stage keys
  output wire [71:0] select_vpn,
  output wire [7:0]  select_asid,

  // DATA stage view
  output wire [1:0]  data_lookup,
  output wire [1:0]  data_hit,
  output wire [1:0]  data_parity_error,
  output wire [55:0] data_ppn,
  output wire [3:0]  data_size,
  output wire [1:0]  data_fault,
  output wire [71:0] data_vpn,
  output wire [7:0]  data_asid,
  output wire        data_fill_dropped,

  // events
  output wire [1:0]  event_multi_hit,
  output wire [5:0]  event_tag_error
);

  // Size 2 for a demap of size 3, as in gifu_utlb_mapped, in cells because
  // this side is read as a netlist
  wire       demap_3_n;
  wire [1:0] size;

  NAND3x1_ASAP7_75t_L u_demap_3 (
    .A (pick_kind[1]),
    .B (pick_kind[0]),
    .C (pick_size[1]),
    .Y (demap_3_n)
  );

  AND2x2_ASAP7_75t_L u_size_low (
    .A (pick_size[0]),
    .B (demap_3_n),
    .Y (size[0])
  );

  assign size[1] = pick_size[1];

  // Registers and macros pair by name, so the unit sits in u_utlb as in
  // gifu_utlb_mapped
  gifu_utlb u_utlb (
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
    .data_fill_dropped (data_fill_dropped),
    .event_multi_hit   (event_multi_hit),
    .event_tag_error   (event_tag_error)
  );

endmodule
