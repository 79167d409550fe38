// ============================================================================
// apb_regs.sv : APB register slave and core status mirror
// ============================================================================

module apb_regs #(
  parameter int MODELS = 5
) (
  input  logic        pclk,
  input  logic        apb_rst_n,

  input  logic [5:0]  paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [7:0]  pwdata,
  output logic [7:0]  prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk_core,
  input  logic        core_apb_rst_n,
  input  logic        core_rst_n,
  input  logic [7:0]  clamp_count,
  input  logic [7:0]  block_count,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [8:0]  mbist_result,

  input  logic [15:0] procmon_count,
  output logic        procmon_enable
);

  localparam logic [7:0] ID     = 8'h51;
  localparam logic [7:0] CONFIG = {4'b0, 4'(MODELS)};

  localparam logic [5:0] ADDR_ID            = 6'h00;
  localparam logic [5:0] ADDR_CONFIG        = 6'h01;
  localparam logic [5:0] ADDR_CTRL          = 6'h02;
  localparam logic [5:0] ADDR_STATUS        = 6'h03;
  localparam logic [5:0] ADDR_CLAMP_COUNT   = 6'h04;
  localparam logic [5:0] ADDR_BLOCK_COUNT   = 6'h05;
  localparam logic [5:0] ADDR_MBIST_RESULT0 = 6'h06;
  localparam logic [5:0] ADDR_MBIST_RESULT1 = 6'h07;
  localparam logic [5:0] ADDR_PROCMON_LO    = 6'h08;
  localparam logic [5:0] ADDR_PROCMON_HI    = 6'h09;

  typedef struct packed {
    logic       valid;
    logic       reset_seen;
    logic [7:0] clamp_count;
    logic [7:0] block_count;
    logic       mbist_done;
    logic       mbist_fail;
    logic [8:0] mbist_result;
  } snapshot_t;

  // ---------------------------------------------------------------------------
  // Status handshake, clk_core half
  // ---------------------------------------------------------------------------

  logic      request;
  logic      request_sync;
  logic      acknowledge;
  logic      acknowledge_sync;
  logic      take;
  logic      reset_seen;
  snapshot_t snapshot;

  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (core_apb_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign take = request_sync != acknowledge;

  // A core reset between two snapshots returns the counters to zero, which
  // must not count as a clamp event.
  always_ff @(posedge clk_core or negedge core_apb_rst_n) begin
    if (!core_apb_rst_n) begin
      acknowledge <= 1'b0;
      reset_seen <= 1'b0;
      snapshot <= '0;
    end else begin
      if (take) begin
        acknowledge <= request_sync;
        reset_seen <= !core_rst_n;
        snapshot.valid <= 1'b1;
        snapshot.reset_seen <= reset_seen | !core_rst_n;
        snapshot.clamp_count <= clamp_count;
        snapshot.block_count <= block_count;
        snapshot.mbist_done <= mbist_done;
        snapshot.mbist_fail <= mbist_fail;
        snapshot.mbist_result <= mbist_result;
      end else begin
        reset_seen <= reset_seen | !core_rst_n;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status handshake, pclk half
  // ---------------------------------------------------------------------------

  logic       capture;
  logic       clamp_event;
  logic       mirror_valid;
  logic [7:0] mirror_clamp_count;
  logic [7:0] mirror_block_count;
  logic       mirror_mbist_done;
  logic       mirror_mbist_fail;
  logic [8:0] mirror_mbist_result;

  sync_2ff u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // The snapshot holds still from the acknowledge until the next request.
  // Its reset value is no sample, so a change is counted only between two
  // snapshots the core has taken.
  assign capture = acknowledge_sync == request;
  assign clamp_event = capture && mirror_valid && !snapshot.reset_seen && (snapshot.clamp_count != mirror_clamp_count);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      mirror_valid <= 1'b0;
      mirror_clamp_count <= '0;
      mirror_block_count <= '0;
      mirror_mbist_done <= 1'b0;
      mirror_mbist_fail <= 1'b0;
      mirror_mbist_result <= '0;
    end else if (capture) begin
      request <= ~request;
      mirror_valid <= snapshot.valid;
      mirror_clamp_count <= snapshot.clamp_count;
      mirror_block_count <= snapshot.block_count;
      mirror_mbist_done <= snapshot.mbist_done;
      mirror_mbist_fail <= snapshot.mbist_fail;
      mirror_mbist_result <= snapshot.mbist_result;
    end
  end

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------

  // The first access cycle is the wait state
  logic access;
  logic write;
  logic read;
  logic mapped;

  assign access = psel && penable && !pready;
  assign write = access && pwrite;
  assign read = access && !pwrite;
  assign mapped = paddr <= ADDR_PROCMON_HI;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= access;
      pslverr <= access && !mapped;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic clamp_flag;
  logic clamp_clear;

  assign clamp_clear = write && (paddr == ADDR_STATUS) && pwdata[0];

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      procmon_enable <= 1'b0;
      clamp_flag <= 1'b0;
    end else begin
      if (write && paddr == ADDR_CTRL) begin
        procmon_enable <= pwdata[0];
      end

      // A set in the cycle of the clearing write wins
      clamp_flag <= clamp_event | (clamp_flag & !clamp_clear);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [7:0] read_value;
  logic [7:0] procmon_high;

  always_comb begin
    case (paddr)
      ADDR_ID:            read_value = ID;
      ADDR_CONFIG:        read_value = CONFIG;
      ADDR_CTRL:          read_value = {7'b0, procmon_enable};
      ADDR_STATUS:        read_value = {5'b0, mirror_mbist_fail, mirror_mbist_done, clamp_flag};
      ADDR_CLAMP_COUNT:   read_value = mirror_clamp_count;
      ADDR_BLOCK_COUNT:   read_value = mirror_block_count;
      ADDR_MBIST_RESULT0: read_value = mirror_mbist_result[7:0];
      ADDR_MBIST_RESULT1: read_value = {7'b0, mirror_mbist_result[8]};
      ADDR_PROCMON_LO:    read_value = procmon_count[7:0];
      ADDR_PROCMON_HI:    read_value = procmon_high;
      default:            read_value = 8'h00;
    endcase
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      prdata <= '0;
      procmon_high <= '0;
    end else begin
      if (access) begin
        prdata <= read ? read_value : 8'h00;
      end
      if (read && paddr == ADDR_PROCMON_LO) begin
        procmon_high <= procmon_count[15:8];
      end
    end
  end

endmodule
