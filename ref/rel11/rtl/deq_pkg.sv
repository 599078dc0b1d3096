// Shared parameters of the cascade delay equalizer.
package deq_pkg;

  // SIZING
  parameter int INTERP_ORDER = 2;                 // Farrow polynomial order, 2 to 4

  // FRAME FORMAT
  parameter int WORD_W       = 32;
  parameter int SAMPLE_W     = 15;
  parameter int BF_WORDS     = 32;
  parameter int HF_WORDS     = 8192;
  parameter int ADDR_W       = 10;                // 1,024-word elastic buffer
  parameter int TIME_W       = 21;                // 13.8 words
  parameter logic [7:0] K28_5 = 8'hBC;

  // HUB NCO
  parameter int NCO_STEP     = 6144;
  parameter int NCO_MOD      = 6875;
  parameter int HUB_SYNC_POSITION = 9216;         // mean sync lag of 1.5 core cycles, NCO units
  parameter int HUB_LOSS_CYCLES   = 18334;        // two nominal hyperframes without a sync
  parameter int HUB_VALID_STAGE   = 2;            // rate loop stage from which the reference is valid
  parameter int HUB_ACTION_DELAY  = 16;           // sync edge to the alignment or loop update, cycles

  // READ SIDE
  parameter int FILL_MIN     = 40;                // slip window, words
  parameter int FILL_MAX     = 976;
  parameter int LIMIT_LOW    = FILL_MIN + 12;     // servo steps stop here
  parameter int LIMIT_HIGH   = FILL_MAX - 16;
  parameter int MARKER_TIMEOUT = 18432;           // core cycles, above two hyperframes
  parameter int UNPACK_LEAD  = 13;                // samples asked for beyond the taps
  parameter int L_MIN_WORDS  = (INTERP_ORDER == 2) ? 85 : (INTERP_ORDER == 3) ? 91 : 93;
  parameter logic [TIME_W-1:0] L_MIN      = 21'(L_MIN_WORDS * 256);   // minimum through latency, 13.8 words
  parameter logic [TIME_W-1:0] E_MAX      = 21'(892 * 256);           // usable equalization range, 13.8 words
  parameter logic [TIME_W-1:0] ALIGN_SET   = 21'd64;        // error of an aligned measurement, 13.8 words
  parameter logic [TIME_W-1:0] ALIGN_CLEAR = 21'd256;       // error that ends alignment
  parameter int ALIGN_COUNT  = 4;                 // aligned measurements in a row
  parameter int FARROW_LATENCY = (INTERP_ORDER == 2) ? 6 : 2 * INTERP_ORDER + 3;   // taps to ul pins, cycles

  // The pins follow the slot's edge by the Farrow latency plus the mean lag of a strobe
  // edge behind its slot (3071.5 / 6875 word).
  parameter logic [TIME_W-1:0] L_PIPE_OUT =
    21'((FARROW_LATENCY * NCO_STEP * 512 + (NCO_STEP - 1) * 256 + NCO_MOD) / (2 * NCO_MOD));

  // RECEIVE SIDE
  // The Gray pointer passes the marker address 3 words after the pin register takes
  // the marker, sampling a stepping pointer adds half a word and wptr_core trails the
  // first synchronizer flop by three core cycles (3.5 + 3 * 6144 / 6875 = 6.1810 words).
  // D counts from the hub_ref grid, which leads the partition's hub count by two core
  // cycles, so 2 * 6144 / 6875 words come off again (4.3937 words).
  parameter logic [TIME_W-1:0] C_SYNC     = 21'd1125;        // 13.8 words

endpackage
