// I/O supply pad
module pad_iovdd;

  (* keep *)
  sg13g2_IOPadIOVdd io_cell ();

endmodule
