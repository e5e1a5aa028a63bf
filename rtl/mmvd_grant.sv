// Conflict check and fixed priority of the bank grant. The order within a bank is the fill, then the
// lanes' writes in lane order, then their reads in lane order. A lane's grant compares its bank with
// every request ahead of it, pair by pair, straight from the request registers, so it never waits for
// a bank's whole vector to resolve. The bank side gets each bank's vector of requests, and the arbiter
// takes the first one.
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
  output logic [BANKS-1:0][2*LANES:0]  bank_request
);

  logic                          fill_reference;
  logic [LANES-1:0][4:0]         write_target;
  logic [LANES-1:0]              read_in_range;
  logic [LANES-1:0]              write_in_range;
  logic [LANES-1:0]              read_fill_hit;
  logic [LANES-1:0][LANES-1:0]   read_write_hit;
  logic [LANES-1:0][LANES-1:0]   read_read_hit;
  logic [LANES-1:0][LANES-1:0]   write_write_hit;

  // Bank numbers as the bank registers count them
  assign fill_reference = fw_bank < 4'(FILT_BANK);

  for (genvar l = 0; l < LANES; l++) begin : g_target
    assign write_target[l] = 5'(FILT_BANK) + 5'(wr_bank[l]);
    assign read_in_range[l] = rd_bank[l] < 5'(BANKS);
    assign write_in_range[l] = wr_bank[l] < 3'(BANKS - FILT_BANK);
  end

  // Pairwise conflicts with the requests ahead
  for (genvar l = 0; l < LANES; l++) begin : g_conflict
    assign read_fill_hit[l] = fw_valid && fill_reference && (rd_bank[l] == 5'(fw_bank));

    for (genvar k = 0; k < LANES; k++) begin : g_other
      assign read_write_hit[l][k] = wr_valid[k] && (rd_bank[l] == write_target[k]);
      if (k < l) begin : g_ahead
        assign read_read_hit[l][k] = rd_valid[k] && (rd_bank[k] == rd_bank[l]);
        assign write_write_hit[l][k] = wr_valid[k] && (wr_bank[k] == wr_bank[l]);
      end else begin : g_behind
        assign read_read_hit[l][k] = 1'b0;
        assign write_write_hit[l][k] = 1'b0;
      end
    end

    assign rd_grant[l] = rd_valid[l] && read_in_range[l] && !read_fill_hit[l]
                      && !(|read_write_hit[l]) && !(|read_read_hit[l]);
    assign wr_grant[l] = wr_valid[l] && write_in_range[l] && !(|write_write_hit[l]);
  end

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
    assign bank_access[b] = |bank_request[b];
    assign bank_write[b] = |bank_request[b][LANES:0];
  end

endmodule
