// Conflict check and priority of the bank grant. The order within a bank is the fill, then the lanes'
// writes in lane order, then their reads by refusal age, the larger age first and equal ages in lane
// order. A lane's grant compares its bank with every request ahead of it, pair by pair, and each bank's
// vector of requests applies the same age order to the lanes that read it, both straight from the
// request registers and the ages, so no compare waits for another.
module mmvd_grant
  import mmvd_pkg::*;
(
  input  logic [LANES-1:0]             rd_valid,
  input  logic [LANES-1:0][4:0]        rd_bank,
  input  logic [LANES-1:0][1:0]        rd_age,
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
  logic [LANES-1:0][LANES-1:0]   age_ahead;
  logic [LANES-1:0]              read_fill_hit;
  logic [LANES-1:0][LANES-1:0]   read_write_hit;
  logic [LANES-1:0][LANES-1:0]   read_read_hit;
  logic [LANES-1:0][LANES-1:0]   write_write_hit;
  logic [BANKS-1:0][LANES-1:0]   bank_read;

  // Bank numbers as the bank registers count them
  assign fill_reference = fw_bank < 4'(FILT_BANK);

  for (genvar l = 0; l < LANES; l++) begin : g_target
    assign write_target[l] = 5'(FILT_BANK) + 5'(wr_bank[l]);
    assign read_in_range[l] = rd_bank[l] < 5'(BANKS);
    assign write_in_range[l] = wr_bank[l] < 3'(BANKS - FILT_BANK);
  end

  // Reads ahead by age: lane k's read comes before lane l's on a shared bank
  for (genvar l = 0; l < LANES; l++) begin : g_age
    for (genvar k = 0; k < LANES; k++) begin : g_other
      if (k < l) begin : g_lower
        assign age_ahead[l][k] = rd_age[k] >= rd_age[l];
      end else if (k > l) begin : g_higher
        assign age_ahead[l][k] = rd_age[k] > rd_age[l];
      end else begin : g_self
        assign age_ahead[l][k] = 1'b0;
      end
    end
  end

  // Pairwise conflicts with the requests ahead. The age order is total among the reads of one bank
  // number, so exactly one of them has no read ahead of it, and it is the only read that the bank
  // side offers. A lane-order read term would therefore never refuse a read that the age order
  // lets through, and is left out. A bank number past the last bank is refused by its range alone.
  for (genvar l = 0; l < LANES; l++) begin : g_conflict
    assign read_fill_hit[l] = fw_valid && fill_reference && (rd_bank[l] == 5'(fw_bank));

    for (genvar k = 0; k < LANES; k++) begin : g_other
      assign read_write_hit[l][k] = wr_valid[k] && (rd_bank[l] == write_target[k]);
      assign read_read_hit[l][k] = rd_valid[k] && (rd_bank[k] == rd_bank[l]) && age_ahead[l][k];
      if (k < l) begin : g_ahead
        assign write_write_hit[l][k] = wr_valid[k] && (wr_bank[k] == wr_bank[l]);
      end else begin : g_behind
        assign write_write_hit[l][k] = 1'b0;
      end
    end

    assign rd_grant[l] = rd_valid[l] && read_in_range[l] && !read_fill_hit[l]
                      && !(|read_write_hit[l]) && !(|read_read_hit[l]);
    assign wr_grant[l] = wr_valid[l] && write_in_range[l] && !(|write_write_hit[l]);
  end

  // Requests by bank, bit 0 fill, bits 1 to LANES writes, then the read that comes first by age
  for (genvar b = 0; b < BANKS; b++) begin : g_request
    for (genvar l = 0; l < LANES; l++) begin : g_read
      assign bank_read[b][l] = rd_valid[l] && (rd_bank[l] == 5'(b));
    end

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
      assign bank_request[b][1 + LANES + l] = bank_read[b][l] && !(|(bank_read[b] & age_ahead[l]));
    end
    assign bank_access[b] = |bank_request[b];
    assign bank_write[b] = |bank_request[b][LANES:0];
  end

endmodule
