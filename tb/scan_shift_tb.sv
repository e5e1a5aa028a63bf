// Scan shift through every chain of the mmvd_top netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int CoreChains = 15;
  localparam int Margin = 64;
  localparam int ShowMismatches = 4;
  localparam realtime Period = 10ns;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  wire desc_ready;
  wire fill_ready;
  wire org_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire ring_sdo;

  // Functional inputs rest at 0. The resets stay asserted through the shift: no scan cell has a
  // reset pin, so a chain that still shifts shows that no reset reaches its cells.
  mmvd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(256'd0),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_data(256'd0),
    .org_valid(1'b0),
    .org_ready(org_ready),
    .org_data(160'd0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .ring_sdi(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_sdo(ring_sdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both scan clocks at 100 MHz, in phase
  always #(Period / 2) clk = ~clk;
  always #(Period / 2) ring_clk = ~ring_clk;

  int length [Chains];
  string clock_name [Chains];
  string first_cell [Chains];
  string last_cell [Chains];
  bit pattern [Chains][$];
  int checked [Chains];
  int mismatches [Chains];

  // Chain record: one line a chain, "chain N clock CLK cells M first INST last INST"
  task automatic read_chains(string path);
    int file;
    int line_number;
    string line;
    int chain;
    int cells;
    string clock;
    string first;
    string last;
    string extra;
    int fields;
    bit seen [Chains];

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_shift: cannot open chain record %s", path);
    while ($fgets(line, file) != 0) begin
      line_number++;
      while (line.len() > 0 && line[line.len() - 1] inside {"\n", "\r"}) line = line.substr(0, line.len() - 2);
      if (is_blank(line)) continue;
      fields = $sscanf(line, "chain %d clock %s cells %d first %s last %s %s",
                       chain, clock, cells, first, last, extra);
      if (fields != 5) $fatal(1, "scan_shift: %s line %0d not understood: %s", path, line_number, line);
      if (chain < 0 || chain >= Chains) $fatal(1, "scan_shift: %s line %0d names chain %0d", path, line_number, chain);
      if (seen[chain]) $fatal(1, "scan_shift: %s lists chain %0d twice", path, chain);
      if (cells < 1) $fatal(1, "scan_shift: chain %0d holds %0d cells", chain, cells);
      if (clock != (chain < CoreChains ? "clk" : "ring_clk"))
        $fatal(1, "scan_shift: chain %0d is recorded on clock %s", chain, clock);
      seen[chain] = 1'b1;
      length[chain] = cells;
      clock_name[chain] = clock;
      first_cell[chain] = first;
      last_cell[chain] = last;
    end
    $fclose(file);
    foreach (seen[chain_index])
      if (!seen[chain_index]) $fatal(1, "scan_shift: %s has no line for chain %0d", path, chain_index);
  endtask

  function automatic bit is_blank(string line);
    foreach (line[index])
      if (!(line[index] inside {" ", "\t"})) return 1'b0;
    return 1'b1;
  endfunction

  // Every stage loads the inverse of the one before it (SI from QN), so the output after shift n is
  // the input of shift n - L + 1, inverted once for each of the L cells.
  task automatic check_shift(int shift);
    int source;
    logic expected;

    for (int chain = 0; chain < Chains; chain++) begin
      source = shift - length[chain] + 1;
      if (source < 0) continue;
      expected = pattern[chain][source] ^ length[chain][0];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= ShowMismatches)
          $display("scan_shift: chain %0d shift %0d: scan_out %b, expected %b (input bit %0d)",
                   chain, shift, scan_out[chain], expected, source);
      end
    end
  endtask

  initial begin
    string path;
    int longest;
    int shifts;
    int failed;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift: no +chains=FILE given");
    read_chains(path);
    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    shifts = longest + Margin;
    $display("scan_shift: %0d chains, longest %0d cells, %0d shifts", Chains, longest, shifts);

    // Inputs change and outputs are read on the falling edge, half a period from either capture edge
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge clk);
      if (shift > 0) check_shift(shift - 1);
      for (int chain = 0; chain < Chains; chain++) begin
        pattern[chain].push_back(1'($urandom_range(1)));
        scan_in[chain] = pattern[chain][shift];
      end
    end
    @(negedge clk);
    check_shift(shifts - 1);

    // Results by chain
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %2d  %5d cells  %5d bits checked  %5d mismatches  %s  (%s, first %s, last %s)",
               chain, length[chain], checked[chain], mismatches[chain],
               mismatches[chain] == 0 && checked[chain] > Margin ? "pass" : "FAIL",
               clock_name[chain], first_cell[chain], last_cell[chain]);
      if (mismatches[chain] != 0 || checked[chain] <= Margin) failed++;
    end

    if (failed != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan_shift: %0d of %0d chains failed", failed, Chains);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
