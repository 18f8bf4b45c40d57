// dc6f3fa (gold) against 2c0e39a (gate), whole linker with its clock gates; every register not named
// here is equal
module relation_dc_2c (
  input logic [287:0] gold__last_winner,
  input logic [287:0] gate__last_winner,
  input logic         gold__u_segment__apply_active,
  input logic         gate__u_segment__apply_active,
  input logic [8:0]   gold__u_segment__apply_winner,
  input logic [8:0]   gate__u_segment__apply_winner,
  input logic [31:0]  gold__u_segment__apply_todo,
  input logic [31:0]  gate__u_segment__apply_todo,
  input logic [31:0]  gold__u_segment__apply_same,
  input logic [31:0]  gate__u_segment__apply_same,
  input logic         gate__u_segment__apply_own,
  input logic [31:0]  gate__u_segment__apply_first
);

  always @* begin
    assert (gold__last_winner == gate__last_winner);
  end

  segment_order_relation u_order (
    .merge_winner    (gate__last_winner),
    .gold_active     (gold__u_segment__apply_active),
    .gate_active     (gate__u_segment__apply_active),
    .gold_winner     (gold__u_segment__apply_winner),
    .gate_winner     (gate__u_segment__apply_winner),
    .gold_todo       (gold__u_segment__apply_todo),
    .gate_todo       (gate__u_segment__apply_todo),
    .gold_same       (gold__u_segment__apply_same),
    .gate_same       (gate__u_segment__apply_same),
    .gate_own        (gate__u_segment__apply_own),
    .gate_first      (gate__u_segment__apply_first)
  );

endmodule
