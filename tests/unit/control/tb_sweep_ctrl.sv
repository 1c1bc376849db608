// Sweep control testbench

`timescale 1ns / 1ps

module tb_sweep_ctrl;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        srst = 1'b0;
  logic        sweep_sync = 1'b0;
  logic        bist_busy = 1'b0;
  logic        chain_busy = 1'b0;
  logic [7:0]  reg_window = '0;
  logic [8:0]  reg_gain = '0;
  logic [23:0] reg_grid = '0;
  logic [13:0] reg_sweep_len = '0;
  logic        reg_chan_b_en = 1'b0;
  logic        cap_m_restart;
  logic        cap_m_in;
  logic        cap_m_first;
  logic        cap_m_tag;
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
  logic        active;
  logic        sync_ignored;
  logic [31:0] sweep_count;

  sweep_ctrl dut (.*);

  always #5 clk = ~clk;

  int stimulus;
  int trace;
  int fields;
  int lines;
  int next_reset;
  string stimulus_name;
  string trace_name;

  // Read one stimulus line into the inputs, all but the reset.
  task automatic read_line(output int reset_level, output int ok);
    int sync_value;
    int window_value;
    int gain_value;
    int grid_value;
    int length_value;
    int chan_b_value;
    int srst_value;
    int bist_value;
    int busy_value;
    fields = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d\n", reset_level, sync_value, window_value, gain_value, grid_value, length_value, chan_b_value, srst_value, bist_value, busy_value);
    ok = (fields == 10) ? 1 : 0;
    if (ok != 0) begin
      sweep_sync = sync_value[0];
      reg_window = window_value[7:0];
      reg_gain = gain_value[8:0];
      reg_grid = grid_value[23:0];
      reg_sweep_len = length_value[13:0];
      reg_chan_b_en = chan_b_value[0];
      srst = srst_value[0];
      bist_busy = bist_value[0];
      chain_busy = busy_value[0];
    end
  endtask

  initial begin
    int ok;
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("trace=%s", trace_name)) begin
      $display("tb_sweep_ctrl: missing +stimulus= or +trace=");
      $fatal(1);
    end
    stimulus = $fopen(stimulus_name, "r");
    trace = $fopen(trace_name, "w");
    if (stimulus == 0 || trace == 0) begin
      $display("tb_sweep_ctrl: cannot open files");
      $fatal(1);
    end

    // reset before the first line
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);

    // line i holds the inputs of the cycle before edge i
    lines = 0;
    read_line(next_reset, ok);
    rst_n = (next_reset == 0);
    while (ok != 0) begin
      @(posedge clk);
      @(negedge clk);
      read_line(next_reset, ok);
      #1;
      $fdisplay(trace, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %h %h %h %h %h %h %0d %0d",
                cap_m_restart, cap_m_in, cap_m_first, cap_m_tag, chain_en, front_en, corrector_en, generator_en,
                align_en, interp_en, interp_b_en, framer_en, active, sync_ignored,
                sweep_count, window_0, window_1, gain_0, gain_1, grid_0, grid_1, chan_b_0, chan_b_1);
      lines = lines + 1;
      if (ok != 0) begin
        rst_n = (next_reset == 0);
      end
    end
    $fclose(trace);
    $display("tb_sweep_ctrl: %0d edges", lines);
    $finish;
  end

endmodule
