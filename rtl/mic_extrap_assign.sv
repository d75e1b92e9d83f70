module mic_extrap_assign
  import mic_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // muon in the port register
  input  logic       frame,
  input  logic       valid,
  input  logic [1:0] quadrant,
  input  logic       no_data_in,
  input  logic       not_processed_in,

  // core side configuration
  input  logic       cfg_strobe,
  input  logic       cfg_tables_loaded,
  input  logic       cfg_bist_start,
  input  logic       cfg_ready,
  input  logic       table_write_pending,

  // registered with the table address
  output logic [2:0] rank,
  output logic       no_data,
  output logic       not_processed,
  output logic       parity
);

  // tables loaded, applied at the frame
  // a frame that finds a table write still waiting for a free cycle keeps
  // the old value, so that every entry sent before the flag is in place
  logic tables_pending;
  logic tables_active;
  logic tables_now;
  logic bist_clear;

  assign bist_clear = cfg_strobe && cfg_bist_start;
  assign tables_now = (frame && !table_write_pending) ? tables_pending : tables_active;

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      tables_pending <= 1'b0;
    end else if (cfg_strobe) begin
      tables_pending <= cfg_tables_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      tables_active <= 1'b0;
    end else begin
      tables_active <= tables_now;
    end
  end

  // rank in the quadrant, in arrival order
  // counters saturate at LANES, since every higher rank gives the same flag
  logic [3:0][2:0] count;
  logic [2:0]      rank_now;
  logic            overflow;

  assign rank_now = frame ? 3'd0 : count[quadrant];
  assign overflow = (rank_now >= 3'(LANES));

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (rst) begin
        count[q] <= 3'd0;
      end else if (valid && quadrant == 2'(q)) begin
        count[q] <= overflow ? rank_now : rank_now + 3'd1;
      end else if (frame) begin
        count[q] <= 3'd0;
      end
    end
  end

  // crossing parity
  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
    end else if (frame) begin
      parity <= !parity;
    end
  end

  // flags
  always_ff @(posedge clk) begin
    if (rst) begin
      rank <= 3'd0;
      no_data <= 1'b0;
      not_processed <= 1'b0;
    end else begin
      rank <= rank_now;
      no_data <= no_data_in || !tables_now;
      not_processed <= not_processed_in || overflow || !cfg_ready;
    end
  end

endmodule
