// Occlusion classifier and vector refit engine of the frame-rate converter.
module cheddar_occ #(
  parameter int CAND_ENTRIES = 16,
  parameter int SCAN_CHAINS  = 8
) (
  // CORE CLOCK AND RESET
  input  logic                   clk,
  input  logic                   rst_n,

  // FILL PORT
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [127:0]           fill_data,

  // VECTOR PORT
  input  logic                   vec_valid,
  output logic                   vec_ready,
  input  logic [31:0]            vec_data,

  // RESULT PORT
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [31:0]            res_data,

  // AHB-LITE
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [3:0]             haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,

  // SCAN
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched on the placed database.
  assign scan_out = '0;

endmodule
