// APB register set on the pclk side of the block.
module rfc_apb #(
  parameter int ENTRIES = 12
) (
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        rst_port_n,     // closes the port one edge ahead of rst_apb_n

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,      // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cdc_req,
  output logic [3:0]  cdc_cmd,
  input  logic        cdc_ack,
  input  logic [31:0] cdc_rdata,
  input  logic        cdc_core_reset
);

  // REGISTER MAP
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] SCRATCH = 10'h002;
  localparam logic [9:0] ID = 10'h003;
  localparam logic [9:0] COUNTER_FIRST = 10'h004;   // ISSUED
  localparam logic [9:0] COUNTER_LAST = 10'h00b;    // CONFLICTS

  localparam logic [31:0] ID_VALUE = {16'h5246, 8'(ENTRIES), 8'h01};

  // PIN REGISTERS
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [9:0]  word_q;     // paddr[11:2]
  logic [31:0] pwdata_q;

  always_ff @(posedge pclk) begin
    if (!rst_apb_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
      pwrite_q <= 1'b0;
      word_q <= '0;
      pwdata_q <= '0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
      pwrite_q <= apb_pwrite;
      word_q <= apb_paddr[11:2];
      pwdata_q <= apb_pwdata;
    end
  end

  // SYNCHRONIZERS
  logic ack_sync;
  logic core_reset_sync;

  rfc_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (cdc_ack),
    .q     (ack_sync)
  );

  rfc_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (cdc_core_reset),
    .q     (core_reset_sync)
  );

  // ADDRESS DECODE
  logic [31:0] scratch;
  logic        is_counter;
  logic        is_core;
  logic        decode_error;
  logic [31:0] local_rdata;
  logic [3:0]  core_cmd;

  assign is_counter = word_q >= COUNTER_FIRST && word_q <= COUNTER_LAST;

  always_comb begin
    decode_error = 1'b0;
    local_rdata = '0;
    case (word_q)
      CTRL: begin
        local_rdata = '0;
      end
      STATUS: begin
        local_rdata = {31'b0, core_reset_sync};
        decode_error = pwrite_q;
      end
      SCRATCH: begin
        local_rdata = scratch;
      end
      ID: begin
        local_rdata = ID_VALUE;
        decode_error = pwrite_q;
      end
      default: begin
        decode_error = pwrite_q || !is_counter;
      end
    endcase
  end

  // Counter reads and CTRL writes with a command bit set go to the core.
  always_comb begin
    if (pwrite_q) begin
      is_core = word_q == CTRL && pwdata_q[1:0] != 2'b00;
      core_cmd = {2'b10, pwdata_q[1:0]};
    end else begin
      is_core = is_counter;
      core_cmd = {1'b0, 3'(word_q - COUNTER_FIRST)};
    end
  end

  // ACCESS CONTROL
  typedef enum logic [2:0] {
    START,
    SETTLE,
    IDLE,
    WAIT,      // request raised
    DONE       // pready given, access phase not yet over
  } state_t;

  state_t state;
  logic   access;

  assign access = psel_q && penable_q;

  always_ff @(posedge pclk) begin
    if (!rst_apb_n) begin
      state <= START;
      cdc_req <= 1'b0;
      cdc_cmd <= '0;
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;

      case (state)
        // A core access waits in IDLE until the ack of the last one has fallen.
        IDLE: begin
          if (access && is_core && core_reset_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= DONE;
          end else if (access && is_core && !ack_sync) begin
            cdc_cmd <= core_cmd;
            cdc_req <= 1'b1;
            state <= WAIT;
          end else if (access && !is_core) begin
            apb_prdata <= pwrite_q || decode_error ? '0 : local_rdata;
            apb_pready <= 1'b1;
            apb_pslverr <= decode_error;
            state <= DONE;
          end
        end

        // An acknowledged access returns its snapshot even if the core has
        // entered reset since, because the snapshot register has no reset.
        WAIT: begin
          if (ack_sync) begin
            cdc_req <= 1'b0;
            apb_prdata <= pwrite_q ? '0 : cdc_rdata;
            apb_pready <= 1'b1;
            state <= DONE;
          end else if (core_reset_sync) begin
            cdc_req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= DONE;
          end
        end

        DONE: begin
          if (!penable_q) begin
            state <= IDLE;
          end
        end

        // Decode no access for two cycles after reset, until the synchronized
        // ack and core reset status have left their reset values.
        START: begin
          state <= SETTLE;
        end

        default: begin  // SETTLE
          state <= IDLE;
        end
      endcase
    end
    if (!rst_port_n) begin
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // SCRATCH REGISTER
  always_ff @(posedge pclk) begin
    if (!rst_apb_n) begin
      scratch <= '0;
    end else if (state == IDLE && access && pwrite_q && word_q == SCRATCH) begin
      scratch <= pwdata_q;
    end
  end

endmodule
