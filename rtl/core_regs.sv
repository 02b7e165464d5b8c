// Clk-side image of the AHB registers: configuration copies, walk command, error counters and status.
module core_regs
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,            // clk domain
  input  logic                  link_rst_n,       // also low while the hclk domain is in reset
  input  logic                  scan_en,
  input  logic                  banks_ready,      // every bank initialized
  output logic                  core_ready,       // banks ready and the configuration received

  // CONFIGURATION CROSSING
  input  logic                  config_valid,
  input  logic [CONFIG_W-1:0]   config_data,

  // STATUS CROSSING
  output logic                  status_send,
  output logic [STATUS_W-1:0]   status_data,
  input  logic                  status_busy,

  // CONFIGURATION
  output logic [LINE_W-1:0]     tag_base,
  output logic [TLINE_W-1:0]    slice_mask,
  output logic [TLINE_W-1:0]    slice_match,
  output logic [LINE_W-1:0]     walk_start,
  output logic [LINE_W-1:0]     walk_end,

  // WALKER
  output logic                  walk_go,          // one cycle, configuration already updated
  output logic [1:0]            walk_command,
  input  logic                  walk_busy,
  input  logic                  walk_done,

  // ERROR EVENTS
  input  logic                  read_error,
  input  logic                  write_error,
  input  logic [NUM_BANKS-1:0]  parity_error,
  input  logic                  stray_completion
);

  logic         config_clk;
  logic         config_seen;
  logic         command_accept;
  logic         sequence_seen;
  logic         done_flag;
  logic [7:0]   read_errors;
  logic [7:0]   write_errors;
  logic [7:0]   parity_errors;
  logic [7:0]   stray_errors;
  logic [31:0]  clear;
  logic [1:0]   command;
  logic [2:0]   parity_count;

  // CONFIGURATION COPIES
  // They keep the last configuration through an hclk reset.
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      tag_base    <= '0;
      slice_mask  <= '0;
      slice_match <= '0;
      walk_start  <= '0;
      walk_end    <= '0;
    end else begin
      tag_base    <= config_data[CFG_TAG_BASE +: LINE_W];
      slice_mask  <= config_data[CFG_SLICE_MASK +: TLINE_W];
      slice_match <= config_data[CFG_SLICE_MATCH +: TLINE_W];
      walk_start  <= config_data[CFG_WALK_START +: LINE_W];
      walk_end    <= config_data[CFG_WALK_END +: LINE_W];
    end
  end

  // READY
  // The copies above hold reset values after rst_n, so the ports stay closed
  // until the hclk side has sent its configuration again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_seen <= 1'b0;
      core_ready  <= 1'b0;
    end else begin
      if (config_valid)
        config_seen <= 1'b1;
      core_ready <= banks_ready & config_seen;
    end
  end

  // WALK COMMAND
  // A command that finds the walker busy (possible only after an hclk reset
  // hid the busy state) is dropped, but its sequence bit is still reported.
  assign command        = config_data[CFG_COMMAND +: 2];
  assign command_accept = config_valid & (command != 2'b00) & ~walk_busy & ~walk_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_go      <= 1'b0;
      walk_command <= '0;
    end else begin
      walk_go <= command_accept;
      if (config_valid)
        walk_command <= command;
    end
  end

  // Done clears on the edge that takes the new sequence bit, so that no status
  // word pairs the new command with the previous walk's done.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      sequence_seen <= 1'b0;
      done_flag     <= 1'b0;
    end else begin
      if (config_valid)
        sequence_seen <= config_data[CFG_SEQUENCE];
      if (command_accept)
        done_flag <= 1'b0;
      else if (walk_done)
        done_flag <= 1'b1;
    end
  end

  // ERROR COUNTERS
  assign clear = config_valid ? config_data[CFG_CLEAR +: 32] : '0;

  always_comb begin
    parity_count = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      parity_count = parity_count + 3'(parity_error[b]);
  end

  function automatic logic [7:0] saturate(input logic [7:0] count, input logic [2:0] add);
    logic [8:0] sum;
    sum = {1'b0, count} + {6'd0, add};
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      read_errors   <= '0;
      write_errors  <= '0;
      parity_errors <= '0;
      stray_errors  <= '0;
    end else begin
      read_errors   <= saturate(read_errors & ~clear[7:0], {2'd0, read_error});
      write_errors  <= saturate(write_errors & ~clear[15:8], {2'd0, write_error});
      parity_errors <= saturate(parity_errors & ~clear[23:16], parity_count);
      stray_errors  <= saturate(stray_errors & ~clear[31:24], {2'd0, stray_completion});
    end
  end

  // STATUS
  // Sent whenever the crossing is free. Busy, done and the sequence bit change
  // on the same edge, and ready travels in the same word, so every snapshot is
  // consistent. The walker drops busy on the edge that raises its done pulse,
  // one edge before done_flag sets, so the pulse counts as done.
  assign status_send = link_rst_n & ~status_busy;
  assign status_data = {banks_ready & ~config_seen, core_ready,
                        stray_errors, parity_errors, write_errors, read_errors,
                        sequence_seen, done_flag | walk_done, walk_busy | walk_go};

endmodule
