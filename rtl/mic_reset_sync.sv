module mic_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [2:0] stage;

  // the only asynchronous clear in the design, and no scan flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 3'b000;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  // scan drives reset straight from the pin
  assign rst = test_mode ? ~rst_n : ~stage[2];

endmodule
