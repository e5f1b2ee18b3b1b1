// Two-port 256x32 SRAM with engine and APB arbitration and the collision hold.
module avm_sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        eng_a_en,    // engine read, port A
  input  logic [7:0]  eng_a_addr,
  input  logic        eng_b_en,    // engine or stream write, port B
  input  logic [7:0]  eng_b_addr,
  input  logic [31:0] eng_b_data,
  input  logic        apb_req,
  input  logic        apb_write,
  input  logic [7:0]  apb_addr,
  input  logic [31:0] apb_wdata,
  output logic        apb_grant,
  output logic [31:0] rdata
);

  // ARBITRATION
  // The APB access is held while the engine uses its port, and also while the
  // engine uses the other port on the same word, because the macro has no
  // collision handling.
  logic apb_read_grant;
  logic apb_write_grant;
  logic a_request;
  logic b_request;

  assign apb_read_grant  = apb_req & ~apb_write & ~eng_a_en & ~(eng_b_en & (eng_b_addr == apb_addr));
  assign apb_write_grant = apb_req & apb_write & ~eng_b_en & ~(eng_a_en & (eng_a_addr == apb_addr));
  assign apb_grant       = apb_read_grant | apb_write_grant;

  assign a_request = eng_a_en | apb_read_grant;
  assign b_request = eng_b_en | apb_write_grant;

  // MACRO INPUT REGISTERS
  // These flops take no reset pin, so a reset can never cut a write inside the
  // macro's hold window. The enables fall by logic one edge after the reset.
  logic        a_men;
  logic [7:0]  a_addr;
  logic        b_men;
  logic [7:0]  b_addr;
  logic [31:0] b_din;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_men <= 1'b0;
      b_men <= 1'b0;
    end else begin
      a_men <= a_request;
      b_men <= b_request;
    end
  end

  // Port B's address and data load in every cycle. The macro takes them only in a cycle whose
  // enable register b_men is set, which the grant decides, so their value in other cycles is
  // free, and the grant's address compares stay off the select of these 40 flops.
  always_ff @(posedge clk) begin
    if (a_request) begin
      a_addr <= eng_a_en ? eng_a_addr : apb_addr;
    end
    b_addr <= eng_b_en ? eng_b_addr : apb_addr;
    b_din  <= eng_b_en ? eng_b_data : apb_wdata;
  end

  // MACRO
  logic [31:0] a_dout;
  logic [31:0] b_dout_unused;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (a_addr),
    .A_DIN       (32'h0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'h0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h0),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout_unused),
    .B_BM        (32'hffff_ffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h0),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   (32'h0)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    rdata <= a_dout;
  end

  // COLLISION CHECK
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(a_men && b_men && (a_addr == b_addr)))
        else $error("port A reads and port B writes word %0d in one cycle", a_addr);
    end
  end
`endif

endmodule
