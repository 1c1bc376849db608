// Clock and reset testbench

`timescale 1ns / 1ps

module tb_clk_rst;

  logic       adc_clk;
  logic       spi_sck;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic       chain_en;
  logic       front_en;
  logic       corrector_en;
  logic       generator_en;
  logic       align_en;
  logic       interp_en;
  logic       interp_b_en;
  logic       framer_en;
  logic       framer_busy;
  logic       soft_reset;
  logic       bist_clock;
  logic       spi_rd_req;
  logic       spi_rd_ack;
  logic       clk;
  logic       spi_clk;
  logic       adc_rst_n;
  logic       spi_rst_n;
  logic       corrector_rd_req;
  logic       macros_idle;
  logic       gclk_front;
  logic       gclk_estimator;
  logic       gclk_corrector;
  logic       gclk_generator;
  logic       gclk_align;
  logic       gclk_interp_a;
  logic       gclk_interp_b;
  logic       gclk_framer;
  logic       gclk_hist_ram;
  logic [3:0] gclk_bank_ram;
  logic       gclk_align_ram;
  logic       gclk_obuf_ram;
  logic       out_clk;

  int errors;
  int cycle;
  int front_edges;
  int corrector_edges;
  int interp_b_edges;
  int framer_edges;
  int bank_edges;
  int hist_edges;
  int obuf_edges;
  int all_unit_edges;
  int estimator_edges;
  int generator_edges;
  int align_edges;
  int interp_a_edges;
  int align_ram_edges;
  int first_front_edge;
  int request_seen;

  initial adc_clk = 1'b0;
  always #5 adc_clk = ~adc_clk;
  initial spi_sck = 1'b0;
  always #20 spi_sck = ~spi_sck;

  clk_rst u_dut (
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

  // Edge counters
  always @(posedge clk) cycle++;
  always @(posedge gclk_front) begin
    front_edges++;
    if (first_front_edge < 0) first_front_edge = cycle;
  end
  always @(posedge gclk_corrector) begin
    corrector_edges++;
    request_seen += corrector_rd_req;
  end
  always @(posedge gclk_interp_b) interp_b_edges++;
  always @(posedge gclk_framer) framer_edges++;
  always @(posedge gclk_bank_ram[2]) bank_edges++;
  always @(posedge gclk_hist_ram) hist_edges++;
  always @(posedge gclk_obuf_ram) obuf_edges++;
  always @(posedge gclk_estimator) begin
    all_unit_edges++;
    estimator_edges++;
  end
  always @(posedge gclk_generator) begin
    all_unit_edges++;
    generator_edges++;
  end
  always @(posedge gclk_align) begin
    all_unit_edges++;
    align_edges++;
  end
  always @(posedge gclk_interp_a) begin
    all_unit_edges++;
    interp_a_edges++;
  end
  always @(posedge gclk_align_ram) align_ram_edges++;

  task automatic check(string name, bit ok);
    if (ok) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s", name);
      errors++;
    end
  endtask

  task automatic clear_counts();
    front_edges = 0;
    corrector_edges = 0;
    interp_b_edges = 0;
    framer_edges = 0;
    bank_edges = 0;
    hist_edges = 0;
    obuf_edges = 0;
    all_unit_edges = 0;
    estimator_edges = 0;
    generator_edges = 0;
    align_edges = 0;
    interp_a_edges = 0;
    align_ram_edges = 0;
    first_front_edge = -1;
    request_seen = 0;
  endtask

  int start_cycle;
  int release_cycle;
  bit ok;

  // Drive every unit enable but channel B's
  task automatic set_units(bit value);
    front_en = value;
    corrector_en = value;
    generator_en = value;
    align_en = value;
    interp_en = value;
    framer_en = value;
  endtask

  // Count the edges of each gate for one enable held ten cycles
  task automatic drive_enable(int unit, bit value);
    case (unit)
      0: front_en = value;
      1: corrector_en = value;
      2: generator_en = value;
      3: align_en = value;
      4: interp_en = value;
      5: interp_b_en = value;
      default: framer_en = value;
    endcase
  endtask

  task automatic pulse_enable(int unit);
    clear_counts();
    @(negedge clk);
    drive_enable(unit, 1'b1);
    repeat (10) @(negedge clk);
    drive_enable(unit, 1'b0);
    repeat (5) @(negedge clk);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    clear_counts();
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    chain_en = 1'b0;
    set_units(1'b0);
    interp_b_en = 1'b0;
    framer_busy = 1'b0;
    soft_reset = 1'b0;
    bist_clock = 1'b0;
    spi_rd_req = 1'b0;
    spi_rd_ack = 1'b0;

    // Reset release two edges after rst_n rises
    repeat (3) @(negedge adc_clk);
    ok = (adc_rst_n === 1'b0) && (spi_rst_n === 1'b0);
    #2 rst_n = 1'b1;
    start_cycle = cycle;
    @(posedge adc_rst_n);
    release_cycle = cycle;
    check("adc_reset_release_after_two_edges", ok && (release_cycle - start_cycle == 2));
    #1 rst_n = 1'b0;
    #0.1;
    check("reset_asserts_asynchronously", adc_rst_n === 1'b0 && spi_rst_n === 1'b0);
    #2 rst_n = 1'b1;
    repeat (4) @(posedge spi_sck);
    check("spi_reset_release", spi_rst_n === 1'b1);

    // No gated edges while stopped
    clear_counts();
    repeat (20) @(negedge clk);
    check("gates_closed_when_idle", front_edges == 0 && corrector_edges == 0 && framer_edges == 0
          && bank_edges == 0 && hist_edges == 0 && obuf_edges == 0 && all_unit_edges == 0);

    // Chain gate opens on the second edge after its enable
    clear_counts();
    @(negedge clk);
    set_units(1'b1);
    start_cycle = cycle;
    repeat (10) @(negedge clk);
    set_units(1'b0);
    repeat (10) @(negedge clk);
    check("chain_gate_timing", first_front_edge == start_cycle + 2 && front_edges == 10
          && all_unit_edges == 40 && hist_edges == 10 && bank_edges == 10 && framer_edges == 10
          && obuf_edges == 10 && interp_b_edges == 0);

    // Each unit enable opens its own gates
    pulse_enable(5);
    check("channel_b_gate", interp_b_edges == 10 && all_unit_edges == 0 && front_edges == 0);
    pulse_enable(0);
    check("front_gates", front_edges == 10 && estimator_edges == 10 && hist_edges == 10
          && all_unit_edges == 10 && corrector_edges == 0 && framer_edges == 0);
    pulse_enable(1);
    check("corrector_gates", corrector_edges == 10 && bank_edges == 10 && all_unit_edges == 0
          && front_edges == 0 && hist_edges == 0);
    pulse_enable(2);
    check("generator_gate", generator_edges == 10 && all_unit_edges == 10 && corrector_edges == 0);
    pulse_enable(3);
    check("align_gates", align_edges == 10 && align_ram_edges == 10 && all_unit_edges == 10
          && hist_edges == 0);
    pulse_enable(4);
    check("interp_a_gate", interp_a_edges == 10 && all_unit_edges == 10 && interp_b_edges == 0);
    pulse_enable(6);
    check("framer_gates", framer_edges == 10 && obuf_edges == 10 && all_unit_edges == 0
          && corrector_edges == 0);

    // The chain's enable clocks nothing and keeps the macros busy
    clear_counts();
    @(negedge clk);
    chain_en = 1'b1;
    repeat (3) @(negedge clk);
    ok = !macros_idle;
    chain_en = 1'b0;
    repeat (3) @(negedge clk);
    check("chain_enable_holds_macros", ok && macros_idle && front_edges == 0 && all_unit_edges == 0
          && corrector_edges == 0 && framer_edges == 0);

    // Framer runs on while busy
    clear_counts();
    framer_busy = 1'b1;
    repeat (10) @(negedge clk);
    framer_busy = 1'b0;
    repeat (5) @(negedge clk);
    check("framer_gate_while_busy", framer_edges == 10 && obuf_edges == 10 && front_edges == 0);

    // Soft reset clocks every unit
    clear_counts();
    soft_reset = 1'b1;
    repeat (10) @(negedge clk);
    soft_reset = 1'b0;
    repeat (5) @(negedge clk);
    check("soft_reset_opens_unit_gates", front_edges == 10 && corrector_edges == 10 && interp_b_edges == 10
          && all_unit_edges == 40 && framer_edges == 10);

    // BIST opens the macro gates and the corrector
    clear_counts();
    bist_clock = 1'b1;
    repeat (10) @(negedge clk);
    bist_clock = 1'b0;
    repeat (5) @(negedge clk);
    check("bist_opens_macro_gates", hist_edges == 10 && bank_edges == 10 && obuf_edges == 10
          && corrector_edges == 10 && front_edges == 0);

    // Idle-bank read: request at edge 1, ack at edge 8, corrector clocked on edges 2 to 9
    clear_counts();
    spi_rd_req = 1'b1;
    @(negedge clk);
    spi_rd_req = 1'b0;
    ok = !macros_idle;
    repeat (6) @(negedge clk);
    ok = ok && !macros_idle;
    spi_rd_ack = 1'b1;
    @(negedge clk);
    spi_rd_ack = 1'b0;
    repeat (5) @(negedge clk);
    check("bank_read_gate", ok && request_seen == 1 && corrector_edges == 8 && bank_edges == 8
          && front_edges == 0 && macros_idle);

    // Scan enable opens every gate
    clear_counts();
    scan_en = 1'b1;
    repeat (10) @(negedge clk);
    scan_en = 1'b0;
    check("scan_enable_opens_gates", front_edges == 10 && corrector_edges == 10 && framer_edges == 10
          && bank_edges == 10 && interp_b_edges == 10);

    // Forwarded clock is inverted
    @(posedge adc_clk);
    #1;
    ok = (out_clk === 1'b0);
    @(negedge adc_clk);
    #1;
    check("out_clk_inverted", ok && out_clk === 1'b1);

    // Test mode bypasses the synchronizers and takes adc_clk for SPI
    test_mode = 1'b1;
    @(posedge adc_clk);
    #1;
    ok = (spi_clk === 1'b1);
    @(negedge adc_clk);
    #1;
    ok = ok && (spi_clk === 1'b0);
    rst_n = 1'b0;
    #1;
    ok = ok && (adc_rst_n === 1'b0) && (spi_rst_n === 1'b0);
    rst_n = 1'b1;
    #1;
    check("test_mode_bypass", ok && adc_rst_n === 1'b1 && spi_rst_n === 1'b1);
    test_mode = 1'b0;
    @(negedge spi_sck);
    #1;
    ok = (spi_clk === 1'b0);
    @(posedge spi_sck);
    #1;
    check("spi_clock_from_pin", ok && spi_clk === 1'b1);

    $display("DONE");
    $finish;
  end

endmodule
