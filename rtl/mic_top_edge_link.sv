module mic_top_edge_link (
  input  logic         clk,
  input  logic         test_enable,
  input  logic [3:0]   enable,
  input  logic [127:0] word_in,
  output logic [127:0] word_out
);

  localparam int STAGES = 4;

  // each stage is clocked only while it takes one of the 24 edge beats
  for (genvar j = 0; j < STAGES; j++) begin : g_stage
    logic gated_clk;
    logic [127:0] word;

    mic_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[j]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    if (j == 0) begin : g_first
      always_ff @(posedge gated_clk) begin
        word <= word_in;
      end
    end else begin : g_next
      always_ff @(posedge gated_clk) begin
        word <= g_stage[j-1].word;
      end
    end
  end

  assign word_out = g_stage[STAGES-1].word;

endmodule
