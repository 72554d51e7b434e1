// Memory access for the coefficient stream. Each tone reads its delta word from the bank named
// by index bits [11:10] one cycle after the input register, and a tone whose index is a multiple
// of 32 also reads the eight base words of its group, timed so that the base table's read
// register shows column k's word in column cycle k. Update words are taken one at a time and
// written into free cycles of their macro, in arrival order.
//
// Update and tone on the same word, in cycles at the partition pins. P is the cycle in which the
// word is accepted (coef_wr_valid and coef_wr_ready high), T the cycle in which the tone has
// tone_in_valid high.
//   delta word, and base word of column 0: old for T <= P, new for T >= P + 1
//   base word of columns 1 to 7: old for T <= P - 2, new for T >= P - 1
// This holds while tones whose index is a multiple of 32 come at least 10 cycles apart. A
// restart of the index, or a tone count of 32m + 1, can bring two of them 8 or 9 cycles apart,
// and the second one's column 0 is then read one cycle later.
module vce_coef_fetch (
  input clk,
  input rst_n,
  input scan_en,
  input tone_valid,
  input [11:0] tone_index,
  input write_valid,
  input [11:0] write_addr,
  input [63:0] write_data,
  input write_ready,
  output write_ready_next,
  input bist_start,
  input bist_busy,
  output [3:0] memory_enable,
  output [3:0] memory_write,
  output [39:0] memory_addr,
  output [63:0] memory_wdata,
  input [191:0] delta_rdata,
  output word_valid,
  output word_first,
  output reg [63:0] delta_word
);

  localparam [1:0] BASE_TABLE = 2'd3;

  // tone timing
  reg tone_valid_1;
  reg tone_valid_2;
  wire tone_first;

  assign tone_first = tone_valid && tone_index[4:0] == 5'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_valid_1 <= 1'b0;
      tone_valid_2 <= 1'b0;
    end else begin
      tone_valid_1 <= tone_valid;
      tone_valid_2 <= tone_valid_1;
    end
  end

  // delta word
  // The input register holds the index until the next tone, eight cycles on, so the bank
  // select and the first-tone flag are still valid when the read register shows the word.
  assign word_valid = tone_valid_2;
  assign word_first = tone_index[4:0] == 5'd0;

  always @(*) begin
    case (tone_index[11:10])
      2'd0: delta_word = delta_rdata[63:0];
      2'd1: delta_word = delta_rdata[127:64];
      2'd2: delta_word = delta_rdata[191:128];
      default: delta_word = 64'd0;
    endcase
  end

  // base read sequence
  // Column 0 is read in the tone's first cycle and columns 1 to 7 in the third to ninth, each
  // just in time for its column cycle. Column 0's word waits in the read register over the
  // free second cycle, which gives writes a slot inside the burst. When the previous
  // group-first tone still reads its column 7 in that first cycle, column 0 moves to the second.
  reg [3:0] base_phase;
  reg [6:0] base_group;
  reg base_deferred;
  wire base_last_now;
  wire base_first_now;
  wire base_read;
  wire [2:0] base_column;
  wire [9:0] base_addr;

  assign base_last_now = base_phase == 4'd8;
  assign base_first_now = tone_first && !base_last_now;
  assign base_read = base_first_now || (base_phase == 4'd1 && base_deferred) || base_phase >= 4'd2;
  assign base_column = base_phase[2:0] - 3'd1;
  assign base_addr = base_first_now ? {tone_index[11:5], 3'd0} : {base_group, base_column};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_phase <= 4'd0;
      base_group <= 7'd0;
      base_deferred <= 1'b0;
    end else if (tone_first) begin
      base_phase <= 4'd1;
      base_group <= tone_index[11:5];
      base_deferred <= base_last_now;
    end else if (base_last_now) begin
      base_phase <= 4'd0;
    end else if (base_phase != 4'd0) begin
      base_phase <= base_phase + 4'd1;
    end
  end

  // write slot
  // Only one word is in the partition at a time, so the pending register is never full when a
  // word arrives and a word is written in order.
  reg ready_seen;
  reg pending_valid;
  reg [11:0] pending_addr;
  reg [63:0] pending_data;
  wire accept;
  wire [11:0] candidate_addr;
  wire [1:0] candidate_table;
  wire [3:0] reading;
  wire [3:0] writing;
  wire conflict;
  wire write_go;
  wire pending_next;
  wire pending_load;
  wire pending_clk;

  assign accept = write_valid && ready_seen;
  assign candidate_addr = pending_valid ? pending_addr : write_addr;
  assign candidate_table = candidate_addr[11:10];

  assign reading[0] = tone_valid && tone_index[11:10] == 2'd0;
  assign reading[1] = tone_valid && tone_index[11:10] == 2'd1;
  assign reading[2] = tone_valid && tone_index[11:10] == 2'd2;
  assign reading[3] = base_read;

  assign conflict = reading[candidate_table];
  assign write_go = (pending_valid || accept) && !conflict && !bist_busy && !bist_start;
  assign pending_next = (pending_valid || accept) && !write_go;
  assign pending_load = accept && !write_go;

  assign writing[0] = write_go && candidate_table == 2'd0;
  assign writing[1] = write_go && candidate_table == 2'd1;
  assign writing[2] = write_go && candidate_table == 2'd2;
  assign writing[3] = write_go && candidate_table == BASE_TABLE;

  // Ready rises only in the cycle after a low one and only when no word waits, so a second word
  // cannot arrive before the first has been written.
  assign write_ready_next = !write_ready && !pending_next && !bist_busy && !bist_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      ready_seen <= write_ready;
      pending_valid <= pending_next;
    end
  end

  vce_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_addr <= 12'd0;
      pending_data <= 64'd0;
    end else begin
      pending_addr <= write_addr;
      pending_data <= write_data;
    end
  end

  // macro ports
  assign memory_enable = (reading | writing) & {4{!bist_busy && !bist_start}};
  assign memory_write = writing;
  assign memory_addr[9:0] = reading[0] ? tone_index[9:0] : candidate_addr[9:0];
  assign memory_addr[19:10] = reading[1] ? tone_index[9:0] : candidate_addr[9:0];
  assign memory_addr[29:20] = reading[2] ? tone_index[9:0] : candidate_addr[9:0];
  assign memory_addr[39:30] = reading[3] ? base_addr : candidate_addr[9:0];
  assign memory_wdata = pending_valid ? pending_data : write_data;

endmodule
