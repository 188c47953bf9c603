// ----------------------------------------------------------------------------
// gifu_regs.sv  Core-clock control registers and event counters
// ----------------------------------------------------------------------------

module gifu_regs #(
  parameter bit RAS             = 1'b0,
  parameter int TLB_COUNT_WIDTH = 6,
  parameter int PMT_COUNT_WIDTH = 5
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [4:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        reg_error,

  output logic        cfg_enable,
  output logic        cfg_bypass,
  output logic        cfg_inject_parity,
  input  logic        inject_used,
  output logic        cfg_inject_tag,
  output logic        cfg_inject_pmt,
  output logic        cfg_inject_flip,
  output logic        cfg_inject_sent,
  input  logic        inject_tag_used,
  input  logic        inject_pmt_used,
  input  logic        inject_sent_used,

  output logic        demap_valid,
  output logic [1:0]  demap_kind,
  output logic [35:0] demap_vpn,
  output logic [7:0]  demap_asid,
  output logic [1:0]  demap_size,
  input  logic        demap_accept,
  input  logic        demap_done,

  input  logic        status_idle,
  input  logic        status_ras_error,

  input  logic        ev_request,
  input  logic [1:0]  ev_lookup,
  input  logic [1:0]  ev_hit,
  input  logic [1:0]  ev_allocate,
  input  logic [1:0]  ev_merge,
  input  logic        ev_walk,
  input  logic        ev_fill,
  input  logic        ev_demap,
  input  logic [1:0]  ev_multi_hit,
  input  logic [1:0]  ev_parity_error,
  input  logic        ev_fill_error,
  input  logic        ev_replay,
  input  logic        ev_transfer,

  input  logic [TLB_COUNT_WIDTH-1:0] ev_tlb_tag_error,
  input  logic [PMT_COUNT_WIDTH-1:0] ev_pmt_tag_error,
  output logic                       tag_error
);

  // ------------------------------------------------------------------------
  // Register map (word address)
  // ------------------------------------------------------------------------
  localparam logic [4:0] ADDRESS_CTRL       = 5'd0;
  localparam logic [4:0] ADDRESS_STATUS     = 5'd1;
  localparam logic [4:0] ADDRESS_DEMAP_VPN  = 5'd2;
  localparam logic [4:0] ADDRESS_DEMAP_CMD  = 5'd3;
  localparam logic [4:0] ADDRESS_ERR_INJECT = 5'd4;
  localparam logic [4:0] ADDRESS_COUNTER    = 5'd16;
  localparam int         COUNTERS           = 13;
  localparam int         PARITY_ERRORS      = 9;
  localparam int         AMOUNT_WIDTH       = 8;

  logic write_ctrl;
  logic write_demap_vpn;
  logic write_demap_cmd;
  logic write_err_inject;
  logic demap_busy;
  logic demap_start;

  assign write_ctrl       = reg_access & reg_write & (reg_address == ADDRESS_CTRL);
  assign write_demap_vpn  = reg_access & reg_write & (reg_address == ADDRESS_DEMAP_VPN);
  assign write_demap_cmd  = reg_access & reg_write & (reg_address == ADDRESS_DEMAP_CMD) & ~demap_busy;
  assign write_err_inject = reg_access & reg_write & (reg_address == ADDRESS_ERR_INJECT);

  // A DEMAP_CMD write while a demap is outstanding is refused
  assign reg_error   = reg_access & reg_write & (reg_address == ADDRESS_DEMAP_CMD) & demap_busy;
  assign demap_start = write_demap_cmd & (reg_write_data[25:24] != 2'd0);

  // ------------------------------------------------------------------------
  // CTRL and ERR_INJECT
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_enable <= 1'b1;
      cfg_bypass <= 1'b0;
    end else if (write_ctrl) begin
      cfg_enable <= reg_write_data[0];
      cfg_bypass <= reg_write_data[1];
    end
  end

  // A write in the cycle the injection is used arms it again
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_inject_parity <= 1'b0;
    end else if (write_err_inject) begin
      cfg_inject_parity <= reg_write_data[0];
    end else if (inject_used) begin
      cfg_inject_parity <= 1'b0;
    end
  end

  // Tag injection and its error kind, built in the ras revision only. The
  // kind bit stays set when an injection is used.
  if (RAS) begin : g_inject
    always_ff @(posedge clk) begin
      if (reset) begin
        cfg_inject_tag  <= 1'b0;
        cfg_inject_pmt  <= 1'b0;
        cfg_inject_flip <= 1'b0;
        cfg_inject_sent <= 1'b0;
      end else if (write_err_inject) begin
        cfg_inject_tag  <= reg_write_data[1];
        cfg_inject_pmt  <= reg_write_data[2];
        cfg_inject_flip <= reg_write_data[3];
        cfg_inject_sent <= reg_write_data[4];
      end else begin
        if (inject_tag_used) begin
          cfg_inject_tag <= 1'b0;
        end
        if (inject_pmt_used) begin
          cfg_inject_pmt <= 1'b0;
        end
        if (inject_sent_used) begin
          cfg_inject_sent <= 1'b0;
        end
      end
    end
  end else begin : g_no_inject
    logic inject_unused;

    assign inject_unused   = inject_tag_used | inject_pmt_used | inject_sent_used;
    assign cfg_inject_tag  = 1'b0;
    assign cfg_inject_pmt  = 1'b0;
    assign cfg_inject_flip = 1'b0;
    assign cfg_inject_sent = 1'b0;
  end

  // ------------------------------------------------------------------------
  // DEMAP_VPN, DEMAP_CMD and the demap request
  // ------------------------------------------------------------------------
  logic        demap_clk;
  logic [31:0] demap_vpn_register;
  logic [3:0]  demap_cmd_vpn_high;
  logic [7:0]  demap_cmd_asid;
  logic [1:0]  demap_cmd_size;
  logic [1:0]  demap_cmd_kind;
  logic [31:0] demap_vpn_low;

  gifu_clock_gate u_demap_clock_gate (
    .clk         (clk),
    .enable      (write_demap_vpn | write_demap_cmd | reset),
    .test_enable (scan_en),
    .gated_clk   (demap_clk)
  );

  always_ff @(posedge demap_clk) begin
    if (reset) begin
      demap_vpn_register <= 32'd0;
    end else if (write_demap_vpn) begin
      demap_vpn_register <= reg_write_data;
    end
  end

  // The command fields cannot change while a demap is outstanding, because
  // such writes are refused. The low VPN is copied at the start, so that a
  // DEMAP_VPN write for the next demap leaves the outstanding one alone.
  always_ff @(posedge demap_clk) begin
    if (reset) begin
      demap_cmd_vpn_high <= 4'd0;
      demap_cmd_asid     <= 8'd0;
      demap_cmd_size     <= 2'd0;
      demap_cmd_kind     <= 2'd0;
      demap_vpn_low      <= 32'd0;
    end else if (write_demap_cmd) begin
      demap_cmd_vpn_high <= reg_write_data[3:0];
      demap_cmd_asid     <= reg_write_data[15:8];
      demap_cmd_size     <= reg_write_data[17:16];
      demap_cmd_kind     <= reg_write_data[25:24];
      demap_vpn_low      <= demap_vpn_register;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      demap_busy  <= 1'b0;
      demap_valid <= 1'b0;
    end else begin
      if (demap_start) begin
        demap_busy <= 1'b1;
      end else if (demap_done) begin
        demap_busy <= 1'b0;
      end
      if (demap_start) begin
        demap_valid <= 1'b1;
      end else if (demap_accept) begin
        demap_valid <= 1'b0;
      end
    end
  end

  assign demap_kind = demap_cmd_kind;
  assign demap_vpn  = {demap_cmd_vpn_high, demap_vpn_low};
  assign demap_asid = demap_cmd_asid;
  assign demap_size = demap_cmd_size;

  // ------------------------------------------------------------------------
  // Event counters
  // ------------------------------------------------------------------------

  // Events are registered first, because they come from all over the strip
  // and the counters sit at its east end.
  logic [COUNTERS-1:0][1:0]  event_flags;
  logic [COUNTERS-1:0][1:0]  event_flags_q;
  logic [COUNTERS-1:0][1:0]  counter_increment;
  logic [COUNTERS-1:0][31:0] counter_value;

  assign event_flags[0]  = {1'b0, ev_request};
  assign event_flags[1]  = ev_lookup;
  assign event_flags[2]  = ev_hit;
  assign event_flags[3]  = ev_allocate;
  assign event_flags[4]  = ev_merge;
  assign event_flags[5]  = {1'b0, ev_walk};
  assign event_flags[6]  = {1'b0, ev_fill};
  assign event_flags[7]  = {1'b0, ev_demap};
  assign event_flags[8]  = ev_multi_hit;
  assign event_flags[9]  = ev_parity_error;
  assign event_flags[10] = {1'b0, ev_fill_error};
  assign event_flags[11] = {1'b0, ev_replay};
  assign event_flags[12] = {1'b0, ev_transfer};

  always_ff @(posedge clk) begin
    if (reset) begin
      event_flags_q <= '0;
    end else begin
      event_flags_q <= event_flags;
    end
  end

  // Tag parity errors can number many in one cycle, and all are counted
  logic [AMOUNT_WIDTH-1:0] tag_error_amount;

  if (RAS) begin : g_tag_error
    logic [TLB_COUNT_WIDTH-1:0] tlb_tag_error_q;
    logic [PMT_COUNT_WIDTH-1:0] pmt_tag_error_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        tlb_tag_error_q <= '0;
        pmt_tag_error_q <= '0;
      end else begin
        tlb_tag_error_q <= ev_tlb_tag_error;
        pmt_tag_error_q <= ev_pmt_tag_error;
      end
    end

    assign tag_error_amount = AMOUNT_WIDTH'(tlb_tag_error_q) + AMOUNT_WIDTH'(pmt_tag_error_q);
    assign tag_error        = (tlb_tag_error_q != '0) | (pmt_tag_error_q != '0);
  end else begin : g_no_tag_error
    logic tag_error_unused;

    assign tag_error_unused = (|ev_tlb_tag_error) | (|ev_pmt_tag_error);
    assign tag_error_amount = '0;
    assign tag_error        = 1'b0;
  end

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic                    counter_clear;
    logic                    counter_clk;
    logic [AMOUNT_WIDTH-1:0] counter_extra;
    logic [31:0]             count;

    assign counter_clear        = reg_access & reg_write & (reg_address == ADDRESS_COUNTER + 5'(n));
    assign counter_increment[n] = {1'b0, event_flags_q[n][0]} + {1'b0, event_flags_q[n][1]};
    assign counter_extra        = (n == PARITY_ERRORS) ? tag_error_amount : '0;

    gifu_clock_gate u_counter_clock_gate (
      .clk         (clk),
      .enable      ((|event_flags_q[n]) | (|counter_extra) | counter_clear | reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // A clear wins over an event of the same cycle
    always_ff @(posedge counter_clk) begin
      if (reset || counter_clear) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'(counter_increment[n]) + 32'(counter_extra);
      end
    end

    assign counter_value[n] = count;
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------
  always_comb begin
    reg_read_data = 32'd0;
    case (reg_address)
      ADDRESS_CTRL: begin
        reg_read_data[0] = cfg_enable;
        reg_read_data[1] = cfg_bypass;
      end
      ADDRESS_STATUS: begin
        reg_read_data[0] = demap_busy;
        reg_read_data[1] = status_idle;
        reg_read_data[2] = status_ras_error;
      end
      ADDRESS_DEMAP_VPN: begin
        reg_read_data = demap_vpn_register;
      end
      ADDRESS_DEMAP_CMD: begin
        reg_read_data[3:0]   = demap_cmd_vpn_high;
        reg_read_data[15:8]  = demap_cmd_asid;
        reg_read_data[17:16] = demap_cmd_size;
        reg_read_data[25:24] = demap_cmd_kind;
      end
      ADDRESS_ERR_INJECT: begin
        reg_read_data[0] = cfg_inject_parity;
        reg_read_data[1] = cfg_inject_tag;
        reg_read_data[2] = cfg_inject_pmt;
        reg_read_data[3] = cfg_inject_flip;
        reg_read_data[4] = cfg_inject_sent;
      end
      default: begin
        for (int n = 0; n < COUNTERS; n++) begin
          if (reg_address == ADDRESS_COUNTER + 5'(n)) begin
            reg_read_data = counter_value[n];
          end
        end
      end
    endcase
  end

endmodule
