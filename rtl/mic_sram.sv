module mic_sram
  import mic_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // function
  input  logic                 ce,
  input  logic                 we,
  input  logic [7:0]           addr,
  input  logic [127:0]         wdata,
  output logic [127:0]         rdata,

  // BIST
  input  logic [BIST_OP_W-1:0] bist_op,
  output logic                 bist_fail
);

  // broadcast op register
  logic [BIST_OP_W-1:0] op;

  always_ff @(posedge clk) begin
    if (rst) begin
      op <= '0;
    end else begin
      op <= bist_op;
    end
  end

  // address counter
  // down elements run the same count inverted, so the counter only ever
  // increments and wraps to 0 at the end of every element
  logic [7:0] count;

  always_ff @(posedge clk) begin
    if (rst || op[BIST_OP_CLEAR]) begin
      count <= 8'd0;
    end else if (op[BIST_OP_ACCESS] && op[BIST_OP_STEP]) begin
      count <= count + 8'd1;
    end
  end

  // macro-side BIST registers
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
    end else begin
      bist_ce <= op[BIST_OP_ACCESS];
      bist_we <= op[BIST_OP_ACCESS] & op[BIST_OP_WRITE];
    end
  end

  always_ff @(posedge clk) begin
    if (op[BIST_OP_ACCESS]) begin
      bist_addr <= op[BIST_OP_DOWN] ? ~count : count;
    end
  end

  // input select copies
  // The select is kept in both polarities and copied for every group of
  // inputs, so that each mux input comes straight from a flop and no select
  // net is wide enough to need a buffer. The copies must stay separate flops.
  localparam int WORD_GROUP = 16;
  localparam int WORD_GROUPS = 128 / WORD_GROUP;

  logic                   control_function;
  logic                   control_bist;
  logic [WORD_GROUPS-1:0] word_function;
  logic [WORD_GROUPS-1:0] word_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_function <= 1'b1;
      control_bist <= 1'b0;
      word_function <= '1;
    end else begin
      control_function <= !op[BIST_OP_MODE];
      control_bist <= op[BIST_OP_MODE];
      word_function <= {WORD_GROUPS{!op[BIST_OP_MODE]}};
    end
  end

  // the test data carries the select, so it is 0 outside BIST
  always_ff @(posedge clk) begin
    if (rst) begin
      word_one <= '0;
    end else begin
      word_one <= {WORD_GROUPS{op[BIST_OP_MODE] & op[BIST_OP_DATA]}};
    end
  end

  // input select, the only gate on each macro input
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;

  assign ram_ce = (control_bist & bist_ce) | (control_function & ce);
  assign ram_we = (control_bist & bist_we) | (control_function & we);
  assign ram_addr = ({8{control_bist}} & bist_addr) | ({8{control_function}} & addr);

  always_comb begin
    for (int b = 0; b < 128; b++) begin
      ram_wdata[b] = word_one[b / WORD_GROUP] | (word_function[b / WORD_GROUP] & wdata[b]);
    end
  end

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

  // read check pipeline: issue, macro access, capture
  logic [2:0] check;
  logic [2:0] expect_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 3'b000;
    end else begin
      check <= {check[1:0], op[BIST_OP_ACCESS] & ~op[BIST_OP_WRITE]};
    end
  end

  always_ff @(posedge clk) begin
    expect_data <= {expect_data[1:0], op[BIST_OP_DATA]};
  end

  // read data captured in the read cycle
  logic [127:0] captured;

  always_ff @(posedge clk) begin
    if (check[1]) begin
      captured <= rdata;
    end
  end

  // sticky compare result
  logic mismatch;

  assign mismatch = |(captured ^ {128{expect_data[2]}});

  always_ff @(posedge clk) begin
    if (rst || op[BIST_OP_CLEAR]) begin
      bist_fail <= 1'b0;
    end else if (check[2] && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // the select copies agree once they have loaded together
  select_copies: assert property (@(posedge clk) disable iff (rst)
    ##1 (control_bist != control_function
    && word_function == {WORD_GROUPS{control_function}}
    && (word_one & word_function) == '0));

endmodule
