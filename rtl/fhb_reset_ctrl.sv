module fhb_reset_ctrl (
  input  wire core_clk,
  input  wire eth_rx_clk,
  input  wire cpri_clk,
  input  wire rst_n,
  input  wire test_mode,
  input  wire scan_en,

  // requests from the CONTROL register, one-cycle pulses
  input  wire core_reset_req,
  input  wire cpri_reset_req,
  input  wire eth_reset_req,

  // re-centring of the CPRI crossing after a slip, one-cycle pulse
  input  wire cpri_recentre_req,

  // return path drained
  input  wire ret_fifo_empty,
  input  wire ret_idle,

  // the domain has been released, one-cycle pulses that clear the CONTROL bits
  output wire core_reset_done,
  output wire cpri_reset_done,
  output wire eth_reset_done,

  // Ethernet reset sequence active, from its start to the release coming back
  output wire eth_reset_active,

  // resets
  output wire core_rst_n,
  output wire dp_rst_n,
  output wire ingress_core_rst_n,
  output wire ret_core_rst_n,
  output wire cpri_core_rst_n,
  output wire eth_rst_n,
  output wire ret_eth_rst_n,
  output wire cpri_rst_n
);

  localparam int CORE_HOLD_CYCLES = 16;
  localparam int CPRI_HOLD_CYCLES = 16;
  localparam int ETH_HOLD_CYCLES = 64;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    DRAIN = 2'd1,
    HOLD = 2'd2,
    RELEASE = 2'd3
  } state_t;

  logic bypass;
  logic func_mode;

  assign bypass = test_mode & scan_en;
  assign func_mode = ~test_mode;

  // chip reset in the core domain
  fhb_reset_sync u_core_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .bypass(bypass),
    .rst_out_n(core_rst_n)
  );

  // releases seen back in the core domain
  logic eth_released;
  logic cpri_released;
  logic ret_idle_core;

  fhb_sync u_eth_release_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(eth_rst_n),
    .q(eth_released)
  );

  fhb_sync u_cpri_release_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(cpri_rst_n),
    .q(cpri_released)
  );

  fhb_sync u_ret_idle_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(ret_idle),
    .q(ret_idle_core)
  );

  // core datapath reset
  state_t core_state_q;
  logic [3:0] core_count_q;
  logic core_hold_q;
  logic core_done_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state_q <= IDLE;
      core_count_q <= '0;
      core_hold_q <= 1'b0;
      core_done_q <= 1'b0;
    end else begin
      core_done_q <= 1'b0;
      case (core_state_q)
        IDLE: begin
          if (core_reset_req) begin
            // masked in test modes: the bit clears without a reset
            if (func_mode) begin
              core_state_q <= HOLD;
              core_hold_q <= 1'b1;
              core_count_q <= 4'(CORE_HOLD_CYCLES - 1);
            end else begin
              core_done_q <= 1'b1;
            end
          end
        end
        HOLD: begin
          core_count_q <= core_count_q - 4'd1;
          if (core_count_q == '0) begin
            core_hold_q <= 1'b0;
            core_state_q <= RELEASE;
          end
        end
        default: begin
          if (dp_rst_n && eth_released && cpri_released) begin
            core_done_q <= 1'b1;
            core_state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // CPRI crossing reset, by CONTROL or to re-centre the FIFO
  state_t cpri_state_q;
  logic [3:0] cpri_count_q;
  logic cpri_hold_q;
  logic cpri_from_control_q;
  logic cpri_done_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cpri_state_q <= IDLE;
      cpri_count_q <= '0;
      cpri_hold_q <= 1'b0;
      cpri_from_control_q <= 1'b0;
      cpri_done_q <= 1'b0;
    end else begin
      cpri_done_q <= 1'b0;
      case (cpri_state_q)
        IDLE: begin
          if (cpri_reset_req && !func_mode) begin
            cpri_done_q <= 1'b1;
          end else if ((cpri_reset_req || cpri_recentre_req) && func_mode) begin
            cpri_state_q <= HOLD;
            cpri_hold_q <= 1'b1;
            cpri_from_control_q <= cpri_reset_req;
            cpri_count_q <= 4'(CPRI_HOLD_CYCLES - 1);
          end
        end
        HOLD: begin
          if (cpri_reset_req) begin
            cpri_from_control_q <= 1'b1;
          end
          cpri_count_q <= cpri_count_q - 4'd1;
          if (cpri_count_q == '0) begin
            cpri_hold_q <= 1'b0;
            cpri_state_q <= RELEASE;
          end
        end
        default: begin
          if (cpri_reset_req) begin
            cpri_from_control_q <= 1'b1;
          end
          if (cpri_released && cpri_core_rst_n) begin
            cpri_done_q <= cpri_from_control_q | cpri_reset_req;
            cpri_from_control_q <= 1'b0;
            cpri_state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Ethernet reset: drain the return path, hold, wait for the release
  state_t eth_state_q;
  logic [5:0] eth_count_q;
  logic eth_hold_q;
  logic eth_active_q;
  logic eth_done_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      eth_state_q <= IDLE;
      eth_count_q <= '0;
      eth_hold_q <= 1'b0;
      eth_active_q <= 1'b0;
      eth_done_q <= 1'b0;
    end else begin
      eth_done_q <= 1'b0;
      case (eth_state_q)
        IDLE: begin
          if (eth_reset_req) begin
            if (func_mode) begin
              eth_state_q <= DRAIN;
            end else begin
              eth_done_q <= 1'b1;
            end
          end
        end
        DRAIN: begin
          if (ret_fifo_empty && ret_idle_core) begin
            eth_state_q <= HOLD;
            eth_hold_q <= 1'b1;
            eth_active_q <= 1'b1;
            eth_count_q <= 6'(ETH_HOLD_CYCLES - 1);
          end
        end
        HOLD: begin
          eth_count_q <= eth_count_q - 6'd1;
          if (eth_count_q == '0) begin
            eth_hold_q <= 1'b0;
            eth_state_q <= RELEASE;
          end
        end
        default: begin
          if (eth_released && ingress_core_rst_n && ret_core_rst_n) begin
            eth_done_q <= 1'b1;
            eth_active_q <= 1'b0;
            eth_state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign core_reset_done = core_done_q;
  assign cpri_reset_done = cpri_done_q;
  assign eth_reset_done = eth_done_q;
  assign eth_reset_active = eth_active_q;

  // reset sources; the register terms are masked in test modes, so scan cannot pulse them
  logic core_hold;
  logic cpri_hold;
  logic eth_hold;
  logic dp_source_n;
  logic ingress_source_n;
  logic ret_source_n;
  logic cpri_source_n;
  logic eth_source_n;
  logic ret_eth_source_n;

  assign core_hold = core_hold_q & func_mode;
  assign cpri_hold = cpri_hold_q & func_mode;
  assign eth_hold = eth_hold_q & func_mode;

  assign dp_source_n = rst_n & ~core_hold;
  assign ingress_source_n = rst_n & ~core_hold & ~eth_hold;
  assign ret_source_n = rst_n & ~eth_hold;
  assign cpri_source_n = rst_n & ~core_hold & ~cpri_hold;

  // the FIFO's write side waits for the CPRI side's release, so a stopped cpri_clk cannot leave a full,
  // uncentred FIFO behind it
  logic cpri_core_source_n;

  assign cpri_core_source_n = cpri_source_n & ~(func_mode & ~cpri_released);
  assign eth_source_n = rst_n & ~core_hold & ~eth_hold;
  assign ret_eth_source_n = rst_n & ~eth_hold;

  fhb_reset_sync u_dp_sync (
    .clk(core_clk),
    .rst_n(dp_source_n),
    .bypass(bypass),
    .rst_out_n(dp_rst_n)
  );

  fhb_reset_sync u_ingress_core_sync (
    .clk(core_clk),
    .rst_n(ingress_source_n),
    .bypass(bypass),
    .rst_out_n(ingress_core_rst_n)
  );

  fhb_reset_sync u_ret_core_sync (
    .clk(core_clk),
    .rst_n(ret_source_n),
    .bypass(bypass),
    .rst_out_n(ret_core_rst_n)
  );

  fhb_reset_sync u_cpri_core_sync (
    .clk(core_clk),
    .rst_n(cpri_core_source_n),
    .bypass(bypass),
    .rst_out_n(cpri_core_rst_n)
  );

  fhb_reset_sync u_eth_sync (
    .clk(eth_rx_clk),
    .rst_n(eth_source_n),
    .bypass(bypass),
    .rst_out_n(eth_rst_n)
  );

  // the return path keeps working through a core reset
  fhb_reset_sync u_ret_eth_sync (
    .clk(eth_rx_clk),
    .rst_n(ret_eth_source_n),
    .bypass(bypass),
    .rst_out_n(ret_eth_rst_n)
  );

  fhb_reset_sync u_cpri_sync (
    .clk(cpri_clk),
    .rst_n(cpri_source_n),
    .bypass(bypass),
    .rst_out_n(cpri_rst_n)
  );

endmodule
