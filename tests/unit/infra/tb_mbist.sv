// Memory BIST testbench

`timescale 1ns / 1ps

module tb_mbist;

  logic        adc_clk;
  logic        rst_n;
  logic        chain_en;
  logic        framer_busy;
  logic        soft_reset;
  logic        spi_rd_req;
  logic        spi_rd_ack;
  logic        func_men;
  logic        func_wen;
  logic [9:0]  func_addr;
  logic [31:0] func_din;

  logic        clk;
  logic        spi_clk;
  logic        adc_rst_n;
  logic        spi_rst_n;
  logic        corrector_rd_req;
  logic        macros_idle;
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
  logic        out_clk;

  logic        bist_start;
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

  logic [31:0] hist_a_dout;
  logic [31:0] hist_b_dout;
  logic [31:0] align_a_dout;
  logic [31:0] align_b_dout;
  logic [31:0] obuf_a_dout;
  logic [31:0] obuf_b_dout;
  logic [31:0] bank_dout [4];

  int          errors;
  int          done_count;
  int          clear_count;
  int          cycle;
  int          fault_macro;
  int          fault_address;
  int          fault_bit;
  logic        fault_value;

  initial adc_clk = 1'b0;
  always #5 adc_clk = ~adc_clk;

  // Clocks, gates and BIST
  clk_rst u_clk_rst (
    .adc_clk          (adc_clk),
    .spi_sck          (1'b0),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .chain_en         (chain_en),
    .front_en         (chain_en),
    .corrector_en     (chain_en),
    .generator_en     (chain_en),
    .align_en         (chain_en),
    .interp_en        (chain_en),
    .interp_b_en      (1'b0),
    .framer_en        (chain_en),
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

  // Macros, with functional ports left as a stopped unit would leave them
  ram_2p256x32 u_hist_ram (
    .clk        (gclk_hist_ram),
    .rst_n      (adc_rst_n),
    .a_men      (func_men),
    .a_wen      (func_wen),
    .a_ren      (~func_wen),
    .a_addr     (func_addr[7:0]),
    .a_din      (func_din),
    .a_dout     (hist_a_dout),
    .b_men      (func_men),
    .b_ren      (1'b1),
    .b_addr     (func_addr[7:0]),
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

  ram_2p256x32 u_align_ram (
    .clk        (gclk_align_ram),
    .rst_n      (adc_rst_n),
    .a_men      (func_men),
    .a_wen      (func_wen),
    .a_ren      (1'b0),
    .a_addr     (func_addr[7:0]),
    .a_din      (func_din),
    .a_dout     (align_a_dout),
    .b_men      (func_men),
    .b_ren      (1'b1),
    .b_addr     (func_addr[7:0]),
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

  ram_2p512x32 u_obuf_ram (
    .clk        (gclk_obuf_ram),
    .rst_n      (adc_rst_n),
    .a_men      (func_men),
    .a_wen      (func_wen),
    .a_ren      (1'b0),
    .a_addr     (func_addr[8:0]),
    .a_din      (func_din),
    .a_dout     (obuf_a_dout),
    .b_men      (func_men),
    .b_ren      (1'b1),
    .b_addr     (func_addr[8:0]),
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

  for (genvar i = 0; i < 4; i++) begin : gen_bank
    ram_1p1024x32 u_bank_ram (
      .clk       (gclk_bank_ram[i]),
      .rst_n     (adc_rst_n),
      .men       (func_men),
      .wen       (func_wen),
      .ren       (~func_wen),
      .addr      (func_addr),
      .din       (func_din),
      .dout      (bank_dout[i]),
      .bist_hold (bist_hold),
      .bist_en   (bist_enable),
      .bist_men  (bist_men_1024),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_data (bist_data),
      .bist_fail (macro_fail[3+i])
    );
  end

  // Switching rule on every macro
  bist_rule u_rule_hist (
    .clk     (gclk_hist_ram),
    .bist_en (u_hist_ram.u_macro.A_BIST_EN),
    .access  ((u_hist_ram.u_macro.A_MEN & (u_hist_ram.u_macro.A_WEN | u_hist_ram.u_macro.A_REN)) | (u_hist_ram.u_macro.B_MEN & u_hist_ram.u_macro.B_REN) | u_hist_ram.u_macro.A_BIST_MEN | u_hist_ram.u_macro.B_BIST_MEN)
  );

  bist_rule u_rule_align (
    .clk     (gclk_align_ram),
    .bist_en (u_align_ram.u_macro.A_BIST_EN),
    .access  ((u_align_ram.u_macro.A_MEN & (u_align_ram.u_macro.A_WEN | u_align_ram.u_macro.A_REN)) | (u_align_ram.u_macro.B_MEN & u_align_ram.u_macro.B_REN) | u_align_ram.u_macro.A_BIST_MEN | u_align_ram.u_macro.B_BIST_MEN)
  );

  bist_rule u_rule_obuf (
    .clk     (gclk_obuf_ram),
    .bist_en (u_obuf_ram.u_macro.A_BIST_EN),
    .access  ((u_obuf_ram.u_macro.A_MEN & (u_obuf_ram.u_macro.A_WEN | u_obuf_ram.u_macro.A_REN)) | (u_obuf_ram.u_macro.B_MEN & u_obuf_ram.u_macro.B_REN) | u_obuf_ram.u_macro.A_BIST_MEN | u_obuf_ram.u_macro.B_BIST_MEN)
  );

  bist_rule u_rule_bank (
    .clk     (gclk_bank_ram[0]),
    .bist_en (gen_bank[0].u_bank_ram.u_macro.A_BIST_EN),
    .access  ((gen_bank[0].u_bank_ram.u_macro.A_MEN & (gen_bank[0].u_bank_ram.u_macro.A_WEN | gen_bank[0].u_bank_ram.u_macro.A_REN)) | gen_bank[0].u_bank_ram.u_macro.A_BIST_MEN)
  );

  // Count BIST operations on the macro pins
  int hist_writes;
  int hist_reads_a;
  int hist_reads_b;
  int obuf_writes;
  int obuf_reads_a;
  int obuf_reads_b;
  int bank_writes;
  int bank_reads;

  always @(posedge gclk_hist_ram) begin
    if (u_hist_ram.u_macro.A_BIST_EN) begin
      hist_writes += u_hist_ram.u_macro.A_BIST_MEN & u_hist_ram.u_macro.A_BIST_WEN;
      hist_reads_a += u_hist_ram.u_macro.A_BIST_MEN & u_hist_ram.u_macro.A_BIST_REN;
      hist_reads_b += u_hist_ram.u_macro.B_BIST_MEN & u_hist_ram.u_macro.B_BIST_REN;
    end
  end

  always @(posedge gclk_obuf_ram) begin
    if (u_obuf_ram.u_macro.A_BIST_EN) begin
      obuf_writes += u_obuf_ram.u_macro.A_BIST_MEN & u_obuf_ram.u_macro.A_BIST_WEN;
      obuf_reads_a += u_obuf_ram.u_macro.A_BIST_MEN & u_obuf_ram.u_macro.A_BIST_REN;
      obuf_reads_b += u_obuf_ram.u_macro.B_BIST_MEN & u_obuf_ram.u_macro.B_BIST_REN;
    end
  end

  always @(posedge gclk_bank_ram[3]) begin
    if (gen_bank[3].u_bank_ram.u_macro.A_BIST_EN) begin
      bank_writes += gen_bank[3].u_bank_ram.u_macro.A_BIST_MEN & gen_bank[3].u_bank_ram.u_macro.A_BIST_WEN;
      bank_reads += gen_bank[3].u_bank_ram.u_macro.A_BIST_MEN & gen_bank[3].u_bank_ram.u_macro.A_BIST_REN;
    end
  end

  // Functional enables reaching a macro while the datapath is stopped
  logic [1:0] chain_delay;
  int         leaks;

  always @(posedge clk) begin
    chain_delay <= {chain_delay[0], chain_en};
  end

  always @(posedge gclk_align_ram) begin
    if (chain_delay == 2'b00 && chain_en == 1'b0 && u_align_ram.u_macro.A_MEN) begin
      leaks++;
    end
  end

  // Pulse and cycle counters
  always @(posedge clk) begin
    cycle++;
    done_count += bist_done;
    clear_count += bist_clear;
  end

  // Stuck bit in one macro's array, restored after every edge
  always @(negedge clk) begin
    case (fault_macro)
      0: u_hist_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] = fault_value;
      1: u_align_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] = fault_value;
      2: u_obuf_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] = fault_value;
      3: gen_bank[0].u_bank_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
      4: gen_bank[1].u_bank_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
      5: gen_bank[2].u_bank_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
      6: gen_bank[3].u_bank_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
      default: begin
      end
    endcase
  end

  task automatic check(string name, bit ok);
    if (ok) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s", name);
      errors++;
    end
  endtask

  task automatic start_bist();
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  task automatic run_bist(output int cycles);
    int first;
    first = cycle;
    start_bist();
    while (!bist_done) begin
      @(negedge clk);
      if (cycle - first > 20000) begin
        $display("  BIST did not finish");
        break;
      end
    end
    cycles = cycle - first;
  endtask

  int duration;
  int duration_busy;
  int hold_seen;

  initial begin
    errors = 0;
    cycle = 0;
    done_count = 0;
    clear_count = 0;
    hist_writes = 0;
    hist_reads_a = 0;
    hist_reads_b = 0;
    obuf_writes = 0;
    obuf_reads_a = 0;
    obuf_reads_b = 0;
    bank_writes = 0;
    bank_reads = 0;
    leaks = 0;
    fault_macro = -1;
    fault_address = 0;
    fault_bit = 0;
    fault_value = 1'b0;
    rst_n = 1'b0;
    chain_en = 1'b0;
    framer_busy = 1'b0;
    soft_reset = 1'b0;
    spi_rd_req = 1'b0;
    spi_rd_ack = 1'b0;
    bist_start = 1'b0;
    func_men = 1'b0;
    func_wen = 1'b0;
    func_addr = '0;
    func_din = '0;
    repeat (4) @(negedge adc_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Start while the datapath runs and leaves its enables asserted
    chain_en = 1'b1;
    func_men = 1'b1;
    func_wen = 1'b1;
    func_addr = 10'd5;
    func_din = 32'h5a5a_0f0f;
    repeat (4) @(negedge clk);
    start_bist();
    hold_seen = 0;
    repeat (200) begin
      @(negedge clk);
      hold_seen += bist_hold | bist_enable | bist_clock;
    end
    check("bist_waits_for_datapath", hold_seen == 0 && bist_busy);
    chain_en = 1'b0;
    duration_busy = cycle;
    while (!bist_done && cycle - duration_busy < 20000) begin
      @(negedge clk);
    end
    duration_busy = cycle - duration_busy;
    @(negedge clk);
    check("bist_good_macros_pass", done_count == 1 && !bist_fail && bist_result == 7'd0 && !bist_busy);
    check("bist_clear_pulse", clear_count == 1);
    $display("INFO ops per macro: hist %0d writes, %0d A reads, %0d B reads; obuf %0d, %0d, %0d; bank %0d writes, %0d reads",
             hist_writes, hist_reads_a, hist_reads_b, obuf_writes, obuf_reads_a, obuf_reads_b, bank_writes, bank_reads);
    check("march_covers_every_word", hist_writes == 5 * 256 && hist_reads_a == 2 * 256 && hist_reads_b == 3 * 256
          && obuf_writes == 5 * 512 && obuf_reads_a == 2 * 512 && obuf_reads_b == 3 * 512
          && bank_writes == 5 * 1024 && bank_reads == 5 * 1024);
    check("stopped_datapath_reaches_no_macro", leaks == 0);
    func_men = 1'b0;
    func_wen = 1'b0;

    // Duration from an idle datapath
    run_bist(duration);
    $display("INFO BIST run: %0d cycles from start to done", duration);
    check("bist_duration", duration >= 10240 && duration <= 10300);

    // A second start during a run is ignored
    repeat (2) @(negedge clk);
    done_count = 0;
    start_bist();
    repeat (3000) @(negedge clk);
    start_bist();
    while (!bist_done && bist_busy) @(negedge clk);
    repeat (40) @(negedge clk);
    check("start_ignored_while_busy", done_count == 1 && !bist_busy);

    // One stuck bit in each macro in turn
    for (int m = 0; m < 7; m++) begin
      fault_macro = m;
      fault_value = m[0];
      fault_bit = (m * 5) % 32;
      case (m)
        0, 1: fault_address = (m == 0) ? 255 : 0;
        2: fault_address = 511;
        default: fault_address = 1023 - 300 * (m - 3);
      endcase
      run_bist(duration);
      @(negedge clk);
      check($sformatf("bist_finds_stuck_at_%0d_in_macro_%0d", fault_value, m), bist_fail && bist_result == (7'd1 << m));
    end
    fault_macro = -1;

    // Results clear at the next start
    run_bist(duration);
    @(negedge clk);
    check("result_clears_on_restart", !bist_fail && bist_result == 7'd0);

    // Wait for a pending idle-bank read
    spi_rd_req = 1'b1;
    @(negedge clk);
    spi_rd_req = 1'b0;
    start_bist();
    hold_seen = 0;
    repeat (50) begin
      @(negedge clk);
      hold_seen += bist_hold;
    end
    spi_rd_ack = 1'b1;
    @(negedge clk);
    spi_rd_ack = 1'b0;
    while (!bist_done) @(negedge clk);
    @(negedge clk);
    check("bist_waits_for_bank_read", hold_seen == 0 && !bist_fail);

    // Functional access after BIST
    chain_en = 1'b1;
    repeat (3) @(negedge clk);
    func_men = 1'b1;
    func_wen = 1'b1;
    func_addr = 10'd700;
    func_din = 32'hc0de_1234;
    @(negedge clk);
    func_wen = 1'b0;
    @(negedge clk);
    func_men = 1'b0;
    @(negedge clk);
    check("functional_access_after_bist", bank_dout[2] === 32'hc0de_1234);
    chain_en = 1'b0;
    repeat (4) @(negedge clk);

    check("bist_en_switching_rule", u_rule_hist.violations == 0 && u_rule_align.violations == 0
          && u_rule_obuf.violations == 0 && u_rule_bank.violations == 0);
    $display("DONE");
    $finish;
  end

endmodule
