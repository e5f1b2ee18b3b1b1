// Core side of the APB crossing: address decode, register access and memory windows.
module avm_apb_core (
  input  logic         clk,
  input  logic         rst_n,          // core reset
  input  logic         apb_rst_n,      // presetn, synchronized to clk

  // crossing
  input  logic         req,            // from pclk, asynchronous
  input  logic [15:2]  req_addr,       // held in pclk while req is 1
  input  logic         req_write,
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_error,

  // register file
  output logic         reg_write,
  output logic [4:0]   reg_index,
  output logic [23:0]  reg_wdata,
  input  logic         run,
  input  logic [7:0]   nchan,
  input  logic [23:0]  omega_nom,
  input  logic [23:0]  i_scale,
  input  logic [15:0]  g_bleed,
  input  logic [22:0]  lim_omega,
  input  logic [22:0]  lim_current,
  input  logic [22:0]  lim_integrator,
  input  logic [22:0]  lim_modulation,
  input  logic [22:0]  lim_vdc,
  input  logic [51:0]  probe_sel,

  // sequencer status
  input  logic         busy,
  input  logic         overrun_set,
  input  logic         step_done,
  input  logic [7:0]   flight_first,
  input  logic [7:0]   flight_end,
  input  logic         inj_apb_bank,

  // memory windows
  output logic [11:0]  mem_req,
  output logic         mem_write,
  output logic [8:0]   mem_addr,
  output logic [63:0]  mem_wdata,
  input  logic [11:0]  mem_grant,
  input  logic [191:0] state_rdata,
  input  logic [63:0]  coef_rdata,
  input  logic [31:0]  sine_rdata,
  input  logic [31:0]  vin_alpha_rdata,
  input  logic [31:0]  vin_beta_rdata,
  input  logic [31:0]  inj_alpha_rdata,
  input  logic [31:0]  inj_beta_rdata
);

  localparam int COEF = 6;
  localparam int SINE = 7;
  localparam int VIN_ALPHA = 8;
  localparam int VIN_BETA = 9;
  localparam int INJ_ALPHA = 10;
  localparam int INJ_BETA = 11;

  // HANDSHAKE
  // This end is cleared by either reset, like the pclk end.
  logic handshake_rst_n;
  logic req_sync;

  assign handshake_rst_n = rst_n & apb_rst_n;

  avm_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    REG_WRITE,
    MEM_REQUEST,
    READ_2,     // second cycle after the grant
    READ_3,     // third cycle after the grant: the macro's read register holds the word
    DONE
  } state_t;

  state_t state;

  // COMMAND
  // The pclk registers are stable while req is 1. They are copied once, so
  // every crossing path ends on a single flop.
  logic [15:2] addr;
  logic        write;
  logic [31:0] wdata;

  always_ff @(posedge clk) begin
    if ((state == IDLE) && req_sync) begin
      addr  <= req_addr;
      write <= req_write;
      wdata <= req_wdata;
    end
  end

  // ADDRESS DECODE
  logic       in_regs;
  logic       in_sine;
  logic       in_coef;
  logic       in_state;
  logic       in_vin;
  logic       in_inj;
  logic [4:0] index;
  logic [3:0] state_index;
  logic [6:0] channel;
  logic       coef_half;
  logic [8:0] coef_word;

  assign in_regs     = (addr[15:7] == 9'h000);
  assign in_sine     = (addr[15:10] == 6'b000100);
  assign in_coef     = (addr[15:12] == 4'b0010);
  assign in_state    = (addr[15:13] == 3'b010) && (addr[12:9] < 4'd12);
  assign in_vin      = (addr[15:11] == 5'b01100);
  assign in_inj      = (addr[15:10] == 6'b011100);
  assign index       = addr[6:2];
  assign state_index = addr[12:9];
  assign channel     = addr[8:2];
  assign coef_half   = addr[2];
  assign coef_word   = addr[11:3];

  logic file_write;
  logic status_write;

  assign file_write   = in_regs && write && (index != 5'd1);
  assign status_write = in_regs && write && (index == 5'd1);

  // REGISTER DECODE
  logic        reg_mapped;
  logic        reg_read_only;
  logic        reg_value_bad;
  logic [31:0] reg_rdata;
  logic        overrun;
  logic [31:0] step_count;
  logic [12:0] probe_field;

  always_comb begin
    case (index[1:0])
      2'd0:    probe_field = probe_sel[12:0];
      2'd1:    probe_field = probe_sel[25:13];
      2'd2:    probe_field = probe_sel[38:26];
      default: probe_field = probe_sel[51:39];
    endcase
  end

  always_comb begin
    reg_mapped    = 1'b1;
    reg_read_only = 1'b0;
    reg_value_bad = 1'b0;
    reg_rdata     = 32'h0;
    case (index)
      5'd0:  reg_rdata = {31'h0, run};
      5'd1:  reg_rdata = {30'h0, overrun, busy};
      5'd2: begin
        reg_rdata     = {24'h0, nchan};
        reg_value_bad = (wdata[7:0] == 8'd0) || (wdata[7:0] > 8'd128);
      end
      5'd3: begin
        reg_rdata     = step_count;
        reg_read_only = 1'b1;
      end
      5'd4:  reg_rdata = {8'h0, omega_nom};
      5'd5:  reg_rdata = {8'h0, i_scale};
      5'd6:  reg_rdata = {16'h0, g_bleed};
      5'd8:  reg_rdata = {9'h0, lim_omega};
      5'd9:  reg_rdata = {9'h0, lim_current};
      5'd10: reg_rdata = {9'h0, lim_integrator};
      5'd11: reg_rdata = {9'h0, lim_modulation};
      5'd12: reg_rdata = {9'h0, lim_vdc};
      5'd16, 5'd17, 5'd18, 5'd19: begin
        reg_rdata     = {17'h0, probe_field[12:6], 2'h0, probe_field[5:0]};
        reg_value_bad = (wdata[5:0] > 6'(avm_issue_pkg::OPERATIONS - 1));
      end
      default: reg_mapped = 1'b0;
    endcase
  end

  // TRANSFER DECODE
  logic        stage_valid;
  logic [8:0]  stage_word;
  logic [31:0] stage_low;
  logic        decode_error;
  logic        decode_mem;
  logic [11:0] decode_target;
  logic [8:0]  decode_addr;

  always_comb begin
    decode_error  = 1'b0;
    decode_mem    = 1'b1;
    decode_target = '0;
    decode_addr   = {2'b00, channel};
    if (in_regs) begin
      decode_mem   = 1'b0;
      decode_error = !reg_mapped || (write && (reg_read_only || reg_value_bad));
    end else if (in_sine) begin
      decode_target[SINE] = 1'b1;
      decode_addr         = {1'b0, addr[9:2]};
    end else if (in_coef) begin
      decode_target[COEF] = 1'b1;
      decode_addr         = coef_word;
      if (write) begin
        decode_mem   = coef_half;
        decode_error = coef_half && !(stage_valid && (stage_word == coef_word));
      end
    end else if (in_state) begin
      decode_target[{1'b0, state_index[3:1]}] = 1'b1;
      decode_addr                             = {1'b0, state_index[0], channel};
    end else if (in_vin) begin
      decode_target[addr[10] ? VIN_BETA : VIN_ALPHA] = 1'b1;
      decode_addr                                    = {1'b0, addr[9:2]};
      decode_error                                   = write;
    end else if (in_inj) begin
      decode_target[addr[9] ? INJ_BETA : INJ_ALPHA] = 1'b1;
      decode_error                                  = write;
    end else begin
      decode_mem   = 1'b0;
      decode_error = 1'b1;
    end
  end

  // TRANSFER SEQUENCE
  // A request that falls before its transfer is performed is dropped.
  // The grant of a macro port comes from the engine's schedule across the die,
  // so it is registered here before the sequence reads it: the access is made
  // in the grant cycle, and the request is withdrawn in the cycle after, when
  // granted_q is 1, so that one request makes one access.
  logic [11:0] target;
  logic        granted;
  logic        granted_q;

  assign granted = |(mem_req & mem_grant);

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      granted_q <= 1'b0;
    end else begin
      granted_q <= granted;
    end
  end

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!req_sync) begin
            state <= IDLE;
          end else if (decode_error) begin
            state <= DONE;
          end else if (decode_mem) begin
            state <= MEM_REQUEST;
          end else if (file_write) begin
            state <= REG_WRITE;
          end else begin
            state <= DONE;
          end
        end
        REG_WRITE: begin
          state <= DONE;
        end
        MEM_REQUEST: begin
          if (!req_sync) begin
            state <= IDLE;
          end else if (granted_q && write) begin
            state <= DONE;
          end else if (granted_q) begin
            state <= READ_2;
          end
        end
        READ_2: begin
          state <= READ_3;
        end
        READ_3: begin
          state <= DONE;
        end
        DONE: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REGISTER WRITE
  // The gate enable comes straight from a flop, one cycle after the decode.
  assign reg_index = index;
  assign reg_wdata = wdata[23:0];

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= (state == DECODE) && req_sync && !decode_error && file_write;
    end
  end

  // STATUS AND STEP COUNT
  logic status_clear;

  assign status_clear = (state == DECODE) && req_sync && status_write && wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun    <= 1'b0;
      step_count <= '0;
    end else begin
      if (overrun_set) begin
        overrun <= 1'b1;
      end else if (status_clear) begin
        overrun <= 1'b0;
      end
      if (step_done) begin
        step_count <= step_count + 32'd1;
      end
    end
  end

  // COEFFICIENT STAGING
  // A lower half waits here, and the upper half of the same word writes both
  // halves in one access, so the engine never reads a half-written word.
  // The grant of the upper half is registered here on the core reset alone:
  // presetn can clear the sequence at the very edge at which the macro takes
  // the word, and the performed write must still empty the register.
  logic stage_load;
  logic stage_commit;

  assign stage_load = (state == DECODE) && req_sync && in_coef && write && !coef_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_commit <= 1'b0;
    end else begin
      stage_commit <= granted && target[COEF] && mem_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (stage_commit) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_word <= coef_word;
      stage_low  <= wdata;
    end
  end

  // MEMORY REQUEST
  // A state write to a channel in flight is held until the channel has left
  // flight, so the write-back of the running step cannot overwrite it.
  logic       mem_pending;
  logic [8:0] request_addr;
  logic       in_flight;

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      mem_pending <= 1'b0;
    end else if ((state == DECODE) && req_sync && !decode_error && decode_mem) begin
      mem_pending <= 1'b1;
    end else if (granted_q || !req_sync) begin
      mem_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      target       <= decode_target;
      request_addr <= decode_addr;
      mem_write    <= write;
      mem_wdata    <= in_coef ? {wdata, stage_low} : {32'h0, wdata};
    end
  end

  assign in_flight = ({1'b0, request_addr[6:0]} >= flight_first) && ({1'b0, request_addr[6:0]} < flight_end);

  always_comb begin
    mem_req = target & {12{mem_pending & ~granted_q}};
    if (mem_write && in_flight) begin
      mem_req[5:0] = 6'b000000;
    end
  end

  // The injection bank is taken in the cycle of the grant.
  assign mem_addr = (target[INJ_ALPHA] || target[INJ_BETA]) ? {1'b0, inj_apb_bank, request_addr[6:0]} : request_addr;

  // RESPONSE
  logic [31:0] mem_rdata;

  always_comb begin
    mem_rdata = 32'h0;
    for (int m = 0; m < 6; m++) begin
      if (target[m]) begin
        mem_rdata = state_rdata[32*m +: 32];
      end
    end
    if (target[COEF]) begin
      mem_rdata = coef_half ? coef_rdata[63:32] : coef_rdata[31:0];
    end
    if (target[SINE]) begin
      mem_rdata = sine_rdata;
    end
    if (target[VIN_ALPHA]) begin
      mem_rdata = vin_alpha_rdata;
    end
    if (target[VIN_BETA]) begin
      mem_rdata = vin_beta_rdata;
    end
    if (target[INJ_ALPHA]) begin
      mem_rdata = inj_alpha_rdata;
    end
    if (target[INJ_BETA]) begin
      mem_rdata = inj_beta_rdata;
    end
  end

  // The read register of the macro holds the word in the third cycle after
  // the grant only, because the engine can read the port again right after.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      ack_error <= decode_error;
      ack_rdata <= (decode_error || write) ? 32'h0 : reg_rdata;
    end else if (state == READ_3) begin
      ack_error <= 1'b0;
      ack_rdata <= mem_rdata;
    end
  end

  // READ SELECT CHECK
  // The constraints give the target's paths to ack_rdata three cycles, which holds only while the
  // target is unchanged in READ_3 and in the two cycles before it.
`ifndef SYNTHESIS
  logic [11:0] target_before [2];

  always_ff @(posedge clk) begin
    target_before[0] <= target;
    target_before[1] <= target_before[0];
    if (state == READ_3) begin
      assert ((target == target_before[0]) && (target == target_before[1]))
        else $error("target %03h in READ_3 after %03h and %03h", target, target_before[0], target_before[1]);
    end
  end
`endif

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      ack <= 1'b0;
    end else begin
      case (state)
        DECODE: ack <= req_sync && (decode_error || !(decode_mem || file_write));
        REG_WRITE: ack <= req_sync;
        MEM_REQUEST: ack <= req_sync && granted_q && write;
        READ_3: ack <= req_sync;
        DONE: ack <= req_sync;
        default: ack <= 1'b0;
      endcase
    end
  end

endmodule
