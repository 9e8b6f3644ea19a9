// Register window of one transceiver's capture (offsets 0x00 to 0x07)
module capture_registers (
  input  logic        clk,
  input  logic        reset,

  input  logic        reg_write,
  input  logic        reg_read,
  input  logic        reg_taken,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  reg_address,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_read_data,

  output logic [11:0] sample_offset,
  output logic [23:0] training_pattern,

  input  logic        locked,
  input  logic        training,
  input  logic        clock_ok,
  input  logic        frame_ok,
  input  logic        overflow,
  input  logic [11:0] clock_count,
  input  logic [6:0]  chosen_tap,
  input  logic [6:0]  edge_first,
  input  logic [6:0]  edge_last,
  input  logic [3:0]  edge_pairs,
  input  logic [7:0]  attempts,
  input  logic [15:0] frame_errors,
  input  logic [15:0] lock_losses,
  output logic        lock_losses_clear,

  // datapath events of this side
  input  logic [15:0] dropped_elements,
  input  logic [7:0]  demod_overruns,
  input  logic        transform_overflow,
  input  logic [1:0]  combiner_overrun,
  input  logic [1:0]  link_dropped,

  // last slot closed by the demodulator
  input  logic        close_valid,
  input  logic        close_ready,
  input  logic        close_beam,
  input  logic [7:0]  close_flags,
  input  logic [15:0] close_samples
);

  localparam logic [2:0] XCVR_STATUS = 3'd0;
  localparam logic [2:0] XCVR_TRAINING = 3'd1;
  localparam logic [2:0] SAMPLE_OFFSET = 3'd2;
  localparam logic [2:0] TRAINING_PATTERN = 3'd3;
  localparam logic [2:0] LOCK_LOSSES = 3'd6;
  localparam logic [2:0] FRAME_ERRORS = 3'd7;

  localparam logic [2:0] DATAPATH_DROPS = 3'd0;
  localparam logic [2:0] SEARCH_EVENTS = 3'd1;
  localparam logic [2:0] LAST_CLOSE = 3'd2;

  logic window_reset;

  reset_fanout #(.COPIES(1)) reset_tree (
    .clk,
    .reset_in(reset),
    .reset_out(window_reset)
  );

  logic        last_beam;
  logic [7:0]  last_flags;
  logic [15:0] last_samples;

  always_ff @(posedge clk) begin
    if (window_reset) begin
      last_beam <= 1'b0;
      last_flags <= '0;
      last_samples <= '0;
    end else if (close_valid && close_ready) begin
      last_beam <= close_beam;
      last_flags <= close_flags;
      last_samples <= close_samples;
    end
  end

  logic [2:0] offset;
  logic       in_window, in_events;

  assign offset = reg_address[2:0];
  // bit 5 tells the two transceivers apart and is not decoded here
  assign in_window = reg_address[4:3] == 2'd0;
  assign in_events = reg_address[4:3] == 2'd2;

  // search event counters, saturating
  logic [7:0] transform_overflows;
  logic [1:0][7:0] combiner_overruns, link_drops;

  always_ff @(posedge clk) begin
    if (window_reset) begin
      transform_overflows <= '0;
      combiner_overruns <= '0;
      link_drops <= '0;
    end else begin
      if (transform_overflow && transform_overflows != 8'hFF) transform_overflows <= transform_overflows + 1'b1;
      for (int beam = 0; beam < 2; beam++) begin
        if (combiner_overrun[beam] && combiner_overruns[beam] != 8'hFF)
          combiner_overruns[beam] <= combiner_overruns[beam] + 1'b1;
        if (link_dropped[beam] && link_drops[beam] != 8'hFF)
          link_drops[beam] <= link_drops[beam] + 1'b1;
      end
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (window_reset) begin
      sample_offset <= '0;
      training_pattern <= 24'h555_AAA;
    end else if (reg_write && in_window) begin
      if (offset == SAMPLE_OFFSET) sample_offset <= reg_write_data[11:0];
      if (offset == TRAINING_PATTERN) training_pattern <= {reg_write_data[27:16], reg_write_data[11:0]};
    end
  end

  // read data loaded the cycle after the strobe and held
  always_ff @(posedge clk) begin
    if (window_reset) begin
      reg_read_data <= '0;
      lock_losses_clear <= 1'b0;
    end else begin
      // a read clears only once the master has clocked the word out
      lock_losses_clear <= reg_taken && in_window && offset == LOCK_LOSSES;
      if (reg_read) begin
        reg_read_data <= '0;
        if (in_window) begin
          case (offset)
            XCVR_STATUS: reg_read_data <= {4'd0, clock_count, 11'd0, overflow, frame_ok, clock_ok,
                                           training, locked};
            XCVR_TRAINING: reg_read_data <= {4'd0, edge_pairs, 1'b0, edge_last, 1'b0, edge_first,
                                             1'b0, chosen_tap};
            SAMPLE_OFFSET: reg_read_data <= {20'd0, sample_offset};
            TRAINING_PATTERN: reg_read_data <= {4'd0, training_pattern[23:12], 4'd0,
                                                training_pattern[11:0]};
            LOCK_LOSSES: reg_read_data <= {8'd0, attempts, lock_losses};
            FRAME_ERRORS: reg_read_data <= {16'd0, frame_errors};
            default: reg_read_data <= '0;
          endcase
        end
        if (in_events) begin
          case (offset)
            DATAPATH_DROPS: reg_read_data <= {transform_overflows, demod_overruns, dropped_elements};
            SEARCH_EVENTS: reg_read_data <= {link_drops[1], link_drops[0],
                                             combiner_overruns[1], combiner_overruns[0]};
            LAST_CLOSE: reg_read_data <= {7'd0, last_beam, last_flags, last_samples};
            default: reg_read_data <= '0;
          endcase
        end
      end
    end
  end

endmodule
