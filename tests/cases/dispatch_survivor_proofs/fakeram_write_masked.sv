// SRAM macros that ignore idle inputs

(* blackbox *)
module fakeram_256x128_port (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule

(* blackbox *)
module fakeram_256x64_port (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

// Pass the address only with the enable and the data only in a write, because the
// macro reads neither otherwise and the checker compares a box at every pin.
module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  fakeram_256x128_port u_port (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(ce_in && we_in),
    .addr_in(ce_in ? addr_in : '0),
    .wd_in(ce_in && we_in ? wd_in : '0),
    .rd_out(rd_out)
  );

endmodule

module fakeram_256x64 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  fakeram_256x64_port u_port (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(ce_in && we_in),
    .addr_in(ce_in ? addr_in : '0),
    .wd_in(ce_in && we_in ? wd_in : '0),
    .rd_out(rd_out)
  );

endmodule
