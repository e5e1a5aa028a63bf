// Bank grant and clock gate checks, and the read refusal runs, bound into the array for the probe runs

package mmvd_probe_pkg;
  int gates = 0;
  int wrappers = 0;
  int grant_checkers = 0;
  longint gate_checks = 0;
  longint grant_cycles = 0;
  longint refusals = 0;

  // Longest run of refusals of one read request, and reads refused, by lane
  localparam int MAX_LANES = 8;
  int probe_lanes = 0;
  int longest_refusal_run [MAX_LANES];
  longint read_refusals [MAX_LANES];

  function automatic void fail(input string message);
    $display("[%0t] CHECK FAILED (probe): %s", $realtime, message);
    $error("%s", message);
    $finish;
  endfunction
endpackage

// Bank grant against the fixed order: fill, then lane writes to the filtered banks, then lane reads,
// lanes in order within each group. Sampled at the falling clk edge, where the requests and grants
// for the coming rising edge are settled.
module mmvd_grant_check #(
  parameter int LANES = 3
) (
  input logic                   clk,
  input logic                   core_rst,
  input logic                   fill_valid,
  input logic [3:0]             fill_bank,
  input logic [LANES-1:0]       rd_valid,
  input logic [LANES-1:0][4:0]  rd_bank,
  input logic [LANES-1:0][7:0]  rd_addr,
  input logic [LANES-1:0]       rd_grant,
  input logic [LANES-1:0]       wr_valid,
  input logic [LANES-1:0][2:0]  wr_bank,
  input logic [LANES-1:0][7:0]  wr_addr,
  input logic [LANES-1:0][63:0] wr_data,
  input logic [LANES-1:0]       wr_grant
);
  import mmvd_probe_pkg::*;

  // Reference banks 0 to 11, filtered banks 12 to 17; a lane write names its filtered bank from 0
  localparam int REFERENCE_BANKS = 12;
  localparam int BANKS = 18;

  initial grant_checkers = grant_checkers + 1;

  logic [LANES-1:0]       rd_refused = '0;
  logic [LANES-1:0][4:0]  rd_bank_refused;
  logic [LANES-1:0][7:0]  rd_addr_refused;
  logic [LANES-1:0]       wr_refused = '0;
  logic [LANES-1:0][2:0]  wr_bank_refused;
  logic [LANES-1:0][7:0]  wr_addr_refused;
  logic [LANES-1:0][63:0] wr_data_refused;
  int                     refusal_run [LANES];

  initial begin
    probe_lanes = LANES;
    for (int l = 0; l < LANES; l++) refusal_run[l] = 0;
  end

  // The first request ahead of a lane's read or write on the same bank: 0 none, 1 the fill,
  // 2 + k lane k's write, 2 + LANES + k lane k's read
  function automatic int read_blocker(input int lane);
    if (fill_valid && 5'(fill_bank) == rd_bank[lane]) return 1;
    for (int k = 0; k < LANES; k++) begin
      if (wr_valid[k] && 5'(REFERENCE_BANKS) + 5'(wr_bank[k]) == rd_bank[lane]) return 2 + k;
    end
    for (int k = 0; k < lane; k++) begin
      if (rd_valid[k] && rd_bank[k] == rd_bank[lane]) return 2 + LANES + k;
    end
    return 0;
  endfunction

  function automatic int write_blocker(input int lane);
    for (int k = 0; k < lane; k++) begin
      if (wr_valid[k] && wr_bank[k] == wr_bank[lane]) return 2 + k;
    end
    return 0;
  endfunction

  function automatic string request_text(input int request);
    if (request == 1) return "the fill's write";
    if (request < 2 + LANES) return $sformatf("lane %0d's write", request - 2);
    return $sformatf("lane %0d's read", request - 2 - LANES);
  endfunction

  always @(negedge clk) begin
    int blocker;
    if (core_rst === 1'b0) begin
      if ($isunknown({fill_valid, rd_valid, wr_valid, rd_grant, wr_grant})) begin
        fail($sformatf("unknown bank request or grant outside reset: fill %b, reads %b granted %b, writes %b granted %b",
                       fill_valid, rd_valid, rd_grant, wr_valid, wr_grant));
      end
      if (fill_valid && (fill_bank >= REFERENCE_BANKS || $isunknown(fill_bank))) fail($sformatf("fill write to bank %0d, not a reference bank", fill_bank));
      grant_cycles = grant_cycles + 1;

      // A refused request comes again in the next cycle, unchanged
      for (int l = 0; l < LANES; l++) begin
        if (rd_refused[l] && !(rd_valid[l] && rd_bank[l] == rd_bank_refused[l] && rd_addr[l] == rd_addr_refused[l])) begin
          fail($sformatf("lane %0d's read of bank %0d address %0d was refused and is not presented again (read valid %b, bank %0d, address %0d)",
                         l, rd_bank_refused[l], rd_addr_refused[l], rd_valid[l], rd_bank[l], rd_addr[l]));
        end
        if (wr_refused[l] && !(wr_valid[l] && wr_bank[l] == wr_bank_refused[l] && wr_addr[l] == wr_addr_refused[l]
                               && wr_data[l] == wr_data_refused[l])) begin
          fail($sformatf("lane %0d's write to bank %0d address %0d was refused and is not presented again unchanged (write valid %b, bank %0d, address %0d)",
                         l, REFERENCE_BANKS + wr_bank_refused[l], wr_addr_refused[l], wr_valid[l], REFERENCE_BANKS + wr_bank[l], wr_addr[l]));
        end
      end

      // Each grant from the order
      for (int l = 0; l < LANES; l++) begin
        if (wr_valid[l]) begin
          if ($isunknown(wr_bank[l]) || REFERENCE_BANKS + wr_bank[l] >= BANKS) fail($sformatf("lane %0d writes filtered bank %0d of 0 to 5", l, wr_bank[l]));
          blocker = write_blocker(l);
          if (wr_grant[l] && blocker != 0) fail($sformatf("lane %0d's write to bank %0d granted although %s to it comes first", l, REFERENCE_BANKS + wr_bank[l], request_text(blocker)));
          if (!wr_grant[l] && blocker == 0) fail($sformatf("lane %0d's write to bank %0d refused with no request ahead of it on that bank", l, REFERENCE_BANKS + wr_bank[l]));
        end else if (wr_grant[l]) begin
          fail($sformatf("lane %0d's write granted with no write request", l));
        end
        if (rd_valid[l]) begin
          if ($isunknown(rd_bank[l]) || rd_bank[l] >= BANKS) fail($sformatf("lane %0d reads bank %0d of 0 to 17", l, rd_bank[l]));
          blocker = read_blocker(l);
          if (rd_grant[l] && blocker != 0) fail($sformatf("lane %0d's read of bank %0d granted although %s to it comes first", l, rd_bank[l], request_text(blocker)));
          if (!rd_grant[l] && blocker == 0) fail($sformatf("lane %0d's read of bank %0d refused with no request ahead of it on that bank", l, rd_bank[l]));
        end else if (rd_grant[l]) begin
          fail($sformatf("lane %0d's read granted with no read request", l));
        end
      end

      // Refusal runs. The check above holds a refused read to the same request in the next cycle,
      // so a refusal that follows a refusal extends the run.
      for (int l = 0; l < LANES; l++) begin
        if (rd_valid[l] && !rd_grant[l]) begin
          refusal_run[l] = rd_refused[l] ? refusal_run[l] + 1 : 1;
          read_refusals[l] = read_refusals[l] + 1;
          if (refusal_run[l] > longest_refusal_run[l]) longest_refusal_run[l] = refusal_run[l];
        end else begin
          refusal_run[l] = 0;
        end
      end

      rd_refused = rd_valid & ~rd_grant;
      wr_refused = wr_valid & ~wr_grant;
      refusals = refusals + $countones(rd_refused) + $countones(wr_refused);
    end else begin
      rd_refused = '0;
      wr_refused = '0;
      for (int l = 0; l < LANES; l++) refusal_run[l] = 0;
    end
    rd_bank_refused = rd_bank;
    rd_addr_refused = rd_addr;
    wr_bank_refused = wr_bank;
    wr_addr_refused = wr_addr;
    wr_data_refused = wr_data;
  end
endmodule

// While scan_en is high every clock gate passes its clock. The check sits on the kit's gate cell, which
// a flattened build keeps too. A gate is checked at each falling clk edge that ends a cycle with scan_en
// high at both its falling edges, so the test enable was high through the low phase before the rising
// edge, when the gate's latch is open.
module mmvd_gate_check (
  input logic clk,
  input logic gclk,
  input logic scan_en
);
  import mmvd_probe_pkg::*;

  bit scan_before = 1'b0;
  bit passed = 1'b0;

  initial gates = gates + 1;

  always @(posedge gclk) passed = 1'b1;

  always @(negedge clk) begin
    if (scan_before && scan_en === 1'b1) begin
      gate_checks = gate_checks + 1;
      if (!passed) fail($sformatf("%m: no rising edge on the gated clock in a clk cycle with scan_en high"));
    end
    scan_before = (scan_en === 1'b1);
    passed = 1'b0;
  end
endmodule

// One for each clock gate wrapper, present only where the design keeps its hierarchy
module mmvd_wrapper_mark;
  import mmvd_probe_pkg::*;

  initial wrappers = wrappers + 1;
endmodule

// What is bound, counts of the gate checks after each scan stretch, and a failure where a check that
// the build allows is missing. A flattened build has no bank arbiter to bind to, so the grant check
// runs only where the design keeps its hierarchy.
module mmvd_probe_report (
  input logic clk,
  input logic scan_en,
  input int   results,
  input int   cus
);
  import mmvd_probe_pkg::*;

  bit started = 1'b0;
  int scan_cycles = 0;
  bit case_done = 1'b0;
  int longest = 0;

  always @(posedge clk) begin
    if (!started) begin
      started = 1'b1;
      if (gates == 0) fail("no clock gate check is bound");
      if (wrappers > 0 && grant_checkers != 1) fail($sformatf("the design keeps its hierarchy and %0d bank grant checks are bound, expected 1", grant_checkers));
      if (wrappers > 0 && wrappers != gates) fail($sformatf("%0d clock gate wrappers and %0d gate cells checked", wrappers, gates));
      if (grant_checkers > 0) begin
        $display("[%0t] probes: %0d clock gates, bank grant check bound", $realtime, gates);
      end else begin
        $display("[%0t] probes: %0d clock gates, bank grant check not bound (flattened build, no bank arbiter)", $realtime, gates);
      end
    end
    if (scan_en === 1'b1) begin
      scan_cycles = scan_cycles + 1;
    end else if (scan_cycles > 0) begin
      if (scan_cycles >= 2 && gate_checks == 0) fail($sformatf("scan_en was high for %0d clk cycles and no clock gate was checked", scan_cycles));
      $display("[%0t] scan_en high for %0d clk cycles: %0d gate checks so far", $realtime, scan_cycles, gate_checks);
      scan_cycles = 0;
    end

    // Refusal runs, each time the bench's case has given all its results. They are printed here and
    // not at the end of the simulation, because the bench's last line must be its verdict.
    if (grant_checkers > 0 && cus > 0 && results == cus && !case_done) begin
      longest = 0;
      for (int l = 0; l < probe_lanes; l++) begin
        $display("[%0t] lane %0d: longest refusal run %0d, %0d reads refused", $realtime, l, longest_refusal_run[l], read_refusals[l]);
        if (longest_refusal_run[l] > longest) longest = longest_refusal_run[l];
      end
      $display("FIGURE longest_refusal_run %0d", longest);
    end
    case_done = cus > 0 && results == cus;
  end

  // Printed only on a failure, because the bench's last line must be its verdict
  final begin
    if (grant_checkers > 0 && grant_cycles == 0) $display("BENCH FAIL: the bank grant check saw no clk cycle outside reset");
    if ($test$plusargs("probe_counts")) begin
      $display("probe counts: %0d grant cycles, %0d refusals, %0d clock gates, %0d gate checks", grant_cycles, refusals, gates, gate_checks);
    end
  end
endmodule

bind mmvd_bank_arb mmvd_grant_check #(.LANES(LANES)) u_grant_check (
  .clk(clk),
  .core_rst(core_rst),
  .fill_valid(fill_valid),
  .fill_bank(fill_bank),
  .rd_valid(rd_valid),
  .rd_bank(rd_bank),
  .rd_addr(rd_addr),
  .rd_grant(rd_grant),
  .wr_valid(wr_valid),
  .wr_bank(wr_bank),
  .wr_addr(wr_addr),
  .wr_data(wr_data),
  .wr_grant(wr_grant)
);

bind ICGx1_ASAP7_75t_R mmvd_gate_check u_gate_check (
  .clk(CLK),
  .gclk(GCLK),
  .scan_en(mmvd_tb.scan_en)
);

bind mmvd_clock_gate mmvd_wrapper_mark u_wrapper_mark ();

bind mmvd_top mmvd_probe_report u_probe_report (
  .clk(clk),
  .scan_en(scan_en),
  .results(mmvd_tb.res_count),
  .cus(mmvd_tb.num_cus)
);
