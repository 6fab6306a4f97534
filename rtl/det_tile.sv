// One array tile: two complex multiply-accumulate lanes on a held row.
module det_tile (
  input  logic         core_clk,
  input  logic         core_rst_n,       // synchronous, from the broadcast stations
  input  logic [63:0]  bc_stream,        // elements 2c and 2c+1 of streamed row k
  input  logic         bc_stream_valid,
  input  logic [2:0]   bc_stream_k,
  input  logic         bc_stream_buf,    // held buffer used by this beat
  input  logic         bc_shift,         // 0: shift 13, 1: shift 14
  input  logic [255:0] bc_held,
  input  logic         bc_held_load,     // this tile's row group is on bc_held
  input  logic         bc_held_buf,      // held buffer to load
  output logic [63:0]  res_data,
  output logic [3:0]   res_sat,          // {lane1 im, lane1 re, lane0 im, lane0 re}
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);
endmodule
