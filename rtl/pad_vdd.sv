// Core supply pad
module pad_vdd;

  (* keep *)
  sg13g2_IOPadVdd io_cell ();

endmodule
