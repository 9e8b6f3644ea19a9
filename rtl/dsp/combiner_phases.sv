// Phasor indices of pilots 1 and 2 for every offset/drift hypothesis of a slot,
// kept in one EBR
module combiner_phases (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [15:0] offset_step,
  input  logic [15:0] drift_step,
  input  logic        eight_bins,
  output logic        done,

  // read two cycles after the address, from the EBR output register
  input  logic        read_second,
  input  logic [5:0]  read_hypothesis,
  output logic [11:0] read_index
);

  // 2**32 turns per Hz (offset) and per kHz/s (drift) over 5480 and 9864 samples
  localparam logic [31:0] OFFSET_CONSTANT_1 = 32'd766160;
  localparam logic [31:0] DRIFT_CONSTANT_1 = 32'd68336;
  localparam logic [31:0] OFFSET_CONSTANT_2 = 32'd1379087;
  localparam logic [31:0] DRIFT_CONSTANT_2 = 32'd221408;

  typedef enum logic [2:0] {IDLE, MULTIPLY_OFFSET, MULTIPLY_DRIFT, BASE, WALK} state_t;
  state_t state;

  logic        second;
  logic [3:0]  count;
  logic [15:0] operand;
  logic [31:0] offset_phase, drift_phase, row, current;
  logic [5:0]  hypothesis;
  logic [2:0]  drift_count;
  logic [5:0]  last_hypothesis;

  assign last_hypothesis = eight_bins ? 6'd39 : 6'd34;

  // One adder does every step. Its second operand and the selects are set a
  // cycle ahead, since none of them depends on the sum.
  logic [31:0] addend;
  logic        carry, shift_current, use_row;
  logic [31:0] sum;

  assign sum = (shift_current ? current << 1 : (use_row ? row : current)) + addend + 32'(carry);

  logic [31:0] offset_constant, drift_constant;
  assign offset_constant = second ? OFFSET_CONSTANT_2 : OFFSET_CONSTANT_1;
  assign drift_constant = second ? DRIFT_CONSTANT_2 : DRIFT_CONSTANT_1;

  // both tables, pilot 2 in the upper half
  // the upper bits of the EBR word are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  fft_block_ram #(.OUTPUT_REGISTER(1'b1)) index_table (
    .clk,
    .write_enable(state == WALK),
    .write_address({2'd0, second, hypothesis}),
    .write_data({24'd0, current[31:20]}),
    .read_address({2'd0, read_second, read_hypothesis}),
    .read_data
  );

  assign read_index = read_data[11:0];

  always_ff @(posedge clk) begin
    done <= 1'b0;
    case (state)
      IDLE: begin
        if (start) begin
          state <= MULTIPLY_OFFSET;
          second <= 1'b0;
          operand <= {offset_step[14:0], 1'b0};
          addend <= offset_step[15] ? OFFSET_CONSTANT_1 : 32'd0;
          carry <= 1'b0;
          shift_current <= 1'b1;
          current <= '0;
          count <= 4'd15;
        end
      end

      // step x constant, shift and add from the MSB
      MULTIPLY_OFFSET: begin
        current <= sum;
        operand <= {operand[14:0], 1'b0};
        addend <= operand[15] ? offset_constant : 32'd0;
        count <= count - 1'b1;
        if (count == 0) begin
          state <= MULTIPLY_DRIFT;
          offset_phase <= sum;
          current <= '0;
          operand <= {drift_step[14:0], 1'b0};
          addend <= drift_step[15] ? drift_constant : 32'd0;
          count <= 4'd15;
        end
      end

      MULTIPLY_DRIFT: begin
        current <= sum;
        operand <= {operand[14:0], 1'b0};
        addend <= operand[15] ? drift_constant : 32'd0;
        count <= count - 1'b1;
        if (count == 0) begin
          state <= BASE;
          drift_phase <= sum;
          row <= '0;
          count <= eight_bins ? 4'd5 : 4'd4;
          addend <= ~offset_phase;
          carry <= 1'b1;
          shift_current <= 1'b0;
          use_row <= 1'b1;
        end
      end

      // lowest offset bin and drift index -2: subtract 3 or 4 offsets and 2 drifts
      BASE: begin
        row <= sum;
        current <= sum;
        count <= count - 1'b1;
        addend <= (count > 2) ? ~offset_phase : ~drift_phase;
        if (count == 0) begin
          state <= WALK;
          hypothesis <= '0;
          drift_count <= '0;
          addend <= drift_phase;
          carry <= 1'b0;
          use_row <= 1'b0;
        end
      end

      WALK: begin
        current <= sum;
        if (use_row) begin
          row <= sum;
          drift_count <= '0;
        end else begin
          drift_count <= drift_count + 1'b1;
        end
        use_row <= (drift_count == 3'd3);
        addend <= (drift_count == 3'd3) ? offset_phase : drift_phase;
        hypothesis <= hypothesis + 1'b1;
        if (hypothesis == last_hypothesis) begin
          if (second) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= MULTIPLY_OFFSET;
            second <= 1'b1;
            operand <= {offset_step[14:0], 1'b0};
            addend <= offset_step[15] ? OFFSET_CONSTANT_2 : 32'd0;
            shift_current <= 1'b1;
            use_row <= 1'b0;
            current <= '0;
            count <= 4'd15;
          end
        end
      end

      default: state <= IDLE;
    endcase

    if (reset) begin
      state <= IDLE;
      done <= 1'b0;
      second <= 1'b0;
      count <= '0;
      hypothesis <= '0;
      drift_count <= '0;
    end
  end

endmodule
