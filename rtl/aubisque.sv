// ============================================================================
// aubisque.sv : chip top with pad ring and core
// ============================================================================

module aubisque (
  input  logic [7:0] in_data,
  input  logic       in_sor,
  input  logic       in_eob,
  input  logic       in_valid,
  output logic       in_ready,

  output logic [7:0] out_data,
  output logic       out_last,
  output logic       out_valid,
  input  logic       out_ready,

  input  logic [5:0] paddr,
  input  logic       psel,
  input  logic       penable,
  input  logic       pwrite,
  input  logic [7:0] pwdata,
  output logic       pready,
  output logic       pslverr,

  output logic [7:0] prdata,
  input  logic       clk_core,
  input  logic       clk_if,
  input  logic       pclk,
  input  logic       rst_core_n,
  input  logic       rst_if_n,
  input  logic       presetn,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       mbist_en,
  output logic       mbist_done,
  output logic       mbist_fail
);

  logic [7:0] in_data_p2c;
  logic       in_sor_p2c;
  logic       in_eob_p2c;
  logic       in_valid_p2c;
  logic       in_ready_c2p;
  logic [7:0] out_data_c2p;
  logic       out_last_c2p;
  logic       out_valid_c2p;
  logic       out_ready_p2c;
  logic [5:0] paddr_p2c;
  logic       psel_p2c;
  logic       penable_p2c;
  logic       pwrite_p2c;
  logic [7:0] pwdata_p2c;
  logic       pready_c2p;
  logic       pslverr_c2p;
  logic [7:0] prdata_c2p;
  logic       clk_core_p2c;
  logic       clk_if_p2c;
  logic       pclk_p2c;
  logic       rst_core_n_p2c;
  logic       rst_if_n_p2c;
  logic       presetn_p2c;
  logic       test_mode_p2c;
  logic       scan_en_p2c;
  logic       mbist_en_p2c;
  logic       mbist_done_c2p;
  logic       mbist_fail_c2p;

  logic       procmon_enable;
  logic       procmon_osc;

  // ---------------------------------------------------------------------------
  // West pads
  // ---------------------------------------------------------------------------

  sg13g2_IOPadIn      u_pad_in_data_0 (.pad(in_data[0]), .p2c(in_data_p2c[0]));
  sg13g2_IOPadIn      u_pad_in_data_1 (.pad(in_data[1]), .p2c(in_data_p2c[1]));
  sg13g2_IOPadIn      u_pad_in_data_2 (.pad(in_data[2]), .p2c(in_data_p2c[2]));
  sg13g2_IOPadIn      u_pad_in_data_3 (.pad(in_data[3]), .p2c(in_data_p2c[3]));
  (* keep *)
  sg13g2_IOPadIOVdd   u_pad_iovdd_w ();
  (* keep *)
  sg13g2_IOPadVdd     u_pad_vdd_w ();
  (* keep *)
  sg13g2_IOPadVss     u_pad_vss_w ();
  (* keep *)
  sg13g2_IOPadIOVss   u_pad_iovss_w ();
  sg13g2_IOPadIn      u_pad_in_data_4 (.pad(in_data[4]), .p2c(in_data_p2c[4]));
  sg13g2_IOPadIn      u_pad_in_data_5 (.pad(in_data[5]), .p2c(in_data_p2c[5]));
  sg13g2_IOPadIn      u_pad_in_data_6 (.pad(in_data[6]), .p2c(in_data_p2c[6]));
  sg13g2_IOPadIn      u_pad_in_data_7 (.pad(in_data[7]), .p2c(in_data_p2c[7]));
  sg13g2_IOPadIn      u_pad_in_sor (.pad(in_sor), .p2c(in_sor_p2c));
  sg13g2_IOPadIn      u_pad_in_eob (.pad(in_eob), .p2c(in_eob_p2c));
  sg13g2_IOPadIn      u_pad_in_valid (.pad(in_valid), .p2c(in_valid_p2c));
  sg13g2_IOPadOut16mA u_pad_in_ready (.pad(in_ready), .c2p(in_ready_c2p));

  // ---------------------------------------------------------------------------
  // East pads
  // ---------------------------------------------------------------------------

  sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_c2p[2]));
  sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_c2p[3]));
  (* keep *)
  sg13g2_IOPadIOVdd   u_pad_iovdd_e ();
  (* keep *)
  sg13g2_IOPadVdd     u_pad_vdd_e ();
  (* keep *)
  sg13g2_IOPadVss     u_pad_vss_e ();
  (* keep *)
  sg13g2_IOPadIOVss   u_pad_iovss_e ();
  sg13g2_IOPadOut16mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_c2p[4]));
  sg13g2_IOPadOut16mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_c2p[5]));
  sg13g2_IOPadOut16mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_c2p[6]));
  sg13g2_IOPadOut16mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_c2p[7]));
  sg13g2_IOPadOut16mA u_pad_out_last (.pad(out_last), .c2p(out_last_c2p));
  sg13g2_IOPadOut16mA u_pad_out_valid (.pad(out_valid), .c2p(out_valid_c2p));
  sg13g2_IOPadIn      u_pad_out_ready (.pad(out_ready), .p2c(out_ready_p2c));

  // ---------------------------------------------------------------------------
  // North pads
  // ---------------------------------------------------------------------------

  sg13g2_IOPadIn      u_pad_paddr_0 (.pad(paddr[0]), .p2c(paddr_p2c[0]));
  sg13g2_IOPadIn      u_pad_paddr_1 (.pad(paddr[1]), .p2c(paddr_p2c[1]));
  sg13g2_IOPadIn      u_pad_paddr_2 (.pad(paddr[2]), .p2c(paddr_p2c[2]));
  sg13g2_IOPadIn      u_pad_paddr_3 (.pad(paddr[3]), .p2c(paddr_p2c[3]));
  sg13g2_IOPadIn      u_pad_paddr_4 (.pad(paddr[4]), .p2c(paddr_p2c[4]));
  sg13g2_IOPadIn      u_pad_paddr_5 (.pad(paddr[5]), .p2c(paddr_p2c[5]));
  sg13g2_IOPadIn      u_pad_psel (.pad(psel), .p2c(psel_p2c));
  sg13g2_IOPadIn      u_pad_penable (.pad(penable), .p2c(penable_p2c));
  sg13g2_IOPadIn      u_pad_pwrite (.pad(pwrite), .p2c(pwrite_p2c));
  (* keep *)
  sg13g2_IOPadVdd     u_pad_vdd_n ();
  (* keep *)
  sg13g2_IOPadVss     u_pad_vss_n ();
  sg13g2_IOPadIn      u_pad_pwdata_0 (.pad(pwdata[0]), .p2c(pwdata_p2c[0]));
  sg13g2_IOPadIn      u_pad_pwdata_1 (.pad(pwdata[1]), .p2c(pwdata_p2c[1]));
  sg13g2_IOPadIn      u_pad_pwdata_2 (.pad(pwdata[2]), .p2c(pwdata_p2c[2]));
  sg13g2_IOPadIn      u_pad_pwdata_3 (.pad(pwdata[3]), .p2c(pwdata_p2c[3]));
  sg13g2_IOPadIn      u_pad_pwdata_4 (.pad(pwdata[4]), .p2c(pwdata_p2c[4]));
  sg13g2_IOPadIn      u_pad_pwdata_5 (.pad(pwdata[5]), .p2c(pwdata_p2c[5]));
  sg13g2_IOPadIn      u_pad_pwdata_6 (.pad(pwdata[6]), .p2c(pwdata_p2c[6]));
  sg13g2_IOPadIn      u_pad_pwdata_7 (.pad(pwdata[7]), .p2c(pwdata_p2c[7]));
  sg13g2_IOPadOut16mA u_pad_pready (.pad(pready), .c2p(pready_c2p));
  sg13g2_IOPadOut16mA u_pad_pslverr (.pad(pslverr), .c2p(pslverr_c2p));

  // ---------------------------------------------------------------------------
  // South pads
  // ---------------------------------------------------------------------------

  sg13g2_IOPadOut16mA u_pad_prdata_0 (.pad(prdata[0]), .c2p(prdata_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_prdata_1 (.pad(prdata[1]), .c2p(prdata_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_prdata_2 (.pad(prdata[2]), .c2p(prdata_c2p[2]));
  sg13g2_IOPadOut16mA u_pad_prdata_3 (.pad(prdata[3]), .c2p(prdata_c2p[3]));
  sg13g2_IOPadOut16mA u_pad_prdata_4 (.pad(prdata[4]), .c2p(prdata_c2p[4]));
  sg13g2_IOPadOut16mA u_pad_prdata_5 (.pad(prdata[5]), .c2p(prdata_c2p[5]));
  sg13g2_IOPadOut16mA u_pad_prdata_6 (.pad(prdata[6]), .c2p(prdata_c2p[6]));
  sg13g2_IOPadOut16mA u_pad_prdata_7 (.pad(prdata[7]), .c2p(prdata_c2p[7]));
  (* keep *)
  sg13g2_IOPadIOVdd   u_pad_iovdd_s ();
  (* keep *)
  sg13g2_IOPadVdd     u_pad_vdd_s0 ();
  sg13g2_IOPadIn      u_pad_pclk (.pad(pclk), .p2c(pclk_p2c));
  sg13g2_IOPadIn      u_pad_presetn (.pad(presetn), .p2c(presetn_p2c));
  (* keep *)
  sg13g2_IOPadVss     u_pad_vss_s0 ();
  sg13g2_IOPadIn      u_pad_clk_core (.pad(clk_core), .p2c(clk_core_p2c));
  sg13g2_IOPadIn      u_pad_rst_core_n (.pad(rst_core_n), .p2c(rst_core_n_p2c));
  (* keep *)
  sg13g2_IOPadVdd     u_pad_vdd_s1 ();
  sg13g2_IOPadIn      u_pad_clk_if (.pad(clk_if), .p2c(clk_if_p2c));
  sg13g2_IOPadIn      u_pad_rst_if_n (.pad(rst_if_n), .p2c(rst_if_n_p2c));
  (* keep *)
  sg13g2_IOPadVss     u_pad_vss_s1 ();
  (* keep *)
  sg13g2_IOPadIOVss   u_pad_iovss_s ();
  sg13g2_IOPadIn      u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
  sg13g2_IOPadIn      u_pad_scan_en (.pad(scan_en), .p2c(scan_en_p2c));
  sg13g2_IOPadIn      u_pad_mbist_en (.pad(mbist_en), .p2c(mbist_en_p2c));
  sg13g2_IOPadOut16mA u_pad_mbist_done (.pad(mbist_done), .c2p(mbist_done_c2p));
  sg13g2_IOPadOut16mA u_pad_mbist_fail (.pad(mbist_fail), .c2p(mbist_fail_c2p));

  // ---------------------------------------------------------------------------
  // Process monitor
  // ---------------------------------------------------------------------------

  aubisque_procmon u_procmon (
    .enable  (procmon_enable),
    .osc_out (procmon_osc)
  );

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------

  aubisque_core #(
    .MODELS (5)
  ) u_core (
    .clk_core       (clk_core_p2c),
    .clk_if         (clk_if_p2c),
    .pclk           (pclk_p2c),
    .rst_core_n     (rst_core_n_p2c),
    .rst_if_n       (rst_if_n_p2c),
    .presetn        (presetn_p2c),
    .test_mode      (test_mode_p2c),
    .scan_en        (scan_en_p2c),
    .mbist_en       (mbist_en_p2c),
    .in_data        (in_data_p2c),
    .in_sor         (in_sor_p2c),
    .in_eob         (in_eob_p2c),
    .in_valid       (in_valid_p2c),
    .in_ready       (in_ready_c2p),
    .out_data       (out_data_c2p),
    .out_last       (out_last_c2p),
    .out_valid      (out_valid_c2p),
    .out_ready      (out_ready_p2c),
    .paddr          (paddr_p2c),
    .psel           (psel_p2c),
    .penable        (penable_p2c),
    .pwrite         (pwrite_p2c),
    .pwdata         (pwdata_p2c),
    .prdata         (prdata_c2p),
    .pready         (pready_c2p),
    .pslverr        (pslverr_c2p),
    .mbist_done     (mbist_done_c2p),
    .mbist_fail     (mbist_fail_c2p),
    .procmon_enable (procmon_enable),
    .procmon_osc    (procmon_osc)
  );

endmodule
