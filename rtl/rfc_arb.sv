// Bank read rounds and per-bank read and drain requests.
module rfc_arb #(
  parameter int GROUPS = 2
) (
  // Rounds of the instruction in the tag stage
  input  logic [2:0]      slot_read,      // distinct sources read from a bank
  input  logic [2:0][7:0] slot_bank,
  input  logic [2:0][7:0] slot_row,
  output logic [2:0][1:0] slot_round,
  output logic [1:0]      rounds,

  // Requests of this cycle, registered in the banks
  input  logic [2:0]      round_read,
  input  logic [GROUPS-1:0]      drain,   // one drain per bank group
  input  logic [GROUPS-1:0][7:0] drain_bank,
  input  logic [GROUPS-1:0][7:0] drain_row,
  output logic [7:0]      bank_read,
  output logic [7:0]      bank_write,
  output logic [7:0][7:0] bank_row
);

  localparam int GROUP_BANKS = 8 / GROUPS;

  // ROUNDS
  // Within one bank the lower slot is read first.
  logic same01;
  logic same02;
  logic same12;

  assign same01 = slot_read[0] & slot_read[1] & (|(slot_bank[0] & slot_bank[1]));
  assign same02 = slot_read[0] & slot_read[2] & (|(slot_bank[0] & slot_bank[2]));
  assign same12 = slot_read[1] & slot_read[2] & (|(slot_bank[1] & slot_bank[2]));

  assign slot_round[0] = 2'd0;
  assign slot_round[1] = {1'b0, same01};
  assign slot_round[2] = 2'(same02) + 2'(same12);

  always_comb begin
    rounds = slot_round[1];
    if (slot_round[2] > rounds) begin
      rounds = slot_round[2];
    end
  end

  // BANK REQUESTS
  // Reads and drains never meet in one bank, since a drain avoids every bank
  // that is read in the same cycle.
  always_comb begin
    bank_read = '0;
    bank_write = '0;
    bank_row = '0;
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 3; s++) begin
        if (round_read[s] & slot_bank[s][b]) begin
          bank_read[b] = 1'b1;
          bank_row[b] = bank_row[b] | slot_row[s];
        end
      end
      bank_write[b] = drain[b / GROUP_BANKS] & drain_bank[b / GROUP_BANKS][b];
      if (bank_write[b]) begin
        bank_row[b] = bank_row[b] | drain_row[b / GROUP_BANKS];
      end
    end
  end

endmodule
