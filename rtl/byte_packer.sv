// ============================================================================
// byte_packer.sv : output words, output FIFO writer and byte credit
// ============================================================================

module byte_packer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        symbol_start,
  input  logic        symbol_eob,

  input  logic [1:0]  byte_count,
  input  logic [7:0]  byte0,
  input  logic [7:0]  byte1,
  input  logic        byte_last,
  input  logic        symbol_end,

  output logic        fifo_men,
  output logic        fifo_wen,
  output logic [8:0]  fifo_addr,
  output logic [31:0] fifo_din,
  output logic [9:0]  wptr_gray,
  input  logic [9:0]  rptr_gray,

  output logic [10:0] credit,
  output logic [7:0]  block_count
);

  localparam logic [10:0] SLOTS = 11'd1536;

  // ---------------------------------------------------------------------------
  // Word assembly
  // ---------------------------------------------------------------------------

  logic [1:0]      held_count;
  logic [1:0][7:0] held_bytes;
  logic [2:0]      total;
  logic [3:0][7:0] lane;
  logic            write;
  logic [1:0]      word_count;
  logic [2:0][7:0] word_bytes;

  assign total = {1'b0, held_count} + {1'b0, byte_count};

  always_comb begin
    case (held_count)
      2'd0:    lane = {16'b0, byte1, byte0};
      2'd1:    lane = {8'b0, byte1, byte0, held_bytes[0]};
      default: lane = {byte1, byte0, held_bytes[1], held_bytes[0]};
    endcase
  end

  // The coder sends the block's last byte alone, so a last word never
  // overflows into a second one.
  assign write = byte_last || (total >= 3'd3);
  assign word_count = byte_last ? total[1:0] : 2'd3;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      word_bytes[i] = (i < word_count) ? lane[i] : 8'h00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
      held_bytes <= '0;
    end else if (byte_last) begin
      held_count <= '0;
    end else if (write) begin
      held_count <= 2'(total - 3'd3);
      held_bytes[0] <= lane[3];
    end else begin
      held_count <= total[1:0];
      held_bytes <= lane[1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Output FIFO write side
  // ---------------------------------------------------------------------------

  logic [9:0] write_pointer;
  logic [9:0] write_pointer_next;

  assign fifo_men = write;
  assign fifo_wen = write;
  assign fifo_addr = write_pointer[8:0];
  assign fifo_din = {5'b0, byte_last, word_count, word_bytes[2], word_bytes[1], word_bytes[0]};
  assign write_pointer_next = write_pointer + {9'b0, write};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      wptr_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      wptr_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
    end else if (byte_last) begin
      block_count <= block_count + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read pointer crossing
  // ---------------------------------------------------------------------------

  logic [9:0] rptr_gray_sync;
  logic [9:0] read_pointer_decoded;
  logic [9:0] read_pointer;
  logic [9:0] read_pointer_seen;
  logic [9:0] words_read;

  sync_2ff #(
    .WIDTH (10)
  ) u_rptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rptr_gray),
    .q     (rptr_gray_sync)
  );

  always_comb begin
    for (int i = 9; i >= 0; i--) begin
      if (i == 9) begin
        read_pointer_decoded[i] = rptr_gray_sync[i];
      end else begin
        read_pointer_decoded[i] = read_pointer_decoded[i+1] ^ rptr_gray_sync[i];
      end
    end
  end

  assign words_read = read_pointer - read_pointer_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_pointer_seen <= '0;
    end else begin
      read_pointer <= read_pointer_decoded;
      read_pointer_seen <= read_pointer;
    end
  end

  // ---------------------------------------------------------------------------
  // Byte credit
  // ---------------------------------------------------------------------------

  // Slots consumed by the open symbol are counted here and the rest of its
  // reservation returns at its end. The block's last word counts as full.
  logic [3:0]  symbol_used;
  logic [3:0]  used_now;
  logic [3:0]  reservation;
  logic [10:0] reserve;
  logic [10:0] give_back;
  logic [10:0] returned;

  assign used_now = symbol_used + {2'b0, byte_count} + (byte_last ? 4'(3'd3 - total) : 4'd0);
  assign reservation = byte_last ? 4'd12 : 4'd7;
  assign reserve = symbol_start ? (symbol_eob ? 11'd12 : 11'd7) : 11'd0;
  assign give_back = symbol_end ? {7'b0, reservation - used_now} : 11'd0;
  assign returned = 11'(words_read) * 11'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_used <= '0;
      credit <= SLOTS;
    end else begin
      symbol_used <= symbol_end ? 4'd0 : used_now;
      credit <= credit - reserve + give_back + returned;
    end
  end

endmodule
