// ============================================================================
// carillon.sv                      Carillon-ULP uplink precoder, top level
// ============================================================================

module carillon #(
  parameter int LAGS = 20
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [127:0] layer_data,
  input  logic [3:0]   layer_valid,
  output logic [3:0]   layer_ready,

  output logic [127:0] dac_data,
  output logic         dac_valid,

  input  logic [23:0]  fb_data,
  input  logic         fb_valid,

  input  logic         tx_hold,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Gate enables by quadrant
  localparam int WEST  = 0;
  localparam int NORTH = 1;
  localparam int SOUTH = 2;
  localparam int EAST  = 3;

  // ----------------------------------------------------------------------------
  // Nets
  // ----------------------------------------------------------------------------
  logic              rst;
  logic              rst_sync_n;
  logic              hrst;
  logic              hrst_sync_n;
  logic [3:0]        run;
  logic [1:0]        phase;

  logic [3:0][9:0]   complete_count;
  logic [3:0][9:0]   accepted_count;
  logic [3:0][31:0]  layer_sample;
  logic [9:0]        read_pointer;
  logic              read_req;
  logic [7:0]        read_addr;
  logic              read_half;
  logic              read_zero;
  logic              x_valid;
  logic              running;
  logic              underrun_set;
  logic              ta_clamped_set;

  logic [3:0][31:0]  antenna;
  logic              antenna_valid;
  logic [31:0]       probe_sample;
  logic [3:0][31:0]  delayed;
  logic [3:0]        delayed_valid;
  logic [3:0][31:0]  chain_out;
  logic [3:0]        chain_load;
  logic [3:0]        precoder_clip;
  logic [3:0]        chain_clip;
  logic              dac_valid_q;
  logic [31:0]       tx_sample;

  logic              tx_enable;
  logic [8:0]        start_level;
  logic [23:0]       probe_freq0;
  logic [23:0]       probe_freq1;
  logic [1:0]        cal_chain;
  logic [15:0]       cal_settle;
  logic              switch_req;
  logic [5:0]        switch_sel;
  logic              switch_accept;
  logic [5:0]        active_matrix;
  logic              state_req;
  logic [5:0]        state_sel;
  logic              state_accept;
  logic [5:0]        active_state;
  logic              ta_pending;
  logic [7:0]        ta_step;
  logic              ta_accept;

  logic [3:0][7:0]   chain_delay;
  logic [3:0][13:0]  chain_p1;
  logic [3:0][13:0]  chain_p2;
  logic [3:0][13:0]  chain_p3;
  logic              capture_req;
  logic              capture_accept;
  logic              capture_busy;
  logic              capture_done_set;
  logic              probe_enable;
  logic              probe_start;
  logic [3:0]        probe_select;
  logic [1:0]        capture_chain;
  logic              capture_enable;
  logic              capture_done;
  logic              capture_held_set;

  logic              pass_start;
  logic [8:0]        base_lag;
  logic              pass_clear;
  logic              pass_accept;
  logic              pass_busy;
  logic              pass_done;
  logic              pass_rd_req;
  logic [7:0]        pass_rd_addr;
  logic [63:0]       pass_rd_data;
  logic [5:0]        acc_rd_lag;
  logic [39:0]       acc_rd_re;
  logic [39:0]       acc_rd_im;
  logic              acc_wr_req;
  logic [5:0]        acc_wr_lag;
  logic              acc_wr_imag;
  logic [39:0]       acc_wr_data;
  logic              acc_wr_accept;

  logic              mtx_bus_req;
  logic              mtx_bus_we;
  logic [7:0]        mtx_bus_addr;
  logic [127:0]      mtx_bus_wdata;
  logic              mtx_bus_done;
  logic [127:0]      mtx_bus_rdata;
  logic              cal_bus_req;
  logic              cal_bus_we;
  logic [7:0]        cal_bus_addr;
  logic [63:0]       cal_bus_wdata;
  logic              cal_bus_done;
  logic [63:0]       cal_bus_rdata;
  logic              cap_bus_req;
  logic [7:0]        cap_bus_addr;
  logic              cap_bus_done;
  logic [63:0]       cap_bus_rdata;

  logic              cross_req;
  logic [15:0]       cross_addr;
  logic              cross_write;
  logic              cross_done;
  logic              cross_error;
  logic [31:0]       cross_rdata;
  logic              compute_reset_seen;
  logic              access_req;
  logic [15:0]       access_addr;
  logic              access_write;
  logic [31:0]       access_wdata;
  logic              access_done;
  logic              access_error;
  logic [31:0]       access_rdata;

  // ----------------------------------------------------------------------------
  // Resets and hold
  // ----------------------------------------------------------------------------
  reset_sync u_clk_rst (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_q    (rst),
    .sync_n   (rst_sync_n)
  );

  // The fabric logic takes the synchronizer output itself, without the later
  // stage, so the first address phase served is the one sampled at the third
  // edge after hresetn rises.
  reset_sync u_hclk_rst (
    .clk      (hclk),
    .rst_n_in (hresetn),
    .rst_q    (),
    .sync_n   (hrst_sync_n)
  );

  assign hrst = ~hrst_sync_n;

  hold_ctrl u_hold (
    .clk     (clk),
    .rst     (rst),
    .tx_hold (tx_hold),
    .run     (run),
    .phase   (phase)
  );

  // ----------------------------------------------------------------------------
  // Layer buffers
  // ----------------------------------------------------------------------------
  for (genvar n = 0; n < 4; n++) begin : g_layer
    layer_buffer u_layer_buf (
      .clk            (clk),
      .rst            (rst),
      .run            (run[WEST]),
      .scan_en        (scan_en),
      .sync_n         (rst_sync_n),
      .tx_enable      (tx_enable),
      .layer_data     (layer_data[32*n +: 32]),
      .layer_valid    (layer_valid[n]),
      .layer_ready    (layer_ready[n]),
      .read_pointer   (read_pointer),
      .read_req       (read_req),
      .read_addr      (read_addr),
      .read_half      (read_half),
      .read_zero      (read_zero),
      .complete_count (complete_count[n]),
      .accepted_count (accepted_count[n]),
      .sample         (layer_sample[n])
    );
  end

  layer_reader u_layer_reader (
    .clk            (clk),
    .rst            (rst),
    .run            (run[WEST]),
    .scan_en        (scan_en),
    .phase          (phase),
    .tx_enable      (tx_enable),
    .start_level    (start_level),
    .ta_pending     (ta_pending),
    .ta_step        (ta_step),
    .ta_accept      (ta_accept),
    .complete_count (complete_count),
    .accepted_count (accepted_count),
    .read_pointer   (read_pointer),
    .read_req       (read_req),
    .read_addr      (read_addr),
    .read_half      (read_half),
    .read_zero      (read_zero),
    .x_valid        (x_valid),
    .running        (running),
    .underrun_set   (underrun_set),
    .ta_clamped_set (ta_clamped_set)
  );

  // ----------------------------------------------------------------------------
  // Precoder and probe
  // ----------------------------------------------------------------------------
  precoder u_precoder (
    .clk           (clk),
    .rst           (rst),
    .run           (run[WEST]),
    .scan_en       (scan_en),
    .x             (layer_sample),
    .x_valid       (x_valid),
    .y             (antenna),
    .y_valid       (antenna_valid),
    .clip          (precoder_clip),
    .switch_req    (switch_req),
    .switch_sel    (switch_sel),
    .switch_accept (switch_accept),
    .active_matrix (active_matrix),
    .mtx_bus_req   (mtx_bus_req),
    .mtx_bus_we    (mtx_bus_we),
    .mtx_bus_addr  (mtx_bus_addr),
    .mtx_bus_wdata (mtx_bus_wdata),
    .mtx_bus_done  (mtx_bus_done),
    .mtx_bus_rdata (mtx_bus_rdata)
  );

  probe u_probe (
    .clk         (clk),
    .rst         (rst),
    .run         (run[WEST]),
    .scan_en     (scan_en),
    .enable      (probe_enable),
    .start       (probe_start),
    .freq0       (probe_freq0),
    .freq1       (probe_freq1),
    .frame_valid (antenna_valid),
    .sample      (probe_sample)
  );

  // ----------------------------------------------------------------------------
  // Chains
  // ----------------------------------------------------------------------------
  for (genvar n = 0; n < 4; n++) begin : g_chain
    delay_line u_delay (
      .clk          (clk),
      .rst          (rst),
      .run          (run[NORTH]),
      .scan_en      (scan_en),
      .din          (antenna[n]),
      .probe_sample (probe_sample),
      .probe_select (probe_select[n]),
      .din_valid    (antenna_valid),
      .delay        (chain_delay[n]),
      .tx_enable    (tx_enable),
      .dout         (delayed[n]),
      .dout_valid   (delayed_valid[n])
    );

    farrow u_farrow (
      .clk       (clk),
      .rst       (rst),
      .run       (run[NORTH]),
      .scan_en   (scan_en),
      .din       (delayed[n]),
      .din_valid (delayed_valid[n]),
      .p1        (chain_p1[n]),
      .p2        (chain_p2[n]),
      .p3        (chain_p3[n]),
      .dout      (chain_out[n]),
      .load      (chain_load[n]),
      .clip      (chain_clip[n])
    );
  end

  // ----------------------------------------------------------------------------
  // Converter output
  // ----------------------------------------------------------------------------
  // The chains load together, so chain 0 marks every new set
  always_ff @(posedge clk) begin
    if (rst)
      dac_valid_q <= 1'b0;
    else
      dac_valid_q <= chain_load[0];
  end

  assign dac_data  = chain_out;
  assign dac_valid = dac_valid_q;

  // ----------------------------------------------------------------------------
  // Capture and correlator
  // ----------------------------------------------------------------------------
  assign tx_sample = chain_out[capture_chain];

  capture u_capture (
    .clk              (clk),
    .rst              (rst),
    .run              (run[EAST]),
    .scan_en          (scan_en),
    .fb_data          (fb_data),
    .fb_valid         (fb_valid),
    .tx_sample        (tx_sample),
    .capture_enable   (capture_enable),
    .capture_done     (capture_done),
    .pair_count       (),
    .capture_held_set (capture_held_set),
    .pass_rd_req      (pass_rd_req),
    .pass_rd_addr     (pass_rd_addr),
    .pass_rd_data     (pass_rd_data),
    .cap_bus_req      (cap_bus_req),
    .cap_bus_addr     (cap_bus_addr),
    .cap_bus_done     (cap_bus_done),
    .cap_bus_rdata    (cap_bus_rdata)
  );

  correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk           (clk),
    .rst           (rst),
    .run           (run[SOUTH]),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .base_lag      (base_lag),
    .clear         (pass_clear),
    .pass_busy     (pass_busy),
    .pass_done     (pass_done),
    .pass_accept   (pass_accept),
    .pass_rd_req   (pass_rd_req),
    .pass_rd_addr  (pass_rd_addr),
    .pass_rd_data  (pass_rd_data),
    .acc_rd_lag    (acc_rd_lag),
    .acc_rd_re     (acc_rd_re),
    .acc_rd_im     (acc_rd_im),
    .acc_wr_req    (acc_wr_req),
    .acc_wr_lag    (acc_wr_lag),
    .acc_wr_imag   (acc_wr_imag),
    .acc_wr_data   (acc_wr_data),
    .acc_wr_accept (acc_wr_accept)
  );

  // ----------------------------------------------------------------------------
  // Calibration sequencer
  // ----------------------------------------------------------------------------
  cal_seq u_cal_seq (
    .clk              (clk),
    .rst              (rst),
    .run              (run[SOUTH]),
    .scan_en          (scan_en),
    .phase            (phase),
    .state_req        (state_req),
    .state_sel        (state_sel),
    .state_accept     (state_accept),
    .active_state     (active_state),
    .delay            (chain_delay),
    .p1               (chain_p1),
    .p2               (chain_p2),
    .p3               (chain_p3),
    .capture_req      (capture_req),
    .cal_chain        (cal_chain),
    .cal_settle       (cal_settle),
    .capture_accept   (capture_accept),
    .capture_busy     (capture_busy),
    .capture_done_set (capture_done_set),
    .probe_enable     (probe_enable),
    .probe_start      (probe_start),
    .probe_select     (probe_select),
    .capture_chain    (capture_chain),
    .capture_enable   (capture_enable),
    .capture_done     (capture_done),
    .bus_req          (cal_bus_req),
    .bus_we           (cal_bus_we),
    .bus_addr         (cal_bus_addr),
    .bus_wdata        (cal_bus_wdata),
    .bus_done         (cal_bus_done),
    .bus_rdata        (cal_bus_rdata)
  );

  // ----------------------------------------------------------------------------
  // Register interface
  // ----------------------------------------------------------------------------
  ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .hrst               (hrst),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .cross_req          (cross_req),
    .cross_addr         (cross_addr),
    .cross_write        (cross_write),
    .cross_done         (cross_done),
    .cross_error        (cross_error),
    .cross_rdata        (cross_rdata),
    .compute_reset_seen (compute_reset_seen)
  );

  reg_bridge u_reg_bridge (
    .hclk               (hclk),
    .hrst               (hrst),
    .clk                (clk),
    .rst                (rst),
    .cross_req          (cross_req),
    .cross_addr         (cross_addr),
    .cross_write        (cross_write),
    .cross_wdata        (ahb_hwdata),
    .cross_done         (cross_done),
    .cross_error        (cross_error),
    .cross_rdata        (cross_rdata),
    .compute_reset_seen (compute_reset_seen),
    .access_req         (access_req),
    .access_addr        (access_addr),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_rdata       (access_rdata)
  );

  regs #(
    .LAGS (LAGS)
  ) u_regs (
    .clk              (clk),
    .rst              (rst),
    .run              (run[NORTH]),
    .access_req       (access_req),
    .access_addr      (access_addr),
    .access_write     (access_write),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_rdata     (access_rdata),
    .tx_enable        (tx_enable),
    .start_level      (start_level),
    .probe_freq0      (probe_freq0),
    .probe_freq1      (probe_freq1),
    .cal_chain        (cal_chain),
    .cal_settle       (cal_settle),
    .switch_req       (switch_req),
    .switch_sel       (switch_sel),
    .switch_accept    (switch_accept),
    .active_matrix    (active_matrix),
    .state_req        (state_req),
    .state_sel        (state_sel),
    .state_accept     (state_accept),
    .active_state     (active_state),
    .ta_pending       (ta_pending),
    .ta_step          (ta_step),
    .ta_accept        (ta_accept),
    .capture_req      (capture_req),
    .capture_accept   (capture_accept),
    .capture_busy     (capture_busy),
    .capture_done_set (capture_done_set),
    .capture_held_set (capture_held_set),
    .pass_start       (pass_start),
    .base_lag         (base_lag),
    .pass_clear       (pass_clear),
    .pass_accept      (pass_accept),
    .pass_busy        (pass_busy),
    .pass_done        (pass_done),
    .acc_rd_lag       (acc_rd_lag),
    .acc_rd_re        (acc_rd_re),
    .acc_rd_im        (acc_rd_im),
    .acc_wr_req       (acc_wr_req),
    .acc_wr_lag       (acc_wr_lag),
    .acc_wr_imag      (acc_wr_imag),
    .acc_wr_data      (acc_wr_data),
    .acc_wr_accept    (acc_wr_accept),
    .running          (running),
    .underrun_set     (underrun_set),
    .ta_clamped_set   (ta_clamped_set),
    .precoder_clip    (precoder_clip),
    .chain_clip       (chain_clip),
    .mtx_bus_req      (mtx_bus_req),
    .mtx_bus_we       (mtx_bus_we),
    .mtx_bus_addr     (mtx_bus_addr),
    .mtx_bus_wdata    (mtx_bus_wdata),
    .mtx_bus_done     (mtx_bus_done),
    .mtx_bus_rdata    (mtx_bus_rdata),
    .cal_bus_req      (cal_bus_req),
    .cal_bus_we       (cal_bus_we),
    .cal_bus_addr     (cal_bus_addr),
    .cal_bus_wdata    (cal_bus_wdata),
    .cal_bus_done     (cal_bus_done),
    .cal_bus_rdata    (cal_bus_rdata),
    .cap_bus_req      (cap_bus_req),
    .cap_bus_addr     (cap_bus_addr),
    .cap_bus_done     (cap_bus_done),
    .cap_bus_rdata    (cap_bus_rdata)
  );

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------
  // Chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
