// Ethernet registers at 0x140 to 0x17F, in dsp_clk
module eth_registers (
  input  logic        clk,
  input  logic        reset,

  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [5:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,

  // settings
  output logic        tx_enable,
  output logic        link_override,
  output logic        phy_reset,
  output logic [47:0] destination,
  output logic [47:0] source,
  output logic [15:0] gap,

  // status, already in dsp_clk
  input  logic        link_up,
  input  logic [1:0]  link_speed,
  input  logic        full_duplex,
  input  logic        phy_interrupt,
  input  logic [31:0] sent_frames,
  input  logic [31:0] dropped_candidates,
  input  logic [31:0] dropped_summaries,
  input  logic [31:0] discarded_records,
  input  logic [31:0] good_frames,
  input  logic [31:0] fcs_errors,
  output logic        frame_dropped,

  // MDIO
  output logic        mdio_start,
  output logic        mdio_read,
  output logic [4:0]  mdio_phy,
  output logic [4:0]  mdio_register,
  output logic [15:0] mdio_write_data,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data
);

  localparam logic [5:0] ETH_CONTROL = 6'h00;
  localparam logic [5:0] DESTINATION_HIGH = 6'h01;
  localparam logic [5:0] DESTINATION_LOW = 6'h02;
  localparam logic [5:0] SOURCE_HIGH = 6'h03;
  localparam logic [5:0] SOURCE_LOW = 6'h04;
  localparam logic [5:0] TX_GAP = 6'h05;
  localparam logic [5:0] ETH_STATUS = 6'h06;
  localparam logic [5:0] TX_FRAMES = 6'h08;
  localparam logic [5:0] TX_DROPPED_CANDIDATES = 6'h09;
  localparam logic [5:0] TX_DROPPED_SUMMARIES = 6'h0A;
  localparam logic [5:0] TX_DISCARDED = 6'h0B;
  localparam logic [5:0] RX_FRAMES = 6'h0C;
  localparam logic [5:0] RX_FCS_ERRORS = 6'h0D;
  localparam logic [5:0] MDIO_COMMAND = 6'h10;
  localparam logic [5:0] MDIO_STATUS = 6'h11;

  logic [26:0] mdio_command;

  assign mdio_read = mdio_command[26];
  assign mdio_phy = mdio_command[25:21];
  assign mdio_register = mdio_command[20:16];
  assign mdio_write_data = mdio_command[15:0];

  // writes
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_enable <= 1'b0;
      link_override <= 1'b0;
      phy_reset <= 1'b0;
      destination <= '0;
      source <= '0;
      gap <= '0;
      mdio_command <= '0;
      mdio_start <= 1'b0;
    end else begin
      mdio_start <= 1'b0;
      if (reg_write) begin
        case (reg_address)
          ETH_CONTROL: {phy_reset, link_override, tx_enable} <= reg_write_data[2:0];
          DESTINATION_HIGH: destination[47:32] <= reg_write_data[15:0];
          DESTINATION_LOW: destination[31:0] <= reg_write_data;
          SOURCE_HIGH: source[47:32] <= reg_write_data[15:0];
          SOURCE_LOW: source[31:0] <= reg_write_data;
          TX_GAP: gap <= reg_write_data[15:0];
          MDIO_COMMAND: if (!mdio_busy && !mdio_start) begin
            mdio_command <= {reg_write_data[31], reg_write_data[25:0]};
            mdio_start <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  // Reads are not reset, since the register block takes a word only in the second
  // cycle after its own read strobe.
  always_ff @(posedge clk) begin
    if (reg_read) begin
      case (reg_address)
        ETH_CONTROL: reg_read_data <= {29'd0, phy_reset, link_override, tx_enable};
        DESTINATION_HIGH: reg_read_data <= {16'd0, destination[47:32]};
        DESTINATION_LOW: reg_read_data <= destination[31:0];
        SOURCE_HIGH: reg_read_data <= {16'd0, source[47:32]};
        SOURCE_LOW: reg_read_data <= source[31:0];
        TX_GAP: reg_read_data <= {16'd0, gap};
        ETH_STATUS: reg_read_data <= {27'd0, phy_interrupt, full_duplex, link_speed, link_up};
        TX_FRAMES: reg_read_data <= sent_frames;
        TX_DROPPED_CANDIDATES: reg_read_data <= dropped_candidates;
        TX_DROPPED_SUMMARIES: reg_read_data <= dropped_summaries;
        TX_DISCARDED: reg_read_data <= discarded_records;
        RX_FRAMES: reg_read_data <= good_frames;
        RX_FCS_ERRORS: reg_read_data <= fcs_errors;
        MDIO_COMMAND: reg_read_data <= {mdio_command[26], 5'd0, mdio_command[25:0]};
        MDIO_STATUS: reg_read_data <= {mdio_busy | mdio_start, 15'd0, mdio_read_data};
        default: reg_read_data <= '0;
      endcase
    end
  end

  // frame-dropped event: a drop count that moved forward
  logic [31:0] last_candidates;
  logic [31:0] last_summaries;
  logic [31:0] candidate_step;
  logic [31:0] summary_step;

  assign candidate_step = dropped_candidates - last_candidates;
  assign summary_step = dropped_summaries - last_summaries;

  logic [31:0] candidate_moved;
  logic [31:0] summary_moved;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_candidates <= '0;
      last_summaries <= '0;
      candidate_moved <= '0;
      summary_moved <= '0;
      frame_dropped <= 1'b0;
    end else begin
      last_candidates <= dropped_candidates;
      last_summaries <= dropped_summaries;
      candidate_moved <= candidate_step;
      summary_moved <= summary_step;
      frame_dropped <= (candidate_moved != '0 && !candidate_moved[31])
                       || (summary_moved != '0 && !summary_moved[31]);
    end
  end

endmodule
