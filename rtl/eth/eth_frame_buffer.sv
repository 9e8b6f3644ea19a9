// One beam's store-and-forward buffer in eth_tx_clk. Words from the beam's
// FIFO are parsed into records (kind and slot header, then payload bytes) and
// the payload is written into a 2,048-byte block RAM. Only a record whose last
// byte has arrived gets a descriptor, so the transmitter never waits for data
// in the middle of a frame. A record cut short by a reset of the loop domain
// (flush) or longer than 1,500 bytes is rewound and counted as discarded.
module eth_frame_buffer
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [9:0]  fifo_data,

  output logic        head_valid,
  output logic        head_kind,
  output logic [31:0] head_slot,
  output logic [10:0] head_start,
  output logic [10:0] head_length,
  input  logic        head_pop,

  input  logic [10:0] read_address,
  output logic [7:0]  read_data,

  output logic        discarded
);

  localparam int DEPTH = 1 << BUFFER_BYTES_LOG2;
  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {IDLE, HEADER, PAYLOAD} state_t;

  typedef struct packed {
    logic        kind;
    logic [31:0] slot;
    logic [10:0] start;
    logic [10:0] length;
  } descriptor_t;

  state_t      state;
  logic [1:0]  header_index;
  logic        kind;
  logic [31:0] slot;
  logic [11:0] write_pointer;
  logic [11:0] record_start;
  logic [11:0] release_pointer;
  logic [10:0] length;

  // Descriptor queue, read ahead into a head register. A descriptor is written a
  // cycle after its last byte, and queue_filled follows it, so the queue write is
  // off the FIFO handshake path. queue_write counts the descriptors for the full
  // flag, which is registered for the same reason.
  descriptor_t queue [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_filled;
  logic [2:0]  queue_read;
  logic        queue_full;
  logic        queue_push;
  logic        queue_pending;
  logic [10:0] pending_start;
  logic        queue_fetch;
  descriptor_t head;

  assign queue_fetch = (queue_filled != queue_read) && (!head_valid || head_pop);
  assign head_kind = head.kind;
  assign head_slot = head.slot;
  assign head_start = head.start;
  assign head_length = head.length;

  // word decode
  logic [1:0]  tag;
  logic [7:0]  byte_in;
  logic [11:0] used;
  logic        buffer_full;
  logic        payload_word;
  logic        stall;
  logic        take;
  logic        store;

  assign tag = fifo_data[9:8];
  assign byte_in = fifo_data[7:0];
  assign used = write_pointer - release_pointer;

  // Registered and two bytes early, so that the full test stays off the write path.
  always_ff @(posedge clk) begin
    if (reset) buffer_full <= 1'b0;
    else buffer_full <= used >= 12'(DEPTH - 2);
  end

  assign payload_word = (tag == TAG_PAYLOAD || tag == TAG_LAST);
  assign stall = state == PAYLOAD && payload_word && (buffer_full || (tag == TAG_LAST && queue_full));
  assign fifo_ready = !reset && !stall;
  assign take = fifo_valid && fifo_ready;
  assign store = take && state == PAYLOAD && payload_word;
  assign queue_push = store && tag == TAG_LAST && !flush;

  // payload memory
  eth_frame_memory memory (
    .clk(clk), .write_enable(store), .write_address(write_pointer[10:0]), .write_data(byte_in),
    .read_address(read_address), .read_data(read_data)
  );

  // In the cycle after the last byte the kind, slot and length still belong to the
  // record, since the next record's start byte is taken at the earliest at the end
  // of that cycle. Only the start address has moved on.
  always_ff @(posedge clk) begin
    if (queue_push) pending_start <= record_start[10:0];
    if (queue_pending) queue[queue_filled[1:0]] <= '{kind, slot, pending_start, length};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_pending <= 1'b0;
      queue_filled <= '0;
      queue_full <= 1'b0;
    end else begin
      queue_pending <= queue_push;
      if (queue_pending) queue_filled <= queue_filled + 3'd1;
      queue_full <= 3'(queue_write + 3'(queue_push) - queue_read - 3'(queue_fetch)) == 3'd4;
    end
  end

  // record parser
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      header_index <= 2'd0;
      write_pointer <= '0;
      record_start <= '0;
      queue_write <= '0;
      discarded <= 1'b0;
    end else if (flush) begin
      write_pointer <= record_start;
      discarded <= (state != IDLE);
      state <= IDLE;
    end else begin
      discarded <= 1'b0;
      if (take) begin
        case (tag)
          TAG_START: begin
            header_index <= 2'd0;
            write_pointer <= record_start;
            discarded <= (state != IDLE);
            state <= HEADER;
          end
          TAG_SLOT: begin
            if (state == HEADER) begin
              header_index <= header_index + 2'd1;
              if (header_index == 2'd3) state <= PAYLOAD;
            end else begin
              write_pointer <= record_start;
              discarded <= (state != IDLE);
              state <= IDLE;
            end
          end
          default: begin
            if (state == PAYLOAD) begin
              write_pointer <= write_pointer + 12'd1;
              if (tag == TAG_LAST) begin
                record_start <= write_pointer + 12'd1;
                queue_write <= queue_write + 3'd1;
                state <= IDLE;
              end else if (length == 11'(MAX_RECORD_BYTES - 1)) begin
                write_pointer <= record_start;
                discarded <= 1'b1;
                state <= IDLE;
              end
            end else if (state == HEADER) begin
              write_pointer <= record_start;
              discarded <= 1'b1;
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // Header fields and length are not reset. A record reaches PAYLOAD only after
  // its start and four slot bytes, which write all of them.
  always_ff @(posedge clk) begin
    if (take) begin
      case (tag)
        TAG_START: kind <= byte_in[0];
        TAG_SLOT: if (state == HEADER) begin
          slot <= {slot[23:0], byte_in};
          length <= '0;
        end
        default: if (state == PAYLOAD) length <= length + 11'd1;
      endcase
    end
  end

  // head record and its release
  always_ff @(posedge clk) if (queue_fetch) head <= queue[queue_read[1:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= '0;
      release_pointer <= '0;
      head_valid <= 1'b0;
    end else begin
      if (head_pop && head_valid) release_pointer <= release_pointer + {1'b0, head.length};
      if (queue_fetch) begin
        head_valid <= 1'b1;
        queue_read <= queue_read + 3'd1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

endmodule
