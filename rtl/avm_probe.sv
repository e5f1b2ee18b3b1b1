// Four probe selectors and the probe output registers.
module avm_probe
  import avm_issue_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [51:0]           probe_sel,         // probe k: [13k+5:13k] quantity, [13k+12:13k+6] channel
  input  logic [PHASE_BITS-1:0] phase,
  input  logic [6:0]            chan [DEPTH],
  input  logic [DEPTH-1:0]      chan_valid,
  input  logic [23:0]           source [SOURCES],
  output logic [95:0]           probe_data
);

  // FRESH RESULTS
  // A result is probed the cycle after it is formed, from its destination register. In that cycle each
  // lane has at most one such result, so the four probes share one select per lane.
  logic [23:0] fresh [LANES];

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [23:0] by_phase [II];

    for (genvar s = 0; s < II; s++) begin : gen_phase
      assign by_phase[s] = source[FRESH_SRC[l][s]];
    end
    assign fresh[l] = by_phase[phase];
  end

  // PROBES
  for (genvar k = 0; k < 4; k++) begin : gen_probe
    logic [5:0] quantity;
    logic [6:0] channel;
    logic       hit;
    logic [$clog2(LANES)-1:0] lane;

    assign quantity = probe_sel[13*k +: 6];
    assign channel  = probe_sel[13*k + 6 +: 7];

    always_comb begin
      hit  = 1'b0;
      lane = '0;
      for (int q = 0; q < OPERATIONS; q++) begin
        if (quantity == 6'(q)) begin
          hit  = (phase == PHASE_BITS'(PROBE_PHASE[q])) && chan_valid[PROBE_OFFSET[q]]
                 && (chan[PROBE_OFFSET[q]] == channel);
          lane = $clog2(LANES)'(OP_LANE[q]);
        end
      end
    end

    // Output port register without a reset pin, cleared by logic from the synchronized reset.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        probe_data[24*k +: 24] <= '0;
      end else if (hit) begin
        probe_data[24*k +: 24] <= fresh[lane];
      end
    end
  end

endmodule
