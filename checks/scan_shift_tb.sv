// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int SCAN_WIDTH = 8;
  parameter int SEED = 1;

  localparam realtime HALF_PERIOD = 20.0;
  localparam int SHOWN_ERRORS = 5;

  logic clk = 1'b0;
  logic reset_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

  // Shift mode runs both clock ports at 25 MHz from one source. Every other
  // input is left open, since scan_en selects the scan data of every flop.
`ifdef TOP_LEVEL
  housefly_vce dut (
    .clk(clk), .axi_aclk(clk), .rst_n(reset_n), .axi_aresetn(reset_n),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out));
`else
  vce_partition dut (
    .clk(clk), .rst_n(reset_n),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out));
`endif

  always #HALF_PERIOD clk = ~clk;

  // Flop probes
  // The make rule writes one continuous assignment for each listed flop, from
  // its Q pin to scan_probe[chain][position], so a flop listed at the wrong
  // place, or missing from the netlist, fails here.
`include "scan_probes.svh"

  int length [SCAN_WIDTH];
  int longest;
  int errors [SCAN_WIDTH];
  int misplaced [SCAN_WIDTH];
  bit stream [SCAN_WIDTH][$];
  string flop_name [SCAN_WIDTH][$];
  bit flop_failed [SCAN_WIDTH][PROBE_DEPTH];

  // Chain list
  // Rows are "chain position instance", positions counted from scan_in.
  task automatic read_chains(string file);
    int handle;
    string line;
    string flop;
    int chain;
    int position;
    int row = 0;

    handle = $fopen(file, "r");
    if (handle == 0) $fatal(1, "cannot open chain list %s", file);
    while ($fgets(line, handle)) begin
      row++;
      if (line.len() <= 1 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %s", chain, position, flop) != 3)
        $fatal(1, "%s:%0d: cannot parse '%s'", file, row, line);
      if (chain < 0 || chain >= SCAN_WIDTH)
        $fatal(1, "%s:%0d: chain %0d has no scan port", file, row, chain);
      if (position != length[chain])
        $fatal(1, "%s:%0d: chain %0d position %0d out of order", file, row, chain, position);
      length[chain]++;
      flop_name[chain].push_back(flop);
    end
    $fclose(handle);
  endtask

  // Stimulus
  // Each chain gets a walking 1 in zeros, a walking 0 in ones and random
  // bits, each phase longer than the longest chain.
  function automatic void make_streams();
    for (int chain = 0; chain < SCAN_WIDTH; chain++) begin
      for (int bit_index = 0; bit_index <= 2 * longest; bit_index++)
        stream[chain].push_back(bit_index == longest);
      for (int bit_index = 0; bit_index <= 2 * longest; bit_index++)
        stream[chain].push_back(bit_index != longest);
      for (int bit_index = 0; bit_index < 3 * longest; bit_index++)
        stream[chain].push_back($urandom);
    end
  endfunction

  initial begin
    string file;
    int listed;
    int failed;

    if (!$value$plusargs("chains=%s", file)) $fatal(1, "no +chains=FILE");
    void'($urandom(SEED));
    read_chains(file);
    longest = 0;
    listed = 0;
    for (int chain = 0; chain < SCAN_WIDTH; chain++) begin
      if (length[chain] == 0) $fatal(1, "scan_out[%0d] has no chain in %s", chain, file);
      if (length[chain] > longest) longest = length[chain];
      listed += length[chain];
    end
    if (listed != PROBED_FLOPS || longest != PROBE_DEPTH)
      $fatal(1, "%s lists %0d flops, longest chain %0d, and the probes %0d, longest %0d", file, listed,
             longest, PROBED_FLOPS, PROBE_DEPTH);
    make_streams();

    // Shift
    // Data change on the falling edge. At falling edge k, scan_out shows the
    // bit that went in at falling edge k - length, and the flop at position p
    // holds the bit of falling edge k - 1 - p.
    for (int cycle = 0; cycle < stream[0].size(); cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_WIDTH; chain++) begin
        if (cycle >= length[chain] && scan_out[chain] !== stream[chain][cycle - length[chain]]) begin
          if (errors[chain] < SHOWN_ERRORS)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], stream[chain][cycle - length[chain]]);
          errors[chain]++;
        end
        for (int position = 0; position < length[chain] && position < cycle; position++) begin
          if (!flop_failed[chain][position] &&
              scan_probe[chain][position] !== stream[chain][cycle - 1 - position]) begin
            if (misplaced[chain] < SHOWN_ERRORS)
              $display("chain %0d position %0d cycle %0d: %s holds %b, expected %b", chain, position, cycle,
                       flop_name[chain][position], scan_probe[chain][position],
                       stream[chain][cycle - 1 - position]);
            flop_failed[chain][position] = 1'b1;
            misplaced[chain]++;
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < SCAN_WIDTH; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d errors, %0d flops off their listed place", chain,
               length[chain], stream[chain].size() - length[chain], errors[chain], misplaced[chain]);
      if (errors[chain] != 0 || misplaced[chain] != 0) failed++;
    end
    $display("%0d passed, %0d failed", SCAN_WIDTH - failed, failed);
    if (failed != 0) $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
