// between a winner's read and its own merge, 2c0e39a has already taken the winner's entry out of the
// list that dc6f3fa still holds, and has not yet found the other merges into it
module segment_order_relation (
  input logic [287:0] merge_winner,
  input logic         gold_active,
  input logic         gate_active,
  input logic [8:0]   gold_winner,
  input logic [8:0]   gate_winner,
  input logic [31:0]  gold_todo,
  input logic [31:0]  gate_todo,
  input logic [31:0]  gold_same,
  input logic [31:0]  gate_same,
  input logic         gate_own,
  input logic [31:0]  gate_first
);

  logic [31:0] same_winner;

  for (genvar index = 0; index < 32; index++) begin : entry
    assign same_winner[index] = gate_todo[index] & (merge_winner[9 * index +: 9] == gate_winner);
  end

  always @* begin
    assert (gold_active == gate_active);
    assert (gold_winner == gate_winner);
    if (gate_own) begin
      assert (gate_active);
      assert (gate_same == '0);
      assert ((gate_first != '0) && ((gate_first & (gate_first - 32'd1)) == '0));
      assert ((gate_todo & (gate_first | (gate_first - 32'd1))) == '0);
      assert (gold_todo == (gate_todo | gate_first));
      assert (gold_same == (same_winner | gate_first));
    end else begin
      assert (gold_todo == gate_todo);
      assert (gold_same == gate_same);
    end
  end

endmodule
