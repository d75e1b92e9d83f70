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
  logic       bist_mode;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_mode <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
    end else begin
      bist_mode <= op[BIST_OP_MODE];
      bist_ce <= op[BIST_OP_ACCESS];
      bist_we <= op[BIST_OP_ACCESS] & op[BIST_OP_WRITE];
    end
  end

  always_ff @(posedge clk) begin
    if (op[BIST_OP_ACCESS]) begin
      bist_addr <= op[BIST_OP_DOWN] ? ~count : count;
      bist_data <= op[BIST_OP_DATA];
    end
  end

  // input select, the only gate on each macro input
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;

  assign ram_ce = bist_mode ? bist_ce : ce;
  assign ram_we = bist_mode ? bist_we : we;
  assign ram_addr = bist_mode ? bist_addr : addr;
  assign ram_wdata = bist_mode ? {128{bist_data}} : wdata;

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

endmodule
