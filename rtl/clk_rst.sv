// Clocks and resets

module clk_rst #(
  parameter int OUT_CLK_DELAY_CELLS = 6
) (
  input  logic       adc_clk,
  input  logic       spi_sck,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       chain_en,
  input  logic       front_en,
  input  logic       corrector_en,
  input  logic       generator_en,
  input  logic       align_en,
  input  logic       interp_en,
  input  logic       interp_b_en,
  input  logic       framer_en,
  input  logic       framer_busy,
  input  logic       soft_reset,
  input  logic       bist_clock,
  input  logic       spi_rd_req,
  input  logic       spi_rd_ack,
  output logic       clk,
  output logic       spi_clk,
  output logic       adc_rst_n,
  output logic       spi_rst_n,
  output logic       corrector_rd_req,
  output logic       macros_idle,
  output logic       gclk_front,
  output logic       gclk_estimator,
  output logic       gclk_corrector,
  output logic       gclk_generator,
  output logic       gclk_align,
  output logic       gclk_interp_a,
  output logic       gclk_interp_b,
  output logic       gclk_framer,
  output logic       gclk_hist_ram,
  output logic [3:0] gclk_bank_ram,
  output logic       gclk_align_ram,
  output logic       gclk_obuf_ram,
  output logic       out_clk
);

  logic adc_rst_sync_n;
  logic spi_rst_sync_n;
  logic spi_read_pending;
  logic front_run;
  logic corrector_run;
  logic generator_run;
  logic align_run;
  logic interp_run;
  logic interp_b_run;
  logic framer_run;
  logic hist_ram_run;
  logic align_ram_run;
  logic obuf_ram_run;

  // Ungated trunk
  assign clk = adc_clk;

  // Test clock mux for the SPI frame logic
  clk_mux2 u_spi_clk_mux (
    .clk0    (spi_sck),
    .clk1    (adc_clk),
    .sel     (test_mode),
    .clk_out (spi_clk)
  );

  // Reset release synchronizers, bypassed in test mode
  sync_2ff u_adc_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (adc_rst_sync_n)
  );

  sync_2ff u_spi_reset_sync (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (spi_rst_sync_n)
  );

  assign adc_rst_n = test_mode ? rst_n : adc_rst_sync_n;
  assign spi_rst_n = test_mode ? rst_n : spi_rst_sync_n;

  // Idle bank reads over SPI
  // The corrector's gate opens two edges after the request, so the request
  // reaches the corrector one cycle late to be seen on its first edge.
  always_ff @(posedge clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      corrector_rd_req <= 1'b0;
      spi_read_pending <= 1'b0;
    end else begin
      corrector_rd_req <= spi_rd_req;
      spi_read_pending <= ~soft_reset & (spi_rd_req | (spi_read_pending & ~spi_rd_ack));
    end
  end

  // Gate enables
  assign front_run = front_en | soft_reset;
  assign corrector_run = corrector_en | soft_reset | bist_clock | spi_rd_req | spi_read_pending;
  assign generator_run = generator_en | soft_reset;
  assign align_run = align_en | soft_reset;
  assign interp_run = interp_en | soft_reset;
  assign interp_b_run = interp_b_en | soft_reset;
  assign framer_run = framer_en | soft_reset | framer_busy;
  assign hist_ram_run = front_run | bist_clock;
  assign align_ram_run = align_run | bist_clock;
  assign obuf_ram_run = framer_run | bist_clock;

  // Macros quiet, so BIST may take them
  assign macros_idle = ~chain_en & ~framer_busy & ~spi_rd_req & ~spi_read_pending;

  // Unit root gates
  root_gate u_gate_front (
    .clk     (clk),
    .rst_n   (adc_rst_n),
    .en_next (front_run),
    .test_en (scan_en),
    .gclk    (gclk_front)
  );

  root_gate u_gate_estimator (
    .clk     (clk),
    .rst_n   (adc_rst_n),
    .en_next (front_run),
    .test_en (scan_en),
    .gclk    (gclk_estimator)
  );

  root_gate u_gate_corrector (
    .clk     (clk),
    .rst_n   (adc_rst_n),
    .en_next (corrector_run),
    .test_en (scan_en),
    .gclk    (gclk_corrector)
  );

  root_gate u_gate_generator (
    .clk     (clk),
    .rst_n   (adc_rst_n),
    .en_next (generator_run),
    .test_en (scan_en),
    .gclk    (gclk_generator)
  );

  root_gate u_gate_align (
    .clk     (clk),
    .rst_n   (adc_rst_n),
    .en_next (align_run),
    .test_en (scan_en),
    .gclk    (gclk_align)
  );

  root_gate u_gate_interp_a (
    .clk     (clk),
    .rst_n   (adc_rst_n),
    .en_next (interp_run),
    .test_en (scan_en),
    .gclk    (gclk_interp_a)
  );

  root_gate u_gate_interp_b (
    .clk     (clk),
    .rst_n   (adc_rst_n),
    .en_next (interp_b_run),
    .test_en (scan_en),
    .gclk    (gclk_interp_b)
  );

  root_gate u_gate_framer (
    .clk     (clk),
    .rst_n   (adc_rst_n),
    .en_next (framer_run),
    .test_en (scan_en),
    .gclk    (gclk_framer)
  );

  // Macro root gates
  root_gate u_gate_hist_ram (
    .clk     (clk),
    .rst_n   (adc_rst_n),
    .en_next (hist_ram_run),
    .test_en (scan_en),
    .gclk    (gclk_hist_ram)
  );

  for (genvar i = 0; i < 4; i++) begin : gen_bank
    root_gate u_gate_bank_ram (
      .clk     (clk),
      .rst_n   (adc_rst_n),
      .en_next (corrector_run),
      .test_en (scan_en),
      .gclk    (gclk_bank_ram[i])
    );
  end

  root_gate u_gate_align_ram (
    .clk     (clk),
    .rst_n   (adc_rst_n),
    .en_next (align_ram_run),
    .test_en (scan_en),
    .gclk    (gclk_align_ram)
  );

  root_gate u_gate_obuf_ram (
    .clk     (clk),
    .rst_n   (adc_rst_n),
    .en_next (obuf_ram_run),
    .test_en (scan_en),
    .gclk    (gclk_obuf_ram)
  );

  // Forwarded bus clock
  out_clk_delay #(
    .CELLS (OUT_CLK_DELAY_CELLS)
  ) u_out_clk_delay (
    .clk     (clk),
    .out_clk (out_clk)
  );

endmodule
