// Detection rule of one sequence: 251904 x metric > THRESHOLD x F, on one adder
module combiner_detect (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic [15:0] threshold,
  input  logic [47:0] floor_sum,

  input  logic        check,
  input  logic [39:0] metric,
  output logic        done,
  output logic        pass
);

  // 251904 M = 2**18 M - 2**13 M - 2**11 M, subtracted from THRESHOLD x F
  typedef enum logic [2:0] {IDLE, MULTIPLY, READY, SUBTRACT_18, ADD_13, ADD_11} state_t;
  state_t state;

  logic [3:0]  count;
  logic [15:0] factor;
  logic        check_pending;
  logic [65:0] difference;

  // The addend and the shift are set a cycle ahead, so only a 2:1 choice
  // stands in front of the adder.
  logic [65:0] addend, sum;
  logic        shift, carry;

  assign sum = (shift ? difference << 1 : difference) + addend + 66'(carry);

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (check) check_pending <= 1'b1;

    case (state)
      // threshold x F, shift and add from the MSB
      MULTIPLY: begin
        difference <= sum;
        addend <= factor[15] ? 66'(floor_sum) : 66'd0;
        factor <= {factor[14:0], 1'b0};
        count <= count - 1'b1;
        if (count == 0) begin
          state <= READY;
          shift <= 1'b0;
          addend <= '0;
        end
      end

      READY: begin
        if (check || check_pending) begin
          state <= SUBTRACT_18;
          check_pending <= 1'b0;
          addend <= ~(66'(metric) << 18);
          carry <= 1'b1;
        end
      end

      SUBTRACT_18: begin
        difference <= sum;
        addend <= 66'(metric) << 13;
        carry <= 1'b0;
        state <= ADD_13;
      end

      ADD_13: begin
        difference <= sum;
        addend <= 66'(metric) << 11;
        state <= ADD_11;
      end

      ADD_11: begin
        difference <= sum;
        state <= IDLE;
        done <= 1'b1;
        pass <= sum[65];
      end

      default: ;
    endcase

    if (start) begin
      state <= MULTIPLY;
      factor <= {threshold[14:0], 1'b0};
      addend <= threshold[15] ? 66'(floor_sum) : 66'd0;
      difference <= '0;
      shift <= 1'b1;
      carry <= 1'b0;
      count <= 4'd15;
      check_pending <= 1'b0;
    end

    if (reset) begin
      state <= IDLE;
      count <= '0;
      check_pending <= 1'b0;
      done <= 1'b0;
    end
  end

endmodule
