module mic_extrap_regs
  import mic_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     ring_rst,

  // register access from the ring node
  input  logic                     reg_write,
  input  logic [11:0]              reg_addr,
  input  logic [15:0]              reg_wdata,
  output logic [15:0]              reg_rdata,

  // configuration link, ring side
  output logic [EXTRAP_CFG_W-1:0]  ring_cfg,
  input  logic                     ring_done,
  input  logic [EXTRAP_CFG_W-1:0]  ring_sent,
  input  logic [EXTRAP_STAT_W-1:0] ring_stat
);

  localparam logic [11:0] ADDR_NODE_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h003;
  localparam logic [11:0] ADDR_ERROR = 12'h004;
  localparam logic [11:0] ADDR_TABLE_DATA = 12'h020;
  localparam logic [11:0] ADDR_TABLE_WRITE = 12'h028;
  localparam logic [11:0] ADDR_TABLES_LOADED = 12'h029;

  // write decode
  logic       table_data_select;
  logic [2:0] table_data_word;
  logic       write_command;
  logic       write_error;
  logic       write_table_write;
  logic       write_tables_loaded;

  assign table_data_select = (reg_addr[11:3] == ADDR_TABLE_DATA[11:3]);
  assign table_data_word = reg_addr[2:0];
  assign write_command = reg_write && (reg_addr == ADDR_COMMAND);
  assign write_error = reg_write && (reg_addr == ADDR_ERROR);
  assign write_table_write = reg_write && (reg_addr == ADDR_TABLE_WRITE);
  assign write_tables_loaded = reg_write && (reg_addr == ADDR_TABLES_LOADED);

  // one-shots delivered to the core side
  logic write_delivered;
  logic bist_delivered;

  assign write_delivered = ring_done && ring_sent[EXTRAP_CFG_WRITE];
  assign bist_delivered = ring_done && ring_sent[EXTRAP_CFG_BIST];

  // table data registers
  logic [7:0][15:0] table_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      table_data <= '0;
    end else if (reg_write && table_data_select) begin
      table_data[table_data_word] <= reg_wdata;
    end
  end

  // table write
  // the entry is copied at the command, so that the data registers can be
  // loaded with the next entry while this one is still in transfer
  logic         write_pending;
  logic [8:0]   write_index;
  logic [127:0] write_data;
  logic         load_error;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      write_pending <= 1'b0;
    end else if (write_table_write && !write_pending) begin
      write_pending <= 1'b1;
    end else if (write_delivered) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_table_write && !write_pending) begin
      write_index <= reg_wdata[8:0];
      write_data <= table_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      load_error <= 1'b0;
    end else if (write_table_write && write_pending) begin
      load_error <= 1'b1;
    end else if (write_error && reg_wdata[0]) begin
      load_error <= 1'b0;
    end
  end

  // tables loaded and bist start
  logic tables_loaded;
  logic bist_pending;
  logic bist_command;

  assign bist_command = write_command && reg_wdata[0];

  always_ff @(posedge ring_clk) begin
    if (ring_rst || bist_command) begin
      tables_loaded <= 1'b0;
    end else if (write_tables_loaded && !(reg_wdata[0] && load_error)) begin
      tables_loaded <= reg_wdata[0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      bist_pending <= 1'b0;
    end else if (bist_command) begin
      bist_pending <= 1'b1;
    end else if (bist_delivered) begin
      bist_pending <= 1'b0;
    end
  end

  // transfer to the core side
  assign ring_cfg[127:0] = write_data;
  assign ring_cfg[EXTRAP_CFG_WRITE-1:EXTRAP_CFG_INDEX] = write_index;
  assign ring_cfg[EXTRAP_CFG_WRITE] = write_pending;
  assign ring_cfg[EXTRAP_CFG_BIST] = bist_pending;
  assign ring_cfg[EXTRAP_CFG_LOADED] = tables_loaded;

  // read data
  always_comb begin
    reg_rdata = 16'd0;
    if (table_data_select) begin
      reg_rdata = table_data[table_data_word];
    end else begin
      case (reg_addr)
        ADDR_NODE_ID: reg_rdata = {13'd0, NODE_EXTRAP};
        ADDR_STATUS: reg_rdata = {11'd0, write_pending, 1'b0, ring_stat[2:0]};
        ADDR_BIST_FAIL: reg_rdata = {14'd0, ring_stat[4:3]};
        ADDR_ERROR: reg_rdata = {15'd0, load_error};
        ADDR_TABLES_LOADED: reg_rdata = {15'd0, tables_loaded};
        default: reg_rdata = 16'd0;
      endcase
    end
  end

endmodule
