// Bench models of the single-port SRAMs with BIST port, able to carry faults
//
// The models follow the datasheet. A_BIST_EN selects the BIST port. An enabled write stores the
// bits whose mask bit is set and, with its read enable also high, shows the stored word on
// A_DOUT. An enabled read puts the word on A_DOUT, which holds its value otherwise. With
// +sram_faults=NAME every instance takes the faults of the lines of tests/cases/NAME.txt whose first
// field matches the end of its %m path.

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  vce_sram_model #(.ADDRESS_BITS(10)) u_array (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_DLY       (A_DLY),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  vce_sram_model #(.ADDRESS_BITS(8)) u_array (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_DLY       (A_DLY),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule

module vce_sram_model #(
  parameter ADDRESS_BITS = 10
) (
  input                     A_CLK,
  input                     A_MEN,
  input                     A_WEN,
  input                     A_REN,
  input  [ADDRESS_BITS-1:0] A_ADDR,
  input  [63:0]             A_DIN,
  // no function in a zero-delay model
  /* verilator lint_off UNUSEDSIGNAL */
  input                     A_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output [63:0]             A_DOUT,
  input  [63:0]             A_BM,
  input                     A_BIST_CLK,
  input                     A_BIST_EN,
  input                     A_BIST_MEN,
  input                     A_BIST_WEN,
  input                     A_BIST_REN,
  input  [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  [63:0]             A_BIST_DIN,
  input  [63:0]             A_BIST_BM
);

  localparam int WORDS = 1 << ADDRESS_BITS;
  localparam int MOST_FAULTS = 8;

  // Faults
  // A line gives the macro instance, the fault, the word and bit of the victim cell, the word and
  // bit of the aggressor cell (0 0 when unused), and the first and last BIST run with the fault.
  // Runs are counted by the rises of A_BIST_EN, so a fault of run 1 stays in functional mode after
  // that run and is gone from the start of run 2.
  //   stuck0, stuck1               the victim cell holds 0 or 1
  //   fall_forces0, fall_forces1   a write taking the aggressor cell from 1 to 0 forces the victim
  //   rise_forces0, rise_forces1   cell to 0 or 1, and likewise from 0 to 1
  //   hold                         a read of the victim word leaves A_DOUT as it was
  localparam int STUCK0 = 0;
  localparam int STUCK1 = 1;
  localparam int FALL_FORCES0 = 2;
  localparam int FALL_FORCES1 = 3;
  localparam int RISE_FORCES0 = 4;
  localparam int RISE_FORCES1 = 5;
  localparam int HOLD = 6;

  reg [63:0] memory [0:WORDS-1];
  reg [63:0] dout_q;

  // port select
  wire                    bist = A_BIST_EN == 1'b1;
  wire                    port_clk = bist ? A_BIST_CLK : A_CLK;
  wire                    port_men = bist ? A_BIST_MEN : A_MEN;
  wire                    port_wen = bist ? A_BIST_WEN : A_WEN;
  wire                    port_ren = bist ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] port_addr = bist ? A_BIST_ADDR : A_ADDR;
  wire [63:0]             port_din = bist ? A_BIST_DIN : A_DIN;
  wire [63:0]             port_bm = bist ? A_BIST_BM : A_BM;

  assign A_DOUT = dout_q;

  // fault list
  int fault_count;
  int fault_kind [MOST_FAULTS];
  int fault_word [MOST_FAULTS];
  int fault_bit [MOST_FAULTS];
  int aggressor_word [MOST_FAULTS];
  int aggressor_bit [MOST_FAULTS];
  int first_run [MOST_FAULTS];
  int last_run [MOST_FAULTS];
  int bist_runs;
  logic bist_before;
  int   edges_seen;

  // Synthesized netlists may print an instance as an escaped name or with '/' between levels
  function automatic string plain_path(string path);
    string result;
    result = "";
    for (int position = 0; position < path.len(); position++) begin
      if (path[position] == "/")
        result = {result, "."};
      else if (path[position] != "\\" && path[position] != " ")
        result = {result, path.substr(position, position)};
    end
    // Flattened netlists put a second u_ in front of an escaped instance name.
    for (int position = 0; position + 4 <= result.len(); position++)
      if ((position == 0 || result[position - 1] == ".") && result.substr(position, position + 3) == "u_u_")
        result = {result.substr(0, position + 1), result.substr(position + 4, result.len() - 1)};
    return result;
  endfunction

  function automatic bit names_instance(string path, string name);
    int start;
    start = path.len() - name.len();
    if (start < 0)
      return 1'b0;
    if (path.substr(start, path.len() - 1) != name)
      return 1'b0;
    return start == 0 || path[start - 1] == ".";
  endfunction

  function automatic int kind_code(string kind);
    case (kind)
      "stuck0": return STUCK0;
      "stuck1": return STUCK1;
      "fall_forces0": return FALL_FORCES0;
      "fall_forces1": return FALL_FORCES1;
      "rise_forces0": return RISE_FORCES0;
      "rise_forces1": return RISE_FORCES1;
      "hold": return HOLD;
      default: return -1;
    endcase
  endfunction

  // The list is read at module scope, where %m names this array and not a block
  string list;
  string macro_path;
  string line;
  string entry_name;
  string entry_kind;
  int handle;
  int fields;
  int entry_word;
  int entry_bit;
  int entry_source_word;
  int entry_source_bit;
  int entry_first;
  int entry_last;

  initial begin
    fault_count = 0;
    bist_runs = 0;
    bist_before = 1'b1;
    edges_seen = 0;
    if ($value$plusargs("sram_faults=%s", list)) begin
      // The path of the macro, one level above this array
      macro_path = plain_path($sformatf("%m"));
      for (int position = macro_path.len() - 1; position > 0; position--)
        if (macro_path[position] == ".") begin
          macro_path = macro_path.substr(0, position - 1);
          break;
        end
      handle = $fopen({"tests/cases/", list, ".txt"}, "r");
      if (handle == 0)
        $error("%s: cannot read tests/cases/%s.txt", macro_path, list);
      else begin
        while ($fgets(line, handle) > 0) begin
          if (line.len() < 2 || line.substr(0, 1) == "//")
            continue;
          fields = $sscanf(line, "%s %s %d %d %d %d %d %d", entry_name, entry_kind, entry_word, entry_bit, entry_source_word, entry_source_bit,
                          entry_first, entry_last);
          if (fields <= 0 || !names_instance(macro_path, entry_name))
            continue;
          if (fields != 8 || kind_code(entry_kind) < 0 || entry_word >= WORDS || entry_source_word >= WORDS || entry_bit > 63 ||
              entry_source_bit > 63 ||
              fault_count == MOST_FAULTS)
            $error("%s: fault line not understood: %s", macro_path, line);
          else begin
            fault_kind[fault_count] = kind_code(entry_kind);
            fault_word[fault_count] = entry_word;
            fault_bit[fault_count] = entry_bit;
            aggressor_word[fault_count] = entry_source_word;
            aggressor_bit[fault_count] = entry_source_bit;
            first_run[fault_count] = entry_first;
            last_run[fault_count] = entry_last;
            fault_count++;
            $display("%s: fault %s at word %0d bit %0d in BIST runs %0d to %0d", macro_path, entry_kind, entry_word, entry_bit, entry_first,
                     entry_last);
          end
        end
        $fclose(handle);
      end
    end
  end

  function automatic bit present(int fault);
    return bist_runs >= first_run[fault] && bist_runs <= last_run[fault];
  endfunction

  // Word as read, with stuck cells applied
  function automatic logic [63:0] read_word(logic [ADDRESS_BITS-1:0] address);
    logic [63:0] word;
    word = memory[address];
    for (int fault = 0; fault < fault_count; fault++)
      if (present(fault) && fault_word[fault] == int'(address)) begin
        if (fault_kind[fault] == STUCK0)
          word[fault_bit[fault]] = 1'b0;
        else if (fault_kind[fault] == STUCK1)
          word[fault_bit[fault]] = 1'b1;
      end
    return word;
  endfunction

  function automatic bit read_held(logic [ADDRESS_BITS-1:0] address);
    for (int fault = 0; fault < fault_count; fault++)
      if (present(fault) && fault_kind[fault] == HOLD && fault_word[fault] == int'(address))
        return 1'b1;
    return 1'b0;
  endfunction

  // BIST runs, counted at each rise of A_BIST_EN. It starts as if high, so
  // that a netlist whose BIST enable powers up high before reset counts no run.
  // A netlist from a random state can also toggle the enable in the few edges
  // before the core reset reaches the partitions, so rises in the first
  // 16 edges are not counted. A real run starts thousands of edges later.
  always @(posedge port_clk) begin
    bist_before <= bist;
    if (edges_seen < 16)
      edges_seen <= edges_seen + 1;
    else if (bist && !bist_before)
      bist_runs <= bist_runs + 1;
  end

  // access
  always @(posedge port_clk) begin : access
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic forced;
    if (port_men == 1'b1 && port_wen == 1'b1) begin
      old_word = read_word(port_addr);
      new_word = (memory[port_addr] & ~port_bm) | (port_din & port_bm);
      for (int fault = 0; fault < fault_count; fault++) begin
        if (!present(fault) || aggressor_word[fault] != int'(port_addr))
          continue;
        if (fault_kind[fault] == FALL_FORCES0 || fault_kind[fault] == FALL_FORCES1) begin
          if (!(old_word[aggressor_bit[fault]] === 1'b1 && new_word[aggressor_bit[fault]] === 1'b0))
            continue;
        end else if (fault_kind[fault] == RISE_FORCES0 || fault_kind[fault] == RISE_FORCES1) begin
          if (!(old_word[aggressor_bit[fault]] === 1'b0 && new_word[aggressor_bit[fault]] === 1'b1))
            continue;
        end else
          continue;
        forced = fault_kind[fault] == FALL_FORCES1 || fault_kind[fault] == RISE_FORCES1;
        if (fault_word[fault] == int'(port_addr))
          new_word[fault_bit[fault]] = forced;
        else
          memory[fault_word[fault]][fault_bit[fault]] <= forced;
      end
      memory[port_addr] <= new_word;
      if (port_ren == 1'b1)
        dout_q <= new_word;
    end else if (port_men == 1'b1 && port_ren == 1'b1) begin
      if (!read_held(port_addr))
        dout_q <= read_word(port_addr);
    end
  end

endmodule
