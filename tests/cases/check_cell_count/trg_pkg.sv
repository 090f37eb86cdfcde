package trg_pkg;
  localparam int LANES = 8;
endpackage
