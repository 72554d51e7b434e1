// AXI4-Lite register port on axi_aclk. AW and W are held in their own
// registers until both are present, and the write then takes effect in one
// cycle while BVALID rises. A read samples its register at the AR handshake,
// so a write taking effect in the same cycle is not yet seen. Registers that
// live in the core domain are read here directly, and writes to them leave as
// command levels held for one axi_aclk cycle, which the core edge-detects.
module vce_axi_regs #(
  parameter LANES = 2
) (
  input  wire        axi_aclk,
  input  wire        axi_rst_n,
  input  wire        scan_en,

  input  wire        s_axi_awvalid,
  output reg         s_axi_awready,
  // bits [1:0] are ignored, every access is a whole word
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        s_axi_wvalid,
  output reg         s_axi_wready,
  // only bits [11:0] and [31] hold writable fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] s_axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [3:0]  s_axi_wstrb,
  output reg         s_axi_bvalid,
  input  wire        s_axi_bready,
  output reg  [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output reg         s_axi_arready,
  // bits [1:0] are ignored, every access is a whole word
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         s_axi_rvalid,
  input  wire        s_axi_rready,
  output reg  [31:0] s_axi_rdata,
  output reg  [1:0]  s_axi_rresp,

  output reg         engine_enable,
  output reg         update_hold,
  output wire [11:0] tone_count,

  output reg         command_restart,
  output reg         command_bist_start,
  output reg         command_flags_clear,
  output reg         command_drop_clear,
  output reg         command_release_write,
  output wire [3:0]  flags_clear_mask,
  output wire [11:0] release_write_index,
  output wire        release_write_armed,
  output wire [2:0]  release_write_strobe,
  output wire        full_scale_write,
  output wire [7:0]  full_scale_clear_mask,

  input  wire        core_ready,
  input  wire        bist_busy,
  input  wire        bist_done,
  input  wire [17:0] bist_fail,
  input  wire        queue_empty,
  input  wire        queue_full,
  input  wire [8:0]  queue_level,
  input  wire        release_armed,
  input  wire [11:0] release_index,
  input  wire        resync,
  input  wire        writes_idle,
  input  wire [3:0]  flags,
  input  wire [7:0]  full_scale,
  input  wire [31:0] drop_count,
  input  wire [11:0] tone_index
);

  localparam [11:0] MAX_TONES = (LANES == 1) ? 12'd1536 : 12'd3072;
  localparam [11:0] MIN_TONES = 12'd32;

  // word addresses
  localparam [9:0] ADDR_ID          = 10'h000;
  localparam [9:0] ADDR_CONFIG      = 10'h001;
  localparam [9:0] ADDR_CTRL        = 10'h002;
  localparam [9:0] ADDR_COMMAND     = 10'h003;
  localparam [9:0] ADDR_TONE_COUNT  = 10'h004;
  localparam [9:0] ADDR_UPD_RELEASE = 10'h005;
  localparam [9:0] ADDR_STATUS      = 10'h006;
  localparam [9:0] ADDR_FLAGS       = 10'h007;
  localparam [9:0] ADDR_DROP_COUNT  = 10'h008;
  localparam [9:0] ADDR_TONE_INDEX  = 10'h009;
  localparam [9:0] ADDR_BIST_FAIL   = 10'h00A;
  localparam [9:0] ADDR_FULL_SCALE  = 10'h00B;

  localparam [1:0] RESP_OKAY   = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  localparam [31:0] ID_VALUE = 32'h5643_4501;
  localparam [3:0]  LANES_FIELD = LANES;
  localparam [31:0] CONFIG_VALUE = {4'd0, MAX_TONES, 12'd0, LANES_FIELD};

  // write address and data holding
  reg        write_address_full;
  reg [9:0]  write_word;
  reg        write_data_full;
  reg [11:0] write_data_low;
  reg        write_data_top;
  reg [3:0]  write_strobe;

  wire write_address_take = s_axi_awvalid & s_axi_awready;
  wire write_data_take = s_axi_wvalid & s_axi_wready;
  wire write_fire = write_address_full & write_data_full & ~s_axi_bvalid;

  wire write_address_full_next = write_address_take | (write_address_full & ~write_fire);
  wire write_data_full_next = write_data_take | (write_data_full & ~write_fire);

  always @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      write_word <= 10'd0;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full <= write_data_full_next;
      s_axi_awready <= ~write_address_full_next;
      s_axi_wready <= ~write_data_full_next;
      if (write_address_take) begin
        write_word <= s_axi_awaddr[11:2];
      end
    end
  end

  wire write_data_clk;

  vce_clock_gate u_write_data_gate (
    .clk         (axi_aclk),
    .enable      (write_data_take),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always @(posedge write_data_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_data_low <= 12'd0;
      write_data_top <= 1'b0;
      write_strobe <= 4'd0;
    end else begin
      write_data_low <= s_axi_wdata[11:0];
      write_data_top <= s_axi_wdata[31];
      write_strobe <= s_axi_wstrb;
    end
  end

  // byte lanes merged over the current value
  wire [11:0] strobe_mask = {{4{write_strobe[1]}}, {8{write_strobe[0]}}};
  wire [11:0] tone_count_merged = (write_data_low & strobe_mask) | (tone_count & ~strobe_mask);
  wire tone_count_legal = (tone_count_merged >= MIN_TONES) && (tone_count_merged <= MAX_TONES);
  wire any_strobe = |write_strobe;

  // write decode
  reg write_mapped;

  always @(*) begin
    case (write_word)
      ADDR_ID,
      ADDR_CONFIG,
      ADDR_CTRL,
      ADDR_COMMAND,
      ADDR_TONE_COUNT,
      ADDR_UPD_RELEASE,
      ADDR_STATUS,
      ADDR_FLAGS,
      ADDR_DROP_COUNT,
      ADDR_TONE_INDEX,
      ADDR_BIST_FAIL,
      ADDR_FULL_SCALE: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  wire write_ctrl = write_fire & (write_word == ADDR_CTRL) & write_strobe[0];
  wire write_command = write_fire & (write_word == ADDR_COMMAND) & write_strobe[0];
  wire write_tone_count = write_fire & (write_word == ADDR_TONE_COUNT);
  wire write_release = write_fire & (write_word == ADDR_UPD_RELEASE) & any_strobe;
  wire write_flags = write_fire & (write_word == ADDR_FLAGS) & write_strobe[0];
  wire write_drop_count = write_fire & (write_word == ADDR_DROP_COUNT) & any_strobe;
  wire write_error = ~write_mapped | ((write_word == ADDR_TONE_COUNT) & ~tone_count_legal);

  // TONE_COUNT is stored XORed with its reset value so that every flop
  // resets to 0. The kit has no plain flop with an asynchronous set, and
  // synthesis would otherwise keep those bits inverted.
  reg [11:0] tone_count_stored;

  assign tone_count = tone_count_stored ^ MAX_TONES;

  // register file and response
  always @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      engine_enable <= 1'b0;
      update_hold <= 1'b0;
      tone_count_stored <= 12'd0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      if (write_ctrl) begin
        engine_enable <= write_data_low[0];
        update_hold <= write_data_low[1];
      end
      if (write_tone_count & tone_count_legal) begin
        tone_count_stored <= tone_count_merged ^ MAX_TONES;
      end
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Each command is high for exactly one axi_aclk cycle. A write fires at
  // most every second axi_aclk cycle, so the level always falls between two
  // commands and the core sees every rising edge.
  always @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      command_restart <= 1'b0;
      command_bist_start <= 1'b0;
      command_flags_clear <= 1'b0;
      command_drop_clear <= 1'b0;
      command_release_write <= 1'b0;
    end else begin
      command_restart <= write_command & write_data_low[0];
      command_bist_start <= write_command & write_data_low[1];
      command_flags_clear <= write_flags;
      command_drop_clear <= write_drop_count;
      command_release_write <= write_release;
    end
  end

  // Command data comes from the W holding register, which cannot change
  // before the next axi_aclk edge after the write.
  assign flags_clear_mask = write_data_low[3:0];
  assign release_write_index = write_data_low;
  assign release_write_armed = write_data_top;
  assign release_write_strobe = {write_strobe[3], write_strobe[1], write_strobe[0]};

  // The FULL_SCALE clear is no registered command. The core sees the write
  // while it is performed and acts in cycle R, with the data still held.
  assign full_scale_write = write_fire & (write_word == ADDR_FULL_SCALE) & write_strobe[0];
  assign full_scale_clear_mask = write_data_low[7:0];

  // read mux
  wire [31:0] status_value = {7'd0, queue_level, 7'd0, writes_idle, resync, release_armed, queue_full, queue_empty, |bist_fail, bist_done, bist_busy, core_ready};

  reg [31:0] read_value;
  reg        read_error;

  always @(*) begin
    read_error = 1'b0;
    case (s_axi_araddr[11:2])
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = CONFIG_VALUE;
      ADDR_CTRL: read_value = {30'd0, update_hold, engine_enable};
      ADDR_COMMAND: read_value = 32'd0;
      ADDR_TONE_COUNT: read_value = {20'd0, tone_count};
      ADDR_UPD_RELEASE: read_value = {release_armed, 19'd0, release_index};
      ADDR_STATUS: read_value = status_value;
      ADDR_FLAGS: read_value = {28'd0, flags};
      ADDR_DROP_COUNT: read_value = drop_count;
      ADDR_TONE_INDEX: read_value = {20'd0, tone_index};
      ADDR_BIST_FAIL: read_value = {14'd0, bist_fail};
      ADDR_FULL_SCALE: read_value = {24'd0, full_scale};
      default: begin
        read_value = 32'd0;
        read_error = 1'b1;
      end
    endcase
  end

  wire read_address_take = s_axi_arvalid & s_axi_arready;
  wire read_valid_next = read_address_take | (s_axi_rvalid & ~s_axi_rready);

  always @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_rvalid <= read_valid_next;
      s_axi_arready <= ~read_valid_next;
      if (read_address_take) begin
        s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  wire read_data_clk;

  vce_clock_gate u_read_data_gate (
    .clk         (axi_aclk),
    .enable      (read_address_take),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always @(posedge read_data_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
