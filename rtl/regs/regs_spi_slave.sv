// SPI slave of the payload register port, mode 0, oversampled in dsp_clk through
// two-flop synchronizers. MOSI is taken at each detected rising SCLK edge, and MISO
// moves on to its next bit at that same edge, since a change at the falling edge
// would reach the master too late at 15 MHz. A read word is fetched at the seventh
// bit of the byte before it, before the master shows whether it wants the word, so
// read side effects wait for bus_taken, raised once the word has nearly gone out.
module regs_spi_slave (
  input  logic        clk,
  input  logic        reset,

  // pads
  input  logic        spi_sclk,
  input  logic        spi_mosi,
  input  logic        spi_cs_n,
  output logic        spi_miso,

  // register bus; the address holds until the next access, and next_address is the
  // address that the next access will latch
  output logic [15:0] bus_address,
  output logic [15:0] next_address,
  output logic        bus_write,
  output logic [31:0] bus_write_data,
  output logic        bus_read,
  input  logic [31:0] bus_read_data,
  output logic        bus_taken,
  output logic [31:0] bus_taken_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  // pad synchronizers
  logic sclk_sync, mosi_sync, cs_n_sync;

  sync_bits #(.WIDTH(3)) pads (
    .clk(clk),
    .d({spi_sclk, spi_mosi, spi_cs_n}),
    .q({sclk_sync, mosi_sync, cs_n_sync})
  );

  // Edge detection. MISO moves in the cycle of the detected edge; everything else
  // is done a cycle later from registered copies, which edges four or more cycles
  // apart allow.
  logic sclk_last, armed, selected, rise, rise_late, mosi_late;

  assign selected = armed & ~cs_n_sync;
  assign rise = selected & sclk_sync & ~sclk_last;

  // transaction state
  typedef enum logic [1:0] {COMMAND, ADDRESS_HIGH, ADDRESS_LOW, DATA} phase_t;
  typedef enum logic [1:0] {NONE, WRITE, READ, IGNORE} mode_t;

  phase_t      phase;
  mode_t       mode;
  logic [2:0]  bit_index;
  logic [1:0]  data_byte;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic [31:0] fetched;
  logic [15:0] address;
  logic [1:0]  read_pipe;
  logic [7:0]  byte_in;
  logic [31:0] word_in;
  logic        fetch, load, sending_word, fetch_pending;

  assign next_address = address;
  assign word_in = {shift_in, mosi_late};
  assign byte_in = word_in[7:0];

  // The state only moves at a rising edge and edges are at least four cycles apart,
  // so the decisions for the next edge are registered in between.
  logic byte_end_at, fetch_at, load_at, write_at;

  always_ff @(posedge clk) begin
    if (reset) begin
      byte_end_at <= 1'b0;
      fetch_at <= 1'b0;
      load_at <= 1'b0;
      write_at <= 1'b0;
    end else begin
      byte_end_at <= (bit_index == 3'd7);
      fetch_at <= mode == READ && phase == DATA && data_byte == 2'd3 && bit_index == 3'd6;
      load_at <= mode == READ && phase == DATA && data_byte == 2'd3 && bit_index == 3'd7;
      write_at <= mode == WRITE && phase == DATA && data_byte == 2'd3 && bit_index == 3'd7;
    end
  end

  assign fetch = rise_late && fetch_at;
  assign load = rise && load_at;

  always_ff @(posedge clk) begin
    if (reset) begin
      sclk_last <= 1'b0;
      rise_late <= 1'b0;
      armed <= 1'b0;
      phase <= COMMAND;
      mode <= NONE;
      bit_index <= '0;
      data_byte <= '0;
      shift_out <= '0;
      address <= '0;
      spi_miso <= 1'b0;
      bus_address <= '0;
      bus_write <= 1'b0;
      bus_write_data <= '0;
      bus_read <= 1'b0;
      bus_taken <= 1'b0;
      sending_word <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      sclk_last <= sclk_sync;
      rise_late <= rise;
      bus_write <= 1'b0;
      bus_read <= 1'b0;
      bus_taken <= 1'b0;
      fetch_pending <= 1'b0;

      // The word on MISO is taken at the fetch point of the next one, with its address
      // still on the bus, and the next fetch follows a cycle later.
      if (fetch_pending) begin
        bus_read <= 1'b1;
        bus_address <= address;
        address <= address + 16'd1;
      end

      // A transfer already running when the reset ended is skipped whole.
      if (cs_n_sync) armed <= 1'b1;

      if (!selected) begin
        phase <= COMMAND;
        mode <= NONE;
        bit_index <= '0;
        shift_out <= '0;
        spi_miso <= 1'b0;
        sending_word <= 1'b0;
      end else begin
        // MISO
        if (load) begin
          spi_miso <= fetched[31];
          shift_out <= {fetched[30:0], 1'b0};
          sending_word <= 1'b1;
        end else if (rise) begin
          spi_miso <= shift_out[31];
          shift_out <= {shift_out[30:0], 1'b0};
        end
      end

      // an edge seen just before CS_N rose is still finished
      if (rise_late) begin
        bit_index <= bit_index + 3'd1;

        // read fetch
        if (fetch) begin
          bus_taken <= sending_word;
          fetch_pending <= 1'b1;
        end

        // byte ends
        if (byte_end_at) begin
          case (phase)
            COMMAND: begin
              phase <= ADDRESS_HIGH;
              if (byte_in == COMMAND_WRITE) mode <= WRITE;
              else if (byte_in == COMMAND_READ) mode <= READ;
              else mode <= IGNORE;
            end
            ADDRESS_HIGH: begin
              phase <= ADDRESS_LOW;
              address[15:8] <= byte_in;
            end
            ADDRESS_LOW: begin
              phase <= DATA;
              address[7:0] <= byte_in;
              // the dummy byte of a read stands in for the last byte of word -1
              data_byte <= (mode == READ) ? 2'd3 : 2'd0;
            end
            default: begin
              data_byte <= data_byte + 2'd1;
              if (write_at) begin
                bus_write <= 1'b1;
                bus_write_data <= word_in;
                bus_address <= address;
                address <= address + 16'd1;
              end
            end
          endcase
        end
      end
    end
  end

  // Input shift register and the word taken, not reset. A byte is only decoded
  // after eight edges have filled it, and bus_taken_data only after a load.
  always_ff @(posedge clk) begin
    mosi_late <= mosi_sync;
    if (rise_late) shift_in <= word_in[30:0];
    if (selected && load) bus_taken_data <= fetched;
  end

  // read data arrives two cycles after the strobe
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pipe <= '0;
      fetched <= '0;
    end else begin
      read_pipe <= {read_pipe[0], bus_read};
      if (read_pipe[1]) fetched <= bus_read_data;
    end
  end

endmodule
