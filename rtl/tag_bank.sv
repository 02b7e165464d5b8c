// One tag bank: data-line directory, tag-line directory and tag-line store with their pipeline.
module tag_bank
  import slc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,        // synchronous, from the top's synchronizer
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [BANK_CHAINS-1:0]  scan_in,
  output logic [BANK_CHAINS-1:0]  scan_out,
  output logic                    init_done,

  // REQUEST
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [3:0]              req_op,
  input  logic [BANK_LINE_W-1:0]  req_line,     // A[39:8]
  input  logic [TAGS_W-1:0]       req_tags,
  input  logic [GMASK_W-1:0]      req_gmask,
  input  logic [1:0]              req_src,
  input  logic [ID_W-1:0]         req_id,

  // RESPONSE
  output logic                    rsp_valid,
  output logic [1:0]              rsp_src,
  output logic [ID_W-1:0]         rsp_id,
  output logic                    rsp_hit,
  output logic [WAY_W-1:0]        rsp_way,
  output logic [1:0]              rsp_state,
  output logic                    rsp_dirty,
  output logic [TAGS_W-1:0]       rsp_tags,
  output logic                    rsp_err,

  // CLEAN COMMANDS TO THE CLEAN QUEUE
  output logic                    cln_valid,
  input  logic                    cln_ready,
  output logic [BANK_LINE_W-1:0]  cln_line,
  output logic [WAY_W-1:0]        cln_way,
  output logic [1:0]              cln_op,
  output logic [BANK_CLEAN_W-1:0] cln_tag,
  input  logic                    cpl_valid,
  input  logic [BANK_CLEAN_W-1:0] cpl_tag,

  // TAG-LINE FILL REQUESTS
  output logic                    fillreq_valid,
  input  logic                    fillreq_ready,
  output logic [TLINE_W-1:0]      fillreq_tline,
  output logic [1:0]              fillreq_slot,

  // TAG-LINE FILL DATA
  input  logic                    fill_valid,
  output logic                    fill_ready,
  input  logic [1:0]              fill_slot,
  input  logic [1:0]              fill_beat,
  input  logic [WORD_W-1:0]       fill_data,
  input  logic                    fill_err,

  // TAG-LINE EVICTION
  output logic                    evict_valid,
  input  logic                    evict_ready,
  output logic [TLINE_W-1:0]      evict_tline,
  output logic [1:0]              evict_beat,
  output logic [WORD_W-1:0]       evict_data,

  // STATUS
  output logic                    parity_err,   // one-cycle pulse
  output logic                    busy          // operations in flight, parked or cleans pending
);

endmodule
