module linker_translate (
  input  logic [31:0]      valid,
  input  logic [31:0][8:0] loser,
  input  logic [31:0][8:0] winner,
  input  logic [8:0]       label,
  output logic [8:0]       current
);

  logic [31:0] hit;
  logic [8:0]  found;

  // losers are unique, so at most one entry hits
  always_comb begin
    found = '0;
    for (int index = 0; index < 32; index++) begin
      hit[index] = valid[index] & (loser[index] == label);
      found = found | ({9{hit[index]}} & winner[index]);
    end
  end

  assign current = (|hit) ? found : label;

endmodule
