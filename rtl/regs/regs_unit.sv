// Register block of the receiver, in dsp_clk on the register reset only. The payload
// SPI slave drives one register bus to the system registers, the slot timer, the
// parameter sets, the transceiver SPI masters and, through a shared address and data
// bus with strobes per window, the other units. Reads return their data two cycles
// after the strobe, and read side effects wait for the word to be taken.
module regs_unit
  import cetara_pkg::*;
#(
  parameter int SLOT_CYCLES = 61440   // other values only for short simulations
) (
  input  logic                dsp_clk,
  input  logic                register_reset,

  // payload computer
  input  logic                payload_spi_sclk,
  input  logic                payload_spi_mosi,
  input  logic                payload_spi_cs_n,
  output logic                payload_spi_miso,
  output logic                payload_irq_n,

  // system
  output logic [7:0]          soft_reset,
  input  logic                core_locked,
  input  logic                eth_locked,
  input  logic [1:0]          xcvr_locked,
  input  logic [1:0]          xcvr_training,
  input  logic                link_up,
  input  logic [1:0]          lock_lost,
  input  logic                frame_dropped,

  // slot timing
  input  logic                slot_strobe,
  output logic [31:0]         slot_count,
  output logic [15:0]         slot_cycle,
  output logic                slot_start,
  output logic                strobe_fault,

  // parameter set lookups
  input  logic [3:0][31:0]    query_slot,
  output beam_params_t [3:0]  query_params,
  output logic [3:0][31:0]    query_slot_offset,
  output logic [3:0][31:0]    query_effective_slot,

  // transceiver SPI masters and training handshakes, A then B
  output logic [1:0]          xcvr_spi_sclk,
  output logic [1:0]          xcvr_spi_mosi,
  output logic [1:0]          xcvr_spi_cs_n,
  input  logic [1:0]          xcvr_spi_miso,
  input  logic [1:0]          pattern_request,
  input  logic [1:0]          pattern_on,
  output logic [1:0]          pattern_sent,

  // unit windows: 0 transceiver A, 1 transceiver B, 2 grid SRAM, 3 Ethernet
  output logic [5:0]          unit_address,
  output logic [31:0]         unit_write_data,
  output logic [3:0]          unit_write,
  output logic [3:0]          unit_read,
  input  logic [3:0][31:0]    unit_read_data,
  output logic [3:0]          unit_taken
);

  localparam logic [31:0] ID_VALUE = 32'h4345_5450;
  localparam logic [31:0] VERSION_VALUE = 32'h0100_0000;

  localparam logic [3:0] ID = 4'h0;
  localparam logic [3:0] VERSION = 4'h1;
  localparam logic [3:0] RESET_CONTROL = 4'h2;
  localparam logic [3:0] STATUS = 4'h3;
  localparam logic [3:0] SLOT_COUNT = 4'h4;
  localparam logic [3:0] STROBE_STATUS = 4'h5;
  localparam logic [3:0] IRQ_STATUS = 4'h6;
  localparam logic [3:0] IRQ_ENABLE = 4'h7;
  localparam logic [3:0] STROBE_CONTROL = 4'h8;

  logic clk;

  assign clk = dsp_clk;

  // The register reset is registered once more here, one copy per group of loads,
  // so that no copy drives more than about 250 flops.
  localparam int SPI_COPY = 0;
  localparam int TIMER_COPY = 1;
  localparam int SETS_COPY = 2;
  localparam int XCVR_COPY = 3;
  localparam int SYSTEM_COPY = 5;

  logic [5:0] reset_copies;
  logic       reset;

  reset_fanout #(.COPIES(6)) register_fanout (.clk(clk), .reset_in(register_reset), .reset_out(reset_copies));

  assign reset = reset_copies[SYSTEM_COPY];

  // SPI slave; the decode below uses next_address, so only the offset bits of
  // bus_address are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] bus_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] next_address;
  logic        bus_write, bus_read, bus_taken;
  logic [31:0] bus_write_data, bus_read_data, bus_taken_data;

  regs_spi_slave spi (
    .clk(clk),
    .reset(reset_copies[SPI_COPY]),
    .spi_sclk(payload_spi_sclk),
    .spi_mosi(payload_spi_mosi),
    .spi_cs_n(payload_spi_cs_n),
    .spi_miso(payload_spi_miso),
    .bus_address(bus_address),
    .next_address(next_address),
    .bus_write(bus_write),
    .bus_write_data(bus_write_data),
    .bus_read(bus_read),
    .bus_read_data(bus_read_data),
    .bus_taken(bus_taken),
    .bus_taken_data(bus_taken_data)
  );

  // Address decode, registered from the address that the next access will use, so
  // that the hits line up with bus_address and the strobes.
  typedef enum logic [2:0] {UNUSED, SYSTEM, SETS, XCVR_A, XCVR_B, WINDOW} region_t;

  region_t     region;
  logic [1:0]  window, next_window;
  logic        system_hit, sets_hit;
  logic [1:0]  xcvr_hit;
  logic [3:0]  window_hit;
  logic [9:0]  block;
  logic        spi_offset, next_system, next_sets;
  logic [1:0]  next_xcvr;
  logic [3:0]  next_windows;

  assign block = next_address[15:6];
  // the training words at 0x04 and 0x05 and the mailbox at 0x08 to 0x0F of each
  // transceiver window belong to the SPI masters here
  assign spi_offset = next_address[4:3] == 2'b01 || next_address[4:1] == 4'b0010;
  assign next_system = next_address[15:4] == 12'h000 && next_address[3:0] <= STROBE_CONTROL;
  assign next_sets = next_address[15:7] == 9'h001 && (!next_address[6] || next_address[5:2] == 4'h0);
  assign next_xcvr[0] = block == 10'h001 && !next_address[5] && spi_offset;
  assign next_xcvr[1] = block == 10'h001 && next_address[5] && spi_offset;
  assign next_windows[0] = block == 10'h001 && !next_address[5] && !spi_offset;
  assign next_windows[1] = block == 10'h001 && next_address[5] && !spi_offset;
  assign next_windows[2] = block == 10'h004;
  assign next_windows[3] = block == 10'h005;
  assign next_window = {next_windows[2] | next_windows[3], next_windows[1] | next_windows[3]};

  always_ff @(posedge clk) begin
    system_hit <= next_system;
    sets_hit <= next_sets;
    xcvr_hit <= next_xcvr;
    window_hit <= next_windows;
    window <= next_window;
  end

  logic xcvr_a_hit, xcvr_b_hit, window_any;

  assign xcvr_a_hit = xcvr_hit[0];
  assign xcvr_b_hit = xcvr_hit[1];
  assign window_any = |window_hit;

  always_comb begin
    if (system_hit) region = SYSTEM;
    else if (sets_hit) region = SETS;
    else if (xcvr_a_hit) region = XCVR_A;
    else if (xcvr_b_hit) region = XCVR_B;
    else if (window_any) region = WINDOW;
    else region = UNUSED;
  end

  assign unit_address = bus_address[5:0];
  assign unit_write_data = bus_write_data;
  assign unit_write = {4{bus_write}} & window_hit;
  assign unit_read = {4{bus_read}} & window_hit;

  logic system_write, strobe_counts_taken;

  assign system_write = bus_write & system_hit;

  // A read's region is kept from its fetch, and its side effect comes with bus_taken
  // while its address still holds. The decode is not reset, because every strobe and
  // bus_taken follow a write or read that has loaded it.
  region_t    read_region;
  logic [1:0] read_window;

  always_ff @(posedge clk) begin
    if (bus_read) begin
      read_region <= region;
      read_window <= window;
    end
  end

  assign strobe_counts_taken = bus_taken && read_region == SYSTEM && bus_address[3:0] == STROBE_STATUS;

  always_comb begin
    unit_taken = '0;
    if (bus_taken && read_region == WINDOW) unit_taken[read_window] = 1'b1;
  end

  // slot timer
  logic        slot_end, slot_end_near, strobe_event;
  logic [3:0]  strobes_needed;
  logic [15:0] missing_count, misplaced_count;


  regs_slot_timer #(.SLOT_CYCLES(SLOT_CYCLES)) timer (
    .clk(clk),
    .reset(reset_copies[TIMER_COPY]),
    .slot_strobe(slot_strobe),
    .strobes_needed(strobes_needed),
    .slot_count(slot_count),
    .slot_cycle(slot_cycle),
    .slot_start(slot_start),
    .slot_end(slot_end),
    .slot_end_near(slot_end_near),
    .strobe_fault(strobe_fault),
    .strobe_event(strobe_event),
    .missing_count(missing_count),
    .misplaced_count(misplaced_count),
    .counts_taken(strobe_counts_taken),
    .taken_counts(bus_taken_data)
  );

  // parameter sets
  logic        committed_late;
  logic [31:0] sets_read_data;

  regs_parameter_sets sets (
    .clk(clk),
    .reset(reset_copies[SETS_COPY]),
    .reg_write(bus_write & sets_hit),
    .reg_read(bus_read & sets_hit),
    .reg_address(bus_address[6:0]),
    .reg_write_data(bus_write_data),
    .reg_read_data(sets_read_data),
    .reg_clear(bus_read & ~sets_hit),
    .reg_taken(bus_taken && read_region == SETS),
    .reg_taken_count(bus_taken_data[15:8]),
    .slot_count(slot_count),
    .slot_end(slot_end),
    .slot_end_near(slot_end_near),
    .committed_late(committed_late),
    .query_slot(query_slot),
    .query_params(query_params),
    .query_slot_offset(query_slot_offset),
    .query_effective_slot(query_effective_slot)
  );

  // transceiver SPI masters
  logic [1:0][31:0] xcvr_read_data;
  logic [1:0]       xcvr_taken;

  assign xcvr_taken[0] = bus_taken && read_region == XCVR_A;
  assign xcvr_taken[1] = bus_taken && read_region == XCVR_B;

  for (genvar x = 0; x < 2; x++) begin : xcvr
    regs_xcvr_spi master (
      .clk(clk),
      .reset(reset_copies[XCVR_COPY + x]),
      .reg_write(bus_write & xcvr_hit[x]),
      .reg_read(bus_read & xcvr_hit[x]),
      .reg_address(bus_address[3:0]),
      .reg_write_data(bus_write_data),
      .reg_read_data(xcvr_read_data[x]),
      .reg_clear(bus_read & ~xcvr_hit[x]),
      .reg_taken(xcvr_taken[x]),
      .reg_taken_count(bus_taken_data[15:8]),
      .pattern_request(pattern_request[x]),
      .pattern_on(pattern_on[x]),
      .pattern_sent(pattern_sent[x]),
      .spi_sclk(xcvr_spi_sclk[x]),
      .spi_mosi(xcvr_spi_mosi[x]),
      .spi_cs_n(xcvr_spi_cs_n[x]),
      .spi_miso(xcvr_spi_miso[x])
    );
  end

  // status from any domain, taken as levels
  logic [6:0] status_sync;

  sync_bits #(.WIDTH(7)) status_inputs (
    .clk(clk),
    .d({link_up, xcvr_training, xcvr_locked, eth_locked, core_locked}),
    .q(status_sync)
  );

  // system registers
  logic [5:0] irq_status, irq_enable, irq_events;

  assign irq_events = {1'b0, frame_dropped, committed_late, strobe_event, lock_lost};

  // A reset of this block loses SLOT_OFFSET, the sets and the slot count, so it
  // leaves the registers-reset bit set and enabled, and IRQ_N falls right after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      soft_reset <= '0;
      irq_status <= 6'b10_0000;
      irq_enable <= 6'b10_0000;
      strobes_needed <= 4'd3;
      payload_irq_n <= 1'b1;
    end else begin
      if (system_write) begin
        case (bus_address[3:0])
          RESET_CONTROL: soft_reset <= bus_write_data[7:0];
          IRQ_ENABLE: irq_enable <= bus_write_data[5:0];
          STROBE_CONTROL: strobes_needed <= bus_write_data[3:0];
          default: ;
        endcase
      end

      // an event in the cycle of its clear stays set
      if (system_write && bus_address[3:0] == IRQ_STATUS)
        irq_status <= (irq_status & ~bus_write_data[5:0]) | irq_events;
      else irq_status <= irq_status | irq_events;

      payload_irq_n <= ~|(irq_status & irq_enable);
    end
  end

  // Reads, first stage: each source registers its own word, and zero on a read
  // of another source. Every read loads each word, so they need no reset.
  logic [31:0] system_read_data;

  always_ff @(posedge clk) begin
    if (bus_read && !system_hit) system_read_data <= '0;
    else if (bus_read) begin
      case (bus_address[3:0])
        ID: system_read_data <= ID_VALUE;
        VERSION: system_read_data <= VERSION_VALUE;
        RESET_CONTROL: system_read_data <= {24'd0, soft_reset};
        STATUS: system_read_data <= {24'd0, status_sync[6], ~strobe_fault, status_sync[5:0]};
        SLOT_COUNT: system_read_data <= slot_count;
        STROBE_STATUS: system_read_data <= {misplaced_count, missing_count};
        IRQ_STATUS: system_read_data <= {26'd0, irq_status};
        IRQ_ENABLE: system_read_data <= {26'd0, irq_enable};
        STROBE_CONTROL: system_read_data <= {28'd0, strobes_needed};
        default: system_read_data <= '0;
      endcase
    end
  end

  logic [31:0] xcvr_a_read_data, xcvr_b_read_data;

  assign xcvr_a_read_data = xcvr_read_data[0];
  assign xcvr_b_read_data = xcvr_read_data[1];

  // Second stage: every source holds its word from the second cycle after the strobe,
  // when the SPI slave takes it. Only the source read is nonzero then, so the words
  // are ORed, and only a unit window needs a select.
  logic [31:0] window_read_data;

  assign window_read_data = (read_region == WINDOW) ? unit_read_data[read_window] : '0;
  assign bus_read_data = system_read_data | sets_read_data | xcvr_a_read_data | xcvr_b_read_data
                       | window_read_data;

endmodule
