// ECP5 block RAM for the gate-level run, written apart from the RTL's own model
`timescale 1ns / 1ps

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2,
  input  wire DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
  output wire DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2,
  input  wire DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
  output wire DOB1, DOB0
);

  localparam logic WIDE = DATA_WIDTH_A == 36;

  // Only the arrangements synth_ecp5 gives the receiver: 9 or 18 bits on either
  // port, or 36 bits written on port A and read on port B
  initial begin
    if (!(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) &&
        !((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18)))
      $fatal(1, "%m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB") $fatal(1, "%m: inverted clocks are not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000") $fatal(1, "%m: chip-select decoding is not modelled");
    if (WRITEMODE_A == "WRITETHROUGH" || WRITEMODE_B == "WRITETHROUGH") $fatal(1, "%m: WRITETHROUGH is not modelled");
  end

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                        DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                        DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        selected_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        selected_b = {CSB2, CSB1, CSB0} == 3'b000;

  // Contents: 1,024 rows of 18 bits, a 9-bit word in half of a row, a 36-bit word in two rows
  logic [17:0] rows [1024];

  function automatic logic [319:0] initval(input int block);
    case (block)
      'h00: return INITVAL_00; 'h01: return INITVAL_01; 'h02: return INITVAL_02; 'h03: return INITVAL_03;
      'h04: return INITVAL_04; 'h05: return INITVAL_05; 'h06: return INITVAL_06; 'h07: return INITVAL_07;
      'h08: return INITVAL_08; 'h09: return INITVAL_09; 'h0A: return INITVAL_0A; 'h0B: return INITVAL_0B;
      'h0C: return INITVAL_0C; 'h0D: return INITVAL_0D; 'h0E: return INITVAL_0E; 'h0F: return INITVAL_0F;
      'h10: return INITVAL_10; 'h11: return INITVAL_11; 'h12: return INITVAL_12; 'h13: return INITVAL_13;
      'h14: return INITVAL_14; 'h15: return INITVAL_15; 'h16: return INITVAL_16; 'h17: return INITVAL_17;
      'h18: return INITVAL_18; 'h19: return INITVAL_19; 'h1A: return INITVAL_1A; 'h1B: return INITVAL_1B;
      'h1C: return INITVAL_1C; 'h1D: return INITVAL_1D; 'h1E: return INITVAL_1E; 'h1F: return INITVAL_1F;
      'h20: return INITVAL_20; 'h21: return INITVAL_21; 'h22: return INITVAL_22; 'h23: return INITVAL_23;
      'h24: return INITVAL_24; 'h25: return INITVAL_25; 'h26: return INITVAL_26; 'h27: return INITVAL_27;
      'h28: return INITVAL_28; 'h29: return INITVAL_29; 'h2A: return INITVAL_2A; 'h2B: return INITVAL_2B;
      'h2C: return INITVAL_2C; 'h2D: return INITVAL_2D; 'h2E: return INITVAL_2E; 'h2F: return INITVAL_2F;
      'h30: return INITVAL_30; 'h31: return INITVAL_31; 'h32: return INITVAL_32; 'h33: return INITVAL_33;
      'h34: return INITVAL_34; 'h35: return INITVAL_35; 'h36: return INITVAL_36; 'h37: return INITVAL_37;
      'h38: return INITVAL_38; 'h39: return INITVAL_39; 'h3A: return INITVAL_3A; 'h3B: return INITVAL_3B;
      'h3C: return INITVAL_3C; 'h3D: return INITVAL_3D; 'h3E: return INITVAL_3E; default: return INITVAL_3F;
    endcase
  endfunction

  // Each 320-bit INITVAL holds 16 rows, one every 20 bits
  initial
    for (int row = 0; row < 1024; row++) rows[row] = initval(row / 16)[20 * (row % 16) +: 18];

  // A 36-bit read leaves its low half on the A pins, through port A's output register
  logic [17:0] latch_a = '0, latch_b = '0, latch_wide = '0, output_a = '0, output_b = '0;
  wire  [17:0] read_a = WIDE ? latch_wide : latch_a;

  function automatic logic [17:0] read_word(input int width, input logic [13:0] address);
    if (width == 9) return {9'd0, address[3] ? rows[address[13:4]][17:9] : rows[address[13:4]][8:0]};
    return rows[address[13:4]];
  endfunction

  // Writes land after the reads of the same edge. Byte enables sit in ADx[1:0]
  // for 18 bits and in ADA[3:0] for 36 bits.
  task automatic write_word(input int width, input logic [13:0] address, input logic [17:0] data);
    if (width == 9) begin
      if (address[3]) rows[address[13:4]][17:9] <= data[8:0];
      else rows[address[13:4]][8:0] <= data[8:0];
    end else begin
      if (address[0]) rows[address[13:4]][8:0] <= data[8:0];
      if (address[1]) rows[address[13:4]][17:9] <= data[17:9];
    end
  endtask

  task automatic port_a();
    if (WIDE) begin
      if (WEA) begin
        if (address_a[0]) rows[{address_a[13:5], 1'b0}][8:0] <= data_a[8:0];
        if (address_a[1]) rows[{address_a[13:5], 1'b0}][17:9] <= data_a[17:9];
        if (address_a[2]) rows[{address_a[13:5], 1'b1}][8:0] <= data_b[8:0];
        if (address_a[3]) rows[{address_a[13:5], 1'b1}][17:9] <= data_b[17:9];
      end
    end else if (WEA) begin
      if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_word(DATA_WIDTH_A, address_a);
      write_word(DATA_WIDTH_A, address_a, data_a);
    end else latch_a <= read_word(DATA_WIDTH_A, address_a);
  endtask

  task automatic port_b();
    if (WIDE) begin
      latch_wide <= rows[{address_b[13:5], 1'b0}];
      latch_b <= rows[{address_b[13:5], 1'b1}];
    end else if (WEB) begin
      if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(DATA_WIDTH_B, address_b);
      write_word(DATA_WIDTH_B, address_b, data_b);
    end else latch_b <= read_word(DATA_WIDTH_B, address_b);
  endtask

  // Ports and output registers, the reset taken at the clock edge or at once
  generate
    if (RESETMODE == "ASYNC") begin : g_async
      always @(posedge CLKA or posedge RSTA)
        if (RSTA) latch_a <= '0;
        else if (CEA && selected_a) port_a();

      always @(posedge CLKB or posedge RSTB)
        if (RSTB) begin
          latch_b <= '0;
          latch_wide <= '0;
        end else if (CEB && selected_b) port_b();

      always @(posedge CLKA or posedge RSTA)
        if (RSTA) output_a <= '0;
        else if (OCEA) output_a <= read_a;

      always @(posedge CLKB or posedge RSTB)
        if (RSTB) output_b <= '0;
        else if (OCEB) output_b <= latch_b;
    end else begin : g_sync
      always @(posedge CLKA)
        if (RSTA) latch_a <= '0;
        else if (CEA && selected_a) port_a();

      always @(posedge CLKB)
        if (RSTB) begin
          latch_b <= '0;
          latch_wide <= '0;
        end else if (CEB && selected_b) port_b();

      always @(posedge CLKA)
        if (RSTA) output_a <= '0;
        else if (OCEA) output_a <= read_a;

      always @(posedge CLKB)
        if (RSTB) output_b <= '0;
        else if (OCEB) output_b <= latch_b;
    end
  endgenerate

  wire [17:0] out_a = (REGMODE_A == "OUTREG") ? output_a : read_a;
  wire [17:0] out_b = (REGMODE_B == "OUTREG") ? output_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
          DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
          DOB1, DOB0} = out_b;

endmodule
