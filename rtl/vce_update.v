// Update stream slave and 256-entry queue in the two staging macros. A word
// taken from the port waits in an input register until it is pushed, and the
// head of the queue is read ahead into the macro's read register and then
// into the write register that drives the partitions' write ports. The macros
// are single-port, so each cycle holds one push or one pop, taken in turn when
// both wait. Hold, a pending release and BIST stop the pops, and BIST also
// discards the queue once the word already offered to a partition is taken.
module vce_update (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         upd_valid,
  output reg          upd_ready,
  input  wire [13:0]  upd_addr,
  input  wire [63:0]  upd_data,

  input  wire         update_hold,
  input  wire         release_armed,
  input  wire         bist_start,
  input  wire         bist_busy,

  output reg  [3:0]   coef_wr_valid,
  input  wire [3:0]   coef_wr_ready,
  output reg  [11:0]  coef_wr_addr,
  output reg  [63:0]  coef_wr_data,

  output wire         writes_idle,
  output wire         queue_empty,
  output wire         queue_full,
  output wire [8:0]   queue_level,

  input  wire [1:0]   stage_bist_sel,
  input  wire [1:0]   stage_bist_en,
  input  wire [1:0]   stage_bist_men,
  input  wire [1:0]   stage_bist_wen,
  input  wire [7:0]   stage_bist_addr,
  input  wire [63:0]  stage_bist_wdata,
  output wire [127:0] stage_rdata
);

  reg        input_valid;
  reg [13:0] input_addr;
  reg [63:0] input_data;
  reg [8:0]  stored_count;
  reg [7:0]  write_pointer;
  reg [7:0]  read_pointer;
  reg        last_was_pop;
  reg        read_pending;
  reg        fetched_valid;
  reg        output_valid;
  reg [1:0]  output_part;

  wire [63:0] stage_data_rdata;
  wire [63:0] stage_addr_rdata;
  wire [13:0] fetched_addr = stage_addr_rdata[13:0];

  wire stop = bist_start | bist_busy;
  wire drain_blocked = update_hold | release_armed;
  wire accept = upd_valid & upd_ready;

  // A pop may start while at most one word sits between the macro and the
  // partitions, because the read register can only be overwritten once its
  // word has moved on.
  wire downstream_room = ~((read_pending & fetched_valid) | (read_pending & output_valid) | (fetched_valid & output_valid));

  // push and pop arbitration
  wire push_wanted = input_valid & ~stop;
  wire pop_wanted = (stored_count != 9'd0) & downstream_room & ~drain_blocked & ~stop;
  wire push = push_wanted & (~pop_wanted | last_was_pop);
  wire pop = pop_wanted & (~push_wanted | ~last_was_pop);

  wire [8:0] stored_next = stop ? 9'd0 : (stored_count + {8'd0, push} - {8'd0, pop});
  wire       input_valid_next = ~stop & (accept | (input_valid & ~push));

  // Ready for the next cycle. The input register can take a word if it will
  // be empty, or if it will push for certain because the last access was a
  // pop. The queue holds exactly 256 words, the input register's word
  // included. Both cases are formed from registered state, so the late port
  // valid only selects between them, and a word is taken at least every
  // second cycle.
  wire last_was_pop_next = (push | pop) ? pop : last_was_pop;
  wire room_for_one = ~stored_next[8];
  wire room_for_two = ~stored_next[8] & ~&stored_next[7:0];
  wire ready_after_accept = last_was_pop_next & room_for_two;
  wire ready_without_accept = (input_valid & ~push) ? ready_after_accept : room_for_one;
  wire ready_next = ~stop & (accept ? ready_after_accept : ready_without_accept);

  // write register handshake
  wire taken = |(coef_wr_valid & coef_wr_ready);
  wire offering = |coef_wr_valid;
  wire output_free = ~output_valid | taken;
  wire output_load = output_free & fetched_valid & ~stop;
  wire output_valid_next = stop ? (output_valid & offering & ~taken) : (output_load | (output_valid & ~taken));
  wire [1:0] output_part_next = output_load ? fetched_addr[13:12] : output_part;

  reg [3:0] part_select;

  always @(*) begin
    case (output_part_next)
      2'd0: part_select = 4'b0001;
      2'd1: part_select = 4'b0010;
      2'd2: part_select = 4'b0100;
      default: part_select = 4'b1000;
    endcase
  end

  wire [3:0] offer_next = stop ? (coef_wr_valid & ~{4{taken}}) : (part_select & {4{output_valid_next & ~drain_blocked}});

  // queue control
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_ready <= 1'b0;
      input_valid <= 1'b0;
      stored_count <= 9'd0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      last_was_pop <= 1'b0;
      read_pending <= 1'b0;
      fetched_valid <= 1'b0;
      output_valid <= 1'b0;
      coef_wr_valid <= 4'd0;
    end else begin
      upd_ready <= ready_next;
      input_valid <= input_valid_next;
      stored_count <= stored_next;

      if (stop) begin
        write_pointer <= 8'd0;
        read_pointer <= 8'd0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 8'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 8'd1;
        end
      end

      last_was_pop <= last_was_pop_next;

      read_pending <= pop;
      fetched_valid <= ~stop & (read_pending | (fetched_valid & ~output_load));
      output_valid <= output_valid_next;
      coef_wr_valid <= offer_next;
    end
  end

  // input register
  wire input_clk;

  vce_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_addr <= 14'd0;
      input_data <= 64'd0;
    end else begin
      input_addr <= upd_addr;
      input_data <= upd_data;
    end
  end

  // write register towards the partitions
  wire output_clk;

  vce_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_part <= 2'd0;
      coef_wr_addr <= 12'd0;
      coef_wr_data <= 64'd0;
    end else begin
      output_part <= fetched_addr[13:12];
      coef_wr_addr <= fetched_addr[11:0];
      coef_wr_data <= stage_data_rdata;
    end
  end

  // words held in the partitions
  // A partition takes one word at a time and raises coef_wr_ready again only
  // in the cycle after that word is written into its macro, so a taken word
  // counts as held until the partition's ready is seen high again.
  reg [3:0] partition_holding;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_holding <= 4'd0;
    end else begin
      partition_holding <= (coef_wr_valid & coef_wr_ready) | (partition_holding & ~coef_wr_ready);
    end
  end

  // staging macros
  wire       stage_enable = push | pop;
  wire [7:0] stage_address = push ? write_pointer : read_pointer;

  vce_sram_256x64 u_stage_data (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (stage_enable),
    .wen        (push),
    .addr       (stage_address),
    .wdata      (input_data),
    .rdata      (stage_data_rdata),
    .bist_sel   (stage_bist_sel[0]),
    .bist_en    (stage_bist_en[0]),
    .bist_men   (stage_bist_men[0]),
    .bist_wen   (stage_bist_wen[0]),
    .bist_addr  (stage_bist_addr),
    .bist_wdata (stage_bist_wdata)
  );

  vce_sram_256x64 u_stage_addr (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (stage_enable),
    .wen        (push),
    .addr       (stage_address),
    .wdata      ({50'd0, input_addr}),
    .rdata      (stage_addr_rdata),
    .bist_sel   (stage_bist_sel[1]),
    .bist_en    (stage_bist_en[1]),
    .bist_men   (stage_bist_men[1]),
    .bist_wen   (stage_bist_wen[1]),
    .bist_addr  (stage_bist_addr),
    .bist_wdata (stage_bist_wdata)
  );

  assign stage_rdata = {stage_addr_rdata, stage_data_rdata};

  // status
  assign queue_level = stored_count + {8'd0, input_valid};
  assign queue_empty = queue_level == 9'd0;
  assign queue_full = queue_level[8];
  assign writes_idle = queue_empty & ~read_pending & ~fetched_valid & ~output_valid & ~|partition_holding;

endmodule
