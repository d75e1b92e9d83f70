module mic_extrap_table
  import mic_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              gate_test,

  // lookup from the port register
  input  logic              lookup,
  input  logic [7:0]        lookup_addr,
  input  logic              lookup_charge,

  // core side configuration
  input  logic              cfg_strobe,
  input  logic              cfg_table_write,
  input  logic [8:0]        cfg_table_index,
  input  logic [127:0]      cfg_table_data,
  input  logic              cfg_bist_start,

  // entries captured in the read cycle, one per charge
  output logic [1:0][69:0]  entry,
  output logic              write_pending,

  // BIST
  output logic              bist_busy,
  output logic              bist_done,
  output logic [1:0]        bist_fail
);

  // BIST controller
  logic                 bist_start;
  logic [BIST_OP_W-1:0] bist_op;

  assign bist_start = cfg_strobe && cfg_bist_start;

  mic_bist_ctrl u_bist (
    .clk   (clk),
    .rst   (rst),
    .start (bist_start),
    .op    (bist_op),
    .busy  (bist_busy),
    .done  (bist_done)
  );

  // table write, in the first cycle without a lookup
  // a write that reaches the core side with or during BIST is discarded,
  // because BIST overwrites the tables and they must be reloaded after it
  logic lookup_go;
  logic write_go;

  assign lookup_go = lookup && !bist_busy;
  assign write_go = write_pending && !lookup_go;

  always_ff @(posedge clk) begin
    if (rst || bist_start) begin
      write_pending <= 1'b0;
    end else if (cfg_strobe && cfg_table_write && !bist_busy) begin
      write_pending <= 1'b1;
    end else if (write_go) begin
      write_pending <= 1'b0;
    end
  end

  // macro input registers
  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [7:0] ram_addr;
  logic [1:0] read_issue;
  logic [1:0] read_access;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (rst) begin
        ram_ce[c] <= 1'b0;
        ram_we[c] <= 1'b0;
        read_issue[c] <= 1'b0;
        read_access[c] <= 1'b0;
      end else begin
        ram_ce[c] <= lookup_go ? (lookup_charge == 1'(c)) : (write_go && cfg_table_index[8] == 1'(c));
        ram_we[c] <= write_go && cfg_table_index[8] == 1'(c);
        read_issue[c] <= lookup_go && lookup_charge == 1'(c);
        read_access[c] <= read_issue[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_go || write_go) begin
      ram_addr <= lookup_go ? lookup_addr : cfg_table_index[7:0];
    end
  end

  // write data, loaded with the address
  // The link's core register also feeds its own load mux, and synthesis then
  // shared one inverter between that mux and the BIST mux. A gated copy here
  // drives the BIST muxes alone.
  logic         write_clk;
  logic [127:0] ram_wdata;

  mic_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_go),
    .test_enable (gate_test),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_wdata <= cfg_table_data;
  end

  // macros, one per charge
  for (genvar c = 0; c < 2; c++) begin : g_charge
    // entry bits 127:70 are not used by the lookup
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         capture_clk;
    logic [69:0]  captured;

    mic_sram u_sram (
      .clk       (clk),
      .rst       (rst),
      .ce        (ram_ce[c]),
      .we        (ram_we[c]),
      .addr      (ram_addr),
      .wdata     (ram_wdata),
      .rdata     (rdata),
      .bist_op   (bist_op),
      .bist_fail (bist_fail[c])
    );

    // capture in the read cycle
    mic_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_access[c]),
      .test_enable (gate_test),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= rdata[69:0];
    end

    assign entry[c] = captured;
  end

  // the write must be done before the link can deliver new data
  always_ff @(posedge clk) begin
    if (!rst && cfg_strobe) begin
      write_before_next: assert (!write_pending);
    end
  end

endmodule
