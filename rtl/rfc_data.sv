// Data array of the operand cache with the result data registers.
module rfc_data #(
  parameter int ENTRIES = 12
) (
  input  logic                    clk,
  input  logic                    scan_en,

  input  logic [255:0]            lres_data,
  input  logic [255:0]            ldr_data,
  input  logic                    lres_take,
  input  logic                    ldr_take,

  input  logic [ENTRIES-1:0]      lres_write,
  input  logic [ENTRIES-1:0]      ldr_write,
  input  logic [ENTRIES-1:0]      fill_write,
  input  logic [255:0]            fill_data,

  input  logic [2:0][ENTRIES-1:0] hit_read,
  output logic [2:0][255:0]       hit_data,
  input  logic [ENTRIES-1:0]      victim_read,
  output logic [255:0]            victim_data
);

  // RESULT PIN REGISTERS
  logic [255:0] lres_pin_q;
  logic [255:0] ldr_pin_q;

  always_ff @(posedge clk) begin
    lres_pin_q <= lres_data;
    ldr_pin_q <= ldr_data;
  end

  // R2 DATA REGISTERS
  logic         lres_r2_clk;
  logic         ldr_r2_clk;
  logic [255:0] lres_r2_q;
  logic [255:0] ldr_r2_q;

  rfc_clock_gate u_lres_gate (
    .clk       (clk),
    .enable    (lres_take),
    .scan_en   (scan_en),
    .gated_clk (lres_r2_clk)
  );

  rfc_clock_gate u_ldr_gate (
    .clk       (clk),
    .enable    (ldr_take),
    .scan_en   (scan_en),
    .gated_clk (ldr_r2_clk)
  );

  always_ff @(posedge lres_r2_clk) begin
    lres_r2_q <= lres_pin_q;
  end

  always_ff @(posedge ldr_r2_clk) begin
    ldr_r2_q <= ldr_pin_q;
  end

  // ENTRIES
  logic [ENTRIES-1:0][255:0] entry_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    rfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (lres_write[e] | ldr_write[e] | fill_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [255:0] data_q;

    always_ff @(posedge entry_clk) begin
      data_q <= (lres_r2_q & {256{lres_write[e]}}) |
                (ldr_r2_q & {256{ldr_write[e]}}) |
                (fill_data & {256{fill_write[e]}});
    end

    assign entry_q[e] = data_q;
  end

  // READ PORTS
  always_comb begin
    hit_data = '0;
    victim_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int s = 0; s < 3; s++) begin
        hit_data[s] = hit_data[s] | (entry_q[e] & {256{hit_read[s][e]}});
      end
      victim_data = victim_data | (entry_q[e] & {256{victim_read[e]}});
    end
  end

endmodule
