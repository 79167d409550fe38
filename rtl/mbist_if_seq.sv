// ============================================================================
// mbist_if_seq.sv : BIST sequencer and comparator of a clk_if port
// ============================================================================

module mbist_if_seq
  import mbist_pkg::*;
#(
  parameter int WORDS     = 512,
  parameter int ADDR_BITS = $clog2(WORDS),
  parameter bit PORT_B    = 1'b0
) (
  input  logic                 clk_if,
  input  logic                 if_rst_n,

  input  logic                 hold,
  input  logic                 request,
  output logic                 acknowledge,
  output logic                 fail,

  output logic                 select,
  output logic                 men,
  output logic                 wen,
  output logic                 ren,
  output logic [ADDR_BITS-1:0] addr,
  output logic [31:0]          data,
  input  logic [31:0]          dout
);

  localparam logic [ADDR_BITS-1:0] LAST = ADDR_BITS'(WORDS - 1);

  typedef enum logic [1:0] {
    IDLE,
    SWEEP,
    DRAIN
  } state_t;

  // ---------------------------------------------------------------------------
  // Crossings from clk_core
  // ---------------------------------------------------------------------------

  logic request_sync;

  sync_2ff u_hold_sync (
    .clk   (clk_if),
    .rst_n (if_rst_n),
    .d     (hold),
    .q     (select)
  );

  sync_2ff u_request_sync (
    .clk   (clk_if),
    .rst_n (if_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // ---------------------------------------------------------------------------
  // Phase sequence
  // ---------------------------------------------------------------------------

  // Every request advances the phase, so only the request toggle crosses
  state_t     state;
  logic [2:0] phase;
  logic [2:0] drain_count;
  logic       start;
  logic       involved;
  logic       read_phase;
  logic       invert;

  assign start = (state == IDLE) && (request_sync != acknowledge);
  assign involved = port_b(phase[2], phase[0]) == PORT_B;
  assign read_phase = phase[0];
  assign invert = phase[1];

  always_ff @(posedge clk_if or negedge if_rst_n) begin
    if (!if_rst_n) begin
      state <= IDLE;
      phase <= '0;
      drain_count <= '0;
      acknowledge <= 1'b0;
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
      addr <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start && !involved) begin
            acknowledge <= ~acknowledge;
            phase <= phase + 3'd1;
          end else if (start) begin
            state <= SWEEP;
            men <= 1'b1;
            wen <= !read_phase;
            ren <= read_phase;
            addr <= '0;
          end
        end

        SWEEP: begin
          if (addr == LAST) begin
            state <= DRAIN;
            men <= 1'b0;
            drain_count <= '0;
          end else begin
            addr <= addr + 1'b1;
          end
        end

        // The last compare lands four cycles before the acknowledge toggles,
        // so the fail flag is settled when the acknowledge crosses
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd6) begin
            state <= IDLE;
            acknowledge <= ~acknowledge;
            phase <= phase + 3'd1;
            wen <= 1'b0;
            ren <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Write data, or the complement on a read to expose a write-through
  logic [ADDR_BITS-1:0] addr_next;

  always_comb begin
    addr_next = '0;
    if (state == SWEEP) begin
      addr_next = addr + 1'b1;
    end
  end

  always_ff @(posedge clk_if) begin
    data <= pattern(10'(addr_next), invert ^ read_phase);
  end

  // ---------------------------------------------------------------------------
  // Comparator
  // ---------------------------------------------------------------------------

  // Request, pin register, macro and capture register: compare three
  // cycles after the request
  logic [2:0]           check;
  logic [ADDR_BITS-1:0] check_addr [3];

  always_ff @(posedge clk_if or negedge if_rst_n) begin
    if (!if_rst_n) begin
      check <= '0;
    end else begin
      check <= {check[1:0], men & ren};
    end
  end

  always_ff @(posedge clk_if) begin
    check_addr[0] <= addr;
    check_addr[1] <= check_addr[0];
    check_addr[2] <= check_addr[1];
  end

  always_ff @(posedge clk_if or negedge if_rst_n) begin
    if (!if_rst_n) begin
      fail <= 1'b0;
    end else if (check[2] && dout != pattern(10'(check_addr[2]), invert)) begin
      fail <= 1'b1;
    end
  end

endmodule
