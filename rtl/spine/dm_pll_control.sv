// PLL control sequencer

module dm_pll_control #(
  parameter int HOLD_CYCLES = 8
) (
  input  logic        clk_ref,
  input  logic        rst_reg_n,
  input  logic        test_mode,
  input  logic        pll_lock,
  input  logic        request_toggle,
  input  logic [11:0] request_value,
  output logic        accept_toggle,
  output logic        core_hold,
  output logic        busy,
  output logic        pll_reset,
  output logic        pll_bypass,
  output logic [6:0]  pll_fb_div,
  output logic [2:0]  pll_ref_div
);

  localparam logic [6:0] FB_DIV_RESET  = 7'd32;
  localparam logic [2:0] REF_DIV_RESET = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    APPLY,
    RELEASE,
    SETTLE,
    TEST_ENTRY,
    TEST
  } state_t;

  state_t                         state;
  state_t                         state_next;
  logic                           reset_sync_n;
  logic                           test_sync;
  logic                           lock_sync;
  logic                           request_sync;
  logic [HOLD_CYCLES:0]           reset_delay;
  logic                           reset_mode;
  logic                           reset_mode_next;
  logic [$clog2(HOLD_CYCLES)-1:0] hold_count;
  logic                           target_reset;
  logic                           target_bypass;
  logic [6:0]                     target_fb_div;
  logic [2:0]                     target_ref_div;

  // Synchronize the inputs
  dm_sync u_sync_reset (
    .clk (clk_ref),
    .d   (rst_reg_n),
    .q   (reset_sync_n)
  );

  dm_sync u_sync_test (
    .clk (clk_ref),
    .d   (test_mode),
    .q   (test_sync)
  );

  dm_sync u_sync_lock (
    .clk (clk_ref),
    .d   (pll_lock),
    .q   (lock_sync)
  );

  dm_sync u_sync_request (
    .clk (clk_ref),
    .d   (request_toggle),
    .q   (request_sync)
  );

  // Delay the register reset for the PLL reset steps
  // A shift register, not a counter, times these steps, so they complete from an unknown start while the reset is held.
  always_ff @(posedge clk_ref) begin
    reset_delay <= {reset_delay[HOLD_CYCLES-1:0], !reset_sync_n};
  end

  assign reset_mode      = !reset_sync_n || (|reset_delay);
  assign reset_mode_next = !reset_sync_n || (|reset_delay[HOLD_CYCLES-1:0]);

  // Choose the next step
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (test_sync) begin
          state_next = TEST_ENTRY;
        end else if (request_sync != accept_toggle) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (test_sync) begin
          state_next = TEST_ENTRY;
        end else if (hold_count == $clog2(HOLD_CYCLES)'(HOLD_CYCLES - 1)) begin
          state_next = APPLY;
        end
      end
      APPLY: begin
        state_next = test_sync ? TEST_ENTRY : RELEASE;
      end
      RELEASE: begin
        state_next = test_sync ? TEST_ENTRY : SETTLE;
      end
      SETTLE: begin
        state_next = test_sync ? TEST_ENTRY : IDLE;
      end
      TEST_ENTRY: begin
        state_next = TEST;
      end
      TEST: begin
        if (!test_sync) begin
          state_next = SETTLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Step the sequencer
  always_ff @(posedge clk_ref) begin
    if (reset_mode) begin
      state         <= test_sync ? TEST : IDLE;
      hold_count    <= '0;
      accept_toggle <= request_sync;
    end else begin
      state <= state_next;
      if (state == HOLD) begin
        hold_count <= hold_count + 1'b1;
      end else begin
        hold_count <= '0;
      end
      if (state == IDLE && state_next == HOLD) begin
        accept_toggle <= request_sync;
      end
    end
  end

  // Capture the requested settings
  always_ff @(posedge clk_ref) begin
    if (!reset_mode && state == IDLE && state_next == HOLD) begin
      target_reset   <= request_value[11];
      target_bypass  <= request_value[10];
      target_fb_div  <= request_value[9:3];
      target_ref_div <= request_value[2:0];
    end
  end

  // Drive the PLL inputs
  // Reset rises first and bypass and dividers change one cycle later, so they only change while the PLL is in reset.
  // Test mode holds reset and bypass even while the register reset is asserted.
  always_ff @(posedge clk_ref) begin
    if (reset_mode) begin
      if (reset_delay[HOLD_CYCLES-1] || test_sync) begin
        pll_reset <= 1'b1;
      end
      if (test_sync && pll_reset) begin
        pll_bypass <= 1'b1;
      end
      if (reset_delay[HOLD_CYCLES]) begin
        pll_fb_div  <= FB_DIV_RESET;
        pll_ref_div <= REF_DIV_RESET;
        if (!test_sync) begin
          pll_bypass <= 1'b0;
        end
      end
    end else begin
      case (state)
        IDLE, HOLD, SETTLE: begin
          if (state_next == APPLY || state_next == TEST_ENTRY) begin
            pll_reset <= 1'b1;
          end
        end
        APPLY: begin
          if (state_next == TEST_ENTRY) begin
            pll_reset <= 1'b1;
          end else begin
            pll_bypass  <= target_bypass;
            pll_fb_div  <= target_fb_div;
            pll_ref_div <= target_ref_div;
          end
        end
        RELEASE: begin
          if (state_next == TEST_ENTRY) begin
            pll_reset <= 1'b1;
          end else begin
            pll_reset <= target_reset;
          end
        end
        TEST_ENTRY: begin
          pll_bypass <= 1'b1;
        end
        TEST: begin
          if (!test_sync) begin
            pll_bypass <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Hold the core until the PLL runs
  always_ff @(posedge clk_ref) begin
    core_hold <= reset_mode_next || (state_next != IDLE && !reset_mode) || test_sync || !(lock_sync || pll_bypass);
    busy      <= reset_mode_next || (state_next != IDLE && !reset_mode);
  end

endmodule
