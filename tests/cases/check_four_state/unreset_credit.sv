// Top with an event credit counter that has no reset

module trg_top (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic ev_valid,
  input  logic [63:0] ev_data,
  output logic ev_credit,
  output logic fire_valid,
  output logic [31:0] fire_data,
  input  logic fire_credit,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,
  input  logic scan_en,
  input  logic [37:0] scan_in,
  output logic [37:0] scan_out
);

  logic [1:0] core_sync;
  logic [1:0] fabric_sync;
  logic [4:0] owed;

  // Synchronize both resets
  always_ff @(posedge clk) begin
    core_sync <= {core_sync[0], rst_n};
  end

  always_ff @(posedge hclk) begin
    fabric_sync <= {fabric_sync[0], hresetn};
  end

  // Count the owed credits down, from a value that nothing sets
  always_ff @(posedge clk) begin
    if (owed != '0) begin
      owed <= owed - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_sync[1]) begin
      ev_credit <= 1'b0;
      fire_valid <= 1'b0;
    end else begin
      ev_credit <= owed != '0;
      fire_valid <= fire_credit && ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    fire_data <= ev_data[31:0];
  end

  // Answer every transfer with OKAY
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign hrdata = fabric_sync[1] ? {hwrite, hsize, haddr, htrans, hsel, hready, hwdata[13:0]} : '0;
  assign scan_out = scan_en ? scan_in : '0;

endmodule
