// Shared types and constants of the receiver
/* verilator lint_off UNUSEDPARAM */
package cetara_pkg;

  localparam int SLOT_SAMPLES = 15360;
  localparam int FFT_SIZE = 1024;
  localparam int SUBCARRIERS = 576;
  localparam int KEPT_BINS = 40;          // delay bins 32..71
  localparam int KEPT_FIRST_BIN = 32;
  localparam int SEARCH_FIRST_BIN = 33;
  localparam int SEARCH_LAST_BIN = 70;
  localparam int SEQUENCES = 8;
  localparam int CANDIDATE_ELEMENTS = 792;

  localparam int SAMPLE_WIDTH = 12;       // transceiver I/Q
  localparam int MIXED_WIDTH = 14;        // after Doppler mixer, one fraction bit
  localparam int BIN_WIDTH = 14;          // demodulator output
  localparam int DELAY_WIDTH = 18;        // pilot transform output
  localparam int COMBINED_WIDTH = 20;     // combiner sum
  localparam int FLOOR_WIDTH = 48;
  localparam int METRIC_WIDTH = 40;

  // slot flags
  localparam int FLAG_CUT_SHORT = 0;
  localparam int FLAG_LOCK_LOST = 1;
  localparam int FLAG_STROBE_FAULT = 2;
  localparam int FLAG_RESUMED = 3;

  // One beam's part of a parameter set
  typedef struct packed {
    logic signed [47:0] doppler_frequency;
    logic signed [31:0] doppler_ramp;
    logic [15:0] offset_step;
    logic [15:0] drift_step;
    logic [3:0]  offset_bins;
    logic        enable;
    logic [15:0] threshold;
    logic [3:0]  loop_gain_phase;
    logic [3:0]  loop_gain_frequency;
    logic [7:0]  llr_offset;
  } beam_params_t;

  // Latched at the first sample of a slot and carried with all of its work
  typedef struct packed {
    logic [1:0]  beam;
    logic [31:0] slot_count;
    logic [31:0] slot_number;
    logic [31:0] anchor;
    logic [7:0]  flags;
    logic        enable;
    logic [15:0] offset_step;
    logic [15:0] drift_step;
    logic [3:0]  offset_bins;
    logic [15:0] threshold;
    logic [3:0]  loop_gain_phase;
    logic [3:0]  loop_gain_frequency;
    logic [7:0]  llr_offset;
  } slot_bundle_t;

  typedef struct packed {
    logic signed [DELAY_WIDTH-1:0] re;
    logic signed [DELAY_WIDTH-1:0] im;
  } delay_value_t;

  typedef struct packed {
    logic signed [COMBINED_WIDTH-1:0] re;
    logic signed [COMBINED_WIDTH-1:0] im;
  } combined_value_t;

  // One record per candidate, then one end-of-slot record per beam and slot
  typedef struct packed {
    logic                    end_of_slot;
    logic [3:0]              candidates;    // end of slot: number sent before it
    logic [2:0]              pilot_sequence;
    logic [6:0]              peak_bin;      // 33..70, not clipped
    logic signed [3:0]       offset_bin;    // -4..3
    logic signed [2:0]       drift_index;   // -2..2
    delay_value_t [2:0][2:0] pilot;         // [pilot][neighbour]: peak-1, peak, peak+1
    combined_value_t [2:0]   combined;      // peak-1, peak, peak+1
    logic [METRIC_WIDTH-1:0] metric;
    logic [FLOOR_WIDTH-1:0]  floor;
    slot_bundle_t            bundle;
  } descriptor_t;

  // Read-back element from the grid SRAM, after SECDED decoding
  localparam logic [1:0] ELEMENT_OK = 2'd0;
  localparam logic [1:0] ELEMENT_CORRECTED = 2'd1;
  localparam logic [1:0] ELEMENT_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] ELEMENT_MISSING = 2'd3;

endpackage
/* verilator lint_on UNUSEDPARAM */
