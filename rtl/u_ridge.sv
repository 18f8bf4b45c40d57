module u_ridge #(
  parameter int NUM_SCALES = 2
) (
  input  logic                         clk,
  input  logic [NUM_SCALES-1:0][20:0]  dxx,
  input  logic [NUM_SCALES-1:0][20:0]  dyy,
  input  logic [NUM_SCALES-1:0][20:0]  dxy,
  output logic [12:0]                  response,
  output logic [2:0]                   bin
);

  logic [2:0][12:0] scale_response;
  logic [2:0][2:0]  scale_bin;

  for (genvar scale = 0; scale < 3; scale++) begin : g_scale
    if (scale < NUM_SCALES) begin : g_used
      ridge_scale #(
        .SCALE (scale)
      ) u_scale (
        .clk      (clk),
        .dxx      (dxx[scale]),
        .dyy      (dyy[scale]),
        .dxy      (dxy[scale]),
        .response (scale_response[scale]),
        .bin      (scale_bin[scale])
      );
    end else begin : g_absent
      assign scale_response[scale] = 13'd0;
      assign scale_bin[scale]      = 3'd0;
    end
  end

  // largest response over the scales, the lower scale on a tie
  always_ff @(posedge clk) begin
    if (scale_response[0] >= scale_response[1] && scale_response[0] >= scale_response[2]) begin
      response <= scale_response[0];
      bin      <= scale_bin[0];
    end else if (scale_response[1] >= scale_response[2]) begin
      response <= scale_response[1];
      bin      <= scale_bin[1];
    end else begin
      response <= scale_response[2];
      bin      <= scale_bin[2];
    end
  end

endmodule
