// APB3 slave, clock crossing and register file of the bank.
module avm_apb (
  // APB side
  input  logic         pclk,
  input  logic         presetn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  apb_paddr,        // bits [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // core side
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_mode,

  // registers
  output logic         run,
  output logic [7:0]   nchan,
  output logic [23:0]  omega_nom,
  output logic [23:0]  i_scale,
  output logic [15:0]  g_bleed,
  output logic [22:0]  lim_omega,
  output logic [22:0]  lim_current,
  output logic [22:0]  lim_integrator,
  output logic [22:0]  lim_modulation,
  output logic [22:0]  lim_vdc,
  output logic [51:0]  probe_sel,        // probe k: [13k+5:13k] quantity, [13k+12:13k+6] channel

  // sequencer status
  input  logic         busy,
  input  logic         overrun_set,
  input  logic         step_done,
  input  logic [7:0]   flight_first,     // channel c in flight iff flight_first <= c < flight_end
  input  logic [7:0]   flight_end,
  input  logic         inj_apb_bank,

  // memory windows
  output logic [11:0]  mem_req,          // 0 to 5 u_state_m, 6 u_coef, 7 u_sine, 8 u_vin_alpha, 9 u_vin_beta, 10 u_inj_alpha, 11 u_inj_beta
  output logic         mem_write,
  output logic [8:0]   mem_addr,
  output logic [63:0]  mem_wdata,
  input  logic [11:0]  mem_grant,
  input  logic [191:0] state_rdata,      // u_state_m in [32m+31:32m]
  input  logic [63:0]  coef_rdata,
  input  logic [31:0]  sine_rdata,
  input  logic [31:0]  vin_alpha_rdata,
  input  logic [31:0]  vin_beta_rdata,
  input  logic [31:0]  inj_alpha_rdata,
  input  logic [31:0]  inj_beta_rdata
);

  // RESET SYNCHRONIZERS
  // Each side of the crossing is cleared by both resets, sampled in its own
  // domain. A reset is held for at least three pclk and four clk cycles, which
  // covers a synchronizer's latency, so the side that sees it late has cleared
  // its request or acknowledge before the other side leaves reset and samples
  // it again. A stale request is never served.
  // The APB output registers clear by logic from the reset that clears the
  // slave state through its pin.
  /* verilator lint_off SYNCASYNCNET */
  logic pclk_apb_rst_n;    // presetn in pclk
  /* verilator lint_on SYNCASYNCNET */
  logic pclk_core_rst_n;   // rst_n in pclk
  logic clk_apb_rst_n;     // presetn in clk

  avm_reset_sync u_rst_apb_pclk (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (pclk_apb_rst_n)
  );

  avm_reset_sync u_rst_core_pclk (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (pclk_core_rst_n)
  );

  avm_reset_sync u_rst_apb_clk (
    .clk       (clk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (clk_apb_rst_n)
  );

  // APB SIDE
  logic        req;
  logic [15:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  avm_apb_port u_port (
    .pclk        (pclk),
    .rst_n       (pclk_apb_rst_n),
    .core_rst_n  (pclk_core_rst_n),
    .apb_paddr   (apb_paddr[15:2]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error)
  );

  // CORE SIDE
  logic        reg_write;
  logic [4:0]  reg_index;
  logic [23:0] reg_wdata;

  avm_apb_core u_core (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .apb_rst_n       (clk_apb_rst_n),
    .req             (req),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .reg_write       (reg_write),
    .reg_index       (reg_index),
    .reg_wdata       (reg_wdata),
    .run             (run),
    .nchan           (nchan),
    .omega_nom       (omega_nom),
    .i_scale         (i_scale),
    .g_bleed         (g_bleed),
    .lim_omega       (lim_omega),
    .lim_current     (lim_current),
    .lim_integrator  (lim_integrator),
    .lim_modulation  (lim_modulation),
    .lim_vdc         (lim_vdc),
    .probe_sel       (probe_sel),
    .busy            (busy),
    .overrun_set     (overrun_set),
    .step_done       (step_done),
    .flight_first    (flight_first),
    .flight_end      (flight_end),
    .inj_apb_bank    (inj_apb_bank),
    .mem_req         (mem_req),
    .mem_write       (mem_write),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_grant       (mem_grant),
    .state_rdata     (state_rdata),
    .coef_rdata      (coef_rdata),
    .sine_rdata      (sine_rdata),
    .vin_alpha_rdata (vin_alpha_rdata),
    .vin_beta_rdata  (vin_beta_rdata),
    .inj_alpha_rdata (inj_alpha_rdata),
    .inj_beta_rdata  (inj_beta_rdata)
  );

  // REGISTER FILE
  avm_apb_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .write          (reg_write),
    .index          (reg_index),
    .wdata          (reg_wdata),
    .run            (run),
    .nchan          (nchan),
    .omega_nom      (omega_nom),
    .i_scale        (i_scale),
    .g_bleed        (g_bleed),
    .lim_omega      (lim_omega),
    .lim_current    (lim_current),
    .lim_integrator (lim_integrator),
    .lim_modulation (lim_modulation),
    .lim_vdc        (lim_vdc),
    .probe_sel      (probe_sel)
  );

endmodule
