// Global register file, clocked through a gate that opens only for a write.
module avm_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        write,
  input  logic [4:0]  index,           // byte address bits [6:2]
  input  logic [23:0] wdata,
  output logic        run,
  output logic [7:0]  nchan,
  output logic [23:0] omega_nom,
  output logic [23:0] i_scale,
  output logic [15:0] g_bleed,
  output logic [22:0] lim_omega,
  output logic [22:0] lim_current,
  output logic [22:0] lim_integrator,
  output logic [22:0] lim_modulation,
  output logic [22:0] lim_vdc,
  output logic [51:0] probe_sel
);

  logic gclk;
  logic enable;

  // The gate is also open while the reset is applied, so that the file is
  // cleared in simulation even when the reset is already low at time zero.
  assign enable = write | ~rst_n;

  avm_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_mode (scan_mode),
    .gclk      (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      run            <= 1'b0;
      nchan          <= 8'd1;
      omega_nom      <= '0;
      i_scale        <= '0;
      g_bleed        <= '0;
      lim_omega      <= '0;
      lim_current    <= '0;
      lim_integrator <= '0;
      lim_modulation <= '0;
      lim_vdc        <= '0;
      probe_sel      <= '0;
    end else if (write) begin
      case (index)
        5'd0:  run            <= wdata[0];
        5'd2:  nchan          <= wdata[7:0];
        5'd4:  omega_nom      <= wdata[23:0];
        5'd5:  i_scale        <= wdata[23:0];
        5'd6:  g_bleed        <= wdata[15:0];
        5'd8:  lim_omega      <= wdata[22:0];
        5'd9:  lim_current    <= wdata[22:0];
        5'd10: lim_integrator <= wdata[22:0];
        5'd11: lim_modulation <= wdata[22:0];
        5'd12: lim_vdc        <= wdata[22:0];
        5'd16: probe_sel[12:0]  <= {wdata[14:8], wdata[5:0]};
        5'd17: probe_sel[25:13] <= {wdata[14:8], wdata[5:0]};
        5'd18: probe_sel[38:26] <= {wdata[14:8], wdata[5:0]};
        5'd19: probe_sel[51:39] <= {wdata[14:8], wdata[5:0]};
        default: ;
      endcase
    end
  end

endmodule
