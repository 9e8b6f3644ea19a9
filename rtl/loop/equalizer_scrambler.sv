// Gold scrambling sequence (Nc = 1600), two bits a step
module equalizer_scrambler (
  input  logic        clk,
  input  logic        reset,
  input  logic        load,
  input  logic [30:0] seed,
  output logic        ready,
  input  logic        advance,
  output logic [1:0]  bits
);

  localparam int WARM_UP_STEPS = 800;

  logic [30:0] x1, x2;
  logic [9:0]  warm_up;
  logic        step;

  assign ready = warm_up == 10'(WARM_UP_STEPS);
  assign step = !ready || advance;
  assign bits = x1[1:0] ^ x2[1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      warm_up <= 10'(WARM_UP_STEPS);
    end else if (load) begin
      warm_up <= '0;
    end else if (!ready) begin
      warm_up <= warm_up + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x1 <= 31'd1;
      x2 <= seed;
    end else if (step) begin
      x1 <= {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
      x2 <= {x2[4] ^ x2[3] ^ x2[2] ^ x2[1], x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:2]};
    end
  end

endmodule
