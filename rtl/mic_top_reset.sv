module mic_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic synchronized;
  logic [1:0] stage;

  mic_reset_sync u_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (synchronized)
  );

  // two distribution flops, the same depth to every partition and to the top
  always_ff @(posedge clk) begin
    stage <= {stage[0], synchronized};
  end

  assign rst = stage[1];

endmodule
