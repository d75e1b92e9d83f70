module xprop_sram_watch (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  // counted into the testbench once its checks are armed
  always @(posedge clk) begin
    if (kimberley_mic_xprop_tb.armed) begin
      kimberley_mic_xprop_tb.sram_samples++;
      if ($isunknown({ce_in, we_in})) begin
        kimberley_mic_xprop_tb.sram_unknowns++;
        if (kimberley_mic_xprop_tb.sram_unknowns <= 4) begin
          $display("xprop: %m sees ce_in %b we_in %b at %0t", ce_in, we_in, $realtime);
        end
      end
    end
  end

  // a gated macro clock stuck at X never samples, so that is counted apart
  always @(posedge kimberley_mic_xprop_tb.core_clk) begin
    if (kimberley_mic_xprop_tb.armed && $isunknown(clk)) begin
      kimberley_mic_xprop_tb.sram_unknowns++;
      if (kimberley_mic_xprop_tb.sram_unknowns <= 4) begin
        $display("xprop: %m has an unknown clock at %0t", $realtime);
      end
    end
  end

endmodule
