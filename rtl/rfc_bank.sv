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

  // MACRO CLOCK GATE
  // The macros are clocked only at the edges at which they act, which are the
  // edges that find the enable register set. The gate latches its enable while
  // the clock is low, so the register settles a cycle ahead of the edge. In
  // scan shift the test enable opens the gate, and the wrapper holds the
  // macros' enables off, so a shift never reads or writes them.
  logic macro_clk;

  rfc_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (ce_q),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // MACROS
  logic [255:0] macro_rdata;

  rfc_sram u_sram_low (
    .clk     (macro_clk),
    .scan_en (scan_en),
    .ce      (ce_q),
    .we      (we_q),
    .addr    (row_q),
    .wdata   (wdata[127:0]),
    .rdata   (macro_rdata[127:0])
  );

  rfc_sram u_sram_high (
    .clk     (macro_clk),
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

  // ASSERTIONS
  // The macro clock gate is open at an edge exactly when the bank was asked
  // to read or drain in the cycle before, so no access meets a closed gate and
  // no idle edge reaches the macros. It is closed at the first edge after a
  // reset. Every edge at a macro clock pin finds the enable register set, or
  // scan shift on. The checks are off until the bank's reset has been seen
  // high.
  logic checks_off;

  assign checks_off = rst_n !== 1'b1;

  a_gate_open_for_access: assert property (@(posedge clk) disable iff (checks_off)
    $past(rst_n) |-> (u_macro_gate.enable == ($past(read_next) | $past(write_next))))
    else $error("macro clock gate enable differs from the access asked for");

  a_gate_closed_after_reset: assert property (@(posedge clk) disable iff (checks_off)
    !$past(rst_n) |-> !u_macro_gate.enable)
    else $error("macro clock gate open at the first edge after reset");

  a_no_idle_edge_low: assert property (@(posedge u_sram_low.clk) disable iff (checks_off)
    ce_q | scan_en)
    else $error("macro clock edge without an access");

  a_no_idle_edge_high: assert property (@(posedge u_sram_high.clk) disable iff (checks_off)
    ce_q | scan_en)
    else $error("macro clock edge without an access");

endmodule
