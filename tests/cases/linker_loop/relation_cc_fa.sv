// cc4832e (gold) against fa8604c (gate), whole linker; every register not named here is equal
module relation_cc_fa (
  input logic [31:0]  gold__pend_valid,
  input logic [31:0]  gate__pend_valid,
  input logic [5:0]   gold__pend_count,
  input logic [5:0]   gate__pend_count,
  input logic [287:0] gold__pend_winner,
  input logic [287:0] gate__pend_winner,
  input logic [31:0]  gold__last_valid,
  input logic [31:0]  gate__last_valid,
  input logic [287:0] gold__last_winner,
  input logic [287:0] gate__last_winner,
  input logic [31:0]  gold__u_segment__apply_todo,
  input logic [31:0]  gate__u_segment__apply_todo,
  input logic         gold__u_segment__apply_open,
  input logic         gate__u_segment__apply_open,
  input logic [8:0]   gold__u_segment__apply_winner,
  input logic [8:0]   gate__u_segment__apply_winner,
  input logic [31:0]  gate__u_segment__apply_same
);

  // valid flags and counts
  always @* begin
    assert (gold__pend_valid == gate__pend_valid);
    assert (gold__pend_count == gate__pend_count);
    assert (gold__last_valid == gate__last_valid);
    assert (gold__u_segment__apply_todo == gate__u_segment__apply_todo);
    assert (gold__u_segment__apply_open == gate__u_segment__apply_open);
    assert (gold__u_segment__apply_winner == gate__u_segment__apply_winner);
  end

  // entries are taken in order, so the valid ones are those below the count
  always @* begin
    assert (gold__pend_count <= 6'd32);
    assert (gold__pend_valid == ~(33'h1_ffff_ffff << gold__pend_count));
    assert ((gold__u_segment__apply_todo & ~gold__last_valid) == '0);
  end

  // winners agree where an entry is valid
  for (genvar index = 0; index < 32; index++) begin : entry
    always @* begin
      if (gold__pend_valid[index]) begin
        assert (gold__pend_winner[9 * index +: 9] == gate__pend_winner[9 * index +: 9]);
      end
      if (gold__last_valid[index]) begin
        assert (gold__last_winner[9 * index +: 9] == gate__last_winner[9 * index +: 9]);
      end
      assert (gate__u_segment__apply_same[index] ==
              (gate__u_segment__apply_todo[index] & gate__u_segment__apply_open &
               (gate__last_winner[9 * index +: 9] == gate__u_segment__apply_winner)));
    end
  end

endmodule
