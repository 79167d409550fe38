// ============================================================================
// ctx_former.sv : input FIFO reader, clamp and read contexts
// ============================================================================

module ctx_former #(
  parameter int MODELS = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mbist_en,

  output logic                   fifo_men,
  output logic                   fifo_ren,
  output logic [8:0]             fifo_addr,
  input  logic [31:0]            fifo_dout,
  output logic [9:0]             rptr_gray,
  input  logic [9:0]             wptr_gray,

  input  logic [10:0]            credit,
  input  logic                   clear_busy,

  output logic                   symbol_start,
  output logic                   symbol_eob,
  output logic [5:0]             symbol_q,
  output logic [MODELS-1:0][4:0] symbol_context,
  output logic [4:0]             symbol_mixer_context,
  output logic [7:0]             clamp_count
);

  localparam int QUEUE_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Pointer crossing
  // ---------------------------------------------------------------------------

  logic [9:0] wptr_gray_sync;
  logic [9:0] write_pointer_decoded;
  logic [9:0] write_pointer;
  logic [9:0] request_pointer;
  logic [9:0] read_pointer;
  logic [9:0] read_pointer_next;

  sync_2ff #(
    .WIDTH (10)
  ) u_wptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wptr_gray),
    .q     (wptr_gray_sync)
  );

  always_comb begin
    for (int i = 9; i >= 0; i--) begin
      if (i == 9) begin
        write_pointer_decoded[i] = wptr_gray_sync[i];
      end else begin
        write_pointer_decoded[i] = write_pointer_decoded[i+1] ^ wptr_gray_sync[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_decoded;
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch into the symbol queue
  // ---------------------------------------------------------------------------

  // The read data arrives three cycles after the request, so up to four
  // symbols are held or in flight to keep a symbol ready every sixth cycle.
  logic [2:0]                  in_flight;
  logic [2:0]                  queue_count;
  logic [1:0]                  queue_head;
  logic [1:0]                  queue_tail;
  logic [QUEUE_DEPTH-1:0][7:0] queue_entry;
  logic [3:0]                  occupancy;
  logic                        fetch;
  logic                        push;
  logic                        pop;
  logic                        out_of_range;
  logic [7:0]                  fetched;

  assign occupancy = {1'b0, queue_count} + {3'b0, in_flight[0]} + {3'b0, in_flight[1]} + {3'b0, in_flight[2]};
  assign fetch = (request_pointer != write_pointer) && (occupancy < 4'(QUEUE_DEPTH));

  assign fifo_men = fetch;
  assign fifo_ren = fetch;
  assign fifo_addr = request_pointer[8:0];

  assign push = in_flight[2];
  assign out_of_range = fifo_dout[7:6] != 2'b00;
  assign fetched = {fifo_dout[9:8], out_of_range ? 6'd63 : fifo_dout[5:0]};
  assign read_pointer_next = read_pointer + {9'b0, push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pointer <= '0;
      in_flight <= '0;
    end else begin
      request_pointer <= request_pointer + {9'b0, fetch};
      in_flight <= {in_flight[1:0], fetch};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      rptr_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      rptr_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_entry <= '0;
      queue_tail <= '0;
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_entry[queue_tail] <= fetched;
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b0, push} - {2'b0, pop};
    end
  end

  // Clamp count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_count <= '0;
    end else if (push && out_of_range && clamp_count != 8'hFF) begin
      clamp_count <= clamp_count + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol admission
  // ---------------------------------------------------------------------------

  logic       head_eob;
  logic       head_sor;
  logic [5:0] head_q;
  logic [2:0] gap;
  logic       closing;
  logic       credit_enough;

  assign head_eob = queue_entry[queue_head][7];
  assign head_sor = queue_entry[queue_head][6];
  assign head_q = queue_entry[queue_head][5:0];

  assign credit_enough = head_eob ? (credit >= 11'd12) : (credit >= 11'd7);
  assign pop = (queue_count != 3'd0) && (gap == 3'd0) && !clear_busy && !closing && !mbist_en && credit_enough;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= '0;
    end else if (pop) begin
      gap <= 3'd5;
    end else if (gap != 3'd0) begin
      gap <= gap - 3'd1;
    end
  end

  // Block end holds admission until the clear has started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
    end else if (pop && head_eob) begin
      closing <= 1'b1;
    end else if (clear_busy) begin
      closing <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read contexts
  // ---------------------------------------------------------------------------

  logic       first;
  logic [5:0] prev1;
  logic [5:0] prev2;
  logic [7:0] position;
  logic [7:0] delta;
  logic       restart;
  logic [5:0] prev1_used;
  logic [5:0] prev2_used;
  logic [7:0] position_used;
  logic [7:0] delta_used;
  logic [5:0] distance;
  logic [8:0] delta_sum;

  assign restart = head_sor || first;
  assign prev1_used = restart ? 6'd0 : prev1;
  assign prev2_used = restart ? 6'd0 : prev2;
  assign position_used = restart ? 8'd0 : position;
  assign delta_used = restart ? 8'd0 : delta;

  assign distance = (head_q > prev1_used) ? (head_q - prev1_used) : (prev1_used - head_q);
  assign delta_sum = {1'b0, delta_used} + {3'b0, distance};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b1;
      prev1 <= '0;
      prev2 <= '0;
      position <= '0;
      delta <= '0;
    end else if (pop) begin
      first <= head_eob;
      prev1 <= head_q;
      prev2 <= prev1_used;
      position <= (position_used == 8'hFF) ? 8'hFF : position_used + 8'd1;
      delta <= delta_sum[8] ? 8'hFF : delta_sum[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol registers
  // ---------------------------------------------------------------------------

  logic [4:0][4:0] context_next;

  assign context_next[0] = prev1_used[5:1];
  assign context_next[1] = {prev1_used[5:3], prev2_used[5:4]};
  assign context_next[2] = {position_used[7:5], prev1_used[5:4]};
  assign context_next[3] = {delta_used[7:5], prev1_used[5:4]};
  assign context_next[4] = {prev2_used[5:2], prev1_used > prev2_used};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_start <= 1'b0;
      symbol_eob <= 1'b0;
      symbol_q <= '0;
      symbol_context <= '0;
      symbol_mixer_context <= '0;
    end else begin
      symbol_start <= pop;
      if (pop) begin
        symbol_eob <= head_eob;
        symbol_q <= head_q;
        symbol_context <= context_next[MODELS-1:0];
        symbol_mixer_context <= {position_used[7:6], prev1_used[5:3]};
      end
    end
  end

endmodule
