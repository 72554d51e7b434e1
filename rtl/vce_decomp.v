// Coefficient decompressor. A tone's delta word and x vector are held for its column cycles,
// and in column cycle k each lane's coefficient C(l,k) is its running value plus the delta
// shifted left by the exponent, saturated to 12 bits and stored back. At a group's first tone the
// base word on the base table's read register stands in for the running value and exponent.
// With one lane the columns of line 0 come first, then those of line 1, and the base halves of
// line 1 are loaded into its stores while line 0 runs.
module vce_decomp #(
  parameter LANES = 2
) (
  input clk,
  input rst_n,
  input scan_en,
  input word_valid,
  input word_first,
  input [63:0] delta_word,
  input [223:0] tone_data,
  input [55:0] base_word,
  output reg column_valid,
  output reg column_first,
  output reg column_last,
  output reg [LANES*24-1:0] coefficient,
  output reg [27:0] symbol
);

  localparam COUNT_BITS = (LANES == 2) ? 3 : 4;
  localparam [COUNT_BITS-1:0] LAST_COLUMN = {COUNT_BITS{1'b1}};

  // tone hold
  wire word_clk;
  reg [63:0] delta_q;
  reg [223:0] symbols_q;
  reg first_q;

  vce_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_q <= 64'd0;
      symbols_q <= 224'd0;
      first_q <= 1'b0;
    end else begin
      delta_q <= delta_word;
      symbols_q <= tone_data;
      first_q <= word_first;
    end
  end

  // column counter
  reg active;
  reg [COUNT_BITS-1:0] column;
  wire [2:0] k;

  assign k = column[2:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      column <= {COUNT_BITS{1'b0}};
    end else if (word_valid) begin
      active <= 1'b1;
      column <= {COUNT_BITS{1'b0}};
    end else if (active) begin
      active <= column != LAST_COLUMN;
      column <= column + 1'b1;
    end
  end

  // running values and exponents
  // Store 8l+k holds C(l,k) as {exponent[3:0], im[11:0], re[11:0]}.
  wire [16*28-1:0] stores;

  // operand selection
  // The store, delta nibble and start flag of a column are picked one cycle ahead, so the update
  // cycle holds only the step itself. A store is written one cycle after its column and read
  // next for the same column of the following tone, so the early read never misses a write.
  // Column 0 takes its nibble and flag from the inputs, because the hold register loads at the
  // same edge.
  wire [COUNT_BITS-1:0] next_column;
  wire select_clk;
  reg [LANES*28-1:0] operand_running;
  reg [LANES*4-1:0] operand_nibble;
  reg [LANES-1:0] operand_start;
  wire [LANES*28-1:0] selected_running;
  wire [LANES*4-1:0] selected_nibble;
  wire [LANES-1:0] selected_start;

  assign next_column = word_valid ? {COUNT_BITS{1'b0}} : column + 1'b1;

  genvar unit;
  generate
    for (unit = 0; unit < LANES; unit = unit + 1) begin : select
      wire line;
      wire [3:0] store;

      if (LANES == 2) begin : fixed_line
        localparam [0:0] LINE = unit;
        assign line = LINE;
        assign selected_start[unit] = word_valid ? word_first : first_q;
      end else begin : shared_line
        assign line = next_column[3];
        assign selected_start[unit] = word_valid ? word_first : first_q && !line;
      end

      assign store = {line, next_column[2:0]};
      assign selected_running[28*unit +: 28] = stores[28*store +: 28];
      assign selected_nibble[4*unit +: 4] = word_valid ? delta_word[32*unit +: 4] : delta_q[4*store +: 4];
    end
  endgenerate

  vce_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (word_valid || active),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_running <= {LANES*28{1'b0}};
      operand_nibble <= {LANES*4{1'b0}};
      operand_start <= {LANES{1'b0}};
    end else begin
      operand_running <= selected_running;
      operand_nibble <= selected_nibble;
      operand_start <= selected_start;
    end
  end

  // delta step
  // A delta of +1, -1 or -2 shifted left is one increment or decrement at a single bit place, so
  // it is built as one: the carry into each bit is a wide AND of the bits between the place and
  // that bit, which keeps the step shallow. A place of 12 or more always saturates.
  function [11:0] step;
    input [11:0] value;
    input [1:0] delta;
    input [3:0] exponent;
    reg [4:0] place;
    reg [12:0] wide;
    reg [12:0] above;
    reg [12:0] changed;
    reg increment;
    integer position;
    begin
      place = {1'b0, exponent} + {4'd0, delta == 2'b10};
      wide = {value[11], value};
      increment = delta == 2'b01;
      for (position = 0; position < 13; position = position + 1) begin
        above[position] = place <= position[4:0];
      end
      for (position = 0; position < 13; position = position + 1) begin
        changed[position] = wide[position] ^ (above[position] & (&((increment ? wide : ~wide) | ~above | (~13'd0 << position))));
      end
      if (delta == 2'b00) begin
        step = value;
      end else if (place >= 5'd12) begin
        step = increment ? 12'h7ff : 12'h800;
      end else if (changed[12] != changed[11]) begin
        step = changed[12] ? 12'h800 : 12'h7ff;
      end else begin
        step = changed[11:0];
      end
    end
  endfunction

  // coefficient update, one unit per lane
  wire [LANES*28-1:0] updated;

  generate
    for (unit = 0; unit < LANES; unit = unit + 1) begin : units
      wire line;
      wire start;
      wire [27:0] running;
      wire [27:0] base;
      wire [3:0] nibble;
      wire [3:0] exponent;
      wire [11:0] value_re;
      wire [11:0] value_im;

      if (LANES == 2) begin : fixed_line
        localparam [0:0] LINE = unit;
        assign line = LINE;
      end else begin : shared_line
        assign line = column[3];
      end

      assign start = operand_start[unit];
      assign running = operand_running[28*unit +: 28];
      assign nibble = operand_nibble[4*unit +: 4];
      assign base = base_word[28*line +: 28];

      assign exponent = start ? base[27:24] : running[27:24];
      assign value_re = start ? base[11:0] : running[11:0];
      assign value_im = start ? base[23:12] : running[23:12];

      assign updated[28*unit +: 28] = {exponent, step(value_im, nibble[3:2], exponent), step(value_re, nibble[1:0], exponent)};
    end
  endgenerate

  // coefficient and symbol registers
  wire column_clk;
  reg [LANES*4-1:0] exponent_q;
  reg [LANES*24-1:0] coefficients_next;
  reg [LANES*4-1:0] exponents_next;
  integer lane;

  always @(*) begin
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      coefficients_next[24*lane +: 24] = updated[28*lane +: 24];
      exponents_next[4*lane +: 4] = updated[28*lane+24 +: 4];
    end
  end

  vce_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient <= {LANES*24{1'b0}};
      exponent_q <= {LANES*4{1'b0}};
      symbol <= 28'd0;
    end else begin
      coefficient <= coefficients_next;
      exponent_q <= exponents_next;
      symbol <= symbols_q[28*k +: 28];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_first <= 1'b0;
      column_last <= 1'b0;
    end else begin
      column_valid <= active;
      column_first <= active && k == 3'd0;
      column_last <= active && k == 3'd7;
    end
  end

  // store write strobes, one cycle after the column
  reg [15:0] store_write;
  wire [15:0] column_stores;

  generate
    for (unit = 0; unit < 16; unit = unit + 1) begin : strobe
      localparam [3:0] STORE = unit;

      if (LANES == 2) begin : two_lanes
        assign column_stores[unit] = active && k == STORE[2:0];
      end else begin : one_lane
        assign column_stores[unit] = active && column == STORE;
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 16'd0;
    end else begin
      store_write <= column_stores;
    end
  end

  // store banks, one clock gate per store
  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : bank
      localparam [3:0] STORE = index;
      wire load;
      wire [27:0] next;
      wire store_clk;
      reg [27:0] value_q;

      if (LANES == 2) begin : two_lanes
        assign load = store_write[index];
        assign next = {exponent_q[4*(index/8) +: 4], coefficient[24*(index/8) +: 24]};
      end else if (index < 8) begin : line_zero
        assign load = store_write[index];
        assign next = {exponent_q, coefficient};
      end else begin : line_one
        // The base half of line 1 goes into the store during line 0's column cycle, so line 1
        // later runs as an ordinary tone from it.
        wire preload;

        assign preload = active && first_q && column == {1'b0, STORE[2:0]};
        assign load = store_write[index] || preload;
        assign next = preload ? base_word[55:28] : {exponent_q, coefficient};
      end

      vce_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
      );

      always @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
          value_q <= 28'd0;
        end else begin
          value_q <= next;
        end
      end

      assign stores[28*index +: 28] = value_q;
    end
  endgenerate

endmodule
