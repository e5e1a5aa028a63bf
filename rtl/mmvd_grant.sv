// Conflict check and fixed priority of the bank grant. Every bank gets a one-hot vector of its
// requesters (fill, then the lanes' writes in lane order, then their reads in lane order), and a
// requester wins when no earlier bit of its bank's vector is set. Each lane's grant is the OR of its
// winning bits over the banks, so no path runs from one lane's decision to the next.
module mmvd_grant
  import mmvd_pkg::*;
(
  input  logic [LANES-1:0]             rd_valid,
  input  logic [LANES-1:0][4:0]        rd_bank,
  input  logic [LANES-1:0]             wr_valid,
  input  logic [LANES-1:0][2:0]        wr_bank,
  input  logic                         fw_valid,
  input  logic [3:0]                   fw_bank,
  output logic [LANES-1:0]             rd_grant,
  output logic [LANES-1:0]             wr_grant,
  output logic [BANKS-1:0]             bank_access,
  output logic [BANKS-1:0]             bank_write,
  output logic [BANKS-1:0][2*LANES:0]  bank_winner
);

  localparam int REQUESTS = 1 + 2 * LANES;

  logic [BANKS-1:0][REQUESTS-1:0] bank_request;
  logic [LANES-1:0][BANKS-1:0]    read_won;
  logic [LANES-1:0][BANKS-1:0]    write_won;

  // Requests by bank, bit 0 fill, bits 1 to LANES writes, then reads
  for (genvar b = 0; b < BANKS; b++) begin : g_request
    if (b < FILT_BANK) begin : g_reference
      assign bank_request[b][0] = fw_valid && (fw_bank == 4'(b));
    end else begin : g_filtered
      assign bank_request[b][0] = 1'b0;
    end
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      if (b < FILT_BANK) begin : g_reference
        assign bank_request[b][1 + l] = 1'b0;
      end else begin : g_filtered
        assign bank_request[b][1 + l] = wr_valid[l] && (wr_bank[l] == 3'(b - FILT_BANK));
      end
      assign bank_request[b][1 + LANES + l] = rd_valid[l] && (rd_bank[l] == 5'(b));
    end
  end

  // Fixed priority within each bank
  for (genvar b = 0; b < BANKS; b++) begin : g_priority
    assign bank_winner[b][0] = bank_request[b][0];
    for (genvar i = 1; i < REQUESTS; i++) begin : g_bit
      assign bank_winner[b][i] = bank_request[b][i] && !(|bank_request[b][i-1:0]);
    end
    assign bank_access[b] = |bank_request[b];
    assign bank_write[b] = |bank_request[b][LANES:0];
  end

  // Grants back to the lanes
  for (genvar l = 0; l < LANES; l++) begin : g_grant
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign write_won[l][b] = bank_winner[b][1 + l];
      assign read_won[l][b] = bank_winner[b][1 + LANES + l];
    end
    assign wr_grant[l] = |write_won[l];
    assign rd_grant[l] = |read_won[l];
  end

endmodule
