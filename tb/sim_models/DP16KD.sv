// Behavioural model of the ECP5 DP16KD for simulation only. It covers the
// arrangements the receiver uses: 1,024 x 18 on both ports with INITVAL
// contents (a two-port ROM or RAM), 2,048 x 9 on both ports, and 512 x 36
// written on port A and read on port B. NOREG and OUTREG output modes are modelled with OCE and a synchronous
// RST of the outputs; chip selects must match CSDECODE "0b000" (tied low).
// Port collisions, WRITETHROUGH/READBEFOREWRITE and other widths are not.
// The blackbox attribute lets yosys read_slang take this file as the
// primitive's declaration, so synthesis keeps the DP16KD cell.
`timescale 1ns / 1ps

// Untyped string parameters are compared as bit vectors of different widths,
// and unused pins and parameters are declared to match the primitive.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
(* blackbox *)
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
  parameter INITVAL_00 = 320'h0, parameter INITVAL_01 = 320'h0, parameter INITVAL_02 = 320'h0, parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0, parameter INITVAL_05 = 320'h0, parameter INITVAL_06 = 320'h0, parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0, parameter INITVAL_09 = 320'h0, parameter INITVAL_0A = 320'h0, parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0, parameter INITVAL_0D = 320'h0, parameter INITVAL_0E = 320'h0, parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0, parameter INITVAL_11 = 320'h0, parameter INITVAL_12 = 320'h0, parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0, parameter INITVAL_15 = 320'h0, parameter INITVAL_16 = 320'h0, parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0, parameter INITVAL_19 = 320'h0, parameter INITVAL_1A = 320'h0, parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0, parameter INITVAL_1D = 320'h0, parameter INITVAL_1E = 320'h0, parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0, parameter INITVAL_21 = 320'h0, parameter INITVAL_22 = 320'h0, parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0, parameter INITVAL_25 = 320'h0, parameter INITVAL_26 = 320'h0, parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0, parameter INITVAL_29 = 320'h0, parameter INITVAL_2A = 320'h0, parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0, parameter INITVAL_2D = 320'h0, parameter INITVAL_2E = 320'h0, parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0, parameter INITVAL_31 = 320'h0, parameter INITVAL_32 = 320'h0, parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0, parameter INITVAL_35 = 320'h0, parameter INITVAL_36 = 320'h0, parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0, parameter INITVAL_39 = 320'h0, parameter INITVAL_3A = 320'h0, parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0, parameter INITVAL_3D = 320'h0, parameter INITVAL_3E = 320'h0, parameter INITVAL_3F = 320'h0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  logic ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  logic ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // No localparams here: read_slang would pass them on to the cell
  logic [17:0] dia, dib, doa, dob;
  logic [13:0] ada, adb;

  assign dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                ADA4, ADA3, ADA2, ADA1, ADA0};
  assign adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                ADB4, ADB3, ADB2, ADB1, ADB0};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  // Contents as 1,024 words of 18 bits, a 36-bit word w being words 2w and
  // 2w + 1. Both ports may write, so the array has two drivers as in the
  // hardware.
  /* verilator lint_off MULTIDRIVEN */
  logic [17:0] memory [1024];

  function automatic logic [319:0] initval(input integer slice);
    case (slice)
      0: initval = INITVAL_00;
      1: initval = INITVAL_01;
      2: initval = INITVAL_02;
      3: initval = INITVAL_03;
      4: initval = INITVAL_04;
      5: initval = INITVAL_05;
      6: initval = INITVAL_06;
      7: initval = INITVAL_07;
      8: initval = INITVAL_08;
      9: initval = INITVAL_09;
      10: initval = INITVAL_0A;
      11: initval = INITVAL_0B;
      12: initval = INITVAL_0C;
      13: initval = INITVAL_0D;
      14: initval = INITVAL_0E;
      15: initval = INITVAL_0F;
      16: initval = INITVAL_10;
      17: initval = INITVAL_11;
      18: initval = INITVAL_12;
      19: initval = INITVAL_13;
      20: initval = INITVAL_14;
      21: initval = INITVAL_15;
      22: initval = INITVAL_16;
      23: initval = INITVAL_17;
      24: initval = INITVAL_18;
      25: initval = INITVAL_19;
      26: initval = INITVAL_1A;
      27: initval = INITVAL_1B;
      28: initval = INITVAL_1C;
      29: initval = INITVAL_1D;
      30: initval = INITVAL_1E;
      31: initval = INITVAL_1F;
      32: initval = INITVAL_20;
      33: initval = INITVAL_21;
      34: initval = INITVAL_22;
      35: initval = INITVAL_23;
      36: initval = INITVAL_24;
      37: initval = INITVAL_25;
      38: initval = INITVAL_26;
      39: initval = INITVAL_27;
      40: initval = INITVAL_28;
      41: initval = INITVAL_29;
      42: initval = INITVAL_2A;
      43: initval = INITVAL_2B;
      44: initval = INITVAL_2C;
      45: initval = INITVAL_2D;
      46: initval = INITVAL_2E;
      47: initval = INITVAL_2F;
      48: initval = INITVAL_30;
      49: initval = INITVAL_31;
      50: initval = INITVAL_32;
      51: initval = INITVAL_33;
      52: initval = INITVAL_34;
      53: initval = INITVAL_35;
      54: initval = INITVAL_36;
      55: initval = INITVAL_37;
      56: initval = INITVAL_38;
      57: initval = INITVAL_39;
      58: initval = INITVAL_3A;
      59: initval = INITVAL_3B;
      60: initval = INITVAL_3C;
      61: initval = INITVAL_3D;
      62: initval = INITVAL_3E;
      63: initval = INITVAL_3F;
      default: initval = '0;
    endcase
  endfunction

  initial begin
    logic [319:0] slice;
    for (int i = 0; i < 1024; i++) begin
      slice = initval(i / 16);
      memory[i] = slice[(i % 16) * 20 +: 18];
    end
  end

  initial begin
    if (!((DATA_WIDTH_A == 9 && DATA_WIDTH_B == 9) || (DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18)
          || (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)))
      $fatal(1, "DP16KD model: only 9/9, 18/18 and 36/36 port widths are modelled");
    if (DATA_WIDTH_A == 36 && REGMODE_A != REGMODE_B)
      $fatal(1, "DP16KD model: at 36 bits the A pins follow REGMODE_A, so it must equal REGMODE_B");
  end

  logic [17:0] latch_a, latch_b, register_a, register_b;
  logic [17:0] wide_low, wide_high, wide_register_low, wide_register_high;


  // port A: 18-bit read/write, or the 36-bit write side
  always_ff @(posedge CLKA) begin
    if (CEA) begin
      if (DATA_WIDTH_A == 36) begin
        if (WEA) begin
          if (ada[0]) memory[{ada[13:5], 1'b0}][8:0] <= dia[8:0];
          if (ada[1]) memory[{ada[13:5], 1'b0}][17:9] <= dia[17:9];
          if (ada[2]) memory[{ada[13:5], 1'b1}][8:0] <= dib[8:0];
          if (ada[3]) memory[{ada[13:5], 1'b1}][17:9] <= dib[17:9];
        end
      end else if (DATA_WIDTH_A == 9) begin
        if (WEA) memory[ada[13:4]][9 * ada[3] +: 9] <= dia[8:0];
        else latch_a <= {9'd0, memory[ada[13:4]][9 * ada[3] +: 9]};
      end else if (WEA) begin
        if (ada[0]) memory[ada[13:4]][8:0] <= dia[8:0];
        if (ada[1]) memory[ada[13:4]][17:9] <= dia[17:9];
      end else begin
        latch_a <= memory[ada[13:4]];
      end
    end
  end

  // port B: 18-bit read/write, or the 36-bit read side
  always_ff @(posedge CLKB) begin
    if (CEB) begin
      if (DATA_WIDTH_A == 36) begin
        wide_low <= memory[{adb[13:5], 1'b0}];
        wide_high <= memory[{adb[13:5], 1'b1}];
      end else if (DATA_WIDTH_B == 9) begin
        if (WEB) memory[adb[13:4]][9 * adb[3] +: 9] <= dib[8:0];
        else latch_b <= {9'd0, memory[adb[13:4]][9 * adb[3] +: 9]};
      end else if (WEB) begin
        if (adb[0]) memory[adb[13:4]][8:0] <= dib[8:0];
        if (adb[1]) memory[adb[13:4]][17:9] <= dib[17:9];
      end else begin
        latch_b <= memory[adb[13:4]];
      end
    end
  end
  /* verilator lint_on MULTIDRIVEN */

  // output registers; a 36-bit read uses port B's mode, enable and reset for both halves
  always_ff @(posedge CLKA) begin
    if (RSTA) register_a <= '0;
    else if (OCEA) register_a <= latch_a;
  end

  always_ff @(posedge CLKB) begin
    if (RSTB) begin
      register_b <= '0;
      wide_register_low <= '0;
      wide_register_high <= '0;
    end else if (OCEB) begin
      register_b <= latch_b;
      wide_register_low <= wide_low;
      wide_register_high <= wide_high;
    end
  end

  always_comb begin
    if (DATA_WIDTH_A == 36) begin
      doa = (REGMODE_B == "OUTREG") ? wide_register_low : wide_low;
      dob = (REGMODE_B == "OUTREG") ? wide_register_high : wide_high;
    end else begin
      doa = (REGMODE_A == "OUTREG") ? register_a : latch_a;
      dob = (REGMODE_B == "OUTREG") ? register_b : latch_b;
    end
  end

endmodule
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
