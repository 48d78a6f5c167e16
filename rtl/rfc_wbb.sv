// Write-back buffer between the cache and the banks.
module rfc_wbb #(
  parameter int WBB_ENTRIES = 6,
  parameter int GROUPS = 2            // bank groups, each with its own drain
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Victim tag in the choice cycle, its data one cycle later
  input  logic                                alloc,
  input  logic [10:0]                         alloc_tag,
  input  logic                                victim_valid,
  input  logic [255:0]                        victim_data,

  input  logic [WBB_ENTRIES-1:0]              kill,         // register written again in the cache
  input  logic [WBB_ENTRIES-1:0]              hold,         // forwards taken before this cycle that read after this edge
  input  logic [WBB_ENTRIES-1:0]              hold_later,   // those that also read after the next edge
  input  logic [7:0]                          closed_banks,

  output logic [WBB_ENTRIES-1:0][10:0]        buf_tag,
  output logic [WBB_ENTRIES-1:0]              buf_live,     // entries that lookups see
  output logic [WBB_ENTRIES-1:0]              buf_free,
  output logic [WBB_ENTRIES-1:0]              buf_release,  // leaving at this edge
  output logic [WBB_ENTRIES-1:0]              buf_release_next,  // certain to leave at the next edge
  output logic                                buf_full,
  output logic [WBB_ENTRIES-1:0][255:0]       buf_data,

  // One drain per group of neighbouring banks
  output logic [GROUPS-1:0]                   drain,
  output logic [GROUPS-1:0][7:0]              drain_bank,
  output logic [GROUPS-1:0][7:0]              drain_row,
  output logic [GROUPS-1:0][255:0]            wdata   // write data register of each group
);

  localparam int GROUP_BANKS = 8 / GROUPS;

  // ENTRY STATE
  logic [WBB_ENTRIES-1:0]                  valid_q;
  logic [WBB_ENTRIES-1:0]                  dead_q;         // superseded, serves earlier forwards only
  logic [WBB_ENTRIES-1:0]                  data_valid_q;
  logic [WBB_ENTRIES-1:0]                  drained_q;
  logic [WBB_ENTRIES-1:0]                  due_q;          // victim data arrives in this cycle
  logic [WBB_ENTRIES-1:0][10:0]            tag_q;
  logic [WBB_ENTRIES-1:0][WBB_ENTRIES-1:0] older_q;        // older_q[i][j]: entry i allocated before j

  assign buf_tag = tag_q;

  // A drained entry is no longer looked up, since its bank write happens before
  // any read that a later lookup sends to the bank. So only the forwards taken
  // before the drain can hold it.
  assign buf_live = valid_q & ~dead_q & ~drained_q;
  assign buf_free = ~valid_q;
  assign buf_full = &valid_q;

  // ALLOCATION
  logic [WBB_ENTRIES-1:0] alloc_entry;

  always_comb begin
    alloc_entry = '0;
    for (int b = WBB_ENTRIES - 1; b >= 0; b--) begin
      if (!valid_q[b]) begin
        alloc_entry = '0;
        alloc_entry[b] = alloc;
      end
    end
  end

  // DRAIN CHOICE
  // The victim data can drain in the cycle it arrives, straight from the
  // victim read port, so an entry is often free one cycle after allocation.
  logic [WBB_ENTRIES-1:0]             arriving;
  logic [GROUPS-1:0][WBB_ENTRIES-1:0] drain_cand;
  logic [GROUPS-1:0][WBB_ENTRIES-1:0] group_grant;
  logic [WBB_ENTRIES-1:0]             drain_grant;
  logic [WBB_ENTRIES-1:0][7:0]        entry_bank;
  logic [WBB_ENTRIES-1:0][GROUPS-1:0] entry_group;

  assign arriving = due_q & {WBB_ENTRIES{victim_valid}};

  always_comb begin
    for (int b = 0; b < WBB_ENTRIES; b++) begin
      entry_bank[b] = 8'(1) << 3'(tag_q[b][2:0] + tag_q[b][8:6]);
      for (int g = 0; g < GROUPS; g++) begin
        entry_group[b][g] = |entry_bank[b][g * GROUP_BANKS +: GROUP_BANKS];
        drain_cand[g][b] = valid_q[b] & (data_valid_q[b] | arriving[b]) & !drained_q[b] & !dead_q[b] &
                           !(|(entry_bank[b] & closed_banks)) & entry_group[b][g];
      end
    end
    drain_grant = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < WBB_ENTRIES; b++) begin
        group_grant[g][b] = drain_cand[g][b];
        for (int o = 0; o < WBB_ENTRIES; o++) begin
          if (o != b) begin
            group_grant[g][b] = group_grant[g][b] & !(drain_cand[g][o] & older_q[o][b]);
          end
        end
      end
      drain_grant = drain_grant | group_grant[g];
    end
  end

  always_comb begin
    drain_bank = '0;
    drain_row = '0;
    for (int g = 0; g < GROUPS; g++) begin
      drain[g] = |group_grant[g];
      for (int b = 0; b < WBB_ENTRIES; b++) begin
        drain_bank[g] = drain_bank[g] | (entry_bank[b] & {8{group_grant[g][b]}});
        drain_row[g] = drain_row[g] | ({tag_q[b][10:6], tag_q[b][5:3]} & {8{group_grant[g][b]}});
      end
    end
  end

  // RELEASE
  // An entry leaves once its data is in and it is drained or superseded, and
  // no forward still has to read it. This cycle's lookup cannot hold a leaving
  // entry: it does not see drained or retired entries, and a drain is never
  // granted into a bank that the lookup names. So the release is known without
  // the lookup, which keeps the compare out of the result ready.
  assign buf_release = valid_q & (data_valid_q | arriving) & (drained_q | drain_grant | dead_q) & ~hold;

  // An entry held only by a forward that reads in the next cycle leaves one
  // edge later, since no new lookup can hold a drained or retired entry.
  assign buf_release_next = valid_q & (data_valid_q | arriving) & (drained_q | drain_grant | dead_q) &
                            hold & ~hold_later;

  // A new entry is always an empty one, and only live entries are retired, so
  // only the valid bit has to see the allocation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      dead_q <= '0;
      data_valid_q <= '0;
      drained_q <= '0;
      due_q <= '0;
    end else begin
      due_q <= alloc_entry;
      valid_q <= alloc_entry | (valid_q & ~buf_release);
      dead_q <= (dead_q | kill) & ~buf_release;
      data_valid_q <= (data_valid_q | arriving) & ~buf_release;
      drained_q <= (drained_q | drain_grant) & ~buf_release;
    end
  end

  // Every empty entry takes the tag, so the late allocation does not reach
  // the tag enables. An empty entry's tag is never looked at.
  always_ff @(posedge clk) begin
    for (int b = 0; b < WBB_ENTRIES; b++) begin
      if (!valid_q[b]) begin
        tag_q[b] <= alloc_tag;
      end
    end
  end

  // Allocation order is recorded one cycle late to keep it off the victim
  // choice path. Only the drain order in the data cycle of a new entry can suffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q <= '0;
    end else begin
      for (int b = 0; b < WBB_ENTRIES; b++) begin
        if (due_q[b]) begin
          for (int o = 0; o < WBB_ENTRIES; o++) begin
            older_q[o][b] <= o != b;
            older_q[b][o] <= 1'b0;
          end
        end
      end
    end
  end

  // ENTRY DATA
  for (genvar b = 0; b < WBB_ENTRIES; b++) begin : g_entry
    logic entry_clk;

    rfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (arriving[b]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [255:0] data_q;

    always_ff @(posedge entry_clk) begin
      data_q <= victim_data;
    end

    assign buf_data[b] = data_q;
  end

  // WRITE DATA REGISTERS
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic         wdata_clk;
    logic [255:0] drain_data;
    logic [255:0] wdata_q;

    always_comb begin
      drain_data = victim_data & {256{|(group_grant[g] & arriving)}};
      for (int b = 0; b < WBB_ENTRIES; b++) begin
        drain_data = drain_data | (buf_data[b] & {256{group_grant[g][b] & !arriving[b]}});
      end
    end

    rfc_clock_gate u_wdata_gate (
      .clk       (clk),
      .enable    (drain[g]),
      .scan_en   (scan_en),
      .gated_clk (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_q <= drain_data;
    end

    assign wdata[g] = wdata_q;
  end

endmodule
