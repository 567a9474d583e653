// APB register file that holds the master copy of the configuration and the PLL control.
module mcfi_apb_regs
  import mcfi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // APB
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // CONFIGURATION
  output config_t               master_config,
  output logic                  config_start,
  input  logic                  config_pending,
  input  logic                  pix_running,
  input  logic [3*ERROR_W-1:0]  errors,

  // PLL
  output logic                  pll_enable,
  output logic [PLL_DIV_W-1:0]  pll_div,
  output logic                  pll_start,
  input  logic                  pll_pending,
  input  logic                  pll_ref_enabled,
  input  logic                  pll_lock
);

  logic decided;
  logic decide;
  logic complete;
  logic [9:0] word;

  // Every access is decided in its setup phase and registered, so the access phase drives
  // prdata and pslverr from flops and never waits. An access whose setup phase fell in reset is
  // decided in its first access cycle after the release and completes one cycle later.
  assign decide = apb_psel && !decided;
  assign complete = apb_psel && apb_penable && decided;
  assign word = apb_paddr[11:2];
  assign apb_pready = rst_n && decided;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= 1'b0;
    end else if (decide) begin
      decided <= 1'b1;
    end else if (complete) begin
      decided <= 1'b0;
    end
  end

  // WRITE CHECKS
  logic [SECQ_W-1:0] new_secq;
  logic [QROWS_W-1:0] new_qrows;
  logic [PHASE_W-1:0] new_phase;
  logic [PLL_DIV_W-1:0] new_div;
  logic new_enable;
  logic geom_legal;
  logic phase_legal;
  logic divider_changes;
  logic divider_locked;
  logic divider_unknown;
  logic pll_busy;
  logic config_busy;

  assign new_secq = apb_pwdata[7:0];
  assign new_qrows = apb_pwdata[26:16];
  assign new_phase = apb_pwdata[6:0];
  assign new_div = apb_pwdata[26:16];
  assign new_enable = apb_pwdata[0];

  assign geom_legal = new_secq >= 8'd8 && new_secq <= 8'd240 && new_secq[1:0] == 2'd0
                   && new_qrows >= 11'd12 && new_qrows <= 11'd1080 && new_qrows % 11'd12 == 11'd0;
  assign phase_legal = new_phase <= 7'd64;
  assign divider_changes = new_div != pll_div || (divider_unknown && new_enable);
  assign divider_locked = pll_enable || pll_busy || pll_ref_enabled;

  // The refclk side keeps its enable and divider through presetn alone, so after a reset the
  // register's divider is not known to be the PLL's until the PLL is seen stopped with nothing
  // pending. Until then every write with enable 1 counts as a divider change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider_unknown <= 1'b1;
    end else if (!divider_locked) begin
      divider_unknown <= 1'b0;
    end
  end

  // A transfer counts as pending from the cycle after its write, before the crossing reports it.
  assign pll_busy = pll_pending || pll_start;
  assign config_busy = config_pending || config_start;

  // ADDRESS DECODE
  logic word_used;

  assign word_used = word == ADDR_ID[11:2]
                  || word == ADDR_CTRL[11:2]
                  || word == ADDR_GEOM[11:2]
                  || word == ADDR_PHASE[11:2]
                  || word == ADDR_THRESH[11:2]
                  || word == ADDR_PLL_CTRL[11:2]
                  || word == ADDR_PLL_STATUS[11:2]
                  || word == ADDR_STATUS[11:2]
                  || word == ADDR_ERRORS[11:2];

  // SETUP PHASE
  logic write_ctrl;
  logic write_geom;
  logic write_phase;
  logic write_thresh;
  logic write_pll;
  logic write_pll_divider;
  logic is_write;

  assign is_write = decide && apb_pwrite;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ctrl <= 1'b0;
      write_geom <= 1'b0;
      write_phase <= 1'b0;
      write_thresh <= 1'b0;
      write_pll <= 1'b0;
      write_pll_divider <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      write_ctrl <= is_write && word == ADDR_CTRL[11:2];
      write_geom <= is_write && word == ADDR_GEOM[11:2] && geom_legal;
      write_phase <= is_write && word == ADDR_PHASE[11:2] && phase_legal;
      write_thresh <= is_write && word == ADDR_THRESH[11:2];
      write_pll <= is_write && word == ADDR_PLL_CTRL[11:2]
                && (!divider_changes || !divider_locked || !new_enable);
      write_pll_divider <= !divider_changes || !divider_locked;
      apb_pslverr <= (decide && !word_used)
                  || (is_write && ((word == ADDR_GEOM[11:2] && !geom_legal)
                                || (word == ADDR_PHASE[11:2] && !phase_legal)
                                || (word == ADDR_PLL_CTRL[11:2] && divider_changes && divider_locked)));
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_prdata <= '0;
    end else if (decide) begin
      unique case (word)
        ADDR_ID[11:2]: apb_prdata <= ID_VALUE;
        ADDR_CTRL[11:2]: apb_prdata <= {31'd0, master_config.run};
        ADDR_GEOM[11:2]: apb_prdata <= {5'd0, master_config.frame.qrows, 8'd0, master_config.frame.secq};
        ADDR_PHASE[11:2]: apb_prdata <= {25'd0, master_config.frame.phase};
        ADDR_THRESH[11:2]: apb_prdata <= {8'd0, master_config.frame.thr_cost, 6'd0, master_config.frame.thr_mis};
        ADDR_PLL_CTRL[11:2]: apb_prdata <= {5'd0, pll_div, 15'd0, pll_enable};
        ADDR_PLL_STATUS[11:2]: apb_prdata <= {29'd0, pll_busy, pll_ref_enabled, pll_lock};
        ADDR_STATUS[11:2]: apb_prdata <= {30'd0, config_busy, pix_running};
        ADDR_ERRORS[11:2]: apb_prdata <= {8'd0, errors};
        default: apb_prdata <= '0;
      endcase
    end
  end

  // ACCESS PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      master_config.run <= 1'b0;
      master_config.frame.secq <= SECQ_RESET;
      master_config.frame.qrows <= QROWS_RESET;
      master_config.frame.phase <= PHASE_RESET;
      master_config.frame.thr_mis <= THR_MIS_RESET;
      master_config.frame.thr_cost <= THR_COST_RESET;
      pll_enable <= 1'b0;
      pll_div <= PLL_DIV_RESET;
      config_start <= 1'b0;
      pll_start <= 1'b0;
    end else begin
      config_start <= complete && (write_ctrl || write_geom || write_phase || write_thresh);
      pll_start <= complete && write_pll;
      if (complete && write_ctrl) begin
        master_config.run <= apb_pwdata[0];
      end
      if (complete && write_geom) begin
        master_config.frame.secq <= new_secq;
        master_config.frame.qrows <= new_qrows;
      end
      if (complete && write_phase) begin
        master_config.frame.phase <= new_phase;
      end
      if (complete && write_thresh) begin
        master_config.frame.thr_mis <= apb_pwdata[9:0];
        master_config.frame.thr_cost <= apb_pwdata[23:16];
      end
      if (complete && write_pll) begin
        pll_enable <= new_enable;
        if (write_pll_divider) begin
          pll_div <= new_div;
        end
      end
    end
  end

endmodule
