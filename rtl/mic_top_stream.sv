module mic_top_stream (
  input  logic         clk,
  input  logic         rst,

  // this quadrant's calorimeter words
  input  logic [383:0] cal_data,

  // edge words to and from the neighbours
  output logic [127:0] west_edge,
  output logic [127:0] east_edge,
  input  logic [127:0] from_west,
  input  logic [127:0] from_east,

  input  logic         frame_now,
  input  logic [4:0]   slot_now,

  // sector stream port
  output logic         frame,
  output logic [4:0]   str_slot,
  output logic [639:0] str_data
);

  logic [383:0] cal_word;

  always_ff @(posedge clk) begin
    cal_word <= cal_data;
  end

  assign west_edge = cal_word[127:0];
  assign east_edge = cal_word[255:128];

  // stream words: own 0 to 2, west neighbour 3, east neighbour 4
  always_ff @(posedge clk) begin
    str_data <= {from_east, from_west, cal_word};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= 1'b0;
      str_slot <= 5'd0;
    end else begin
      frame <= frame_now;
      str_slot <= slot_now;
    end
  end

endmodule
