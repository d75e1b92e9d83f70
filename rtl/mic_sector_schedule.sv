module mic_sector_schedule
  import mic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  frame,
  input  logic [4:0]            str_slot,

  // write of each bank, one cycle behind the port register
  output logic [BANKS-1:0][4:0] write_word,
  output logic [BANKS-1:0][3:0] write_pair,
  output logic [7:0]            write_base
);

  localparam int STREAM_WORDS = 5;
  localparam int LAST_CYCLE = FRAME_CYCLES - 1;

  // write table
  function automatic bit table_used(int cycle, int word);
    if (word < 3) begin
      return cycle < 32;
    end
    return cycle >= 4 && cycle < 28;
  endfunction

  function automatic int table_bank(int cycle, int word);
    int shift;
    case (word)
      0: shift = cycle < 24 ? 0 : 1;
      1: shift = cycle < 24 ? 6 : 5;
      2: shift = cycle < 24 ? 3 : 9;
      3: shift = 2;
      default: shift = 8;
    endcase
    return (cycle + shift) % BANKS;
  endfunction

  function automatic int table_pair(int cycle, int word);
    case (word)
      0: return cycle < 24 ? 2 + cycle / 12 : 6 + (cycle - 24) / 4;
      1: return cycle < 24 ? 8 + cycle / 12 : 6 + (cycle - 24) / 4;
      2: return cycle < 24 ? 4 + cycle / 12 : 6 + (cycle - 24) / 4;
      3: return (cycle - 4) / 12;
      default: return 10 + (cycle - 4) / 12;
    endcase
  endfunction

  function automatic logic [BANKS-1:0][4:0] words_at(logic [5:0] cycle);
    logic [BANKS-1:0][4:0] words;
    words = '0;
    for (int c = 0; c < FRAME_CYCLES; c++) begin
      for (int w = 0; w < STREAM_WORDS; w++) begin
        if (cycle == 6'(c) && table_used(c, w)) begin
          words[table_bank(c, w)][w] = 1'b1;
        end
      end
    end
    return words;
  endfunction

  function automatic logic [BANKS-1:0][3:0] pairs_at(logic [5:0] cycle);
    logic [BANKS-1:0][3:0] pairs;
    pairs = '0;
    for (int c = 0; c < FRAME_CYCLES; c++) begin
      for (int w = 0; w < STREAM_WORDS; w++) begin
        if (cycle == 6'(c) && table_used(c, w)) begin
          pairs[table_bank(c, w)] = 4'(table_pair(c, w));
        end
      end
    end
    return pairs;
  endfunction

  // stream cycle counter
  // the count stops at the last cycle, so a stream without its marker
  // writes nothing
  logic [5:0] count;
  logic [5:0] cycle;

  assign cycle = frame ? 6'd0 : count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 6'(LAST_CYCLE);
    end else if (cycle != 6'(LAST_CYCLE)) begin
      count <= cycle + 6'd1;
    end
  end

  // writes of the words now in the port register
  // they are registered beside a second stream register, so that the bank
  // flops see neither frame nor the table decode
  always_ff @(posedge clk) begin
    if (rst) begin
      write_word <= '0;
    end else begin
      write_word <= words_at(cycle);
    end
  end

  always_ff @(posedge clk) begin
    write_pair <= pairs_at(cycle);
  end

  // address of pair 0 in the slot being written
  logic [4:0] slot;
  logic [4:0] slot_now;

  assign slot_now = frame ? str_slot : slot;

  always_ff @(posedge clk) begin
    if (frame) begin
      slot <= str_slot;
    end
  end

  always_ff @(posedge clk) begin
    write_base <= 8'(slot_now) * 8'd12;
  end

endmodule
