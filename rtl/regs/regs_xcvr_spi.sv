// SPI master of one transceiver, mode 0, MSB first, with its mailbox registers. The
// payload computer's mailbox word and the training words that the capture unit asks
// for share the bus, a waiting training word first, and a word on the bus is always
// finished. MOSI is taken straight from the word register, so that register must not
// be rewritten while its word is on the bus.
module regs_xcvr_spi (
  input  logic        clk,
  input  logic        reset,

  // register port, offsets in the transceiver window (0x04, 0x05 and 0x08 to 0x0F)
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [3:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  input  logic        reg_clear,         // a read elsewhere, which zeroes reg_read_data
  input  logic        reg_taken,
  input  logic [7:0]  reg_taken_count,   // count field (15:8) of the word taken

  // training-pattern handshake with the capture unit
  input  logic        pattern_request,
  input  logic        pattern_on,
  output logic        pattern_sent,

  // pads
  output logic        spi_sclk,
  output logic        spi_mosi,
  output logic        spi_cs_n,
  input  logic        spi_miso
);

  localparam logic [3:0] TRAINING_ON = 4'h4;
  localparam logic [3:0] TRAINING_OFF = 4'h5;
  localparam logic [3:0] CONTROL = 4'h8;
  localparam logic [3:0] WRITE_DATA = 4'h9;
  localparam logic [3:0] READ_DATA = 4'hA;
  localparam logic [3:0] COMMAND = 4'hB;

  // registers
  logic [5:0]  word_length;
  logic [7:0]  half_period;
  logic [31:0] mailbox_word, received_word, on_word, off_word;
  logic        go_pending;
  logic [7:0]  training_words;
  logic        pattern_state;

  // bus sequence
  typedef enum logic [2:0] {IDLE, LOAD, SETUP, LOW, HIGH, HOLD, GAP, FINISH} state_t;

  state_t      state;
  logic        training_word, training_on, served, abandoned;
  logic [31:0] receive;
  logic [5:0]  bits_left, length;
  logic [4:0]  bit_index;
  logic [7:0]  timer, half;
  logic        miso_sync, miso_take, timer_done, word_bit, next_bit;

  sync_bits #(.WIDTH(1)) miso_pad (.clk(clk), .d(spi_miso), .q(miso_sync));

  assign timer_done = (timer == 8'd1);

  // the bit for MOSI is registered a cycle ahead
  always_comb begin
    if (!training_word) word_bit = mailbox_word[bit_index];
    else if (training_on) word_bit = on_word[bit_index];
    else word_bit = off_word[bit_index];
  end

  always_ff @(posedge clk) next_bit <= word_bit;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      training_word <= 1'b0;
      training_on <= 1'b0;
      served <= 1'b0;
      abandoned <= 1'b0;
      receive <= '0;
      length <= '0;
      bits_left <= '0;
      bit_index <= '0;
      timer <= '0;
      half <= 8'd8;
      spi_sclk <= 1'b0;
      spi_mosi <= 1'b0;
      spi_cs_n <= 1'b1;
      pattern_sent <= 1'b0;
      miso_take <= 1'b0;
    end else begin
      pattern_sent <= 1'b0;

      // MISO is taken in the cycle after each falling edge, which samples the pin a
      // cycle before that edge, long before the transceiver moves it
      miso_take <= (state == HIGH) && timer_done;
      if (miso_take) receive <= {receive[30:0], miso_sync};

      // A request withdrawn while its word was on the bus is not acknowledged, so a
      // new request after a capture reset always gets a word of its own.
      if (!pattern_request) begin
        served <= 1'b0;
        abandoned <= 1'b1;
      end

      case (state)
        IDLE: begin
          // the next bit is chosen in the second-last cycle of the high phase, so a
          // half period needs two
          half <= (half_period < 8'd2) ? 8'd2 : half_period;
          receive <= '0;
          length <= word_length;
          if (pattern_request && !served) begin
            training_word <= 1'b1;
            training_on <= pattern_on;
            abandoned <= 1'b0;
            state <= LOAD;
          end else if (go_pending) begin
            training_word <= 1'b0;
            state <= LOAD;
          end
        end

        LOAD: begin
          bits_left <= (length > 6'd32) ? 6'd32 : length;
          bit_index <= (length > 6'd32) ? 5'd31 : 5'(length - 6'd1);
          timer <= half;
          if (length == 6'd0) state <= FINISH;
          else state <= SETUP;
        end

        SETUP: state <= LOW;

        // CS_N falls with the first bit, a half period before the first rising edge.
        // The timer waits while CS_N is still high.
        LOW: begin
          spi_cs_n <= 1'b0;
          spi_mosi <= next_bit;
          if (timer_done && !spi_cs_n) begin
            spi_sclk <= 1'b1;
            timer <= half;
            state <= HIGH;
          end else if (!spi_cs_n) timer <= timer - 8'd1;
        end

        // The next bit index is taken a cycle before the falling edge, so that MOSI
        // can move in the cycle after it.
        HIGH: begin
          if (timer == 8'd2) bit_index <= bit_index - 5'd1;
          if (timer_done) begin
            spi_sclk <= 1'b0;
            bits_left <= bits_left - 6'd1;
            timer <= half;
            if (bits_left == 6'd1) state <= HOLD;
            else state <= LOW;
          end else timer <= timer - 8'd1;
        end

        // SCLK low after the last bit, then CS_N high for a half period, the last
        // cycle of which is FINISH
        HOLD: begin
          if (timer_done) begin
            spi_cs_n <= 1'b1;
            spi_mosi <= 1'b0;
            timer <= half - 8'd1;
            state <= GAP;
          end else timer <= timer - 8'd1;
        end

        GAP: begin
          if (timer_done) state <= FINISH;
          else timer <= timer - 8'd1;
        end

        default: begin
          state <= IDLE;
          if (training_word && pattern_request && !abandoned) begin
            pattern_sent <= 1'b1;
            served <= 1'b1;
          end
        end
      endcase
    end
  end

  // registers
  logic mailbox_done;

  assign mailbox_done = (state == FINISH) && !training_word;

  regs_read_counter #(.WIDTH(8)) training_counter (
    .clk(clk), .reset(reset), .count_event(pattern_sent),
    .taken(reg_taken && reg_address == COMMAND), .taken_count(reg_taken_count),
    .count(training_words)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      word_length <= '0;
      half_period <= 8'd8;
      mailbox_word <= '0;
      received_word <= '0;
      on_word <= '0;
      off_word <= '0;
      go_pending <= 1'b0;
      pattern_state <= 1'b0;
    end else begin
      if (reg_write) begin
        case (reg_address)
          CONTROL: begin
            word_length <= reg_write_data[5:0];
            half_period <= reg_write_data[15:8];
          end
          WRITE_DATA: mailbox_word <= reg_write_data;
          TRAINING_ON: on_word <= reg_write_data;
          TRAINING_OFF: off_word <= reg_write_data;
          COMMAND: if (reg_write_data[0]) go_pending <= 1'b1;
          default: ;
        endcase
      end

      if (mailbox_done) begin
        go_pending <= 1'b0;
        received_word <= receive;
      end

      if (pattern_sent) pattern_state <= training_on;

    end
  end

  always_ff @(posedge clk) begin
    if (reg_clear) reg_read_data <= '0;
    else if (reg_read) begin
      case (reg_address)
        CONTROL: reg_read_data <= {16'd0, half_period, 2'd0, word_length};
        WRITE_DATA: reg_read_data <= mailbox_word;
        READ_DATA: reg_read_data <= received_word;
        TRAINING_ON: reg_read_data <= on_word;
        TRAINING_OFF: reg_read_data <= off_word;
        COMMAND: reg_read_data <= {16'd0, training_words, 5'd0, pattern_state,
                                   training_word && state != IDLE, go_pending};
        default: reg_read_data <= '0;
      endcase
    end
  end

endmodule
