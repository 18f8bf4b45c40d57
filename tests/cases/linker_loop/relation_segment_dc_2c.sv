// dc6f3fa's segment unit (gold) against 2c0e39a's with SEG0 and SEG1 beside it (gate), merge tables
// held by the wrapper; every register not named here is equal
module relation_segment_dc_2c (
  input logic [287:0] merge_winner_table,
  input logic         gold__apply_active,
  input logic         gate__u_segment__apply_active,
  input logic [8:0]   gold__apply_winner,
  input logic [8:0]   gate__u_segment__apply_winner,
  input logic [31:0]  gold__apply_todo,
  input logic [31:0]  gate__u_segment__apply_todo,
  input logic [31:0]  gold__apply_same,
  input logic [31:0]  gate__u_segment__apply_same,
  input logic         gate__u_segment__apply_own,
  input logic [31:0]  gate__u_segment__apply_first
);

  segment_order_relation u_order (
    .merge_winner    (merge_winner_table),
    .gold_active     (gold__apply_active),
    .gate_active     (gate__u_segment__apply_active),
    .gold_winner     (gold__apply_winner),
    .gate_winner     (gate__u_segment__apply_winner),
    .gold_todo       (gold__apply_todo),
    .gate_todo       (gate__u_segment__apply_todo),
    .gold_same       (gold__apply_same),
    .gate_same       (gate__u_segment__apply_same),
    .gate_own        (gate__u_segment__apply_own),
    .gate_first      (gate__u_segment__apply_first)
  );

endmodule
