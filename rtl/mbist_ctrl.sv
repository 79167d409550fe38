// ============================================================================
// mbist_ctrl.sv : memory BIST controller, March C- and port pass
// ============================================================================

module mbist_ctrl
  import mbist_pkg::*;
(
  input  logic                clk_core,
  input  logic                core_rst_n,
  input  logic                mbist_en,

  output mbist_bus_t          mbist_bus,
  input  mbist_status_t [8:0] mbist_status,

  output logic                mbist_done,
  output logic                mbist_fail,
  output logic [8:0]          mbist_result
);

  localparam logic [9:0] LAST_ADDRESS = 10'd1023;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENTER,
    MARCH,
    LEAVE,
    PORTS,
    FINISH,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    REQUEST,
    SWEEP,
    DRAIN
  } ports_step_t;

  typedef struct packed {
    logic       check_a;
    logic       check_b;
    logic       check_bist;
    logic       solid;
    logic       level;
    logic [9:0] address;
  } check_t;

  function automatic logic [31:0] test_word(input logic solid, input logic level, input logic [9:0] address);
    return solid ? {32{level}} : pattern(address, level);
  endfunction

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  logic mbist_en_sync;

  sync_2ff u_mbist_en_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (mbist_en),
    .q     (mbist_en_sync)
  );

  // ---------------------------------------------------------------------------
  // Sequence state
  // ---------------------------------------------------------------------------

  state_t      state;
  ports_step_t ports_step;
  logic [3:0]  wait_count;
  logic        direction;
  logic [2:0]  element;
  logic [9:0]  address;
  logic        step;
  logic [2:0]  phase;

  logic [8:0]  fails;
  logic        all_done;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      fails[i] = mbist_status[i].fail;
    end
  end

  always_comb begin
    all_done = 1'b1;
    for (int i = 0; i < 9; i++) begin
      all_done = all_done & mbist_status[i].done;
    end
  end

  // March C- elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0
  logic element_read;
  logic element_write;
  logic read_level;
  logic write_level;
  logic descending;
  logic element_end;
  logic next_descending;

  assign element_read = element != 3'd0;
  assign element_write = element != 3'd5;
  assign read_level = (element == 3'd2) || (element == 3'd4);
  assign write_level = (element == 3'd1) || (element == 3'd3);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign element_end = descending ? (address == '0) : (address == LAST_ADDRESS);

  // Operation of this cycle
  logic operation_valid;
  logic operation_write;
  logic operation_port_b;
  logic operation_solid;
  logic operation_level;

  always_comb begin
    operation_valid = 1'b0;
    operation_write = 1'b0;
    operation_port_b = 1'b0;
    operation_solid = 1'b1;
    operation_level = 1'b0;
    if (state == MARCH) begin
      operation_valid = 1'b1;
      operation_write = !(element_read && !step);
      operation_port_b = operation_write ? direction : !direction;
      operation_level = operation_write ? write_level : read_level;
    end else if (state == PORTS && ports_step == SWEEP) begin
      operation_valid = 1'b1;
      operation_write = !phase[0];
      operation_port_b = port_b(phase[2], phase[0]);
      operation_solid = 1'b0;
      operation_level = phase[1];
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      ports_step <= REQUEST;
      wait_count <= '0;
      direction <= 1'b0;
      element <= '0;
      address <= '0;
      step <= 1'b0;
      phase <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (mbist_en_sync) begin
            state <= SETTLE;
            wait_count <= '0;
          end
        end

        // Lets the clk_if sequencers take their ports and the core drain
        SETTLE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd15) begin
            state <= ENTER;
            wait_count <= '0;
          end
        end

        ENTER: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd7) begin
            state <= MARCH;
            direction <= 1'b0;
            element <= '0;
            address <= '0;
            step <= 1'b0;
          end
        end

        MARCH: begin
          if (element_read && element_write && !step) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (!element_end) begin
              address <= descending ? address - 10'd1 : address + 10'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= next_descending ? LAST_ADDRESS : '0;
            end else if (!direction) begin
              direction <= 1'b1;
              element <= '0;
              address <= '0;
            end else begin
              state <= LEAVE;
              wait_count <= '0;
            end
          end
        end

        LEAVE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd15) begin
            state <= PORTS;
            ports_step <= REQUEST;
            phase <= '0;
          end
        end

        PORTS: begin
          case (ports_step)
            REQUEST: begin
              ports_step <= SWEEP;
              address <= '0;
            end

            SWEEP: begin
              address <= address + 10'd1;
              if (address == LAST_ADDRESS) begin
                ports_step <= DRAIN;
                wait_count <= '0;
              end
            end

            default: begin
              if (wait_count != 4'd15) begin
                wait_count <= wait_count + 4'd1;
              end
              if (wait_count >= 4'd8 && all_done) begin
                phase <= phase + 3'd1;
                ports_step <= REQUEST;
                if (phase == 3'd7) begin
                  state <= FINISH;
                  wait_count <= '0;
                end
              end
            end
          endcase
        end

        FINISH: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd15) begin
            state <= DONE;
          end
        end

        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Bus
  // ---------------------------------------------------------------------------

  logic [31:0] operation_word;
  check_t      check_stage [3];

  assign operation_word = test_word(operation_solid, operation_level, address);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_bus <= '0;
      check_stage[0] <= '0;
      check_stage[1] <= '0;
      check_stage[2] <= '0;
    end else begin
      mbist_bus.hold <= mbist_bus.hold | (state == SETTLE);
      mbist_bus.men_a <= operation_valid & !operation_port_b;
      mbist_bus.men_b <= operation_valid & operation_port_b;
      mbist_bus.wen <= operation_write;
      mbist_bus.ren <= !operation_write;
      mbist_bus.addr <= address;

      // A read drives the complement so that a stuck write enable shows
      mbist_bus.data <= operation_write ? operation_word : ~operation_word;

      if (state == ENTER) begin
        mbist_bus.bist_en <= 1'b1;
      end else if (state == LEAVE && wait_count == 4'd7) begin
        mbist_bus.bist_en <= 1'b0;
      end

      if (state == PORTS && ports_step == REQUEST) begin
        mbist_bus.request <= ~mbist_bus.request;
      end

      // Expected word three cycles after the request
      check_stage[0].check_a <= operation_valid & !operation_write & !operation_port_b;
      check_stage[0].check_b <= operation_valid & !operation_write & operation_port_b;
      check_stage[0].check_bist <= state == MARCH;
      check_stage[0].solid <= operation_solid;
      check_stage[0].level <= operation_level;
      check_stage[0].address <= address;
      check_stage[1] <= check_stage[0];
      check_stage[2] <= check_stage[1];
      mbist_bus.check_a <= check_stage[2].check_a;
      mbist_bus.check_b <= check_stage[2].check_b;
      mbist_bus.check_bist <= check_stage[2].check_bist;
      mbist_bus.expected <= test_word(check_stage[2].solid, check_stage[2].level, check_stage[2].address);
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      mbist_result <= '0;
    end else if (state == FINISH && wait_count == 4'd15) begin
      mbist_done <= 1'b1;
      mbist_fail <= |fails;
      mbist_result <= fails;
    end
  end

endmodule
