// Converter model bank: engine, memories, streams, probes and APB.
module avm_bank
  import avm_issue_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_strobe,
  input  logic        sv_valid,
  input  logic [6:0]  sv_chan,
  input  logic [23:0] sv_alpha,
  input  logic [23:0] sv_beta,
  output logic        inj_valid,
  output logic [6:0]  inj_chan,
  output logic [23:0] inj_alpha,
  output logic [23:0] inj_beta,
  output logic [95:0] probe_data,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,         // taken by the scan chains stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // RESET
  logic core_rst_n;

  avm_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // REGISTERS AND APB
  logic         run;
  logic [7:0]   nchan;
  logic [23:0]  omega_nom;
  logic [23:0]  i_scale;
  logic [15:0]  g_bleed;
  logic [22:0]  lim_omega;
  logic [22:0]  lim_current;
  logic [22:0]  lim_integrator;
  logic [22:0]  lim_modulation;
  logic [22:0]  lim_vdc;
  logic [51:0]  probe_sel;
  logic         busy;
  logic         overrun_set;
  logic         step_done;
  logic [7:0]   flight_first;
  logic [7:0]   flight_end;
  logic         inj_apb_bank;
  logic [11:0]  mem_req;
  logic         mem_write;
  logic [8:0]   mem_addr;
  logic [63:0]  mem_wdata;
  logic [11:0]  mem_grant;
  logic [31:0]  state_rdata [6];
  logic [63:0]  coef_rdata;
  logic [31:0]  sine_rdata;
  logic [31:0]  vin_alpha_rdata;
  logic [31:0]  vin_beta_rdata;
  logic [31:0]  inj_alpha_rdata;
  logic [31:0]  inj_beta_rdata;

  avm_apb u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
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
    .state_rdata     ({state_rdata[5], state_rdata[4], state_rdata[3],
                       state_rdata[2], state_rdata[1], state_rdata[0]}),
    .coef_rdata      (coef_rdata),
    .sine_rdata      (sine_rdata),
    .vin_alpha_rdata (vin_alpha_rdata),
    .vin_beta_rdata  (vin_beta_rdata),
    .inj_alpha_rdata (inj_alpha_rdata),
    .inj_beta_rdata  (inj_beta_rdata)
  );

  // SEQUENCER
  logic                  sv_write_bank;
  logic                  engine_enable;
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] phase_next;
  logic [6:0]            chan [DEPTH];
  logic [DEPTH-1:0]      chan_valid;
  logic [5:0]            state_read_en;
  logic [7:0]            state_read_addr [6];
  logic [5:0]            state_write_en;
  logic [7:0]            state_write_addr [6];
  logic                  coef_en;
  logic [8:0]            coef_addr;
  logic                  sine_en;
  logic [1:0]            vin_en;
  logic [7:0]            vin_addr [2];
  logic [1:0]            inj_write_en;
  logic [7:0]            inj_write_addr [2];
  logic                  inj_read_en;
  logic [7:0]            inj_read_addr;
  logic                  beat;
  logic [6:0]            beat_chan;

  avm_seq u_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .step_strobe      (step_strobe),
    .run              (run),
    .nchan            (nchan),
    .busy             (busy),
    .overrun_set      (overrun_set),
    .step_done        (step_done),
    .flight_first     (flight_first),
    .flight_end       (flight_end),
    .inj_apb_bank     (inj_apb_bank),
    .sv_write_bank    (sv_write_bank),
    .engine_enable    (engine_enable),
    .phase            (phase),
    .phase_next       (phase_next),
    .chan             (chan),
    .chan_valid       (chan_valid),
    .state_read_en    (state_read_en),
    .state_read_addr  (state_read_addr),
    .state_write_en   (state_write_en),
    .state_write_addr (state_write_addr),
    .coef_en          (coef_en),
    .coef_addr        (coef_addr),
    .sine_en          (sine_en),
    .vin_en           (vin_en),
    .vin_addr         (vin_addr),
    .inj_write_en     (inj_write_en),
    .inj_write_addr   (inj_write_addr),
    .inj_read_en      (inj_read_en),
    .inj_read_addr    (inj_read_addr),
    .beat             (beat),
    .beat_chan        (beat_chan)
  );

  // ENGINE CLOCK
  logic gclk;

  avm_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_enable),
    .scan_mode (scan_mode),
    .gclk      (gclk)
  );

  // UNITS
  logic [23:0] readout [LANES];
  logic [23:0] xform_formed [XF_VALUES];
  logic [23:0] xform_chain [XF_CHAIN];
  logic [23:0] ctrl_formed [CT_VALUES];
  logic [23:0] ctrl_chain [CT_CHAIN];
  logic [23:0] plant_formed [PL_VALUES];
  logic [23:0] plant_chain [PL_CHAIN];
  logic [7:0]  sine_addr;
  logic [31:0] state_wdata [6];
  logic [31:0] inj_wdata [2];
  logic [23:0] plant_rdata [4];

  for (genvar m = 0; m < 4; m++) begin : gen_plant_rdata
    assign plant_rdata[m] = state_rdata[m][23:0];
  end

  avm_xform u_xform (
    .clk        (gclk),
    .phase      (phase),
    .theta      (state_rdata[4][23:0]),
    .sine_rdata (sine_rdata),
    .readout    (readout),
    .formed     (xform_formed),
    .chain      (xform_chain),
    .sine_addr  (sine_addr)
  );

  avm_ctrl u_ctrl (
    .clk              (gclk),
    .phase            (phase),
    .omega_nom        (omega_nom),
    .pll_rdata        (state_rdata[4][23:0]),
    .integrator_rdata (state_rdata[5][23:0]),
    .coef_rdata       (coef_rdata),
    .readout          (readout),
    .formed           (ctrl_formed),
    .chain            (ctrl_chain)
  );

  avm_plant u_plant (
    .clk             (gclk),
    .phase           (phase),
    .state_rdata     (plant_rdata),
    .vin_alpha_rdata (vin_alpha_rdata[23:0]),
    .vin_beta_rdata  (vin_beta_rdata[23:0]),
    .coef_rdata      (coef_rdata),
    .readout         (readout),
    .ctrl_formed     (ctrl_formed),
    .ctrl_chain      (ctrl_chain),
    .formed          (plant_formed),
    .chain           (plant_chain),
    .state_wdata     (state_wdata),
    .inj_wdata       (inj_wdata)
  );

  // OPERAND SOURCES
  logic [23:0] source [SOURCES];

  assign source[SRC_ZERO]    = 24'd0;
  assign source[SRC_ONE]     = 24'd16384;
  assign source[SRC_C64]     = 24'd64;
  assign source[SRC_I_SCALE] = i_scale;
  assign source[SRC_G_BLEED] = {8'b0, g_bleed};
  for (genvar i = 0; i < XF_VALUES; i++) begin : gen_xform_formed
    assign source[SRC_XF_FORMED + i] = xform_formed[i];
  end
  for (genvar i = 0; i < XF_CHAIN; i++) begin : gen_xform_chain
    assign source[SRC_XF_CHAIN + i] = xform_chain[i];
  end
  for (genvar i = 0; i < CT_VALUES; i++) begin : gen_ctrl_formed
    assign source[SRC_CT_FORMED + i] = ctrl_formed[i];
  end
  for (genvar i = 0; i < CT_CHAIN; i++) begin : gen_ctrl_chain
    assign source[SRC_CT_CHAIN + i] = ctrl_chain[i];
  end
  for (genvar i = 0; i < PL_VALUES; i++) begin : gen_plant_formed
    assign source[SRC_PL_FORMED + i] = plant_formed[i];
  end
  for (genvar i = 0; i < PL_CHAIN; i++) begin : gen_plant_chain
    assign source[SRC_PL_CHAIN + i] = plant_chain[i];
  end

  // LANES
  // Each operand is a small select over the phase, with one fixed source per phase.
  localparam int MODE_SAT = 0;
  localparam int MODE_WRAP = 2;

  logic [22:0] limits [6];

  assign limits[0] = lim_omega;
  assign limits[1] = lim_current;
  assign limits[2] = lim_integrator;
  assign limits[3] = lim_modulation;
  assign limits[4] = lim_vdc;
  assign limits[5] = 23'd16384;

  // Every lane registers its own controls from the next phase. Synthesis keeps each ctl_ register
  // apart, because lanes with equal tables would otherwise share one flop and its fanout tree across
  // the die. The wide controls have two copies, one for each half of the datapath.
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [23:0]   a_by_phase [II];
    logic [15:0]   b_by_phase [II];
    logic [23:0]   p_by_phase [II];
    logic [II-1:0] ctl_select_a;
    logic [II-1:0] ctl_select_b;
    logic [II-1:0] ctl_select_p;
    logic          ctl_first_low;
    logic          ctl_first_high;
    logic          ctl_subtract_low;
    logic          ctl_subtract_high;
    logic [1:0]    ctl_preload_shift;
    logic [1:0]    ctl_out_shift;
    logic          ctl_wrap;
    logic [23:0]   ctl_limit_high;
    logic [23:0]   ctl_limit_low;
    logic [23:0]   operand_a;
    logic [15:0]   operand_b;
    logic [23:0]   preload;

    for (genvar s = 0; s < II; s++) begin : gen_phase
      assign a_by_phase[s] = source[A_SRC[l][s]];
      assign b_by_phase[s] = (B_VIEW[l][s] != 0) ? source[B_SRC[l][s]][23:8] : source[B_SRC[l][s]][15:0];
      assign p_by_phase[s] = (P_VIEW[l][s] != 0) ? {source[P_SRC[l][s]][15:0], 8'b0} : source[P_SRC[l][s]];
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < II; s++) begin
        ctl_select_a[s] <= (phase_next == PHASE_BITS'(s));
        ctl_select_b[s] <= (phase_next == PHASE_BITS'(s));
        ctl_select_p[s] <= (phase_next == PHASE_BITS'(s));
        if (phase_next == PHASE_BITS'(s)) begin
          ctl_first_low     <= 1'(ACC_FIRST[l][s]);
          ctl_first_high    <= 1'(ACC_FIRST[l][s]);
          ctl_subtract_low  <= 1'(ACC_SUBTRACT[l][s]);
          ctl_subtract_high <= 1'(ACC_SUBTRACT[l][s]);
          ctl_preload_shift <= 2'(ACC_SHIFT[l][s]);
          ctl_out_shift     <= 2'(OUT_SHIFT[l][s]);
          ctl_wrap          <= (OUT_MODE[l][s] == MODE_WRAP);
          if (OUT_MODE[l][s] == MODE_SAT) begin
            ctl_limit_high <= 24'h7f_ffff;
            ctl_limit_low  <= 24'h80_0000;
          end else begin
            ctl_limit_high <= {1'b0, limits[OUT_LIMIT[l][s]]};
            ctl_limit_low  <= {1'b0, limits[OUT_LIMIT[l][s]]};
          end
        end
      end
    end

    always_comb begin
      operand_a = '0;
      operand_b = '0;
      preload   = '0;
      for (int s = 0; s < II; s++) begin
        operand_a = operand_a | (a_by_phase[s] & {24{ctl_select_a[s]}});
        operand_b = operand_b | (b_by_phase[s] & {16{ctl_select_b[s]}});
        preload   = preload | (p_by_phase[s] & {24{ctl_select_p[s]}});
      end
    end

    avm_mac_lane u_lane (
      .clk           (gclk),
      .operand_a     (operand_a),
      .operand_b     (operand_b),
      .preload       (preload),
      .first_low     (ctl_first_low),
      .first_high    (ctl_first_high),
      .subtract_low  (ctl_subtract_low),
      .subtract_high (ctl_subtract_high),
      .preload_shift (ctl_preload_shift),
      .out_shift     (ctl_out_shift),
      .wrap          (ctl_wrap),
      .limit_high    (ctl_limit_high),
      .limit_low     (ctl_limit_low),
      .result        (readout[l])
    );
  end

  // PROBES
  avm_probe u_probe (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .probe_sel  (probe_sel),
    .phase      (phase),
    .chan       (chan),
    .chan_valid (chan_valid),
    .source     (source),
    .probe_data (probe_data)
  );

  // STATE MEMORIES
  avm_sram_2p_256x32 u_state_0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .eng_a_en   (state_read_en[0]),
    .eng_a_addr (state_read_addr[0]),
    .eng_b_en   (state_write_en[0]),
    .eng_b_addr (state_write_addr[0]),
    .eng_b_data (state_wdata[0]),
    .apb_req    (mem_req[0]),
    .apb_write  (mem_write),
    .apb_addr   (mem_addr[7:0]),
    .apb_wdata  (mem_wdata[31:0]),
    .apb_grant  (mem_grant[0]),
    .rdata      (state_rdata[0])
  );

  avm_sram_2p_256x32 u_state_1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .eng_a_en   (state_read_en[1]),
    .eng_a_addr (state_read_addr[1]),
    .eng_b_en   (state_write_en[1]),
    .eng_b_addr (state_write_addr[1]),
    .eng_b_data (state_wdata[1]),
    .apb_req    (mem_req[1]),
    .apb_write  (mem_write),
    .apb_addr   (mem_addr[7:0]),
    .apb_wdata  (mem_wdata[31:0]),
    .apb_grant  (mem_grant[1]),
    .rdata      (state_rdata[1])
  );

  avm_sram_2p_256x32 u_state_2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .eng_a_en   (state_read_en[2]),
    .eng_a_addr (state_read_addr[2]),
    .eng_b_en   (state_write_en[2]),
    .eng_b_addr (state_write_addr[2]),
    .eng_b_data (state_wdata[2]),
    .apb_req    (mem_req[2]),
    .apb_write  (mem_write),
    .apb_addr   (mem_addr[7:0]),
    .apb_wdata  (mem_wdata[31:0]),
    .apb_grant  (mem_grant[2]),
    .rdata      (state_rdata[2])
  );

  avm_sram_2p_256x32 u_state_3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .eng_a_en   (state_read_en[3]),
    .eng_a_addr (state_read_addr[3]),
    .eng_b_en   (state_write_en[3]),
    .eng_b_addr (state_write_addr[3]),
    .eng_b_data (state_wdata[3]),
    .apb_req    (mem_req[3]),
    .apb_write  (mem_write),
    .apb_addr   (mem_addr[7:0]),
    .apb_wdata  (mem_wdata[31:0]),
    .apb_grant  (mem_grant[3]),
    .rdata      (state_rdata[3])
  );

  avm_sram_2p_256x32 u_state_4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .eng_a_en   (state_read_en[4]),
    .eng_a_addr (state_read_addr[4]),
    .eng_b_en   (state_write_en[4]),
    .eng_b_addr (state_write_addr[4]),
    .eng_b_data (state_wdata[4]),
    .apb_req    (mem_req[4]),
    .apb_write  (mem_write),
    .apb_addr   (mem_addr[7:0]),
    .apb_wdata  (mem_wdata[31:0]),
    .apb_grant  (mem_grant[4]),
    .rdata      (state_rdata[4])
  );

  avm_sram_2p_256x32 u_state_5 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .eng_a_en   (state_read_en[5]),
    .eng_a_addr (state_read_addr[5]),
    .eng_b_en   (state_write_en[5]),
    .eng_b_addr (state_write_addr[5]),
    .eng_b_data (state_wdata[5]),
    .apb_req    (mem_req[5]),
    .apb_write  (mem_write),
    .apb_addr   (mem_addr[7:0]),
    .apb_wdata  (mem_wdata[31:0]),
    .apb_grant  (mem_grant[5]),
    .rdata      (state_rdata[5])
  );

  // COEFFICIENT AND SINE MEMORIES
  avm_sram_1p_512x64 u_coef (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .eng_en    (coef_en),
    .eng_addr  (coef_addr),
    .apb_req   (mem_req[6]),
    .apb_write (mem_write),
    .apb_addr  (mem_addr),
    .apb_wdata (mem_wdata),
    .apb_grant (mem_grant[6]),
    .rdata     (coef_rdata)
  );

  avm_sram_1p_256x32 u_sine (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .eng_en    (sine_en),
    .eng_addr  (sine_addr),
    .apb_req   (mem_req[7]),
    .apb_write (mem_write),
    .apb_addr  (mem_addr[7:0]),
    .apb_wdata (mem_wdata[31:0]),
    .apb_grant (mem_grant[7]),
    .rdata     (sine_rdata)
  );

  // STREAMS
  logic        sv_wr_en;
  logic [7:0]  sv_wr_addr;
  logic [31:0] sv_wr_alpha;
  logic [31:0] sv_wr_beta;

  avm_stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sv_valid      (sv_valid),
    .sv_chan       (sv_chan),
    .sv_alpha      (sv_alpha),
    .sv_beta       (sv_beta),
    .sv_write_bank (sv_write_bank),
    .wr_en         (sv_wr_en),
    .wr_addr       (sv_wr_addr),
    .wr_alpha      (sv_wr_alpha),
    .wr_beta       (sv_wr_beta)
  );

  avm_sram_2p_256x32 u_vin_alpha (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .eng_a_en   (vin_en[0]),
    .eng_a_addr (vin_addr[0]),
    .eng_b_en   (sv_wr_en),
    .eng_b_addr (sv_wr_addr),
    .eng_b_data (sv_wr_alpha),
    .apb_req    (mem_req[8]),
    .apb_write  (mem_write),
    .apb_addr   (mem_addr[7:0]),
    .apb_wdata  (mem_wdata[31:0]),
    .apb_grant  (mem_grant[8]),
    .rdata      (vin_alpha_rdata)
  );

  avm_sram_2p_256x32 u_vin_beta (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .eng_a_en   (vin_en[1]),
    .eng_a_addr (vin_addr[1]),
    .eng_b_en   (sv_wr_en),
    .eng_b_addr (sv_wr_addr),
    .eng_b_data (sv_wr_beta),
    .apb_req    (mem_req[9]),
    .apb_write  (mem_write),
    .apb_addr   (mem_addr[7:0]),
    .apb_wdata  (mem_wdata[31:0]),
    .apb_grant  (mem_grant[9]),
    .rdata      (vin_beta_rdata)
  );

  avm_sram_2p_256x32 u_inj_alpha (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .eng_a_en   (inj_read_en),
    .eng_a_addr (inj_read_addr),
    .eng_b_en   (inj_write_en[0]),
    .eng_b_addr (inj_write_addr[0]),
    .eng_b_data (inj_wdata[0]),
    .apb_req    (mem_req[10]),
    .apb_write  (mem_write),
    .apb_addr   (mem_addr[7:0]),
    .apb_wdata  (mem_wdata[31:0]),
    .apb_grant  (mem_grant[10]),
    .rdata      (inj_alpha_rdata)
  );

  avm_sram_2p_256x32 u_inj_beta (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .eng_a_en   (inj_read_en),
    .eng_a_addr (inj_read_addr),
    .eng_b_en   (inj_write_en[1]),
    .eng_b_addr (inj_write_addr[1]),
    .eng_b_data (inj_wdata[1]),
    .apb_req    (mem_req[11]),
    .apb_write  (mem_write),
    .apb_addr   (mem_addr[7:0]),
    .apb_wdata  (mem_wdata[31:0]),
    .apb_grant  (mem_grant[11]),
    .rdata      (inj_beta_rdata)
  );

  avm_stream_out u_stream_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .beat        (beat),
    .beat_chan   (beat_chan),
    .rdata_alpha (inj_alpha_rdata),
    .rdata_beta  (inj_beta_rdata),
    .inj_valid   (inj_valid),
    .inj_chan    (inj_chan),
    .inj_alpha   (inj_alpha),
    .inj_beta    (inj_beta)
  );

endmodule
