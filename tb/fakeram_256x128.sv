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

  // +sram_fault=PATH[,PATH...] keeps the fault to the macros named, as %m gives them
  // without escapes; without it, every macro carries the fault while coupling_fault is set
  bit faulty = 1;

  function automatic string plain(input string name);
    string result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        result = {result, name.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic bit named(input string list, input string here);
    int from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        string path = plain(list.substr(from, i - 1));
        if (path.len() > 0 && path.len() <= here.len() &&
            here.substr(here.len() - path.len(), here.len() - 1) == path &&
            (path.len() == here.len() || here[here.len() - path.len() - 1] == ".")) begin
          return 1;
        end
        from = i + 1;
      end
    end
    return 0;
  endfunction

  // no declaration in this block, so that %m names the macro and no block inside it
  string fault_list;

  initial begin
    if ($value$plusargs("sram_fault=%s", fault_list)) begin
      faulty = named(fault_list, plain($sformatf("%m")));
      if (faulty) begin
        $display("%m carries the coupling fault");
      end
    end
  end

  // read data is the word before a write to the same address
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (fakeram_256x128_pkg::coupling_fault && faulty && addr_in == AGGRESSOR) begin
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
