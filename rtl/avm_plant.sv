// Plant unit values, with the state write-back and injection write data.
module avm_plant
  import avm_issue_pkg::*;
(
  input  logic                  clk,               // gated engine clock
  input  logic [PHASE_BITS-1:0] phase,
  input  logic [23:0]           state_rdata [4],   // u_state_0 to u_state_3 read registers
  input  logic [23:0]           vin_alpha_rdata,
  input  logic [23:0]           vin_beta_rdata,
  input  logic [63:0]           coef_rdata,
  input  logic [23:0]           readout [LANES],
  input  logic [23:0]           ctrl_formed [CT_VALUES],
  input  logic [23:0]           ctrl_chain [CT_CHAIN],
  output logic [23:0]           formed [PL_VALUES],
  output logic [23:0]           chain [PL_CHAIN],
  output logic [31:0]           state_wdata [6],
  output logic [31:0]           inj_wdata [2]
);

  // FORMED VALUES
  assign formed[PL_I1_ALPHA_OLD] = state_rdata[0];
  assign formed[PL_I1_BETA_OLD]  = state_rdata[0];
  assign formed[PL_VC_ALPHA_OLD] = state_rdata[1];
  assign formed[PL_VC_BETA_OLD]  = state_rdata[1];
  assign formed[PL_I2_ALPHA_OLD] = state_rdata[2];
  assign formed[PL_I2_BETA_OLD]  = state_rdata[2];
  assign formed[PL_VDC_OLD]      = state_rdata[3];
  assign formed[PL_VG_ALPHA]     = vin_alpha_rdata;
  assign formed[PL_VG_BETA]      = vin_beta_rdata;
  assign formed[PL_C8]           = {8'b0, coef_rdata[15:0]};
  assign formed[PL_C9]           = {8'b0, coef_rdata[31:16]};
  assign formed[PL_C10]          = {8'b0, coef_rdata[47:32]};
  assign formed[PL_C11]          = {8'b0, coef_rdata[63:48]};
  assign formed[PL_C12]          = {8'b0, coef_rdata[15:0]};
  assign formed[PL_C13]          = {8'b0, coef_rdata[31:16]};
  assign formed[PL_C14]          = {8'b0, coef_rdata[47:32]};
  assign formed[PL_C15]          = {8'b0, coef_rdata[63:48]};
  assign formed[PL_VI_ALPHA] = readout[OP_LANE[OP_VI_ALPHA]];
  assign formed[PL_VI_BETA]  = readout[OP_LANE[OP_VI_BETA]];
  assign formed[PL_I1_ALPHA_HALF] = readout[OP_LANE[OP_I1_ALPHA_HALF]];
  assign formed[PL_I1_BETA_HALF]  = readout[OP_LANE[OP_I1_BETA_HALF]];
  assign formed[PL_I2_ALPHA_HALF] = readout[OP_LANE[OP_I2_ALPHA_HALF]];
  assign formed[PL_I2_BETA_HALF]  = readout[OP_LANE[OP_I2_BETA_HALF]];
  assign formed[PL_I1_ALPHA] = readout[OP_LANE[OP_I1_ALPHA]];
  assign formed[PL_I1_BETA]  = readout[OP_LANE[OP_I1_BETA]];
  assign formed[PL_VC_ALPHA] = readout[OP_LANE[OP_VC_ALPHA]];
  assign formed[PL_VC_BETA]  = readout[OP_LANE[OP_VC_BETA]];
  assign formed[PL_I2_ALPHA] = readout[OP_LANE[OP_I2_ALPHA]];
  assign formed[PL_I2_BETA]  = readout[OP_LANE[OP_I2_BETA]];
  assign formed[PL_IDC]      = readout[OP_LANE[OP_IDC]];
  assign formed[PL_IDC_END]  = readout[OP_LANE[OP_IDC_END]];
  assign formed[PL_VDC]      = readout[OP_LANE[OP_VDC]];

  // SLOT STAGES
  for (genvar v = 0; v < PL_VALUES; v++) begin : gen_value
    for (genvar n = 0; n < PL_REGS[v]; n++) begin : gen_stage
      if (n == 0) begin : gen_first
        always_ff @(posedge clk) begin
          if (phase == PHASE_BITS'(PL_LOAD[v])) begin
            chain[PL_FIRST[v]] <= formed[v];
          end
        end
      end else begin : gen_next
        always_ff @(posedge clk) begin
          if (phase == PHASE_BITS'(PL_LOAD[v])) begin
            chain[PL_FIRST[v] + n] <= chain[PL_FIRST[v] + n - 1];
          end
        end
      end
    end
  end

  // WRITE DATA
  // New states come from the controller and the plant, whose sources follow each other in the source list.
  localparam int BASE = SRC_CT_FORMED;
  logic [23:0] values [SOURCES - BASE];

  for (genvar i = 0; i < CT_VALUES; i++) begin : gen_ctrl_formed
    assign values[SRC_CT_FORMED - BASE + i] = ctrl_formed[i];
  end
  for (genvar i = 0; i < CT_CHAIN; i++) begin : gen_ctrl_chain
    assign values[SRC_CT_CHAIN - BASE + i] = ctrl_chain[i];
  end
  for (genvar i = 0; i < PL_VALUES; i++) begin : gen_plant_formed
    assign values[SRC_PL_FORMED - BASE + i] = formed[i];
  end
  for (genvar i = 0; i < PL_CHAIN; i++) begin : gen_plant_chain
    assign values[SRC_PL_CHAIN - BASE + i] = chain[i];
  end

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      state_wdata[m] = {{8{values[STATE_WRITE_SRC[m][0] - BASE][23]}}, values[STATE_WRITE_SRC[m][0] - BASE]};
    end
    for (int axis = 0; axis < 2; axis++) begin
      inj_wdata[axis] = {{8{values[INJ_WRITE_SRC[axis][0] - BASE][23]}}, values[INJ_WRITE_SRC[axis][0] - BASE]};
    end
    for (int s = 1; s < II; s++) begin
      if (phase == PHASE_BITS'(s)) begin
        for (int m = 0; m < 6; m++) begin
          state_wdata[m] = {{8{values[STATE_WRITE_SRC[m][s] - BASE][23]}}, values[STATE_WRITE_SRC[m][s] - BASE]};
        end
        for (int axis = 0; axis < 2; axis++) begin
          inj_wdata[axis] = {{8{values[INJ_WRITE_SRC[axis][s] - BASE][23]}}, values[INJ_WRITE_SRC[axis][s] - BASE]};
        end
      end
    end
  end

endmodule
