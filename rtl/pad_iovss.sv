// I/O ground pad
module pad_iovss;

  (* keep *)
  sg13g2_IOPadIOVss io_cell ();

endmodule
