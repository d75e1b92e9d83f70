module mic_sector_bank
  import mic_pkg::*;
#(
  parameter int BANK = 0,
  parameter int CONTEXTS = 2 * LANES,
  parameter int CTX_W = LANES > 2 ? 3 : LANES,
  parameter int QUEUE = 2 ** CTX_W
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             flush,
  input  logic                             gate_test,

  // writes from the stream
  input  logic [4:0]                       write_word,
  input  logic [3:0]                       write_pair,
  input  logic [7:0]                       write_base,
  input  logic [4:0][127:0]                stream,

  // lanes waiting for reads, oldest first
  input  logic [QUEUE-1:0][CTX_W-1:0]      queue_ctx,
  input  logic [QUEUE-1:0][7:0]            queue_base,
  input  logic [CTX_W:0]                   queue_tail,
  input  logic                             push,
  input  logic [7:0]                       push_base,
  input  logic [CONTEXTS-1:0]              ctx_active,

  // windows of this layer
  input  logic [CONTEXTS-1:0]              column_odd,
  input  logic [CONTEXTS-1:0][4:0]         eta_centre,
  input  logic [CONTEXTS-1:0][1:0]         half_width,

  // BIST
  input  logic [BIST_OP_W-1:0]             bist_op,
  output logic                             bist_fail,

  // captured read
  output logic                             capture_valid,
  output logic [CTX_W-1:0]                 capture_ctx,
  output logic                             capture_first,
  output logic                             capture_last,
  output logic [127:0]                     capture_data,
  output logic [7:0]                       capture_core,
  output logic [7:0]                       capture_ring
);

  localparam int PARITY = BANK % 2;

  // read arbitration
  logic [CTX_W:0]   head;
  logic [CTX_W:0]   head_next;
  logic [1:0]       pair;
  logic             write_now;
  logic             issue;
  logic [CTX_W-1:0] read_ctx;

  assign write_now = |write_word;
  assign issue = (head != queue_tail) && !write_now;
  assign read_ctx = queue_ctx[head[CTX_W-1:0]];
  assign head_next = (issue && pair == 2'd2) ? head + 1'b1 : head;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head <= '0;
      pair <= 2'd0;
    end else begin
      head <= head_next;
      if (issue) begin
        pair <= (pair == 2'd2) ? 2'd0 : pair + 2'd1;
      end
    end
  end

  // first address of the lane at the head
  // it is kept in a register of its own to keep the queue select off the
  // address path, and taken from the push itself when that lane arrives now
  logic [7:0] head_base;

  always_ff @(posedge clk) begin
    if (push && head_next == queue_tail) begin
      head_base <= push_base;
    end else begin
      head_base <= queue_base[head_next[CTX_W-1:0]];
    end
  end

  // macro inputs
  // writes and reads load the same flops from the same cycle, so a read
  // granted here can never meet a write at the macro
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [7:0]   write_address;
  logic [7:0]   read_address;

  assign write_address = write_base + 8'(write_pair);
  assign read_address = head_base + 8'(pair);

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= write_now || issue;
      ram_we <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now || issue) begin
      ram_addr <= write_now ? write_address : read_address;
    end
  end

  logic write_clk;

  mic_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (gate_test),
    .gated_clk   (write_clk)
  );

  logic [127:0] write_data;

  always_comb begin
    write_data = '0;
    for (int w = 0; w < 5; w++) begin
      write_data = write_data | (stream[w] & {128{write_word[w]}});
    end
  end

  always_ff @(posedge write_clk) begin
    ram_wdata <= write_data;
  end

  logic [127:0] rdata;

  mic_sram u_sram (
    .clk       (clk),
    .rst       (rst),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (rdata),
    .bist_op   (bist_op),
    .bist_fail (bist_fail)
  );

  // read in the macro
  logic             read_valid;
  logic [CTX_W-1:0] read_ctx_q;
  logic [1:0]       read_pair_q;
  logic             odd;
  logic [1:0]       half;
  logic [4:0]       eta;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_ctx_q <= read_ctx;
      read_pair_q <= pair;
      odd <= column_odd[read_ctx];
      half <= half_width[read_ctx];
      eta <= eta_centre[read_ctx];
    end
  end

  // window select
  // column c of the pair lies 2 * pair + c - 2 - odd columns from the
  // centre, and row r of this bank 2 * r + parity - eta rows from it
  logic [1:0] column_window;
  logic [1:0] column_core;
  logic [3:0] row_window;
  logic [3:0] row_core;
  logic [7:0] core_mask;
  logic [7:0] ring_mask;

  always_comb begin
    int dx;
    int dy;
    for (int c = 0; c < 2; c++) begin
      dx = 2 * int'(read_pair_q) + c - 2 - int'(odd);
      column_window[c] = dx >= -2 && dx <= 2;
      column_core[c] = dx >= -int'(half) && dx <= int'(half);
    end
    for (int r = 0; r < 4; r++) begin
      dy = 2 * r + PARITY - int'(signed'(eta));
      row_window[r] = dy >= -2 && dy <= 2;
      row_core[r] = dy >= -int'(half) && dy <= int'(half);
    end
    for (int c = 0; c < 2; c++) begin
      for (int r = 0; r < 4; r++) begin
        core_mask[4 * c + r] = column_core[c] && row_core[r];
        ring_mask[4 * c + r] = column_window[c] && row_window[r] && !core_mask[4 * c + r];
      end
    end
  end

  logic             mask_valid;
  logic [CTX_W-1:0] mask_ctx;
  logic             mask_first;
  logic             mask_last;
  logic [7:0]       mask_core;
  logic [7:0]       mask_ring;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      mask_ctx <= read_ctx_q;
      mask_first <= read_pair_q == 2'd0;
      mask_last <= read_pair_q == 2'd2;
      mask_core <= core_mask;
      mask_ring <= ring_mask;
    end
  end

  // capture beside the macro
  // rdata goes straight into the capture flops, so they load through a
  // clock gate instead of an enable mux
  logic capture_clk;

  mic_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (mask_valid),
    .test_enable (gate_test),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= mask_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_data <= rdata;
    capture_ctx <= mask_ctx;
    capture_first <= mask_first;
    capture_last <= mask_last;
    capture_core <= mask_core;
    capture_ring <= mask_ring;
  end

  // one access a cycle, reads only for started lanes
  bank_single_write: assert property (@(posedge clk) disable iff (rst)
    $onehot0(write_word));
  bank_single_access: assert property (@(posedge clk) disable iff (rst)
    ram_we |-> !read_valid);
  bank_read_started: assert property (@(posedge clk) disable iff (rst)
    issue |-> ctx_active[read_ctx]);

endmodule
