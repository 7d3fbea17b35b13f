// Output pad, 16 mA or 30 mA drive
module truss_pad_out #(
  parameter bit HIGH_DRIVE = 1'b0
) (
  input  logic core,
  output wire  pad
);

  // Supply pins are left to the pad ring, where the cells abut.
  if (HIGH_DRIVE) begin : g_30ma
    sg13g2_IOPadOut30mA u_cell (
      .pad   (pad),
      .c2p   (core)
    );
  end else begin : g_16ma
    sg13g2_IOPadOut16mA u_cell (
      .pad   (pad),
      .c2p   (core)
    );
  end

endmodule
