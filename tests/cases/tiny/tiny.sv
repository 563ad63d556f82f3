// ------------------------------------------------------------------
// tiny.sv  two-domain block for end-to-end stitch tests
// ------------------------------------------------------------------

module test_clock_mux (
  input  logic functional_clock,
  input  logic shift_clock,
  input  logic test_mode,
  output logic clock
);

  logic test_mode_n;

  INVx2_ASAP7_75t_R  u_select_inv (.A(test_mode), .Y(test_mode_n));
  AO22x2_ASAP7_75t_R u_ao         (.A1(functional_clock), .A2(test_mode_n),
                                   .B1(shift_clock),      .B2(test_mode),
                                   .Y(clock));

endmodule

module synchronizer (
  input  logic clock,
  input  logic data,
  output logic synced
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clock) begin
    meta_q <= data;
    sync_q <= meta_q;
  end

  assign synced = sync_q;

endmodule

module tiny #(
  parameter bit DROP = 1'b0
) (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  input  logic       valid,
  input  logic [7:0] din,
  output logic [7:0] dout_a,
  output logic [7:0] dout_b
);

  // ------------------------------------------------------------------
  // Clock roots
  // ------------------------------------------------------------------

  logic clk_a_root;
  logic clk_a_gated;
  logic clk_b_root;
  logic clk_b_inverted;

  test_clock_mux u_clk_a_mux (.functional_clock(clk_a), .shift_clock(scan_clk),
                              .test_mode(test_mode), .clock(clk_a_root));
  test_clock_mux u_clk_b_mux (.functional_clock(clk_b), .shift_clock(scan_clk),
                              .test_mode(test_mode), .clock(clk_b_root));

  ICGx1_ASAP7_75t_R u_a_gate    (.CLK(clk_a_root), .ENA(valid), .SE(scan_en), .GCLK(clk_a_gated));
  INVx2_ASAP7_75t_R u_clk_b_inv (.A(clk_b_root), .Y(clk_b_inverted));

  // ------------------------------------------------------------------
  // Domain a
  // ------------------------------------------------------------------

  logic [7:0]  a_data_q;
  logic [5:0]  a_fall_q;
  logic [5:0]  a_held_q;
  logic [7:0]  a_address_q;
  logic [31:0] memory_data;

  always_ff @(posedge clk_a_root) begin
    a_data_q    <= din ^ {a_data_q[6:0], a_data_q[7]};
    a_address_q <= a_address_q + 8'd1;
  end

  always_ff @(negedge clk_a_root)
    a_fall_q <= a_data_q[5:0] ^ {a_fall_q[4:0], a_fall_q[5]};

  always_ff @(posedge clk_a_gated)
    a_held_q <= a_fall_q ^ memory_data[5:0] ^ a_held_q;

  fakeram7_256x32 u_memory (
    .clk    (clk_a_root),
    .ce_in  (valid),
    .we_in  (din[0]),
    .addr_in(a_address_q),
    .wd_in  ({4{a_data_q}}),
    .rd_out (memory_data)
  );

  assign dout_a = {a_held_q, 2'b00} ^ memory_data[31:24] ^ memory_data[23:16] ^ memory_data[15:8];

  // ------------------------------------------------------------------
  // Domain b
  // ------------------------------------------------------------------

  logic [7:0] b_data_q;
  logic [5:0] b_late_q;
  logic       a_bit_synced;
  logic       tail;

  always_ff @(posedge clk_b_root)
    b_data_q <= {b_data_q[6:0], a_bit_synced} ^ din;

  always_ff @(posedge clk_b_inverted)
    b_late_q <= b_data_q[5:0] ^ b_late_q;

  synchronizer u_a_to_b_sync (.clock(clk_b_root), .data(a_data_q[7]), .synced(a_bit_synced));

  // The later netlist drop swaps one flop for another.
  generate
    if (DROP) begin : g_drop
      logic added_q;
      always_ff @(posedge clk_b_root) added_q <= din[1] | b_late_q[0];
      assign tail = added_q;
    end else begin : g_base
      logic spare_q;
      always_ff @(posedge clk_b_root) spare_q <= din[2] & b_late_q[1];
      assign tail = spare_q;
    end
  endgenerate

  assign dout_b = {b_late_q, tail, b_data_q[7]};

  // ------------------------------------------------------------------
  // Scan ports
  // ------------------------------------------------------------------

  assign scan_out = 2'b00;

endmodule
