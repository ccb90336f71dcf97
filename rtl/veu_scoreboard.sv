// Destination tags of the result chains and the source selects. Every chain position carries a
// live bit and a destination. An entry enters its first chain register live and turns dead when a
// younger result lands on the same register, so only live entries write the file. In the S stage
// each source field is compared with the next state of the chain tags, which gives a one-hot
// select of the position that will hold the register during the R stage, or of the file entry.
// The file is not reset, so a register that has not been written since reset gets no select and
// reads 0.

module veu_scoreboard (
  input  logic             clk,
  input  logic             rst_n,

  // candidate landings: FMA, add, load, convert
  input  logic [3:0]       unit_valid,
  input  logic [3:0][3:0]  unit_dst,
  input  logic [3:0]       inject_valid,
  input  logic [3:0][3:0]  inject_dst,
  input  logic             prm_in_valid,
  input  logic [3:0]       prm_in_dst,

  input  logic [6:0][3:0]  read_source,

  output logic [11:0]      load_enable,
  output logic [4:0][15:0] write_select,
  output logic [6:0][27:0] read_select,
  output logic             collision
);

  // Positions: 0 FMA C1, 1-3 add C1-C3, 4-6 load C1-C3, 7-10 convert C1-C4, 11 permute P1.
  localparam int WRITE_POSITION [5] = '{0, 3, 6, 10, 11};

  logic             prm_p0_valid;
  logic [3:0]       prm_p0_dst;
  logic [11:0]      entry_live;
  logic [11:0][3:0] entry_dst;
  logic [4:0]       land_valid;
  logic [4:0][3:0]  land_dst;
  logic [4:0]       land_live;
  logic [11:0]      cancel;
  logic [11:0]      next_live;
  logic [11:0][3:0] next_dst;
  logic [15:0]      written;
  logic [15:0]      written_next;
  logic [6:0][11:0] chain_hit;
  logic [6:0][15:0] file_hit;

  // permute input register P0
  always_ff @(posedge clk) begin
    prm_p0_valid <= rst_n & prm_in_valid;
    prm_p0_dst <= prm_in_dst;
  end

  // landings at this edge, in rising priority: FMA, add, load, convert, permute
  for (genvar u = 0; u < 4; u++) begin : unit
    assign land_valid[u] = unit_valid[u] | inject_valid[u];
    assign land_dst[u] = inject_valid[u] ? inject_dst[u] : unit_dst[u];
  end

  assign land_valid[4] = prm_p0_valid;
  assign land_dst[4] = prm_p0_dst;

  // ties: the higher priority lands, the other enters dead
  always_comb begin
    collision = 1'b0;
    for (int i = 0; i < 5; i++) begin
      land_live[i] = land_valid[i];
      for (int j = i + 1; j < 5; j++) begin
        if (land_valid[i] && land_valid[j] && land_dst[i] == land_dst[j]) begin
          land_live[i] = 1'b0;
          collision = 1'b1;
        end
      end
    end
  end

  // write cancel
  always_comb begin
    for (int p = 0; p < 12; p++) begin
      cancel[p] = 1'b0;
      for (int i = 0; i < 5; i++) begin
        cancel[p] = cancel[p] | (land_valid[i] & (land_dst[i] == entry_dst[p]));
      end
    end
  end

  // chain shift
  always_comb begin
    next_live[0] = land_live[0];
    next_dst[0] = land_dst[0];
    next_live[1] = land_live[1];
    next_dst[1] = land_dst[1];
    next_live[4] = land_live[2];
    next_dst[4] = land_dst[2];
    next_live[7] = land_live[3];
    next_dst[7] = land_dst[3];
    next_live[11] = land_live[4];
    next_dst[11] = land_dst[4];
    for (int p = 2; p < 11; p++) begin
      if (p != 4 && p != 7) begin
        next_live[p] = entry_live[p-1] & ~cancel[p-1];
        next_dst[p] = entry_dst[p-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_live <= next_live & {12{rst_n}};
    entry_dst <= next_dst;
  end

  // chain data enables
  always_comb begin
    load_enable[0] = land_valid[0];
    load_enable[1] = land_valid[1];
    load_enable[4] = land_valid[2];
    load_enable[7] = land_valid[3];
    load_enable[11] = land_valid[4];
    for (int p = 2; p < 11; p++) begin
      if (p != 4 && p != 7) begin
        load_enable[p] = entry_live[p-1];
      end
    end
  end

  // register file writes from the last stage of each chain
  always_comb begin
    for (int w = 0; w < 5; w++) begin
      for (int r = 0; r < 16; r++) begin
        write_select[w][r] = entry_live[WRITE_POSITION[w]] & (entry_dst[WRITE_POSITION[w]] == 4'(r));
      end
    end
  end

  // registers written since reset, including the writes at this edge
  always_comb begin
    written_next = written;
    for (int w = 0; w < 5; w++) begin
      written_next = written_next | write_select[w];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 16'd0;
    end else begin
      written <= written_next;
    end
  end

  // Selects for the R stage. They need no reset, because an operand register is loaded only for
  // a valid op, and the first one after a reset reaches S when the reset has cleared the old tags.
  always_comb begin
    for (int f = 0; f < 7; f++) begin
      for (int p = 0; p < 12; p++) begin
        chain_hit[f][p] = next_live[p] & (next_dst[p] == read_source[f]);
      end
      for (int r = 0; r < 16; r++) begin
        file_hit[f][r] = written_next[r] & (read_source[f] == 4'(r)) & ~(|chain_hit[f]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 7; f++) begin
      read_select[f] <= {file_hit[f], chain_hit[f]};
    end
  end

endmodule
