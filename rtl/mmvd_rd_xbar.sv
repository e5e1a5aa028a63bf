// Read crossbar from the banks to the lanes. Each bank output is registered first, behind a clock
// gate opened by the bank's read in the cycle before. A 6:1 register for each set group and lane then
// picks the lane's bank within the group, and the lane's 3:1 register picks the group, so a word
// granted in cycle t reaches its lane in cycle t + RD_LATENCY.
module mmvd_rd_xbar
  import mmvd_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   scan_en,
  input  logic [BANKS-1:0][63:0] bank_rdata,
  input  logic [BANKS-1:0]       bank_ce,
  input  logic [BANKS-1:0]       bank_we,
  input  logic [LANES-1:0]       xb_valid,
  input  logic [LANES-1:0][4:0]  xb_bank,
  output logic [LANES-1:0]       rd_data_valid,
  output logic [LANES-1:0][63:0] rd_data
);

  localparam int GROUPS = 3;
  localparam int GROUP_BANKS = 6;

  logic [BANKS-1:0]                   bank_read;
  logic [BANKS-1:0]                   bank_gclk;
  logic [BANKS-1:0][63:0]             bank_out;
  logic [LANES-1:0][GROUP_BANKS-1:0]  member_next;
  logic [LANES-1:0][GROUPS-1:0]       group_next;
  logic [LANES-1:0][GROUP_BANKS-1:0]  member_macro;
  logic [LANES-1:0][GROUPS-1:0]       group_macro;
  logic [LANES-1:0]                   valid_macro;
  logic [LANES-1:0][GROUP_BANKS-1:0]  member_out;
  logic [LANES-1:0][GROUPS-1:0]       group_out;
  logic [LANES-1:0]                   valid_out;
  logic [LANES-1:0][GROUPS-1:0]       group_set;
  logic [LANES-1:0]                   valid_set;
  logic [GROUPS-1:0][LANES-1:0][63:0] set_data;

  // Bank output registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_read <= '0;
    end else begin
      bank_read <= bank_ce & ~bank_we;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mmvd_clock_gate u_cg (
      .clk(clk),
      .enable(bank_read[b]),
      .test_enable(scan_en),
      .gclk(bank_gclk[b])
    );

    always_ff @(posedge bank_gclk[b]) begin
      bank_out[b] <= bank_rdata[b];
    end
  end

  // Lane selects, decoded while the banks are accessed
  for (genvar l = 0; l < LANES; l++) begin : g_select
    for (genvar i = 0; i < GROUP_BANKS; i++) begin : g_member
      assign member_next[l][i] = (xb_bank[l] == 5'(i))
                              || (xb_bank[l] == 5'(i + GROUP_BANKS))
                              || (xb_bank[l] == 5'(i + 2 * GROUP_BANKS));
    end
    assign group_next[l][0] = xb_bank[l] < 5'(SET1_BANK);
    assign group_next[l][1] = (xb_bank[l] >= 5'(SET1_BANK)) && (xb_bank[l] < 5'(FILT_BANK));
    assign group_next[l][2] = xb_bank[l] >= 5'(FILT_BANK);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid_macro <= '0;
      valid_out <= '0;
      valid_set <= '0;
      rd_data_valid <= '0;
    end else begin
      valid_macro <= xb_valid;
      valid_out <= valid_macro;
      valid_set <= valid_out;
      rd_data_valid <= valid_set;
    end
  end

  always_ff @(posedge clk) begin
    member_macro <= member_next;
    group_macro <= group_next;
    member_out <= member_macro;
    group_out <= group_macro;
    group_set <= group_out;
  end

  // Set group registers, 6:1
  for (genvar g = 0; g < GROUPS; g++) begin : g_set
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [GROUP_BANKS-1:0][63:0] member_data;
      logic [63:0]                  selected;

      for (genvar i = 0; i < GROUP_BANKS; i++) begin : g_member
        assign member_data[i] = {64{member_out[l][i]}} & bank_out[g * GROUP_BANKS + i];
      end

      always_comb begin
        selected = '0;
        for (int i = 0; i < GROUP_BANKS; i++) begin
          selected = selected | member_data[i];
        end
      end

      always_ff @(posedge clk) begin
        set_data[g][l] <= selected;
      end
    end
  end

  // Lane registers, 3:1
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [63:0] selected;

    assign selected = ({64{group_set[l][0]}} & set_data[0][l])
                    | ({64{group_set[l][1]}} & set_data[1][l])
                    | ({64{group_set[l][2]}} & set_data[2][l]);

    always_ff @(posedge clk) begin
      rd_data[l] <= selected;
    end
  end

endmodule
