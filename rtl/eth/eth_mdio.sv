// Clause 22 MDIO master. MDC runs at clk / (2 HALF_PERIOD), 2.46 MHz from dsp_clk.
module eth_mdio #(
  parameter int HALF_PERIOD = 25
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);

  localparam int READ_DRIVEN_BITS = 46;   // preamble, start, opcode and addresses

  logic [63:0] shift;
  logic [5:0]  bit_index;
  logic [5:0]  divider;
  logic        reading;
  logic        sampled;

  sync_bits #(.WIDTH(1)) input_sync (.clk(clk), .d(mdio_in), .q(sampled));

  // Frame shift register and bit counters, cleared or loaded while idle
  always_ff @(posedge clk) begin
    if (!busy) begin
      bit_index <= '0;
      divider <= '0;
      if (start)
        shift <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                  read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
    end else begin
      divider <= divider + 6'd1;
      if (divider == 6'(2 * HALF_PERIOD - 1)) begin
        divider <= '0;
        shift <= {shift[62:0], 1'b1};
        bit_index <= bit_index + 6'd1;
      end
    end
  end

  // MDIO changes while MDC is low and is sampled as MDC rises
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      reading <= 1'b0;
      read_data <= '0;
      mdc <= 1'b0;
      mdio_out <= 1'b1;
      mdio_enable <= 1'b0;
    end else if (!busy) begin
      mdc <= 1'b0;
      mdio_enable <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        reading <= read;
      end
    end else begin
      if (divider == 6'd0) begin
        mdc <= 1'b0;
        mdio_out <= shift[63];
        mdio_enable <= !reading || bit_index < 6'(READ_DRIVEN_BITS);
      end else if (divider == 6'(HALF_PERIOD)) begin
        mdc <= 1'b1;
        if (reading && bit_index >= 6'd48) read_data <= {read_data[14:0], sampled};
      end else if (divider == 6'(2 * HALF_PERIOD - 1)) begin
        if (bit_index == 6'd63) busy <= 1'b0;
      end
    end
  end

endmodule
