// testbench controls, all off by default
// verilator lint_off DECLFILENAME
package fakeram_256x128_pkg;
  bit     coupling_fault = 0;
  bit     writes_barred = 0;
  int     barred_writes = 0;
  logic [127:0] watched_word = '0;
  bit     watched_seen = 0;
endpackage
// verilator lint_on DECLFILENAME

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // coupling fault between words of one macro: a bit that rises in the
  // aggressor sets the same bit of the victim, which lies above it, so an
  // ascending read of the victim finds it and a descending one does not
  localparam logic [7:0] AGGRESSOR = 8'd2;
  localparam logic [7:0] VICTIM = 8'd5;

  logic [127:0] mem [256];

  // read data is the word before a write to the same address
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (fakeram_256x128_pkg::coupling_fault && addr_in == AGGRESSOR) begin
          mem[VICTIM] <= mem[VICTIM] | (wd_in & ~mem[AGGRESSOR]);
        end
      end
    end
  end

  // writes seen by the testbench
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (fakeram_256x128_pkg::writes_barred) begin
        fakeram_256x128_pkg::barred_writes++;
        if (fakeram_256x128_pkg::barred_writes <= 4) begin
          $display("%m written at address %0d while writes are barred", addr_in);
        end
      end
      if (wd_in === fakeram_256x128_pkg::watched_word) begin
        fakeram_256x128_pkg::watched_seen = 1;
      end
    end
  end

endmodule
