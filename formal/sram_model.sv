module txp_sram_512x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] memory [512];
  logic        read_select;    // read enable at the macro
  logic [8:0]  read_addr;      // read address at the macro
  logic        read_pending;   // capture at the next edge
  logic [31:0] read_word;      // word held by the read latches

  // WRITE PORT
  always_ff @(posedge clk) begin
    if (wr_en) begin
      memory[wr_addr] <= wr_data;
    end
  end

  // READ ADDRESS REGISTER
  always_ff @(posedge clk) begin
    read_select <= rd_en;
    read_addr <= rd_addr;
    read_pending <= read_select;
  end

  // MACRO READ
  // The macro takes the address on the falling edge and drives the word to the read latches at the next rising
  // edge, so reading the array at that rising edge sees the same writes.
  always_ff @(posedge clk) begin
    if (read_select) begin
      read_word <= memory[read_addr];
    end
  end

  // CAPTURE REGISTER
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= read_word;
    end
  end

endmodule
