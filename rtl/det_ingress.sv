// Ingress link: frame checks, word assembly and the write buffer.
module det_ingress (
  input  logic         clk,
  input  logic         rst_n,           // core reset synchronizer output, asserts asynchronously
  input  logic [63:0]  in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         run_accept,      // a run is active and still needs frames
  input  logic [1:0]   fill_buf,        // buffer the next frame fills
  input  logic         fill_free,       // that buffer may start a frame
  output logic         frame_begin,     // pulse: header of a frame into fill_buf taken
  output logic         frame_drop,      // pulse: the frame begun into fill_buf was discarded
  output logic         frame_done,      // pulse: the frame in fill_buf is complete and good
  output logic [7:0]   frame_exp,       // header fields, valid with frame_done
  output logic [7:0]   frame_tag,
  output logic         frame_error,     // pulse: STATUS.frame_error
  output logic         beat_drop,       // pulse: STATUS.beat_drop
  output logic         wr_req,          // one Gram or matched-filter word to write
  output logic         wr_mf,           // 0: Gram SRAM, 1: matched-filter SRAM
  output logic [5:0]   wr_addr,
  output logic [255:0] wr_data,
  input  logic         wr_grant,        // the SRAM takes the word at the end of this cycle
  output logic         diag_valid,      // the eight Gram diagonals of fill_buf are ready
  output logic [127:0] diag,            // diagonal i in bits [16i+15:16i] (real parts)
  input  logic         diag_take,       // the seed takes them at the end of this cycle
  output logic         seed_cancel      // pulse: the frame the seed works on was discarded
);
endmodule
