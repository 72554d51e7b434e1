// March C- test of a group of single-port macros, one macro at a time. On start we take each macro
// in turn into BIST mode (select, idle, A_BIST_EN, idle), run up w0, up r0w1, up r1w0, down r0w1,
// down r1w0 and up r0 over every word at one operation per clock, and take it out again in the
// mirror order. A read is compared two edges after the macro sampled it, against the wrapper's
// read register, and a mismatch sets that macro's fail bit until the next start.
module vce_mbist_collar #(
  parameter MACROS = 4,
  parameter ADDRESS_BITS = 10
) (
  input clk,
  input rst_n,
  input scan_en,
  input start,
  output reg done,
  output reg [MACROS-1:0] fail,
  output busy,
  output [MACROS-1:0] bist_sel,
  output [MACROS-1:0] bist_en,
  output [MACROS-1:0] bist_men,
  output [MACROS-1:0] bist_wen,
  output [ADDRESS_BITS-1:0] bist_addr,
  output [63:0] bist_wdata,
  input [64*MACROS-1:0] rdata
);

  localparam [1:0] PHASE_IDLE = 2'd0;
  localparam [1:0] PHASE_ENTRY = 2'd1;
  localparam [1:0] PHASE_MARCH = 2'd2;
  localparam [1:0] PHASE_EXIT = 2'd3;

  localparam [ADDRESS_BITS-1:0] FIRST_WORD = {ADDRESS_BITS{1'b0}};
  localparam [ADDRESS_BITS-1:0] LAST_WORD = {ADDRESS_BITS{1'b1}};
  localparam [MACROS-1:0] FIRST_MACRO = {{(MACROS-1){1'b0}}, 1'b1};
  localparam [MACROS-1:0] NO_MACRO = {MACROS{1'b0}};

  reg [1:0] phase;
  reg [1:0] step;
  reg [MACROS-1:0] active;

  // next operation
  reg [2:0] element;
  reg second;
  reg [ADDRESS_BITS-1:0] count;

  // operation at the macro pins
  reg [MACROS-1:0] select_q;
  reg [MACROS-1:0] enable_q;
  reg [MACROS-1:0] access_q;
  reg [MACROS-1:0] write_q;
  reg [ADDRESS_BITS-1:0] address_q;
  reg background_q;

  // compare pipeline
  reg read_sampled;
  reg expect_sampled;
  reg read_loaded;
  reg expect_loaded;
  reg [MACROS-1:0] mismatch;
  wire [MACROS-1:0] differ;

  wire launch;
  wire two_operations;
  wire descending;
  wire write_next;
  wire background_next;
  wire element_end;
  wire march_end;

  assign launch = phase == PHASE_IDLE && start;
  assign busy = phase != PHASE_IDLE;

  // The enable rises only for a single macro that the select already holds. A state that breaks
  // this, such as the random one that a partition runs from for two edges before its reset
  // arrives, then cannot switch a macro into BIST.
  wire consistent = select_q == active && active != NO_MACRO && (active & (active - FIRST_MACRO)) == NO_MACRO;

  // March C- decode
  // Writes carry element[0] (w1 in elements 1 and 3) and reads expect its inverse (r1 in
  // elements 2 and 4), so one bit gives both the write data and the expected data.
  // Descending elements use the inverted count, so every element counts up from word 0.
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign write_next = element == 3'd0 || (two_operations && second);
  assign background_next = write_next ? element[0] : ~element[0];
  assign element_end = count == LAST_WORD && (second || !two_operations);
  assign march_end = element_end && element == 3'd5;

  // sequence
  // Idle without a start, no register of the sequence changes, so its clock stops then. The
  // gate is also open while the reset is asserted, because a simulation that starts with the
  // reset already low sees no reset edge and would keep a random start in the sequence.
  wire sequence_clk;

  vce_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (busy | start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step <= 2'd0;
      active <= NO_MACRO;
      element <= 3'd0;
      second <= 1'b0;
      count <= FIRST_WORD;
      select_q <= NO_MACRO;
      enable_q <= NO_MACRO;
      access_q <= NO_MACRO;
      write_q <= NO_MACRO;
      address_q <= FIRST_WORD;
      background_q <= 1'b0;
      done <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            done <= 1'b0;
            active <= FIRST_MACRO;
            select_q <= FIRST_MACRO;
            step <= 2'd0;
            phase <= PHASE_ENTRY;
          end
        end

        // The wrapper registers the select, so the macro is selected from step 1 on. A_BIST_EN
        // is set at the end of step 2 and the first access follows one idle cycle after it.
        PHASE_ENTRY: begin
          element <= 3'd0;
          second <= 1'b0;
          count <= FIRST_WORD;
          step <= step + 2'd1;
          if (step == 2'd2 && consistent) begin
            enable_q <= active;
          end
          if (step == 2'd3) begin
            phase <= PHASE_MARCH;
          end
        end

        PHASE_MARCH: begin
          access_q <= active;
          write_q <= write_next ? active : NO_MACRO;
          address_q <= descending ? ~count : count;
          background_q <= background_next;
          if (march_end) begin
            step <= 2'd0;
            phase <= PHASE_EXIT;
          end else if (two_operations && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            count <= count + 1'b1;
            if (element_end) begin
              element <= element + 3'd1;
            end
          end
        end

        // Mirror of the entry. The last read reaches the fail bits at step 3, together with done.
        PHASE_EXIT: begin
          step <= step + 2'd1;
          if (step == 2'd0) begin
            access_q <= NO_MACRO;
            write_q <= NO_MACRO;
          end
          if (step == 2'd1) begin
            enable_q <= NO_MACRO;
          end
          if (step == 2'd2) begin
            select_q <= NO_MACRO;
          end
          if (step == 2'd3) begin
            if (active[MACROS-1]) begin
              done <= 1'b1;
              phase <= PHASE_IDLE;
            end else begin
              active <= active << 1;
              select_q <= active << 1;
              phase <= PHASE_ENTRY;
            end
          end
        end
      endcase
    end
  end

  assign bist_sel = select_q;
  assign bist_en = enable_q;
  assign bist_men = access_q;
  assign bist_wen = write_q;
  assign bist_addr = address_q;
  assign bist_wdata = {64{background_q}};

  // read compare
  // The macro samples a read at edge E, the wrapper's register takes the word at E+1 and the
  // mismatch register at E+2. Each word is reduced on its own and masked with the active macro,
  // so the reduction can sit beside its read register and one bit per macro reaches the collar.
  genvar index;
  generate
    for (index = 0; index < MACROS; index = index + 1) begin : compare
      wire [63:0] word;
      assign word = rdata[64*index +: 64];
      assign differ[index] = expect_loaded ? ~&word : |word;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
      expect_sampled <= 1'b0;
      read_loaded <= 1'b0;
      expect_loaded <= 1'b0;
      mismatch <= NO_MACRO;
      fail <= NO_MACRO;
    end else begin
      read_sampled <= |(access_q & ~write_q);
      expect_sampled <= background_q;
      read_loaded <= read_sampled;
      expect_loaded <= expect_sampled;
      mismatch <= read_loaded ? active & differ : NO_MACRO;
      if (launch) begin
        fail <= NO_MACRO;
      end else begin
        fail <= fail | mismatch;
      end
    end
  end

endmodule
