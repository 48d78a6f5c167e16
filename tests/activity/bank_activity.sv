// Bank activity monitor for the sustained workload.
// Bound into every bank beside the locked testbench, it counts the core
// clock cycles after the bank's reset in which the bank is asked to read,
// asked to drain, and in which its macros act (the macro clock is needed
// at an edge exactly when the enable register is set). Each bank prints one
// line when the simulation ends; scripts/bank_activity.py reads them.
module bank_activity (
  input logic clk,
  input logic rst_n,
  input logic read_next,
  input logic write_next,
  input logic ce_q,
  input logic we_q
);

  longint unsigned cycles;
  longint unsigned reads;
  longint unsigned drains;
  longint unsigned macro_edges;
  longint unsigned macro_reads;
  longint unsigned macro_writes;

  initial begin
    cycles = 0;
    reads = 0;
    drains = 0;
    macro_edges = 0;
    macro_reads = 0;
    macro_writes = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      reads <= reads + longint'(read_next);
      drains <= drains + longint'(write_next);
      macro_edges <= macro_edges + longint'(ce_q);
      macro_reads <= macro_reads + longint'(ce_q & ~we_q);
      macro_writes <= macro_writes + longint'(ce_q & we_q);
    end
  end

  final begin
    $display("BANK ACTIVITY %m cycles=%0d reads=%0d drains=%0d macro_edges=%0d macro_reads=%0d macro_writes=%0d",
      cycles, reads, drains, macro_edges, macro_reads, macro_writes);
  end

endmodule

bind rfc_bank bank_activity u_bank_activity (
  .clk        (clk),
  .rst_n      (rst_n),
  .read_next  (read_next),
  .write_next (write_next),
  .ce_q       (ce_q),
  .we_q       (we_q)
);
