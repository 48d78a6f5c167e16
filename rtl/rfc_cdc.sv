// Core side of the APB handshake, with the event counters.
module rfc_cdc (
  input  logic        clk,
  input  logic        rst_core_n,

  input  logic        cdc_req,
  input  logic [3:0]  cdc_cmd,
  output logic        cdc_ack,
  output logic [31:0] cdc_rdata,
  output logic        cdc_core_reset,

  output logic        flush_req,
  input  logic        flush_done,

  input  logic        ev_issue,
  input  logic [1:0]  ev_hits,
  input  logic [1:0]  ev_misses,
  input  logic [1:0]  ev_results,
  input  logic        ev_evict,
  input  logic        ev_stall,
  input  logic        ev_conflict
);

  // COUNTER INDEX
  localparam int ISSUED = 0;
  localparam int CYCLES = 1;
  localparam int HITS = 2;
  localparam int MISSES = 3;
  localparam int RESULTS = 4;
  localparam int EVICTS = 5;
  localparam int STALLS = 6;
  localparam int CONFLICTS = 7;

  // REQUEST SYNCHRONIZER
  logic req_sync;

  rfc_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (cdc_req),
    .q     (req_sync)
  );

  // CORE RESET STATUS
  // Hold the status for 24 cycles after reset ends (three pclk periods),
  // because a reset of four core cycles is too short for pclk to sample.
  localparam int RESET_HOLD = 24;

  logic [4:0] reset_hold;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      reset_hold <= 5'(RESET_HOLD);
      cdc_core_reset <= 1'b1;
    end else begin
      if (reset_hold != '0) begin
        reset_hold <= reset_hold - 5'd1;
      end
      cdc_core_reset <= reset_hold != '0;
    end
  end

  // HANDSHAKE
  typedef enum logic [2:0] {
    ARM,           // after reset, until the status is released and req is low
    IDLE,
    EXEC,
    FLUSH,
    FLUSH_DROPPED, // req fell before the flush finished
    ACK
  } state_t;

  state_t     state;
  logic [3:0] cmd;
  logic       clear;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state <= ARM;
      cmd <= '0;
      cdc_ack <= 1'b0;
      flush_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            cmd <= cdc_cmd;
            state <= EXEC;
          end
        end

        EXEC: begin
          if (cmd[3] && cmd[0]) begin
            flush_req <= 1'b1;
            state <= FLUSH;
          end else begin
            cdc_ack <= 1'b1;
            state <= ACK;
          end
        end

        FLUSH: begin
          if (flush_done) begin
            flush_req <= 1'b0;
            cdc_ack <= req_sync;
            state <= req_sync ? ACK : IDLE;
          end else if (!req_sync) begin
            state <= FLUSH_DROPPED;
          end
        end

        FLUSH_DROPPED: begin
          if (flush_done) begin
            flush_req <= 1'b0;
            state <= IDLE;
          end
        end

        ACK: begin
          if (!req_sync) begin
            cdc_ack <= 1'b0;
            state <= IDLE;
          end
        end

        // A request left over from before the reset is never served. The APB
        // side ends it with an error once it sees the core reset status.
        default: begin  // ARM
          if (!cdc_core_reset && !req_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign clear = state == EXEC && cmd[3] && cmd[1];

  // EVENT COUNTERS
  logic [31:0] count [8];

  always_ff @(posedge clk) begin
    if (!rst_core_n || clear) begin
      for (int i = 0; i < 8; i++) begin
        count[i] <= '0;
      end
    end else begin
      count[ISSUED] <= count[ISSUED] + 32'(ev_issue);
      count[CYCLES] <= count[CYCLES] + 32'd1;
      count[HITS] <= count[HITS] + 32'(ev_hits);
      count[MISSES] <= count[MISSES] + 32'(ev_misses);
      count[RESULTS] <= count[RESULTS] + 32'(ev_results);
      count[EVICTS] <= count[EVICTS] + 32'(ev_evict);
      count[STALLS] <= count[STALLS] + 32'(ev_stall);
      count[CONFLICTS] <= count[CONFLICTS] + 32'(ev_conflict);
    end
  end

  // SNAPSHOT
  // No reset, so that an access acknowledged before a core reset still
  // returns whole data. It is loaded only in EXEC and held until req falls.
  always_ff @(posedge clk) begin
    if (state == EXEC && !cmd[3]) begin
      cdc_rdata <= count[cmd[2:0]];
    end
  end

endmodule
