// Releases both resets from an unknown start and watches the control outputs.
`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CLK_PERIOD = 1.25ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam int RESET_CYCLES = 4;       // shortest reset the interface allows
  localparam int SETTLE_CYCLES = 4;      // synchronizer and first response
  localparam int WATCH_CYCLES = 32;      // pclk cycles

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  wire iss_ready;
  wire opnd_valid;
  wire lres_ready;
  wire ldr_ready;
  wire apb_pready;
  wire apb_pslverr;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // DESIGN UNDER TEST
  rfc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .iss_valid   (1'b0),
    .iss_ready   (iss_ready),
    .iss_warp    ('0),
    .iss_src0    ('0),
    .iss_src1    ('0),
    .iss_src2    ('0),
    .iss_src_en  ('0),
    .iss_dst     ('0),
    .iss_reuse   ('0),
    .iss_lane    (1'b0),
    .opnd_valid  (opnd_valid),
    .opnd_warp   (),
    .opnd_dst    (),
    .opnd_data0  (),
    .opnd_data1  (),
    .opnd_data2  (),
    .lres_valid  (1'b0),
    .lres_ready  (lres_ready),
    .lres_warp   ('0),
    .lres_reg    ('0),
    .lres_data   ('0),
    .ldr_valid   (1'b0),
    .ldr_ready   (ldr_ready),
    .ldr_warp    ('0),
    .ldr_reg     ('0),
    .ldr_data    ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  // RESETS
  // Every output flop must start unknown, or the run proves nothing.
  bit started_unknown;

  initial begin
    #(CLK_PERIOD / 4);
    started_unknown = $isunknown(iss_ready) && $isunknown(apb_pready);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD / 4) presetn = 1'b1;
  end

  // SAMPLING
  // Each output is sampled in the middle of the cycle of its own clock,
  // from SETTLE_CYCLES after its own reset is released.
  localparam int CORE_OUTPUTS = 4;
  localparam int APB_OUTPUTS = 2;
  int unknown [CORE_OUTPUTS + APB_OUTPUTS] = '{default: 0};
  int samples [CORE_OUTPUTS + APB_OUTPUTS] = '{default: 0};
  bit watching = 1'b1;

  initial begin
    wait (rst_n);
    repeat (SETTLE_CYCLES) @(posedge clk);
    while (watching) begin
      @(negedge clk);
      for (int output_index = 0; output_index < CORE_OUTPUTS; output_index++) begin
        samples[output_index]++;
        if ($isunknown(control_output(output_index))) begin
          unknown[output_index]++;
        end
      end
    end
  end

  initial begin
    wait (presetn);
    repeat (SETTLE_CYCLES) @(posedge pclk);
    while (watching) begin
      @(negedge pclk);
      for (int output_index = CORE_OUTPUTS; output_index < CORE_OUTPUTS + APB_OUTPUTS; output_index++) begin
        samples[output_index]++;
        if ($isunknown(control_output(output_index))) begin
          unknown[output_index]++;
        end
      end
    end
  end

  function automatic logic control_output(int output_index);
    case (output_index)
      0: return iss_ready;
      1: return opnd_valid;
      2: return lres_ready;
      3: return ldr_ready;
      4: return apb_pready;
      default: return apb_pslverr;
    endcase
  endfunction

  function automatic string output_name(int output_index);
    case (output_index)
      0: return "iss_ready";
      1: return "opnd_valid";
      2: return "lres_ready";
      3: return "ldr_ready";
      4: return "apb_pready";
      default: return "apb_pslverr";
    endcase
  endfunction

  // VERDICT
  initial begin
    int failed;
    wait (rst_n && presetn);
    repeat (SETTLE_CYCLES + WATCH_CYCLES) @(posedge pclk);
    watching = 1'b0;
    #(PCLK_PERIOD);
    failed = 0;
    foreach (unknown[output_index]) begin
      $display("%s %b, unknown in %0d of %0d samples", output_name(output_index), control_output(output_index),
               unknown[output_index], samples[output_index]);
      if (unknown[output_index] != 0 || samples[output_index] == 0) begin
        failed++;
      end
    end
    if (!started_unknown) begin
      $error("XPROP FAIL: the outputs were known before the first clock edge");
    end else if (failed == 0) begin
      $display("XPROP PASS: %0d control outputs known after reset", CORE_OUTPUTS + APB_OUTPUTS);
    end else begin
      $error("XPROP FAIL: %0d of %0d control outputs unknown after reset", failed, CORE_OUTPUTS + APB_OUTPUTS);
    end
    $finish;
  end

endmodule
