// ============================================================================
// in_port.sv : host input port, clk_if side of the input FIFO
// ============================================================================

module in_port (
  input  logic        clk_if,
  input  logic        if_rst_n,
  input  logic        mbist_en,

  input  logic [7:0]  in_data,
  input  logic        in_sor,
  input  logic        in_eob,
  input  logic        in_valid,
  output logic        in_ready,

  output logic        fifo_men,
  output logic        fifo_wen,
  output logic [8:0]  fifo_addr,
  output logic [31:0] fifo_din,

  output logic [9:0]  wptr_gray,
  input  logic [9:0]  rptr_gray
);

  localparam logic [9:0] DEPTH = 10'd512;

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------

  logic [9:0] rptr_gray_sync;
  logic [9:0] read_pointer;
  logic       bist_mode;

  sync_2ff #(
    .WIDTH (10)
  ) u_rptr_sync (
    .clk   (clk_if),
    .rst_n (if_rst_n),
    .d     (rptr_gray),
    .q     (rptr_gray_sync)
  );

  // mbist_en is static within a mode, so this synchronizer needs no reset
  sync_2ff u_mbist_en_sync (
    .clk   (clk_if),
    .rst_n (1'b1),
    .d     (mbist_en),
    .q     (bist_mode)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      read_pointer[i] = ^(rptr_gray_sync >> i);
    end
  end

  // ---------------------------------------------------------------------------
  // Host transfer
  // ---------------------------------------------------------------------------

  logic       transfer;
  logic [9:0] accept_pointer;
  logic [9:0] accept_pointer_next;
  logic [9:0] used_next;

  assign transfer = in_valid && in_ready;
  assign accept_pointer_next = accept_pointer + {9'b0, transfer};

  // The read pointer lags the core, so the room seen here is never too large
  assign used_next = accept_pointer_next - read_pointer;

  always_ff @(posedge clk_if or negedge if_rst_n) begin
    if (!if_rst_n) begin
      accept_pointer <= '0;
      in_ready <= 1'b0;
    end else begin
      accept_pointer <= accept_pointer_next;
      in_ready <= (used_next != DEPTH) && !bist_mode;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO write
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_if or negedge if_rst_n) begin
    if (!if_rst_n) begin
      fifo_men <= 1'b0;
      fifo_wen <= 1'b0;
    end else begin
      fifo_men <= transfer;
      fifo_wen <= transfer;
    end
  end

  always_ff @(posedge clk_if) begin
    if (transfer) begin
      fifo_addr <= accept_pointer[8:0];
      fifo_din <= {22'b0, in_eob, in_sor, in_data};
    end
  end

  // The pointer advances on the edge the macro takes the write, one edge
  // after the pin registers load
  logic [9:0] pin_pointer;

  always_ff @(posedge clk_if or negedge if_rst_n) begin
    if (!if_rst_n) begin
      pin_pointer <= '0;
      wptr_gray <= '0;
    end else begin
      pin_pointer <= accept_pointer;
      wptr_gray <= pin_pointer ^ (pin_pointer >> 1);
    end
  end

endmodule
