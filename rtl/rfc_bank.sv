// One register file bank: two SRAM halves with their address and read data registers.
module rfc_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_next,     // read in the next cycle
  input  logic         write_next,    // drain write in the next cycle
  input  logic [7:0]   row_next,
  input  logic [255:0] wdata,         // write data register, valid in the write cycle
  output logic [255:0] rdata          // bank read register
);

  // ADDRESS AND ENABLE REGISTERS
  logic       ce_q;
  logic       we_q;
  logic [7:0] row_q;
  logic       read_q;                 // macro read data arrives in this cycle

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q   <= 1'b0;
      we_q   <= 1'b0;
      read_q <= 1'b0;
    end else begin
      ce_q   <= read_next | write_next;
      we_q   <= write_next;
      read_q <= ce_q & ~we_q;
    end
  end

  always_ff @(posedge clk) begin
    row_q <= row_next;
  end

  // MACROS
  logic [255:0] macro_rdata;

  rfc_sram u_sram_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_q),
    .we      (we_q),
    .addr    (row_q),
    .wdata   (wdata[127:0]),
    .rdata   (macro_rdata[127:0])
  );

  rfc_sram u_sram_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_q),
    .we      (we_q),
    .addr    (row_q),
    .wdata   (wdata[255:128]),
    .rdata   (macro_rdata[255:128])
  );

  // READ DATA REGISTER
  logic read_clk;

  rfc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
