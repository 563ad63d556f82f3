// ------------------------------------------------------------------
// header_parser_reset_probe.sv  core-side reset nets for the bench
// ------------------------------------------------------------------
// The project's own bench builds read the design's reset nets through
// this module. Signoff's bench keeps to the ports, so it is built without
// it. The netlist keeps no core_reset_n, so there the core is read from
// the two synchronizer outputs that it is the OR of, test mode being low.
module header_parser_reset_probe (
  output logic in_reset
);

`ifdef HEADER_PARSER_NETLIST
  assign in_reset = header_parser_tb.dut.core_rst_n_seen !== 1'b1 && header_parser_tb.dut.line_core_rst_n_seen !== 1'b1
                    || header_parser_tb.dut.front_reset_n !== 1'b1;
`else
  assign in_reset = header_parser_tb.dut.core_reset_n !== 1'b1 || header_parser_tb.dut.front_reset_n !== 1'b1;
`endif

endmodule
