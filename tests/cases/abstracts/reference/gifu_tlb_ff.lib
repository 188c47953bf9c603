/* Derived from the base revision's views by tests/abstract_cases.py: 18 of their pins. */
library (gifu_tlb_ff) {
  type (req_va) {
    base_type : array;
    data_type : bit;
    bit_width : 768;
    bit_from : 767;
    bit_to : 0;
  }
  type (xl_pa) {
    base_type : array;
    data_type : bit;
    bit_width : 640;
    bit_from : 639;
    bit_to : 0;
  }
  type (apb_prdata) {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type (scan_in) {
    base_type : array;
    data_type : bit;
    bit_width : 17;
    bit_from : 16;
    bit_to : 0;
  }
  type (scan_out) {
    base_type : array;
    data_type : bit;
    bit_width : 17;
    bit_from : 16;
    bit_to : 0;
  }
  cell (gifu_tlb) {
    pin (core_clk) { direction : input; clock : true; }
    pin (apb_clk) { direction : input; clock : true; }
    pin (core_rst_n) { direction : input; }
    pin (req_valid) { direction : input; }
    bus (req_va) {
      bus_type : req_va;
      direction : input;
      pin ("req_va[0]") { direction : input; }
      pin ("req_va[767]") { direction : input; }
    }
    pin (req_ready) { direction : output; }
    pin (xl_valid) { direction : output; }
    pin (xl_ready) { direction : input; }
    bus (xl_pa) {
      bus_type : xl_pa;
      direction : output;
      pin ("xl_pa[0]") { direction : output; }
    }
    pin (mmu_walk_valid) { direction : output; }
    pin (mmu_resp_valid) { direction : input; }
    pin (apb_psel) { direction : input; }
    bus (apb_prdata) {
      bus_type : apb_prdata;
      direction : output;
      pin ("apb_prdata[0]") { direction : output; }
    }
    bus (scan_in) {
      bus_type : scan_in;
      direction : input;
      pin ("scan_in[16]") { direction : input; }
    }
    bus (scan_out) {
      bus_type : scan_out;
      direction : output;
      pin ("scan_out[0]") { direction : output; }
    }
    pg_pin (VDD) { pg_type : primary_power; }
    pg_pin (VSS) { pg_type : primary_ground; }
  }
}
