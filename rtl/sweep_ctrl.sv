// Sweep control

module sweep_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic        sweep_sync,
  input  logic        bist_busy,
  input  logic        chain_busy,
  input  logic [7:0]  reg_window,
  input  logic [8:0]  reg_gain,
  input  logic [23:0] reg_grid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bit 13 is set only for 8,192, whose last index wraps to the same 13 bits.
  input  logic [13:0] reg_sweep_len,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        reg_chan_b_en,
  output logic        cap_m_restart,
  output logic        cap_m_in,
  output logic        cap_m_first,
  output logic        cap_m_tag,
  output logic [7:0]  window_0,
  output logic [7:0]  window_1,
  output logic [8:0]  gain_0,
  output logic [8:0]  gain_1,
  output logic [23:0] grid_0,
  output logic [23:0] grid_1,
  output logic        chan_b_0,
  output logic        chan_b_1,
  output logic        chain_en,
  output logic        front_en,
  output logic        corrector_en,
  output logic        generator_en,
  output logic        align_en,
  output logic        interp_en,
  output logic        interp_b_en,
  output logic        framer_en,
  output logic        active,
  output logic        sync_ignored,
  output logic [31:0] sweep_count
);

  // Age counts edges since the last acceptance and rests at AGE_IDLE.
  localparam logic [6:0] AGE_RESTART = 7'd4;
  localparam logic [6:0] AGE_START = 7'd92;
  localparam logic [6:0] AGE_IDLE = 7'd127;
  localparam logic [6:0] DRAIN_LOAD = 7'd126;
  localparam logic [6:0] FIRST_IDLE = 7'd127;

  // Window limits
  // A first limit is the unit's opening edge after sample 0 less the three
  // edges from a count to its root gate. A drain limit is DRAIN_LOAD less the
  // closing edge after the last sample, plus the same three edges. The
  // alignment delay opens on the age instead.
  localparam logic [6:0] ALIGN_AGE = 7'd74;
  localparam logic [6:0] CORRECTOR_FIRST = 7'd85;
  localparam logic [6:0] GENERATOR_FIRST = 7'd88;
  localparam logic [6:0] INTERP_FIRST = 7'd91;
  localparam logic [6:0] FRAMER_FIRST = 7'd97;
  localparam logic [6:0] FRONT_DRAIN = 7'd21;
  localparam logic [6:0] CORRECTOR_DRAIN = 7'd5;
  localparam logic [6:0] GENERATOR_DRAIN = 7'd14;
  localparam logic [6:0] ALIGN_DRAIN = 7'd13;
  localparam logic [6:0] INTERP_DRAIN = 7'd9;
  localparam logic [6:0] FRAMER_DRAIN = 7'd9;

  logic        sync_level;
  logic        sync_delayed;
  logic        rise;
  logic        rise_registered;
  logic        accept;
  logic [6:0]  age;
  logic        restart_pending;
  logic        start;
  logic        in_sweep;
  logic [12:0] remaining;
  logic        last_sample;
  logic        in_next;
  logic        run_tag;
  logic        pending_chan_b;
  logic        running_chan_b;
  logic        in_chan_b_next;
  logic [6:0]  drain;
  logic [6:0]  drain_b;
  logic [6:0]  drain_before;
  logic [6:0]  drain_b_before;
  logic [6:0]  since_first;
  logic [12:0] pending_last;
  logic [12:0] sweep_last_0;
  logic [12:0] sweep_last_1;
  logic        pad_restart;
  logic        pad_first;
  logic        pad_tag;

  // sweep_sync edge
  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sweep_sync),
    .q     (sync_level)
  );

  assign rise = sync_level & ~sync_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_delayed <= 1'b0;
      rise_registered <= 1'b0;
    end else begin
      sync_delayed <= sync_level;
      rise_registered <= rise;
    end
  end

  // decide at k + 3
  assign accept = rise_registered & (age == AGE_IDLE) & ~srst & ~bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_ignored <= 1'b0;
    end else begin
      sync_ignored <= rise_registered & ~accept;
    end
  end

  // age since acceptance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= AGE_IDLE;
      restart_pending <= 1'b0;
    end else if (srst) begin
      age <= AGE_IDLE;
      restart_pending <= 1'b0;
    end else if (accept) begin
      age <= '0;
      restart_pending <= (drain < FRONT_DRAIN - 7'd1);
    end else if (age != AGE_IDLE) begin
      age <= age + 7'd1;
    end
  end

  // count and tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (srst) begin
      sweep_count <= '0;
    end else if (accept) begin
      sweep_count <= sweep_count + 32'd1;
    end
  end

  // configuration entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_0 <= '0;
      gain_0 <= '0;
      grid_0 <= '0;
      chan_b_0 <= 1'b0;
      sweep_last_0 <= '0;
    end else if (accept && sweep_count[0]) begin
      window_0 <= reg_window;
      gain_0 <= reg_gain;
      grid_0 <= reg_grid;
      chan_b_0 <= reg_chan_b_en;
      sweep_last_0 <= reg_sweep_len[12:0] - 13'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_1 <= '0;
      gain_1 <= '0;
      grid_1 <= '0;
      chan_b_1 <= 1'b0;
      sweep_last_1 <= '0;
    end else if (accept && !sweep_count[0]) begin
      window_1 <= reg_window;
      gain_1 <= reg_gain;
      grid_1 <= reg_grid;
      chan_b_1 <= reg_chan_b_en;
      sweep_last_1 <= reg_sweep_len[12:0] - 13'd1;
    end
  end

  // sweep position
  assign start = (age == AGE_START);
  assign last_sample = in_sweep & (remaining == '0);
  assign in_next = start | (in_sweep & ~last_sample);
  assign pending_last = sweep_count[0] ? sweep_last_1 : sweep_last_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sweep <= 1'b0;
      remaining <= '0;
      run_tag <= 1'b0;
    end else if (srst) begin
      in_sweep <= 1'b0;
      remaining <= '0;
      run_tag <= 1'b0;
    end else if (start) begin
      in_sweep <= 1'b1;
      remaining <= pending_last;
      run_tag <= sweep_count[0];
    end else if (in_sweep) begin
      in_sweep <= ~last_sample;
      remaining <= remaining - 13'd1;
    end
  end

  // markers, pad stage then transport stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_restart <= 1'b0;
      pad_first <= 1'b0;
      pad_tag <= 1'b0;
    end else if (srst) begin
      pad_restart <= 1'b0;
      pad_first <= 1'b0;
      pad_tag <= 1'b0;
    end else begin
      pad_restart <= restart_pending & (age == AGE_RESTART);
      pad_first <= start;
      pad_tag <= (in_next && !start) ? run_tag : (sweep_count[0] ^ accept);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_m_restart <= 1'b0;
      cap_m_in <= 1'b0;
      cap_m_first <= 1'b0;
      cap_m_tag <= 1'b0;
    end else begin
      cap_m_restart <= pad_restart;
      cap_m_in <= in_sweep;
      cap_m_first <= pad_first;
      cap_m_tag <= pad_tag;
    end
  end

  // drain after the last sample
  assign pending_chan_b = sweep_count[0] ? chan_b_1 : chan_b_0;
  assign running_chan_b = run_tag ? chan_b_1 : chan_b_0;
  assign in_chan_b_next = start ? pending_chan_b : (in_sweep & ~last_sample & running_chan_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
      drain_b <= '0;
    end else if (srst) begin
      drain <= '0;
      drain_b <= '0;
    end else begin
      if (in_next) begin
        drain <= DRAIN_LOAD;
      end else if (drain != '0) begin
        drain <= drain - 7'd1;
      end
      if (in_chan_b_next) begin
        drain_b <= DRAIN_LOAD;
      end else if (drain_b != '0) begin
        drain_b <= drain_b - 7'd1;
      end
    end
  end

  // Count the previous sweep's tail past the next sample 0
  // A new sweep reloads the drain counts at its sample 0 while the units
  // further down still hold the previous sweep, so the copies keep its tail
  // until the new sweep reaches each unit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_first <= FIRST_IDLE;
      drain_before <= '0;
      drain_b_before <= '0;
    end else if (srst) begin
      since_first <= FIRST_IDLE;
      drain_before <= '0;
      drain_b_before <= '0;
    end else begin
      if (start) begin
        since_first <= '0;
      end else if (since_first != FIRST_IDLE) begin
        since_first <= since_first + 7'd1;
      end
      if (start) begin
        drain_before <= (drain == '0) ? '0 : drain - 7'd1;
        drain_b_before <= (drain_b == '0) ? '0 : drain_b - 7'd1;
      end else begin
        if (drain_before != '0) begin
          drain_before <= drain_before - 7'd1;
        end
        if (drain_b_before != '0) begin
          drain_b_before <= drain_b_before - 7'd1;
        end
      end
    end
  end

  // root gate enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_en <= 1'b0;
      front_en <= 1'b0;
      align_en <= 1'b0;
    end else begin
      chain_en <= srst | accept | (age <= AGE_START) | (drain > 7'd1);
      front_en <= srst | accept | (age <= AGE_START) | (drain >= FRONT_DRAIN);
      align_en <= srst | ((age >= ALIGN_AGE) & (age <= AGE_START)) | (drain >= ALIGN_DRAIN);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrector_en <= 1'b0;
      generator_en <= 1'b0;
      interp_en <= 1'b0;
      interp_b_en <= 1'b0;
      framer_en <= 1'b0;
    end else begin
      corrector_en <= srst | ((since_first >= CORRECTOR_FIRST) ? (drain >= CORRECTOR_DRAIN) : (drain_before >= CORRECTOR_DRAIN));
      generator_en <= srst | ((since_first >= GENERATOR_FIRST) ? (drain >= GENERATOR_DRAIN) : (drain_before >= GENERATOR_DRAIN));
      interp_en <= srst | ((since_first >= INTERP_FIRST) ? (drain >= INTERP_DRAIN) : (drain_before >= INTERP_DRAIN));
      interp_b_en <= srst | ((since_first >= INTERP_FIRST) ? (drain_b >= INTERP_DRAIN) : (drain_b_before >= INTERP_DRAIN));
      framer_en <= srst | ((since_first >= FRAMER_FIRST) ? (drain >= FRAMER_DRAIN) : (drain_before >= FRAMER_DRAIN));
    end
  end

  // Rise terms cover the cycles before a decision, so that a BIST start
  // written in those cycles is refused instead of racing the new sweep.
  assign active = (age <= AGE_START) | (drain != '0) | rise | rise_registered | chain_busy;

endmodule
