module mic_top_bist_watch
  import mic_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           start,
  input  logic           cfg_ready,

  // u_extrap, then the sectors
  input  logic [SECTORS:0] partition_busy,

  output logic           block,
  output logic           busy,
  output logic           done
);

  // the window stays open for at least this many cycles and until every
  // partition has raised and dropped busy, because the start command reaches
  // each partition through its own transfer and some start after the top
  // A ring reset drops the starts that the nodes still hold, so the window closes when the
  // configuration is lost, and done stays clear. Runs already started still hold muons off by busy.
  localparam int MIN_CYCLES = 200;

  logic [SECTORS:0] busy_pin;
  logic [SECTORS:0] seen;
  logic [7:0] count;
  logic active;
  logic finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_pin <= '0;
    end else begin
      busy_pin <= partition_busy;
    end
  end

  assign busy = |busy_pin;
  assign finished = &seen && !busy && count == 8'(MIN_CYCLES);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      done <= 1'b0;
      seen <= '0;
      count <= 8'd0;
    end else if (start) begin
      active <= 1'b1;
      done <= 1'b0;
      seen <= '0;
      count <= 8'd0;
    end else if (!cfg_ready) begin
      active <= 1'b0;
    end else if (active) begin
      seen <= seen | busy_pin;
      if (count != 8'(MIN_CYCLES)) begin
        count <= count + 8'd1;
      end
      if (finished) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign block = active || busy;

endmodule
