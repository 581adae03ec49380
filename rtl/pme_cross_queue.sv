// Crossing queue between the detector and the interpolators.
module pme_cross_queue #(
  parameter int N_INTERP = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [5:0]          cq_valid,
  input  logic [71:0]         cq_desc [6],
  output logic                cq_ready,
  output logic [N_INTERP-1:0] iq_valid,
  output logic [71:0]         iq_desc [N_INTERP],
  input  logic                iq_ready
);

  // Twelve entries hold the backlog of a 12-sample period (groups of six,
  // three and none against four read a cycle) with room for six behind it.
  // They stand in two rows of six banks, so the six writes of a cycle and
  // the reads each reach six different banks through one rotation.
  localparam int BANKS = 6;
  localparam int ROWS = 2;
  localparam int DEPTH = BANKS * ROWS;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  function automatic logic [2:0] rotate(logic [2:0] bank, int step);
    return 3'((int'(bank) + step) % BANKS);
  endfunction

  // Index 6 and 7 never occur; the default arm only defines them
  function automatic logic [72:0] pick(logic [72:0] choices [6], logic [2:0] index);
    case (index)
      3'd0:    return choices[0];
      3'd1:    return choices[1];
      3'd2:    return choices[2];
      3'd3:    return choices[3];
      3'd4:    return choices[4];
      default: return choices[5];
    endcase
  endfunction

  logic [71:0]        entry [ROWS][BANKS];
  logic [2:0]         head_bank;
  logic               head_row;
  logic [2:0]         tail_bank;
  logic               tail_row;
  logic [COUNT_W-1:0] count;
  logic [2:0]         pushed;
  logic [2:0]         issued;

  assign cq_ready = count <= COUNT_W'(DEPTH - 6);

  // WRITE

  always_comb begin
    pushed = '0;
    for (int slot = 0; slot < 6; slot++) begin
      if (cq_ready && cq_valid[slot]) begin
        pushed = 3'(slot + 1);
      end
    end
  end

  // Bank b takes slot b - tail_bank, one row on when it lies before the tail
  logic [72:0] offered [6];
  logic [72:0] bank_input [BANKS];

  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      offered[slot] = {cq_ready && cq_valid[slot], cq_desc[slot]};
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_input[bank] = pick(offered, rotate(3'(bank), BANKS - int'(tail_bank)));
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_input[bank][72]) begin
        entry[tail_row ^ (3'(bank) < tail_bank)][bank] <= bank_input[bank][71:0];
      end
    end
  end

  // ISSUE

  // Each bank's entry at or after the head, then rotated into queue order
  logic [72:0] bank_head [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_head[bank] = {1'b0, (head_row ^ (3'(bank) < head_bank)) ? entry[1][bank] : entry[0][bank]};
    end
    for (int slot = 0; slot < N_INTERP; slot++) begin
      iq_desc[slot] = pick(bank_head, rotate(head_bank, slot))[71:0];
    end
  end

  // A group never holds two crossings that feed one statistics unit, nor two
  // end tokens, so the assembler takes every group in one cycle. The rule goes
  // by level and direction alone: an L10 rising crossing feeds no unit.
  logic [N_INTERP-1:0] in_group;

  always_comb begin
    logic open;
    open = 1'b1;
    for (int slot = 0; slot < N_INTERP; slot++) begin
      logic clash;
      clash = 1'b0;
      for (int earlier = 0; earlier < slot; earlier++) begin
        if (iq_desc[slot][1:0] == 2'd2 && iq_desc[earlier][1:0] == 2'd2) begin
          clash = 1'b1;
        end
        if (iq_desc[slot][1:0] == 2'd0 && iq_desc[earlier][1:0] == 2'd0 && iq_desc[slot][4:2] == iq_desc[earlier][4:2]
            && iq_desc[slot][4:2] != 3'b100) begin
          clash = 1'b1;
        end
      end
      open = open && COUNT_W'(slot) < count && !clash;
      in_group[slot] = open;
    end
  end

  assign iq_valid = iq_ready ? in_group : '0;

  always_comb begin
    issued = '0;
    for (int slot = 0; slot < N_INTERP; slot++) begin
      if (iq_valid[slot]) begin
        issued = 3'(slot + 1);
      end
    end
  end

  // POINTERS

  always_ff @(posedge clk) begin
    if (rst) begin
      head_bank <= '0;
      head_row <= 1'b0;
      tail_bank <= '0;
      tail_row <= 1'b0;
      count <= '0;
    end else begin
      head_bank <= rotate(head_bank, int'(issued));
      head_row <= head_row ^ (int'(head_bank) + int'(issued) >= BANKS);
      tail_bank <= rotate(tail_bank, int'(pushed));
      tail_row <= tail_row ^ (int'(tail_bank) + int'(pushed) >= BANKS);
      count <= count + COUNT_W'(pushed) - COUNT_W'(issued);
    end
  end

endmodule
