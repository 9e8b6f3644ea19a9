// Streaming 1,024-point FFT, radix-2^2 single-path delay feedback, decimation
// in frequency. A frame is 1,024 samples on consecutive cycles starting with
// in_first, and frames may follow each other with no gap. Results leave in
// bit-reversed order, with the bin number on out_index, 1,101 cycles after
// the matching input. SCHEDULE bit s makes butterfly stage s halve with
// rounding, and the tag given with in_first comes out with the whole frame.
module fft1024 #(
  parameter bit INVERSE = 1'b0,
  parameter logic [9:0] SCHEDULE = 10'b11_1110_0000,
  parameter int INPUT_WIDTH = 18,
  parameter int TAG_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic signed [INPUT_WIDTH-1:0] in_re,
  input  logic signed [INPUT_WIDTH-1:0] in_im,
  input  logic [TAG_WIDTH-1:0]   in_tag,

  output logic                   out_valid,
  output logic                   out_last,
  output logic [9:0]             out_index,
  output logic signed [17:0]     out_re,
  output logic signed [17:0]     out_im,
  output logic [TAG_WIDTH-1:0]   out_tag
);

  // input register
  logic               first [15];
  logic signed [17:0] data_re [15], data_im [15];

  always_ff @(posedge clk) begin
    if (reset) first[0] <= 1'b0;
    else first[0] <= in_valid && in_first;
    data_re[0] <= 18'(in_re);
    data_im[0] <= 18'(in_im);
  end

  // Five radix-2^2 pairs, each but the last followed by a twiddle multiply. Link
  // 3 p + t is the input of pair p's butterfly t (0, 1) or its twiddle (2).
  for (genvar pair = 0; pair < 5; pair++) begin : g_pair
    localparam int SPAN = 512 >> (2 * pair);

    fft_butterfly #(
      .SPAN(SPAN),
      .ROTATE(1'b0),
      .HALVE(SCHEDULE[2 * pair]),
      .INVERSE(INVERSE)
    ) first_butterfly (
      .clk,
      .reset,
      .in_first(first[3 * pair]),
      .in_re(data_re[3 * pair]),
      .in_im(data_im[3 * pair]),
      .out_first(first[3 * pair + 1]),
      .out_re(data_re[3 * pair + 1]),
      .out_im(data_im[3 * pair + 1])
    );

    fft_butterfly #(
      .SPAN(SPAN / 2),
      .ROTATE(1'b1),
      .HALVE(SCHEDULE[2 * pair + 1]),
      .INVERSE(INVERSE)
    ) second_butterfly (
      .clk,
      .reset,
      .in_first(first[3 * pair + 1]),
      .in_re(data_re[3 * pair + 1]),
      .in_im(data_im[3 * pair + 1]),
      .out_first(first[3 * pair + 2]),
      .out_re(data_re[3 * pair + 2]),
      .out_im(data_im[3 * pair + 2])
    );

    if (pair < 4) begin : g_twiddle
      fft_twiddle #(
        .PAIR(pair),
        .INVERSE(INVERSE)
      ) twiddle (
        .clk,
        .reset,
        .in_first(first[3 * pair + 2]),
        .in_re(data_re[3 * pair + 2]),
        .in_im(data_im[3 * pair + 2]),
        .out_first(first[3 * pair + 3]),
        .out_re(data_re[3 * pair + 3]),
        .out_im(data_im[3 * pair + 3])
      );
    end
  end

  // output framing
  logic [9:0] count, position;
  logic       running, active;

  assign position = first[14] ? 10'd0 : count;
  assign active = first[14] || running;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      running <= active && position != 10'd1023;
      out_valid <= active;
    end
    count <= position + 1'b1;
    out_last <= active && position == 10'd1023;
    out_index <= bit_reverse(position);
    out_re <= data_re[14];
    out_im <= data_im[14];
  end

  function automatic logic [9:0] bit_reverse(input logic [9:0] value);
    for (int bit_index = 0; bit_index < 10; bit_index++) bit_reverse[bit_index] = value[9 - bit_index];
  endfunction

  // Tags wait in a two-entry queue: a frame's output starts less than two
  // frame lengths after its input, so at most two frames are in flight.
  logic [TAG_WIDTH-1:0] tag_queue [2];
  logic                 write_slot, read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (in_valid && in_first) write_slot <= !write_slot;
      if (first[14]) read_slot <= !read_slot;
    end
    if (in_valid && in_first) tag_queue[write_slot] <= in_tag;
    if (first[14]) out_tag <= tag_queue[read_slot];
  end

endmodule
