// ============================================================================
// out_port.sv : host output port, clk_if side of the output FIFO
// ============================================================================

module out_port (
  input  logic        clk_if,
  input  logic        if_rst_n,

  output logic [7:0]  out_data,
  output logic        out_last,
  output logic        out_valid,
  input  logic        out_ready,

  output logic        fifo_men,
  output logic        fifo_ren,
  output logic [8:0]  fifo_addr,
  input  logic [31:0] fifo_dout,

  output logic [9:0]  rptr_gray,
  input  logic [9:0]  wptr_gray
);

  localparam int QUEUE_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Pointer crossing
  // ---------------------------------------------------------------------------

  logic [9:0] wptr_gray_sync;
  logic [9:0] write_pointer;

  sync_2ff #(
    .WIDTH (10)
  ) u_wptr_sync (
    .clk   (clk_if),
    .rst_n (if_rst_n),
    .d     (wptr_gray),
    .q     (wptr_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      write_pointer[i] = ^(wptr_gray_sync >> i);
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch
  // ---------------------------------------------------------------------------

  // A word reaches the queue four cycles after its request. Four words held
  // or in flight cover that latency for words of two or three bytes.
  logic [9:0] request_pointer;
  logic [9:0] read_pointer;
  logic [9:0] read_pointer_next;
  logic [2:0] in_flight;
  logic [2:0] queue_count;
  logic [3:0] occupancy;
  logic       fetch;
  logic       push;
  logic       pop;

  assign occupancy = {1'b0, queue_count} + {3'b0, in_flight[0]} + {3'b0, in_flight[1]} + {3'b0, in_flight[2]};
  assign fetch = (request_pointer != write_pointer) && (occupancy < 4'(QUEUE_DEPTH));

  assign fifo_men = fetch;
  assign fifo_ren = fetch;
  assign fifo_addr = request_pointer[8:0];

  assign push = in_flight[2];

  always_ff @(posedge clk_if or negedge if_rst_n) begin
    if (!if_rst_n) begin
      request_pointer <= '0;
      in_flight <= '0;
    end else begin
      request_pointer <= request_pointer + {9'b0, fetch};
      in_flight <= {in_flight[1:0], fetch};
    end
  end

  // A slot returns to the core once the macro has read it
  assign read_pointer_next = read_pointer + {9'b0, in_flight[1]};

  always_ff @(posedge clk_if or negedge if_rst_n) begin
    if (!if_rst_n) begin
      read_pointer <= '0;
      rptr_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      rptr_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Word queue
  // ---------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0][26:0] queue_entry;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;

  always_ff @(posedge clk_if) begin
    if (push) begin
      queue_entry[queue_tail] <= fifo_dout[26:0];
    end
  end

  always_ff @(posedge clk_if or negedge if_rst_n) begin
    if (!if_rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b0, push} - {2'b0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Byte output
  // ---------------------------------------------------------------------------

  logic [26:0] head;
  logic [1:0]  byte_index;
  logic        head_last;
  logic [1:0]  head_count;
  logic [7:0]  head_byte;
  logic        last_byte;
  logic        advance;

  assign head = queue_entry[queue_head];
  assign head_last = head[26];
  assign head_count = head[25:24];

  always_comb begin
    case (byte_index)
      2'd0: head_byte = head[7:0];
      2'd1: head_byte = head[15:8];
      default: head_byte = head[23:16];
    endcase
  end

  // A count of 0 is sent as one byte
  assign last_byte = ({1'b0, byte_index} + 3'd1) >= {1'b0, head_count};
  assign advance = !out_valid || out_ready;
  assign pop = advance && (queue_count != 3'd0) && last_byte;

  always_ff @(posedge clk_if or negedge if_rst_n) begin
    if (!if_rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_last <= 1'b0;
      byte_index <= '0;
    end else if (advance) begin
      out_valid <= queue_count != 3'd0;
      if (queue_count != 3'd0) begin
        out_data <= head_byte;
        out_last <= head_last && last_byte;
        byte_index <= last_byte ? 2'd0 : byte_index + 2'd1;
      end
    end
  end

endmodule
