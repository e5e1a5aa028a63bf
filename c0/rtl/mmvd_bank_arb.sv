// Bank arbiter. Each cycle it takes the fill word and every lane's read and write request, picks one
// access a bank through mmvd_grant, and loads the banks' enable, address and write-data registers,
// which reach the macros in the next cycle. The lanes see their grants in the request cycle, and a
// refused read comes again in the next with its refusal age one higher, which mmvd_grant puts first.
// The fill word is registered once more on its way in, with its bank decoded, so that each reference
// bank's data register loads straight from a register; the fill writer raises set_full one cycle later.
module mmvd_bank_arb
  import mmvd_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst,

  input  logic [LANES-1:0]       rd_valid,
  input  logic [LANES-1:0][4:0]  rd_bank,
  input  logic [LANES-1:0][7:0]  rd_addr,
  output logic [LANES-1:0]       rd_grant,
  input  logic [LANES-1:0]       wr_valid,
  input  logic [LANES-1:0][2:0]  wr_bank,
  input  logic [LANES-1:0][7:0]  wr_addr,
  input  logic [LANES-1:0][63:0] wr_data,
  output logic [LANES-1:0]       wr_grant,

  input  logic                   fw_valid,
  input  logic [3:0]             fw_bank,
  input  logic [7:0]             fw_addr,
  input  logic [63:0]            fw_data,

  output logic [BANKS-1:0]       bank_ce,
  output logic [BANKS-1:0]       bank_we,
  output logic [BANKS-1:0][7:0]  bank_addr,
  output logic [BANKS-1:0][63:0] bank_wdata,

  output logic [LANES-1:0]       xb_valid,
  output logic [LANES-1:0][4:0]  xb_bank
);

  localparam int REQUESTS = 1 + 2 * LANES;
  localparam int LEVELS = $clog2(REQUESTS);
  localparam int SLOTS = 1 << LEVELS;
  localparam logic [REQUESTS-1:0] WRITES = ((REQUESTS'(1) << LANES) - REQUESTS'(1)) << 1;

  logic [BANKS-1:0]                bank_access;
  logic [BANKS-1:0]                bank_write;
  logic [BANKS-1:0][REQUESTS-1:0]  bank_request;
  logic [REQUESTS-1:0][63:0]       requester_address;
  logic [REQUESTS-1:0][63:0]       requester_data;
  logic                            fill_valid;
  logic [3:0]                      fill_bank;
  logic [7:0]                      fill_addr;
  logic [63:0]                     fill_data;
  logic [FILT_BANK-1:0]            fill_load;
  logic [LANES-1:0][1:0]           read_age;

  // Value of the first requester of a vector, as a balanced tree of 2:1 selects. The late requests
  // then pass about LEVELS selects, where a one-hot winner would add a prefix OR and a wide AND-OR.
  function automatic logic [63:0] first_value(input logic [REQUESTS-1:0] request,
                                              input logic [REQUESTS-1:0][63:0] value);
    logic [SLOTS-1:0] any;
    logic [SLOTS-1:0][63:0] pick;
    any = SLOTS'(request);
    pick = '0;
    pick[REQUESTS-1:0] = value;
    for (int level = 0; level < LEVELS; level++) begin
      for (int node = 0; node < (SLOTS >> (level + 1)); node++) begin
        pick[node] = any[2 * node] ? pick[2 * node] : pick[2 * node + 1];
        any[node] = any[2 * node] || any[2 * node + 1];
      end
    end
    return pick[0];
  endfunction

  // Fill request stage. fill_load[b] equals the fill's request to bank b in the next cycle, which the
  // fill always wins.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      fill_valid <= 1'b0;
      fill_load <= '0;
    end else begin
      fill_valid <= fw_valid;
      for (int b = 0; b < FILT_BANK; b++) begin
        fill_load[b] <= fw_valid && (fw_bank == 4'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fw_valid) begin
      fill_bank <= fw_bank;
      fill_addr <= fw_addr;
      fill_data <= fw_data;
    end
  end

  // Refusal age of each lane's read, held at 3
  for (genvar l = 0; l < LANES; l++) begin : g_read_age
    always_ff @(posedge clk) begin
      if (core_rst) begin
        read_age[l] <= 2'd0;
      end else if (rd_valid[l] && !rd_grant[l]) begin
        read_age[l] <= {read_age[l][1] || read_age[l][0], read_age[l][1] || !read_age[l][0]};
      end else begin
        read_age[l] <= 2'd0;
      end
    end
  end

  mmvd_grant u_grant (
    .rd_valid(rd_valid),
    .rd_bank(rd_bank),
    .rd_age(read_age),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .fw_valid(fill_valid),
    .fw_bank(fill_bank),
    .rd_grant(rd_grant),
    .wr_grant(wr_grant),
    .bank_access(bank_access),
    .bank_write(bank_write),
    .bank_request(bank_request)
  );

  // Requesters' addresses and write data, in the order of the request vectors
  assign requester_address[0] = 64'(fill_addr);
  assign requester_data[0] = '0;
  for (genvar l = 0; l < LANES; l++) begin : g_requester
    assign requester_address[1 + l] = 64'(wr_addr[l]);
    assign requester_address[1 + LANES + l] = 64'(rd_addr[l]);
    assign requester_data[1 + l] = wr_data[l];
    assign requester_data[1 + LANES + l] = '0;
  end

  // Enables
  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= bank_access;
      bank_we <= bank_write;
    end
  end

  // Addresses, held while a bank is idle
  for (genvar b = 0; b < BANKS; b++) begin : g_address
    logic [7:0] address_next;

    assign address_next = 8'(first_value(bank_request[b], requester_address));

    always_ff @(posedge clk) begin
      if (bank_access[b]) begin
        bank_addr[b] <= address_next;
      end
    end
  end

  // Fill data, one register a reference bank. A register shared by a set's six banks spanned
  // 140 um or more of wire to their pins, so each bank gets its own, placed beside it.
  for (genvar b = 0; b < FILT_BANK; b++) begin : g_reference_data
    always_ff @(posedge clk) begin
      if (fill_load[b]) begin
        bank_wdata[b] <= fill_data;
      end
    end
  end

  // Lane write data into the filtered banks. These registers load every cycle, because the banks
  // read them only in a cycle that writes, and a load enable would put one more select with a
  // fanout of 64 into the grant loop.
  for (genvar b = FILT_BANK; b < BANKS; b++) begin : g_filtered_data
    always_ff @(posedge clk) begin
      bank_wdata[b] <= first_value(bank_request[b] & WRITES, requester_data);
    end
  end

  // Read grants toward the crossbar
  always_ff @(posedge clk) begin
    if (core_rst) begin
      xb_valid <= '0;
    end else begin
      xb_valid <= rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    xb_bank <= rd_bank;
  end

  // A lane never reads a reference set while the fill writer is loading it.
  for (genvar l = 0; l < LANES; l++) begin : g_check
    logic read_reference;
    logic same_set;

    assign read_reference = rd_valid[l] && (rd_bank[l] < 5'(FILT_BANK));
    assign same_set = (rd_bank[l] >= 5'(SET1_BANK)) == (fill_bank >= 4'(SET1_BANK));

    fill_against_read: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      !(fill_valid && read_reference && same_set));
  end

  for (genvar b = 0; b < FILT_BANK; b++) begin : g_fill_check
    fill_load_is_request: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      fill_load[b] == bank_request[b][0]);
  end

endmodule
