// Bank arbiter. Each cycle it takes the fill word and every lane's read and write request, picks one
// access a bank through mmvd_grant, and loads the banks' enable, address and write-data registers,
// which reach the macros in the next cycle. The lanes see their grants in the request cycle, and the
// read grants move on to the read crossbar one cycle later.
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

  logic [BANKS-1:0]                bank_access;
  logic [BANKS-1:0]                bank_write;
  logic [BANKS-1:0][REQUESTS-1:0]  bank_winner;
  logic [7:0][REQUESTS-1:0]        address_bit;
  logic [63:0][LANES-1:0]          write_data_bit;
  logic [BANKS-1:0][7:0]           address_next;
  logic [1:0][63:0]                set_wdata;
  logic [1:0]                      fill_set;

  mmvd_grant u_grant (
    .rd_valid(rd_valid),
    .rd_bank(rd_bank),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .fw_valid(fw_valid),
    .fw_bank(fw_bank),
    .rd_grant(rd_grant),
    .wr_grant(wr_grant),
    .bank_access(bank_access),
    .bank_write(bank_write),
    .bank_winner(bank_winner)
  );

  // Requester addresses by bit, in the order of the winner vectors
  for (genvar j = 0; j < 8; j++) begin : g_address_bit
    assign address_bit[j][0] = fw_addr[j];
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign address_bit[j][1 + l] = wr_addr[l][j];
      assign address_bit[j][1 + LANES + l] = rd_addr[l][j];
    end
  end

  for (genvar j = 0; j < 64; j++) begin : g_data_bit
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign write_data_bit[j][l] = wr_data[l][j];
    end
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
    for (genvar j = 0; j < 8; j++) begin : g_bit
      assign address_next[b][j] = |(bank_winner[b] & address_bit[j]);
    end

    always_ff @(posedge clk) begin
      if (bank_access[b]) begin
        bank_addr[b] <= address_next[b];
      end
    end
  end

  // Fill data, one register a reference set
  assign fill_set[0] = fw_valid && (fw_bank < 4'(SET1_BANK));
  assign fill_set[1] = fw_valid && (fw_bank >= 4'(SET1_BANK));

  for (genvar s = 0; s < 2; s++) begin : g_fill_data
    always_ff @(posedge clk) begin
      if (fill_set[s]) begin
        set_wdata[s] <= fw_data;
      end
    end
  end

  for (genvar b = 0; b < FILT_BANK; b++) begin : g_reference_data
    assign bank_wdata[b] = set_wdata[b / SET1_BANK];
  end

  // Lane write data into the filtered banks
  for (genvar b = FILT_BANK; b < BANKS; b++) begin : g_filtered_data
    logic [63:0] data_next;

    for (genvar j = 0; j < 64; j++) begin : g_bit
      assign data_next[j] = |(bank_winner[b][LANES:1] & write_data_bit[j]);
    end

    always_ff @(posedge clk) begin
      if (bank_write[b]) begin
        bank_wdata[b] <= data_next;
      end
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
    assign same_set = (rd_bank[l] >= 5'(SET1_BANK)) == (fw_bank >= 4'(SET1_BANK));

    fill_against_read: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      !(fw_valid && read_reference && same_set));
  end

endmodule
