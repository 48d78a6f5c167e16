// Staging registers, operand crossbar with bypass and operand registers.
module rfc_xbar #(
  parameter int WBB_ENTRIES = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [7:0][255:0]             bank_data,
  input  logic [WBB_ENTRIES-1:0][255:0] buf_data,
  input  logic [2:0][255:0]             hit_data,

  input  logic [2:0]                    stage1_load,
  input  logic [2:0]                    stage1_fill,
  input  logic [2:0]                    stage2_load,
  input  logic [2:0]                    stage2_fill,
  input  logic [2:0]                    stage2_save,
  input  logic [2:0][7:0]               bank_sel,
  input  logic [2:0]                    stage_sel,
  input  logic [2:0][WBB_ENTRIES-1:0]   buf_sel,
  input  logic [7:0]                    fill_bank,
  output logic [255:0]                  fill_data,

  input  logic                          out_load,
  input  logic [4:0]                    out_warp,
  input  logic [5:0]                    out_dst,
  output logic                          opnd_valid,
  output logic [4:0]                    opnd_warp,
  output logic [5:0]                    opnd_dst,
  output logic [2:0][255:0]             opnd_data
);

  // FILL DATA
  always_comb begin
    fill_data = '0;
    for (int b = 0; b < 8; b++) begin
      fill_data = fill_data | (bank_data[b] & {256{fill_bank[b]}});
    end
  end

  // CROSSBAR
  logic [2:0][255:0] stage2_q;
  logic [2:0][255:0] xb_data;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      xb_data[s] = stage2_q[s] & {256{stage_sel[s]}};
      for (int b = 0; b < 8; b++) begin
        xb_data[s] = xb_data[s] | (bank_data[b] & {256{bank_sel[s][b]}});
      end
      for (int b = 0; b < WBB_ENTRIES; b++) begin
        xb_data[s] = xb_data[s] | (buf_data[b] & {256{buf_sel[s][b]}});
      end
    end
  end

  // STAGING REGISTERS
  logic [2:0][255:0] stage1_q;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic stage1_clk;
    logic stage2_clk;

    rfc_clock_gate u_stage1_gate (
      .clk       (clk),
      .enable    (stage1_load[s]),
      .scan_en   (scan_en),
      .gated_clk (stage1_clk)
    );

    logic [255:0] stage1_data_q;
    logic [255:0] stage2_data_q;

    always_ff @(posedge stage1_clk) begin
      stage1_data_q <= stage1_fill[s] ? fill_data : hit_data[s];
    end

    assign stage1_q[s] = stage1_data_q;

    // An earlier round's bank data is parked in the second stage
    rfc_clock_gate u_stage2_gate (
      .clk       (clk),
      .enable    (stage2_load[s] | stage2_save[s]),
      .scan_en   (scan_en),
      .gated_clk (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
      if (stage2_save[s]) begin
        stage2_data_q <= xb_data[s];
      end else if (stage2_fill[s]) begin
        stage2_data_q <= fill_data;
      end else begin
        stage2_data_q <= stage1_q[s];
      end
    end

    assign stage2_q[s] = stage2_data_q;
  end

  // OPERAND REGISTERS
  logic out_clk;

  rfc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    opnd_warp <= out_warp;
    opnd_dst <= out_dst;
    opnd_data <= xb_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opnd_valid <= 1'b0;
    end else begin
      opnd_valid <= out_load;
    end
  end

endmodule
