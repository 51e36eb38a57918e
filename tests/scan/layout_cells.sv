// Layout-only cells of the pad ring, which have no simulation model in the kit
module bondpad_70x70 (
  inout wire pad
);
endmodule
