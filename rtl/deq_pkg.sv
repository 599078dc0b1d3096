// Shared parameters of the cascade delay equalizer.
package deq_pkg;

  // SIZING
  parameter int INTERP_ORDER = 3;                 // Farrow polynomial order, 2 to 4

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

  // READ SIDE
  parameter int FILL_MIN     = 64;                // slip window, words
  parameter int FILL_MAX     = 960;
  parameter logic [TIME_W-1:0] L_MIN      = 21'(48 * 256);   // minimum through latency, 13.8 words
  parameter logic [TIME_W-1:0] E_MAX      = 21'(896 * 256);  // usable equalization range, 13.8 words
  parameter logic [TIME_W-1:0] L_PIPE_OUT = 21'(0);          // output slot to ul pins, 13.8 words

  // RECEIVE SIDE
  parameter logic [TIME_W-1:0] C_SYNC     = 21'(0);          // pin to detector offset, 13.8 words

endpackage
