// Second pass and record output. A candidate record is its 20 header bytes
// and then one byte per element, two 4-bit LLRs scaled, descrambled and
// zeroed where erased. A summary record is its 46 header bytes. Every byte
// goes through the same six-stage pipeline into a 16-entry FIFO, and a byte
// is issued only when the FIFO has a place reserved for it, so the framer can
// stall us at any point.
module equalizer_output (
  input  logic               clk,
  input  logic               reset,

  input  logic               start_candidate,
  input  logic               start_summary,
  output logic               idle,

  // candidate header
  input  logic [1:0]         beam,
  input  logic [31:0]        slot_number,
  input  logic [2:0]         candidate_sequence,
  input  logic [2:0]         flags,
  input  logic [12:0]        delay,
  input  logic signed [3:0]  offset_bin,
  input  logic signed [2:0]  drift_index,
  input  logic [15:0]        frequency_offset,
  input  logic [15:0]        snr,
  input  logic [15:0]        metric,
  input  logic [9:0]         erased,

  // summary
  input  logic [31:0]        slot_count,
  input  logic [31:0]        anchor,
  input  logic [3:0]         slot_flags,
  input  logic [3:0]         candidates,
  input  logic [15:0]        corrected,
  input  logic [15:0]        uncorrectable,
  input  logic [15:0]        missing,
  input  logic [47:0]        floor,

  // LLR scale
  input  logic [15:0]        mantissa,
  input  logic [5:0]         shift,

  output logic [9:0]         buffer_address,
  input  logic [32:0]        buffer_data,

  output logic               scrambler_advance,
  input  logic [1:0]         scrambler_bits,

  output logic signed [17:0] aux_a0,
  output logic signed [17:0] aux_b0,
  output logic signed [17:0] aux_a1,
  output logic signed [17:0] aux_b1,
  // products of a 16-bit value and a 16-bit mantissa fit in 33 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [35:0] aux_p0,
  input  logic signed [35:0] aux_p1,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic               record_valid,
  input  logic               record_ready,
  output logic [7:0]         record_data,
  output logic               record_first,
  output logic               record_last,
  output logic               record_kind
);

  localparam int STAGES = 6;
  localparam int FIFO_DEPTH = 16;


  logic        active;
  logic [9:0]  index, total, header_length;
  logic [4:0]  reserved;
  logic        issue, pop;
  logic [STAGES:1]       tag_valid, tag_header, tag_first, tag_last;
  logic [STAGES:1][7:0]  tag_data;
  logic [STAGES:1][1:0]  tag_scrambling;

  assign pop = record_valid && record_ready;
  assign issue = active && reserved < 5'(FIFO_DEPTH);
  assign buffer_address = index - header_length;
  assign scrambler_advance = issue && index >= header_length;

  // header bytes, first byte at the top
  logic [8*20-1:0] candidate_header;
  logic [8*46-1:0] summary_header;
  logic [7:0]      header_byte;

  assign candidate_header = {
    8'h01, 6'd0, beam, slot_number, 5'd0, candidate_sequence, 5'd0, flags, 3'd0, delay,
    8'(offset_bin), 8'(drift_index), frequency_offset, snr, metric, 6'd0, erased
  };
  assign summary_header = {
    8'h02, 6'd0, beam, slot_number, slot_count, anchor, 4'd0, slot_flags, 4'd0, candidates,
    16'd0, corrected, uncorrectable, missing, floor, 128'd0
  };

  // A one-hot token walks along the header bytes with the index, so the byte
  // select needs no decoder of the index. Beyond byte 45 the token is gone and
  // the byte is zero, which is never sent.
  logic [45:0] token;

  always_comb begin
    header_byte = '0;
    for (int position = 0; position < 46; position++) begin
      if (position < 20)
        header_byte |= {8{token[position]}}
                       & (record_kind ? summary_header[8 * (45 - position) +: 8]
                                      : candidate_header[8 * (19 - position) +: 8]);
      else
        header_byte |= {8{token[position] && record_kind}} & summary_header[8 * (45 - position) +: 8];
    end
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      reserved <= '0;
      record_kind <= 1'b0;
    end else begin
      reserved <= reserved + 5'(issue) - 5'(pop);
      if (start_candidate || start_summary) begin
        active <= 1'b1;
        index <= '0;
        token <= 46'd1;
        record_kind <= start_summary;
        total <= start_summary ? 10'd46 : 10'd812;
        header_length <= start_summary ? 10'd46 : 10'd20;
      end else if (issue) begin
        index <= index + 10'd1;
        token <= token << 1;
        if (index == total - 10'd1) active <= 1'b0;
      end
    end
  end

  assign idle = !active && reserved == '0;

  // byte pipeline
  logic [32:0]        upper_mask;
  logic [4:0]         shift_less_one;
  logic signed [4:0]  window_re, window_im;
  logic               overflow_re, overflow_im;
  logic signed [3:0]  llr_re, llr_im;
  logic               erased_read, erased_product, erased_shift, erased_pack;
  logic               sign_re, sign_im;

  // rnd(p, shift) = ((p >> (shift - 1)) + 1) >> 1, and only five bits of
  // p >> (shift - 1) matter once we know whether the bits above them are all sign.
  function automatic logic signed [3:0] quantize(input logic signed [4:0] window, input logic overflow,
                                                 input logic sign);
    logic signed [5:0] rounded;
    rounded = (6'(window) + 6'sd1) >>> 1;
    if (overflow) return sign ? -4'sd7 : 4'sd7;
    if (rounded > 6'sd7) return 4'sd7;
    if (rounded < -6'sd7) return -4'sd7;
    return 4'(rounded);
  endfunction

  assign aux_a0 = 18'($signed(buffer_data[31:16]));
  assign aux_a1 = 18'($signed(buffer_data[15:0]));
  assign aux_b0 = {2'd0, mantissa};
  assign aux_b1 = {2'd0, mantissa};
  assign shift_less_one = 5'(shift - 6'd1);

  assign upper_mask = {33{1'b1}} << (6'(shift_less_one) + 6'd4);

  always_ff @(posedge clk) begin
    if (reset) tag_valid <= '0;
    else tag_valid <= {tag_valid[STAGES-1:1], issue};
  end

  always_ff @(posedge clk) begin
    // stage 1: header byte, or the buffer read and its scrambling bits
    tag_header <= {tag_header[STAGES-1:1], index < header_length};
    tag_first <= {tag_first[STAGES-1:1], index == 10'd0};
    tag_last <= {tag_last[STAGES-1:1], index == total - 10'd1};
    tag_scrambling <= {tag_scrambling[STAGES-1:1], scrambler_bits};
    tag_data[STAGES-1:1] <= {tag_data[STAGES-2:1], header_byte};

    // stage 2: element into the shared multipliers, stage 3: products
    erased_read <= buffer_data[32];
    erased_product <= erased_read;

    // stage 4: the five bits at shift - 1 and the overflow above them
    erased_shift <= erased_product;
    window_re <= 5'(33'(aux_p0) >>> shift_less_one);
    window_im <= 5'(33'(aux_p1) >>> shift_less_one);
    overflow_re <= |((33'(aux_p0) ^ {33{aux_p0[32]}}) & upper_mask);
    overflow_im <= |((33'(aux_p1) ^ {33{aux_p1[32]}}) & upper_mask);
    sign_re <= aux_p0[32];
    sign_im <= aux_p1[32];

    // stage 5: round and saturate
    erased_pack <= erased_shift;
    llr_re <= quantize(window_re, overflow_re, sign_re);
    llr_im <= quantize(window_im, overflow_im, sign_im);

    // stage 6: descramble, erase, pack
    if (tag_header[STAGES-1]) tag_data[STAGES] <= tag_data[STAGES-1];
    else if (erased_pack) tag_data[STAGES] <= 8'd0;
    else tag_data[STAGES] <= {tag_scrambling[STAGES-1][0] ? -llr_re : llr_re,
                              tag_scrambling[STAGES-1][1] ? -llr_im : llr_im};
  end

  // record FIFO
  logic [9:0] fifo [0:FIFO_DEPTH-1];
  logic [3:0] write_pointer, read_pointer;
  logic [4:0] fifo_count;

  always_ff @(posedge clk) begin
    if (tag_valid[STAGES]) fifo[write_pointer] <= {tag_first[STAGES], tag_last[STAGES], tag_data[STAGES]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (tag_valid[STAGES]) write_pointer <= write_pointer + 4'd1;
      if (pop) read_pointer <= read_pointer + 4'd1;
      fifo_count <= fifo_count + 5'(tag_valid[STAGES]) - 5'(pop);
    end
  end

  assign record_valid = fifo_count != '0 && !reset;
  assign {record_first, record_last, record_data} = fifo[read_pointer];

endmodule
