// Step sequencer that walks the channels through the issue table.
module avm_seq
  import avm_issue_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  step_strobe,
  input  logic                  run,
  input  logic [7:0]            nchan,

  output logic                  busy,
  output logic                  overrun_set,
  output logic                  step_done,
  output logic [7:0]            flight_first,
  output logic [7:0]            flight_end,
  output logic                  inj_apb_bank,
  output logic                  sv_write_bank,
  output logic                  engine_enable,

  output logic [PHASE_BITS-1:0] phase,
  output logic [PHASE_BITS-1:0] phase_next,      // phase of the next cycle, for controls registered ahead
  output logic [6:0]            chan [DEPTH],
  output logic [DEPTH-1:0]      chan_valid,

  output logic [5:0]            state_read_en,
  output logic [7:0]            state_read_addr [6],
  output logic [5:0]            state_write_en,
  output logic [7:0]            state_write_addr [6],
  output logic                  coef_en,
  output logic [8:0]            coef_addr,
  output logic                  sine_en,
  output logic [1:0]            vin_en,
  output logic [7:0]            vin_addr [2],
  output logic [1:0]            inj_write_en,
  output logic [7:0]            inj_write_addr [2],
  output logic                  inj_read_en,
  output logic [7:0]            inj_read_addr,
  output logic                  beat,
  output logic [6:0]            beat_chan
);

  // STROBE
  logic strobe_q;
  logic start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= step_strobe;
    end
  end

  assign start       = strobe_q & run & ~busy;
  assign overrun_set = strobe_q & run & busy;

  // CHANNEL HISTORY
  // Entry d holds the channel whose slot began d slots ago. The accepting cycle is phase 0 of channel 0,
  // before entry 0 is loaded, so entry 0 is overridden there.
  logic [6:0]       chan_q [DEPTH];
  logic [DEPTH-1:0] valid_q;
  logic [7:0]       nchan_q;
  logic             slot_end;
  logic             next_valid;
  logic             step_end;
  logic             leave;

  assign slot_end   = busy && (phase == PHASE_BITS'(II - 1));
  assign next_valid = valid_q[0] && ({1'b0, chan_q[0]} + 8'd1 < nchan_q);

  always_comb begin
    for (int d = 0; d < DEPTH; d++) begin
      chan[d]       = chan_q[d];
      chan_valid[d] = valid_q[d];
    end
    if (start) begin
      chan[0]       = 7'd0;
      chan_valid[0] = 1'b1;
    end
  end

  // STEP END
  // The last-channel compare is registered one cycle ahead of the end phase, so the phase decode in every
  // lane does not wait for it. The history moves only in the last phase of a slot and at a start, which
  // leaves entry END_OFFSET empty, so the compare cannot change between the two cycles while the end phase
  // and offset are not 0 (the issue table's generator checks both).
  logic last_armed;
  logic last_now;

  assign last_now = valid_q[END_OFFSET] && ({1'b0, chan_q[END_OFFSET]} == nchan_q - 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_armed <= 1'b0;
    end else begin
      last_armed <= last_now;
    end
  end

  assign step_end = busy && (phase == PHASE_BITS'(END_PHASE)) && last_armed;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && busy && (phase == PHASE_BITS'(END_PHASE))) begin
      assert (last_armed == last_now)
        else $error("last-channel compare %0b in the end phase, registered %0b", last_now, last_armed);
    end
  end
`endif

  assign leave    = (phase == PHASE_BITS'(LEAVE_PHASE)) && chan_valid[LEAVE_OFFSET];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      nchan_q <= 8'd1;
      for (int d = 0; d < DEPTH; d++) begin
        chan_q[d] <= 7'd0;
      end
    end else if (start) begin
      valid_q[0] <= 1'b1;
      chan_q[0]  <= 7'd0;
      nchan_q    <= nchan;
    end else if (step_end) begin
      valid_q <= '0;
    end else if (slot_end) begin
      valid_q[0] <= next_valid;
      chan_q[0]  <= chan_q[0] + 7'd1;
      for (int d = 1; d < DEPTH; d++) begin
        valid_q[d] <= valid_q[d-1];
        chan_q[d]  <= chan_q[d-1];
      end
    end
  end

  // PHASE
  always_comb begin
    if (step_end || !(start || busy) || phase == PHASE_BITS'(II - 1)) begin
      phase_next = '0;
    end else begin
      phase_next = phase + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // STEP STATE
  logic write_bank;
  logic step_bank;
  logic [7:0] started;
  logic [7:0] finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      write_bank   <= 1'b0;
      inj_apb_bank <= 1'b0;
      started      <= 8'd0;
      finished     <= 8'd0;
    end else begin
      if (start) begin
        busy       <= 1'b1;
        write_bank <= ~write_bank;
        started    <= 8'd1;
        finished   <= 8'd0;
      end else begin
        if (step_end) begin
          busy         <= 1'b0;
          inj_apb_bank <= ~inj_apb_bank;
        end
        if (slot_end && next_valid) begin
          started <= started + 8'd1;
        end
        if (leave) begin
          finished <= finished + 8'd1;
        end
      end
    end
  end

  assign step_done     = step_end;
  assign sv_write_bank = write_bank ^ start;
  assign step_bank     = ~inj_apb_bank;
  assign flight_end    = start ? 8'd1 : started;
  assign flight_first  = start ? 8'd0 : finished;
  assign engine_enable = start | busy;

  // MEMORY REQUESTS
  always_comb begin
    state_read_en  = '0;
    state_write_en = '0;
    coef_en        = 1'b0;
    coef_addr      = '0;
    sine_en        = 1'b0;
    vin_en         = '0;
    inj_write_en   = '0;
    inj_read_en    = 1'b0;
    inj_read_addr  = '0;
    for (int m = 0; m < 6; m++) begin
      state_read_addr[m]  = '0;
      state_write_addr[m] = '0;
    end
    for (int axis = 0; axis < 2; axis++) begin
      vin_addr[axis]       = '0;
      inj_write_addr[axis] = '0;
    end
    for (int s = 0; s < II; s++) begin
      if (phase == PHASE_BITS'(s)) begin
        for (int m = 0; m < 6; m++) begin
          if (STATE_READ[m][s] >= 0) begin
            state_read_en[m]   = chan_valid[STATE_READ_OFFSET[m][s]];
            state_read_addr[m] = {1'(STATE_READ[m][s]), chan[STATE_READ_OFFSET[m][s]]};
          end
          if (STATE_WRITE[m][s] >= 0) begin
            state_write_en[m]   = chan_valid[STATE_WRITE_OFFSET[m][s]];
            state_write_addr[m] = {1'(STATE_WRITE[m][s]), chan[STATE_WRITE_OFFSET[m][s]]};
          end
        end
        if (COEF_READ[s] >= 0) begin
          coef_en   = chan_valid[COEF_READ_OFFSET[s]];
          coef_addr = {chan[COEF_READ_OFFSET[s]], 2'(COEF_READ[s])};
        end
        if (SINE_READ[s] >= 0) begin
          sine_en = chan_valid[SINE_READ_OFFSET[s]];
        end
        for (int axis = 0; axis < 2; axis++) begin
          if (VIN_READ[axis][s] >= 0) begin
            vin_en[axis]   = chan_valid[VIN_READ_OFFSET[axis][s]];
            vin_addr[axis] = {~sv_write_bank, chan[VIN_READ_OFFSET[axis][s]]};
          end
          if (INJ_WRITE[axis][s] >= 0) begin
            inj_write_en[axis]   = chan_valid[INJ_WRITE_OFFSET[axis][s]];
            inj_write_addr[axis] = {step_bank, chan[INJ_WRITE_OFFSET[axis][s]]};
          end
        end
        if (INJ_READ[s] >= 0) begin
          inj_read_en   = chan_valid[INJ_READ_OFFSET[s]];
          inj_read_addr = {step_bank, chan[INJ_READ_OFFSET[s]]};
        end
      end
    end
  end

  assign beat      = (phase == PHASE_BITS'(BEAT_PHASE)) && chan_valid[BEAT_OFFSET];
  assign beat_chan = chan[BEAT_OFFSET];

endmodule
