module mic_bist_ctrl
  import mic_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  output logic [BIST_OP_W-1:0] op,
  output logic                 busy,
  output logic                 done
);

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam int ELEMENTS = 6;

  logic       running;
  logic       draining;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [3:0] drain_count;

  logic       single_op;
  logic       last_op_of_word;
  logic       last_word;
  logic       last_element;

  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign last_op_of_word = single_op || second;
  assign last_word = (address == 8'd255);
  assign last_element = (element == 3'(ELEMENTS - 1));

  // sequence state
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      draining <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      drain_count <= 4'd0;
    end else if (start && !busy) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (running) begin
      second <= !last_op_of_word;
      if (last_op_of_word) begin
        address <= address + 8'd1;
        if (last_word) begin
          element <= element + 3'd1;
          if (last_element) begin
            running <= 1'b0;
            draining <= 1'b1;
            drain_count <= 4'(BIST_DRAIN - 1);
          end
        end
      end
    end else if (draining) begin
      drain_count <= drain_count - 4'd1;
      if (drain_count == 4'd0) begin
        draining <= 1'b0;
      end
    end
  end

  assign busy = running || draining;

  // done flag
  always_ff @(posedge clk) begin
    if (rst || (start && !busy)) begin
      done <= 1'b0;
    end else if (draining && drain_count == 4'd0) begin
      done <= 1'b1;
    end
  end

  // operation of the next cycle
  logic write_op;
  logic data_bit;

  always_comb begin
    write_op = 1'b0;
    data_bit = 1'b0;
    case (element)
      3'd0: begin
        write_op = 1'b1;
        data_bit = 1'b0;
      end
      3'd1, 3'd3: begin
        write_op = second;
        data_bit = second;
      end
      3'd2, 3'd4: begin
        write_op = second;
        data_bit = !second;
      end
      default: begin
        write_op = 1'b0;
        data_bit = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op <= '0;
    end else begin
      op[BIST_OP_MODE] <= (start && !busy) || running || draining;
      op[BIST_OP_CLEAR] <= start && !busy;
      op[BIST_OP_ACCESS] <= running;
      op[BIST_OP_WRITE] <= running && write_op;
      op[BIST_OP_DATA] <= running && data_bit;
      op[BIST_OP_STEP] <= running && last_op_of_word;
      op[BIST_OP_DOWN] <= running && (element == 3'd3 || element == 3'd4);
    end
  end

endmodule
