// Register addresses used by the top-level testbench

// System
localparam logic [15:0] REG_ID = 16'h000;
localparam logic [15:0] REG_VERSION = 16'h001;
localparam logic [15:0] REG_RESET_CONTROL = 16'h002;
localparam logic [15:0] REG_STATUS = 16'h003;
localparam logic [15:0] REG_SLOT_COUNT = 16'h004;
localparam logic [15:0] REG_STROBE_STATUS = 16'h005;
localparam logic [15:0] REG_IRQ_STATUS = 16'h006;
localparam logic [15:0] REG_IRQ_ENABLE = 16'h007;
localparam logic [15:0] REG_STROBE_CONTROL = 16'h008;

localparam logic [31:0] ID_VALUE = 32'h4345_5450;
localparam logic [31:0] VERSION_VALUE = 32'h0100_0000;

// RESET_CONTROL bits
localparam int RESET_CAP_A = 0;
localparam int RESET_CAP_B = 1;
localparam int RESET_DSP = 2;
localparam int RESET_LOOP = 3;
localparam int RESET_SRAM_A = 4;
localparam int RESET_SRAM_B = 5;
localparam int RESET_ETH_TX = 6;
localparam int RESET_ETH_RX = 7;

// STATUS bits
localparam int STATUS_CORE_LOCK = 0;
localparam int STATUS_ETH_LOCK = 1;
localparam int STATUS_A_LOCKED = 2;
localparam int STATUS_B_LOCKED = 3;
localparam int STATUS_ALIGNED = 6;
localparam int STATUS_LINK = 7;

// Transceiver windows, A and B
localparam logic [15:0] XCVR_A_BASE = 16'h040;
localparam logic [15:0] XCVR_B_BASE = 16'h060;
localparam logic [15:0] XCVR_STATUS = 16'h00;
localparam logic [15:0] XCVR_TRAINING = 16'h01;
localparam logic [15:0] XCVR_SAMPLE_OFFSET = 16'h02;
localparam logic [15:0] XCVR_TRAINING_PATTERN = 16'h03;
localparam logic [15:0] XCVR_TRAINING_ON = 16'h04;
localparam logic [15:0] XCVR_TRAINING_OFF = 16'h05;
localparam logic [15:0] XCVR_LOCK_LOSSES = 16'h06;
localparam logic [15:0] XCVR_FRAME_ERRORS = 16'h07;

// Transceiver SPI master, offsets 0x08 to 0x0B of the window
localparam logic [15:0] XCVR_SPI_CONTROL = 16'h08;
localparam logic [15:0] XCVR_SPI_WRITE_DATA = 16'h09;
localparam logic [15:0] XCVR_SPI_READ_DATA = 16'h0A;
localparam logic [15:0] XCVR_SPI_COMMAND = 16'h0B;
localparam int XCVR_SPI_HALF_PERIOD = 8;

// Datapath counters and last close, offsets 0x10 to 0x12 of the window
localparam logic [15:0] XCVR_DATAPATH_DROPS = 16'h10;
localparam logic [15:0] XCVR_SEARCH_EVENTS = 16'h11;
localparam logic [15:0] XCVR_LAST_CLOSE = 16'h12;

// Parameter sets
localparam logic [15:0] REG_SLOT_OFFSET = 16'h0C0;
localparam logic [15:0] REG_SET_SLOT = 16'h0C1;
localparam logic [15:0] REG_SET_STATUS = 16'h0C3;

// Ethernet
localparam logic [15:0] ETH_BASE = 16'h140;
localparam logic [15:0] ETH_CONTROL = 16'h00;
localparam logic [15:0] ETH_DESTINATION_HIGH = 16'h01;
localparam logic [15:0] ETH_DESTINATION_LOW = 16'h02;
localparam logic [15:0] ETH_SOURCE_HIGH = 16'h03;
localparam logic [15:0] ETH_SOURCE_LOW = 16'h04;
localparam logic [15:0] ETH_TX_GAP = 16'h05;
localparam logic [15:0] ETH_STATUS = 16'h06;
localparam logic [15:0] ETH_TX_FRAMES = 16'h08;
localparam logic [15:0] ETH_TX_DROPPED_CANDIDATES = 16'h09;
localparam logic [15:0] ETH_TX_DROPPED_SUMMARIES = 16'h0A;
localparam logic [15:0] ETH_TX_DISCARDED = 16'h0B;
localparam logic [15:0] ETH_RX_FRAMES = 16'h0C;
localparam logic [15:0] ETH_RX_FCS_ERRORS = 16'h0D;
localparam logic [15:0] ETH_MDIO_COMMAND = 16'h10;
localparam logic [15:0] ETH_MDIO_STATUS = 16'h11;

// Transceiver model words: a write of its test-pattern control register
localparam logic [31:0] MODEL_TRAINING_ON = 32'h0010_0001;
localparam logic [31:0] MODEL_TRAINING_OFF = 32'h0010_0000;
localparam int MODEL_WORD_BITS = 24;
