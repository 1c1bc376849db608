// OFDR core

module ofdr_core #(
  parameter int TAPS = 3,
  parameter int OUT_CLK_DELAY_CELLS = 6
) (
  input  logic        adc_clk,
  input  logic [11:0] adc_a_data,
  input  logic [11:0] adc_b_data,
  input  logic [9:0]  adc_aux_data,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic [15:0] out_data,
  output logic        out_clk,
  output logic        out_valid,
  output logic        out_frame,
  input  logic        rst_n,
  input  logic        sweep_sync,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode
);

  // Clocks and resets
  logic        clk;
  logic        spi_clk;
  logic        adc_rst_n;
  logic        spi_rst_n;
  logic        gclk_front;
  logic        gclk_estimator;
  logic        gclk_corrector;
  logic        gclk_generator;
  logic        gclk_align;
  logic        gclk_interp_a;
  logic        gclk_interp_b;
  logic        gclk_framer;
  logic        gclk_hist_ram;
  logic [3:0]  gclk_bank_ram;
  logic        gclk_align_ram;
  logic        gclk_obuf_ram;
  logic        macros_idle;

  // SPI requests
  logic        req_toggle;
  logic        req_rnw;
  logic [6:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;

  // Registers and status
  logic [7:0]  reg_window;
  logic [8:0]  reg_gain;
  logic [23:0] reg_grid;
  logic [13:0] reg_sweep_len;
  logic        reg_chan_b_en;
  logic        bank_hold;
  logic        soft_reset;
  logic        bist_start;
  logic        active;
  logic        sync_ignored;
  logic [31:0] sweep_count;
  logic        no_step;
  logic        overflow;
  logic [31:0] bank_info;
  logic        spi_rd_req;
  logic [9:0]  spi_rd_addr;
  logic [31:0] spi_rd_data;
  logic        spi_rd_ack;
  logic        corrector_rd_req;

  // Sweep configuration
  logic [7:0]  window_0;
  logic [7:0]  window_1;
  logic [8:0]  gain_0;
  logic [8:0]  gain_1;
  logic [23:0] grid_0;
  logic [23:0] grid_1;
  logic        chan_b_0;
  logic        chan_b_1;
  logic        chain_en;
  logic        front_en;
  logic        corrector_en;
  logic        generator_en;
  logic        align_en;
  logic        interp_en;
  logic        interp_b_en;
  logic        framer_en;

  // Sample streams and markers
  logic [9:0]  aux_sample;
  logic [11:0] a_sample;
  logic [11:0] b_sample;
  logic        capture_m_restart;
  logic        capture_m_in;
  logic        capture_m_first;
  logic        capture_m_tag;
  logic [15:0] hil_i;
  logic [15:0] hil_q;
  logic        hilbert_m_restart;
  logic        hilbert_m_in;
  logic        hilbert_m_first;
  logic        hilbert_m_tag;
  logic [15:0] phase_step;
  logic        cordic_m_restart;
  logic        cordic_m_in;
  logic        cordic_m_first;
  logic        cordic_m_tag;
  logic [23:0] est_freq;
  logic [15:0] est_rate;
  logic        est_valid;
  logic        estimate_m_restart;
  logic        estimate_m_in;
  logic        estimate_m_first;
  logic        estimate_m_tag;
  logic [23:0] step;
  logic        step_m_restart;
  logic        step_m_in;
  logic        step_m_first;
  logic        step_m_tag;
  logic        inst;
  logic        inst_first;
  logic [11:0] inst_frac;
  logic        instant_m_restart;
  logic        instant_m_in;
  logic        instant_m_first;
  logic        instant_m_tag;
  logic [11:0] a_delayed;
  logic [11:0] b_delayed;
  logic [15:0] y_a;
  logic [15:0] y_b;
  logic        y_ok_a;
  logic        y_first_a;
  logic        y_tag_a;
  logic        unused_y_ok_b;
  logic        unused_y_first_b;
  logic        unused_y_tag_b;
  logic [15:0] bus_data;
  logic        bus_valid;
  logic        bus_frame;
  logic        framer_busy;

  // Memory ports
  logic        hist_a_men;
  logic        hist_a_wen;
  logic        hist_a_ren;
  logic [7:0]  hist_a_addr;
  logic [31:0] hist_a_din;
  logic [31:0] hist_a_dout;
  logic        hist_b_men;
  logic        hist_b_ren;
  logic [7:0]  hist_b_addr;
  logic [31:0] hist_b_dout;
  logic [3:0]  bank_men;
  logic [3:0]  bank_wen;
  logic [3:0]  bank_ren;
  logic [39:0] bank_addr;
  logic [127:0] bank_din;
  logic [127:0] bank_dout;
  logic        align_a_men;
  logic        align_a_wen;
  logic [7:0]  align_a_addr;
  logic [31:0] align_a_din;
  logic [31:0] unused_align_a_dout;
  logic        align_b_men;
  logic        align_b_ren;
  logic [7:0]  align_b_addr;
  logic [31:0] align_b_dout;
  logic        obuf_a_men;
  logic        obuf_a_wen;
  logic [8:0]  obuf_a_addr;
  logic [31:0] obuf_a_din;
  logic [31:0] unused_obuf_a_dout;
  logic        obuf_b_men;
  logic        obuf_b_ren;
  logic [8:0]  obuf_b_addr;
  logic [31:0] obuf_b_dout;

  // Memory BIST
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [6:0]  bist_result;
  logic        bist_clear;
  logic        bist_clock;
  logic        bist_hold;
  logic        bist_enable;
  logic        bist_men_1024;
  logic        bist_a_men_512;
  logic        bist_b_men_512;
  logic        bist_a_men_256;
  logic        bist_b_men_256;
  logic        bist_wen;
  logic        bist_ren;
  logic [9:0]  bist_addr;
  logic        bist_data;
  logic [6:0]  macro_fail;

  // Clocks, resets and root gates
  clk_rst #(
    .OUT_CLK_DELAY_CELLS (OUT_CLK_DELAY_CELLS)
  ) u_clk_rst (
    .adc_clk          (adc_clk),
    .spi_sck          (spi_sck),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .chain_en         (chain_en),
    .front_en         (front_en),
    .corrector_en     (corrector_en),
    .generator_en     (generator_en),
    .align_en         (align_en),
    .interp_en        (interp_en),
    .interp_b_en      (interp_b_en),
    .framer_en        (framer_en),
    .framer_busy      (framer_busy),
    .soft_reset       (soft_reset),
    .bist_clock       (bist_clock),
    .spi_rd_req       (spi_rd_req),
    .spi_rd_ack       (spi_rd_ack),
    .clk              (clk),
    .spi_clk          (spi_clk),
    .adc_rst_n        (adc_rst_n),
    .spi_rst_n        (spi_rst_n),
    .corrector_rd_req (corrector_rd_req),
    .macros_idle      (macros_idle),
    .gclk_front       (gclk_front),
    .gclk_estimator   (gclk_estimator),
    .gclk_corrector   (gclk_corrector),
    .gclk_generator   (gclk_generator),
    .gclk_align       (gclk_align),
    .gclk_interp_a    (gclk_interp_a),
    .gclk_interp_b    (gclk_interp_b),
    .gclk_framer      (gclk_framer),
    .gclk_hist_ram    (gclk_hist_ram),
    .gclk_bank_ram    (gclk_bank_ram),
    .gclk_align_ram   (gclk_align_ram),
    .gclk_obuf_ram    (gclk_obuf_ram),
    .out_clk          (out_clk)
  );

  // SPI and registers
  spi_slave u_spi_slave (
    .sck        (spi_clk),
    .rst_n      (rst_n),
    .rst_sync_n (spi_rst_n),
    .cs_n       (spi_cs_n),
    .mosi       (spi_mosi),
    .miso       (spi_miso),
    .req_toggle (req_toggle),
    .req_rnw    (req_rnw),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_rdata  (ack_rdata)
  );

  reg_file u_reg_file (
    .clk           (clk),
    .rst_n         (adc_rst_n),
    .req_toggle    (req_toggle),
    .req_rnw       (req_rnw),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .overflow      (overflow),
    .sync_ignored  (sync_ignored),
    .no_step       (no_step),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_result   (bist_result),
    .bist_busy     (bist_busy),
    .active        (active),
    .sweep_count   (sweep_count),
    .bank_info     (bank_info),
    .spi_rd_data   (spi_rd_data),
    .spi_rd_ack    (spi_rd_ack),
    .spi_rd_req    (spi_rd_req),
    .spi_rd_addr   (spi_rd_addr),
    .reg_window    (reg_window),
    .reg_gain      (reg_gain),
    .reg_grid      (reg_grid),
    .reg_sweep_len (reg_sweep_len),
    .reg_chan_b_en (reg_chan_b_en),
    .bank_hold     (bank_hold),
    .soft_reset    (soft_reset),
    .bist_start    (bist_start),
    .irq           (irq)
  );

  // Sweep control
  sweep_ctrl u_sweep_ctrl (
    .clk           (clk),
    .rst_n         (adc_rst_n),
    .srst          (soft_reset),
    .sweep_sync    (sweep_sync),
    .bist_busy     (bist_busy),
    .chain_busy    (framer_busy),
    .reg_window    (reg_window),
    .reg_gain      (reg_gain),
    .reg_grid      (reg_grid),
    .reg_sweep_len (reg_sweep_len),
    .reg_chan_b_en (reg_chan_b_en),
    .cap_m_restart (capture_m_restart),
    .cap_m_in      (capture_m_in),
    .cap_m_first   (capture_m_first),
    .cap_m_tag     (capture_m_tag),
    .window_0      (window_0),
    .window_1      (window_1),
    .gain_0        (gain_0),
    .gain_1        (gain_1),
    .grid_0        (grid_0),
    .grid_1        (grid_1),
    .chan_b_0      (chan_b_0),
    .chan_b_1      (chan_b_1),
    .chain_en      (chain_en),
    .front_en      (front_en),
    .corrector_en  (corrector_en),
    .generator_en  (generator_en),
    .align_en      (align_en),
    .interp_en     (interp_en),
    .interp_b_en   (interp_b_en),
    .framer_en     (framer_en),
    .active        (active),
    .sync_ignored  (sync_ignored),
    .sweep_count   (sweep_count)
  );

  // Auxiliary front end
  adc_capture u_adc_capture (
    .clk        (gclk_front),
    .rst_n      (adc_rst_n),
    .aux_pin    (adc_aux_data),
    .a_pin      (adc_a_data),
    .b_pin      (adc_b_data),
    .aux_sample (aux_sample),
    .a_sample   (a_sample),
    .b_sample   (b_sample)
  );

  afe_hilbert u_afe_hilbert (
    .clk           (gclk_front),
    .rst_n         (adc_rst_n),
    .srst          (soft_reset),
    .aux_sample    (aux_sample),
    .in_m_restart  (capture_m_restart),
    .in_m_in       (capture_m_in),
    .in_m_first    (capture_m_first),
    .in_m_tag      (capture_m_tag),
    .hil_i         (hil_i),
    .hil_q         (hil_q),
    .out_m_restart (hilbert_m_restart),
    .out_m_in      (hilbert_m_in),
    .out_m_first   (hilbert_m_first),
    .out_m_tag     (hilbert_m_tag)
  );

  afe_cordic u_afe_cordic (
    .clk           (gclk_front),
    .rst_n         (adc_rst_n),
    .srst          (soft_reset),
    .hil_i         (hil_i),
    .hil_q         (hil_q),
    .in_m_restart  (hilbert_m_restart),
    .in_m_in       (hilbert_m_in),
    .in_m_first    (hilbert_m_first),
    .in_m_tag      (hilbert_m_tag),
    .phase_step    (phase_step),
    .out_m_restart (cordic_m_restart),
    .out_m_in      (cordic_m_in),
    .out_m_first   (cordic_m_first),
    .out_m_tag     (cordic_m_tag)
  );

  // Estimator and its history memory
  lsq_estimator u_lsq_estimator (
    .clk           (gclk_estimator),
    .rst_n         (adc_rst_n),
    .srst          (soft_reset),
    .phase_step    (phase_step),
    .in_m_restart  (cordic_m_restart),
    .in_m_in       (cordic_m_in),
    .in_m_first    (cordic_m_first),
    .in_m_tag      (cordic_m_tag),
    .window_0      (window_0),
    .window_1      (window_1),
    .hist_a_men    (hist_a_men),
    .hist_a_wen    (hist_a_wen),
    .hist_a_ren    (hist_a_ren),
    .hist_a_addr   (hist_a_addr),
    .hist_a_din    (hist_a_din),
    .hist_a_dout   (hist_a_dout),
    .hist_b_men    (hist_b_men),
    .hist_b_ren    (hist_b_ren),
    .hist_b_addr   (hist_b_addr),
    .hist_b_dout   (hist_b_dout),
    .est_freq      (est_freq),
    .est_rate      (est_rate),
    .est_valid     (est_valid),
    .out_m_restart (estimate_m_restart),
    .out_m_in      (estimate_m_in),
    .out_m_first   (estimate_m_first),
    .out_m_tag     (estimate_m_tag)
  );

  ram_2p256x32 u_hist_ram (
    .clk        (gclk_hist_ram),
    .rst_n      (adc_rst_n),
    .a_men      (hist_a_men),
    .a_wen      (hist_a_wen),
    .a_ren      (hist_a_ren),
    .a_addr     (hist_a_addr),
    .a_din      (hist_a_din),
    .a_dout     (hist_a_dout),
    .b_men      (hist_b_men),
    .b_ren      (hist_b_ren),
    .b_addr     (hist_b_addr),
    .b_dout     (hist_b_dout),
    .bist_hold  (bist_hold),
    .bist_en    (bist_enable),
    .bist_a_men (bist_a_men_256),
    .bist_b_men (bist_b_men_256),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[7:0]),
    .bist_data  (bist_data),
    .bist_fail  (macro_fail[0])
  );

  // Sweep corrector and its banks
  sweep_corrector u_sweep_corrector (
    .clk           (gclk_corrector),
    .rst_n         (adc_rst_n),
    .srst          (soft_reset),
    .est_freq      (est_freq),
    .est_rate      (est_rate),
    .est_valid     (est_valid),
    .in_m_restart  (estimate_m_restart),
    .in_m_in       (estimate_m_in),
    .in_m_first    (estimate_m_first),
    .in_m_tag      (estimate_m_tag),
    .gain_0        (gain_0),
    .gain_1        (gain_1),
    .bank_hold     (bank_hold),
    .bist_clear    (bist_clear),
    .bank_men      (bank_men),
    .bank_wen      (bank_wen),
    .bank_addr     (bank_addr),
    .bank_din      (bank_din),
    .bank_dout     (bank_dout),
    .spi_rd_req    (corrector_rd_req),
    .spi_rd_addr   (spi_rd_addr),
    .spi_rd_data   (spi_rd_data),
    .spi_rd_ack    (spi_rd_ack),
    .bank_info     (bank_info),
    .step          (step),
    .out_m_restart (step_m_restart),
    .out_m_in      (step_m_in),
    .out_m_first   (step_m_first),
    .out_m_tag     (step_m_tag),
    .no_step       (no_step)
  );

  // Banks read on every access that is not a write
  assign bank_ren = ~bank_wen;

  ram_1p1024x32 u_bank_ram0 (
    .clk       (gclk_bank_ram[0]),
    .rst_n     (adc_rst_n),
    .men       (bank_men[0]),
    .wen       (bank_wen[0]),
    .ren       (bank_ren[0]),
    .addr      (bank_addr[9:0]),
    .din       (bank_din[31:0]),
    .dout      (bank_dout[31:0]),
    .bist_hold (bist_hold),
    .bist_en   (bist_enable),
    .bist_men  (bist_men_1024),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_fail (macro_fail[3])
  );

  ram_1p1024x32 u_bank_ram1 (
    .clk       (gclk_bank_ram[1]),
    .rst_n     (adc_rst_n),
    .men       (bank_men[1]),
    .wen       (bank_wen[1]),
    .ren       (bank_ren[1]),
    .addr      (bank_addr[19:10]),
    .din       (bank_din[63:32]),
    .dout      (bank_dout[63:32]),
    .bist_hold (bist_hold),
    .bist_en   (bist_enable),
    .bist_men  (bist_men_1024),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_fail (macro_fail[4])
  );

  ram_1p1024x32 u_bank_ram2 (
    .clk       (gclk_bank_ram[2]),
    .rst_n     (adc_rst_n),
    .men       (bank_men[2]),
    .wen       (bank_wen[2]),
    .ren       (bank_ren[2]),
    .addr      (bank_addr[29:20]),
    .din       (bank_din[95:64]),
    .dout      (bank_dout[95:64]),
    .bist_hold (bist_hold),
    .bist_en   (bist_enable),
    .bist_men  (bist_men_1024),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_fail (macro_fail[5])
  );

  ram_1p1024x32 u_bank_ram3 (
    .clk       (gclk_bank_ram[3]),
    .rst_n     (adc_rst_n),
    .men       (bank_men[3]),
    .wen       (bank_wen[3]),
    .ren       (bank_ren[3]),
    .addr      (bank_addr[39:30]),
    .din       (bank_din[127:96]),
    .dout      (bank_dout[127:96]),
    .bist_hold (bist_hold),
    .bist_en   (bist_enable),
    .bist_men  (bist_men_1024),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_fail (macro_fail[6])
  );

  // Resampling generator
  resample_gen u_resample_gen (
    .clk           (gclk_generator),
    .rst_n         (adc_rst_n),
    .srst          (soft_reset),
    .step          (step),
    .in_m_restart  (step_m_restart),
    .in_m_in       (step_m_in),
    .in_m_first    (step_m_first),
    .in_m_tag      (step_m_tag),
    .grid_0        (grid_0),
    .grid_1        (grid_1),
    .inst          (inst),
    .inst_first    (inst_first),
    .inst_frac     (inst_frac),
    .out_m_restart (instant_m_restart),
    .out_m_in      (instant_m_in),
    .out_m_first   (instant_m_first),
    .out_m_tag     (instant_m_tag)
  );

  // Main channel alignment
  align_delay u_align_delay (
    .clk          (gclk_align),
    .rst_n        (adc_rst_n),
    .srst         (soft_reset),
    .a_sample     (a_sample),
    .b_sample     (b_sample),
    .align_a_men  (align_a_men),
    .align_a_wen  (align_a_wen),
    .align_a_addr (align_a_addr),
    .align_a_din  (align_a_din),
    .align_b_men  (align_b_men),
    .align_b_ren  (align_b_ren),
    .align_b_addr (align_b_addr),
    .align_b_dout (align_b_dout),
    .a_delayed    (a_delayed),
    .b_delayed    (b_delayed)
  );

  ram_2p256x32 u_align_ram (
    .clk        (gclk_align_ram),
    .rst_n      (adc_rst_n),
    .a_men      (align_a_men),
    .a_wen      (align_a_wen),
    .a_ren      (1'b0),
    .a_addr     (align_a_addr),
    .a_din      (align_a_din),
    .a_dout     (unused_align_a_dout),
    .b_men      (align_b_men),
    .b_ren      (align_b_ren),
    .b_addr     (align_b_addr),
    .b_dout     (align_b_dout),
    .bist_hold  (bist_hold),
    .bist_en    (bist_enable),
    .bist_a_men (bist_a_men_256),
    .bist_b_men (bist_b_men_256),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[7:0]),
    .bist_data  (bist_data),
    .bist_fail  (macro_fail[1])
  );

  // Interpolators
  farrow_interp #(
    .TAPS (TAPS)
  ) u_interp_a (
    .clk          (gclk_interp_a),
    .rst_n        (adc_rst_n),
    .srst         (soft_reset),
    .x            (a_delayed),
    .inst         (inst),
    .inst_first   (inst_first),
    .inst_frac    (inst_frac),
    .in_m_restart (instant_m_restart),
    .in_m_in      (instant_m_in),
    .in_m_first   (instant_m_first),
    .in_m_tag     (instant_m_tag),
    .y            (y_a),
    .y_ok         (y_ok_a),
    .y_first      (y_first_a),
    .y_tag        (y_tag_a)
  );

  farrow_interp #(
    .TAPS (TAPS)
  ) u_interp_b (
    .clk          (gclk_interp_b),
    .rst_n        (adc_rst_n),
    .srst         (soft_reset),
    .x            (b_delayed),
    .inst         (inst),
    .inst_first   (inst_first),
    .inst_frac    (inst_frac),
    .in_m_restart (instant_m_restart),
    .in_m_in      (instant_m_in),
    .in_m_first   (instant_m_first),
    .in_m_tag     (instant_m_tag),
    .y            (y_b),
    .y_ok         (unused_y_ok_b),
    .y_first      (unused_y_first_b),
    .y_tag        (unused_y_tag_b)
  );

  // Output framer and its buffer
  out_framer u_out_framer (
    .clk         (gclk_framer),
    .rst_n       (adc_rst_n),
    .srst        (soft_reset),
    .y_a         (y_a),
    .y_b         (y_b),
    .y_ok        (y_ok_a),
    .y_first     (y_first_a),
    .y_tag       (y_tag_a),
    .chan_b_0    (chan_b_0),
    .chan_b_1    (chan_b_1),
    .obuf_a_men  (obuf_a_men),
    .obuf_a_wen  (obuf_a_wen),
    .obuf_a_addr (obuf_a_addr),
    .obuf_a_din  (obuf_a_din),
    .obuf_b_men  (obuf_b_men),
    .obuf_b_ren  (obuf_b_ren),
    .obuf_b_addr (obuf_b_addr),
    .obuf_b_dout (obuf_b_dout),
    .bus_data    (bus_data),
    .bus_valid   (bus_valid),
    .bus_frame   (bus_frame),
    .overflow    (overflow),
    .busy        (framer_busy)
  );

  ram_2p512x32 u_obuf_ram (
    .clk        (gclk_obuf_ram),
    .rst_n      (adc_rst_n),
    .a_men      (obuf_a_men),
    .a_wen      (obuf_a_wen),
    .a_ren      (1'b0),
    .a_addr     (obuf_a_addr),
    .a_din      (obuf_a_din),
    .a_dout     (unused_obuf_a_dout),
    .b_men      (obuf_b_men),
    .b_ren      (obuf_b_ren),
    .b_addr     (obuf_b_addr),
    .b_dout     (obuf_b_dout),
    .bist_hold  (bist_hold),
    .bist_en    (bist_enable),
    .bist_a_men (bist_a_men_512),
    .bist_b_men (bist_b_men_512),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[8:0]),
    .bist_data  (bist_data),
    .bist_fail  (macro_fail[2])
  );

  // Memory BIST
  mbist u_mbist (
    .clk           (clk),
    .rst_n         (adc_rst_n),
    .start         (bist_start),
    .macros_idle   (macros_idle),
    .macro_fail    (macro_fail),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .result        (bist_result),
    .clear         (bist_clear),
    .clock_request (bist_clock),
    .hold          (bist_hold),
    .enable        (bist_enable),
    .men_1024      (bist_men_1024),
    .a_men_512     (bist_a_men_512),
    .b_men_512     (bist_b_men_512),
    .a_men_256     (bist_a_men_256),
    .b_men_256     (bist_b_men_256),
    .wen           (bist_wen),
    .ren           (bist_ren),
    .addr          (bist_addr),
    .data          (bist_data)
  );

  // Output bus and scan outputs
  test_ctrl u_test_ctrl (
    .test_mode (test_mode),
    .bus_data  (bus_data[7:0]),
    .out_data  (out_data[7:0])
  );

  assign out_data[15:8] = bus_data[15:8];
  assign out_valid = bus_valid;
  assign out_frame = bus_frame;

endmodule
