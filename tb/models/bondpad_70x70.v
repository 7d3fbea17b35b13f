// Behavioural model of the kit's bond pad: metal only, so nothing to simulate.
module bondpad_70x70 (
  input wire pad
);
endmodule
