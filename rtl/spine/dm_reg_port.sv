// Register port

module dm_reg_port #(
  parameter logic [31:0] IDENTIFICATION = 32'h444D_0101,
  parameter int          RECENT_CYCLES  = 8,
  parameter int          LENGTH_LIMIT   = 40
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        rst_core_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_toggle,
  output logic [11:0] request_value,
  input  logic        accept_toggle,
  input  logic        pll_core_hold,
  input  logic        pll_lock,
  input  logic        pll_reset_applied,
  input  logic        pll_bypass_applied,
  input  logic        pll_busy,
  input  logic        core_ready,
  input  logic        realign_request,
  output logic        realign_ack,
  output logic        fifo_clear,
  output logic        fifo_push,
  output logic [45:0] fifo_data,
  input  logic        fifo_full,
  input  logic        fifo_not_empty
);

  localparam int RECENT_BITS = $clog2(RECENT_CYCLES + 1);

  logic                   rst_core_sync_n;
  logic                   hold_sync;
  logic                   lock_sync;
  logic                   reset_applied_sync;
  logic                   bypass_applied_sync;
  logic                   busy_sync;
  logic                   accept_sync;
  logic                   ready_sync;
  logic                   core_in_reset;
  logic                   core_in_reset_seen;
  logic                   pending;
  logic                   pending_write;
  logic [15:0]            pending_addr;
  logic [31:0]            pending_wdata;
  logic                   current_valid;
  logic                   current_write;
  logic [15:0]            current_addr;
  logic [31:0]            current_wdata;
  logic                   select_count;
  logic                   select_map;
  logic                   select_class;
  logic                   select_table;
  logic                   final_part;
  logic                   select_register;
  logic                   complete;
  logic                   table_write;
  logic [31:0]            read_value;
  logic [31:0]            id_high;
  logic [31:0]            id_low;
  logic [31:0]            identification;
  logic                   ctrl_reset;
  logic                   ctrl_bypass;
  logic [6:0]             ctrl_fb_div;
  logic [2:0]             ctrl_ref_div;
  logic                   ctrl_pending;
  logic                   ctrl_in_flight;
  logic                   realign_request_sync;
  logic [3:0]             error;
  logic [3:0]             error_set;
  logic [RECENT_BITS-1:0] recent_count;
  logic [2:0]             partial_word;
  logic                   loss_possible;

  // Synchronize the status inputs
  dm_sync #(
    .WIDTH (8)
  ) u_sync_status (
    .clk (clk),
    .d   ({rst_core_n, pll_core_hold, pll_lock, pll_reset_applied, pll_bypass_applied, pll_busy, accept_toggle, core_ready}),
    .q   ({rst_core_sync_n, hold_sync, lock_sync, reset_applied_sync, bypass_applied_sync, busy_sync, accept_sync, ready_sync})
  );

  // Decide whether the core is in reset
  assign core_in_reset = test_mode ? !rst_core_n : (!rst_core_sync_n || hold_sync || !(lock_sync || bypass_applied_sync) || !ready_sync);

  always_ff @(posedge clk) begin
    if (reset) begin
      core_in_reset_seen <= 1'b1;
    end else begin
      core_in_reset_seen <= core_in_reset;
    end
  end

  // Clear the FIFO write pointer
  // The pointer is cleared only while this port and the core are both in reset, because the core side then flushes the
  // FIFO for far longer than the crossing takes.
  assign fifo_clear = reset && core_in_reset;

  // Hold a request until it completes
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (current_valid) begin
      pending <= !complete;
    end
  end

  always_ff @(posedge clk) begin
    if (!pending) begin
      pending_write <= reg_write;
      pending_addr  <= reg_addr;
      pending_wdata <= reg_wdata;
    end
  end

  assign current_valid = !reset && (pending || reg_req);
  assign current_write = pending ? pending_write : reg_write;
  assign current_addr  = pending ? pending_addr : reg_addr;
  assign current_wdata = pending ? pending_wdata : reg_wdata;

  // Decode the address
  assign select_register = current_addr[15:2] == 14'd0;
  assign select_count    = current_addr[15:12] == 4'h1;
  assign select_map      = current_addr[15:9] == 7'b0010_000;
  assign select_class    = current_addr[15:9] == 7'b0010_010;
  assign select_table    = select_count || select_map || select_class;

  always_comb begin
    if (select_count) begin
      final_part = current_addr[1:0] == 2'd3;
    end else if (select_map) begin
      final_part = current_addr[2:0] == 3'd7;
    end else begin
      final_part = current_addr[0];
    end
  end

  // Complete a table write once the FIFO has room
  // A table write during core reset completes at once and is discarded, so the port never waits on a stopped core.
  assign table_write = current_write && select_table;
  assign complete    = !table_write || core_in_reset || !fifo_full;
  assign fifo_push   = current_valid && table_write && !core_in_reset && !fifo_full;
  assign fifo_data   = {current_addr[13:0], current_wdata};

  // Draw the identification from tie pairs
  // Each bit reads the cell of its value and leaves the other cell's output open, so that a revision
  // change moves the bit's net to the other cell of its pair in metal alone.
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gen_id
    dm_id_tie u_id_tie (
      .high (id_high[bit_index]),
      .low  (id_low[bit_index])
    );

    assign identification[bit_index] = IDENTIFICATION[bit_index] ? id_high[bit_index] : id_low[bit_index];
  end

  // Read the registers
  always_comb begin
    read_value = '0;
    if (select_register) begin
      case (current_addr[1:0])
        2'd0: begin
          read_value = {13'd0, ctrl_ref_div, 1'b0, ctrl_fb_div, 6'd0, ctrl_bypass, ctrl_reset};
        end
        2'd1: begin
          read_value = {27'd0, busy_sync || ctrl_pending || ctrl_in_flight, !core_in_reset, bypass_applied_sync, reset_applied_sync, lock_sync};
        end
        2'd2: begin
          read_value = {28'd0, error};
        end
        default: begin
          read_value = identification;
        end
      endcase
    end
  end

  // Answer the host
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= current_valid && complete;
      reg_rdata <= (current_valid && complete && !current_write) ? read_value : '0;
    end
  end

  // Write the PLL control register
  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_reset   <= 1'b1;
      ctrl_bypass  <= 1'b0;
      ctrl_fb_div  <= 7'd32;
      ctrl_ref_div <= 3'd5;
    end else if (current_valid && current_write && select_register && current_addr[1:0] == 2'd0) begin
      ctrl_reset   <= current_wdata[0];
      ctrl_bypass  <= current_wdata[1];
      ctrl_fb_div  <= current_wdata[14:8];
      ctrl_ref_div <= current_wdata[18:16];
    end
  end

  // Send the PLL settings to the reference clock domain
  // The settings register changes only while no transfer is in flight, so the PLL control can sample it at any time.
  assign ctrl_in_flight = request_toggle != accept_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_pending   <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      if (current_valid && current_write && select_register && current_addr[1:0] == 2'd0) begin
        ctrl_pending <= 1'b1;
      end else if (ctrl_pending && !ctrl_in_flight && !busy_sync) begin
        ctrl_pending <= 1'b0;
      end
      if (ctrl_pending && !ctrl_in_flight && !busy_sync) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_pending && !ctrl_in_flight && !busy_sync) begin
      request_value <= {ctrl_reset, ctrl_bypass, ctrl_fb_div, ctrl_ref_div};
    end
  end

  // Track table writes that a core reset can lose
  always_ff @(posedge clk) begin
    if (reset) begin
      recent_count <= '0;
      partial_word <= '0;
    end else begin
      if (fifo_push) begin
        recent_count <= RECENT_BITS'(RECENT_CYCLES);
      end else if (recent_count != '0) begin
        recent_count <= recent_count - 1'b1;
      end
      if (core_in_reset) begin
        partial_word <= '0;
      end else if (fifo_push) begin
        partial_word <= partial_word & ~{select_class, select_map, select_count} | ({select_class, select_map, select_count} & {3{!final_part}});
      end
    end
  end

  assign loss_possible = recent_count != '0 || fifo_not_empty || partial_word != '0;

  // Answer the core's realignment request
  // A request seen while the core is in reset is not answered, since the core's registers may still hold their
  // power-up values before the core clock runs. The core's reset then drops the request.
  dm_sync #(
    .WIDTH (1)
  ) u_sync_realign (
    .clk (clk),
    .d   (realign_request),
    .q   (realign_request_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      realign_ack <= 1'b0;
    end else if (!realign_request_sync) begin
      realign_ack <= 1'b0;
    end else if (!core_in_reset) begin
      realign_ack <= 1'b1;
    end
  end

  // Collect the sticky errors
  assign error_set[0] = current_valid && complete && table_write && core_in_reset;
  assign error_set[1] = current_valid && complete && current_write && select_class && current_addr[0] && current_wdata[13:8] > 6'(LENGTH_LIMIT);
  assign error_set[2] = core_in_reset && !core_in_reset_seen && loss_possible;
  assign error_set[3] = realign_request_sync && !realign_ack && !core_in_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      error <= '0;
    end else if (current_valid && current_write && select_register && current_addr[1:0] == 2'd2) begin
      error <= (error & ~current_wdata[3:0]) | error_set;
    end else begin
      error <= error | error_set;
    end
  end

endmodule
