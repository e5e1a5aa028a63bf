// Original writer. Rows of CU m are written into original bank m mod 2, three words a row, and once
// the SATD unit's copy m mod 2 has been retired the bank's 48 words are read back in order and
// written into that copy. Writing one bank and copying the other can run in the same cycles.
module mmvd_org_wr (
  input  logic             clk,
  input  logic             core_rst,

  input  logic             row_valid,
  input  logic [159:0]     row_data,
  output logic             row_ready,

  output logic [1:0]       ob_ce,
  output logic [1:0]       ob_we,
  output logic [1:0][6:0]  ob_addr,
  output logic [1:0][63:0] ob_wdata,
  input  logic [1:0][63:0] ob_rdata,

  output logic             org_we,
  output logic             org_slot,
  output logic [5:0]       org_word,
  output logic [63:0]      org_data,
  output logic [1:0]       copy_ready,
  input  logic [1:0]       cu_retire
);

  localparam logic [5:0] LAST_WORD = 6'd47;

  logic        write_bank;
  logic [5:0]  write_word;
  logic [1:0]  row_part;
  logic        write;
  logic [63:0] part_data;
  logic [63:0] write_data;
  logic [1:0]  bank_full;
  logic        copy_bank;
  logic        copy_active;
  logic [5:0]  copy_word;
  logic        copy_start;
  logic        read_pending;
  logic        read_slot;
  logic [5:0]  read_word;
  logic        return_valid;
  logic        return_slot;
  logic [5:0]  return_word;

  // Row into the bank, three words a row
  assign write = row_valid && !bank_full[write_bank];
  assign row_ready = write && (row_part == 2'd2);

  always_comb begin
    case (row_part)
      2'd0: part_data = {4'd0, row_data[59:0]};
      2'd1: part_data = {4'd0, row_data[119:60]};
      default: part_data = {24'd0, row_data[159:120]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_bank <= 1'b0;
      write_word <= '0;
      row_part <= '0;
    end else if (write) begin
      row_part <= (row_part == 2'd2) ? 2'd0 : row_part + 2'd1;
      if (write_word == LAST_WORD) begin
        write_word <= '0;
        write_bank <= !write_bank;
      end else begin
        write_word <= write_word + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      write_data <= part_data;
    end
  end

  // Copy into the SATD unit once its copy is free
  // One copy serves both slots: a copy starts only once the one before has been read back and
  // its CU retired.
  assign copy_start = !copy_active && !read_pending && !return_valid && !org_we
                      && bank_full[copy_bank] && copy_ready == 2'b00;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      copy_bank <= 1'b0;
      copy_active <= 1'b0;
      copy_word <= '0;
    end else if (copy_start) begin
      copy_active <= 1'b1;
      copy_word <= '0;
    end else if (copy_active) begin
      if (copy_word == LAST_WORD) begin
        copy_active <= 1'b0;
        copy_bank <= !copy_bank;
      end else begin
        copy_word <= copy_word + 6'd1;
      end
    end
  end

  // A bank is full from its last row write until its last read back.
  for (genvar p = 0; p < 2; p++) begin : g_bank
    always_ff @(posedge clk) begin
      if (core_rst) begin
        bank_full[p] <= 1'b0;
      end else if (write && (write_bank == 1'(p)) && (write_word == LAST_WORD)) begin
        bank_full[p] <= 1'b1;
      end else if (copy_active && (copy_bank == 1'(p)) && (copy_word == LAST_WORD)) begin
        bank_full[p] <= 1'b0;
      end
    end

    // Bank access registers
    always_ff @(posedge clk) begin
      if (core_rst) begin
        ob_ce[p] <= 1'b0;
        ob_we[p] <= 1'b0;
      end else begin
        ob_ce[p] <= (copy_active && (copy_bank == 1'(p))) || (write && (write_bank == 1'(p)));
        ob_we[p] <= write && (write_bank == 1'(p));
      end
    end

    always_ff @(posedge clk) begin
      if (copy_active && (copy_bank == 1'(p))) begin
        ob_addr[p] <= {1'b0, copy_word};
      end else if (write && (write_bank == 1'(p))) begin
        ob_addr[p] <= {1'b0, write_word};
      end
    end

    assign ob_wdata[p] = write_data;

    // Copy state toward the sequencer, held until the cost unit retires the CU
    always_ff @(posedge clk) begin
      if (core_rst) begin
        copy_ready[p] <= 1'b0;
      end else if (org_we && (org_slot == 1'(p)) && (org_word == LAST_WORD)) begin
        copy_ready[p] <= 1'b1;
      end else if (cu_retire[p]) begin
        copy_ready[p] <= 1'b0;
      end
    end

    retire_when_ready: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      cu_retire[p] |-> copy_ready[p]);
  end

  // Read data two cycles after the access register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_pending <= 1'b0;
      return_valid <= 1'b0;
      org_we <= 1'b0;
    end else begin
      read_pending <= copy_active;
      return_valid <= read_pending;
      org_we <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= copy_bank;
    read_word <= copy_word;
    return_slot <= read_slot;
    return_word <= read_word;
    org_slot <= return_slot;
    org_word <= return_word;
  end

  always_ff @(posedge clk) begin
    org_data <= ob_rdata[return_slot];
  end

endmodule
