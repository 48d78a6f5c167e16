// Shifts known patterns through every scan chain of the stitched netlist.
`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;     // shift at 100 MHz on both clocks
  localparam int WALK_BITS = 64;
  localparam int ALTERNATE_BITS = 64;
  localparam int RANDOM_BITS = 128;
  localparam int PATTERN_BITS = WALK_BITS + ALTERNATE_BITS + RANDOM_BITS;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

  // DESIGN UNDER TEST
  // Functional inputs are held low, and the resets stay released.
  rfc dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .iss_valid   (1'b0),
    .iss_ready   (),
    .iss_warp    ('0),
    .iss_src0    ('0),
    .iss_src1    ('0),
    .iss_src2    ('0),
    .iss_src_en  ('0),
    .iss_dst     ('0),
    .iss_reuse   ('0),
    .iss_lane    (1'b0),
    .opnd_valid  (),
    .opnd_warp   (),
    .opnd_dst    (),
    .opnd_data0  (),
    .opnd_data1  (),
    .opnd_data2  (),
    .lres_valid  (1'b0),
    .lres_ready  (),
    .lres_warp   ('0),
    .lres_reg    ('0),
    .lres_data   ('0),
    .ldr_valid   (1'b0),
    .ldr_ready   (),
    .ldr_warp    ('0),
    .ldr_reg     ('0),
    .ldr_data    ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // PATTERNS
  // Bit t enters the chain before the rising edge t. A walking one pins
  // the length, the alternating run the polarity, and the random run feeds
  // the position probes. Chains of one clock end together.
  function automatic logic pattern_bit(int chain, int t, int longest);
    int position;
    int state;
    position = t - longest + CHAIN_LENGTH[chain];
    if (position < 0) begin
      return 1'b1;
    end
    if (position < WALK_BITS) begin
      return position == 7 + chain;
    end
    position -= WALK_BITS;
    if (position < ALTERNATE_BITS) begin
      return position[0];
    end
    position -= ALTERNATE_BITS;
    state = 32'h1d0f + 97 * chain + 31 * position;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[11];
  endfunction

  // SHIFT
  // Each clock shifts alone while the other rests, so a flop on the
  // wrong clock breaks its chain.
  int errors [CHAINS];
  int checked [CHAINS];
  int probed [CHAINS];
  int longest;

  // After edge t the flop at position p holds the bit that entered at edge
  // t - p, inverted once by each flop ahead of it, and shows it inverted.
  task automatic probe(int chain, int position, int t, logic qn);
    logic expected;
    if (t < position || t - position < longest - CHAIN_LENGTH[chain]) begin
      return;
    end
    expected = pattern_bit(chain, t - position, longest) ^ !position[0];
    probed[chain]++;
    if (qn !== expected) begin
      if (errors[chain] < 3) begin
        $display("chain %0d: flop %0d after shift %0d shows %b, expected %b", chain, position, t, qn, expected);
      end
      errors[chain]++;
    end
  endtask

  `include "scan_probes.svh"

  initial begin
    foreach (errors[chain]) begin
      errors[chain] = 0;
      checked[chain] = 0;
      probed[chain] = 0;
    end

    for (int domain = 0; domain < 2; domain++) begin
      int shifts;
      longest = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_PCLK[chain] == domain && CHAIN_LENGTH[chain] > longest) begin
          longest = CHAIN_LENGTH[chain];
        end
      end
      shifts = longest == 0 ? 0 : longest + PATTERN_BITS;

      for (int t = 0; t < shifts; t++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern_bit(chain, t, longest);
        end
        #(PERIOD / 2);
        if (domain == 0) begin
          clk = 1'b1;
        end else begin
          pclk = 1'b1;
        end
        #(PERIOD / 2);
        clk = 1'b0;
        pclk = 1'b0;
        probe_positions(domain, t);

        // After edge t a chain of length L shows the bit that entered at
        // edge t - L + 1, inverted once for every inverting flop.
        for (int chain = 0; chain < CHAINS; chain++) begin
          int first;
          logic expected;
          first = t - CHAIN_LENGTH[chain] + 1;
          if (CHAIN_PCLK[chain] != domain || first < longest - CHAIN_LENGTH[chain]
              || first >= shifts - CHAIN_LENGTH[chain]) begin
            continue;
          end
          expected = pattern_bit(chain, first, longest) ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: shift %0d gave %b, expected %b", chain, t, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
    end

  // VERDICT
    begin
      int failed;
      int flops;
      failed = 0;
      flops = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d (%s): %0d flops, %0d bits checked, %0d flop positions read, %0d errors", chain,
                 CHAIN_PCLK[chain] ? "pclk" : "clk", CHAIN_LENGTH[chain], checked[chain], probed[chain],
                 errors[chain]);
        flops += CHAIN_LENGTH[chain];
        if (errors[chain] != 0 || checked[chain] != PATTERN_BITS || probed[chain] == 0) begin
          failed++;
        end
      end
      if (failed == 0) begin
        $display("SCAN PASS: %0d chains, %0d flops, %0d bits each", CHAINS, flops, PATTERN_BITS);
      end else begin
        $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      end
    end
    $finish;
  end

endmodule
