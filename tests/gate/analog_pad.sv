// sg13g2_IOPadAnalog without a function, for gate-level runs
`timescale 1ns/10ps
`celldefine
// The kit's model joins pad and padres by two assignments, which a four-state simulator holds
// at X. Every padres of this chip is on an open net of its own, so the cell is left empty and its
// pad pin is a plain wire between the chip port and the PHY pin.
module sg13g2_IOPadAnalog (iovdd, iovss, vdd, vss, pad, padres);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
  inout pad;
  inout padres;
endmodule
`endcelldefine
