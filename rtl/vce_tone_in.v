// Tone input register and the broadcast source. Every tone (valid with ready) takes
// the current index, and the index then advances or wraps at N_work-1. The
// decision to process or drop a tone is made in front of the input register
// from the port valid and registered state only, so the broadcast leaves the
// registers with no logic behind them. Dropped tones are counted and flagged,
// and the AXI command levels are edge-detected here for the core domain.
module vce_tone_in #(
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         tone_in_valid,
  input  wire [223:0] tone_in_data,
  output reg          tone_in_ready,

  output reg          broadcast_valid,
  output reg  [11:0]  broadcast_index,
  output reg  [223:0] broadcast_data,

  input  wire         engine_enable,
  input  wire [11:0]  tone_count,
  input  wire         bist_busy,

  input  wire         command_restart,
  input  wire         command_bist_start,
  input  wire         command_flags_clear,
  input  wire         command_drop_clear,
  input  wire         command_release_write,
  input  wire [2:0]   flags_clear_mask,
  input  wire [11:0]  release_write_index,
  input  wire         release_write_armed,
  input  wire [2:0]   release_write_strobe,

  output wire         bist_start,
  output reg  [11:0]  tone_index,
  output reg          resync,
  output wire [2:0]   drop_flags,
  output reg  [31:0]  drop_count,
  output reg  [11:0]  release_index,
  output reg          release_armed
);

  localparam [3:0] SPACING_RELOAD = (LANES == 1) ? 4'd15 : 4'd7;

  // core ready
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_in_ready <= 1'b0;
    end else begin
      tone_in_ready <= 1'b1;
    end
  end

  // Command edges are taken only once the core is ready, so a command that
  // was already high when the reset ended is lost.
  reg  [4:0] command_seen;
  wire [4:0] command_level = {command_release_write, command_drop_clear, command_flags_clear, command_bist_start, command_restart};
  wire [4:0] command_pulse = command_level & ~command_seen & {5{tone_in_ready}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_seen <= 5'd0;
    end else begin
      command_seen <= command_level;
    end
  end

  wire restart = command_pulse[0];
  wire release_write = command_pulse[4];
  wire drop_clear = command_pulse[3];
  wire flags_clear = command_pulse[2];
  assign bist_start = command_pulse[1];

  // index and working tone count
  reg  [11:0] tone_count_work;
  reg  [3:0]  spacing_wait;

  wire [11:0] index_used = restart ? 12'd0 : tone_index;
  wire [12:0] index_plus_one = {1'b0, index_used} + 13'd1;
  wire        index_wrap = index_plus_one >= {1'b0, tone_count_work};

  // acceptance
  wire tone = tone_in_valid & tone_in_ready;
  wire idle = ~engine_enable | bist_busy | bist_start;
  wire early = spacing_wait != 4'd0;
  wire group_start = index_used[4:0] == 5'd0;
  wire held_for_resync = resync & ~group_start;
  wire processed = tone & ~idle & ~early & ~held_for_resync;
  wire drop = tone & ~processed;

  wire drop_idle = tone & idle;
  wire drop_spacing = tone & ~idle & early;
  wire drop_resync = tone & ~idle & ~early & held_for_resync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_index <= 12'd0;
      tone_count_work <= 12'd0;
      spacing_wait <= 4'd0;
      resync <= 1'b0;
      broadcast_valid <= 1'b0;
    end else begin
      if (tone) begin
        tone_index <= index_wrap ? 12'd0 : index_plus_one[11:0];
      end else if (restart) begin
        tone_index <= 12'd0;
      end

      // The working count follows the register while the index is 0, so the
      // count in force at a symbol's first tone holds until the next wrap.
      if (index_used == 12'd0) begin
        tone_count_work <= tone_count;
      end

      if (processed) begin
        spacing_wait <= SPACING_RELOAD;
      end else if (early) begin
        spacing_wait <= spacing_wait - 4'd1;
      end

      // BIST rewrites every macro under the running values, so the start
      // sets RESYNC too, even when no tone comes while BIST runs.
      if (drop | bist_start) begin
        resync <= 1'b1;
      end else if (processed & group_start) begin
        resync <= 1'b0;
      end

      broadcast_valid <= processed;
    end
  end

  // port isolation
  // The port may carry any data between tones, and the input register stands in the middle of
  // the strip, so the data is ANDed with the valid in gates that are placed at the pins. The
  // 2 mm of wire to the register then switches only for a tone.
  wire [223:0] tone_data = tone_in_data & {224{tone_in_valid}};

  // input register, loaded only for processed tones
  wire input_clk;

  vce_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (processed),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_index <= 12'd0;
      broadcast_data <= 224'd0;
    end else begin
      broadcast_index <= index_used;
      broadcast_data <= tone_data;
    end
  end

  // drop flags and count
  // The drop reasons are registered first, so that the port valid does not
  // reach the 32-bit counter in the same cycle. Flags and count follow the
  // tone one cycle later, and a clear in that cycle also removes the drop
  // that is still in the register, since that tone came before the clear.
  reg drop_spacing_q;
  reg drop_idle_q;
  reg drop_resync_q;
  reg spacing_drop;
  reg idle_drop;
  reg resync_drop;

  wire drop_q = drop_spacing_q | drop_idle_q | drop_resync_q;
  wire [2:0] flags_clear_bits = {3{flags_clear}} & flags_clear_mask;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_spacing_q <= 1'b0;
      drop_idle_q <= 1'b0;
      drop_resync_q <= 1'b0;
      spacing_drop <= 1'b0;
      idle_drop <= 1'b0;
      resync_drop <= 1'b0;
      drop_count <= 32'd0;
    end else begin
      drop_spacing_q <= drop_spacing;
      drop_idle_q <= drop_idle;
      drop_resync_q <= drop_resync;

      spacing_drop <= (drop_spacing_q | spacing_drop) & ~flags_clear_bits[0];
      idle_drop <= (drop_idle_q | idle_drop) & ~flags_clear_bits[1];
      resync_drop <= (drop_resync_q | resync_drop) & ~flags_clear_bits[2];

      if (drop_clear) begin
        drop_count <= 32'd0;
      end else if (drop_q & ~&drop_count) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

  assign drop_flags = {resync_drop, idle_drop, spacing_drop};

  // update release
  // A write applies from its own cycle, so the tone of that cycle is compared
  // with the merged INDEX and clears the ARMED value just written.
  wire [11:0] release_index_next;
  wire        release_armed_written;

  assign release_index_next[7:0] = (release_write & release_write_strobe[0]) ? release_write_index[7:0] : release_index[7:0];
  assign release_index_next[11:8] = (release_write & release_write_strobe[1]) ? release_write_index[11:8] : release_index[11:8];
  assign release_armed_written = (release_write & release_write_strobe[2]) ? release_write_armed : release_armed;

  wire release_hit = tone & (index_used == release_index_next);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_index <= 12'd0;
      release_armed <= 1'b0;
    end else begin
      release_index <= release_index_next;
      release_armed <= release_armed_written & ~release_hit;
    end
  end

endmodule
