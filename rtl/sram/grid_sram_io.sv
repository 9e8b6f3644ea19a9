// I/O cells of one grid SRAM. The clock leaves inverted from an ODDRX1F and
// every other output from an ODDRX1F with both inputs tied, so all share the
// clock's path and change half a period before the SRAM samples them. Read
// data pass a DELAYF and are captured by an IDDRX1F on the rising edge of
// sram_clk; the captured word reaches the controller five edges after the
// edge that registered its read, which is the controller's READ_LATENCY less
// its own push register.
module grid_sram_io #(
  parameter int DATA_DELAY_TAPS = 34,
  parameter int FEEDBACK_DELAY_TAPS = 34
) (
  input  logic        sram_clk,
  input  logic        sram_reset,

  // controller side
  input  logic        bus_select,
  input  logic        bus_write,
  input  logic [18:0] bus_address,
  input  logic [35:0] bus_write_data,
  input  logic        bus_drive,
  input  logic        bus_output_disable,
  output logic [35:0] bus_read_data,

  // input delay trim, shared by every data input and the feedback input
  input  logic        delay_load_n,
  input  logic        delay_move,
  input  logic        delay_direction,
  output logic [1:0]  feedback_samples,

  // pins
  output logic        sram_clock,
  input  logic        sram_clock_feedback,
  output logic [18:0] sram_address,
  inout  wire  [35:0] sram_data,
  output logic        sram_we_n,
  output logic        sram_ce_n,
  output logic        sram_adv_ld,
  output logic        sram_oe_n
);

  // forwarded clock, inverted
  logic clock_out;

  ODDRX1F clock_ddr (.SCLK(sram_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(clock_out));
  assign sram_clock = clock_out;

  // address and control
  logic [21:0] control_in, control_out;
  logic [21:0] control_pins;

  assign control_in = {~bus_select, ~bus_write, bus_output_disable, bus_address};

  for (genvar i = 0; i < 22; i++) begin : g_control
    ODDRX1F control_ddr (.SCLK(sram_clk), .RST(1'b0), .D0(control_in[i]), .D1(control_in[i]),
                         .Q(control_out[i]));
    assign control_pins[i] = control_out[i];
  end

  assign sram_address = control_pins[18:0];
  assign sram_oe_n = control_pins[19];
  assign sram_we_n = control_pins[20];
  assign sram_ce_n = control_pins[21];

  // every cycle loads a new address, so ADV/LD stays low
  assign sram_adv_ld = 1'b0;

  // data bus: the release register resets to released
  logic        release_bus;
  logic [35:0] data_out, data_in, data_delayed;

  // the falling-edge samples of the data are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] captured_late;
  /* verilator lint_on UNUSEDSIGNAL */

  logic bus_reset;

  reset_fanout #(.COPIES(1)) sram_reset_fanout (.clk(sram_clk), .reset_in(sram_reset), .reset_out(bus_reset));

  always_ff @(posedge sram_clk) begin
    if (bus_reset) release_bus <= 1'b1;
    else release_bus <= ~bus_drive;
  end

  for (genvar i = 0; i < 36; i++) begin : g_data
    ODDRX1F data_ddr (.SCLK(sram_clk), .RST(1'b0), .D0(bus_write_data[i]), .D1(bus_write_data[i]),
                      .Q(data_out[i]));
    // tristate buffers are inferred: yosys has no ECP5 BB primitive to read
    assign sram_data[i] = release_bus ? 1'bz : data_out[i];
    assign data_in[i] = sram_data[i];
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY_TAPS)) data_delay (
      .A(data_in[i]), .LOADN(delay_load_n), .MOVE(delay_move), .DIRECTION(delay_direction),
      .Z(data_delayed[i]), .CFLAG()
    );
    /* verilator lint_on PINCONNECTEMPTY */
    IDDRX1F data_capture (.D(data_delayed[i]), .SCLK(sram_clk), .RST(1'b0),
                          .Q0(bus_read_data[i]), .Q1(captured_late[i]));
  end

  // feedback of the forwarded clock, for trimming the delay on the board
  logic feedback_in, feedback_delayed;

  assign feedback_in = sram_clock_feedback;

  /* verilator lint_off PINCONNECTEMPTY */
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(FEEDBACK_DELAY_TAPS)) feedback_delay (
    .A(feedback_in), .LOADN(delay_load_n), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(feedback_delayed), .CFLAG()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  IDDRX1F feedback_capture (.D(feedback_delayed), .SCLK(sram_clk), .RST(1'b0),
                            .Q0(feedback_samples[0]), .Q1(feedback_samples[1]));

endmodule
