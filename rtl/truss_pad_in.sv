// Input pad
module truss_pad_in (
  input  wire  pad,
  output logic core
);

  wire pad_net;

  // The cell's pad pin is bidirectional, so it hangs on a net of its own that
  // only the input port drives.
  assign pad_net = pad;

  // Supply pins are left to the pad ring, where the cells abut.
  sg13g2_IOPadIn u_cell (
    .pad   (pad_net),
    .p2c   (core)
  );

endmodule
