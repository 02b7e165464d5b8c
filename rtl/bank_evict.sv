// Read-out engine for dirty tag lines: victim evictions and tag-line cleans, four beats on the evict port.
module bank_evict
  import slc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // TAG-LINE CLEAN FROM THE DECISION
  input  logic                          start_clean,
  input  logic [TLINE_W-1:0]            start_tline,
  input  logic [TSET_W-1:0]             start_tset,
  input  logic [TWAY_W-1:0]             start_tway,
  input  logic                          start_inv,
  input  logic [1:0]                    start_src,
  input  logic [ID_W-1:0]               start_id,

  // VICTIM OF A FILL SLOT
  input  logic                          slot_wait,
  input  logic [1:0]                    slot_index,
  input  logic [TLINE_W-1:0]            slot_tline,
  input  logic [TSET_W-1:0]             slot_tset,
  input  logic [TWAY_W-1:0]             slot_tway,
  output logic                          slot_take,
  output logic                          slot_done,
  output logic [1:0]                    slot_done_index,

  // TAG-STORE READ OF A BEAT
  output logic                          read_req,
  output logic [TS_ADDR_W-1:0]          read_addr,
  output logic                          read_half,
  input  logic                          read_take,
  input  logic                          load_valid,
  input  logic [WORD_W-1:0]             load_data,

  // END OF A TAG-LINE CLEAN
  output logic                          finish_req,
  output logic [TLINE_W-1:0]            finish_tline,
  output logic [TWAY_W-1:0]             finish_tway,
  output logic                          finish_inv,
  output logic [1:0]                    finish_src,
  output logic [ID_W-1:0]               finish_id,
  input  logic                          finish_take,
  input  logic                          finish_done,

  // EVICT PORT
  output logic                          evict_valid,
  input  logic                          evict_ready,
  output logic [TLINE_W-1:0]            evict_tline,
  output logic [1:0]                    evict_beat,
  output logic [WORD_W-1:0]             evict_data,

  // TAG-LINE MATCH FOR THE DECISION
  input  logic [TLINE_W-1:0]            s1_tline,
  input  logic                          ahead_same_tline,
  output logic                          busy_same_tline,   // the job is on the decision stage's tag line

  // STATUS
  output logic                          busy,
  output logic [TSET_W-1:0]             busy_tset,
  output logic [TWAY_W-1:0]             busy_tway
);

  logic                   active;
  logic                   for_slot;
  logic [1:0]             slot;
  logic [TLINE_W-1:0]     tline;
  logic [TSET_W-1:0]      tset;
  logic [TWAY_W-1:0]      tway;
  logic                   inv;
  logic [1:0]             src;
  logic [ID_W-1:0]        id;
  logic [2:0]             reads;           // beats read so far
  logic                   read_out;        // a read is in the pipeline
  logic [2:0]             accepted;        // beats taken by the top
  logic                   accept_seen;
  logic                   finish_issued;
  logic                   all_sent;

  assign slot_take = !active && !start_clean && slot_wait;
  assign all_sent  = accepted == 3'd4;

  // JOB
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (!active) begin
      active <= start_clean | slot_wait;
    end else if (for_slot ? all_sent : finish_done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!active && start_clean) begin
      for_slot <= 1'b0;
      tline    <= start_tline;
      tset     <= start_tset;
      tway     <= start_tway;
      inv      <= start_inv;
      src      <= start_src;
      id       <= start_id;
    end else if (slot_take) begin
      for_slot <= 1'b1;
      slot     <= slot_index;
      tline    <= slot_tline;
      tset     <= slot_tset;
      tway     <= slot_tway;
    end
  end

  assign slot_done       = active & for_slot & all_sent;
  assign slot_done_index = slot;

  // BEAT READS
  assign read_req  = active && !read_out && !evict_valid && (reads != 3'd4);
  assign read_addr = {tset, tway, reads[0]};
  assign read_half = reads[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads         <= '0;
      read_out      <= 1'b0;
      accepted      <= '0;
      accept_seen   <= 1'b0;
      finish_issued <= 1'b0;
    end else begin
      if (!active) begin
        reads         <= '0;
        accepted      <= '0;
        finish_issued <= 1'b0;
      end else begin
        if (read_take) begin
          reads <= reads + 3'd1;
        end
        if (accept_seen) begin
          accepted <= accepted + 3'd1;
        end
        if (finish_take) begin
          finish_issued <= 1'b1;
        end
      end
      if (read_take) begin
        read_out <= 1'b1;
      end else if (load_valid) begin
        read_out <= 1'b0;
      end
      accept_seen <= evict_valid & evict_ready;
    end
  end

  // EVICT PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
    end else begin
      evict_valid <= load_valid | (evict_valid & ~evict_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      evict_tline <= tline;
      evict_beat  <= reads[1:0] - 2'd1;
      evict_data  <= load_data;
    end
  end

  // FINISH OF A CLEAN
  assign finish_req   = active && !for_slot && all_sent && !finish_issued;
  assign finish_tline = tline;
  assign finish_tway  = tway;
  assign finish_inv   = inv;
  assign finish_src   = src;
  assign finish_id    = id;

  // TAG-LINE MATCH
  // Compared with the read stage against the job that holds the engine at the next edge.
  always_ff @(posedge clk) begin
    if (!active && start_clean) begin
      busy_same_tline <= ahead_same_tline;
    end else if (slot_take) begin
      busy_same_tline <= slot_tline == s1_tline;
    end else begin
      busy_same_tline <= tline == s1_tline;
    end
  end

  // STATUS
  assign busy       = active;
  assign busy_tset  = tset;
  assign busy_tway  = tway;

endmodule
