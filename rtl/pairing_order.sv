// Pending-set way order

module pairing_order (
  input  logic       clk,
  input  logic       clear,

  input  logic [7:0] read_set,
  output logic [2:0] read_rank [8],

  input  logic       write_load,
  input  logic [7:0] write_set,
  input  logic [7:0] write_way,
  input  logic [2:0] write_old_rank [8]
);

  localparam int GROUPS = 8;
  localparam int GROUP_SETS = 256 / GROUPS;

  logic [23:0] group_rank_q [GROUPS];
  logic [23:0] new_ranks;
  logic [2:0]  entered_rank;

  // Rank the entered way newest and close the gap it leaves
  // Every set holds a permutation of 0 to 7, 7 the way entered last, so
  // the order never wraps, whatever the traffic between two entries.
  always_comb begin
    entered_rank = 3'd0;
    for (int way = 0; way < 8; way++) begin
      if (write_way[way]) begin
        entered_rank = entered_rank | write_old_rank[way];
      end
    end
    for (int way = 0; way < 8; way++) begin
      if (write_way[way]) begin
        new_ranks[3 * way +: 3] = 3'd7;
      end else if (write_old_rank[way] > entered_rank) begin
        new_ranks[3 * way +: 3] = write_old_rank[way] - 3'd1;
      end else begin
        new_ranks[3 * way +: 3] = write_old_rank[way];
      end
    end
  end

  // Select the set's ranks in two steps
  // The first step selects within each group of 32 sets, the second across groups.
  logic [2:0]  read_group_q;
  logic [23:0] read_ranks_q;

  always_ff @(posedge clk) begin
    read_group_q <= read_set[7:5];
    read_ranks_q <= group_rank_q[read_group_q];
  end

  for (genvar way = 0; way < 8; way++) begin : g_rank
    assign read_rank[way] = read_ranks_q[3 * way +: 3];
  end

  // Write the sets from a register copy of their own group
  // The copy is loaded a cycle ahead of the table write, so the ranks change
  // in the same cycle as the pending ways and the next read needs no bypass.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic        group_write_q;
    logic        group_clear_q;
    logic [4:0]  group_index_q;
    logic [23:0] group_data_q;
    logic [23:0] member_rank [GROUP_SETS];

    always_ff @(posedge clk) begin
      group_write_q <= write_load && (write_set[7:5] == 3'(group));
      group_clear_q <= clear;
      group_index_q <= write_set[4:0];
      group_data_q <= clear ? 24'o76543210 : new_ranks;
    end

    always_ff @(posedge clk) begin
      group_rank_q[group] <= member_rank[read_set[4:0]];
    end

    for (genvar member = 0; member < GROUP_SETS; member++) begin : g_set
      logic [23:0] set_rank_q;

      always_ff @(posedge clk) begin
        if (group_clear_q || (group_write_q && (group_index_q == 5'(member)))) begin
          set_rank_q <= group_data_q;
        end
      end

      assign member_rank[member] = set_rank_q;
    end
  end

endmodule
